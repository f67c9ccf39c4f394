`timescale 1ns/1ps

module top_counter_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        clear;
  logic        event_in;
  logic [31:0] count;
  logic [31:0] expected;
  int          errors;

  always #0.5 clk = ~clk;

  event_counter u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .clear    (clear),
    .event_in (event_in),
    .count    (count)
  );

  // the counter is preset through its flops, so that both carries and the
  // saturation are reached in a short run
  task automatic preset(input logic [31:0] value);
    @(negedge clk);
    clear    = 1'b0;
    event_in = 1'b0;
    @(negedge clk);
    u_dut.count      = value;
    u_dut.lower_full = (value[15:0] == 16'hFFFF);
    u_dut.upper_full = (value[31:16] == 16'hFFFF);
    expected = value;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      event_in = ($urandom_range(3) != 0);
      clear    = ($urandom_range(40) == 0);
      @(posedge clk);
      if (clear) begin
        expected = 32'(event_in);
      end else if (event_in && expected != '1) begin
        expected = expected + 1'b1;
      end
      #0.1;
      if (count !== expected) begin
        errors++;
        if (errors < 5) begin
          $error("count %h, expected %h", count, expected);
        end
      end
    end
  endtask

  initial begin
    errors   = 0;
    clear    = 1'b0;
    event_in = 1'b0;
    rst_n    = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n    = 1'b1;
    expected = '0;
    run(200);
    preset(32'h0000_FFF0);
    run(100);
    preset(32'h1234_FFFD);
    run(50);
    preset(32'hFFFF_FF80);
    run(400);
    preset(32'hFFFF_FFFE);
    run(100);
    if (errors == 0) begin
      $display("PASS top_counter_tb");
    end else begin
      $error("FAIL top_counter_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
