module top_apb_master (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int transfers;

  initial begin
    psel      = 1'b0;
    penable   = 1'b0;
    pwrite    = 1'b0;
    paddr     = '0;
    pwdata    = '0;
    transfers = 0;
  end

  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(negedge pclk);
    while (!pready) begin
      @(negedge pclk);
    end
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    transfers++;
  endtask

  // leave a transfer that will not complete
  task automatic abandon();
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output logic error);
    logic [31:0] unused;
    transfer(1'b1, addr, wdata, unused, error);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output logic error);
    transfer(1'b0, addr, '0, rdata, error);
  endtask

endmodule
