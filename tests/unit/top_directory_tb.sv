`timescale 1ns/1ps

module top_directory_tb #(
  parameter int ENTRIES = 8
);

  import dlbp_pkg::*;
  import top_bench_pkg::*;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic [7:0]   s_axis_tid;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tid;
  logic [8:0]   m_axis_tuser;
  logic         m_axis_tready;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  int           contexts;
  int           unarmed_blocks;
  int           rounds;
  int           unarmed_sent;
  int           rewrites_refused;
  int           ready_pct;
  int           errors;
  context_t     cfg [256];
  logic         used [256];
  logic [31:0]  tags [256][$];
  int           out_r [256];
  int           out_beat [256];
  int           blocks_sent;
  int           blocks_seen;
  int           late [16];
  int           cycle;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  dlbp_top #(
    .CONTEXT_CACHE_ENTRIES (ENTRIES)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .pt_in         ('0),
    .pt_out        (),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (psel),
    .apb_penable   (penable),
    .apb_pwrite    (pwrite),
    .apb_paddr     (paddr),
    .apb_pwdata    (pwdata),
    .apb_prdata    (prdata),
    .apb_pready    (pready),
    .apb_pslverr   (pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  top_apb_master u_apb (
    .pclk    (pclk),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic configure(input int ctx);
    logic [255:0] entry;
    logic         error;
    entry = make_entry(cfg[ctx]);
    for (int i = 0; i < 8; i++) begin
      u_apb.write(12'h010 + 12'(4 * i), entry[32*i +: 32], error);
      check(!error, "stage write refused");
    end
    u_apb.write(12'h030, {22'd0, 2'd1, 8'(ctx)}, error);
    check(!error, $sformatf("write command for context %0d refused", ctx));
  endtask

  // single owner: no context is cached in two lanes at once
  always @(posedge clk) begin
    if (checking) begin
      int owner [256];
      foreach (owner[i]) begin
        owner[i] = 0;
      end
      for (int s = 0; s < 16; s++) begin
        if (u_dut.u_lane0.slot_valid[s]) owner[u_dut.u_lane0.slot_ctx[s]]++;
        if (u_dut.u_lane1.slot_valid[s]) owner[u_dut.u_lane1.slot_ctx[s]]++;
        if (u_dut.u_lane2.slot_valid[s]) owner[u_dut.u_lane2.slot_ctx[s]]++;
        if (u_dut.u_lane3.slot_valid[s]) owner[u_dut.u_lane3.slot_ctx[s]]++;
      end
      foreach (owner[i]) begin
        if (owner[i] > 1) begin
          errors++;
          $error("context %0d cached in %0d lanes", i, owner[i]);
        end
      end
    end
  end

  // share rule, checked against the directory's own tags once they have
  // been still long enough to have passed the scheduler's share pipeline:
  // a new context goes to the lowest share among the lanes with room, the
  // lower lane on a tie, and a recall moves a context only to a lane whose
  // share plus the context's cost stays below the owner's share
  localparam int TAGS    = 4 * ENTRIES;
  localparam int SETTLED = 8;

  int          share_placements = 0;
  int          share_moves      = 0;
  int          share_errors     = 0;
  int          tags_still       = 0;
  int          room_still       = 0;
  logic [31:0] tags_sum_last    = '0;
  logic [31:0] room_sum_last    = '0;

  function automatic int context_cost(context_t c);
    int output_time;
    int load_time;
    output_time = (c.e0 + 63) / 64;
    load_time   = (11 * c.zc) / 32 + 1;
    return (output_time > load_time) ? output_time : load_time;
  endfunction

  always @(posedge clk) begin
    int          share [4];
    logic [3:0]  empty;
    logic [3:0]  evictable;
    logic [3:0]  room;
    logic [31:0] tags_sum;
    logic [31:0] room_sum;
    int          expected;
    if (checking) begin
      tags_sum = '0;
      room_sum = '0;
      for (int l = 0; l < 4; l++) begin
        share[l]     = 0;
        empty[l]     = 1'b0;
        evictable[l] = 1'b0;
        for (int s = 0; s < ENTRIES; s++) begin
          int t;
          t = l * ENTRIES + s;
          if (u_dut.u_scheduler.tag_valid[t]) begin
            share[l] += int'(u_dut.u_scheduler.tag_words[t]);
            if (!u_dut.u_scheduler.tag_wb[t] && !u_dut.u_scheduler.tag_filling[t]
                && u_dut.u_scheduler.tag_inflight[t] == '0) begin
              evictable[l] = 1'b1;
            end
            if (!u_dut.u_scheduler.tag_filling[t]
                && int'(u_dut.u_scheduler.tag_words[t]) != context_cost(cfg[u_dut.u_scheduler.tag_ctx[t]])) begin
              share_errors++;
              $error("context %0d costs %0d in the directory, expected %0d", u_dut.u_scheduler.tag_ctx[t],
                     u_dut.u_scheduler.tag_words[t], context_cost(cfg[u_dut.u_scheduler.tag_ctx[t]]));
            end
          end else begin
            empty[l] = 1'b1;
          end
          tags_sum = tags_sum * 33 + {u_dut.u_scheduler.tag_valid[t], u_dut.u_scheduler.tag_words[t]};
        end
      end
      room = (|empty) ? empty : evictable;
      for (int l = 0; l < 4; l++) begin
        room_sum = room_sum * 5 + {room[l], u_dut.u_scheduler.busy[l]};
      end
      tags_still <= (tags_sum == tags_sum_last) ? tags_still + 1 : 0;
      room_still <= (room_sum == room_sum_last) ? room_still + 1 : 0;
      tags_sum_last <= tags_sum;
      room_sum_last <= room_sum;

      if (u_dut.u_scheduler.state.name() == "ST_DECIDE" && tags_still >= SETTLED && room_still >= SETTLED) begin
        if (u_dut.u_scheduler.action.name() == "ACT_MISS") begin
          expected = -1;
          for (int l = 0; l < 4; l++) begin
            if (room[l] && (expected < 0 || share[l] < share[expected])) begin
              expected = l;
            end
          end
          share_placements++;
          if (int'(u_dut.u_scheduler.action_lane) != expected) begin
            share_errors++;
            $error("context %0d placed in lane %0d, expected lane %0d (shares %0d %0d %0d %0d, room %b)",
                   u_dut.u_scheduler.op_ctx, u_dut.u_scheduler.action_lane, expected,
                   share[0], share[1], share[2], share[3], room);
          end
        end
        if (u_dut.u_scheduler.action.name() == "ACT_RECALL") begin
          int   owner;
          int   cost;
          logic lowers;
          owner  = int'(u_dut.u_scheduler.hit_lane);
          cost   = int'(u_dut.u_scheduler.tag_words[owner * ENTRIES + int'(u_dut.u_scheduler.hit_slot)]);
          lowers = 1'b0;
          for (int m = 0; m < 4; m++) begin
            if (m != owner && empty[m] && share[m] + cost < share[owner]) begin
              lowers = 1'b1;
            end
          end
          share_moves++;
          if (!lowers) begin
            share_errors++;
            $error("context %0d recalled from lane %0d though no move lowers its share (shares %0d %0d %0d %0d, cost %0d)",
                   u_dut.u_scheduler.op_ctx, owner, share[0], share[1], share[2], share[3], cost);
          end
        end
      end
    end
  end

  // trace of the scheduler's decisions for one context
  int trace_ctx = -1;

  initial begin
    void'($value$plusargs("trace_ctx=%d", trace_ctx));
  end

  always @(posedge clk) begin
    if (u_dut.u_scheduler.apply_go && u_dut.u_scheduler.op_ctx == 8'(trace_ctx) && !u_dut.u_scheduler.op_apb) begin
      $display("%t scheduler: %s lane %0d slot %0d", $time, u_dut.u_scheduler.action_q.name(),
               u_dut.u_scheduler.action_lane_q, u_dut.u_scheduler.action_slot_q);
    end
    for (int l = 0; l < 4; l++) begin
      if (u_dut.drain_valid[l] && u_dut.drain_ctx[l] == 8'(trace_ctx)) begin
        $display("%t packer: drain of %0d from lane %0d", $time, trace_ctx, l);
      end
    end
  end

  // mapper stream, from the end of the first reset on
  logic checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking && m_axis_tvalid && m_axis_tready) begin
      int       ctx;
      int       r;
      int       e;
      int       beats;
      int       b;
      int       words;
      int       user;
      context_t c;
      ctx = m_axis_tid;
      c   = cfg[ctx];
      r   = out_r[ctx] % c.c;
      b   = out_beat[ctx];
      if (!used[ctx] || out_r[ctx] >= rounds * c.c) begin
        errors++;
        $error("unexpected beat of context %0d", ctx);
      end else begin
        e     = codeblock_e(c, r);
        beats = (e + 255) / 256;
        words = (e + 63) / 64;
        user  = (b == beats - 1) ? e - 256 * (beats - 1) : 256;
        check(m_axis_tuser == 9'(user), $sformatf("ctx %0d r %0d beat %0d: tuser %0d, expected %0d", ctx, r, b, m_axis_tuser, user));
        check(m_axis_tlast == (b == beats - 1 && r == c.c - 1), $sformatf("ctx %0d r %0d beat %0d: tlast %0b", ctx, r, b, m_axis_tlast));
        for (int j = 0; j < 4; j++) begin
          int w;
          w = 4 * b + j;
          if (w < words) begin
            check(m_axis_tdata[64*j +: 64] == {8'(ctx), 8'(r), 16'(w), tags[ctx][out_r[ctx]]},
                  $sformatf("ctx %0d r %0d word %0d: data %h", ctx, r, w, m_axis_tdata[64*j +: 64]));
          end
        end
        if (b == beats - 1) begin
          out_r[ctx]++;
          out_beat[ctx] = 0;
          blocks_seen++;
          if (c.d0 == 0) begin
            late[c.cell_id]++;
          end
        end else begin
          out_beat[ctx]++;
        end
      end
    end
  end

  always @(posedge clk) begin
    m_axis_tready <= ($urandom_range(99) < ready_pct);
  end

  // payload over the cycles in which all four lanes produce words
  int  window_beats;
  int  window_bits;
  int  window_cycles;
  int  total_blocks;
  int  idle_with_data;
  int  idle_starved;

  always @(posedge clk) begin
    if (u_dut.u_lane0.busy && u_dut.u_lane1.busy && u_dut.u_lane2.busy && u_dut.u_lane3.busy) begin
      window_cycles++;
      if (m_axis_tvalid && m_axis_tready) begin
        window_beats++;
        window_bits += m_axis_tuser;
      end else if (u_dut.g_lane[0].u_packer.avail > 8 || u_dut.g_lane[1].u_packer.avail > 8
                   || u_dut.g_lane[2].u_packer.avail > 8 || u_dut.g_lane[3].u_packer.avail > 8) begin
        idle_with_data++;
      end else begin
        idle_starved++;
      end
    end
  end

  task automatic send_codeblock(input int ctx, input int beats, input logic [31:0] tag);
    for (int b = 0; b < beats; b++) begin
      @(posedge clk);
      #0.1;
      while ($urandom_range(9) == 0) begin
        s_axis_tvalid = 1'b0;
        @(posedge clk);
        #0.1;
      end
      for (int w = 0; w < 8; w++) begin
        s_axis_tdata[32*w +: 32] = $urandom;
      end
      if (b == 0) begin
        s_axis_tdata[31:0] = tag;
      end
      s_axis_tvalid = 1'b1;
      s_axis_tlast  = (b == beats - 1);
      s_axis_tid    = 8'(ctx);
      @(negedge clk);
      while (!s_axis_tready) begin
        @(negedge clk);
      end
    end
    @(posedge clk);
    #0.1;
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    int          order [$];
    int          next_r [256];
    logic [31:0] value;
    logic        error;
    int          total;
    int          victims;
    int          recalls;
    int          ends;
    int          window;
    logic        short_blocks;

    errors           = 0;
    rewrites_refused = 0;
    cycle          = 0;
    blocks_sent    = 0;
    blocks_seen    = 0;
    contexts       = 24;
    unarmed_blocks = 5;
    ready_pct      = 60;
    window_beats   = 0;
    window_bits    = 0;
    window_cycles  = 0;
    total_blocks   = 1 << 30;
    void'($value$plusargs("contexts=%d", contexts));
    void'($value$plusargs("mapper_ready=%d", ready_pct));
    rounds = $test$plusargs("reuse") ? 2 : 1;
    window = 0;
    void'($value$plusargs("window=%d", window));
    short_blocks = $test$plusargs("small");
    foreach (used[i]) begin
      used[i]     = 1'b0;
      out_r[i]    = 0;
      out_beat[i] = 0;
      next_r[i]   = 0;
    end
    foreach (late[i]) begin
      late[i] = 0;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tid    = '0;
    s_axis_tdata  = '0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #100;
    presetn = 1'b1;
    rst_n   = 1'b1;
    checking = 1'b1;
    #200;

    // contexts 0 .. contexts-1 are written; the last one is left unarmed
    for (int ctx = 0; ctx < contexts; ctx++) begin
      cfg[ctx]  = $test$plusargs("whole_beats") ? whole_beat_context(ctx) : random_context(ctx, short_blocks);
      used[ctx] = 1'b1;
      configure(ctx);
      for (int r = 0; r < rounds * cfg[ctx].c; r++) begin
        tags[ctx].push_back({8'(ctx), 8'(r), 16'($urandom)});
      end
    end
    cfg[200]  = random_context(200, short_blocks);
    used[200] = 1'b0;

    // codeblock order: a random mix of all contexts, or of a sliding window
    // of them so that evicted contexts come back soon
    begin
      int left [256];
      int active [$];
      int next_ctx;
      for (int ctx = 0; ctx < contexts; ctx++) begin
        left[ctx] = cfg[ctx].c;
      end
      next_ctx = 0;
      while (1) begin
        int pick;
        while (next_ctx < contexts && (window == 0 || active.size() < window)) begin
          active.push_back(next_ctx);
          next_ctx++;
        end
        if (active.size() == 0) begin
          break;
        end
        pick = $urandom_range(0, active.size() - 1);
        order.push_back(active[pick]);
        left[active[pick]]--;
        if (left[active[pick]] == 0) begin
          active.delete(pick);
        end
      end
    end
    $display("%0d codeblocks over %0d contexts", order.size(), contexts);
    total_blocks = order.size();

    fork
      begin
        unarmed_sent = 0;
        foreach (order[i]) begin
          int ctx;
          ctx = order[i];
          send_codeblock(ctx, codeblock_beats(cfg[ctx]), tags[ctx][next_r[ctx]]);
          next_r[ctx]++;
          blocks_sent++;
          // a context written again as soon as the engine takes the write
          // must not overtake the last beats of its previous codeword
          if (rounds == 2 && next_r[ctx] == cfg[ctx].c) begin
            logic refused_write;
            for (int k = 0; k < 8; k++) begin
              u_apb.write(12'h010 + 12'(4 * k), make_entry(cfg[ctx])[32*k +: 32], refused_write);
            end
            refused_write = 1'b1;
            while (refused_write) begin
              u_apb.write(12'h030, {22'd0, 2'd1, 8'(ctx)}, refused_write);
              if (refused_write) begin
                rewrites_refused++;
              end
            end
            for (int r = 0; r < cfg[ctx].c; r++) begin
              send_codeblock(ctx, codeblock_beats(cfg[ctx]), tags[ctx][next_r[ctx]]);
              next_r[ctx]++;
              blocks_sent++;
            end
          end
          if (i % 17 == 5 && unarmed_sent < unarmed_blocks) begin
            send_codeblock(200, codeblock_beats(cfg[200]), 32'hDEAD0000);
            unarmed_sent++;
          end
        end
      end
      begin
        // mapper back-pressure in long stretches
        if ($test$plusargs("no_stalls")) begin
          wait (0);
        end
        repeat (20) begin
          #($urandom_range(500, 3000));
          ready_pct = 5;
          #($urandom_range(500, 2000));
          ready_pct = 60;
        end
      end
    join_any

    total = rounds * order.size();
    fork
      begin
        while (blocks_seen < total) begin
          @(posedge clk);
        end
      end
      begin
        #2_000_000;
        $error("time-out: %0d of %0d codeblocks out", blocks_seen, total);
        errors++;
      end
    join_any
    disable fork;
    ready_pct = 60;
    #2000;

    // every codeword written back done, nothing armed or owned
    wait (u_dut.u_lane0.wb_queue.size() == 0 && u_dut.u_lane1.wb_queue.size() == 0
          && u_dut.u_lane2.wb_queue.size() == 0 && u_dut.u_lane3.wb_queue.size() == 0);
    #200;
    u_apb.read(12'h080, value, error);
    check(!error && value == 32'(unarmed_sent), $sformatf("DROPPED %0d, expected %0d", value, unarmed_sent));
    for (int k = 0; k < 8; k++) begin
      u_apb.read(12'h040 + 12'(4 * k), value, error);
      check(!error && value == '0, $sformatf("ARMED%0d = %h", k, value));
      u_apb.read(12'h060 + 12'(4 * k), value, error);
      check(!error && value == '0, $sformatf("OWNED%0d = %h", k, value));
    end
    for (int k = 0; k < 16; k++) begin
      u_apb.read(12'h0C0 + 12'(4 * k), value, error);
      check(!error && value == 32'(late[k]), $sformatf("MISSES%0d = %0d, expected %0d", k, value, late[k]));
    end
    for (int ctx = 0; ctx < contexts; ctx++) begin
      logic [255:0] entry;
      u_apb.write(12'h030, {22'd0, 2'd2, 8'(ctx)}, error);
      check(!error, "read command refused");
      for (int i = 0; i < 8; i++) begin
        u_apb.read(12'h010 + 12'(4 * i), value, error);
        entry[32*i +: 32] = value;
      end
      check(entry[R_LSB +: R_W] == 8'(cfg[ctx].c) && entry[DONE_BIT]
            && entry[X1_LSB +: X1_W] == 31'(cfg[ctx].c * 7)
            && entry[127:0] == make_entry(cfg[ctx])[127:0],
            $sformatf("context %0d entry after the codeword: r %0d done %0b x1 %0d", ctx,
                      entry[R_LSB +: R_W], entry[DONE_BIT], entry[X1_LSB +: X1_W]));
    end

    victims = u_dut.u_lane0.victims + u_dut.u_lane1.victims + u_dut.u_lane2.victims + u_dut.u_lane3.victims;
    recalls = u_dut.u_lane0.recalls + u_dut.u_lane1.recalls + u_dut.u_lane2.recalls + u_dut.u_lane3.recalls;
    ends    = u_dut.u_lane0.ends + u_dut.u_lane1.ends + u_dut.u_lane2.ends + u_dut.u_lane3.ends;
    $display("codeblocks %0d, pushes with a victim %0d, recalls %0d, codeword ends %0d",
             blocks_seen, victims, recalls, ends);
    check(ends == rounds * contexts, "codeword-end write-backs");
    if (rounds == 2) begin
      $display("rewrites refused while the context was owned: %0d", rewrites_refused);
    end
    $display("window: %0d beats, %0d payload bits in %0d cycles, %0.2f bits a cycle",
             window_beats, window_bits, window_cycles, real'(window_bits) / real'(window_cycles));
    $display("idle output cycles: %0d with words in staging, %0d without", idle_with_data, idle_starved);
    if ($test$plusargs("expect_full_rate")) begin
      check(window_bits >= 250 * window_cycles, "mapper stream below 250 bits a cycle");
      check(idle_with_data == 0, "mapper stream idle while a staging buffer held words");
    end
    if ($test$plusargs("expect_victims")) begin
      check(victims > 0, "no push replaced a cached context");
    end
    if ($test$plusargs("expect_recalls")) begin
      check(recalls > 0, "no recall");
    end
    $display("share rule: %0d placements and %0d moves checked", share_placements, share_moves);
    check(share_placements > 0, "no placement was checked against the share rule");
    if ($test$plusargs("expect_moves")) begin
      check(share_moves > 0, "no move was checked against the share rule");
    end
    errors += share_errors;
    if (errors == 0) begin
      $display("PASS top_directory_tb");
    end else begin
      $error("FAIL top_directory_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
