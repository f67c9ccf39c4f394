module core_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       port_rst_n,
  output logic       north_rst_n,
  output logic       east_rst_n,
  output logic       south_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       lanes_up
);

  // the port handshake flops clear from the synchronizer output, one cycle
  // before the rest of the core, so no beat is taken or offered while the
  // logic behind the port is in reset
  sync_bit u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (port_rst_n)
  );

  // one copy for each strip of the top and one for each lane keeps the
  // fan-out local; each lane registers its pin once more, which lanes_up
  // follows so that the encoder stream opens only after the lanes have left
  // reset
  always_ff @(posedge clk) begin
    north_rst_n <= port_rst_n;
    east_rst_n  <= port_rst_n;
    south_rst_n <= port_rst_n;
    lane_rst_n  <= {4{port_rst_n}};
    lanes_up    <= north_rst_n;
  end

endmodule
