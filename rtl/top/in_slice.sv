module in_slice #(
  parameter int DEPTH     = 4,
  parameter int REQ_DEPTH = 4
) (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         lanes_up,
  input  logic         scan_en,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tid,
  output logic         s_axis_tready,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_last,
  input  logic         beat_pop,

  output logic         req_valid,
  output logic [7:0]   req_ctx,
  input  logic         req_pop,

  output logic [REQ_DEPTH:0]      waiting_valid,
  output logic [REQ_DEPTH:0][7:0] waiting_ctx
);

  localparam int PW  = $clog2(DEPTH);
  localparam int RPW = $clog2(REQ_DEPTH);

  logic [255:0]   entry_data [DEPTH];
  logic           entry_last [DEPTH];
  logic [PW-1:0]  wr_ptr;
  logic [PW-1:0]  rd_ptr;
  logic [PW:0]    count;
  logic [7:0]     req_entry [REQ_DEPTH];
  logic [RPW:0]   req_count;
  logic [255:0]   pin_data;
  logic           pin_last;
  logic [7:0]     pin_id;
  logic           pin_valid;
  logic           pin_first;
  logic           expect_first;
  logic           accept;
  logic           accept_first;
  logic           push;
  logic           req_push;
  logic [PW:0]    count_next;
  logic [RPW:0]   req_count_next;

  assign accept       = s_axis_tvalid & s_axis_tready;
  assign accept_first = accept & expect_first;

  // pin registers, loaded in every cycle so that the valid input reaches no
  // enable; the beat is queued one cycle after it was taken
  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
    pin_last <= s_axis_tlast;
    pin_id   <= s_axis_tid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid    <= 1'b0;
      pin_first    <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      pin_valid <= accept;
      pin_first <= accept_first;
      if (accept) begin
        expect_first <= s_axis_tlast;
      end
    end
  end

  assign push     = pin_valid;
  assign req_push = pin_first;

  // beat entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic         entry_load;
    logic [255:0] data_q;
    logic         last_q;

    assign entry_load = push & (wr_ptr == PW'(i));

    clock_gate u_cg (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= pin_data;
      last_q <= pin_last;
    end

    assign entry_data[i] = data_q;
    assign entry_last[i] = last_q;
  end

  // request entries, one per codeblock; they move towards entry 0, so the
  // scheduler's lookup starts from a flop
  always_ff @(posedge clk) begin
    for (int i = 0; i < REQ_DEPTH; i++) begin
      if (req_push && (RPW+1)'(i) == req_count - (RPW+1)'(req_pop)) begin
        req_entry[i] <= pin_id;
      end else if (req_pop && i < REQ_DEPTH - 1) begin
        req_entry[i] <= req_entry[i+1];
      end
    end
  end

  // pointers
  assign count_next     = count + (PW+1)'(push) - (PW+1)'(beat_pop);
  assign req_count_next = req_count + (RPW+1)'(req_push) - (RPW+1)'(req_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      count     <= '0;
      req_count <= '0;
    end else begin
      count     <= count_next;
      req_count <= req_count_next;
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (beat_pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
    end
  end

  // ready for the next cycle counts the beats in the pin registers and taken
  // in this cycle but not this cycle's pops, so neither the lanes' ready nor
  // the scheduler reaches this flop; at full rate the queue and the pin
  // registers settle two entries deep
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n || !lanes_up) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (count + (PW+1)'(push) + (PW+1)'(accept) < (PW+1)'(DEPTH))
                    && (req_count + (RPW+1)'(req_push) + (RPW+1)'(accept_first) < (RPW+1)'(REQ_DEPTH));
    end
  end

  assign beat_valid = (count != '0);
  assign beat_data  = entry_data[rd_ptr];
  assign beat_last  = entry_last[rd_ptr];
  assign req_valid  = (req_count != '0);
  assign req_ctx    = req_entry[0];

  // every codeblock taken and not yet placed, the one in the pin registers
  // last, for the scheduler's ownership
  always_comb begin
    for (int i = 0; i < REQ_DEPTH; i++) begin
      waiting_valid[i] = (RPW+1)'(i) < req_count;
      waiting_ctx[i]   = req_entry[i];
    end
    waiting_valid[REQ_DEPTH] = pin_first;
    waiting_ctx[REQ_DEPTH]   = pin_id;
  end

endmodule
