`timescale 1ns/1ps

module top_apb_tb;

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
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  real          pclk_half;
  int           errors;
  int           beats_out;
  int           refusals;

  always #0.5 clk = ~clk;

  // the APB clock starts at a random phase and runs slightly off 10 ns, so
  // its edges sweep across the core clock during the run
  initial begin
    pclk_half = 5.0 + 0.001 * $urandom_range(0, 40);
    #($urandom_range(0, 9999) * 0.001);
    forever #(pclk_half) pclk = ~pclk;
  end

  dlbp_top u_dut (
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
    .m_axis_tuser  (),
    .m_axis_tready (1'b1),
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

  // from the end of the first reset on
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking && m_axis_tvalid) begin
      beats_out++;
    end
  end

  // prdata is 0 unless a read completes without error
  always @(negedge pclk) begin
    if (!checking) begin
    end else if (pready && (pslverr || pwrite) && prdata != '0) begin
      errors++;
      $error("prdata %h with a write or an error", prdata);
    end
    if (!pready && prdata != '0) begin
      errors++;
      $error("prdata %h outside a completing read", prdata);
    end
  end

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic error_expected);
    logic [31:0] data;
    logic        error;
    u_apb.read(addr, data, error);
    check(error == error_expected && (error || data == value),
          $sformatf("read %h: %h error %0b, expected %h error %0b", addr, data, error, value, error_expected));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic error_expected);
    logic error;
    u_apb.write(addr, value, error);
    check(error == error_expected, $sformatf("write %h: error %0b, expected %0b", addr, error, error_expected));
  endtask

  task automatic stage_entry(input logic [255:0] entry);
    for (int i = 0; i < 8; i++) begin
      expect_write(12'h010 + 12'(4 * i), entry[32*i +: 32], 1'b0);
    end
  endtask

  task automatic command(input int op, input int ctx, input logic error_expected);
    expect_write(12'h030, {22'd0, 2'(op), 8'(ctx)}, error_expected);
    if (error_expected) begin
      refusals++;
    end
  endtask

  task automatic expect_armed(input int ctx, input logic value);
    logic [31:0] data;
    logic        error;
    u_apb.read(12'h040 + 12'(4 * (ctx / 32)), data, error);
    check(!error && data[ctx % 32] == value, $sformatf("armed bit of %0d is %0b", ctx, data[ctx % 32]));
  endtask

  task automatic expect_owned(input int ctx, input logic value);
    logic [31:0] data;
    logic        error;
    u_apb.read(12'h060 + 12'(4 * (ctx / 32)), data, error);
    check(!error && data[ctx % 32] == value, $sformatf("owned bit of %0d is %0b", ctx, data[ctx % 32]));
  endtask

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

  // a transfer that a reset cuts: started, then left once the reset is seen
  task automatic cut_by_core_reset(input logic [11:0] addr, input logic write_it, input real delay);
    logic [31:0] data;
    logic        error;
    fork
      u_apb.transfer(write_it, addr, 32'h1357_9BDF, data, error);
      begin
        @(posedge penable);
        #(delay);
        rst_n = 1'b0;
        #80;
        rst_n = 1'b1;
      end
    join
    check(error, $sformatf("transfer to %h cut by rst_n ended without PSLVERR", addr));
  endtask

  initial begin
    context_t     cfg;
    logic [255:0] entry;
    logic [31:0]  data;
    logic [31:0]  t0;
    logic         error;

    errors        = 0;
    beats_out     = 0;
    refusals      = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tid    = '0;
    s_axis_tdata  = '0;
    rst_n         = 1'b0;
    presetn       = 1'b0;
    #80;
    rst_n   = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    #100;

    // no control output unknown once the resets are over
    check(!$isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, pready, pslverr, prdata}),
          "a control output is unknown after reset");

    // plain registers
    expect_read(12'h000, 32'h444C_4250, 1'b0);
    expect_read(12'h003, 32'h444C_4250, 1'b0);
    expect_read(12'h004, 32'h0, 1'b0);
    u_apb.read(12'h008, t0, error);
    u_apb.read(12'h008, data, error);
    check(!error && data - t0 > 32'd20 && data - t0 < 32'd200, $sformatf("TIME went from %0d to %0d", t0, data));
    for (int i = 0; i < 8; i++) begin
      expect_read(12'h010 + 12'(4 * i), 32'h0, 1'b0);
    end
    for (int i = 0; i < 8; i++) begin
      expect_write(12'h010 + 12'(4 * i), 32'hA000_0000 + 32'(i * 17), 1'b0);
    end
    for (int i = 0; i < 8; i++) begin
      expect_read(12'h010 + 12'(4 * i), 32'hA000_0000 + 32'(i * 17), 1'b0);
    end
    expect_read(12'h030, 32'h0, 1'b0);

    // errors: unmapped, read-only
    expect_read(12'h00C, 32'h0, 1'b1);
    expect_read(12'h034, 32'h0, 1'b1);
    expect_read(12'h090, 32'h0, 1'b1);
    expect_read(12'h100, 32'h0, 1'b1);
    expect_read(12'hFFC, 32'h0, 1'b1);
    expect_write(12'h000, 32'h1, 1'b1);
    expect_write(12'h004, 32'h1, 1'b1);
    expect_write(12'h008, 32'h1, 1'b1);
    expect_write(12'h044, 32'h1, 1'b1);
    expect_write(12'h07C, 32'h1, 1'b1);
    expect_write(12'h200, 32'h1, 1'b1);
    expect_read(12'h088, 32'h0, 1'b0);

    // refused commands
    cfg = '{zc: 16, ncb: 1056, qm: 4, layers: 2, e0: 1024, split: 1, c: 2, cell_id: 3, d0: 32'h4000_0000, step: 10};
    command(0, 7, 1'b1);
    begin
      context_t bad [$];
      context_t one;
      one = cfg; one.qm = 3;              bad.push_back(one);
      one = cfg; one.qm = 0;              bad.push_back(one);
      one = cfg; one.layers = 0;          bad.push_back(one);
      one = cfg; one.layers = 5;          bad.push_back(one);
      one = cfg; one.zc = 1;              bad.push_back(one);
      one = cfg; one.zc = 17; one.ncb = 1056; bad.push_back(one);
      one = cfg; one.zc = 400; one.ncb = 1056; bad.push_back(one);
      one = cfg; one.ncb = 1057;          bad.push_back(one);
      one = cfg; one.ncb = 63;            bad.push_back(one);
      one = cfg; one.e0 = 0;              bad.push_back(one);
      one = cfg; one.e0 = 1020;           bad.push_back(one);
      one = cfg; one.e0 = 32776;          bad.push_back(one);
      one = cfg; one.e0 = 32768; one.split = 1; bad.push_back(one);
      one = cfg; one.c = 0; one.split = 0; bad.push_back(one);
      one = cfg; one.split = 3;           bad.push_back(one);
      foreach (bad[i]) begin
        stage_entry(make_entry(bad[i]));
        command(1, 9, 1'b1);
      end
      // k0 and filler live outside the bench's entry builder
      entry = make_entry(cfg);
      entry[K0_LSB +: K0_W] = 15'd1056;
      stage_entry(entry);
      command(1, 9, 1'b1);
      entry = make_entry(cfg);
      entry[FILLER_LSB +: FILLER_W] = 15'd300;
      entry[NCB_LSB +: NCB_W] = 15'd380;
      stage_entry(entry);
      command(1, 9, 1'b1);
      entry = make_entry(cfg);
      entry[FILLER_LSB +: FILLER_W] = 15'd260;
      stage_entry(entry);
      command(1, 9, 1'b1);
    end
    expect_armed(9, 1'b0);
    expect_read(12'h088, 32'(refusals), 1'b0);

    // accepted edge cases of the same rules
    begin
      context_t one;
      one = cfg; one.zc = 384; one.ncb = 25344; one.e0 = 32768; one.split = 2; one.qm = 8; one.layers = 4;
      stage_entry(make_entry(one));
      command(1, 10, 1'b0);
      one = cfg; one.zc = 240; one.ncb = 64; one.e0 = 24; one.qm = 6; one.layers = 4; one.split = 0;
      stage_entry(make_entry(one));
      command(1, 11, 1'b0);
      entry = make_entry(cfg);
      entry[FILLER_LSB +: FILLER_W] = 15'd256;
      entry[K0_LSB +: K0_W] = 15'd1055;
      stage_entry(entry);
      command(1, 12, 1'b0);
      expect_armed(10, 1'b1);
      expect_armed(11, 1'b1);
      expect_armed(12, 1'b1);
      command(3, 11, 1'b0);
      expect_armed(11, 1'b0);
    end

    // write, read back with the dynamic fields cleared
    stage_entry(make_entry(cfg));
    command(1, 5, 1'b0);
    expect_armed(5, 1'b1);
    expect_owned(5, 1'b0);
    stage_entry('0);
    command(2, 5, 1'b0);
    entry = make_entry(cfg);
    entry[255:184] = '0;
    for (int i = 0; i < 8; i++) begin
      expect_read(12'h010 + 12'(4 * i), entry[32*i +: 32], 1'b0);
    end

    // an owned context refuses write and disarm until its codeword ends
    send_codeblock(5, 5);
    wait (beats_out == 4);
    #100;
    expect_owned(5, 1'b1);
    stage_entry(make_entry(cfg));
    command(1, 5, 1'b1);
    command(3, 5, 1'b1);
    expect_armed(5, 1'b1);
    send_codeblock(5, 5);
    wait (beats_out == 9);
    #200;
    expect_owned(5, 1'b0);
    expect_armed(5, 1'b0);
    command(2, 5, 1'b0);
    expect_read(12'h024, (32'(2) << 24) | 32'(cfg.step), 1'b0);
    stage_entry(make_entry(cfg));
    command(1, 5, 1'b0);
    expect_read(12'h088, 32'(refusals), 1'b0);
    expect_write(12'h088, 32'hFFFF_FFFF, 1'b0);
    expect_read(12'h088, 32'h0, 1'b0);

    // a codeblock of a disarmed context is dropped
    command(3, 5, 1'b0);
    send_codeblock(5, 5);
    #200;
    expect_read(12'h080, 32'h1, 1'b0);
    expect_write(12'h080, 32'h0, 1'b0);
    expect_read(12'h080, 32'h0, 1'b0);
    check(beats_out == 9, "a dropped codeblock reached the mapper stream");

    // rst_n cuts a transfer at several depths, and every cut one fails
    for (int k = 0; k < 6; k++) begin
      cut_by_core_reset(12'h060, 1'b0, 0.7 * k);
      // the first access after the reset may fail; a later one works
      u_apb.read(12'h000, data, error);
      #100;
      expect_read(12'h000, 32'h444C_4250, 1'b0);
      expect_armed(10, 1'b0);
    end

    // transfers while the core is in reset fail and change nothing
    expect_write(12'h010, 32'h5555_0000, 1'b0);
    rst_n = 1'b0;
    #40;
    expect_write(12'h010, 32'h1234_5678, 1'b1);
    expect_read(12'h000, 32'h0, 1'b1);
    #40;
    rst_n = 1'b1;
    #60;
    expect_read(12'h010, 32'h0, 1'b0);

    // presetn alone in the middle of a long transfer
    for (int k = 0; k < 4; k++) begin
      expect_write(12'h014, 32'h0000_1111 * (k + 1), 1'b0);
      fork
        begin
          logic [31:0] unused;
          logic        unused_error;
          fork
            u_apb.transfer(1'b0, 12'h060, '0, unused, unused_error);
            begin
              #(15 + 3 * k);
              presetn = 1'b0;
            end
          join_any
          disable fork;
        end
      join
      #1;
      u_apb.abandon();
      #40;
      presetn = 1'b1;
      expect_read(12'h014, 32'h0000_1111 * (k + 1), 1'b0);
      expect_read(12'h000, 32'h444C_4250, 1'b0);
    end

    // both resets at their minimum lengths, then straight back to work
    presetn = 1'b0;
    rst_n   = 1'b0;
    #40;
    presetn = 1'b1;
    #40;
    rst_n = 1'b1;
    #100;
    expect_read(12'h000, 32'h444C_4250, 1'b0);
    expect_read(12'h088, 32'h0, 1'b0);

    // TIME across a carry into its upper half
    u_apb.read(12'h008, t0, error);
    #70000;
    u_apb.read(12'h008, data, error);
    check(!error && data - t0 > 32'd70000 && data - t0 < 32'd70200 && data > 32'd65536,
          $sformatf("TIME went from %0d to %0d over 70 us", t0, data));

    $display("%0d transfers, pclk half period %0.3f ns", u_apb.transfers, pclk_half);
    if (errors == 0) begin
      $display("PASS top_apb_tb");
    end else begin
      $error("FAIL top_apb_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
