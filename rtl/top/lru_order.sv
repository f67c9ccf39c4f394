module lru_order #(
  parameter int ENTRIES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               touch,
  input  logic [3:0]         touch_slot,
  input  logic [ENTRIES-1:0] eligible,
  output logic               victim_any,
  output logic [3:0]         victim_slot
);

  // used_first[i][j], kept for i < j only, is set when entry i was used before
  // entry j; the other half of the order is its complement
  logic [ENTRIES-1:0] used_first [ENTRIES];
  logic [ENTRIES-1:0] older  [ENTRIES];
  logic [ENTRIES-1:0] oldest;

  logic order_clk;

  clock_gate u_cg (
    .clk       (clk),
    .enable    (!rst_n || touch),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        used_first[i] <= '0;
        for (int j = i + 1; j < ENTRIES; j++) begin
          used_first[i][j] <= 1'b1;
        end
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (i == int'(touch_slot)) begin
            used_first[i][j] <= 1'b0;
          end else if (j == int'(touch_slot)) begin
            used_first[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = used_first[i][j];
        end else if (i > j) begin
          older[i][j] = !used_first[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // an eligible entry older than every other eligible entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = eligible[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && eligible[j] && !older[i][j]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    victim_any  = |oldest;
    victim_slot = '0;
    for (int i = ENTRIES-1; i >= 0; i--) begin
      if (oldest[i]) begin
        victim_slot = 4'(i);
      end
    end
  end

endmodule
