module sram_256x128 (
  input  logic         clk,
  input  logic         req,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // pin registers
  logic         req_q;
  logic         write_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic [127:0] macro_out;

  always_ff @(posedge clk) begin
    req_q   <= req;
    write_q <= req & write;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (req_q),
    .we_in  (write_q),
    .addr_in(addr_q),
    .wd_in  (wdata_q),
    .rd_out (macro_out)
  );

  // read register
  always_ff @(posedge clk) begin
    rdata <= macro_out;
  end

endmodule
