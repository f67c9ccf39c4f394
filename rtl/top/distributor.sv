module distributor (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            beat_valid,
  input  logic [255:0]    beat_data,
  input  logic            beat_last,
  output logic            beat_pop,

  input  logic            decision_valid,
  input  logic            decision_drop,
  input  logic [1:0]      decision_lane,
  input  logic [3:0]      decision_slot,
  input  logic [7:0]      decision_ctx,
  output logic            decision_take,

  output logic [3:0]      cbw_valid,
  input  logic [3:0]      cbw_ready,
  output logic [1:0][255:0] cbw_data,
  output logic [1:0]      cbw_last,
  output logic [1:0][3:0] cbw_slot,
  output logic [1:0][7:0] cbw_ctx
);

  logic       next_valid;
  logic       next_drop;
  logic [1:0] next_lane;
  logic [3:0] next_slot;
  logic [7:0] next_ctx;
  logic       route_active;
  logic [1:0] route_lane;
  logic [3:0] route_slot;
  logic [7:0] route_ctx;
  logic       route_drop;
  logic       route_end;
  logic       route_load;
  logic       route_direct;
  logic [1:0] pair_free;
  logic [1:0] pair_go;
  logic [1:0] pair_load;

  // the scheduler's decision waits in its own register, so taking it never
  // depends on the lanes' ready, which arrives from across the die; with no
  // codeblock being sent it goes straight to the route
  assign decision_take = decision_valid && !next_valid;
  assign route_direct  = decision_take && !route_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_drop  <= 1'b0;
      next_lane  <= '0;
      next_slot  <= '0;
      next_ctx   <= '0;
    end else if (decision_take && !route_direct) begin
      next_valid <= 1'b1;
      next_drop  <= decision_drop;
      next_lane  <= decision_lane;
      next_slot  <= decision_slot;
      next_ctx   <= decision_ctx;
    end else if (route_load) begin
      next_valid <= 1'b0;
    end
  end

  // a pair's beat register is free once neither of its lanes holds a beat
  // that stays there in this cycle
  for (genvar p = 0; p < 2; p++) begin : g_free
    assign pair_free[p] = !(cbw_valid[2*p] && !cbw_ready[2*p]) && !(cbw_valid[2*p+1] && !cbw_ready[2*p+1]);
    assign pair_go[p]   = route_active && !route_drop && beat_valid && (route_lane[1] == 1'(p));
    assign pair_load[p] = pair_go[p] && pair_free[p];
  end

  assign beat_pop   = route_active && beat_valid && (route_drop || pair_free[route_lane[1]]);
  assign route_end  = beat_pop && beat_last;
  assign route_load = next_valid && (!route_active || route_end);

  // route of the codeblock being sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_active <= 1'b0;
      route_drop   <= 1'b0;
      route_lane   <= '0;
      route_slot   <= '0;
      route_ctx    <= '0;
    end else if (route_direct) begin
      route_active <= 1'b1;
      route_drop   <= decision_drop;
      route_lane   <= decision_lane;
      route_slot   <= decision_slot;
      route_ctx    <= decision_ctx;
    end else if (route_load) begin
      route_active <= 1'b1;
      route_drop   <= next_drop;
      route_lane   <= next_lane;
      route_slot   <= next_slot;
      route_ctx    <= next_ctx;
    end else if (route_end) begin
      route_active <= 1'b0;
    end
  end

  // beat registers, one for each pair of lanes and placed beside it; the
  // beat leaves the input slice in the cycle that it is loaded here, so the
  // long wires run between registers
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic         pair_clk;
    logic [255:0] data_q;
    logic         last_q;
    logic [3:0]   slot_q;
    logic [7:0]   ctx_q;

    clock_gate u_cg_data (
      .clk       (clk),
      .enable    (pair_load[p]),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      data_q <= beat_data;
      last_q <= beat_last;
      slot_q <= route_slot;
      ctx_q  <= route_ctx;
    end

    assign cbw_data[p] = data_q;
    assign cbw_last[p] = last_q;
    assign cbw_slot[p] = slot_q;
    assign cbw_ctx[p]  = ctx_q;

    for (genvar s = 0; s < 2; s++) begin : g_lane
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cbw_valid[2*p+s] <= 1'b0;
        end else if (pair_load[p]) begin
          cbw_valid[2*p+s] <= (route_lane[0] == 1'(s));
        end else begin
          cbw_valid[2*p+s] <= cbw_valid[2*p+s] && !cbw_ready[2*p+s];
        end
      end
    end
  end

endmodule
