module rf_128x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // pin registers
  logic        write_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic [6:0]  raddr_q;
  logic [63:0] macro_out;

  always_ff @(posedge clk) begin
    write_q <= write;
    waddr_q <= waddr;
    wdata_q <= wdata;
    read_q  <= read;
    raddr_q <= raddr;
  end

  // whole words only, so every mask bit is set
  fakeregfile_128x64 u_macro (
    .wclk     (clk),
    .wen_in   (write_q),
    .waddr_in (waddr_q),
    .wdata_in (wdata_q),
    .wmask_in ({64{1'b1}}),
    .rclk     (clk),
    .ren_in   (read_q),
    .raddr_in (raddr_q),
    .rdata_out(macro_out)
  );

  // read register
  always_ff @(posedge clk) begin
    rdata <= macro_out;
  end

endmodule
