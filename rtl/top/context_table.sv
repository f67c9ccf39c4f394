module context_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        ctx_wb_valid,
  output logic [3:0]        ctx_wb_ready,
  input  logic [3:0][7:0]   ctx_wb_ctx,
  input  logic [3:0][3:0]   ctx_wb_slot,
  input  logic [3:0][127:0] ctx_wb_data,

  input  logic              table_req_valid,
  input  logic [1:0]        table_req_op,
  input  logic [7:0]        table_req_ctx,
  input  logic [1:0]        table_req_lane,
  input  logic [3:0]        table_req_slot,
  output logic              table_req_ready,
  input  logic [183:0]      stage_entry,

  output logic              fill_valid,
  output logic [1:0]        fill_lane,
  output logic [3:0]        fill_slot,
  output logic [7:0]        fill_ctx,
  output logic [7:0]        fill_remaining,
  output logic [9:0]        fill_words,

  output logic              wb_land_valid,
  output logic [1:0]        wb_land_lane,
  output logic [3:0]        wb_land_slot,
  output logic [7:0]        wb_land_ctx,

  output logic              read_valid,
  output logic [255:0]      read_data,

  output logic [3:0]        push_valid,
  output logic [3:0]        push_slot,
  output logic [7:0]        push_ctx,
  output logic [255:0]      push_data,

  output logic              ctx0_req,
  output logic              ctx0_write,
  output logic [7:0]        ctx0_addr,
  output logic [127:0]      ctx0_wdata,
  input  logic [127:0]      ctx0_rdata,
  output logic              ctx1_req,
  output logic              ctx1_write,
  output logic [7:0]        ctx1_addr,
  output logic [127:0]      ctx1_wdata,
  input  logic [127:0]      ctx1_rdata
);

  import dlbp_pkg::*;

  localparam logic [1:0] TABLE_PUSH  = 2'd0;
  localparam logic [1:0] TABLE_WRITE = 2'd1;
  localparam logic [1:0] TABLE_READ  = 2'd2;

  logic [3:0]   hold_valid;
  logic [7:0]   hold_ctx  [4];
  logic [3:0]   hold_slot [4];
  logic [127:0] hold_data [4];
  logic [3:0]   hold_load;
  logic [3:0]   grant;
  logic [1:0]   grant_lane;
  logic         grant_any;
  logic         request_go;
  logic         read_go;

  // read pipeline, matching the macro's three edges
  logic [2:0]   rd_valid;
  logic [1:0]   rd_op   [3];
  logic [1:0]   rd_lane [3];
  logic [3:0]   rd_slot [3];
  logic [7:0]   rd_ctx  [3];

  logic [7:0]   entry_c;
  logic [7:0]   entry_r;
  logic [15:0]  entry_e0;
  logic [8:0]   entry_zc;
  logic [9:0]   output_cycles;
  logic [9:0]   load_cycles;
  logic [1:0]   push_lane;

  // write-back hold registers, one per lane
  for (genvar l = 0; l < 4; l++) begin : g_hold
    logic         hold_clk;
    logic [7:0]   ctx_q;
    logic [3:0]   slot_q;
    logic [127:0] data_q;

    assign hold_load[l] = ctx_wb_valid[l] && ctx_wb_ready[l];

    clock_gate u_cg (
      .clk       (clk),
      .enable    (hold_load[l]),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      ctx_q  <= ctx_wb_ctx[l];
      slot_q <= ctx_wb_slot[l];
      data_q <= ctx_wb_data[l];
    end

    assign hold_ctx[l]  = ctx_q;
    assign hold_slot[l] = slot_q;
    assign hold_data[l] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid   <= '0;
      ctx_wb_ready <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        hold_valid[l]   <= (hold_valid[l] && !grant[l]) || hold_load[l];
        ctx_wb_ready[l] <= !((hold_valid[l] && !grant[l]) || hold_load[l]);
      end
    end
  end

  // write-backs take the port first, the lowest lane first; a lane's hold
  // register refills two cycles after its grant at the earliest, so every
  // waiting lane is served within a few cycles
  always_comb begin
    grant      = '0;
    grant_lane = '0;
    for (int l = 3; l >= 0; l--) begin
      if (hold_valid[l]) begin
        grant      = 4'b0001 << l;
        grant_lane = 2'(l);
      end
    end
  end

  assign grant_any = |hold_valid;

  assign request_go      = table_req_valid && !grant_any;
  assign table_req_ready = request_go;
  assign read_go         = request_go && (table_req_op != TABLE_WRITE);

  // macro port, registered at the wrappers' pins; a software write leaves
  // r, x1, x2, done and error at zero
  always_comb begin
    ctx0_req   = request_go;
    ctx0_write = request_go && (table_req_op == TABLE_WRITE);
    ctx0_addr  = table_req_ctx;
    ctx0_wdata = stage_entry[127:0];
    ctx1_req   = grant_any || request_go;
    ctx1_write = grant_any || (table_req_op == TABLE_WRITE);
    ctx1_addr  = grant_any ? hold_ctx[grant_lane] : table_req_ctx;
    ctx1_wdata = grant_any ? hold_data[grant_lane]
                           : 128'(stage_entry[R_LSB-1:HALF_W]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_land_valid <= 1'b0;
    end else begin
      wb_land_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    wb_land_lane <= grant_lane;
    wb_land_slot <= hold_slot[grant_lane];
    wb_land_ctx  <= hold_ctx[grant_lane];
  end

  // reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= {rd_valid[1:0], read_go};
    end
  end

  always_ff @(posedge clk) begin
    rd_op[0]   <= table_req_op;
    rd_lane[0] <= table_req_lane;
    rd_slot[0] <= table_req_slot;
    rd_ctx[0]  <= table_req_ctx;
    for (int i = 1; i < 3; i++) begin
      rd_op[i]   <= rd_op[i-1];
      rd_lane[i] <= rd_lane[i-1];
      rd_slot[i] <= rd_slot[i-1];
      rd_ctx[i]  <= rd_ctx[i-1];
    end
  end

  // push, registered beside the macros; each lane's link registers it again
  // beside the lane, so the entry crosses the die over two cycles
  logic push_load;
  logic push_clk;

  assign push_load = rd_valid[2] && (rd_op[2] == TABLE_PUSH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        push_valid[l] <= push_load && (rd_lane[2] == 2'(l));
      end
    end
  end

  clock_gate u_cg_push (
    .clk       (clk),
    .enable    (push_load),
    .scan_en   (scan_en),
    .gated_clk (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_slot <= rd_slot[2];
    push_ctx  <= rd_ctx[2];
    push_lane <= rd_lane[2];
    push_data <= {ctx1_rdata, ctx0_rdata};
  end

  assign read_valid = rd_valid[2] && (rd_op[2] == TABLE_READ);
  assign read_data  = {ctx1_rdata, ctx0_rdata};

  // codeblocks still to be assigned after this one
  assign entry_c  = push_data[NCBLK_LSB +: NCBLK_W];
  assign entry_r  = push_data[R_LSB +: R_W];
  assign entry_e0 = push_data[E0_LSB +: E0_W];
  assign entry_zc = push_data[ZC_LSB +: ZC_W];

  // a lane is busy with a codeblock for its E/64 output cycles, or for the
  // time its 66 Zc input bits take at three beats in four, if that is longer
  assign output_cycles = entry_e0[15:6] + 10'(entry_e0[5:0] != '0);
  assign load_cycles   = 10'((13'(entry_zc) * 13'd11) >> 5) + 10'd1;

  // the fill reaches the scheduler one cycle after the push has reached the
  // lane, so the codeblock that waits for it follows the push
  logic       fill_step_valid;
  logic [1:0] fill_step_lane;
  logic [3:0] fill_step_slot;
  logic [7:0] fill_step_ctx;
  logic [7:0] fill_step_remaining;
  logic [9:0] fill_step_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_step_valid <= 1'b0;
      fill_valid      <= 1'b0;
    end else begin
      fill_step_valid <= |push_valid;
      fill_valid      <= fill_step_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_step_lane      <= push_lane;
    fill_step_slot      <= push_slot;
    fill_step_ctx       <= push_ctx;
    fill_step_remaining <= (entry_c > entry_r) ? entry_c - entry_r - 1'b1 : 8'd0;
    fill_step_words     <= (load_cycles > output_cycles) ? load_cycles : output_cycles;
    fill_lane           <= fill_step_lane;
    fill_slot           <= fill_step_slot;
    fill_ctx            <= fill_step_ctx;
    fill_remaining      <= fill_step_remaining;
    fill_words          <= fill_step_words;
  end

endmodule
