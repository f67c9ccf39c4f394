module dlbp_top #(
  parameter int CONTEXT_CACHE_ENTRIES = dlbp_pkg::CACHE_ENTRIES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tid,
  output logic [8:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  input  logic [511:0] pt_in,
  output logic [511:0] pt_out,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // resets
  logic         port_rst_n;
  logic         north_rst_n;
  logic         east_rst_n;
  logic         south_rst_n;
  logic [3:0]   lane_rst_n;
  logic         lanes_up;

  // input side
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_pop;
  logic         req_valid;
  logic [7:0]   req_ctx;
  logic         req_pop;
  logic [4:0]   waiting_valid;
  logic [4:0][7:0] waiting_ctx;
  logic         decision_valid;
  logic         decision_drop;
  logic [1:0]   decision_lane;
  logic [3:0]   decision_slot;
  logic [7:0]   decision_ctx;
  logic         decision_take;
  logic [3:0]   cbw_valid;
  logic [3:0]   cbw_ready;
  logic [1:0][255:0] cbw_data;
  logic [1:0]   cbw_last;
  logic [1:0][3:0] cbw_slot;
  logic [1:0][7:0] cbw_ctx;

  // scheduler and context table
  logic [31:0]       now;
  logic [3:0][15:0]  sch_work;
  logic [3:0][1:0]   sch_pending;
  logic [3:0]        sch_len_error;
  logic [3:0]        recall_valid;
  logic [3:0][3:0]   recall_slot;
  logic              table_req_valid;
  logic [1:0]        table_req_op;
  logic [7:0]        table_req_ctx;
  logic [1:0]        table_req_lane;
  logic [3:0]        table_req_slot;
  logic              table_req_ready;
  logic              fill_valid;
  logic [1:0]        fill_lane;
  logic [3:0]        fill_slot;
  logic [7:0]        fill_ctx;
  logic [7:0]        fill_remaining;
  logic [9:0]        fill_words;
  logic              wb_land_valid;
  logic [1:0]        wb_land_lane;
  logic [3:0]        wb_land_slot;
  logic [7:0]        wb_land_ctx;
  logic              read_valid;
  logic [255:0]      read_data;
  logic [183:0]      stage_entry;
  logic [3:0]        push_valid;
  logic [3:0]        push_slot;
  logic [7:0]        push_ctx;
  logic [255:0]      push_data;
  logic [3:0]        lane_push_valid;
  logic [3:0][3:0]   lane_push_slot;
  logic [3:0][7:0]   lane_push_ctx;
  logic [3:0][255:0] lane_push_data;
  logic [3:0]        lane_recall_valid;
  logic [3:0][3:0]   lane_recall_slot;
  logic [3:0]        lane_wb_valid;
  logic [3:0]        lane_wb_ready;
  logic [3:0][7:0]   lane_wb_ctx;
  logic [3:0][3:0]   lane_wb_slot;
  logic [3:0][127:0] lane_wb_data;
  logic [3:0]        ctx_wb_valid;
  logic [3:0]        ctx_wb_ready;
  logic [3:0][7:0]   ctx_wb_ctx;
  logic [3:0][3:0]   ctx_wb_slot;
  logic [3:0][127:0] ctx_wb_data;
  logic              ctx0_req;
  logic              ctx0_write;
  logic [7:0]        ctx0_addr;
  logic [127:0]      ctx0_wdata;
  logic [127:0]      ctx0_rdata;
  logic              ctx1_req;
  logic              ctx1_write;
  logic [7:0]        ctx1_addr;
  logic [127:0]      ctx1_wdata;
  logic [127:0]      ctx1_rdata;
  logic [3:0]        drain_valid;
  logic [3:0][7:0]   drain_ctx;
  logic              cmd_valid;
  logic [1:0]        cmd_op;
  logic [7:0]        cmd_ctx;
  logic              cmd_ack;
  logic              cmd_refused;
  logic [255:0]      armed;
  logic              owned_req;
  logic [2:0]        owned_word;
  logic              owned_ack;
  logic [31:0]       owned_bits;
  logic              drop_event;

  // output side
  logic [3:0]        out_valid;
  logic [3:0][63:0]  out_data;
  logic [3:0]        out_last;
  logic [3:0]        out_credit;
  logic [3:0]        out_desc_valid;
  logic [3:0][7:0]   out_desc_ctx;
  logic [3:0][31:0]  out_desc_deadline;
  logic [3:0][3:0]   out_desc_cell;
  logic [3:0][15:0]  out_desc_bits;
  logic [3:0]        out_desc_cwlast;
  logic [3:0]        out_desc_credit;
  logic [3:0][6:0]   stage_waddr;
  logic [3:0]        stage_read;
  logic [3:0][6:0]   stage_raddr;
  logic [3:0][63:0]  stage_rdata;
  logic [3:0]        lane_beat_ready;
  logic [3:0]        lane_beat_take;
  logic [3:0][255:0] lane_beat_data;
  logic [3:0][8:0]   lane_beat_user;
  logic [3:0]        lane_beat_last;
  logic [3:0]        lane_beat_end;
  logic [3:0][7:0]   lane_beat_ctx;
  logic [3:0][31:0]  lane_beat_deadline;
  logic [3:0][3:0]   lane_beat_cell;
  logic              pick_valid;
  logic              pick_ready;
  logic [255:0]      pick_data;
  logic [8:0]        pick_user;
  logic              pick_last;
  logic [7:0]        pick_tid;
  logic              pick_end;
  logic [31:0]       pick_deadline;
  logic [3:0]        pick_cell;
  logic              miss_valid;
  logic [3:0]        miss_cell;

  // apb crossing
  logic              xfer_req;
  logic              xfer_ack;
  logic              xfer_write;
  logic [9:0]        xfer_word;
  logic [31:0]       xfer_wdata;
  logic [31:0]       xfer_rdata;
  logic              xfer_error;

  core_reset u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (port_rst_n),
    .north_rst_n (north_rst_n),
    .east_rst_n  (east_rst_n),
    .south_rst_n (south_rst_n),
    .lane_rst_n  (lane_rst_n),
    .lanes_up    (lanes_up)
  );

  // pass-through bus, two stages
  logic [511:0] pt_mid;

  pt_stage u_pt_stage1 (
    .clk (clk),
    .d   (pt_in),
    .q   (pt_mid)
  );

  pt_stage u_pt_stage2 (
    .clk (clk),
    .d   (pt_mid),
    .q   (pt_out)
  );

  // encoder stream
  in_slice u_in_slice (
    .clk           (clk),
    .port_rst_n    (port_rst_n),
    .rst_n         (north_rst_n),
    .lanes_up      (lanes_up),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_pop      (beat_pop),
    .req_valid     (req_valid),
    .req_ctx       (req_ctx),
    .req_pop       (req_pop),
    .waiting_valid (waiting_valid),
    .waiting_ctx   (waiting_ctx)
  );

  distributor u_distributor (
    .clk           (clk),
    .rst_n         (north_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_pop      (beat_pop),
    .decision_valid     (decision_valid),
    .decision_drop      (decision_drop),
    .decision_lane      (decision_lane),
    .decision_slot      (decision_slot),
    .decision_ctx       (decision_ctx),
    .decision_take      (decision_take),
    .cbw_valid     (cbw_valid),
    .cbw_ready     (cbw_ready),
    .cbw_data      (cbw_data),
    .cbw_last      (cbw_last),
    .cbw_slot      (cbw_slot),
    .cbw_ctx       (cbw_ctx)
  );

  scheduler #(
    .ENTRIES (CONTEXT_CACHE_ENTRIES)
  ) u_scheduler (
    .clk            (clk),
    .rst_n          (east_rst_n),
    .scan_en        (scan_en),
    .now            (now),
    .req_valid      (req_valid),
    .req_ctx        (req_ctx),
    .req_pop        (req_pop),
    .waiting_valid  (waiting_valid),
    .waiting_ctx    (waiting_ctx),
    .decision_valid      (decision_valid),
    .decision_drop       (decision_drop),
    .decision_lane       (decision_lane),
    .decision_slot       (decision_slot),
    .decision_ctx        (decision_ctx),
    .decision_take       (decision_take),
    .recall_valid   (recall_valid),
    .recall_slot    (recall_slot),
    .table_req_valid  (table_req_valid),
    .table_req_op     (table_req_op),
    .table_req_ctx    (table_req_ctx),
    .table_req_lane   (table_req_lane),
    .table_req_slot   (table_req_slot),
    .table_req_ready  (table_req_ready),
    .fill_valid     (fill_valid),
    .fill_lane      (fill_lane),
    .fill_slot      (fill_slot),
    .fill_ctx       (fill_ctx),
    .fill_remaining (fill_remaining),
    .fill_words     (fill_words),
    .wb_land_valid  (wb_land_valid),
    .wb_land_lane   (wb_land_lane),
    .wb_land_slot   (wb_land_slot),
    .wb_land_ctx    (wb_land_ctx),
    .drain_valid    (drain_valid),
    .drain_ctx      (drain_ctx),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_ctx        (cmd_ctx),
    .cmd_ack        (cmd_ack),
    .cmd_refused    (cmd_refused),
    .armed          (armed),
    .owned_req      (owned_req),
    .owned_word     (owned_word),
    .owned_ack      (owned_ack),
    .owned_bits     (owned_bits),
    .drop_event     (drop_event)
  );

  // context table
  context_table u_context_table (
    .clk            (clk),
    .rst_n          (east_rst_n),
    .scan_en        (scan_en),
    .ctx_wb_valid   (ctx_wb_valid),
    .ctx_wb_ready   (ctx_wb_ready),
    .ctx_wb_ctx     (ctx_wb_ctx),
    .ctx_wb_slot    (ctx_wb_slot),
    .ctx_wb_data    (ctx_wb_data),
    .table_req_valid  (table_req_valid),
    .table_req_op     (table_req_op),
    .table_req_ctx    (table_req_ctx),
    .table_req_lane   (table_req_lane),
    .table_req_slot   (table_req_slot),
    .table_req_ready  (table_req_ready),
    .stage_entry    (stage_entry),
    .fill_valid     (fill_valid),
    .fill_lane      (fill_lane),
    .fill_slot      (fill_slot),
    .fill_ctx       (fill_ctx),
    .fill_remaining (fill_remaining),
    .fill_words     (fill_words),
    .wb_land_valid  (wb_land_valid),
    .wb_land_lane   (wb_land_lane),
    .wb_land_slot   (wb_land_slot),
    .wb_land_ctx    (wb_land_ctx),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .push_valid     (push_valid),
    .push_slot      (push_slot),
    .push_ctx       (push_ctx),
    .push_data      (push_data),
    .ctx0_req       (ctx0_req),
    .ctx0_write     (ctx0_write),
    .ctx0_addr      (ctx0_addr),
    .ctx0_wdata     (ctx0_wdata),
    .ctx0_rdata     (ctx0_rdata),
    .ctx1_req       (ctx1_req),
    .ctx1_write     (ctx1_write),
    .ctx1_addr      (ctx1_addr),
    .ctx1_wdata     (ctx1_wdata),
    .ctx1_rdata     (ctx1_rdata)
  );

  sram_256x128 u_ctx0 (
    .clk   (clk),
    .req   (ctx0_req),
    .write (ctx0_write),
    .addr  (ctx0_addr),
    .wdata (ctx0_wdata),
    .rdata (ctx0_rdata)
  );

  sram_256x128 u_ctx1 (
    .clk   (clk),
    .req   (ctx1_req),
    .write (ctx1_write),
    .addr  (ctx1_addr),
    .wdata (ctx1_wdata),
    .rdata (ctx1_rdata)
  );

  // lanes
  for (genvar l = 0; l < 4; l++) begin : g_lane
    packer_lane u_packer (
      .clk               (clk),
      .rst_n             (south_rst_n),
      .scan_en           (scan_en),
      .out_valid         (out_valid[l]),
      .out_credit        (out_credit[l]),
      .out_desc_valid    (out_desc_valid[l]),
      .out_desc_ctx      (out_desc_ctx[l]),
      .out_desc_deadline (out_desc_deadline[l]),
      .out_desc_cell     (out_desc_cell[l]),
      .out_desc_bits     (out_desc_bits[l]),
      .out_desc_cwlast   (out_desc_cwlast[l]),
      .out_desc_credit   (out_desc_credit[l]),
      .stage_waddr       (stage_waddr[l]),
      .stage_read        (stage_read[l]),
      .stage_raddr       (stage_raddr[l]),
      .stage_rdata       (stage_rdata[l]),
      .beat_ready        (lane_beat_ready[l]),
      .beat_take         (lane_beat_take[l]),
      .beat_data         (lane_beat_data[l]),
      .beat_user         (lane_beat_user[l]),
      .beat_last         (lane_beat_last[l]),
      .beat_end          (lane_beat_end[l]),
      .beat_ctx          (lane_beat_ctx[l]),
      .beat_deadline     (lane_beat_deadline[l]),
      .beat_cell         (lane_beat_cell[l]),
      .drain_valid       (drain_valid[l]),
      .drain_ctx         (drain_ctx[l])
    );
  end

  // staging buffers, one below each lane
  rf_128x64 u_stage0 (
    .clk   (clk),
    .write (out_valid[0]),
    .waddr (stage_waddr[0]),
    .wdata (out_data[0]),
    .read  (stage_read[0]),
    .raddr (stage_raddr[0]),
    .rdata (stage_rdata[0])
  );

  rf_128x64 u_stage1 (
    .clk   (clk),
    .write (out_valid[1]),
    .waddr (stage_waddr[1]),
    .wdata (out_data[1]),
    .read  (stage_read[1]),
    .raddr (stage_raddr[1]),
    .rdata (stage_rdata[1])
  );

  rf_128x64 u_stage2 (
    .clk   (clk),
    .write (out_valid[2]),
    .waddr (stage_waddr[2]),
    .wdata (out_data[2]),
    .read  (stage_read[2]),
    .raddr (stage_raddr[2]),
    .rdata (stage_rdata[2])
  );

  rf_128x64 u_stage3 (
    .clk   (clk),
    .write (out_valid[3]),
    .waddr (stage_waddr[3]),
    .wdata (out_data[3]),
    .read  (stage_read[3]),
    .raddr (stage_raddr[3]),
    .rdata (stage_rdata[3])
  );

  // mapper stream
  beat_arbiter u_beat_arbiter (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .beat_ready    (lane_beat_ready),
    .beat_data     (lane_beat_data),
    .beat_user     (lane_beat_user),
    .beat_last     (lane_beat_last),
    .beat_end      (lane_beat_end),
    .beat_ctx      (lane_beat_ctx),
    .beat_deadline (lane_beat_deadline),
    .beat_cell     (lane_beat_cell),
    .beat_take     (lane_beat_take),
    .out_ready     (pick_ready),
    .out_valid     (pick_valid),
    .out_data      (pick_data),
    .out_user      (pick_user),
    .out_last      (pick_last),
    .out_tid       (pick_tid),
    .out_end       (pick_end),
    .out_deadline  (pick_deadline),
    .out_cell      (pick_cell)
  );

  out_slice u_out_slice (
    .clk           (clk),
    .port_rst_n    (port_rst_n),
    .rst_n         (south_rst_n),
    .scan_en       (scan_en),
    .now           (now),
    .in_valid      (pick_valid),
    .in_ready      (pick_ready),
    .in_data       (pick_data),
    .in_user       (pick_user),
    .in_last       (pick_last),
    .in_tid        (pick_tid),
    .in_end        (pick_end),
    .in_deadline   (pick_deadline),
    .in_cell       (pick_cell),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .miss_valid    (miss_valid),
    .miss_cell     (miss_cell)
  );

  // apb
  apb_slave u_apb_slave (
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr[11:2]),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_rst_n  (east_rst_n),
    .xfer_req    (xfer_req),
    .xfer_ack    (xfer_ack),
    .xfer_write  (xfer_write),
    .xfer_word   (xfer_word),
    .xfer_wdata  (xfer_wdata),
    .xfer_rdata  (xfer_rdata),
    .xfer_error  (xfer_error)
  );

  apb_core u_apb_core (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .scan_en     (scan_en),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_word   (xfer_word),
    .xfer_wdata  (xfer_wdata),
    .xfer_ack    (xfer_ack),
    .xfer_rdata  (xfer_rdata),
    .xfer_error  (xfer_error),
    .now         (now),
    .armed       (armed),
    .owned_req   (owned_req),
    .owned_word  (owned_word),
    .owned_ack   (owned_ack),
    .owned_bits  (owned_bits),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_ctx     (cmd_ctx),
    .cmd_ack     (cmd_ack),
    .cmd_refused (cmd_refused),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .stage_entry (stage_entry),
    .drop_event  (drop_event),
    .len_error   (sch_len_error),
    .miss_valid  (miss_valid),
    .miss_cell   (miss_cell)
  );

  // context links beside each lane's north pins: push and recall take one
  // more stage there, and a write-back is held there once on its way to the
  // table, so no message crosses the die in one cycle
  for (genvar l = 0; l < 4; l++) begin : g_link
    logic         push_clk;
    logic [3:0]   push_slot_q;
    logic [7:0]   push_ctx_q;
    logic [255:0] push_data_q;
    logic         wb_take;
    logic         wb_leave;
    logic         wb_full_next;
    logic         wb_clk;
    logic [7:0]   wb_ctx_q;
    logic [3:0]   wb_slot_q;
    logic [127:0] wb_data_q;

    clock_gate u_cg_push (
      .clk       (clk),
      .enable    (push_valid[l]),
      .scan_en   (scan_en),
      .gated_clk (push_clk)
    );

    always_ff @(posedge push_clk) begin
      push_slot_q <= push_slot;
      push_ctx_q  <= push_ctx;
      push_data_q <= push_data;
    end

    assign lane_push_slot[l] = push_slot_q;
    assign lane_push_ctx[l]  = push_ctx_q;
    assign lane_push_data[l] = push_data_q;

    always_ff @(posedge clk) begin
      if (!north_rst_n) begin
        lane_push_valid[l]   <= 1'b0;
        lane_recall_valid[l] <= 1'b0;
        lane_recall_slot[l]  <= '0;
      end else begin
        lane_push_valid[l]   <= push_valid[l];
        lane_recall_valid[l] <= recall_valid[l];
        if (recall_valid[l]) begin
          lane_recall_slot[l] <= recall_slot[l];
        end
      end
    end

    // the lane sees a ready from a flop, so it hands over one entry every
    // other cycle at most
    assign wb_take      = lane_wb_valid[l] && lane_wb_ready[l];
    assign wb_leave     = ctx_wb_valid[l] && ctx_wb_ready[l];
    assign wb_full_next = (ctx_wb_valid[l] && !wb_leave) || wb_take;

    always_ff @(posedge clk) begin
      if (!north_rst_n) begin
        ctx_wb_valid[l]  <= 1'b0;
        lane_wb_ready[l] <= 1'b0;
      end else begin
        ctx_wb_valid[l]  <= wb_full_next;
        lane_wb_ready[l] <= !wb_full_next;
      end
    end

    clock_gate u_cg_wb (
      .clk       (clk),
      .enable    (wb_take),
      .scan_en   (scan_en),
      .gated_clk (wb_clk)
    );

    always_ff @(posedge wb_clk) begin
      wb_ctx_q  <= lane_wb_ctx[l];
      wb_slot_q <= lane_wb_slot[l];
      wb_data_q <= lane_wb_data[l];
    end

    assign ctx_wb_ctx[l]  = wb_ctx_q;
    assign ctx_wb_slot[l] = wb_slot_q;
    assign ctx_wb_data[l] = wb_data_q;
  end

  // lane partitions
  // the lanes are hardened with their default cache size, which the directory
  // above must match, so CONTEXT_CACHE_ENTRIES is changed in dlbp_pkg alone
  dlbp_lane u_lane0 (
    .clk               (clk),
    .rst_n             (lane_rst_n[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .cbw_valid         (cbw_valid[0]),
    .cbw_ready         (cbw_ready[0]),
    .cbw_data          (cbw_data[0]),
    .cbw_last          (cbw_last[0]),
    .cbw_slot          (cbw_slot[0]),
    .cbw_ctx           (cbw_ctx[0]),
    .ctx_push_valid    (lane_push_valid[0]),
    .ctx_push_slot     (lane_push_slot[0]),
    .ctx_push_ctx      (lane_push_ctx[0]),
    .ctx_push_data     (lane_push_data[0]),
    .ctx_recall_valid  (lane_recall_valid[0]),
    .ctx_recall_slot   (lane_recall_slot[0]),
    .ctx_wb_valid      (lane_wb_valid[0]),
    .ctx_wb_ready      (lane_wb_ready[0]),
    .ctx_wb_ctx        (lane_wb_ctx[0]),
    .ctx_wb_slot       (lane_wb_slot[0]),
    .ctx_wb_data       (lane_wb_data[0]),
    .sch_work          (sch_work[0]),
    .sch_pending       (sch_pending[0]),
    .sch_len_error     (sch_len_error[0]),
    .out_valid         (out_valid[0]),
    .out_data          (out_data[0]),
    .out_last          (out_last[0]),
    .out_credit        (out_credit[0]),
    .out_desc_valid    (out_desc_valid[0]),
    .out_desc_ctx      (out_desc_ctx[0]),
    .out_desc_deadline (out_desc_deadline[0]),
    .out_desc_cell     (out_desc_cell[0]),
    .out_desc_bits     (out_desc_bits[0]),
    .out_desc_cwlast   (out_desc_cwlast[0]),
    .out_desc_credit   (out_desc_credit[0])
  );

  dlbp_lane u_lane1 (
    .clk               (clk),
    .rst_n             (lane_rst_n[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .cbw_valid         (cbw_valid[1]),
    .cbw_ready         (cbw_ready[1]),
    .cbw_data          (cbw_data[0]),
    .cbw_last          (cbw_last[0]),
    .cbw_slot          (cbw_slot[0]),
    .cbw_ctx           (cbw_ctx[0]),
    .ctx_push_valid    (lane_push_valid[1]),
    .ctx_push_slot     (lane_push_slot[1]),
    .ctx_push_ctx      (lane_push_ctx[1]),
    .ctx_push_data     (lane_push_data[1]),
    .ctx_recall_valid  (lane_recall_valid[1]),
    .ctx_recall_slot   (lane_recall_slot[1]),
    .ctx_wb_valid      (lane_wb_valid[1]),
    .ctx_wb_ready      (lane_wb_ready[1]),
    .ctx_wb_ctx        (lane_wb_ctx[1]),
    .ctx_wb_slot       (lane_wb_slot[1]),
    .ctx_wb_data       (lane_wb_data[1]),
    .sch_work          (sch_work[1]),
    .sch_pending       (sch_pending[1]),
    .sch_len_error     (sch_len_error[1]),
    .out_valid         (out_valid[1]),
    .out_data          (out_data[1]),
    .out_last          (out_last[1]),
    .out_credit        (out_credit[1]),
    .out_desc_valid    (out_desc_valid[1]),
    .out_desc_ctx      (out_desc_ctx[1]),
    .out_desc_deadline (out_desc_deadline[1]),
    .out_desc_cell     (out_desc_cell[1]),
    .out_desc_bits     (out_desc_bits[1]),
    .out_desc_cwlast   (out_desc_cwlast[1]),
    .out_desc_credit   (out_desc_credit[1])
  );

  dlbp_lane u_lane2 (
    .clk               (clk),
    .rst_n             (lane_rst_n[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .cbw_valid         (cbw_valid[2]),
    .cbw_ready         (cbw_ready[2]),
    .cbw_data          (cbw_data[1]),
    .cbw_last          (cbw_last[1]),
    .cbw_slot          (cbw_slot[1]),
    .cbw_ctx           (cbw_ctx[1]),
    .ctx_push_valid    (lane_push_valid[2]),
    .ctx_push_slot     (lane_push_slot[2]),
    .ctx_push_ctx      (lane_push_ctx[2]),
    .ctx_push_data     (lane_push_data[2]),
    .ctx_recall_valid  (lane_recall_valid[2]),
    .ctx_recall_slot   (lane_recall_slot[2]),
    .ctx_wb_valid      (lane_wb_valid[2]),
    .ctx_wb_ready      (lane_wb_ready[2]),
    .ctx_wb_ctx        (lane_wb_ctx[2]),
    .ctx_wb_slot       (lane_wb_slot[2]),
    .ctx_wb_data       (lane_wb_data[2]),
    .sch_work          (sch_work[2]),
    .sch_pending       (sch_pending[2]),
    .sch_len_error     (sch_len_error[2]),
    .out_valid         (out_valid[2]),
    .out_data          (out_data[2]),
    .out_last          (out_last[2]),
    .out_credit        (out_credit[2]),
    .out_desc_valid    (out_desc_valid[2]),
    .out_desc_ctx      (out_desc_ctx[2]),
    .out_desc_deadline (out_desc_deadline[2]),
    .out_desc_cell     (out_desc_cell[2]),
    .out_desc_bits     (out_desc_bits[2]),
    .out_desc_cwlast   (out_desc_cwlast[2]),
    .out_desc_credit   (out_desc_credit[2])
  );

  dlbp_lane u_lane3 (
    .clk               (clk),
    .rst_n             (lane_rst_n[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .cbw_valid         (cbw_valid[3]),
    .cbw_ready         (cbw_ready[3]),
    .cbw_data          (cbw_data[1]),
    .cbw_last          (cbw_last[1]),
    .cbw_slot          (cbw_slot[1]),
    .cbw_ctx           (cbw_ctx[1]),
    .ctx_push_valid    (lane_push_valid[3]),
    .ctx_push_slot     (lane_push_slot[3]),
    .ctx_push_ctx      (lane_push_ctx[3]),
    .ctx_push_data     (lane_push_data[3]),
    .ctx_recall_valid  (lane_recall_valid[3]),
    .ctx_recall_slot   (lane_recall_slot[3]),
    .ctx_wb_valid      (lane_wb_valid[3]),
    .ctx_wb_ready      (lane_wb_ready[3]),
    .ctx_wb_ctx        (lane_wb_ctx[3]),
    .ctx_wb_slot       (lane_wb_slot[3]),
    .ctx_wb_data       (lane_wb_data[3]),
    .sch_work          (sch_work[3]),
    .sch_pending       (sch_pending[3]),
    .sch_len_error     (sch_len_error[3]),
    .out_valid         (out_valid[3]),
    .out_data          (out_data[3]),
    .out_last          (out_last[3]),
    .out_credit        (out_credit[3]),
    .out_desc_valid    (out_desc_valid[3]),
    .out_desc_ctx      (out_desc_ctx[3]),
    .out_desc_deadline (out_desc_deadline[3]),
    .out_desc_cell     (out_desc_cell[3]),
    .out_desc_bits     (out_desc_bits[3]),
    .out_desc_cwlast   (out_desc_cwlast[3]),
    .out_desc_credit   (out_desc_credit[3])
  );

  // the top's own chains are stitched after placement, so their inputs
  // stay open in RTL and the outputs are tied low; the low byte-address bits,
  // the lanes' last-word marks and their queue status are not used
  assign scan_out[39:32] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{scan_in[39:32], out_last, apb_paddr[1:0], sch_work, sch_pending};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
