`timescale 1ns/1ps

module top_smoke_tb #(
  parameter int ENTRIES = dlbp_pkg::CACHE_ENTRIES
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
  int           errors;
  context_t     cfg [256];
  int           out_r [256];
  int           out_beat [256];
  int           blocks_seen;
  logic         checking = 1'b0;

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
    .m_axis_tdata  (),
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

  // shape and order of the mapper stream; the bits themselves are the
  // reference model's business
  always @(posedge clk) begin
    if (checking && m_axis_tvalid && m_axis_tready) begin
      int ctx;
      int r;
      int b;
      int e;
      int beats;
      ctx = m_axis_tid;
      r   = out_r[ctx];
      b   = out_beat[ctx];
      if (ctx >= contexts || r >= cfg[ctx].c) begin
        errors++;
        $error("unexpected beat of context %0d", ctx);
      end else begin
        e     = codeblock_e(cfg[ctx], r);
        beats = (e + 255) / 256;
        check(m_axis_tuser == 9'((b == beats - 1) ? e - 256 * (beats - 1) : 256),
              $sformatf("ctx %0d r %0d beat %0d: tuser %0d", ctx, r, b, m_axis_tuser));
        check(m_axis_tlast == (b == beats - 1 && r == cfg[ctx].c - 1),
              $sformatf("ctx %0d r %0d beat %0d: tlast %0b", ctx, r, b, m_axis_tlast));
        if (b == beats - 1) begin
          out_r[ctx]++;
          out_beat[ctx] = 0;
          blocks_seen++;
        end else begin
          out_beat[ctx]++;
        end
      end
    end
  end

  int ready_pct = 70;
  int total_blocks = 1 << 30;
  int window_cycles = 0;
  int window_bits = 0;
  int idle_with_data = 0;
  int input_stalls = 0;
  int lane_held = 0;
  int decision_held = 0;

  always @(posedge clk) begin
    m_axis_tready <= ($urandom_range(99) < ready_pct);
  end

  always @(posedge clk) begin
    if ($test$plusargs("trace_assign") && u_dut.u_scheduler.apply_go && !u_dut.u_scheduler.op_apb
        && u_dut.u_scheduler.action_q.name() inside {"ACT_MISS", "ACT_RECALL"}) begin
      $display("%t %s context %0d lane %0d", $time, u_dut.u_scheduler.action_q.name(), u_dut.u_scheduler.op_ctx,
               u_dut.u_scheduler.action_lane_q);
    end
  end

  // payload over the middle of the run
  always @(posedge clk) begin
    if (blocks_seen > total_blocks / 5 && blocks_seen < 4 * total_blocks / 5) begin
      window_cycles++;
      if (m_axis_tvalid && m_axis_tready) begin
        window_bits += m_axis_tuser;
      end else if (u_dut.g_lane[0].u_packer.avail > 8 || u_dut.g_lane[1].u_packer.avail > 8
                   || u_dut.g_lane[2].u_packer.avail > 8 || u_dut.g_lane[3].u_packer.avail > 8) begin
        idle_with_data++;
      end
      if (s_axis_tvalid && !s_axis_tready) begin
        input_stalls++;
        if (|(u_dut.cbw_valid & ~u_dut.cbw_ready)) begin
          lane_held++;
        end else if (!u_dut.u_distributor.route_active) begin
          decision_held++;
        end
      end
    end
  end

  task automatic send_codeblock(input int ctx, input int beats);
    for (int b = 0; b < beats; b++) begin
      @(posedge clk);
      #0.1;
      for (int w = 0; w < 8; w++) begin
        s_axis_tdata[32*w +: 32] = $urandom;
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
    int          total;
    logic [31:0] value;
    logic        error;

    errors        = 0;
    blocks_seen   = 0;
    contexts      = 12;
    void'($value$plusargs("contexts=%d", contexts));
    void'($value$plusargs("mapper_ready=%d", ready_pct));
    foreach (out_r[i]) begin
      out_r[i]    = 0;
      out_beat[i] = 0;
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

    for (int ctx = 0; ctx < contexts; ctx++) begin
      logic [255:0] entry;
      if ($test$plusargs("whole_beats")) begin
        cfg[ctx]    = whole_beat_context(ctx);
        cfg[ctx].e0 = 256 * $urandom_range(12, 32);
        void'($value$plusargs("e_beats=%d", cfg[ctx].e0));
        if (cfg[ctx].e0 < 256) begin
          cfg[ctx].e0 = 256 * cfg[ctx].e0;
        end
        void'($value$plusargs("codeblocks=%d", cfg[ctx].c));
        cfg[ctx].split = cfg[ctx].c;
      end else begin
        cfg[ctx] = random_context(ctx, 1'b0);
      end
      cfg[ctx].d0 = 32'h4000_0000;
      entry = make_entry(cfg[ctx]);
      for (int i = 0; i < 8; i++) begin
        u_apb.write(12'h010 + 12'(4 * i), entry[32*i +: 32], error);
      end
      u_apb.write(12'h030, {22'd0, 2'd1, 8'(ctx)}, error);
      check(!error, $sformatf("write command for context %0d refused", ctx));
      for (int r = 0; r < cfg[ctx].c; r++) begin
        order.push_back(ctx);
      end
    end
    // codeblocks in turn over the contexts, or shuffled
    if ($test$plusargs("in_turn")) begin
      int left [256];
      order.delete();
      for (int ctx = 0; ctx < contexts; ctx++) begin
        left[ctx] = cfg[ctx].c;
      end
      for (int round = 0; round < 64; round++) begin
        for (int ctx = 0; ctx < contexts; ctx++) begin
          if (left[ctx] > 0) begin
            order.push_back(ctx);
            left[ctx]--;
          end
        end
      end
    end else begin
      order.shuffle();
    end
    total = order.size();
    total_blocks = total;
    $display("%0d codeblocks over %0d contexts", total, contexts);

    foreach (order[i]) begin
      send_codeblock(order[i], codeblock_beats(cfg[order[i]]));
    end
    fork
      begin
        while (blocks_seen < total) begin
          @(posedge clk);
        end
      end
      begin
        #500_000;
        $error("time-out: %0d of %0d codeblocks out", blocks_seen, total);
        errors++;
      end
    join_any
    disable fork;
    #3000;

    u_apb.read(12'h080, value, error);
    check(!error && value == '0, $sformatf("DROPPED %0d", value));
    u_apb.read(12'h084, value, error);
    check(!error && value == '0, $sformatf("LENGTH_ERRORS %0d", value));
    for (int k = 0; k < 8; k++) begin
      u_apb.read(12'h040 + 12'(4 * k), value, error);
      check(!error && value == '0, $sformatf("ARMED%0d = %h", k, value));
      u_apb.read(12'h060 + 12'(4 * k), value, error);
      check(!error && value == '0, $sformatf("OWNED%0d = %h", k, value));
    end
    for (int ctx = 0; ctx < contexts; ctx++) begin
      logic [255:0] entry;
      u_apb.write(12'h030, {22'd0, 2'd2, 8'(ctx)}, error);
      for (int i = 0; i < 8; i++) begin
        u_apb.read(12'h010 + 12'(4 * i), value, error);
        entry[32*i +: 32] = value;
      end
      check(entry[R_LSB +: R_W] == 8'(cfg[ctx].c) && entry[DONE_BIT] && !entry[ERROR_BIT],
            $sformatf("context %0d after the codeword: r %0d done %0b error %0b", ctx,
                      entry[R_LSB +: R_W], entry[DONE_BIT], entry[ERROR_BIT]));
    end
    $display("window: %0d payload bits in %0d cycles, %0.2f bits a cycle",
             window_bits, window_cycles, real'(window_bits) / real'(window_cycles));
    $display("window: %0d idle output cycles with words in staging, %0d input cycles held (%0d by a lane, %0d by a decision)",
             idle_with_data, input_stalls, lane_held, decision_held);
    if ($test$plusargs("expect_full_rate")) begin
      check(window_bits >= 250 * window_cycles, "mapper stream below 250 bits a cycle");
      check(idle_with_data == 0, "mapper stream idle while a staging buffer held words");
    end
    if (errors == 0) begin
      $display("PASS top_smoke_tb");
    end else begin
      $error("FAIL top_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
