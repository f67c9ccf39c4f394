module checks_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  // Assertions start once a reset of at least four cycles has acted. Shorter
  // low pulses come only from the random start state of the reset flops ahead
  // of a lane, behind which the top is not reset yet. The start values serve
  // the checks alone, and synthesis drops them with the unread flops.
  logic [2:0] reset_low  = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_low <= '0;
    end else if (reset_low != 3'd4) begin
      reset_low <= reset_low + 3'd1;
    end
    if (reset_low == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  assign enable = reset_seen;

endmodule
