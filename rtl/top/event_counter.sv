module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        event_in,
  output logic [31:0] count
);

  // the upper half steps on a flag kept one event ahead, so no carry runs
  // through all 32 bits in one cycle; a clear and an event together leave 1
  logic lower_full;
  logic upper_full;
  logic saturated;
  logic step;
  logic count_clk;

  assign saturated = lower_full && upper_full;
  assign step      = event_in && !saturated;

  clock_gate u_cg (
    .clk       (clk),
    .enable    (!rst_n || clear || step),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count      <= '0;
      lower_full <= 1'b0;
      upper_full <= 1'b0;
    end else if (clear) begin
      count      <= 32'(event_in);
      lower_full <= 1'b0;
      upper_full <= 1'b0;
    end else begin
      count[15:0]  <= count[15:0] + 1'b1;
      count[31:16] <= count[31:16] + 16'(lower_full);
      lower_full   <= (count[15:0] == 16'hFFFE);
      if (lower_full) begin
        upper_full <= (count[31:16] == 16'hFFFE);
      end
    end
  end

endmodule
