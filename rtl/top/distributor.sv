module distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  output logic         beat_pop,

  input  logic         decision_valid,
  input  logic         decision_drop,
  input  logic [1:0]   decision_lane,
  input  logic [3:0]   decision_slot,
  input  logic [7:0]   decision_ctx,
  output logic         decision_take,

  output logic [3:0]   cbw_valid,
  input  logic [3:0]   cbw_ready,
  output logic [255:0] cbw_data,
  output logic         cbw_last,
  output logic [3:0]   cbw_slot,
  output logic [7:0]   cbw_ctx
);

  logic       route_active;
  logic [1:0] route_lane;
  logic [3:0] route_slot;
  logic [7:0] route_ctx;
  logic       route_drop;
  logic       route_end;
  logic       out_taken;
  logic       out_free;
  logic       out_load;
  logic       data_clk;

  // the lane takes a beat when valid and ready, so its registered ready
  // feeds only the hold and load enables here
  assign out_taken = |(cbw_valid & cbw_ready);
  assign out_free  = !(|cbw_valid) || out_taken;

  assign out_load      = route_active && !route_drop && beat_valid && out_free;
  assign beat_pop      = route_active && beat_valid && (route_drop || out_free);
  assign route_end     = beat_pop && beat_last;
  assign decision_take = decision_valid && (!route_active || route_end);

  // route of the codeblock being sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_active  <= 1'b0;
      route_drop    <= 1'b0;
      route_lane    <= '0;
      route_slot    <= '0;
      route_ctx     <= '0;
    end else begin
      if (decision_take) begin
        route_active  <= 1'b1;
        route_drop    <= decision_drop;
        route_lane    <= decision_lane;
        route_slot    <= decision_slot;
        route_ctx     <= decision_ctx;
      end else if (route_end) begin
        route_active <= 1'b0;
      end
    end
  end

  // lane beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cbw_valid <= '0;
      cbw_last  <= 1'b0;
      cbw_slot  <= '0;
      cbw_ctx   <= '0;
    end else if (out_load) begin
      cbw_valid <= 4'b0001 << route_lane;
      cbw_last  <= beat_last;
      cbw_slot  <= route_slot;
      cbw_ctx   <= route_ctx;
    end else begin
      cbw_valid <= cbw_valid & ~cbw_ready;
    end
  end

  clock_gate u_cg_data (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cbw_data <= beat_data;
  end

endmodule
