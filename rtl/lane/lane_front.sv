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
  logic [7:0][3:0]     start_select;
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
    .start_select  (start_select),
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

  // The slot of the next start is registered ahead, which holds because a
  // buffer's slot is written at least two cycles before that buffer can start.
  // The entry read takes its own copies, one for each 24 bits of the entry.
  logic [3:0] slot_ahead;

  assign slot_ahead = start_valid ? info_slot[!start_buffer] : info_slot[start_buffer];

  always_ff @(posedge clk) begin
    start_slot   <= slot_ahead;
    start_select <= {8{slot_ahead}};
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

  // stage 1, entry fields with their products and flags
  logic                 v1;
  logic                 s1_buffer;
  logic [3:0]           s1_slot;
  logic [CTX_W-1:0]     s1_ctx;
  logic [7:0]           s1_beats;
  logic [13:0]          s1_zc20;
  logic [15:0]          s1_zc66;
  logic [NCB_W-1:0]     s1_ncb;
  logic [K0_W-1:0]      s1_k0;
  logic [FILLER_W-1:0]  s1_filler;
  logic [QM_W-1:0]      s1_qm;
  logic [6:0]           s1_group;
  logic [E0_W-1:0]      s1_e0;
  logic                 s1_second;
  logic                 s1_first_cb;
  logic                 s1_cwlast;
  logic [CINIT_W-1:0]   s1_cinit;
  logic [CELL_W-1:0]    s1_cell;
  logic [TIME_W-1:0]    s1_deadline_sum;
  logic [TIME_W-1:0]    s1_deadline_carry;
  logic                 s1_clk;

  logic [ZC_W-1:0]      entry_zc;
  logic [LAYERS_W-1:0]  entry_layers;
  logic [QM_W-1:0]      entry_qm;
  logic [R_W-1:0]       entry_r;
  logic [STEP_W-1:0]    entry_step;

  assign entry_zc     = start_entry[ZC_LSB +: ZC_W];
  assign entry_layers = start_entry[LAYERS_LSB +: LAYERS_W];
  assign entry_qm     = start_entry[QM_LSB +: QM_W];
  assign entry_r      = start_entry[R_LSB +: R_W];
  assign entry_step   = start_entry[STEP_LSB +: STEP_W];

  // The deadline d0 + r step is reduced to two addends in carry-save form here
  // and added in two halves over the next two stages, since a full 32-bit
  // carry chain does not fit one cycle.
  function automatic logic [1:0][TIME_W-1:0] compress(logic [TIME_W-1:0] a, logic [TIME_W-1:0] b,
                                                       logic [TIME_W-1:0] c);
    logic [1:0][TIME_W-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = {(a[TIME_W-2:0] & b[TIME_W-2:0]) | (a[TIME_W-2:0] & c[TIME_W-2:0]) |
                 (b[TIME_W-2:0] & c[TIME_W-2:0]), 1'b0};
    return result;
  endfunction

  logic [8:0][TIME_W-1:0] addend;
  logic [5:0][TIME_W-1:0] reduced_1;
  logic [3:0][TIME_W-1:0] reduced_2;
  logic [2:0][TIME_W-1:0] reduced_3;
  logic [1:0][TIME_W-1:0] reduced_4;

  always_comb begin
    addend[8] = start_entry[D0_LSB +: D0_W];
    for (int i = 0; i < R_W; i++) begin
      addend[i] = entry_r[i] ? TIME_W'(entry_step) << i : '0;
    end
    reduced_1[1:0] = compress(addend[0], addend[1], addend[2]);
    reduced_1[3:2] = compress(addend[3], addend[4], addend[5]);
    reduced_1[5:4] = compress(addend[6], addend[7], addend[8]);
    reduced_2[1:0] = compress(reduced_1[0], reduced_1[1], reduced_1[2]);
    reduced_2[3:2] = compress(reduced_1[3], reduced_1[4], reduced_1[5]);
    reduced_3[1:0] = compress(reduced_2[0], reduced_2[1], reduced_2[2]);
    reduced_3[2]   = reduced_2[3];
    reduced_4      = compress(reduced_3[0], reduced_3[1], reduced_3[2]);
  end

  clock_gate u_s1_gate (
    .clk      (clk),
    .enable   (start_valid),
    .scan_en  (scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_buffer         <= start_buffer;
    s1_slot           <= start_slot;
    s1_ctx            <= info_ctx[start_buffer];
    s1_beats          <= info_beats[start_buffer];
    s1_zc20           <= {entry_zc, 4'd0} + {2'd0, entry_zc, 2'd0};
    s1_zc66           <= {1'b0, entry_zc, 6'd0} + {6'd0, entry_zc, 1'b0};
    s1_ncb            <= start_entry[NCB_LSB +: NCB_W];
    s1_k0             <= start_entry[K0_LSB +: K0_W];
    s1_filler         <= start_entry[FILLER_LSB +: FILLER_W];
    s1_qm             <= entry_qm;
    s1_group          <= 7'(entry_layers) * 7'(entry_qm);
    s1_e0             <= start_entry[E0_LSB +: E0_W];
    s1_second         <= entry_r >= start_entry[SPLIT_LSB +: SPLIT_W];
    s1_first_cb       <= entry_r == 8'd0;
    s1_cwlast         <= entry_r + 8'd1 == start_entry[NCBLK_LSB +: NCBLK_W];
    s1_cinit          <= start_entry[CINIT_LSB +: CINIT_W];
    s1_cell           <= start_entry[CELL_LSB +: CELL_W];
    s1_deadline_sum   <= reduced_4[0];
    s1_deadline_carry <= reduced_4[1];
  end

  assign order_valid  = v1;
  assign order_slot   = s1_slot;
  assign order_cwlast = s1_cwlast;

  // stage 2, E, filler bounds, beat count and the low half of the deadline
  logic                 v2;
  logic                 v3;
  logic                 s2_buffer;
  logic [3:0]           s2_slot;
  logic [CTX_W-1:0]     s2_ctx;
  logic [14:0]          s2_fs;
  logic [14:0]          s2_fe;
  logic [NCB_W-1:0]     s2_ncb;
  logic [K0_W-1:0]      s2_k0;
  logic [FILLER_W-1:0]  s2_filler;
  logic [QM_W-1:0]      s2_qm;
  logic [15:0]          s2_e;
  logic                 s2_filler_on;
  logic                 s2_k0_below_fs;
  logic                 s2_k0_in_filler;
  logic [15:0]          s2_e_m1;
  logic [1:0]           s2_k0_moved;
  logic                 s2_mismatch;
  logic                 s2_first_cb;
  logic                 s2_cwlast;
  logic [CINIT_W-1:0]   s2_cinit;
  logic [CELL_W-1:0]    s2_cell;
  logic [16:0]          s2_deadline_low;
  logic [15:0]          s2_deadline_sum;
  logic [15:0]          s2_deadline_carry;
  logic [7:0]           expected_beats;
  logic                 s2_clk;

  // k0 against the filler region, before the filler start itself is formed
  logic k0_below_fs;

  assign expected_beats = 8'((s1_zc66 + 16'd255) >> 8);
  assign k0_below_fs    = {1'b0, s1_k0} + {1'b0, s1_filler} < {2'b0, s1_zc20};

  clock_gate u_s2_gate (
    .clk      (clk),
    .enable   (v1),
    .scan_en  (scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_buffer         <= s1_buffer;
    s2_slot           <= s1_slot;
    s2_ctx            <= s1_ctx;
    s2_fs             <= {1'b0, s1_zc20} - s1_filler;
    s2_fe             <= {1'b0, s1_zc20};
    s2_ncb            <= s1_ncb;
    s2_k0             <= s1_k0;
    s2_filler         <= s1_filler;
    s2_qm             <= s1_qm;
    s2_e              <= s1_second ? s1_e0 + {9'd0, s1_group} : s1_e0;
    s2_filler_on      <= s1_filler != '0;
    s2_k0_below_fs    <= k0_below_fs;
    s2_k0_in_filler   <= s1_filler != '0 && !k0_below_fs && s1_k0 < {1'b0, s1_zc20};
    s2_e_m1           <= s1_second ? s1_e0 + {9'd0, s1_group} - 16'd1 : s1_e0 - 16'd1;
    s2_k0_moved       <= {2{s1_filler != '0 && !k0_below_fs && s1_k0 < {1'b0, s1_zc20}}};
    s2_mismatch       <= s1_beats != expected_beats;
    s2_first_cb       <= s1_first_cb;
    s2_cwlast         <= s1_cwlast;
    s2_cinit          <= s1_cinit;
    s2_cell           <= s1_cell;
    s2_deadline_low   <= {1'b0, s1_deadline_sum[15:0]} + {1'b0, s1_deadline_carry[15:0]};
    s2_deadline_sum   <= s1_deadline_sum[31:16];
    s2_deadline_carry <= s1_deadline_carry[31:16];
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

  assign error_valid = v2 && s2_mismatch;
  assign error_slot  = s2_slot;

  // stage 3, the record, with k0 moved out of the filler region
  logic [14:0] rec_k0;
  logic [15:0] rec_end_m1;
  logic [9:0]  rec_words;

  // the moved k0 has three copies of its flag, for the record and for each
  // byte of the sum
  logic [14:0] end_start;

  assign rec_k0     = s2_k0_in_filler ? s2_fe : s2_k0;
  assign end_start  = {s2_k0_moved[1] ? s2_fe[14:8] : s2_k0[14:8], s2_k0_moved[0] ? s2_fe[7:0] : s2_k0[7:0]};
  assign rec_end_m1 = {1'b0, end_start} + s2_e_m1;
  assign rec_words  = 10'(({1'b0, s2_e} + 17'd63) >> 6);

  logic                 s3_buffer;
  logic [14:0]          s3_k0;
  logic                 s3_seg;
  logic                 s3_filler_on;
  logic [14:0]          s3_ncb_m1;
  logic [14:0]          s3_fs_m1;
  logic [14:0]          s3_fe;
  logic [15:0]          s3_end_m1;
  logic [15:0]          s3_wrap_step;
  logic [15:0]          s3_skip_step;
  logic [14:0]          s3_wrap_thr;
  logic [14:0]          s3_skip_thr;
  logic [14:0]          s3_wrap_add;
  logic [14:0]          s3_skip_add;
  logic [16:0]          s3_wrap_thr_skip;
  logic [16:0]          s3_skip_thr_wrap;
  logic                 s3_cross_first;
  logic [9:0]           s3_words;
  logic [6:0]           s3_last_bits;
  logic [8:0]           s3_first_need;
  logic [15:0]          s3_e;
  logic [QM_W-1:0]      s3_qm;
  logic [3:0]           s3_slot;
  logic [CTX_W-1:0]     s3_ctx;
  logic                 s3_first_cb;
  logic [CINIT_W-1:0]   s3_cinit;
  logic [TIME_W-1:0]    s3_deadline;
  logic [CELL_W-1:0]    s3_cell;
  logic                 s3_cwlast;
  logic                 s3_clk;

  clock_gate u_s3_gate (
    .clk      (clk),
    .enable   (v2),
    .scan_en  (scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_buffer     <= s2_buffer;
    s3_k0         <= rec_k0;
    s3_seg        <= !(s2_filler_on && s2_k0_below_fs);
    s3_filler_on  <= s2_filler_on;
    s3_ncb_m1     <= s2_ncb - 15'd1;
    s3_fs_m1      <= s2_fs - 15'd1;
    s3_fe         <= s2_fe;
    s3_end_m1     <= rec_end_m1;
    s3_wrap_step  <= 16'd0 - {1'b0, s2_ncb};
    s3_skip_step  <= {1'b0, s2_filler};
    s3_wrap_thr   <= s2_ncb - 15'd64;
    s3_skip_thr   <= s2_fs - 15'd64;
    s3_wrap_add   <= 15'd64 - s2_ncb;
    s3_skip_add   <= s2_filler + 15'd64;
    s3_wrap_thr_skip <= 17'(s2_fs) + 17'(s2_ncb) - 17'd128;
    s3_skip_thr_wrap <= 17'(s2_ncb) - 17'(s2_filler) - 17'd128;
    s3_cross_first   <= (s2_filler_on && s2_k0_below_fs) ? {1'b0, rec_k0} + 16'd64 >= {1'b0, s2_fs}
                                                         : {1'b0, rec_k0} + 16'd64 >= {1'b0, s2_ncb};
    s3_words      <= rec_words;
    s3_last_bits  <= (s2_e[5:0] == 6'd0) ? 7'd64 : {1'b0, s2_e[5:0]};
    s3_first_need <= (s2_e < 16'd256) ? s2_e[8:0] : 9'd256;
    s3_e          <= s2_e;
    s3_qm         <= s2_qm;
    s3_slot       <= s2_slot;
    s3_ctx        <= s2_ctx;
    s3_first_cb   <= s2_first_cb;
    s3_cinit      <= s2_cinit;
    s3_deadline   <= {s2_deadline_sum + s2_deadline_carry + 16'(s2_deadline_low[16]),
                      s2_deadline_low[15:0]};
    s3_cell       <= s2_cell;
    s3_cwlast     <= s2_cwlast;
  end

  cb_reader u_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rec_write     (v3),
    .rec_buffer    (s3_buffer),
    .rec_k0        (s3_k0),
    .rec_seg       (s3_seg),
    .rec_filler_on (s3_filler_on),
    .rec_ncb_m1    (s3_ncb_m1),
    .rec_fs_m1     (s3_fs_m1),
    .rec_fe        (s3_fe),
    .rec_end_m1    (s3_end_m1),
    .rec_wrap_step (s3_wrap_step),
    .rec_skip_step (s3_skip_step),
    .rec_wrap_thr  (s3_wrap_thr),
    .rec_skip_thr  (s3_skip_thr),
    .rec_wrap_add  (s3_wrap_add),
    .rec_skip_add  (s3_skip_add),
    .rec_wrap_thr_skip(s3_wrap_thr_skip),
    .rec_skip_thr_wrap(s3_skip_thr_wrap),
    .rec_cross_first(s3_cross_first),
    .rec_words     (s3_words),
    .rec_last_bits (s3_last_bits),
    .rec_first_need(s3_first_need),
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

  // the change of the work count is registered first, so sch_work itself
  // only adds two registers
  logic [10:0] work_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_change   <= '0;
      sch_work      <= '0;
      sch_pending   <= '0;
      sch_len_error <= 1'b0;
    end else begin
      work_change   <= (v3 ? {1'b0, s3_words} : 11'd0) - (out_word ? 11'd1 : 11'd0);
      sch_work      <= sch_work + {{5{work_change[10]}}, work_change};
      sch_pending   <= {1'b0, waiting[0]} + {1'b0, waiting[1]};
      sch_len_error <= v2 && s2_mismatch;
    end
  end

endmodule
