module cb_writer
  import dlbp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // codeblock beats
  input  logic               cbw_valid,
  output logic               cbw_ready,
  input  logic [BEAT_W-1:0]  cbw_data,
  input  logic               cbw_last,
  input  logic [3:0]         cbw_slot,
  input  logic [CTX_W-1:0]   cbw_ctx,

  // buffer port, taken only when the reader leaves it free
  input  logic               read_now,
  input  logic               read_next,
  output logic               write_req,
  output logic [7:0]         write_addr,
  output logic [BEAT_W-1:0]  write_data,

  // buffer slot state
  output logic [1:0]         loaded,
  output logic [1:0]         busy,
  output logic [3:0]         info_slot  [2],
  output logic [CTX_W-1:0]   info_ctx   [2],
  output logic [7:0]         info_beats [2],
  input  logic               release_valid,
  input  logic               release_buffer
);

  // port register, one beat
  logic               accept;
  logic               beat_valid;
  logic               beat_last;
  logic [3:0]         beat_slot;
  logic [CTX_W-1:0]   beat_ctx;
  logic [BEAT_W-1:0]  beat_data;
  logic               beat_clk;

  assign accept = cbw_valid && cbw_ready;

  clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= cbw_data;
    beat_last <= cbw_last;
    beat_slot <= cbw_slot;
    beat_ctx  <= cbw_ctx;
  end

  // The beat leaves the register once the port is free and its slot holds no
  // loaded codeblock. Beats beyond 128 leave without a write.
  logic        drain;
  logic        fill_buffer;
  logic [7:0]  fill_index;

  assign drain = beat_valid && !read_now && !loaded[fill_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      fill_buffer <= 1'b0;
      fill_index  <= '0;
    end else begin
      beat_valid <= accept || (beat_valid && !drain);
      if (drain) begin
        if (beat_last) begin
          fill_buffer <= !fill_buffer;
          fill_index  <= '0;
        end else if (fill_index != 8'hFF) begin
          fill_index <= fill_index + 8'd1;
        end
      end
    end
  end

  assign write_req  = drain && !fill_index[7];
  assign write_addr = {fill_buffer, fill_index[6:0]};
  assign write_data = beat_data;

  // codeblock records, one per buffer slot
  for (genvar b = 0; b < 2; b++) begin : g_info
    logic [3:0]       slot_q;
    logic [CTX_W-1:0] ctx_q;
    logic [7:0]       beats_q;

    always_ff @(posedge clk) begin
      if (drain && fill_buffer == 1'(b)) begin
        if (fill_index == 8'd0) begin
          slot_q <= beat_slot;
          ctx_q  <= beat_ctx;
        end
        if (beat_last) begin
          beats_q <= (fill_index == 8'hFF) ? 8'hFF : fill_index + 8'd1;
        end
      end
    end

    assign info_slot[b]  = slot_q;
    assign info_ctx[b]   = ctx_q;
    assign info_beats[b] = beats_q;
  end

  // a slot is busy from its first beat until the reader releases it, and
  // loaded once its last beat has left the register
  logic [1:0] loaded_next;
  logic [1:0] busy_next;
  logic       fill_buffer_next;

  always_comb begin
    loaded_next = loaded;
    busy_next   = busy;
    if (release_valid) begin
      loaded_next[release_buffer] = 1'b0;
      busy_next[release_buffer]   = 1'b0;
    end
    if (drain) begin
      busy_next[fill_buffer] = 1'b1;
      if (beat_last) begin
        loaded_next[fill_buffer] = 1'b1;
      end
    end
  end

  assign fill_buffer_next = (drain && beat_last) ? !fill_buffer : fill_buffer;

  // Ready promises that the beat held in that cycle leaves the register,
  // because the reader leaves the port free and the slot of that beat is
  // writable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded    <= '0;
      busy      <= '0;
      cbw_ready <= 1'b0;
    end else begin
      loaded    <= loaded_next;
      busy      <= busy_next;
      cbw_ready <= !read_next && !loaded_next[fill_buffer_next];
    end
  end

  // checks wait for a full reset
  logic reset_seen;

  checks_enable u_checks_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_release_loaded: assert (!(release_valid && !loaded[release_buffer]));
      a_no_overrun: assert (!(accept && beat_valid && !drain));
    end
  end

endmodule
