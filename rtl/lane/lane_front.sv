module lane_front
  import dlbp_pkg::*;
#(
  parameter int CONTEXT_CACHE_ENTRIES = dlbp_pkg::CACHE_ENTRIES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // codeblock beats
  input  logic                 cbw_valid,
  output logic                 cbw_ready,
  input  logic [BEAT_W-1:0]    cbw_data,
  input  logic                 cbw_last,
  input  logic [3:0]           cbw_slot,
  input  logic [CTX_W-1:0]     cbw_ctx,

  // context messages
  input  logic                 ctx_push_valid,
  input  logic [3:0]           ctx_push_slot,
  input  logic [CTX_W-1:0]     ctx_push_ctx,
  input  logic [ENTRY_W-1:0]   ctx_push_data,
  input  logic                 ctx_recall_valid,
  input  logic [3:0]           ctx_recall_slot,
  output logic                 ctx_wb_valid,
  input  logic                 ctx_wb_ready,
  output logic [CTX_W-1:0]     ctx_wb_ctx,
  output logic [3:0]           ctx_wb_slot,
  output logic [HALF_W-1:0]    ctx_wb_data,

  // scheduler status
  output logic [15:0]          sch_work,
  output logic [1:0]           sch_pending,
  output logic                 sch_len_error,
  input  logic                 out_word,

  // codeblock buffer
  output logic                 cbuf_req,
  output logic                 cbuf_write,
  output logic [7:0]           cbuf_addr,
  output logic [BEAT_W-1:0]    cbuf_wdata,
  input  logic [BEAT_W-1:0]    cbuf_rdata,

  // selected words toward the interleaver
  output logic                 sel_valid,
  input  logic                 sel_ready,
  output logic [LANE_WORD-1:0] sel_data,
  output logic                 sel_last,
  output logic                 sel_start,
  output logic [15:0]          sel_e,
  output logic [QM_W-1:0]      sel_qm,
  output logic [3:0]           sel_slot,
  output logic [CTX_W-1:0]     sel_ctx,
  output logic                 sel_first_cb,
  output logic [CINIT_W-1:0]   sel_cinit,
  output logic [TIME_W-1:0]    sel_deadline,
  output logic [CELL_W-1:0]    sel_cell,
  output logic                 sel_cwlast,

  // scrambler state
  input  logic [3:0]           scr_slot,
  output logic [X1_W-1:0]      scr_x1,
  output logic [X2_W-1:0]      scr_x2,
  input  logic                 scr_save_valid,
  input  logic [3:0]           scr_save_slot,
  input  logic [X1_W-1:0]      scr_save_x1,
  input  logic [X2_W-1:0]      scr_save_x2
);

  localparam int ENTRIES = CONTEXT_CACHE_ENTRIES;
  localparam int SLOT_W  = $clog2(ENTRIES);

  // buffer port, the reader first
  logic                read_next;
  logic                read_now;
  logic [7:0]          read_addr;
  logic                write_req;
  logic [7:0]          write_addr;
  logic [BEAT_W-1:0]   write_data;

  assign cbuf_req   = read_now || write_req;
  assign cbuf_write = !read_now;
  assign cbuf_addr  = read_now ? read_addr : write_addr;
  assign cbuf_wdata = write_data;

  // writer
  logic [1:0]         loaded;
  logic [1:0]         busy;
  logic [3:0]         info_slot  [2];
  logic [CTX_W-1:0]   info_ctx   [2];
  logic [7:0]         info_beats [2];
  logic               release_valid;
  logic               release_buffer;

  cb_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cbw_valid     (cbw_valid),
    .cbw_ready     (cbw_ready),
    .cbw_data      (cbw_data),
    .cbw_last      (cbw_last),
    .cbw_slot      (cbw_slot),
    .cbw_ctx       (cbw_ctx),
    .read_now      (read_now),
    .read_next     (read_next),
    .write_req     (write_req),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .loaded        (loaded),
    .busy          (busy),
    .info_slot     (info_slot),
    .info_ctx      (info_ctx),
    .info_beats    (info_beats),
    .release_valid (release_valid),
    .release_buffer(release_buffer)
  );

  // context cache
  logic [ENTRIES-1:0]  usable;
  logic [CTX_W-1:0]    slot_ctx [ENTRIES];
  logic                start_valid;
  logic [3:0]          start_slot;
  logic [X1_LSB-1:0]   start_entry;
  logic                order_valid;
  logic [3:0]          order_slot;
  logic                order_cwlast;
  logic                error_valid;
  logic [3:0]          error_slot;

  ctx_cache #(
    .ENTRIES(ENTRIES)
  ) u_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push_valid    (ctx_push_valid),
    .push_slot     (ctx_push_slot),
    .push_ctx      (ctx_push_ctx),
    .push_data     (ctx_push_data),
    .recall_valid  (ctx_recall_valid),
    .recall_slot   (ctx_recall_slot),
    .wb_valid      (ctx_wb_valid),
    .wb_ready      (ctx_wb_ready),
    .wb_ctx        (ctx_wb_ctx),
    .wb_slot       (ctx_wb_slot),
    .wb_data       (ctx_wb_data),
    .usable        (usable),
    .slot_ctx      (slot_ctx),
    .start_valid   (start_valid),
    .start_slot    (start_slot),
    .start_entry   (start_entry),
    .order_valid   (order_valid),
    .order_slot    (order_slot),
    .order_cwlast  (order_cwlast),
    .error_valid   (error_valid),
    .error_slot    (error_slot),
    .scr_slot      (scr_slot),
    .scr_x1        (scr_x1),
    .scr_x2        (scr_x2),
    .scr_save_valid(scr_save_valid),
    .scr_save_slot (scr_save_slot),
    .scr_save_x1   (scr_save_x1),
    .scr_save_x2   (scr_save_x2)
  );

  // codeblock start, taken in buffer order once the entry is present

  logic        start_buffer;
  logic [1:0]  started;
  logic [1:0]  rec_free;
  logic [1:0]  entry_here;

  assign start_slot  = info_slot[start_buffer];
  assign start_valid = loaded[start_buffer] && !started[start_buffer] &&
                       rec_free[start_buffer] && entry_here[start_buffer];

  // The entry check is registered, one cycle behind the slot state. An entry
  // that a codeblock waits for is never taken away, so the check cannot go stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_here <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        entry_here[b] <= loaded[b] && usable[info_slot[b][SLOT_W-1:0]] &&
                         slot_ctx[info_slot[b][SLOT_W-1:0]] == info_ctx[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_buffer <= 1'b0;
      started      <= '0;
    end else begin
      if (start_valid) begin
        start_buffer <= !start_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if (start_valid && start_buffer == 1'(b)) begin
          started[b] <= 1'b1;
        end else if (release_valid && release_buffer == 1'(b)) begin
          started[b] <= 1'b0;
        end
      end
    end
  end

  // stage 1, entry fields
  logic                 v1;
  logic                 s1_buffer;
  logic [3:0]           s1_slot;
  logic [CTX_W-1:0]     s1_ctx;
  logic [7:0]           s1_beats;
  logic [ZC_W-1:0]      s1_zc;
  logic [NCB_W-1:0]     s1_ncb;
  logic [K0_W-1:0]      s1_k0;
  logic [FILLER_W-1:0]  s1_filler;
  logic [QM_W-1:0]      s1_qm;
  logic [LAYERS_W-1:0]  s1_layers;
  logic [E0_W-1:0]      s1_e0;
  logic [SPLIT_W-1:0]   s1_split;
  logic [NCBLK_W-1:0]   s1_c;
  logic [CINIT_W-1:0]   s1_cinit;
  logic [CELL_W-1:0]    s1_cell;
  logic [D0_W-1:0]      s1_d0;
  logic [STEP_W-1:0]    s1_step;
  logic [R_W-1:0]       s1_r;
  logic                 s1_clk;

  clock_gate u_s1_gate (
    .clk      (clk),
    .enable   (start_valid),
    .scan_en  (scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_buffer <= start_buffer;
    s1_slot   <= start_slot;
    s1_ctx    <= info_ctx[start_buffer];
    s1_beats  <= info_beats[start_buffer];
    s1_zc     <= start_entry[ZC_LSB +: ZC_W];
    s1_ncb    <= start_entry[NCB_LSB +: NCB_W];
    s1_k0     <= start_entry[K0_LSB +: K0_W];
    s1_filler <= start_entry[FILLER_LSB +: FILLER_W];
    s1_qm     <= start_entry[QM_LSB +: QM_W];
    s1_layers <= start_entry[LAYERS_LSB +: LAYERS_W];
    s1_e0     <= start_entry[E0_LSB +: E0_W];
    s1_split  <= start_entry[SPLIT_LSB +: SPLIT_W];
    s1_c      <= start_entry[NCBLK_LSB +: NCBLK_W];
    s1_cinit  <= start_entry[CINIT_LSB +: CINIT_W];
    s1_cell   <= start_entry[CELL_LSB +: CELL_W];
    s1_d0     <= start_entry[D0_LSB +: D0_W];
    s1_step   <= start_entry[STEP_LSB +: STEP_W];
    s1_r      <= start_entry[R_LSB +: R_W];
  end

  // stage 2, products and flags
  logic                 v2;
  logic                 s2_buffer;
  logic [3:0]           s2_slot;
  logic [CTX_W-1:0]     s2_ctx;
  logic [7:0]           s2_beats;
  logic [13:0]          s2_zc20;
  logic [15:0]          s2_zc66;
  logic [NCB_W-1:0]     s2_ncb;
  logic [K0_W-1:0]      s2_k0;
  logic [FILLER_W-1:0]  s2_filler;
  logic [QM_W-1:0]      s2_qm;
  logic [6:0]           s2_group;
  logic [E0_W-1:0]      s2_e0;
  logic                 s2_second;
  logic                 s2_first_cb;
  logic                 s2_cwlast;
  logic [CINIT_W-1:0]   s2_cinit;
  logic [CELL_W-1:0]    s2_cell;
  logic [D0_W-1:0]      s2_d0;
  logic [27:0]          s2_step_low;
  logic [27:0]          s2_step_high;
  logic                 s2_clk;

  assign order_valid  = v1;
  assign order_slot   = s1_slot;
  assign order_cwlast = s1_r + 8'd1 == s1_c;

  clock_gate u_s2_gate (
    .clk      (clk),
    .enable   (v1),
    .scan_en  (scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_buffer    <= s1_buffer;
    s2_slot      <= s1_slot;
    s2_ctx       <= s1_ctx;
    s2_beats     <= s1_beats;
    s2_zc20      <= {s1_zc, 4'd0} + {2'd0, s1_zc, 2'd0};
    s2_zc66      <= {1'b0, s1_zc, 6'd0} + {6'd0, s1_zc, 1'b0};
    s2_ncb       <= s1_ncb;
    s2_k0        <= s1_k0;
    s2_filler    <= s1_filler;
    s2_qm        <= s1_qm;
    s2_group     <= 7'(s1_layers) * 7'(s1_qm);
    s2_e0        <= s1_e0;
    s2_second    <= s1_r >= s1_split;
    s2_first_cb  <= s1_r == 8'd0;
    s2_cwlast    <= order_cwlast;
    s2_cinit     <= s1_cinit;
    s2_cell      <= s1_cell;
    s2_d0        <= s1_d0;
    s2_step_low  <= 28'(s1_r[3:0]) * 28'(s1_step);
    s2_step_high <= 28'(s1_r[7:4]) * 28'(s1_step);
  end

  // stage 3, E, deadline, filler bounds and beat count
  logic                 v3;
  logic                 s3_buffer;
  logic [3:0]           s3_slot;
  logic [CTX_W-1:0]     s3_ctx;
  logic [14:0]          s3_fs;
  logic [14:0]          s3_fe;
  logic [NCB_W-1:0]     s3_ncb;
  logic [K0_W-1:0]      s3_k0;
  logic [FILLER_W-1:0]  s3_filler;
  logic [QM_W-1:0]      s3_qm;
  logic [15:0]          s3_e;
  logic [15:0]          s3_e_m1;
  logic                 s3_mismatch;
  logic                 s3_first_cb;
  logic                 s3_cwlast;
  logic [CINIT_W-1:0]   s3_cinit;
  logic [CELL_W-1:0]    s3_cell;
  logic [TIME_W-1:0]    s3_deadline;
  logic [7:0]           expected_beats;
  logic                 s3_clk;

  assign expected_beats = 8'((s2_zc66 + 16'd255) >> 8);

  clock_gate u_s3_gate (
    .clk      (clk),
    .enable   (v2),
    .scan_en  (scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_buffer   <= s2_buffer;
    s3_slot     <= s2_slot;
    s3_ctx      <= s2_ctx;
    s3_fs       <= {1'b0, s2_zc20} - s2_filler;
    s3_fe       <= {1'b0, s2_zc20};
    s3_ncb      <= s2_ncb;
    s3_k0       <= s2_k0;
    s3_filler   <= s2_filler;
    s3_qm       <= s2_qm;
    s3_e        <= s2_second ? s2_e0 + {9'd0, s2_group} : s2_e0;
    s3_e_m1     <= s2_second ? s2_e0 + {9'd0, s2_group} - 16'd1 : s2_e0 - 16'd1;
    s3_mismatch <= s2_beats != expected_beats;
    s3_first_cb <= s2_first_cb;
    s3_cwlast   <= s2_cwlast;
    s3_cinit    <= s2_cinit;
    s3_cell     <= s2_cell;
    s3_deadline <= s2_d0 + {4'd0, s2_step_low} + {s2_step_high, 4'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
    end else begin
      v1 <= start_valid;
      v2 <= v1;
      v3 <= v2;
    end
  end

  assign error_valid = v3 && s3_mismatch;
  assign error_slot  = s3_slot;

  // record, with k0 moved out of the filler region
  logic        filler_on;
  logic        k0_in_filler;
  logic        k0_below_filler;
  logic [14:0] rec_k0;
  logic [15:0] rec_end_m1;
  logic [9:0]  rec_words;
  logic [6:0]  rec_last_bits;
  logic [8:0]  rec_first_need;

  assign filler_on       = s3_filler != '0;
  assign k0_below_filler = s3_k0 < s3_fs;
  assign k0_in_filler    = filler_on && !k0_below_filler && s3_k0 < s3_fe;
  assign rec_k0          = k0_in_filler ? s3_fe : s3_k0;
  assign rec_end_m1      = k0_in_filler ? {1'b0, s3_fe} + s3_e_m1 : {1'b0, s3_k0} + s3_e_m1;
  assign rec_words       = 10'(({1'b0, s3_e} + 17'd63) >> 6);
  assign rec_last_bits   = (s3_e[5:0] == 6'd0) ? 7'd64 : {1'b0, s3_e[5:0]};
  assign rec_first_need  = (s3_e < 16'd256) ? s3_e[8:0] : 9'd256;

  cb_reader u_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rec_write     (v3),
    .rec_buffer    (s3_buffer),
    .rec_k0        (rec_k0),
    .rec_seg       (!(filler_on && k0_below_filler)),
    .rec_filler_on (filler_on),
    .rec_ncb_m1    (s3_ncb - 15'd1),
    .rec_fs_m1     (s3_fs - 15'd1),
    .rec_fe        (s3_fe),
    .rec_end_m1    (rec_end_m1),
    .rec_wrap_step (16'd0 - {1'b0, s3_ncb}),
    .rec_skip_step ({1'b0, s3_filler}),
    .rec_wrap_thr  (s3_ncb - 15'd64),
    .rec_skip_thr  (s3_fs - 15'd64),
    .rec_wrap_add  (15'd64 - s3_ncb),
    .rec_skip_add  (s3_filler + 15'd64),
    .rec_words     (rec_words),
    .rec_last_bits (rec_last_bits),
    .rec_first_need(rec_first_need),
    .rec_e         (s3_e),
    .rec_qm        (s3_qm),
    .rec_slot      (s3_slot),
    .rec_ctx       (s3_ctx),
    .rec_first_cb  (s3_first_cb),
    .rec_cinit     (s3_cinit),
    .rec_deadline  (s3_deadline),
    .rec_cell      (s3_cell),
    .rec_cwlast    (s3_cwlast),
    .rec_free      (rec_free),
    .read_next     (read_next),
    .read_now      (read_now),
    .read_addr     (read_addr),
    .read_data     (cbuf_rdata),
    .release_valid (release_valid),
    .release_buffer(release_buffer),
    .sel_valid     (sel_valid),
    .sel_ready     (sel_ready),
    .sel_data      (sel_data),
    .sel_last      (sel_last),
    .sel_start     (sel_start),
    .sel_e         (sel_e),
    .sel_qm        (sel_qm),
    .sel_slot      (sel_slot),
    .sel_ctx       (sel_ctx),
    .sel_first_cb  (sel_first_cb),
    .sel_cinit     (sel_cinit),
    .sel_deadline  (sel_deadline),
    .sel_cell      (sel_cell),
    .sel_cwlast    (sel_cwlast)
  );

  // scheduler status
  logic [1:0] waiting;

  assign waiting = busy & ~started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_work      <= '0;
      sch_pending   <= '0;
      sch_len_error <= 1'b0;
    end else begin
      sch_work      <= sch_work + (v3 ? {6'd0, rec_words} : 16'd0) - (out_word ? 16'd1 : 16'd0);
      sch_pending   <= {1'b0, waiting[0]} + {1'b0, waiting[1]};
      sch_len_error <= v3 && s3_mismatch;
    end
  end

endmodule
