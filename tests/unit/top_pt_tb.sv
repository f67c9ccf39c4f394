`timescale 1ns/1ps

module top_pt_tb;

  logic         clk = 1'b0;
  logic [511:0] pt_in;
  logic [511:0] pt_out;
  logic [511:0] sent [$];
  int           latency;
  int           checked;
  int           errors;

  always #0.5 clk = ~clk;

  dlbp_top u_dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tid    ('0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tid    (),
    .m_axis_tuser  (),
    .m_axis_tready (1'b1),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .pclk          (1'b0),
    .presetn       (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // the bus has no reset: core reset is held through the whole run
  initial begin
    latency = 2;
    if ($value$plusargs("latency=%d", latency)) begin
      $display("expecting latency %0d", latency);
    end
    checked = 0;
    errors  = 0;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      for (int w = 0; w < 16; w++) begin
        pt_in[32*w +: 32] = $urandom;
      end
      sent.push_back(pt_in);
      if (sent.size() > latency) begin
        if (pt_out !== sent[0]) begin
          errors++;
          if (errors < 5) begin
            $error("cycle %0d: pt_out differs from pt_in of %0d cycles before", cycle, latency);
          end
        end
        checked++;
        void'(sent.pop_front());
      end
    end
    if (errors == 0 && checked > 1900) begin
      $display("PASS top_pt_tb: %0d cycles checked at latency %0d", checked, latency);
    end else begin
      $error("FAIL top_pt_tb: %0d errors in %0d cycles", errors, checked);
    end
    $finish;
  end

endmodule
