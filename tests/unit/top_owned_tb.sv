`timescale 1ns/1ps

module top_owned_tb #(
  parameter int ENTRIES = 16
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

  localparam int COUNT = 3;
  localparam int BLOCKS = 2;

  int           contexts [COUNT] = '{5, 70, 201};
  context_t     cfg;
  int           errors = 0;
  int           beats_seen [256];
  int           blocks_seen [256];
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

  function automatic logic known(int ctx);
    foreach (contexts[i]) begin
      if (contexts[i] == ctx) return 1'b1;
    end
    return 1'b0;
  endfunction

  // shape of the mapper stream
  always @(posedge clk) begin
    if (checking && m_axis_tvalid && m_axis_tready) begin
      int ctx;
      int beats;
      int b;
      ctx   = m_axis_tid;
      beats = (cfg.e0 + 255) / 256;
      b     = beats_seen[ctx] % beats;
      if (!known(ctx) || blocks_seen[ctx] >= BLOCKS) begin
        errors++;
        $error("unexpected beat of context %0d", ctx);
      end else begin
        check(m_axis_tuser == 9'((b == beats - 1) ? cfg.e0 - 256 * (beats - 1) : 256),
              $sformatf("context %0d beat %0d: tuser %0d", ctx, beats_seen[ctx], m_axis_tuser));
        check(m_axis_tlast == (b == beats - 1 && blocks_seen[ctx] == BLOCKS - 1),
              $sformatf("context %0d beat %0d: tlast %0b", ctx, beats_seen[ctx], m_axis_tlast));
        beats_seen[ctx]++;
        if (b == beats - 1) begin
          blocks_seen[ctx]++;
        end
      end
    end
  end

  always @(posedge clk) begin
    m_axis_tready <= ($urandom_range(99) < 30);
  end

  task automatic send_codeblock(input int ctx, input int beats);
    for (int b = 0; b < beats; b++) begin
      @(posedge clk);
      #0.1;
      s_axis_tdata  = {8{$urandom}};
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

  task automatic owned_bit(input int ctx, output logic value);
    logic [31:0] data;
    logic        error;
    u_apb.read(12'h060 + 12'(4 * (ctx / 32)), data, error);
    check(!error, $sformatf("read of OWNED%0d failed", ctx / 32));
    value = data[ctx % 32];
  endtask

  function automatic logic all_started();
    foreach (contexts[i]) begin
      if (beats_seen[contexts[i]] == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic all_done();
    foreach (contexts[i]) begin
      if (blocks_seen[contexts[i]] < BLOCKS) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int          seed;
    logic [31:0] value;
    logic        error;
    logic        owned;
    int          waited;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    foreach (beats_seen[i]) begin
      beats_seen[i]  = 0;
      blocks_seen[i] = 0;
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

    cfg = '{zc: 16, ncb: 1056, qm: 2, layers: 1, e0: 32768, split: BLOCKS, c: BLOCKS, cell_id: 0,
            d0: 32'h4000_0000, step: 3};
    foreach (contexts[i]) begin
      logic [255:0] entry;
      entry = make_entry(cfg);
      for (int w = 0; w < 8; w++) begin
        u_apb.write(12'h010 + 12'(4 * w), entry[32*w +: 32], error);
        check(!error, "stage write refused");
      end
      u_apb.write(12'h030, {22'd0, 2'd1, 8'(contexts[i])}, error);
      check(!error, $sformatf("write of context %0d refused", contexts[i]));
    end
    for (int r = 0; r < BLOCKS; r++) begin
      foreach (contexts[i]) begin
        send_codeblock(contexts[i], codeblock_beats(cfg));
      end
    end

    // every context owned while its codeblocks leave
    waited = 0;
    while (!all_started() && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(all_started(), "not every context started to leave within 20,000 cycles");
    $display("beats out when the OWNED words are read: %0d, %0d and %0d", beats_seen[contexts[0]],
             beats_seen[contexts[1]], beats_seen[contexts[2]]);
    foreach (contexts[i]) begin
      owned_bit(contexts[i], owned);
      check(owned === 1'b1, $sformatf("OWNED bit of context %0d reads %0b while it leaves (%0d cache entries)",
                                      contexts[i], owned, ENTRIES));
    end
    foreach (contexts[i]) begin
      check(blocks_seen[contexts[i]] < BLOCKS, $sformatf("context %0d had left before its OWNED bit was read", contexts[i]));
    end
    u_apb.write(12'h030, {22'd0, 2'd3, 8'(contexts[0])}, error);
    check(error, $sformatf("disarm of the owned context %0d accepted", contexts[0]));
    u_apb.read(12'h088, value, error);
    check(!error && value == 32'd1, $sformatf("REFUSED reads %0d, expected 1", value));

    // released once the codewords have left
    waited = 0;
    while (!all_done() && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    check(all_done(), "the codewords did not leave within 100,000 cycles");
    #2000;
    foreach (contexts[i]) begin
      owned_bit(contexts[i], owned);
      check(owned === 1'b0, $sformatf("OWNED bit of context %0d reads %0b after its codeword", contexts[i], owned));
    end
    u_apb.write(12'h030, {22'd0, 2'd3, 8'(contexts[0])}, error);
    check(!error, $sformatf("disarm of the released context %0d refused", contexts[0]));

    if (errors == 0) begin
      $display("PASS top_owned_tb");
    end else begin
      $error("FAIL top_owned_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
