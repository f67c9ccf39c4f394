`timescale 1ns/1ps

module lane_front_tb #(
  parameter int ENTRIES = dlbp_pkg::CACHE_ENTRIES
);

  import dlbp_pkg::*;

  localparam int MAX_N   = 66 * 384;
  localparam int MAX_E   = 32768;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // device

  logic                 cbw_valid;
  logic                 cbw_ready;
  logic [BEAT_W-1:0]    cbw_data;
  logic                 cbw_last;
  logic [3:0]           cbw_slot;
  logic [CTX_W-1:0]     cbw_ctx;
  logic                 ctx_push_valid;
  logic [3:0]           ctx_push_slot;
  logic [CTX_W-1:0]     ctx_push_ctx;
  logic [ENTRY_W-1:0]   ctx_push_data;
  logic                 ctx_recall_valid;
  logic [3:0]           ctx_recall_slot;
  logic                 ctx_wb_valid;
  logic                 ctx_wb_ready;
  logic [CTX_W-1:0]     ctx_wb_ctx;
  logic [3:0]           ctx_wb_slot;
  logic [HALF_W-1:0]    ctx_wb_data;
  logic [15:0]          sch_work;
  logic [1:0]           sch_pending;
  logic                 sch_len_error;
  logic                 cbuf_req;
  logic                 cbuf_write;
  logic [7:0]           cbuf_addr;
  logic [BEAT_W-1:0]    cbuf_wdata;
  logic [BEAT_W-1:0]    cbuf_rdata;
  logic                 sel_valid;
  logic                 sel_ready;
  logic [LANE_WORD-1:0] sel_data;
  logic                 sel_last;
  logic                 sel_start;
  logic [15:0]          sel_e;
  logic [QM_W-1:0]      sel_qm;
  logic [3:0]           sel_slot;
  logic [CTX_W-1:0]     sel_ctx;
  logic                 sel_first_cb;
  logic [CINIT_W-1:0]   sel_cinit;
  logic [TIME_W-1:0]    sel_deadline;
  logic [CELL_W-1:0]    sel_cell;
  logic                 sel_cwlast;
  logic [3:0]           scr_slot;
  logic [X1_W-1:0]      scr_x1;
  logic [X2_W-1:0]      scr_x2;
  logic                 scr_save_valid;
  logic [3:0]           scr_save_slot;
  logic [X1_W-1:0]      scr_save_x1;
  logic [X2_W-1:0]      scr_save_x2;

  // inputs reach the device 100 ps after the clock edge, as from a flop; driven
  // on the edge itself, a gated register takes the new value in Verilator
  localparam realtime HOLD = 0.1;

  wire                     late_rst_n;
  wire                     late_cbw_valid;
  wire [BEAT_W-1:0]        late_cbw_data;
  wire                     late_cbw_last;
  wire [3:0]                late_cbw_slot;
  wire [CTX_W-1:0]         late_cbw_ctx;
  wire                     late_ctx_push_valid;
  wire [3:0]                late_ctx_push_slot;
  wire [CTX_W-1:0]         late_ctx_push_ctx;
  wire [ENTRY_W-1:0]       late_ctx_push_data;
  wire                     late_ctx_recall_valid;
  wire [3:0]                late_ctx_recall_slot;
  wire                     late_ctx_wb_ready;
  wire                     late_sel_ready;
  wire [3:0]                late_scr_slot;
  wire                     late_scr_save_valid;
  wire [3:0]                late_scr_save_slot;
  wire [X1_W-1:0]          late_scr_save_x1;
  wire [X2_W-1:0]          late_scr_save_x2;

  assign #HOLD late_rst_n = rst_n;
  assign #HOLD late_cbw_valid = cbw_valid;
  assign #HOLD late_cbw_data = cbw_data;
  assign #HOLD late_cbw_last = cbw_last;
  assign #HOLD late_cbw_slot = cbw_slot;
  assign #HOLD late_cbw_ctx = cbw_ctx;
  assign #HOLD late_ctx_push_valid = ctx_push_valid;
  assign #HOLD late_ctx_push_slot = ctx_push_slot;
  assign #HOLD late_ctx_push_ctx = ctx_push_ctx;
  assign #HOLD late_ctx_push_data = ctx_push_data;
  assign #HOLD late_ctx_recall_valid = ctx_recall_valid;
  assign #HOLD late_ctx_recall_slot = ctx_recall_slot;
  assign #HOLD late_ctx_wb_ready = ctx_wb_ready;
  assign #HOLD late_sel_ready = sel_ready;
  assign #HOLD late_scr_slot = scr_slot;
  assign #HOLD late_scr_save_valid = scr_save_valid;
  assign #HOLD late_scr_save_slot = scr_save_slot;
  assign #HOLD late_scr_save_x1 = scr_save_x1;
  assign #HOLD late_scr_save_x2 = scr_save_x2;

  lane_front #(
    .CONTEXT_CACHE_ENTRIES(ENTRIES)
  ) dut (
    .clk             (clk),
    .rst_n           (late_rst_n),
    .scan_en         (1'b0),
    .cbw_valid       (late_cbw_valid),
    .cbw_ready       (cbw_ready),
    .cbw_data        (late_cbw_data),
    .cbw_last        (late_cbw_last),
    .cbw_slot        (late_cbw_slot),
    .cbw_ctx         (late_cbw_ctx),
    .ctx_push_valid  (late_ctx_push_valid),
    .ctx_push_slot   (late_ctx_push_slot),
    .ctx_push_ctx    (late_ctx_push_ctx),
    .ctx_push_data   (late_ctx_push_data),
    .ctx_recall_valid(late_ctx_recall_valid),
    .ctx_recall_slot (late_ctx_recall_slot),
    .ctx_wb_valid    (ctx_wb_valid),
    .ctx_wb_ready    (late_ctx_wb_ready),
    .ctx_wb_ctx      (ctx_wb_ctx),
    .ctx_wb_slot     (ctx_wb_slot),
    .ctx_wb_data     (ctx_wb_data),
    .sch_work        (sch_work),
    .sch_pending     (sch_pending),
    .sch_len_error   (sch_len_error),
    .out_word        (sel_valid && late_sel_ready),
    .cbuf_req        (cbuf_req),
    .cbuf_write      (cbuf_write),
    .cbuf_addr       (cbuf_addr),
    .cbuf_wdata      (cbuf_wdata),
    .cbuf_rdata      (cbuf_rdata),
    .sel_valid       (sel_valid),
    .sel_ready       (late_sel_ready),
    .sel_data        (sel_data),
    .sel_last        (sel_last),
    .sel_start       (sel_start),
    .sel_e           (sel_e),
    .sel_qm          (sel_qm),
    .sel_slot        (sel_slot),
    .sel_ctx         (sel_ctx),
    .sel_first_cb    (sel_first_cb),
    .sel_cinit       (sel_cinit),
    .sel_deadline    (sel_deadline),
    .sel_cell        (sel_cell),
    .sel_cwlast      (sel_cwlast),
    .scr_slot        (late_scr_slot),
    .scr_x1          (scr_x1),
    .scr_x2          (scr_x2),
    .scr_save_valid  (late_scr_save_valid),
    .scr_save_slot   (late_scr_save_slot),
    .scr_save_x1     (late_scr_save_x1),
    .scr_save_x2     (late_scr_save_x2)
  );

  sram_256x128 u_cbuf0 (
    .clk  (clk),
    .req  (cbuf_req),
    .write(cbuf_write),
    .addr (cbuf_addr),
    .wdata(cbuf_wdata[127:0]),
    .rdata(cbuf_rdata[127:0])
  );

  sram_256x128 u_cbuf1 (
    .clk  (clk),
    .req  (cbuf_req),
    .write(cbuf_write),
    .addr (cbuf_addr),
    .wdata(cbuf_wdata[255:128]),
    .rdata(cbuf_rdata[255:128])
  );

  // contexts

  typedef struct {
    int zc;
    int ncb;
    int k0;
    int filler;
    int qm;
    int layers;
    int e0;
    int split;
    int c;
    int cinit;
    int cell_index;
    int d0;
    int step;
  } context_t;

  context_t contexts [256];
  int       next_r   [256];
  int       slot_of  [256];
  int       ctx_in_slot [ENTRIES];
  int       in_flight [ENTRIES];
  bit       error_expected [256];
  int       errors = 0;
  int       checked_words = 0;
  int       checked_blocks = 0;
  int       victims = 0;
  int       codewords = 0;
  int       expect_victim [$];
  logic [HALF_W-1:0] saved_state [256];

  function automatic logic [ENTRY_W-1:0] encode(context_t x);
    logic [ENTRY_W-1:0] v;
    v = '0;
    v[ZC_LSB +: ZC_W]         = ZC_W'(x.zc);
    v[NCB_LSB +: NCB_W]       = NCB_W'(x.ncb);
    v[K0_LSB +: K0_W]         = K0_W'(x.k0);
    v[FILLER_LSB +: FILLER_W] = FILLER_W'(x.filler);
    v[QM_LSB +: QM_W]         = QM_W'(x.qm);
    v[LAYERS_LSB +: LAYERS_W] = LAYERS_W'(x.layers);
    v[E0_LSB +: E0_W]         = E0_W'(x.e0);
    v[SPLIT_LSB +: SPLIT_W]   = SPLIT_W'(x.split);
    v[NCBLK_LSB +: NCBLK_W]   = NCBLK_W'(x.c);
    v[CINIT_LSB +: CINIT_W]   = CINIT_W'(x.cinit);
    v[CELL_LSB +: CELL_W]     = CELL_W'(x.cell_index);
    v[D0_LSB +: D0_W]         = D0_W'(x.d0);
    v[STEP_LSB +: STEP_W]     = STEP_W'(x.step);
    return v;
  endfunction

  function automatic int e_of(int ctx, int r);
    if (r < contexts[ctx].split) begin
      return contexts[ctx].e0;
    end
    return contexts[ctx].e0 + contexts[ctx].layers * contexts[ctx].qm;
  endfunction

  // random context that the specification accepts
  function automatic context_t random_context(int max_e);
    context_t x;
    int fe;
    x.zc = 2 + $urandom_range(0, 382);
    if ($urandom_range(0, 3) == 0) begin
      x.ncb = 66 * x.zc;
    end else begin
      x.ncb = $urandom_range(64, 66 * x.zc);
    end
    fe = 20 * x.zc;
    x.filler = 0;
    if ($urandom_range(0, 2) != 0 && fe - 64 >= 1 && fe + 64 <= x.ncb) begin
      x.filler = $urandom_range(1, fe - 64);
    end
    x.k0 = $urandom_range(0, x.ncb - 1);
    x.qm = 2;
    x.layers = 1 + $urandom_range(0, 3);
    x.e0 = x.qm * x.layers * $urandom_range(1, max_e / (x.qm * x.layers));
    x.c = 1 + $urandom_range(0, 3);
    x.split = $urandom_range(0, x.c);
    x.cinit = $urandom;
    x.cell_index = $urandom_range(0, 15);
    x.d0 = $urandom;
    x.step = $urandom_range(0, (1 << 24) - 1);
    return x;
  endfunction

  // reference rate matching, kept per codeblock in send order

  typedef struct {
    int ctx;
    int slot;
    int r;
    int e;
    bit compare;
    logic [LANE_WORD-1:0] words [$];
  } expect_t;

  expect_t expected [$];
  int      save_queue [$];

  function automatic void reference(int ctx, int r, const ref bit bits [], bit compare);
    expect_t x;
    int pos;
    int fs;
    int fe;
    int e;
    logic [LANE_WORD-1:0] word;
    x.ctx = ctx;
    x.slot = slot_of[ctx];
    x.r = r;
    e = e_of(ctx, r);
    x.e = e;
    x.compare = compare;
    fe = 20 * contexts[ctx].zc;
    fs = fe - contexts[ctx].filler;
    pos = contexts[ctx].k0;
    if (contexts[ctx].filler != 0 && pos >= fs && pos < fe) begin
      pos = fe;
    end
    word = '0;
    for (int i = 0; i < e; i++) begin
      word[i % 64] = bits[pos];
      pos++;
      if (contexts[ctx].filler != 0 && pos == fs) begin
        pos = fe;
      end
      if (pos == contexts[ctx].ncb) begin
        pos = 0;
      end
      if (i % 64 == 63 || i == e - 1) begin
        x.words.push_back(word);
        word = '0;
      end
    end
    expected.push_back(x);
  endfunction

  // driver: pushes and codeblock beats

  int  ready_percent = 70;
  int  valid_percent = 80;
  int  wb_percent = 60;
  int  next_slot = 0;
  bit  wb_seen [ENTRIES];

  initial begin
    cbw_valid = 1'b0;
    cbw_data = '0;
    cbw_last = 1'b0;
    cbw_slot = '0;
    cbw_ctx = '0;
    ctx_push_valid = 1'b0;
    ctx_push_slot = '0;
    ctx_push_ctx = '0;
    ctx_push_data = '0;
    ctx_recall_valid = 1'b0;
    ctx_recall_slot = '0;
    for (int i = 0; i < 256; i++) begin
      slot_of[i] = -1;
      next_r[i] = 0;
    end
    for (int s = 0; s < ENTRIES; s++) begin
      ctx_in_slot[s] = -1;
      in_flight[s] = 0;
    end
  end

  task automatic push_context(int ctx, int slot, int r);
    // the directory waits until the slot has nothing in flight and a finished
    // codeword has been written back
    while (in_flight[slot] != 0 ||
           (ctx_in_slot[slot] >= 0 && slot_of[ctx_in_slot[slot]] == slot &&
            next_r[ctx_in_slot[slot]] == contexts[ctx_in_slot[slot]].c)) begin
      @(posedge clk);
    end
    if (ctx_in_slot[slot] >= 0 && slot_of[ctx_in_slot[slot]] == slot) begin
      wb_seen[slot] = 1'b0;
      expect_victim.push_back(ctx_in_slot[slot]);
      slot_of[ctx_in_slot[slot]] = -1;
    end else begin
      wb_seen[slot] = 1'b1;
    end
    ctx_push_valid <= 1'b1;
    ctx_push_slot  <= 4'(slot);
    ctx_push_ctx   <= 8'(ctx);
    ctx_push_data  <= encode(contexts[ctx]) | (ENTRY_W'(r) << R_LSB);
    @(posedge clk);
    ctx_push_valid <= 1'b0;
    ctx_push_data  <= 'x;
    repeat (4) @(posedge clk);
    while (!wb_seen[slot]) begin
      @(posedge clk);
    end
    ctx_in_slot[slot] = ctx;
    slot_of[ctx] = slot;
  endtask

  // beats: extra > 0 adds beats, extra < 0 drops them
  task automatic send_codeblock(int ctx, int extra, int delay_push);
    bit bits [];
    int n;
    int beats;
    int r;
    bit compare;
    n = 66 * contexts[ctx].zc;
    beats = (n + 255) / 256 + extra;
    bits = new[256 * (beats > (n + 255) / 256 ? beats : (n + 255) / 256)];
    for (int i = 0; i < bits.size(); i += 32) begin
      logic [31:0] chunk;
      chunk = $urandom;
      for (int j = 0; j < 32; j++) begin
        bits[i + j] = chunk[j];
      end
    end
    if (slot_of[ctx] < 0 && !delay_push) begin
      push_context(ctx, next_slot, next_r[ctx]);
      next_slot = (next_slot + 1) % ENTRIES;
    end
    r = next_r[ctx];
    next_r[ctx] = r + 1;
    compare = extra >= 0;
    if (extra != 0) begin
      error_expected[ctx] = 1'b1;
    end
    if (slot_of[ctx] >= 0) begin
      in_flight[slot_of[ctx]]++;
      reference(ctx, r, bits, compare);
    end
    for (int b = 0; b < beats; b++) begin
      while ($urandom_range(1, 100) > valid_percent) begin
        @(posedge clk);
      end
      cbw_valid <= 1'b1;
      cbw_last  <= b == beats - 1;
      cbw_ctx   <= 8'(ctx);
      cbw_slot  <= 4'(slot_of[ctx] >= 0 ? slot_of[ctx] : next_slot);
      begin
        logic [BEAT_W-1:0] beat;
        for (int i = 0; i < 256; i++) begin
          beat[i] = bits[256 * b + i];
        end
        cbw_data <= beat;
      end
      @(posedge clk);
      while (!cbw_ready) begin
        @(posedge clk);
      end
      cbw_valid <= 1'b0;
      cbw_data  <= 'x;
    end
    // the push of a late context follows its codeblock
    if (slot_of[ctx] < 0) begin
      int slot;
      slot = next_slot;
      next_slot = (next_slot + 1) % ENTRIES;
      repeat (20) @(posedge clk);
      push_context(ctx, slot, r);
      in_flight[slot]++;
      reference(ctx, r, bits, compare);
    end
  endtask

  // write-back side


  always @(posedge clk) begin
    ctx_wb_ready <= $urandom_range(1, 100) <= wb_percent;
    if (rst_n && ctx_wb_valid && ctx_wb_ready) begin
      int ctx;
      ctx = ctx_wb_ctx;
      if (ctx_wb_data[DONE_BIT - HALF_W]) begin
        if (ctx_wb_data[R_LSB - HALF_W +: R_W] != R_W'(contexts[ctx].c)) begin
          $error("context %0d written back done with r %0d, expected %0d", ctx,
                 ctx_wb_data[R_LSB - HALF_W +: R_W], contexts[ctx].c);
          errors++;
        end
        slot_of[ctx] = -1;
        codewords++;
      end else begin
        victims++;
        if (expect_victim.size() == 0 || expect_victim[0] != ctx) begin
          $error("unexpected write-back of context %0d", ctx);
          errors++;
        end else begin
          void'(expect_victim.pop_front());
        end
        if (ctx_wb_data[R_LSB - HALF_W +: R_W] != R_W'(next_r[ctx])) begin
          $error("context %0d written back with r %0d, expected %0d", ctx,
                 ctx_wb_data[R_LSB - HALF_W +: R_W], next_r[ctx]);
          errors++;
        end
      end
      if (ctx_wb_data[ERROR_BIT - HALF_W] != error_expected[ctx]) begin
        $error("context %0d error flag %0d", ctx, ctx_wb_data[ERROR_BIT - HALF_W]);
        errors++;
      end
      if (ctx_wb_data[X1_LSB - HALF_W +: X1_W] != saved_state[ctx][X1_LSB - HALF_W +: X1_W] ||
          ctx_wb_data[X2_LSB - HALF_W +: X2_W] != saved_state[ctx][X2_LSB - HALF_W +: X2_W]) begin
        $error("context %0d written back with a wrong scrambler state", ctx);
        errors++;
      end
      if (ctx_wb_data[D0_LSB - HALF_W +: D0_W] != D0_W'(contexts[ctx].d0)) begin
        $error("context %0d written back with a wrong d0", ctx);
        errors++;
      end
      wb_seen[ctx_wb_slot] = 1'b1;
    end
  end

  // back side: take words, compare, save scrambler state in order

  int  idle_cycles = 0;
  int  window_cycles = 0;
  int  read_cycles = 0;
  int  inner_idle = 0;
  bit  verbose = 1'b0;
  int  gap_base = -1;
  bit  gap_started = 1'b0;
  int  words_left;
  int  word_index;
  int  len_errors = 0;
  expect_t current;
  bit  have_current = 1'b0;
  int  save_delay [$];

  always @(posedge clk) begin
    sel_ready <= $urandom_range(1, 100) <= ready_percent;
    if (rst_n && ready_percent == 100 && have_current && !sel_valid) begin
      inner_idle++;
      if (verbose) begin
        $display("idle inside context %0d r %0d word %0d at %0t: zc %0d ncb %0d k0 %0d f %0d e %0d", current.ctx, current.r, word_index, $time, contexts[current.ctx].zc, contexts[current.ctx].ncb, contexts[current.ctx].k0, contexts[current.ctx].filler, current.e);
      end
    end
    if (rst_n && gap_base >= 0 && sel_valid && sel_start) begin
      gap_started = 1'b1;
    end
    if (rst_n && gap_started && checked_blocks < gap_base + 8) begin
      window_cycles++;
      if (!sel_valid) begin
        idle_cycles++;
      end
      if (cbuf_req && !cbuf_write) begin
        read_cycles++;
      end
    end
    if (rst_n && sch_len_error) begin
      len_errors++;
    end
    if (rst_n && sel_valid && sel_ready) begin
      if (sel_start) begin
        if (have_current) begin
          $error("codeblock started before the previous one ended");
          errors++;
        end
        if (expected.size() == 0) begin
          $error("unexpected codeblock");
          errors++;
          $finish;
        end
        current = expected.pop_front();
        have_current = 1'b1;
        word_index = 0;
        if (sel_ctx != 8'(current.ctx) || sel_slot != 4'(current.slot) ||
            sel_e != 16'(current.e) ||
            sel_first_cb != (current.r == 0) ||
            sel_cwlast != (current.r == contexts[current.ctx].c - 1) ||
            sel_qm != 4'(contexts[current.ctx].qm) ||
            sel_cinit != 31'(contexts[current.ctx].cinit) ||
            sel_cell != 4'(contexts[current.ctx].cell_index) ||
            sel_deadline != 32'(contexts[current.ctx].d0 + current.r * contexts[current.ctx].step)) begin
          $error("descriptor of context %0d r %0d wrong: ctx %0d slot %0d e %0d first %0d last %0d deadline %h",
                 current.ctx, current.r, sel_ctx, sel_slot, sel_e, sel_first_cb, sel_cwlast, sel_deadline);
          errors++;
        end
      end else if (!have_current) begin
        $error("word outside a codeblock");
        errors++;
      end
      if (have_current) begin
        if (current.compare && sel_data !== current.words[word_index]) begin
          $error("context %0d r %0d word %0d of %0d: %h, expected %h", current.ctx, current.r,
                 word_index, current.words.size(), sel_data, current.words[word_index]);
          errors++;
        end
        if (sel_last != (word_index == current.words.size() - 1)) begin
          $error("context %0d r %0d: last flag on word %0d of %0d", current.ctx, current.r,
                 word_index, current.words.size());
          errors++;
        end
        checked_words++;
        word_index++;
        if (sel_last) begin
          have_current = 1'b0;
          checked_blocks++;
          save_queue.push_back(current.ctx);
          save_delay.push_back($urandom_range(3, 40));
        end
      end
    end
  end

  // scrambler saves, in codeblock order, a few cycles after the last word
  int save_timer = 0;

  always @(posedge clk) begin
    scr_save_valid <= 1'b0;
    if (rst_n && save_queue.size() != 0) begin
      if (save_timer < save_delay[0]) begin
        save_timer++;
      end else begin
        int ctx;
        logic [X1_W-1:0] x1;
        logic [X2_W-1:0] x2;
        ctx = save_queue.pop_front();
        void'(save_delay.pop_front());
        save_timer = 0;
        x1 = $urandom;
        x2 = $urandom;
        saved_state[ctx][X1_LSB - HALF_W +: X1_W] = x1;
        saved_state[ctx][X2_LSB - HALF_W +: X2_W] = x2;
        scr_save_valid <= 1'b1;
        scr_save_slot  <= 4'(slot_of[ctx]);
        scr_save_x1    <= x1;
        scr_save_x2    <= x2;
        in_flight[slot_of[ctx]]--;
        scr_slot       <= 4'(slot_of[ctx]);
      end
    end
  end

  // the saved state reads back through the scrambler port
  bit              readback_armed = 1'b0;
  logic [X1_W-1:0] readback_x1;
  logic [X2_W-1:0] readback_x2;

  always @(posedge clk) begin
    if (readback_armed && (scr_x1 != readback_x1 || scr_x2 != readback_x2)) begin
      $error("scrambler state does not read back");
      errors++;
    end
    readback_armed = rst_n && scr_save_valid;
    readback_x1 = scr_save_x1;
    readback_x2 = scr_save_x2;
  end

  // cases

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((expected.size() != 0 || have_current || save_queue.size() != 0 ||
            expect_victim.size() != 0) && guard < 400000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 400000) begin
      $error("time-out with %0d codeblocks expected", expected.size());
      errors++;
      $finish;
    end
    repeat (60) @(posedge clk);
  endtask

  task automatic fixed_case(int ctx, int zc, int ncb, int k0, int filler, int e0, int c);
    contexts[ctx].zc = zc;
    contexts[ctx].ncb = ncb;
    contexts[ctx].k0 = k0;
    contexts[ctx].filler = filler;
    contexts[ctx].qm = 2;
    contexts[ctx].layers = 1;
    contexts[ctx].e0 = e0;
    contexts[ctx].split = c;
    contexts[ctx].c = c;
    contexts[ctx].cinit = 31'h1234567 + ctx;
    contexts[ctx].cell_index = ctx % 16;
    contexts[ctx].d0 = 32'hFFFF0000 + ctx;
    contexts[ctx].step = 24'h012345;
  endtask

  int seed_value;

  // a lost write-back or codeblock stops the bench instead of hanging it
  initial begin
    repeat (200000) @(posedge clk);
    $error("time-out: the bench did not finish in 200000 cycles");
    $finish;
  end

  initial begin
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    void'($urandom(seed_value));
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // fixed cases: no wrap from k0 = 0; k0 inside the filler region with
    // skip and wrap; many wraps with skips; small Ncb; filler start at 64;
    // two E groups
    fixed_case(0, 384, 25344, 0, 0, 8000, 2);
    fixed_case(1, 352, 13828, 6688, 544, 20000, 2);
    fixed_case(2, 20, 1320, 1000, 100, 5000, 3);
    fixed_case(3, 2, 100, 50, 0, 778, 2);
    fixed_case(4, 10, 264, 263, 136, 1000, 2);
    fixed_case(5, 64, 4224, 1100, 200, 8466, 3);
    contexts[5].split = 1;
    contexts[5].layers = 3;
    fixed_case(6, 96, 6000, 5999, 0, 64, 3);
    fixed_case(7, 48, 3000, 64, 896, 7, 2);
    contexts[7].qm = 1;
    for (int r = 0; r < 3; r++) begin
      for (int ctx = 0; ctx < 8; ctx++) begin
        if (r < contexts[ctx].c) begin
          send_codeblock(ctx, 0, 0);
        end
      end
    end
    wait_drained();
    $display("fixed cases: %0d codeblocks, %0d words, cycle %0d", checked_blocks, checked_words, $time);

    // wrong beat counts, one too many and one too few
    fixed_case(8, 64, 4224, 100, 0, 3000, 2);
    send_codeblock(8, 1, 0);
    send_codeblock(8, -2, 0);
    wait_drained();
    if (len_errors != 2) begin
      $error("%0d length errors reported, expected 2", len_errors);
      errors++;
    end

    // a codeblock that arrives ahead of its context
    fixed_case(9, 30, 1980, 500, 0, 2500, 1);
    send_codeblock(9, 0, 1);
    wait_drained();

    // back-to-back codeblocks of two cached contexts, no idle cycle
    ready_percent = 100;
    valid_percent = 100;
    fixed_case(10, 64, 4224, 300, 0, 6400, 5);
    fixed_case(11, 96, 6336, 1900, 700, 5000, 5);
    send_codeblock(10, 0, 0);
    send_codeblock(11, 0, 0);
    wait_drained();
    gap_base = checked_blocks;
    for (int i = 0; i < 4; i++) begin
      send_codeblock(10, 0, 0);
      send_codeblock(11, 0, 0);
    end
    wait_drained();
    if (idle_cycles != 0) begin
      $error("%0d idle cycles between back-to-back codeblocks", idle_cycles);
      errors++;
    end
    $display("back-to-back: %0d idle cycles, buffer read in %0d of %0d cycles", idle_cycles,
             read_cycles, window_cycles);
    // one read in four cycles, plus the partial words where a segment of the
    // circular buffer starts or ends
    if (10 * read_cycles > 3 * window_cycles) begin
      $error("the reader takes more than 30 percent of the buffer port");
      errors++;
    end
    gap_base = -1;
    gap_started = 1'b0;

    // the smallest circular buffers, a skip or a wrap in most words
    fixed_case(12, 4, 144, 100, 16, 2000, 2);
    fixed_case(13, 2, 64, 10, 0, 1000, 2);
    for (int i = 0; i < 2; i++) begin
      send_codeblock(12, 0, 0);
      send_codeblock(13, 0, 0);
    end
    wait_drained();
    $display("idle cycles inside codeblocks at full ready: %0d", inner_idle);
    if (inner_idle != 0) begin
      $error("the select stage starved inside a codeblock");
      errors++;
    end

    // random contexts, more than the cache holds
    ready_percent = 70;
    valid_percent = 80;
    for (int i = 0; i < 40; i++) begin
      contexts[32 + i] = random_context(i < 20 ? 3000 : MAX_E);
    end
    for (int round = 0; round < 4; round++) begin
      if (round == 2) begin
        ready_percent = 100;
        valid_percent = 100;
      end
      for (int i = 0; i < 40; i++) begin
        if (next_r[32 + i] < contexts[32 + i].c) begin
          send_codeblock(32 + i, 0, 0);
        end
      end
    end
    wait_drained();

    $display("idle cycles inside codeblocks at full ready: %0d", inner_idle);
    if (inner_idle != 0) begin
      $error("the select stage starved inside a codeblock");
      errors++;
    end
    if (sch_work != 0 || sch_pending != 0) begin
      $error("scheduler status not idle: work %0d pending %0d", sch_work, sch_pending);
      errors++;
    end
    $display("checked %0d codeblocks, %0d words, %0d codeword write-backs, %0d victim write-backs, %0d errors",
             checked_blocks, checked_words, codewords, victims, errors);
    if (codewords == 0 || victims == 0) begin
      $error("write-backs not exercised");
      errors++;
    end
    if (errors != 0) begin
      $error("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
