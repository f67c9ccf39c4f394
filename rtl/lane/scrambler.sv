module scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // column-ordered words from the reader
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        word_penult,
  input  logic [3:0]  word_slot,
  input  logic        word_first_cb,
  input  logic [6:0]  word_bits,

  // codeblock queue
  input  logic [30:0] head_cinit,
  output logic        queue_pop,

  // saved state in the context cache
  output logic [3:0]  scr_slot,
  input  logic [30:0] scr_x1,
  input  logic [30:0] scr_x2,
  output logic        scr_save_valid,
  output logic [3:0]  scr_save_slot,
  output logic [30:0] scr_save_x1,
  output logic [30:0] scr_save_x2,

  output logic        scrambled_valid,
  output logic [63:0] scrambled_data,
  output logic        scrambled_last
);

  // taps of x(n + 31) on x(n), x(n + 1), x(n + 2), x(n + 3), 3GPP TS 38.211 section 5.2.1
  localparam logic [3:0] X1_TAPS = 4'b1001;
  localparam logic [3:0] X2_TAPS = 4'b1111;
  localparam int         NC      = 1600;
  localparam int         SPAN    = 159;

  // row k: which bits of the window x(n..n+30) sum to x(n + k)
  function automatic logic [SPAN-1:0][30:0] sequence_rows(input logic [3:0] taps);
    logic [SPAN-1:0][30:0] rows;
    for (int k = 0; k < SPAN; k++) begin
      if (k < 31) begin
        rows[k] = 31'(1) << k;
      end else begin
        rows[k] = '0;
        for (int t = 0; t < 4; t++) begin
          if (taps[t]) begin
            rows[k] = rows[k] ^ rows[k - 31 + t];
          end
        end
      end
    end
    return rows;
  endfunction

  // the window advanced by a fixed number of steps, as rows over the start window
  function automatic logic [30:0][30:0] advance_rows(input logic [3:0] taps, input int steps);
    logic [30:0][30:0] window;
    logic [30:0]       feedback;
    for (int k = 0; k < 31; k++) begin
      window[k] = 31'(1) << k;
    end
    for (int s = 0; s < steps; s++) begin
      feedback = '0;
      for (int t = 0; t < 4; t++) begin
        if (taps[t]) begin
          feedback = feedback ^ window[t];
        end
      end
      for (int k = 0; k < 30; k++) begin
        window[k] = window[k + 1];
      end
      window[30] = feedback;
    end
    return window;
  endfunction

  function automatic logic [30:0] first_column(input logic [30:0][30:0] rows);
    logic [30:0] column;
    for (int k = 0; k < 31; k++) begin
      column[k] = rows[k][0];
    end
    return column;
  endfunction

  localparam logic [SPAN-1:0][30:0] X1_ROWS   = sequence_rows(X1_TAPS);
  localparam logic [SPAN-1:0][30:0] X2_ROWS   = sequence_rows(X2_TAPS);
  localparam logic [30:0][30:0]     X2_START  = advance_rows(X2_TAPS, NC);
  localparam logic [30:0]           X1_INITIAL = first_column(advance_rows(X1_TAPS, NC));

  // first codeblock of a codeword: x2 = c_init advanced by Nc
  logic [30:0] initial_x2;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 31; k++) begin
      initial_x2[k] <= ^(head_cinit & X2_START[k]);
    end
  end

  // word being scrambled
  logic        held_valid;
  logic [63:0] held_data;
  logic        held_first;
  logic        held_last;
  logic        held_penult;
  logic [3:0]  held_slot;
  logic [6:0]  held_bits;
  logic [2:0]  held_bytes_x1;
  logic [2:0]  held_bytes_x2;
  logic [2:0]  held_fine;
  logic [5:0]  word_shift;
  logic        held_clk;

  // The saved state lies bits - 1 steps into the window of the last word. The
  // shift is split into whole bytes, taken when the end window is loaded, and
  // the rest, taken at the save; each byte shift has its own copy of the amount
  // to keep the fan-out low.
  assign word_shift = 6'(word_bits - 7'd1);

  clock_gate u_held_gate (
    .clk      (clk),
    .enable   (word_valid),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data     <= word_data;
    held_first    <= word_first;
    held_last     <= word_last;
    held_penult   <= word_penult;
    held_slot     <= word_slot;
    held_bits     <= word_bits;
    held_bytes_x1 <= word_shift[5:3];
    held_bytes_x2 <= word_shift[5:3];
    held_fine     <= word_shift[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= word_valid;
    end
  end

  // state for the held word and its expansion
  logic [30:0]     x1;
  logic [30:0]     x2;
  logic [SPAN-1:0] x1_sequence;
  logic [SPAN-1:0] x2_sequence;

  always_comb begin
    for (int k = 0; k < SPAN; k++) begin
      x1_sequence[k] = ^(x1 & X1_ROWS[k]);
      x2_sequence[k] = ^(x2 & X2_ROWS[k]);
    end
  end

  // state after the codeblock's last valid bit, from the word before the last
  logic [93:0] end_window_x1;
  logic [93:0] end_window_x2;
  logic [37:0] end_x1;
  logic [37:0] end_x2;
  logic [2:0]  end_fine_x1;
  logic [2:0]  end_fine_x2;
  logic [3:0]  end_slot;
  logic        end_single;
  logic        end_load;
  logic        end_clk;

  assign end_load      = held_valid && (held_penult || (held_first && held_last));
  assign end_window_x1 = held_penult ? x1_sequence[158:65] : x1_sequence[94:1];
  assign end_window_x2 = held_penult ? x2_sequence[158:65] : x2_sequence[94:1];

  clock_gate u_end_gate (
    .clk      (clk),
    .enable   (end_load),
    .scan_en  (scan_en),
    .gated_clk(end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_x1      <= 38'(end_window_x1 >> {held_bytes_x1, 3'd0});
    end_x2      <= 38'(end_window_x2 >> {held_bytes_x2, 3'd0});
    end_fine_x1 <= held_fine;
    end_fine_x2 <= held_fine;
    end_slot    <= held_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_single <= 1'b0;
    end else begin
      end_single <= held_valid && held_first && held_last;
    end
  end

  assign scr_save_valid = end_single || (held_valid && held_last && !held_first);
  assign scr_save_slot  = end_slot;
  assign scr_save_x1    = 31'(end_x1 >> end_fine_x1);
  assign scr_save_x2    = 31'(end_x2 >> end_fine_x2);

  // start of the next codeblock: the only bypass takes a save of the same slot in this cycle
  logic start;
  logic bypass;

  assign scr_slot  = word_slot;
  assign queue_pop = word_valid && word_first;
  assign start     = word_valid && word_first;
  assign bypass    = scr_save_valid && scr_save_slot == word_slot;

  logic state_clk;

  clock_gate u_state_gate (
    .clk      (clk),
    .enable   (start || held_valid),
    .scan_en  (scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (start) begin
      if (word_first_cb) begin
        x1 <= X1_INITIAL;
        x2 <= initial_x2;
      end else if (bypass) begin
        x1 <= scr_save_x1;
        x2 <= scr_save_x2;
      end else begin
        x1 <= scr_x1;
        x2 <= scr_x2;
      end
    end else if (held_valid) begin
      x1 <= x1_sequence[94:64];
      x2 <= x2_sequence[94:64];
    end
  end

  // scramble, bits above the last valid one are zero
  logic [63:0] valid_mask;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      valid_mask[b] = !held_last || 7'(b) < held_bits;
    end
  end

  assign scrambled_valid = held_valid;
  assign scrambled_data  = (held_data ^ x1_sequence[63:0] ^ x2_sequence[63:0]) & valid_mask;
  assign scrambled_last  = held_last;

endmodule
