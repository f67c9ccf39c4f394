`timescale 1ns/1ps

module dlbp_tb;

  localparam logic [31:0] ID_VALUE = 32'h444C4250;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_TIME          = 12'h008;
  localparam logic [11:0] REG_STAGE         = 12'h010;
  localparam logic [11:0] REG_COMMAND       = 12'h030;
  localparam logic [11:0] REG_ARMED         = 12'h040;
  localparam logic [11:0] REG_OWNED         = 12'h060;
  localparam logic [11:0] REG_DROPPED       = 12'h080;
  localparam logic [11:0] REG_LENGTH_ERRORS = 12'h084;
  localparam logic [11:0] REG_REFUSED       = 12'h088;
  localparam logic [11:0] REG_MISSES        = 12'h0C0;

  localparam int OP_WRITE  = 1;
  localparam int OP_READ   = 2;
  localparam int OP_DISARM = 3;

  // rst_n reaches the stream ports through two synchronizer flops and the
  // port flop, so a handshake at the third clk edge of a reset is still legal
  localparam int RESET_REACH = 3;

  // the APB side sees a core reset through the core's synchronizer and two
  // more pclk flops, so a transfer may still complete normally up to here
  localparam int APB_RESET_REACH = 4;

  localparam int APB_WAIT_LIMIT = 2000;

  localparam int MAX_COMMANDS = 64;
  localparam int MAX_BLOCKS   = 4096;
  localparam int MAX_IN       = 16384;
  localparam int MAX_OUT      = 16384;
  localparam int MAX_FINALS   = 256;

  // settings
  string       test_name;
  bit          trace;
  int unsigned seed;
  int          max_errors;
  real         period_ns;
  real         pclk_period_ns;
  real         pclk_phase_ns;
  real         watchdog_ns;
  bit          clocks_on = 1'b0;

  // dut ports
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         pclk          = 1'b0;
  logic         presetn       = 1'b0;
  logic [255:0] s_axis_tdata_drive = '0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid_drive = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast_drive = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [7:0]   s_axis_tid_drive = '0;
  logic [7:0]   s_axis_tid = '0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tid;
  logic [8:0]   m_axis_tuser;
  logic         m_axis_tready_drive = 1'b0;
  logic         m_axis_tready = 1'b0;
  logic [511:0] pt_in_drive    = '0;
  logic [511:0] pt_in = '0;
  logic [511:0] pt_out;
  logic         apb_psel_drive = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable_drive = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite_drive = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr_drive = '0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata_drive = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [39:0]  scan_in       = '0;
  logic [39:0]  scan_out;


  // inputs change a little after the edge that launched them, as a flop's
  // output would, so that the design's clock buffers and gates cannot race
  // them; a process copies them because a delayed continuous assignment misses
  // writes made from class methods in one of the simulators
  localparam realtime INPUT_DELAY = 0.1;

  always begin
    @(s_axis_tdata_drive or s_axis_tvalid_drive or s_axis_tlast_drive or s_axis_tid_drive or m_axis_tready_drive
      or pt_in_drive);
    #(INPUT_DELAY);
    s_axis_tdata = s_axis_tdata_drive;
    s_axis_tvalid = s_axis_tvalid_drive;
    s_axis_tlast = s_axis_tlast_drive;
    s_axis_tid = s_axis_tid_drive;
    m_axis_tready = m_axis_tready_drive;
    pt_in = pt_in_drive;
  end

  always begin
    @(apb_psel_drive or apb_penable_drive or apb_pwrite_drive or apb_paddr_drive or apb_pwdata_drive);
    #(INPUT_DELAY);
    apb_psel = apb_psel_drive;
    apb_penable = apb_penable_drive;
    apb_pwrite = apb_pwrite_drive;
    apb_paddr = apb_paddr_drive;
    apb_pwdata = apb_pwdata_drive;
  end

  dlbp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tid   (s_axis_tid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tid   (m_axis_tid),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .pt_in        (pt_in),
    .pt_out       (pt_out),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // errors

  int errors = 0;

  function automatic void finish_fail();
    $display("BENCH FAIL");
    $error("%s: %0d errors", test_name, errors);
    $finish;
  endfunction

  function automatic void report_error(string message);
    errors++;
    $display("ERROR %s %0t: %s", test_name, $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // random numbers

  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  function automatic real random_fraction();
    return real'(random32() % 1000) / 1000.0;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  // clocks

  // edge counts change together with the clock, so every process that wakes
  // on an edge reads that edge's number
  longint cycle = 0;
  longint pclk_cycle = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(pclk_phase_ns);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk_cycle = pclk_cycle + 1;
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
    end
  end

  // last edges before the core reset's assertion and release
  longint core_fall_pclk = -1000;
  longint core_rise_pclk = -1000;
  longint core_rise_cycle = 0;

  // counters are zero after a core reset, so a case that follows one needs no clearing writes
  bit counters_dirty = 1'b0;

  longint apb_rise_pclk = -1000;

  always @(posedge presetn) apb_rise_pclk = pclk_cycle;

  always @(rst_n) begin
    if (!rst_n) begin
      core_fall_pclk = pclk_cycle;
      counters_dirty = 1'b0;
    end else begin
      core_rise_pclk = pclk_cycle;
      core_rise_cycle = cycle;
    end
  end

  initial begin
    wait (clocks_on);
    #(watchdog_ns);
    $display("ERROR %s %0t: watchdog, the run did not finish", test_name, $realtime);
    errors++;
    finish_fail();
  end

  // reset state seen at the clock edges

  int  core_low_edges = 0;
  int  core_high_edges = 100;
  bit  core_reset_acted = 1'b0;
  bit  core_settled = 1'b0;
  int  apb_reset_edges = 0;
  int  apb_out_of_reset_edges = 0;
  bit  checks_on = 1'b0;

  // a handshake at this edge would complete while the core is in reset
  function automatic bit core_blocked_now();
    if (!rst_n) return core_low_edges + 1 > RESET_REACH;
    return core_reset_acted && core_high_edges + 1 <= RESET_REACH;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low_edges + 1 > RESET_REACH) core_reset_acted <= 1'b1;
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
      core_settled <= 1'b0;
    end else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
      core_settled <= core_high_edges + 1 > RESET_REACH;
    end
  end

  always @(posedge pclk) begin
    apb_reset_edges <= presetn ? 0 : apb_reset_edges + 1;
    apb_out_of_reset_edges <= presetn ? apb_out_of_reset_edges + 1 : 0;
  end

  // pass-through

  logic [511:0] pt_previous;
  logic [511:0] pt_before_previous;
  longint       pt_edges = 0;

  always @(posedge clk) begin
    if (pt_edges >= 2 && pt_out !== pt_before_previous) begin
      report_error($sformatf("pt_out differs from pt_in two cycles earlier in %0d bits (first bit %0d)",
                             $countones(pt_out ^ pt_before_previous), first_one512(pt_out ^ pt_before_previous)));
    end
    pt_before_previous = pt_previous;
    pt_previous = pt_in;
    pt_edges++;
    pt_in_drive <= {random256(), random256()};
  end

  function automatic int first_one512(logic [511:0] value);
    for (int i = 0; i < 512; i++) begin
      if (value[i] !== 1'b0) return i;
    end
    return -1;
  endfunction

  function automatic int first_one256(logic [255:0] value);
    for (int i = 0; i < 256; i++) begin
      if (value[i] !== 1'b0) return i;
    end
    return -1;
  endfunction

  // stream rules

  logic encoder_fault;
  logic mapper_fault;
  logic stream_active;

  assign stream_active = checks_on && rst_n && core_settled;

  stream_check #(.NAME("encoder stream")) u_encoder_check (
    .clk   (clk),
    .active(stream_active),
    .tvalid(s_axis_tvalid),
    .tready(s_axis_tready),
    .tdata (s_axis_tdata),
    .tid   (s_axis_tid),
    .tlast (s_axis_tlast),
    .tuser (9'd256),
    .fault (encoder_fault)
  );

  stream_check #(.NAME("mapper stream")) u_mapper_check (
    .clk   (clk),
    .active(stream_active),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready),
    .tdata (m_axis_tdata),
    .tid   (m_axis_tid),
    .tlast (m_axis_tlast),
    .tuser (m_axis_tuser),
    .fault (mapper_fault)
  );

  always @(posedge clk) begin
    if (encoder_fault || mapper_fault) report_error("stream rule broken");
  end

  // vectors

  string        case_name;
  logic [31:0]  counts [16];
  logic [287:0] commands [MAX_COMMANDS];
  logic [127:0] blocks [MAX_BLOCKS];
  logic [255:0] in_beats [MAX_IN];
  logic [255:0] out_beats [MAX_OUT];
  logic [263:0] finals [MAX_FINALS];

  int command_count;
  int block_count;
  int final_count;

  // codeblock record fields
  function automatic int block_ctx(int b);       return int'(blocks[b][7:0]);    endfunction
  function automatic int block_in_beats(int b);  return int'(blocks[b][15:8]);   endfunction
  function automatic int block_in_first(int b);  return int'(blocks[b][31:16]);  endfunction
  function automatic int block_r(int b);         return int'(blocks[b][39:32]);  endfunction
  function automatic int block_e(int b);         return int'(blocks[b][55:40]);  endfunction
  function automatic int block_out_beats(int b); return int'(blocks[b][63:56]);  endfunction
  function automatic int block_tuser(int b);     return int'(blocks[b][72:64]);  endfunction
  function automatic bit block_tlast(int b);     return blocks[b][73];           endfunction
  function automatic bit block_dropped(int b);   return blocks[b][74];           endfunction
  function automatic bit block_len_error(int b); return blocks[b][75];           endfunction
  function automatic int block_cell(int b);      return int'(blocks[b][79:76]);  endfunction
  function automatic int block_out_first(int b); return int'(blocks[b][95:80]);  endfunction
  function automatic logic [31:0] block_deadline(int b); return blocks[b][127:96]; endfunction

  // command record fields
  function automatic logic [255:0] command_entry(int c); return commands[c][255:0];       endfunction
  function automatic int command_ctx(int c);    return int'(commands[c][263:256]);         endfunction
  function automatic int command_op(int c);     return int'(commands[c][265:264]);         endfunction
  function automatic bit command_refuse(int c); return commands[c][266];                   endfunction
  function automatic bit command_quiet(int c);  return commands[c][267];                   endfunction
  function automatic bit command_hold(int c);   return commands[c][268];                   endfunction
  function automatic bit command_stop(int c);   return commands[c][269];                   endfunction
  function automatic bit command_waiting(int c); return commands[c][270];                  endfunction
  function automatic bit command_drain(int c);  return commands[c][271];                   endfunction
  function automatic int command_at(int c);     return int'(commands[c][287:272]);         endfunction

  // entry fields by name, for messages
  function automatic string entry_differences(logic [255:0] seen, logic [255:0] expected);
    string names [18] = '{"zc", "ncb", "k0", "filler", "qm", "layers", "e0", "split", "c", "c_init",
                          "cell", "d0", "step", "r", "x1", "x2", "done", "error"};
    int    lsbs [18]  = '{0, 9, 24, 39, 54, 58, 61, 77, 85, 93, 124, 128, 160, 184, 192, 223, 254, 255};
    int    widths [18] = '{9, 15, 15, 15, 4, 3, 16, 8, 8, 31, 4, 32, 24, 8, 31, 31, 1, 1};
    string text = "";
    for (int f = 0; f < 18; f++) begin
      logic [31:0] a;
      logic [31:0] b;
      a = 32'((seen >> lsbs[f]) & ((256'd1 << widths[f]) - 1));
      b = 32'((expected >> lsbs[f]) & ((256'd1 << widths[f]) - 1));
      if (a !== b) text = {text, $sformatf(" %s %0h (expected %0h)", names[f], a, b)};
    end
    return text;
  endfunction

  // scoreboard

  int     expected [256][$];
  int     beat_index [256];
  longint beats_expected = 0;
  longint beats_received = 0;
  longint payload_received = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  longint block_done_cycle [MAX_BLOCKS];
  longint beat_log_cycle [$];
  longint beat_log_payload [$];
  bit     log_beats = 1'b0;

  function automatic void expect_block(int b);
    if (!block_dropped(b)) begin
      expected[block_ctx(b)].push_back(b);
      beats_expected += block_out_beats(b);
    end
    block_done_cycle[b] = -1;
  endfunction

  function automatic void flush_scoreboard();
    for (int c = 0; c < 256; c++) begin
      expected[c].delete();
      beat_index[c] = 0;
    end
    beats_expected = 0;
    beats_received = 0;
    payload_received = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    beat_log_cycle.delete();
    beat_log_payload.delete();
  endfunction

  function automatic void take_beat();
    int          context_id;
    int          b;
    int          beat;
    int          want_user;
    bit          want_last;
    bit          final_beat;
    logic [255:0] mask;
    logic [255:0] want;
    logic [255:0] difference;

    context_id = int'(m_axis_tid);
    if ($isunknown(m_axis_tid) || expected[context_id].size() == 0) begin
      report_error($sformatf("case %s: unexpected beat of context %0d (tuser %0d, tlast %0b), no codeblock of it is due",
                             case_name, m_axis_tid, m_axis_tuser, m_axis_tlast));
      return;
    end
    b = expected[context_id][0];
    beat = beat_index[context_id];
    final_beat = beat == block_out_beats(b) - 1;
    want_user = final_beat ? block_tuser(b) : 256;
    want_last = final_beat && block_tlast(b);

    if (m_axis_tuser !== 9'(want_user)) begin
      report_error($sformatf("case %s: context %0d codeblock %0d (r %0d, E %0d) beat %0d of %0d: tuser %0d, expected %0d",
                             case_name, context_id, b, block_r(b), block_e(b), beat, block_out_beats(b),
                             m_axis_tuser, want_user));
    end
    if (m_axis_tlast !== want_last) begin
      report_error($sformatf("case %s: context %0d codeblock %0d (r %0d, E %0d) beat %0d of %0d: tlast %0b, expected %0b",
                             case_name, context_id, b, block_r(b), block_e(b), beat, block_out_beats(b),
                             m_axis_tlast, want_last));
    end
    if (!block_len_error(b)) begin
      mask = want_user >= 256 ? {256{1'b1}} : (256'd1 << want_user) - 256'd1;
      want = out_beats[block_out_first(b) + beat];
      difference = (m_axis_tdata ^ want) & mask;
      if (difference !== '0) begin
        $display("  expected %064h\n  seen     %064h", want & mask, m_axis_tdata & mask);
        report_error($sformatf("case %s: context %0d codeblock %0d (r %0d, E %0d) beat %0d of %0d: %0d of %0d bits differ, first output bit %0d",
                               case_name, context_id, b, block_r(b), block_e(b), beat, block_out_beats(b),
                               $countones(difference), want_user, 256 * beat + first_one256(difference)));
      end
    end

    beats_received++;
    payload_received += m_axis_tuser;
    if (first_beat_cycle < 0) first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    if (log_beats) begin
      beat_log_cycle.push_back(cycle);
      beat_log_payload.push_back(payload_received);
    end
    if (final_beat) begin
      void'(expected[context_id].pop_front());
      beat_index[context_id] = 0;
      block_done_cycle[b] = cycle;
    end else begin
      beat_index[context_id] = beat + 1;
    end
  endfunction

  always @(posedge clk) begin
    if (checks_on) begin
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (core_blocked_now()) begin
          report_error($sformatf("mapper beat taken while the core is in reset (rst_n %0b, edge %0d)", rst_n,
                                 rst_n ? core_high_edges + 1 : core_low_edges + 1));
        end else begin
          take_beat();
        end
      end
      if (trace && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        $display("%t encoder beat: tid %0d tlast %0b data %h", $realtime, s_axis_tid, s_axis_tlast, s_axis_tdata[63:0]);
      end
      if (trace && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        $display("%t mapper beat: tid %0d tlast %0b tuser %0d data %h", $realtime, m_axis_tid, m_axis_tlast, m_axis_tuser,
                 m_axis_tdata[63:0]);
      end
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && core_blocked_now()) begin
        report_error($sformatf("encoder beat taken while the core is in reset (rst_n %0b, edge %0d)", rst_n,
                               rst_n ? core_high_edges + 1 : core_low_edges + 1));
      end
    end
  end

  // mapper back-pressure

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS, READY_DEADLINES} ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  int          ready_percent = 100;
  int          stall_left = 0;

  // a stop command holds the mapper stream until the next waiting command
  localparam int HELD_LIMIT = 30000;

  bit          mapper_held = 1'b0;
  longint      held_from = 0;

  always @(posedge clk) begin
    logic next;
    case (ready_mode)
      READY_ALWAYS: next = 1'b1;
      READY_RANDOM: next = random_below(100) < ready_percent;
      READY_BURSTS: begin
        if (stall_left > 0) begin
          stall_left--;
          next = 1'b0;
        end else if (random_below(1000) < 4) begin
          stall_left = 20 + random_below(300);
          next = 1'b0;
        end else begin
          next = random_below(100) < ready_percent;
        end
      end
      default: next = !deadline_hold(cycle + 1);
    endcase
    if (mapper_held && cycle - held_from > HELD_LIMIT) begin
      report_error($sformatf("case %s: mapper stream held for %0d cycles and no waiting command came", case_name,
                             HELD_LIMIT));
      mapper_held = 1'b0;
    end
    m_axis_tready_drive <= next && !mapper_held;
  end

  // encoder stream driver

  int     gap_percent = 0;
  bit     check_final_entries = 1'b1;
  bit     stream_abort = 1'b0;
  longint last_input_cycle = -1;
  longint beats_sent = 0;
  longint block_offer_cycle = -1;

  // apb master

  bit     apb_abort = 1'b0;
  longint apb_setup_cycle;
  longint apb_done_cycle;
  longint apb_setup_pclk;
  longint apb_done_pclk;

  // always valid APB rules, checked at every pclk edge
  always @(posedge pclk) begin
    if (checks_on && presetn && apb_out_of_reset_edges >= 3) begin
      if ($isunknown(apb_pready)) report_error("apb_pready is unknown");
      if (apb_pready !== 1'b1 && apb_prdata !== '0) begin
        report_error($sformatf("apb_prdata is %08h outside a completing read", apb_prdata));
      end
    end
    if (checks_on && !presetn && apb_reset_edges >= 3 && apb_pready === 1'b1) begin
      report_error($sformatf("apb_pready high %0d pclk edges into an APB reset", apb_reset_edges + 1));
    end
  end

  // context commands

  function automatic logic [11:0] armed_address(int context_id);
    return REG_ARMED + 12'(4 * (context_id / 32));
  endfunction

  function automatic logic [11:0] owned_address(int context_id);
    return REG_OWNED + 12'(4 * (context_id / 32));
  endfunction

  int next_command;

  // resets

  function automatic real core_reset_minimum();
    return 8.0 * pclk_period_ns + 0.05 + 0.3 * random_fraction();
  endfunction

  function automatic real apb_reset_minimum();
    return 4.0 * pclk_period_ns + 0.05 + 0.3 * random_fraction();
  endfunction

  // a transfer with its setup at this edge runs while neither reset is near
  function automatic bit apb_clear_of_resets(longint setup_pclk);
    return rst_n && presetn && core_fall_pclk < setup_pclk && setup_pclk >= core_rise_pclk + 5
           && setup_pclk >= apb_rise_pclk + 1;
  endfunction

  // outcome that the specification allows for a transfer whose setup phase
  // follows pclk edge setup_pclk: 1 must fail, 0 must pass, 2 either
  function automatic int apb_rule(longint setup_pclk);
    if (core_fall_pclk > core_rise_pclk || setup_pclk <= core_rise_pclk) begin
      return setup_pclk > core_fall_pclk + APB_RESET_REACH ? 1 : 2;
    end
    if (setup_pclk == core_rise_pclk + 1) return setup_pclk <= apb_rise_pclk + 3 ? 2 : 1;
    if (setup_pclk >= core_rise_pclk + 5) return 0;
    return 2;
  endfunction

  // codeblock offered on the encoder stream across a core reset
  int probe_block;

  // payload over the window from 2,000 cycles after the first output beat to the last input beat
  function automatic real window_rate(output longint window_cycles);
    longint window_start;
    longint window_end;
    longint payload_start;
    longint payload_end;
    int     first;
    int     last;
    window_start = first_beat_cycle + 2000;
    window_end = last_input_cycle;
    first = 0;
    while (first < beat_log_cycle.size() && beat_log_cycle[first] < window_start) first++;
    last = first;
    while (last + 1 < beat_log_cycle.size() && beat_log_cycle[last + 1] <= window_end) last++;
    payload_start = first > 0 ? beat_log_payload[first - 1] : 0;
    payload_end = payload_start;
    if (first < beat_log_cycle.size() && beat_log_cycle[first] <= window_end) payload_end = beat_log_payload[last];
    window_cycles = window_end - window_start + 1;
    $display("window: cycles %0d to %0d, %0d payload bits", window_start, window_end, payload_end - payload_start);
    if (window_cycles < 1000) begin
      report_error($sformatf("case %s: window of %0d cycles is too short to measure", case_name, window_cycles));
      return 0.0;
    end
    return real'(payload_end - payload_start) / real'(window_cycles);
  endfunction

  // deadlines: TIME counts from the end of the core reset, so the release edge
  // gives it to within a few cycles and reads of TIME confirm it
  longint time_offset_low;
  longint time_offset_high;

  function automatic int past_deadline(longint time_value, logic [31:0] deadline);
    logic [31:0] difference;
    difference = 32'(time_value) - deadline;
    return int'(signed'(difference));
  endfunction

  longint stall_from = -1;
  longint stall_until = -1;

  function automatic bit deadline_hold(longint at_cycle);
    return at_cycle >= stall_from && at_cycle < stall_until;
  endfunction

  // the procedures are methods, so that a simulator compiles each of them once
  class procedures;

    // a file that cannot be read leaves the array as it was, so the last record
    // of each file is preset to a value that no vector holds and checked after
    task automatic load_case(string name);
      string folder;
      folder = {"tests/cases/", name, "/"};
      case_name = name;
      for (int i = 0; i < 16; i++) counts[i] = 32'hDEAD_BEEF;
      $readmemh({folder, "counts.hex"}, counts);
      if (counts[15] !== 32'd0 || counts[1] === 32'd0) report_error($sformatf("cannot read %scounts.hex", folder));
      command_count = counts[0];
      block_count = counts[1];
      final_count = counts[4];
      if (command_count > MAX_COMMANDS || block_count > MAX_BLOCKS || counts[2] > MAX_IN
          || counts[3] > MAX_OUT || final_count > MAX_FINALS) begin
        report_error($sformatf("case %s is larger than the bench's arrays", name));
      end
      if (command_count > 0) begin
        commands[command_count - 1] = {9{32'hDEAD_BEEF}};
        $readmemh({folder, "commands.hex"}, commands);
        if (commands[command_count - 1] === {9{32'hDEAD_BEEF}}) report_error($sformatf("cannot read %scommands.hex", folder));
      end
      blocks[block_count - 1] = {4{32'hDEAD_BEEF}};
      $readmemh({folder, "blocks.hex"}, blocks);
      if (blocks[block_count - 1] === {4{32'hDEAD_BEEF}}) report_error($sformatf("cannot read %sblocks.hex", folder));
      in_beats[counts[2] - 1] = {8{32'hDEAD_BEEF}};
      $readmemh({folder, "in.hex"}, in_beats);
      if (in_beats[counts[2] - 1] === {8{32'hDEAD_BEEF}}) report_error($sformatf("cannot read %sin.hex", folder));
      if (counts[3] > 0) begin
        out_beats[counts[3] - 1] = {8{32'hDEAD_BEEF}};
        $readmemh({folder, "out.hex"}, out_beats);
        if (out_beats[counts[3] - 1] === {8{32'hDEAD_BEEF}}) report_error($sformatf("cannot read %sout.hex", folder));
      end
      if (final_count > 0) begin
        finals[final_count - 1] = {8'hDE, {8{32'hDEAD_BEEF}}};
        $readmemh({folder, "final.hex"}, finals);
        if (finals[final_count - 1] === {8'hDE, {8{32'hDEAD_BEEF}}}) report_error($sformatf("cannot read %sfinal.hex", folder));
      end
      $display("case %s: %0d commands, %0d codeblocks, %0d input beats, %0d output beats, %0d final entries",
               name, command_count, block_count, counts[2], counts[3], final_count);
    endtask

    task automatic send_beat(logic [255:0] data, logic [7:0] id, logic last, output bit aborted);
      bit ready;
      aborted = 1'b0;
      if (gap_percent > 0) begin
        while (random_below(100) < gap_percent) begin
          s_axis_tvalid_drive <= 1'b0;
          @(posedge clk);
        end
      end
      s_axis_tvalid_drive <= 1'b1;
      s_axis_tdata_drive <= data;
      s_axis_tid_drive <= id;
      s_axis_tlast_drive <= last;
      // the beat reaches the port INPUT_DELAY later, and tready comes from a flop, so its
      // value in the next low phase is the one that the edge after it sees
      #(INPUT_DELAY);
      forever begin
        if (clk === 1'b1) @(negedge clk);
        ready = s_axis_tready === 1'b1;
        @(posedge clk);
        if (ready) break;
        if (stream_abort) begin
          aborted = 1'b1;
          break;
        end
      end
      s_axis_tvalid_drive <= 1'b0;
      s_axis_tlast_drive <= 1'b0;
      if (!aborted) begin
        beats_sent++;
        last_input_cycle = cycle;
      end
    endtask

    // beats first to first + count - 1 of codeblock b; returns early when a reset aborts the stream
    task automatic send_block_beats(int b, int first, int count, output bit aborted);
      int total;
      total = block_in_beats(b);
      aborted = 1'b0;
      for (int i = first; i < first + count; i++) begin
        send_beat(in_beats[block_in_first(b) + i], 8'(block_ctx(b)), i == total - 1, aborted);
        if (aborted) return;
      end
    endtask

    task automatic send_block(int b, output bit aborted);
      expect_block(b);
      block_offer_cycle = cycle;
      send_block_beats(b, 0, block_in_beats(b), aborted);
    endtask

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit slverr, output bit completed);
      int          waits;
      logic        ready;
      logic        error_seen;
      logic [31:0] data_seen;
      completed = 1'b0;
      slverr = 1'b0;
      rdata = '0;
      @(posedge pclk);
      apb_psel_drive <= 1'b1;
      apb_penable_drive <= 1'b0;
      apb_pwrite_drive <= write;
      apb_paddr_drive <= address;
      apb_pwdata_drive <= write ? wdata : random32();
      apb_setup_cycle = cycle;
      apb_setup_pclk = pclk_cycle;
      @(posedge pclk);
      if (!apb_abort) begin
        apb_penable_drive <= 1'b1;
        waits = 0;
        forever begin
          if (pclk === 1'b1) @(negedge pclk);
          ready = apb_pready;
          error_seen = apb_pslverr;
          data_seen = apb_prdata;
          @(posedge pclk);
          if (apb_abort) break;
          if (ready === 1'b1) begin
            completed = 1'b1;
            slverr = error_seen;
            rdata = data_seen;
            if ($isunknown(error_seen) || $isunknown(data_seen)) begin
              report_error($sformatf("APB transfer at 0x%03h completed with unknown pslverr or prdata", address));
            end
            if ((write || error_seen) && data_seen !== '0) begin
              report_error($sformatf("APB %s at 0x%03h completed with prdata %08h, expected 0",
                                     write ? "write" : "failed read", address, data_seen));
            end
            break;
          end
          waits++;
          if (waits > APB_WAIT_LIMIT) begin
            report_error($sformatf("APB %s at 0x%03h did not complete in %0d pclk cycles",
                                   write ? "write" : "read", address, APB_WAIT_LIMIT));
            break;
          end
        end
      end
      apb_done_cycle = cycle;
      apb_done_pclk = pclk_cycle;
      if (trace) begin
        $display("%t apb %s 0x%03h: %0d pclk cycles, pslverr %0b, data %08h", $realtime, write ? "write" : "read",
                 address, apb_done_pclk - apb_setup_pclk, slverr, write ? wdata : rdata);
      end
      apb_psel_drive <= 1'b0;
      apb_penable_drive <= 1'b0;
    endtask

    task automatic apb_read(logic [11:0] address, output logic [31:0] data);
      bit slverr;
      bit completed;
      apb_transfer(1'b0, address, '0, data, slverr, completed);
      if (completed && slverr && apb_clear_of_resets(apb_setup_pclk)) report_error($sformatf("APB read of 0x%03h failed with PSLVERR", address));
    endtask

    task automatic apb_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit slverr;
      bit completed;
      apb_transfer(1'b1, address, data, unused, slverr, completed);
      if (completed && slverr && apb_clear_of_resets(apb_setup_pclk)) report_error($sformatf("APB write of 0x%03h failed with PSLVERR", address));
    endtask

    task automatic apb_expect(bit write, logic [11:0] address, logic [31:0] data, bit want_error, string what);
      logic [31:0] rdata;
      bit slverr;
      bit completed;
      apb_transfer(write, address, data, rdata, slverr, completed);
      if (completed && slverr !== want_error && apb_clear_of_resets(apb_setup_pclk)) begin
        report_error($sformatf("%s (%s of 0x%03h): PSLVERR %0b, expected %0b",
                               what, write ? "write" : "read", address, slverr, want_error));
      end
    endtask

    task automatic apb_check(logic [11:0] address, logic [31:0] want, string what);
      logic [31:0] value;
      apb_read(address, value);
      if (value !== want) report_error($sformatf("%s (0x%03h) reads %08h, expected %08h", what, address, value, want));
    endtask

    task automatic write_stage(logic [255:0] entry);
      for (int w = 0; w < 8; w++) apb_write(REG_STAGE + 12'(4 * w), entry[32*w +: 32]);
    endtask

    task automatic command(int context_id, int op, bit want_error, string what);
      apb_expect(1'b1, REG_COMMAND, {22'd0, 2'(op), 8'(context_id)}, want_error, what);
    endtask

    task automatic read_entry(int context_id, output logic [255:0] entry);
      command(context_id, OP_READ, 1'b0, $sformatf("read of context %0d", context_id));
      for (int w = 0; w < 8; w++) begin
        logic [31:0] word;
        apb_read(REG_STAGE + 12'(4 * w), word);
        entry[32*w +: 32] = word;
      end
    endtask

    task automatic wait_owned(int context_id, bit value);
      logic [31:0] word;
      for (int poll = 0; poll < 400 && !stream_abort; poll++) begin
        apb_read(owned_address(context_id), word);
        if (word[context_id % 32] === value) return;
      end
      if (!stream_abort) report_error($sformatf("case %s: OWNED bit of context %0d did not read %0b", case_name, context_id, value));
    endtask

    // a loop whose body calls a waiting task and assigns a variable before the
    // call loses that assignment in one of the simulators, unless the body has
    // an event control of its own, so loops here assign only after their calls
    // or wait on a clock edge first
    task automatic wait_released();
      logic [31:0] word;
      logic [31:0] owned;
      for (int poll = 0; poll < 200; poll++) begin
        apb_read(REG_OWNED, word);
        owned = word;
        for (int n = 1; n < 8; n++) begin
          apb_read(REG_OWNED + 12'(4 * n), word);
          owned = owned | word;
        end
        if (owned === '0) return;
      end
      report_error($sformatf("case %s: contexts stay owned after the last output beat", case_name));
    endtask

    task automatic context_command(int c);
      int context_id;
      int op;
      logic [31:0] armed_before;
      logic [31:0] armed_after;
      context_id = command_ctx(c);
      op = command_op(c);
      if (op == OP_WRITE) write_stage(command_entry(c));
      // a core reset may have cleared STAGE under the command
      if (stream_abort) return;
      if (command_refuse(c)) apb_read(armed_address(context_id), armed_before);
      command(context_id, op, command_refuse(c),
              $sformatf("case %s: command %0d (context %0d, operation %0d)", case_name, c, context_id, op));
      if (command_refuse(c)) begin
        apb_read(armed_address(context_id), armed_after);
        if (armed_after[context_id % 32] !== armed_before[context_id % 32] && !stream_abort && rst_n) begin
          report_error($sformatf("case %s: refused command %0d changed the armed bit of context %0d",
                                 case_name, c, context_id));
        end
      end else if (op == OP_WRITE || op == OP_DISARM) begin
        apb_read(armed_address(context_id), armed_after);
        if (armed_after[context_id % 32] !== (op == OP_WRITE) && !stream_abort && rst_n) begin
          report_error($sformatf("case %s: command %0d (operation %0d) left the armed bit of context %0d at %0b",
                                 case_name, c, op, context_id, armed_after[context_id % 32]));
        end
      end
    endtask

    task automatic clear_counters();
      apb_write(REG_DROPPED, random32());
      apb_write(REG_LENGTH_ERRORS, random32());
      apb_write(REG_REFUSED, random32());
      for (int cell_index = 0; cell_index < 16; cell_index++) apb_write(REG_MISSES + 12'(4 * cell_index), random32());
    endtask

    // the engine must keep delivering: fail after `limit` cycles without an output beat
    task automatic wait_outputs(longint limit);
      longint last_progress;
      longint seen;
      last_progress = cycle;
      seen = beats_received;
      while (beats_received < beats_expected && !stream_abort) begin
        @(posedge clk);
        if (beats_received != seen) begin
          seen = beats_received;
          last_progress = cycle;
        end
        if (cycle - last_progress > limit && (ready_mode != READY_DEADLINES || cycle > stall_until)) begin
          for (int c = 0; c < 256; c++) begin
            if (expected[c].size() > 0) begin
              int b;
              b = expected[c][0];
              $display("  context %0d: %0d codeblocks due, next codeblock %0d (r %0d, E %0d) at beat %0d of %0d",
                       c, expected[c].size(), b, block_r(b), block_e(b), beat_index[c], block_out_beats(b));
            end
          end
          report_error($sformatf("case %s: %0d of %0d output beats received, none in the last %0d cycles",
                                 case_name, beats_received, beats_expected, limit));
          return;
        end
      end
    endtask

    // the codeblock sent last is taken at the port and then waits inside the engine
    task automatic expect_waiting(int c);
      int          context_id;
      logic [31:0] word;
      context_id = command_ctx(c);
      if (last_input_cycle - block_offer_cycle > 50) begin
        report_error($sformatf("case %s: codeblock %0d took %0d cycles to be taken, so it does not wait inside the engine",
                               case_name, command_at(c) - 1, last_input_cycle - block_offer_cycle));
      end
      repeat (200) @(posedge clk);
      apb_read(owned_address(context_id), word);
      if (word[context_id % 32] !== 1'b1) begin
        report_error($sformatf("case %s: OWNED bit of context %0d reads %0b while its codeblock %0d waits", case_name,
                               context_id, word[context_id % 32], command_at(c) - 1));
      end
    endtask

    // commands issued before codeblock `at`; a hold command splits the codeblock
    task automatic commands_before(int at, output bit held);
      bit aborted;
      bit split;
      split = 1'b0;
      while (next_command < command_count && command_at(next_command) == at && !stream_abort) begin
        @(posedge pclk);
        if (command_quiet(next_command)) begin
          wait_outputs(20000);
          wait_owned(command_ctx(next_command), 1'b0);
        end
        if (command_drain(next_command)) wait_outputs(20000);
        if (command_waiting(next_command)) expect_waiting(next_command);
        if (command_hold(next_command) && !split && at < block_count) begin
          expect_block(at);
          send_block_beats(at, 0, block_in_beats(at) - 1, aborted);
          wait_owned(command_ctx(next_command), 1'b1);
          split = 1'b1;
        end
        context_command(next_command);
        if (command_waiting(next_command)) mapper_held = 1'b0;
        if (command_stop(next_command)) begin
          held_from = cycle;
          mapper_held = 1'b1;
        end
        next_command++;
      end
      if (split && !stream_abort) send_block_beats(at, block_in_beats(at) - 1, 1, aborted);
      held = split;
    endtask

    task automatic send_case_blocks(int first, int last_plus_one, output bit aborted);
      bit held;
      aborted = 1'b0;
      for (int b = first; b < last_plus_one; b++) begin
        commands_before(b, held);
        if (stream_abort) begin
          aborted = 1'b1;
          return;
        end
        if (!held) send_block(b, aborted);
        if (aborted) return;
      end
    endtask

    task automatic check_counters(longint dropped, longint length_errors, longint refused);
      apb_check(REG_DROPPED, 32'(dropped), $sformatf("case %s: DROPPED", case_name));
      apb_check(REG_LENGTH_ERRORS, 32'(length_errors), $sformatf("case %s: LENGTH_ERRORS", case_name));
      apb_check(REG_REFUSED, 32'(refused), $sformatf("case %s: REFUSED", case_name));
    endtask

    task automatic check_finals();
      logic [255:0] entry;
      for (int f = 0; f < final_count; f++) begin
        read_entry(int'(finals[f][263:256]), entry);
        if (entry !== finals[f][255:0]) begin
          report_error($sformatf("case %s: final entry of context %0d:%s", case_name, finals[f][263:256],
                                 entry_differences(entry, finals[f][255:0])));
        end
      end
    endtask

    task automatic finish_case();
      wait_outputs(20000);
      wait_released();
      check_counters(counts[5], counts[6], counts[7]);
      if (check_final_entries) check_finals();
      $display("case %s: %0d codeblocks, %0d output beats, %0d payload bits checked", case_name, block_count,
               beats_received, payload_received);
    endtask

    task automatic run_case(string name);
      bit aborted;
      load_case(name);
      flush_scoreboard();
      if (counters_dirty) clear_counters();
      counters_dirty = 1'b1;
      next_command = 0;
      send_case_blocks(0, block_count, aborted);
      commands_before(block_count, aborted);
      finish_case();
    endtask

    // keep an asynchronous reset edge away from the rising edges of clk
    task automatic between_edges();
      @(posedge clk);
      #((0.15 + 0.7 * random_fraction()) * period_ns);
    endtask

    // a transfer right after a reset; a passing read must return the register
    task automatic apb_probe(logic [11:0] address, logic [31:0] want, string what);
      logic [31:0] value;
      bit          slverr;
      bit          completed;
      int          outcome;
      apb_transfer(1'b0, address, '0, value, slverr, completed);
      outcome = apb_rule(apb_setup_pclk);
      if (!completed) begin
        report_error($sformatf("%s: transfer did not complete", what));
      end else if (outcome == 1 && !slverr) begin
        report_error($sformatf("%s: transfer completed without PSLVERR (setup at pclk edge %0d, core reset from %0d to %0d)",
                               what, apb_setup_pclk, core_fall_pclk, core_rise_pclk));
      end else if (outcome == 0 && slverr) begin
        report_error($sformatf("%s: transfer completed with PSLVERR (setup at pclk edge %0d, core reset from %0d to %0d)",
                               what, apb_setup_pclk, core_fall_pclk, core_rise_pclk));
      end else if (!slverr && value !== want) begin
        report_error($sformatf("%s: read %08h, expected %08h", what, value, want));
      end
    endtask

    // wait until the APB side sees the core out of reset
    task automatic apb_after_core_reset();
      logic [31:0] value;
      bit          slverr;
      bit          completed;
      for (int attempt = 0; attempt < 12; attempt++) begin
        apb_transfer(1'b0, REG_ID, '0, value, slverr, completed);
        if (completed && !slverr) begin
          if (value !== ID_VALUE) report_error($sformatf("ID reads %08h after a core reset", value));
          return;
        end
        if (apb_rule(apb_setup_pclk) == 0) begin
          report_error($sformatf("APB transfer failed with its setup at pclk edge %0d, the core reset ended before edge %0d",
                                 apb_setup_pclk, core_rise_pclk + 1));
        end
      end
      report_error("APB transfers still fail after a core reset");
    endtask

    task automatic power_up();
      real core_length;
      real apb_length;
      rst_n = 1'b0;
      presetn = 1'b0;
      clocks_on = 1'b1;
      core_length = core_reset_minimum();
      apb_length = apb_reset_minimum();
      #(pclk_phase_ns + pclk_period_ns);
      between_edges();
      fork
        begin
          #(core_length);
          rst_n = 1'b1;
        end
        begin
          #(random_fraction() * 4.0 * pclk_period_ns);
          #(apb_length);
          presetn = 1'b1;
        end
        begin
          // judge nothing before the resets have acted
          repeat (RESET_REACH + 1) @(posedge clk);
          repeat (3) @(posedge pclk);
          checks_on = 1'b1;
        end
      join
      stream_abort = 1'b0;
      apb_after_core_reset();
    endtask

    task automatic core_reset_probe();
      bit aborted;
      for (int b = 0; b < block_count; b++) begin
        if (block_in_beats(b) <= 4 || b == block_count - 1) begin
          probe_block = b;
          break;
        end
      end
      send_block_beats(probe_block, 0, block_in_beats(probe_block), aborted);
      counters_dirty = 1'b1;
    endtask

    // after a core reset every context is unarmed, STAGE is zero and TIME restarted
    task automatic check_core_cleared(longint release_cycle, int dropped);
      logic [31:0] value;
      for (int n = 0; n < 8; n++) apb_check(REG_ARMED + 12'(4 * n), 0, $sformatf("ARMED%0d after a core reset", n));
      for (int n = 0; n < 8; n++) apb_check(REG_OWNED + 12'(4 * n), 0, $sformatf("OWNED%0d after a core reset", n));
      for (int w = 0; w < 8; w++) apb_check(REG_STAGE + 12'(4 * w), 0, $sformatf("STAGE%0d after a core reset", w));
      apb_check(REG_DROPPED, 32'(dropped), "DROPPED after a core reset");
      apb_check(REG_LENGTH_ERRORS, 0, "LENGTH_ERRORS after a core reset");
      apb_check(REG_REFUSED, 0, "REFUSED after a core reset");
      apb_read(REG_TIME, value);
      if (longint'(value) > apb_done_cycle - release_cycle || longint'(value) + 6 < apb_setup_cycle - release_cycle) begin
        report_error($sformatf("TIME reads %0d, %0d to %0d cycles after the core reset ended", value,
                               apb_setup_cycle - release_cycle, apb_done_cycle - release_cycle));
      end
    endtask

    // one reset or both, at a random phase while codeblocks flow and an APB transfer is open
    task automatic reset_in_traffic(bit core, bit apb, string name);
      bit          aborted;
      bit          held;
      longint      release_cycle;
      longint      reset_pclk;
      logic [31:0] value;
      bit          slverr;
      bit          completed;
      int          trigger;
      longint      sent_before;
      real         reset_time;

      load_case(name);
      for (int c = 0; c < command_count; c++) begin
        if (command_at(c) != 0 || command_refuse(c)) report_error($sformatf("case %s does not suit a reset run", name));
      end
      flush_scoreboard();
      if (counters_dirty) clear_counters();
      counters_dirty = 1'b1;
      next_command = 0;
      commands_before(0, held);
      stream_abort = 1'b0;
      apb_abort = 1'b0;
      trigger = 1 + random_below(int'(counts[3]) / 2 + 1);
      sent_before = beats_sent;

      fork
        send_case_blocks(0, block_count, aborted);
        begin
          while (beats_received < trigger && beats_sent - sent_before < counts[2]) @(posedge clk);
          repeat (random_below(50)) @(posedge clk);
          fork
            apb_transfer(1'b0, REG_TIME, '0, value, slverr, completed);
            begin
              repeat (1 + random_below(5)) @(posedge pclk);
              between_edges();
              reset_pclk = pclk_cycle;
              reset_time = $realtime;
              if (core) begin
                rst_n = 1'b0;
                stream_abort = 1'b1;
              end
              if (apb) begin
                presetn = 1'b0;
                apb_abort = 1'b1;
              end
            end
          join
          $display("reset (core %0b, apb %0b) at %0t after %0d of %0d output beats of case %s", core, apb, reset_time,
                   beats_received, beats_expected, name);
          if (core && !apb) begin
            if (!completed) begin
              report_error("APB transfer open at a core reset did not complete");
            end else if (!slverr && apb_done_pclk - reset_pclk > APB_RESET_REACH) begin
              report_error($sformatf("APB transfer completed without PSLVERR %0d pclk edges into a core reset",
                                     apb_done_pclk - reset_pclk));
            end
          end

          if (core) begin
            // the encoder stream offers a new codeblock from inside the reset on
            repeat (2) @(posedge clk);
            stream_abort = 1'b0;
            flush_scoreboard();
            fork
              core_reset_probe();
              begin
                #(reset_time + core_reset_minimum() - $realtime);
                if (apb && random_below(2) == 1) begin
                  presetn = 1'b1;
                  apb_abort = 1'b0;
                  #(random_fraction() * 2.0 * pclk_period_ns);
                end
                rst_n = 1'b1;
                release_cycle = cycle;
                if (apb && !presetn) begin
                  #(random_fraction() * 2.0 * pclk_period_ns);
                  presetn = 1'b1;
                  apb_abort = 1'b0;
                end
                apb_probe(REG_ID, ID_VALUE, "first APB transfer after the reset");
              end
            join
          end else begin
            #(reset_time + apb_reset_minimum() - $realtime);
            presetn = 1'b1;
            apb_abort = 1'b0;
            apb_probe(REG_ID, ID_VALUE, "first APB transfer after an APB reset");
          end
        end
      join

      if (core) begin
        apb_after_core_reset();
        repeat (200) @(posedge clk);
        check_core_cleared(release_cycle, 1);
      end else begin
        finish_case();
      end
    endtask

    // a reset in each pclk cycle of a COMMAND transfer
    task automatic reset_in_command(bit core, bit apb, int at_edge);
      logic [31:0] value;
      logic [31:0] armed;
      bit          slverr;
      bit          completed;
      int          context_id;
      longint      reset_pclk;
      longint      release_cycle;

      context_id = 200;
      write_stage(command_entry(0));
      apb_abort = 1'b0;
      fork
        apb_transfer(1'b1, REG_COMMAND, {22'd0, 2'(OP_WRITE), 8'(context_id)}, value, slverr, completed);
        begin
          @(posedge pclk);
          repeat (at_edge) @(posedge pclk);
          #(random_fraction() * pclk_period_ns);
          reset_pclk = pclk_cycle;
          if (core) rst_n = 1'b0;
          if (apb) begin
            presetn = 1'b0;
            apb_abort = 1'b1;
          end
        end
      join
      if (core && !apb) begin
        if (!completed) begin
          report_error($sformatf("COMMAND cut by a core reset at pclk cycle %0d did not complete", at_edge));
        end else if (!slverr && apb_done_pclk >= reset_pclk && apb_done_pclk - reset_pclk > APB_RESET_REACH) begin
          report_error($sformatf("COMMAND cut by a core reset at pclk cycle %0d completed without PSLVERR", at_edge));
        end
      end
      if (core) begin
        #(core_reset_minimum());
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      if (apb) begin
        if (!core) #(apb_reset_minimum());
        presetn = 1'b1;
        apb_abort = 1'b0;
      end
      if (core) begin
        apb_probe(REG_ID, ID_VALUE, $sformatf("first APB transfer after a core reset at pclk cycle %0d", at_edge));
        apb_after_core_reset();
        apb_read(armed_address(context_id), armed);
        if (armed[context_id % 32] !== 1'b0) begin
          report_error($sformatf("context %0d armed after a core reset cut its COMMAND at pclk cycle %0d", context_id, at_edge));
        end
      end else begin
        apb_probe(REG_ID, ID_VALUE, $sformatf("first APB transfer after an APB reset at pclk cycle %0d", at_edge));
      end
    endtask

    // rst_n falls a given time after the pclk edge that samples a read's setup phase, or
    // before it in the setup phase itself
    task automatic read_cut(logic [11:0] address, real delay, output bit slverr);
      logic [31:0] value;
      bit          completed;
      apb_setup_pclk = -1;
      fork
        apb_transfer(1'b0, address, '0, value, slverr, completed);
        begin
          wait (apb_setup_pclk >= 0);
          if (delay < 0.0) begin
            #(pclk_period_ns + delay);
          end else begin
            @(posedge pclk);
            #(delay);
          end
          rst_n = 1'b0;
          #(core_reset_minimum());
          rst_n = 1'b1;
        end
      join
      if (!completed) begin
        report_error($sformatf("read of 0x%03h with rst_n falling %0.2f ns after its setup edge did not complete",
                               address, delay));
      end else if (!slverr && (address != REG_ID || value !== ID_VALUE)) begin
        report_error($sformatf("read of 0x%03h with rst_n falling %0.2f ns after its setup edge completed without PSLVERR after %0d pclk cycles, PRDATA %08h",
                               address, delay, apb_done_pclk - apb_setup_pclk, value));
      end
      repeat (6) @(posedge pclk);
    endtask

    // reads of ID and of an unmapped word, each cut by rst_n at every 0.5 ns of the transfer;
    // runs of odd and even seeds are half a step apart
    task automatic test_read_cuts();
      real start;
      int  answered [2];
      bit  slverr;
      start = 0.25 * real'(seed % 2) - 9.9;
      answered = '{0, 0};
      for (int step = 0; step <= 160; step++) begin
        read_cut(REG_ID, start + 0.5 * step, slverr);
        answered[0] += int'(!slverr);
        read_cut(12'h00C, start + 0.5 * step, slverr);
        answered[1] += int'(!slverr);
      end
      $display("read cuts from %0.2f ns in steps of 0.5 ns: %0d of 161 reads of ID and %0d of 161 unmapped reads without PSLVERR",
               start, answered[0], answered[1]);
      apb_after_core_reset();
      apb_check(REG_ID, ID_VALUE, "ID after the read cuts");
    endtask

    task automatic run_at_full_rate(string name);
      gap_percent = 0;
      ready_mode = READY_ALWAYS;
      log_beats = 1'b1;
      run_case(name);
      log_beats = 1'b0;
    endtask

    task automatic test_workload();
      longint window_cycles;
      real    rate;
      load_case("workload");
      if (counts[8] != 1) report_error("case workload is not marked as a sustained workload");
      run_at_full_rate("workload");
      rate = window_rate(window_cycles);
      $display("FIGURE peak_bits_per_cycle %0.1f", rate);
    endtask

    task automatic test_switches();
      longint window_cycles;
      longint idle;
      real    rate;
      run_at_full_rate("switches");
      rate = window_rate(window_cycles);
      idle = 0;
      for (int i = 1; i < beat_log_cycle.size(); i++) begin
        if (beat_log_cycle[i] > first_beat_cycle + 2000 && beat_log_cycle[i] <= last_input_cycle) begin
          idle += beat_log_cycle[i] - beat_log_cycle[i - 1] - 1;
        end
      end
      $display("switches: %0d idle output cycles in the window, %0.1f payload bits a cycle", idle, rate);
      if (idle != 0) report_error($sformatf("case switches: %0d idle cycles of m_axis_tvalid in the window", idle));
    endtask

    task automatic test_partial();
      longint window_cycles;
      longint bits;
      longint beats;
      real    rate;
      real    bound;
      run_at_full_rate("partial");
      rate = window_rate(window_cycles);
      bits = 0;
      beats = 0;
      for (int b = 0; b < block_count; b++) begin
        if (!block_dropped(b)) begin
          bits += block_e(b);
          beats += (block_e(b) + 255) / 256;
        end
      end
      bound = 256.0 * real'(bits) / (256.0 * real'(beats));
      $display("FIGURE partial_bits_per_cycle %0.1f", rate);
      $display("payload bound %0.1f bits a cycle", bound);
      if (rate < 0.98 * bound) report_error($sformatf("case partial: %0.1f bits a cycle, below 98%% of the bound %0.1f", rate, bound));
    endtask

    task automatic calibrate_time();
      logic [31:0] value;
      time_offset_low = -(core_rise_cycle + 6);
      time_offset_high = -(core_rise_cycle + 2);
      for (int i = 0; i < 3; i++) begin
        apb_read(REG_TIME, value);
        if (longint'(value) - apb_done_cycle > time_offset_high || longint'(value) - apb_setup_cycle < time_offset_low) begin
          report_error($sformatf("TIME reads %0d between cycles %0d and %0d, the core reset ended at cycle %0d",
                                 value, apb_setup_cycle, apb_done_cycle, core_rise_cycle));
        end
      end
    endtask

    task automatic test_deadlines();
      bit aborted;
      int late [16];
      int not_early [16];

      // counters are zero after the power-up reset, and the deadlines are set from TIME 0
      load_case("deadlines");
      flush_scoreboard();
      calibrate_time();
      ready_mode = READY_DEADLINES;
      gap_percent = 5;
      next_command = 0;
      fork
        send_case_blocks(0, block_count, aborted);
        begin
          // hold the mapper stream once, long enough for some codeblocks to miss
          wait (beats_received > 0);
          stall_from = cycle + 20 + random_below(300);
          stall_until = stall_from + 1500 + random_below(1500);
        end
      join
      finish_case();

      for (int cell_index = 0; cell_index < 16; cell_index++) begin
        late[cell_index] = 0;
        not_early[cell_index] = 0;
      end
      for (int b = 0; b < block_count; b++) begin
        if (!block_dropped(b)) begin
          if (past_deadline(block_done_cycle[b] + time_offset_low, block_deadline(b)) > 8) late[block_cell(b)]++;
          if (past_deadline(block_done_cycle[b] + time_offset_high, block_deadline(b)) > -8) not_early[block_cell(b)]++;
        end
      end
      for (int cell_index = 0; cell_index < 16; cell_index++) begin
        logic [31:0] value;
        apb_read(REG_MISSES + 12'(4 * cell_index), value);
        if (late[cell_index] > 0 || not_early[cell_index] > 0) begin
          $display("cell %0d: MISSES %0d, late codeblocks %0d to %0d", cell_index, value, late[cell_index], not_early[cell_index]);
        end
        if (value < late[cell_index] || value > not_early[cell_index]) begin
          report_error($sformatf("case deadlines: MISSES%0d reads %0d, expected %0d to %0d", cell_index, value,
                                 late[cell_index], not_early[cell_index]));
        end
      end
    endtask

    task automatic test_errors();
      test_case("errors", 20, READY_RANDOM, 70);

      // register errors that are not commands
      apb_expect(1'b0, 12'h00C, '0, 1'b1, "read of an unmapped address");
      apb_expect(1'b1, 12'h034, 32'h1, 1'b1, "write of an unmapped address");
      apb_expect(1'b0, 12'h0A0, '0, 1'b1, "read of an unmapped address");
      apb_expect(1'b0, 12'h100, '0, 1'b1, "read of an unmapped address");
      apb_expect(1'b1, 12'hFFC, 32'h1, 1'b1, "write of an unmapped address");
      apb_expect(1'b1, REG_ID, 32'h0, 1'b1, "write of ID");
      apb_expect(1'b1, REG_STATUS, 32'h1, 1'b1, "write of STATUS");
      apb_expect(1'b1, REG_TIME, 32'h0, 1'b1, "write of TIME");
      apb_expect(1'b1, REG_ARMED + 12'h00C, 32'hFFFF_FFFF, 1'b1, "write of ARMED3");
      apb_expect(1'b1, REG_OWNED + 12'h01C, 32'hFFFF_FFFF, 1'b1, "write of OWNED7");
      apb_check(REG_REFUSED, counts[7], "REFUSED after register errors");
      apb_check(REG_ID + 12'h003, ID_VALUE, "ID with address bits 1:0 set");
      apb_check(REG_COMMAND, 0, "COMMAND");
      apb_check(REG_STATUS, 0, "STATUS");

      // operation 0 is a refused command, and a write clears the counter
      command(5, 0, 1'b1, "COMMAND operation 0");
      apb_check(REG_REFUSED, counts[7] + 1, "REFUSED after operation 0");
      apb_write(REG_REFUSED, 32'hFFFF_FFFF);
      apb_check(REG_REFUSED, 0, "REFUSED after a clearing write");
    endtask

    task automatic test_reuse();
      bit aborted;
      bit held;
      int last_block;
      int stop_block;
      int trigger;

      test_case("reuse", 10, READY_RANDOM, 80);

      // core reset in mid-codeword, then the contexts and the codeword again
      stop_block = 1 + random_below(block_count - 1);
      flush_scoreboard();
      next_command = 0;
      fork
        send_case_blocks(0, block_count, aborted);
        begin
          wait (beats_received > 0);
          repeat (random_below(100)) @(posedge clk);
          between_edges();
          rst_n = 1'b0;
          stream_abort = 1'b1;
          $display("core reset at %0t after %0d of %0d output beats", $realtime, beats_received, beats_expected);
          #(core_reset_minimum());
          rst_n = 1'b1;
        end
      join
      stream_abort = 1'b0;
      flush_scoreboard();
      apb_after_core_reset();
      run_case("reuse");

      // a codeblock after its codeword's last one is dropped and counted
      last_block = -1;
      for (int b = 0; b < block_count; b++) begin
        if (!block_dropped(b) && block_tlast(b)) last_block = b;
      end
      if (last_block < 0) report_error("case reuse has no complete codeword");
      send_block_beats(last_block, 0, block_in_beats(last_block), aborted);
      repeat (500) @(posedge clk);
      if (beats_received != beats_expected) report_error("output after a codeblock past the codeword's end");
      apb_check(REG_DROPPED, counts[5] + 1, "DROPPED after a codeblock past the codeword's end");
      wait_released();

      // the engine still works
      run_case("reuse");
    endtask

    task automatic test_resets();
      int transfer_cycles;

      // each reset alone, then both, in mid-traffic; the final entries are read once, at the end
      check_final_entries = 1'b0;
      gap_percent = 10;
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      reset_in_traffic(1'b1, 1'b0, "qm");
      test_case("qm", 10, READY_RANDOM, 80);
      reset_in_traffic(1'b0, 1'b1, "qm");
      reset_in_traffic(1'b1, 1'b1, "qm");

      // a reset in each pclk cycle of a COMMAND transfer
      write_stage(command_entry(0));
      command(200, OP_WRITE, 1'b0, "COMMAND to measure its length");
      transfer_cycles = int'(apb_done_pclk - apb_setup_pclk);
      $display("a COMMAND transfer takes %0d pclk cycles", transfer_cycles);
      command(200, OP_DISARM, 1'b0, "disarm");
      for (int kind = 0; kind < 3; kind++) begin
        for (int at_edge = 0; at_edge <= transfer_cycles; at_edge++) begin
          reset_in_command(kind != 1, kind != 0, at_edge);
        end
      end

      // the engine still works
      check_final_entries = 1'b1;
      test_case("qm", 0, READY_ALWAYS, 100);
    endtask

    task automatic test_passthrough();
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      repeat (200 + random_below(200)) @(posedge clk);
      for (int pulse = 0; pulse < 6; pulse++) begin
        between_edges();
        case (pulse % 3)
          0: begin
            rst_n = 1'b0;
            #(core_reset_minimum() + random_fraction() * 50.0);
            rst_n = 1'b1;
          end
          1: begin
            presetn = 1'b0;
            #(apb_reset_minimum() + random_fraction() * 50.0);
            presetn = 1'b1;
          end
          default: begin
            rst_n = 1'b0;
            #(random_fraction() * 20.0);
            presetn = 1'b0;
            #(core_reset_minimum());
            if (random_below(2) == 1) begin
              rst_n = 1'b1;
              #(random_fraction() * 20.0);
              presetn = 1'b1;
            end else begin
              presetn = 1'b1;
              #(random_fraction() * 20.0);
              rst_n = 1'b1;
            end
          end
        endcase
        repeat (50 + random_below(300)) @(posedge clk);
      end
      apb_after_core_reset();
      if (beats_received != 0) report_error("output beats without input");
    endtask

    task automatic test_case(string name, int gaps, ready_mode_t mode, int percent);
      gap_percent = gaps;
      ready_mode = mode;
      ready_percent = percent;
      run_case(name);
    endtask

  endclass

  procedures bench = new;

  // main

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 1000000.0;
    rng_state = {32'(seed) ^ 32'h5DEE_CE66, 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678};
    repeat (8) void'(random32());
    pclk_period_ns = 10.0 * (1.0 + (random_fraction() - 0.5) * 0.01);
    pclk_phase_ns = random_fraction() * pclk_period_ns;
    pt_in_drive = {random256(), random256()};
    $display("run %s seed %0d: clk %0.3f ns, pclk %0.4f ns, pclk phase %0.3f ns", test_name, seed, period_ns,
             pclk_period_ns, pclk_phase_ns);

    bench.power_up();
    bench.apb_check(REG_ID, ID_VALUE, "ID");

    case (test_name)
      "workload":    bench.test_workload();
      "qm":          bench.test_case("qm", 15, READY_RANDOM, 75);
      "switches":    bench.test_switches();
      "eviction":    bench.test_case("eviction", 5, READY_BURSTS, 60);
      "deadlines":   bench.test_deadlines();
      "continuity": begin
        bench.test_case("continuity", 10, READY_RANDOM, 85);
        bench.test_case("rowbank", 0, READY_RANDOM, 90);
      end
      "reuse":       bench.test_reuse();
      "resets": begin
        bench.test_resets();
        bench.test_read_cuts();
      end
      "cuts":        bench.test_read_cuts();
      "errors": begin
        bench.test_errors();
        bench.test_case("fillers", 10, READY_RANDOM, 80);
        bench.test_case("waiting", 0, READY_ALWAYS, 100);
      end
      "fillers":     bench.test_case("fillers", 10, READY_RANDOM, 80);
      "waiting":     bench.test_case("waiting", 0, READY_ALWAYS, 100);
      "partial":     bench.test_partial();
      "passthrough": bench.test_passthrough();
      default:       report_error($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) finish_fail();
    $display("BENCH PASS");
    $finish;
  end

endmodule
