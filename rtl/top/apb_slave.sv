module apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_rst_n,
  output logic        xfer_req,
  input  logic        xfer_ack,
  output logic        xfer_write,
  output logic [9:0]  xfer_word,
  output logic [31:0] xfer_wdata,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_error
);

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_WAIT_ACK,
    ST_WAIT_LOW
  } state_t;

  logic   prst_n;
  logic   ack_s;
  logic   core_up_s;
  logic   access;
  logic   setup_up;
  state_t state;

  sync_bit u_sync_reset (
    .clk (pclk),
    .d   (presetn),
    .q   (prst_n)
  );

  sync_bit u_sync_ack (
    .clk (pclk),
    .d   (xfer_ack),
    .q   (ack_s)
  );

  sync_bit u_sync_core (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_up_s)
  );

  assign access = apb_psel && apb_penable && !apb_pready;

  // the core's state counts as seen in the setup phase, so a transfer that
  // starts in the first cycle after the core leaves reset still fails; the
  // flag has no reset because a setup phase may fall in the APB reset itself
  always_ff @(posedge pclk) begin
    if (apb_psel && !apb_penable) begin
      setup_up <= core_up_s;
    end
  end

  // the request and the held address, data and direction cross to the core;
  // the core answers with its own flops, stable while the acknowledge is high
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      state       <= ST_WAIT_LOW;
      xfer_req    <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (access) begin
            if (!core_up_s || !setup_up) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              xfer_req <= 1'b1;
              state    <= ST_WAIT_ACK;
            end
          end
        end
        ST_WAIT_ACK: begin
          if (!core_up_s) begin
            xfer_req    <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= ST_WAIT_LOW;
          end else if (ack_s) begin
            xfer_req    <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= xfer_error;
            state       <= ST_WAIT_LOW;
          end
        end
        default: begin
          if (!ack_s) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // transfer registers, loaded only while the request is low
  logic xfer_clk;

  clock_gate u_cg_xfer (
    .clk       (pclk),
    .enable    (state == ST_IDLE && access),
    .scan_en   (scan_en),
    .gated_clk (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_write <= apb_pwrite;
    xfer_word  <= apb_paddr;
    xfer_wdata <= apb_pwdata;
  end

  // read data only with the ready of a read that completes without error
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_prdata <= '0;
    end else if (state == ST_WAIT_ACK && ack_s && core_up_s && !xfer_write && !xfer_error) begin
      apb_prdata <= xfer_rdata;
    end else begin
      apb_prdata <= '0;
    end
  end

endmodule
