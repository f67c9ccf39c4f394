`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real RST_LOW_NS = 80.0;
  localparam real PRESET_LOW_NS = 40.0;

  // the third edge, one edge for the rest of the top, one for the lanes and
  // one for a synchronizer that resolves late
  localparam int CLK_LATENCY = 6;
  // two synchronizer flops, the output flop and a late resolution
  localparam int PCLK_LATENCY = 4;

  localparam int IDLE_CYCLES = 3000;
  localparam int BEATS = 4;
  localparam int UNARMED_CONTEXT = 8'd37;
  localparam int TAIL_CYCLES = 300;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [7:0] s_axis_tid = '0;
  logic s_axis_tready;

  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [7:0] m_axis_tid;
  logic [8:0] m_axis_tuser;
  logic m_axis_tready = 1'b1;

  logic [511:0] pt_in = '0;
  logic [511:0] pt_out;

  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [39:0] scan_out;

  dlbp_top dut (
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
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (40'h0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  // control outputs of the core clock; a lane's out_last and out_desc_cwlast
  // are not reset and count only while their valid is high
  localparam int CORE_SIGNALS = 5 + 4 * 8;
  logic [CORE_SIGNALS-1:0][8:0] core_value;
  string core_name [CORE_SIGNALS];

  assign core_value[0] = 9'(s_axis_tready);
  assign core_value[1] = 9'(m_axis_tvalid);
  assign core_value[2] = 9'(m_axis_tlast);
  assign core_value[3] = 9'(m_axis_tid);
  assign core_value[4] = m_axis_tuser;

  `define LANE_SIGNALS(l, lane) \
    assign core_value[5 + 8 * l + 0] = 9'(lane.cbw_ready); \
    assign core_value[5 + 8 * l + 1] = 9'(lane.ctx_wb_valid); \
    assign core_value[5 + 8 * l + 2] = 9'(lane.sch_pending); \
    assign core_value[5 + 8 * l + 3] = 9'(lane.sch_len_error); \
    assign core_value[5 + 8 * l + 4] = 9'(lane.out_valid); \
    assign core_value[5 + 8 * l + 5] = lane.out_valid === 1'b1 ? 9'(lane.out_last) : '0; \
    assign core_value[5 + 8 * l + 6] = 9'(lane.out_desc_valid); \
    assign core_value[5 + 8 * l + 7] = lane.out_desc_valid === 1'b1 ? 9'(lane.out_desc_cwlast) : '0;

  `LANE_SIGNALS(0, dut.u_lane0)
  `LANE_SIGNALS(1, dut.u_lane1)
  `LANE_SIGNALS(2, dut.u_lane2)
  `LANE_SIGNALS(3, dut.u_lane3)

  initial begin
    string lane_ports [8] = '{"cbw_ready", "ctx_wb_valid", "sch_pending", "sch_len_error",
                              "out_valid", "out_last when valid", "out_desc_valid",
                              "out_desc_cwlast when valid"};
    core_name[0] = "s_axis_tready";
    core_name[1] = "m_axis_tvalid";
    core_name[2] = "m_axis_tlast";
    core_name[3] = "m_axis_tid";
    core_name[4] = "m_axis_tuser";
    for (int l = 0; l < 4; l++)
      for (int p = 0; p < 8; p++) core_name[5 + 8 * l + p] = $sformatf("u_lane%0d.%s", l, lane_ports[p]);
  end

  // the bits of each value that belong to its signal
  function automatic logic [8:0] mask(int index);
    if (index == 3) return 9'h0ff;
    if (index == 4) return 9'h1ff;
    if (index >= 5 && (index - 5) % 8 == 2) return 9'h003;
    return 9'h001;
  endfunction

  // checking windows, counted in edges of each clock
  int clk_edges_from_assert = 0;
  int clk_edges_from_release = -1;
  int pclk_edges_from_assert = 0;
  int pclk_edges_from_release = -1;
  bit core_checking;
  bit apb_checking;
  int core_checked = 0;
  int apb_checked = 0;
  int unknowns = 0;

  always @(posedge clk) begin
    clk_edges_from_assert++;
    if (clk_edges_from_release >= 0) clk_edges_from_release++;
    if (rst_n && clk_edges_from_release < 0) clk_edges_from_release = 1;
  end

  always @(posedge pclk) begin
    pclk_edges_from_assert++;
    if (pclk_edges_from_release >= 0) pclk_edges_from_release++;
    if (presetn && pclk_edges_from_release < 0) pclk_edges_from_release = 1;
  end

  assign core_checking = rst_n ? clk_edges_from_release >= CLK_LATENCY : clk_edges_from_assert >= CLK_LATENCY;
  assign apb_checking = presetn ? pclk_edges_from_release >= PCLK_LATENCY : pclk_edges_from_assert >= PCLK_LATENCY;

  int unknown_samples [string];
  realtime first_unknown [string];

  task automatic report(string name, logic [8:0] value, string phase);
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      first_unknown[name] = $realtime;
      $display("ERROR %0.1f ns, %s: %s is %b", $realtime, phase, name, value);
    end
    unknown_samples[name]++;
    unknowns++;
  endtask

  string phase = "reset";

  // sampled in the middle of each cycle
  always @(negedge clk) begin
    if (core_checking) begin
      for (int i = 0; i < CORE_SIGNALS; i++)
        if ($isunknown(core_value[i] & mask(i))) report(core_name[i], core_value[i] & mask(i), phase);
      core_checked++;
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      if ($isunknown(apb_pready)) report("apb_pready", 9'(apb_pready), phase);
      if ($isunknown(apb_pslverr)) report("apb_pslverr", 9'(apb_pslverr), phase);
      apb_checked++;
    end
  end

  initial begin
    int taken;
    int waited;
    bit stalled;

    #(PRESET_LOW_NS) presetn = 1'b1;
    #(RST_LOW_NS - PRESET_LOW_NS) rst_n = 1'b1;
    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);

    // a short codeblock of a context that was never armed, dropped by the engine
    phase = "unarmed beats";
    @(negedge clk);
    taken = 0;
    waited = 0;
    while (taken < BEATS) begin
      s_axis_tvalid = 1'b1;
      s_axis_tid = UNARMED_CONTEXT;
      s_axis_tlast = taken == BEATS - 1;
      s_axis_tdata = {8{$urandom()}};
      @(posedge clk);
      if (s_axis_tready === 1'b1) taken++;
      @(negedge clk);
      if (++waited > 200) begin
        $display("ERROR the encoder stream took %0d of %0d beats in %0d cycles", taken, BEATS, waited);
        stalled = 1'b1;
        break;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tid = '0;
    s_axis_tdata = '0;
    phase = "after beats";
    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge pclk);

    $display("core clock: %0d cycles checked, apb clock: %0d cycles checked, %0d beats taken in %0d cycles",
             core_checked, apb_checked, taken, waited);
    foreach (unknown_samples[name])
      $display("unknown  %-28s %6d samples from %0.1f ns", name, unknown_samples[name], first_unknown[name]);
    if (unknowns || stalled) $fatal(1, "XCHECK FAIL: %0d unknown control output samples", unknowns);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
