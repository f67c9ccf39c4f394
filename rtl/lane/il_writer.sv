module il_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             sel_valid,
  output logic             sel_ready,
  input  logic [63:0]      sel_data,
  input  logic             sel_last,
  input  logic             sel_start,
  input  logic [15:0]      sel_e,
  input  logic [3:0]       sel_qm,

  // codeblock queue
  input  logic             queue_full,
  input  logic [2:0]       queue_tail,
  output logic             queue_push,

  // ring allocation
  output logic             ring_write,
  output logic [2:0]       ring_index,
  output logic [6:0]       ring_base,
  output logic [8:0]       ring_groups_m1,
  output logic [6:0]       ring_group_rows,
  output logic [6:0]       ring_last_columns,
  output logic [7:0]       ring_footprint,
  output logic [2:0]       alloc_next,
  input  logic             ring_free,
  input  logic [7:0]       ring_free_words,

  // progress seen by the reader
  output logic [7:0]       written,
  output logic             written_now,
  output logic [2:0]       written_index,
  output logic             write_active,
  output logic [2:0]       write_index,
  output logic [9:0]       write_last_row_words,

  output logic [7:0]       bank_write,
  output logic [7:0][6:0]  bank_waddr,
  output logic [7:0][63:0] bank_wdata
);

  localparam int RING_WORDS = 128;
  localparam int RING_CODEBLOCKS = 3;

  logic advance;

  // input fifo, two words
  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        start;
    logic [15:0] e;
    logic [3:0]  qm;
    logic [2:0]  index;
  } fifo_entry_t;

  fifo_entry_t fifo_in;
  fifo_entry_t fifo_head;
  fifo_entry_t fifo_tail;
  logic [1:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  assign sel_ready  = !fifo_count[1] && !queue_full;
  assign fifo_push  = sel_valid && sel_ready;
  assign fifo_pop   = advance && fifo_count != 2'd0;
  assign queue_push = fifo_push && sel_start;

  assign fifo_in.data  = sel_data;
  assign fifo_in.last  = sel_last;
  assign fifo_in.start = sel_start;
  assign fifo_in.e     = sel_e;
  assign fifo_in.qm    = sel_qm;
  assign fifo_in.index = queue_tail;

  // the oldest word always sits in fifo_head, so stage 1 reads it without a multiplexer
  assign head_load = fifo_pop ? fifo_count == 2'd2 || fifo_push : fifo_push && fifo_count == 2'd0;
  assign tail_load = fifo_push && (fifo_pop ? fifo_count == 2'd2 : fifo_count == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
    end
  end

  clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  clock_gate u_tail_gate (
    .clk      (clk),
    .enable   (tail_load),
    .scan_en  (scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    fifo_head <= fifo_count == 2'd2 ? fifo_tail : fifo_in;
  end

  always_ff @(posedge tail_clk) begin
    fifo_tail <= fifo_in;
  end

  // stage 1: E - 1 and the first half of E / 6
  logic        s1_valid;
  logic [63:0] s1_data;
  logic        s1_last;
  logic        s1_start;
  logic [2:0]  s1_index;
  logic [3:0]  s1_qm;
  logic [15:0] s1_e_m1;
  logic [13:0] s1_sixth;
  logic [15:0] head_e;
  logic [13:0] head_half;
  logic        s1_clk;

  assign head_e    = fifo_head.e;
  assign head_half = head_e[14:1];

  clock_gate u_s1_gate (
    .clk      (clk),
    .enable   (fifo_pop),
    .scan_en  (scan_en),
    .gated_clk(s1_clk)
  );

  // E / 6 = (E / 2) * (-1/3) mod 2^14 = -(E / 2) * 0x5555, split as 0x55 * 0x101
  always_ff @(posedge s1_clk) begin
    s1_data  <= fifo_head.data;
    s1_last  <= fifo_head.last;
    s1_start <= fifo_head.start;
    s1_index <= fifo_head.index;
    s1_qm    <= fifo_head.qm;
    s1_e_m1  <= head_e - 16'd1;
    s1_sixth <= head_half + (head_half << 2) + (head_half << 4) + (head_half << 6);
  end

  // stage 2: R - 1
  logic        s2_valid;
  logic [63:0] s2_data;
  logic        s2_last;
  logic        s2_start;
  logic [2:0]  s2_index;
  logic [3:0]  s2_qm;
  logic [14:0] s2_rows_m1;
  logic [14:0] s1_rows_m1;
  logic [13:0] s1_sixth_sum;
  logic        s2_clk;

  assign s1_sixth_sum = s1_sixth + (s1_sixth << 8);

  always_comb begin
    case (s1_qm)
      4'd2:    s1_rows_m1 = s1_e_m1[15:1];
      4'd4:    s1_rows_m1 = {1'b0, s1_e_m1[15:2]};
      4'd6:    s1_rows_m1 = {1'b0, ~s1_sixth_sum};
      4'd8:    s1_rows_m1 = {2'b0, s1_e_m1[15:3]};
      default: s1_rows_m1 = s1_e_m1[14:0];
    endcase
  end

  clock_gate u_s2_gate (
    .clk      (clk),
    .enable   (advance && s1_valid),
    .scan_en  (scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data    <= s1_data;
    s2_last    <= s1_last;
    s2_start   <= s1_start;
    s2_index   <= s1_index;
    s2_qm      <= s1_qm;
    s2_rows_m1 <= s1_rows_m1;
  end

  // stage 3: row geometry and ring footprint
  logic        s3_valid;
  logic [63:0] s3_data;
  logic        s3_last;
  logic        s3_start;
  logic [2:0]  s3_index;
  logic [3:0]  s3_qm;
  logic [8:0]  s3_groups_m1;
  logic [6:0]  s3_last_columns;
  logic [6:0]  s3_group_rows;
  logic [7:0]  s3_footprint;
  logic [6:0]  s2_group_rows;
  logic [7:0]  s2_footprint;
  logic        s3_clk;

  assign s2_group_rows = {1'b0, s2_rows_m1[14:9]} + 7'd1;

  always_comb begin
    case (s2_qm)
      4'd2:    s2_footprint = {s2_group_rows, 1'b0};
      4'd4:    s2_footprint = 8'({s2_group_rows, 2'b0});
      4'd6:    s2_footprint = 8'({s2_group_rows, 2'b0}) + {s2_group_rows, 1'b0};
      4'd8:    s2_footprint = 8'({s2_group_rows, 3'b0});
      default: s2_footprint = {1'b0, s2_group_rows};
    endcase
  end

  clock_gate u_s3_gate (
    .clk      (clk),
    .enable   (advance && s2_valid),
    .scan_en  (scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_data         <= s2_data;
    s3_last         <= s2_last;
    s3_start        <= s2_start;
    s3_index        <= s2_index;
    s3_qm           <= s2_qm;
    s3_groups_m1    <= s2_rows_m1[14:6];
    s3_last_columns <= {1'b0, s2_rows_m1[5:0]} + 7'd1;
    s3_group_rows   <= s2_group_rows;
    s3_footprint    <= s2_footprint;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= fifo_count != 2'd0;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // ring space
  logic [7:0] ring_space;
  logic [1:0] ring_codeblocks;
  logic [6:0] ring_next_base;
  logic       ring_room;
  logic       alloc_block;
  logic       load;
  logic       allocate;

  // The room test reads a register, the space left once the codeblock in s3
  // takes its footprint, so that it does not wait for a comparison. The margin
  // follows the footprint that s3 will hold and the space after this cycle.
  logic signed [9:0] room_margin;
  logic signed [9:0] margin_base;
  logic              s3_loading;

  // An allocation leaves ring_space a cycle later, so that the late allocate
  // only goes into registers; space_now is the space of this cycle.
  logic              taken;
  logic [7:0]        taken_words;
  logic [7:0]        space_now;

  assign space_now = ring_space - (taken ? taken_words : 8'd0);

  assign ring_room   = !room_margin[9] && ring_codeblocks < 2'(RING_CODEBLOCKS);
  assign alloc_block = s3_valid && s3_start && !ring_room;
  assign load        = advance && s3_valid;
  assign allocate    = load && s3_start;
  assign s3_loading  = advance && s2_valid;

  always_comb begin
    if (!s3_loading) begin
      margin_base = room_margin;
    end else if (allocate) begin
      margin_base = room_margin - 10'(s2_footprint);
    end else begin
      margin_base = 10'(space_now) - 10'(s2_footprint);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_margin     <= '0;
      taken           <= 1'b0;
      ring_space      <= 8'(RING_WORDS);
      ring_codeblocks <= '0;
      ring_next_base  <= '0;
      alloc_next      <= '0;
    end else begin
      room_margin     <= margin_base + (ring_free ? 10'(ring_free_words) : 10'd0);
      taken           <= allocate;
      ring_space      <= space_now + (ring_free ? ring_free_words : 8'd0);
      ring_codeblocks <= ring_codeblocks + {1'b0, allocate} - {1'b0, ring_free};
      if (allocate) begin
        taken_words    <= s3_footprint;
        ring_next_base <= ring_next_base + s3_footprint[6:0];
        alloc_next     <= s3_index + 3'd1;
      end
    end
  end

  assign ring_write        = allocate;
  assign ring_index        = s3_index;
  assign ring_base         = ring_next_base;
  assign ring_groups_m1    = s3_groups_m1;
  assign ring_group_rows   = s3_group_rows;
  assign ring_last_columns = s3_last_columns;
  assign ring_footprint    = s3_footprint;

  // row word assembly window, cur is the newest word
  logic [63:0] win_prev;
  logic [63:0] win_cur;
  logic        win_last;
  logic        win_clk;
  logic        pending;

  clock_gate u_win_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(win_clk)
  );

  always_ff @(posedge win_clk) begin
    win_prev <= win_cur;
    win_cur  <= s3_data;
    win_last <= s3_last;
  end

  // codeblock geometry, with the bounds of the cursor flags worked out at
  // allocation so that the flags compare the offset against registers
  logic [2:0]        cb_last_row;
  logic [8:0]        cb_groups_m1;
  logic              cb_one_group;
  logic [6:0]        cb_last_columns;
  logic [6:0]        cb_group_rows;
  logic [2:0]        cb_index;
  logic signed [9:0] bound_emit;
  logic signed [9:0] bound_emit_load;
  logic signed [9:0] bound_load;
  logic signed [9:0] bound_tail;
  logic signed [9:0] bound_double;
  logic signed [9:0] bound_double_load;
  logic signed [9:0] s3_last_once;
  logic signed [9:0] s3_last_twice;
  logic signed [9:0] s3_last_thrice;
  logic              cb_clk;

  assign s3_last_once   = 10'(s3_last_columns);
  assign s3_last_twice  = 10'({s3_last_columns, 1'b0});
  assign s3_last_thrice = s3_last_once + s3_last_twice;

  clock_gate u_cb_gate (
    .clk      (clk),
    .enable   (allocate),
    .scan_en  (scan_en),
    .gated_clk(cb_clk)
  );

  always_ff @(posedge cb_clk) begin
    cb_last_row       <= 3'(s3_qm - 4'd1);
    cb_groups_m1      <= s3_groups_m1;
    cb_one_group      <= s3_groups_m1 == 9'd0;
    cb_last_columns   <= s3_last_columns;
    cb_group_rows     <= s3_group_rows;
    cb_index          <= s3_index;
    bound_emit        <= 10'sd64 - s3_last_thrice;
    bound_emit_load   <= 10'sd128 - s3_last_thrice;
    bound_load        <= 10'sd128 - s3_last_twice;
    bound_tail        <= 10'sd64 - s3_last_once;
    bound_double      <= 10'sd0 - s3_last_twice;
    bound_double_load <= 10'sd64 - s3_last_twice;
  end

  // cursor: next row word to complete, offset counted from bit 0 of win_cur
  logic [2:0]        row;
  logic [8:0]        word;
  logic signed [7:0] offset;
  logic [2:0]        bank;
  logic [6:0]        address;
  logic [6:0]        row_base;
  logic              at_last;
  logic              at_penult;
  logic              next_row_fits;
  logic              tail_fits;

  logic signed [8:0] offset_wide;
  logic signed [8:0] last_wide;
  logic signed [8:0] length_wide;
  logic signed [9:0] offset_long;
  logic              last_row;
  logic              row_end_a;
  logic              emit_b;
  logic              row_done;
  logic              cb_done;
  logic              hold;
  logic [6:0]        length_a;

  assign length_a    = at_last ? cb_last_columns : 7'd64;
  assign offset_wide = 9'(offset);
  assign offset_long = 10'(offset);
  assign last_wide   = {2'b0, cb_last_columns};
  assign length_wide = {2'b0, length_a};
  assign row_end_a   = at_last;
  assign emit_b      = pending && at_penult && tail_fits;
  assign row_done    = row_end_a || emit_b;
  assign cb_done     = pending && row_done && last_row;

  assign written_now   = cb_done;
  assign written_index = cb_index;

  // rows shorter than a word go one a cycle, so hold the window while the next row also ends in it
  assign hold     = pending && cb_one_group && !last_row && next_row_fits;

  // flags for the offset written below, from the old one (a load moves the window by 64):
  // the next row fits after an emission (offset + 3 last <= 64, or <= 128 with a load)
  // or after a load alone (offset + 2 last <= 128)
  logic fits_emit;
  logic fits_emit_load;
  logic fits_load;

  assign fits_emit      = offset_long <= bound_emit;
  assign fits_emit_load = offset_long <= bound_emit_load;
  assign fits_load      = offset_long <= bound_load;

  // tail_fits: the last word of the row ends in the window with the one before it,
  // kept as a flag (offset + last columns <= 0) to keep the adder out of the cursor loop
  logic tail_fits_next;

  always_comb begin
    if (!pending) begin
      tail_fits_next = offset_long <= bound_tail;
    end else if (!row_done) begin
      tail_fits_next = load && tail_fits;
    end else if (emit_b) begin
      tail_fits_next = load && offset_long <= bound_double;
    end else begin
      tail_fits_next = load ? offset_long <= bound_double_load : offset_long <= bound_double;
    end
  end

  // the next offset: 64 for a plain word, the last columns at a row end, both
  // for an emission, less 64 when a word is loaded; 64 only touches the top two bits
  logic [7:0] offset_row;
  logic [7:0] offset_load;
  logic [7:0] offset_next;

  assign offset_row  = offset + 8'(cb_last_columns);
  assign offset_load = offset - 8'd64;

  always_comb begin
    if (emit_b) begin
      offset_next = load ? offset_row : offset_row + 8'd64;
    end else if (row_end_a) begin
      offset_next = load ? offset_row - 8'd64 : offset_row;
    end else begin
      offset_next = load ? offset : offset + 8'd64;
    end
  end

  assign advance = !hold && !alloc_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= hold || load;
    end
  end

  // The funnel has its own copies of the shift, one for each 16 bits of the row
  // words, because a single register would drive every multiplexer of the funnel.
  logic [7:0][6:0] shift;

  always_ff @(posedge clk) begin
    if (allocate) begin
      row       <= '0;
      last_row  <= s3_qm == 4'd1;
      word      <= '0;
      offset    <= '0;
      shift     <= {8{7'd64}};
      bank      <= '0;
      address   <= ring_next_base;
      row_base  <= ring_next_base;
      at_last   <= s3_groups_m1 == 9'd0;
      at_penult <= s3_groups_m1 == 9'd1;
      next_row_fits <= {s3_last_columns, 1'b0} <= 8'd64;
      tail_fits     <= 1'b0;
    end else if (pending) begin
      if (row_done) begin
        row       <= row + 3'd1;
        last_row  <= row + 3'd1 == cb_last_row;
        word      <= '0;
        bank      <= row + 3'd1;
        row_base  <= row_base + cb_group_rows;
        address   <= row_base + cb_group_rows;
        at_last   <= cb_groups_m1 == 9'd0;
        at_penult <= cb_groups_m1 == 9'd1;
      end else begin
        word      <= word + 9'd1;
        bank      <= bank + 3'd1;
        address   <= address + {6'd0, word[2:0] == 3'd7};
        at_last   <= at_penult;
        at_penult <= word + 9'd2 == cb_groups_m1;
      end
      offset        <= offset_next;
      shift         <= {8{~offset_next[6], offset_next[5:0]}};
      next_row_fits <= load ? fits_emit_load : fits_emit;
      tail_fits     <= tail_fits_next;
    end else if (load) begin
      offset        <= offset_load;
      shift         <= {8{~offset_load[6], offset_load[5:0]}};
      next_row_fits <= fits_load;
      tail_fits     <= tail_fits_next;
    end
  end

  // funnel: the row word starts at bit 64 + offset of {cur, prev}
  // bits past the end of a row are left in place, they only reach output positions at or above E,
  // which the scrambler clears
  logic [255:0] window;
  logic [127:0] shifted;

  assign window = {128'd0, win_cur, win_prev};

  for (genvar k = 0; k < 8; k++) begin : g_funnel
    assign shifted[16*k +: 16] = 16'(window[16*k +: 144] >> shift[k]);
  end

  // write stage
  logic        write_a;
  logic        write_b;
  logic [2:0]  write_bank;
  logic [6:0]  write_addr_a;
  logic [6:0]  write_addr_b;
  logic [63:0] write_data_a;
  logic [63:0] write_data_b;
  logic        write_clk;

  clock_gate u_write_gate (
    .clk      (clk),
    .enable   (pending),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank   <= bank;
    write_addr_a <= address;
    write_addr_b <= address + {6'd0, word[2:0] == 3'd7};
    write_data_a <= shifted[63:0];
    write_data_b <= shifted[127:64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else begin
      write_a <= pending;
      write_b <= emit_b;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic hit_a;
    logic hit_b;

    assign hit_a         = write_a && write_bank == 3'(b);
    assign hit_b         = write_b && write_bank + 3'd1 == 3'(b);
    assign bank_write[b] = hit_a || hit_b;
    assign bank_waddr[b] = hit_a ? write_addr_a : write_addr_b;
    assign bank_wdata[b] = hit_a ? write_data_a : write_data_b;
  end

  // progress, updated with the write stage so that a read issued after it sees the data

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written              <= '0;
      write_active         <= 1'b0;
      write_index          <= '0;
      write_last_row_words <= '0;
    end else begin
      if (cb_done) begin
        written[cb_index] <= 1'b1;
        write_active      <= 1'b0;
      end
      if (pending && last_row) begin
        write_last_row_words <= write_last_row_words + 10'd1 + {9'd0, emit_b};
      end
      if (allocate) begin
        written[s3_index]    <= 1'b0;
        write_active         <= 1'b1;
        write_index          <= s3_index;
        write_last_row_words <= '0;
      end
    end
  end

  // checks wait for a full reset
  logic reset_seen;

  checks_enable u_checks_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (reset_seen)
  );

  // emissions only happen for a word that holds the end of a row word
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && pending) begin
      assert (offset_wide + length_wide <= 9'sd64)
        else $error("il_writer: row word does not end in the window");
    end
    if (rst_n && reset_seen && pending && at_penult) begin
      assert (tail_fits == (offset_wide + last_wide <= 9'sd0))
        else $error("il_writer: tail flag out of step with the offset");
    end
    if (rst_n && reset_seen && s3_valid && s3_start) begin
      assert (room_margin == 10'(space_now) - 10'(s3_footprint))
        else $error("il_writer: room margin out of step with the ring space");
    end
    if (rst_n && reset_seen && pending) begin
      assert (last_row == (row == cb_last_row))
        else $error("il_writer: last-row flag out of step with the row");
    end
    if (rst_n && reset_seen && cb_done) begin
      assert (win_last)
        else $error("il_writer: codeblock ends before its last selected word");
    end
    if (rst_n && reset_seen && load && !s3_start) begin
      assert (pending && !cb_done || !pending && write_active)
        else $error("il_writer: selected word after the end of its codeblock");
    end
  end

endmodule
