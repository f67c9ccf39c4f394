`timescale 1ns / 1ps

module lane_back_tb;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;

  always #0.5 clk = !clk;

  // design under test
  logic                 sel_valid;
  logic                 sel_ready;
  logic [63:0]          sel_data;
  logic                 sel_last;
  logic                 sel_start;
  logic [15:0]          sel_e;
  logic [3:0]           sel_qm;
  logic [3:0]           sel_slot;
  logic [7:0]           sel_ctx;
  logic                 sel_first_cb;
  logic [30:0]          sel_cinit;
  logic [31:0]          sel_deadline;
  logic [3:0]           sel_cell;
  logic                 sel_cwlast;
  logic [3:0]           scr_slot;
  logic [30:0]          scr_x1;
  logic [30:0]          scr_x2;
  logic                 scr_save_valid;
  logic [3:0]           scr_save_slot;
  logic [30:0]          scr_save_x1;
  logic [30:0]          scr_save_x2;
  logic [7:0]           bank_write;
  logic [7:0][6:0]      bank_waddr;
  logic [7:0][63:0]     bank_wdata;
  logic [7:0]           bank_read;
  logic [7:0][6:0]      bank_raddr;
  logic [7:0][63:0]     bank_rdata;
  logic                 out_valid;
  logic [63:0]          out_data;
  logic                 out_last;
  logic                 out_credit;
  logic                 out_desc_valid;
  logic [7:0]           out_desc_ctx;
  logic [31:0]          out_desc_deadline;
  logic [3:0]           out_desc_cell;
  logic [15:0]          out_desc_bits;
  logic                 out_desc_cwlast;
  logic                 out_desc_credit;

  // inputs reach the device 100 ps after the clock edge, as from a flop; driven
  // on the edge itself, a gated register takes the new value in Verilator
  localparam realtime HOLD = 0.1;

  wire        late_rst_n;
  wire        late_sel_valid;
  wire [63:0] late_sel_data;
  wire        late_sel_last;
  wire        late_sel_start;
  wire [15:0] late_sel_e;
  wire [3:0]  late_sel_qm;
  wire [3:0]  late_sel_slot;
  wire [7:0]  late_sel_ctx;
  wire        late_sel_first_cb;
  wire [30:0] late_sel_cinit;
  wire [31:0] late_sel_deadline;
  wire [3:0]  late_sel_cell;
  wire        late_sel_cwlast;
  wire [30:0] late_scr_x1;
  wire [30:0] late_scr_x2;
  wire        late_out_credit;
  wire        late_out_desc_credit;

  assign #HOLD late_rst_n = rst_n;
  assign #HOLD late_sel_valid = sel_valid;
  assign #HOLD late_sel_data = sel_data;
  assign #HOLD late_sel_last = sel_last;
  assign #HOLD late_sel_start = sel_start;
  assign #HOLD late_sel_e = sel_e;
  assign #HOLD late_sel_qm = sel_qm;
  assign #HOLD late_sel_slot = sel_slot;
  assign #HOLD late_sel_ctx = sel_ctx;
  assign #HOLD late_sel_first_cb = sel_first_cb;
  assign #HOLD late_sel_cinit = sel_cinit;
  assign #HOLD late_sel_deadline = sel_deadline;
  assign #HOLD late_sel_cell = sel_cell;
  assign #HOLD late_sel_cwlast = sel_cwlast;
  assign #HOLD late_scr_x1 = scr_x1;
  assign #HOLD late_scr_x2 = scr_x2;
  assign #HOLD late_out_credit = out_credit;
  assign #HOLD late_out_desc_credit = out_desc_credit;

  lane_back u_dut (
    .*,
    .rst_n           (late_rst_n),
    .sel_valid       (late_sel_valid),
    .sel_data        (late_sel_data),
    .sel_last        (late_sel_last),
    .sel_start       (late_sel_start),
    .sel_e           (late_sel_e),
    .sel_qm          (late_sel_qm),
    .sel_slot        (late_sel_slot),
    .sel_ctx         (late_sel_ctx),
    .sel_first_cb    (late_sel_first_cb),
    .sel_cinit       (late_sel_cinit),
    .sel_deadline    (late_sel_deadline),
    .sel_cell        (late_sel_cell),
    .sel_cwlast      (late_sel_cwlast),
    .scr_x1          (late_scr_x1),
    .scr_x2          (late_scr_x2),
    .out_credit      (late_out_credit),
    .out_desc_credit (late_out_desc_credit)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    rf_128x64 u_bank (
      .clk  (clk),
      .write(bank_write[b]),
      .waddr(bank_waddr[b]),
      .wdata(bank_wdata[b]),
      .read (bank_read[b]),
      .raddr(bank_raddr[b]),
      .rdata(bank_rdata[b])
    );
  end

  // Gold sequence, 3GPP TS 38.211 section 5.2.1, windows as in the context entry
  typedef struct {
    logic [30:0] x1;
    logic [30:0] x2;
  } gold_t;

  function automatic bit gold_step(ref gold_t g);
    bit c;
    c = g.x1[0] ^ g.x2[0];
    g.x1 = {g.x1[0] ^ g.x1[3], g.x1[30:1]};
    g.x2 = {g.x2[0] ^ g.x2[1] ^ g.x2[2] ^ g.x2[3], g.x2[30:1]};
    return c;
  endfunction

  function automatic gold_t gold_start(logic [30:0] c_init);
    gold_t g;
    bit    unused;
    g.x1 = 31'd1;
    g.x2 = c_init;
    for (int n = 0; n < 1600; n++) begin
      unused = gold_step(g);
    end
    return g;
  endfunction

  // codeblocks and the expected results
  typedef struct {
    int          e;
    int          qm;
    int          slot;
    int          ctx;
    bit          first_cb;
    logic [30:0] cinit;
    logic [31:0] deadline;
    int          cell_number;
    bit          cwlast;
    int          tag;
  } codeblock_t;

  typedef struct {
    logic [63:0] data;
    bit          last;
    int          tag;
  } word_t;

  typedef struct {
    int          slot;
    logic [30:0] x1;
    logic [30:0] x2;
  } save_t;

  gold_t       context_state [256];
  logic [30:0] cache_x1 [16];
  logic [30:0] cache_x2 [16];
  word_t       expected_words [$];
  codeblock_t  expected_desc [$];
  save_t       expected_saves [$];
  int          errors;
  longint      cycle;
  int          words_checked;
  int          descs_seen;
  int          first_words_seen;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    $error("%0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // interleave and scramble one codeblock in the bench's own model
  task automatic expect_codeblock(codeblock_t cb, bit selected []);
    int    rows;
    bit    interleaved [];
    gold_t g;
    word_t w;
    save_t s;
    rows = cb.e / cb.qm;
    interleaved = new[cb.e];
    for (int i = 0; i < cb.qm; i++) begin
      for (int j = 0; j < rows; j++) begin
        interleaved[j * cb.qm + i] = selected[i * rows + j];
      end
    end
    g = cb.first_cb ? gold_start(cb.cinit) : context_state[cb.ctx];
    for (int n = 0; n < cb.e; n += 64) begin
      w.data = '0;
      for (int b = 0; b < 64 && n + b < cb.e; b++) begin
        w.data[b] = interleaved[n + b] ^ gold_step(g);
      end
      w.last = n + 64 >= cb.e;
      w.tag  = cb.tag;
      expected_words.push_back(w);
    end
    context_state[cb.ctx] = g;
    s.slot = cb.slot;
    s.x1   = g.x1;
    s.x2   = g.x2;
    expected_saves.push_back(s);
    expected_desc.push_back(cb);
  endtask

  // front model: selected words with optional idle cycles
  int gap_percent;

  task automatic send_codeblock(codeblock_t cb);
    bit          selected [];
    int          words;
    logic [63:0] data;
    selected = new[cb.e];
    foreach (selected[n]) begin
      selected[n] = 1'($urandom());
    end
    expect_codeblock(cb, selected);
    words = (cb.e + 63) / 64;
    for (int w = 0; w < words; w++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        @(posedge clk);
      end
      // bits above E in the last word are not part of the codeblock
      data = {$urandom(), $urandom()};
      for (int b = 0; b < 64; b++) begin
        if (64 * w + b < cb.e) begin
          data[b] = selected[64 * w + b];
        end
      end
      sel_valid    <= 1'b1;
      sel_data     <= data;
      sel_last     <= w == words - 1;
      sel_start    <= w == 0;
      sel_e        <= w == 0 ? 16'(cb.e) : 16'hxxxx;
      sel_qm       <= w == 0 ? 4'(cb.qm) : 4'hx;
      sel_slot     <= w == 0 ? 4'(cb.slot) : 4'hx;
      sel_ctx      <= w == 0 ? 8'(cb.ctx) : 8'hxx;
      sel_first_cb <= w == 0 ? cb.first_cb : 1'bx;
      sel_cinit    <= w == 0 ? cb.cinit : 31'hx;
      sel_deadline <= w == 0 ? cb.deadline : 32'hx;
      sel_cell     <= w == 0 ? 4'(cb.cell_number) : 4'hx;
      sel_cwlast   <= w == 0 ? cb.cwlast : 1'bx;
      do begin
        @(posedge clk);
      end while (!sel_ready);
      sel_valid <= 1'b0;
    end
  endtask

  // context cache model: a save is visible in the cycle after scr_save_valid
  assign scr_x1 = cache_x1[scr_slot];
  assign scr_x2 = cache_x2[scr_slot];

  always @(posedge clk) begin
    if (rst_n && scr_save_valid) begin
      if (expected_saves.size() == 0) begin
        fail("scrambler state saved with no codeblock outstanding");
      end else begin
        save_t s;
        s = expected_saves.pop_front();
        if (s.slot != int'(scr_save_slot) || s.x1 !== scr_save_x1 || s.x2 !== scr_save_x2) begin
          fail($sformatf("saved state slot %0d x1 %h x2 %h, expected slot %0d x1 %h x2 %h",
                         scr_save_slot, scr_save_x1, scr_save_x2, s.slot, s.x1, s.x2));
        end
      end
      cache_x1[scr_save_slot] <= scr_save_x1;
      cache_x2[scr_save_slot] <= scr_save_x2;
    end
  end

  // staging model: credits come back after a random delay
  int  credit_percent;
  int  staged_words;
  int  staged_descs;
  int  word_returns;
  int  desc_returns;
  bit  track_idle;
  int  idle_cycles;
  bit  in_codeblock;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_credit      <= 1'b0;
      out_desc_credit <= 1'b0;
      staged_words    = 0;
      staged_descs    = 0;
    end else begin
      staged_words += int'(out_valid) - int'(out_credit);
      staged_descs += int'(out_desc_valid) - int'(out_desc_credit);
      if (staged_words > 128) begin
        fail("more than 128 words staged");
      end
      if (staged_descs > 8) begin
        fail("more than 8 descriptors staged");
      end
      out_credit      <= staged_words - int'(out_credit) > 0 && $urandom_range(99) < credit_percent;
      out_desc_credit <= staged_descs - int'(out_desc_credit) > 0 && $urandom_range(99) < credit_percent;
    end
  end

  // output checks
  always @(posedge clk) begin
    if (rst_n && out_desc_valid) begin
      if (expected_desc.size() == 0) begin
        fail("descriptor with no codeblock outstanding");
      end else begin
        codeblock_t cb;
        cb = expected_desc.pop_front();
        if (int'(out_desc_ctx) != cb.ctx || out_desc_deadline !== cb.deadline
            || int'(out_desc_cell) != cb.cell_number || int'(out_desc_bits) != cb.e
            || out_desc_cwlast !== cb.cwlast) begin
          fail($sformatf("descriptor of codeblock %0d differs", cb.tag));
        end
      end
      descs_seen++;
    end
    if (rst_n && out_valid) begin
      if (expected_words.size() == 0) begin
        fail("output word with no codeblock outstanding");
      end else begin
        word_t w;
        w = expected_words.pop_front();
        if (!in_codeblock) begin
          first_words_seen++;
          if (first_words_seen > descs_seen) begin
            fail($sformatf("first word of codeblock %0d before its descriptor", w.tag));
          end
        end
        if (out_data !== w.data || out_last !== w.last) begin
          fail($sformatf("codeblock %0d word: got %h last %b, expected %h last %b",
                         w.tag, out_data, out_last, w.data, w.last));
        end
        in_codeblock = !out_last;
        words_checked++;
      end
    end
    if (rst_n && track_idle && !out_valid) begin
      idle_cycles++;
    end
  end

  // reference and checks
  int tag_count;

  function automatic codeblock_t make_cb(int e, int qm, int slot, int ctx, bit first_cb, bit cwlast);
    codeblock_t cb;
    cb.e        = e;
    cb.qm       = qm;
    cb.slot     = slot;
    cb.ctx      = ctx;
    cb.first_cb = first_cb;
    cb.cinit    = 31'($urandom());
    cb.deadline = $urandom();
    cb.cell_number     = $urandom_range(15);
    cb.cwlast   = cwlast;
    cb.tag      = tag_count++;
    return cb;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((expected_words.size() != 0 || expected_saves.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("time-out with %0d words and %0d saves outstanding",
                     expected_words.size(), expected_saves.size()));
    end
    repeat (10) @(posedge clk);
  endtask

  // a single codeblock for each shape, then continuation of its codeword
  task automatic run_shapes();
    int shapes [][2] = '{
      '{1, 777}, '{2, 1234}, '{4, 2404}, '{6, 6000}, '{8, 4800}, '{4, 2400},
      '{8, 400}, '{6, 120}, '{2, 100}, '{1, 40}, '{8, 8}, '{4, 64}, '{6, 66},
      '{1, 64}, '{2, 128}, '{8, 512}, '{6, 390}, '{1, 32768}, '{6, 32766},
      '{8, 32768}, '{2, 2}, '{6, 6}, '{4, 252}, '{8, 520}
    };
    foreach (shapes[k]) begin
      codeblock_t cb;
      cb = make_cb(shapes[k][1], shapes[k][0], k % 16, k, 1'b1, 1'b0);
      send_codeblock(cb);
      cb = make_cb(shapes[k][1], shapes[k][0], k % 16, k, 1'b0, 1'b1);
      cb.cinit = '0;
      send_codeblock(cb);
      drain(200000);
    end
  endtask

  // review case R4: Qm 6, C 2, E 6,000, back to back, then a start from a pushed state
  task automatic run_continuity();
    codeblock_t cb;
    cb = make_cb(6000, 6, 3, 40, 1'b1, 1'b0);
    send_codeblock(cb);
    cb = make_cb(6000, 6, 3, 40, 1'b0, 1'b1);
    send_codeblock(cb);
    drain(20000);
    // a codeword that another lane started: its state arrives through the cache
    context_state[41] = gold_start(31'h2B3C4D5E);
    for (int n = 0; n < 6000; n++) begin
      void'(gold_step(context_state[41]));
    end
    cache_x1[5] = context_state[41].x1;
    cache_x2[5] = context_state[41].x2;
    cb = make_cb(6000, 6, 5, 41, 1'b0, 1'b1);
    send_codeblock(cb);
    drain(20000);
  endtask

  // review case R1: A, B, A of mixed E and Qm with no idle output cycle
  task automatic run_switches();
    codeblock_t cb;
    int         words;
    int         first_cycle;
    int         a_first;
    a_first = 1;
    words = 0;
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          cb = make_cb(12000, 8, 1, 50, k == 0, 1'b0);
          send_codeblock(cb);
          words += (12000 + 63) / 64;
          cb = make_cb(600, 6, 2, 51 + k, 1'b1, 1'b1);
          send_codeblock(cb);
          words += (600 + 63) / 64;
        end
        cb = make_cb(12000, 8, 1, 50, 1'b0, 1'b1);
        send_codeblock(cb);
        words += (12000 + 63) / 64;
      end
      begin
        wait (out_valid);
        @(negedge clk);
        track_idle  = 1'b1;
        idle_cycles = 0;
        first_cycle = int'(cycle);
      end
    join
    wait (expected_words.size() == 0);
    @(negedge clk);
    track_idle = 1'b0;
    $display("switches: %0d words in %0d cycles, %0d idle", words, int'(cycle) - first_cycle, idle_cycles);
    if (idle_cycles != 0) begin
      fail($sformatf("%0d idle output cycles between back-to-back codeblocks", idle_cycles));
    end
    drain(20000);
  endtask

  // one-word codeblocks between codeblocks of another context, no idle output
  // cycle; the idle count starts at the first output word
  bit arm_idle = 1'b0;
  int armed_cycle;

  always @(negedge clk) begin
    if (arm_idle && out_valid) begin
      arm_idle    = 1'b0;
      track_idle  = 1'b1;
      idle_cycles = 0;
      armed_cycle = int'(cycle);
    end
  end

  task automatic run_single_words();
    codeblock_t cb;
    arm_idle = 1'b1;
    for (int k = 0; k < 8; k++) begin
      cb = make_cb(512, 8, 8, 62, k == 0, 1'b0);
      send_codeblock(cb);
      cb = make_cb(64, 1, 9, 63 + k, 1'b1, 1'b1);
      send_codeblock(cb);
    end
    cb = make_cb(512, 8, 8, 62, 1'b0, 1'b1);
    send_codeblock(cb);
    wait (expected_words.size() == 0);
    @(negedge clk);
    track_idle = 1'b0;
    $display("single words: 80 words in %0d cycles, %0d idle", int'(cycle) - armed_cycle, idle_cycles);
    if (idle_cycles != 0) begin
      fail($sformatf("%0d idle output cycles around one-word codeblocks", idle_cycles));
    end
    // a one-word codeblock right before the first codeblock of another codeword
    for (int k = 0; k < 3; k++) begin
      cb = make_cb(64, 1, 10, 70 + k, 1'b1, 1'b1);
      send_codeblock(cb);
      cb = make_cb(128 + 64 * k, 2, 11, 80 + k, 1'b1, 1'b1);
      send_codeblock(cb);
    end
    drain(20000);
  endtask

  // random mix under back-pressure
  task automatic run_random(int count);
    int qms [5] = '{1, 2, 4, 6, 8};
    int r [8];
    for (int k = 0; k < count; k++) begin
      codeblock_t cb;
      int         qm;
      int         context_number;
      int         e;
      qm = qms[$urandom_range(4)];
      context_number = $urandom_range(7);
      case ($urandom_range(3))
        0:       e = qm * $urandom_range(1, 12);
        1:       e = qm * $urandom_range(1, 200);
        2:       e = qm * $urandom_range(1, 1000);
        default: e = qm * $urandom_range(1, 32768 / qm / 4);
      endcase
      // codeblocks of one context share slot and Qm
      qm = qms[context_number % 5];
      e  = qm * ((e + qm - 1) / qm);
      cb = make_cb(e, qm, context_number, 100 + context_number, r[context_number] == 0, 1'b0);
      if (r[context_number] != 0) begin
        cb.cinit = '0;
      end
      r[context_number]++;
      send_codeblock(cb);
    end
    drain(400000);
  endtask

  initial begin
    errors           = 0;
    cycle            = 0;
    words_checked    = 0;
    descs_seen       = 0;
    first_words_seen = 0;
    tag_count        = 0;
    track_idle       = 1'b0;
    idle_cycles      = 0;
    in_codeblock     = 1'b0;
    rst_n            = 1'b0;
    scan_en          = 1'b0;
    sel_valid        = 1'b0;
    gap_percent      = 0;
    credit_percent   = 100;
    for (int k = 0; k < 16; k++) begin
      cache_x1[k] = '0;
      cache_x2[k] = '0;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    run_shapes();
    $display("shapes done, %0d words checked", words_checked);
    run_continuity();
    $display("continuity done, %0d words checked", words_checked);
    run_switches();
    run_single_words();
    gap_percent    = 20;
    credit_percent = 30;
    run_random(60);
    $display("random with back-pressure done, %0d words checked", words_checked);
    gap_percent    = 0;
    credit_percent = 100;
    run_random(60);
    $display("random done, %0d words checked", words_checked);

    if (expected_desc.size() != 0) begin
      fail($sformatf("%0d descriptors never sent", expected_desc.size()));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d words, %0d descriptors", words_checked, descs_seen);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
