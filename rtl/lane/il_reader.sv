module il_reader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // codeblock queue
  output logic [2:0]       prep_index,
  input  logic [15:0]      read_e,
  input  logic [3:0]       read_qm,
  input  logic [3:0]       read_slot,
  input  logic             read_first_cb,
  input  logic [6:0]       read_base,
  input  logic [8:0]       read_groups_m1,
  input  logic [6:0]       read_group_rows,
  input  logic [6:0]       read_last_columns,
  input  logic [7:0]       read_footprint,
  input  logic [2:0]       alloc_next,

  // writer progress and ring release
  input  logic [7:0]       written,
  input  logic             written_now,
  input  logic [2:0]       written_index,
  input  logic             write_active,
  input  logic [2:0]       write_index,
  input  logic [9:0]       write_last_row_words,
  output logic             ring_free,
  output logic [7:0]       ring_free_words,

  // output credits, taken when a group is read
  input  logic [7:0]       credit_words,
  input  logic             credit_desc,
  output logic             reserve,
  output logic [3:0]       reserve_words,
  output logic             desc_issue,
  output logic [2:0]       desc_index,

  output logic [7:0]       bank_read,
  output logic [7:0][6:0]  bank_raddr,
  input  logic [7:0][63:0] bank_rdata,

  // column-ordered words toward the scrambler
  output logic             word_valid,
  output logic [63:0]      word_data,
  output logic             word_first,
  output logic             word_last,
  output logic             word_penult,
  output logic [3:0]       word_slot,
  output logic             word_first_cb,
  output logic [6:0]       word_bits
);

  // preparation, stage a: fields of the next allocated codeblock
  logic       next_loaded;
  logic       next_ready;
  logic       switch_cb;
  logic [3:0] next_qm;
  logic [3:0] next_slot;
  logic       next_first_cb;
  logic [6:0] next_base;
  logic [8:0] next_groups_m1;
  logic [6:0] next_group_rows;
  logic [6:0] next_times3;
  logic [6:0] next_times5;
  logic [6:0] next_times7;
  logic [9:0] next_last_bits;
  logic [7:0] next_footprint;
  logic [8:0] next_words_m1;
  logic [6:0] next_bits;
  logic       load_next;
  logic [9:0] read_last_bits;
  logic [8:0] read_words_m1;
  logic       next_clk;

  assign load_next = !next_loaded && prep_index != alloc_next;
  assign read_words_m1 = 9'((read_e - 16'd1) >> 6);

  always_comb begin
    case (read_qm)
      4'd2:    read_last_bits = {2'b0, read_last_columns, 1'b0};
      4'd4:    read_last_bits = {1'b0, read_last_columns, 2'b0};
      4'd6:    read_last_bits = {1'b0, read_last_columns, 2'b0} + {2'b0, read_last_columns, 1'b0};
      4'd8:    read_last_bits = {read_last_columns, 3'b0};
      default: read_last_bits = {3'b0, read_last_columns};
    endcase
  end

  clock_gate u_next_gate (
    .clk      (clk),
    .enable   (load_next),
    .scan_en  (scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_qm         <= read_qm;
    next_slot       <= read_slot;
    next_first_cb   <= read_first_cb;
    next_base       <= read_base;
    next_groups_m1  <= read_groups_m1;
    next_group_rows <= read_group_rows;
    next_times3     <= read_group_rows + {read_group_rows[5:0], 1'b0};
    next_times5     <= read_group_rows + {read_group_rows[4:0], 2'b0};
    next_times7     <= {read_group_rows[3:0], 3'b0} - read_group_rows;
    next_last_bits  <= read_last_bits;
    next_footprint  <= read_footprint;
    next_words_m1   <= read_words_m1;
    next_bits       <= read_e[5:0] == 6'd0 ? 7'd64 : {1'b0, read_e[5:0]};
  end

  // preparation, stage b: row start addresses
  logic [7:0][6:0] next_row_address;
  logic [3:0]      next_last_words;
  logic [7:0][6:0] row_offsets;
  logic            ready_clk;

  assign row_offsets[0] = '0;
  assign row_offsets[1] = next_group_rows;
  assign row_offsets[2] = {next_group_rows[5:0], 1'b0};
  assign row_offsets[3] = next_times3;
  assign row_offsets[4] = {next_group_rows[4:0], 2'b0};
  assign row_offsets[5] = next_times5;
  assign row_offsets[6] = {next_times3[5:0], 1'b0};
  assign row_offsets[7] = next_times7;

  clock_gate u_ready_gate (
    .clk      (clk),
    .enable   (next_loaded && !next_ready),
    .scan_en  (scan_en),
    .gated_clk(ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    for (int i = 0; i < 8; i++) begin
      next_row_address[i] <= next_base + row_offsets[i];
    end
    next_last_words <= 4'((next_last_bits + 10'd63) >> 6);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_index  <= '0;
      next_loaded <= 1'b0;
      next_ready  <= 1'b0;
    end else if (switch_cb) begin
      prep_index  <= prep_index + 3'd1;
      next_loaded <= 1'b0;
      next_ready  <= 1'b0;
    end else begin
      if (load_next) begin
        next_loaded <= 1'b1;
      end
      if (next_loaded) begin
        next_ready <= 1'b1;
      end
    end
  end

  // codeblock being read
  logic            cb_valid;
  logic [2:0]      cb_index;
  logic [3:0]      cb_qm;
  logic [3:0]      cb_slot;
  logic            cb_first_cb;
  logic [3:0]      cb_last_words;
  logic [7:0]      cb_footprint;
  logic [8:0]      cb_words_m1;
  logic [6:0]      cb_bits;
  logic [8:0]      group;
  logic [8:0]      groups_left;
  logic            first_group;
  logic            last_group;
  logic [7:0][6:0] row_start;
  logic [3:0]      gap;
  logic            cb_clk;

  logic [3:0]      group_words;
  logic [8:0]      group_ready;
  logic [2:0]      group_rotate;
  logic            data_ready;
  logic            issue;
  logic            cb_written;
  logic            cb_writing;

  // group_ready and group_rotate are copies of the group counter, so that the
  // issue decision and the bank addresses do not share one heavily loaded register
  assign data_ready  = cb_written || (cb_writing && write_last_row_words > {1'b0, group_ready});
  assign issue       = cb_valid && gap == 4'd0 && data_ready
                       && credit_words >= {4'd0, group_words}
                       && (!first_group || credit_desc);
  assign switch_cb   = next_ready && (!cb_valid || (issue && last_group));

  clock_gate u_cb_gate (
    .clk      (clk),
    .enable   (switch_cb),
    .scan_en  (scan_en),
    .gated_clk(cb_clk)
  );

  always_ff @(posedge cb_clk) begin
    row_start     <= next_row_address;
    cb_index      <= prep_index;
    cb_qm         <= next_qm;
    cb_slot       <= next_slot;
    cb_first_cb   <= next_first_cb;
    cb_last_words <= next_last_words;
    cb_footprint  <= next_footprint;
    cb_words_m1   <= next_words_m1;
    cb_bits       <= next_bits;
  end

  // The writer's state of the codeblock being read is registered. The end is
  // taken from the writer's own pulse, so it counts from the next cycle as the
  // written flags do. Being written is one cycle late, which never matters: a
  // codeblock is allocated two cycles before it can be read, and once it is
  // written the end flag decides.
  logic [2:0] cb_index_next;

  assign cb_index_next = switch_cb ? prep_index : cb_index;

  always_ff @(posedge clk) begin
    if (switch_cb) begin
      cb_written <= written[prep_index] || (written_now && written_index == prep_index);
    end else begin
      cb_written <= cb_written || (written_now && written_index == cb_index);
    end
    cb_writing <= write_active && write_index == cb_index_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_valid <= 1'b0;
      gap      <= '0;
    end else begin
      if (switch_cb) begin
        cb_valid <= 1'b1;
      end else if (issue && last_group) begin
        cb_valid <= 1'b0;
      end
      // Words of the group, one more after a codeblock of one word when the next
      // one has the same slot, whose saved state is then a cycle late, or starts
      // a codeword, whose initial x2 follows the queue head a cycle late. A next
      // codeblock not yet prepared still shows this one's fields, and then
      // cannot follow in the next cycle anyway.
      if (issue) begin
        gap <= group_words - 4'd1 + {3'd0, last_group && cb_words_m1 == 9'd0 &&
                                           (next_slot == cb_slot || next_first_cb)};
      end else if (gap != 4'd0) begin
        gap <= gap - 4'd1;
      end
    end
  end

  logic address_clk;

  clock_gate u_address_gate (
    .clk      (clk),
    .enable   (switch_cb || issue),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  // Past the last group the counters are only read again after a switch, so
  // they load on the registered condition rather than on switch_cb itself.
  always_ff @(posedge address_clk) begin
    if (!cb_valid || last_group) begin
      group        <= '0;
      group_ready  <= '0;
      group_rotate <= '0;
      groups_left  <= next_groups_m1;
      first_group  <= 1'b1;
      last_group   <= next_groups_m1 == 9'd0;
      group_words  <= next_groups_m1 == 9'd0 ? next_last_words : next_qm;
    end else begin
      group        <= group + 9'd1;
      group_ready  <= group + 9'd1;
      group_rotate <= group_rotate + 3'd1;
      groups_left  <= groups_left - 9'd1;
      first_group  <= 1'b0;
      last_group   <= groups_left == 9'd1;
      group_words  <= groups_left == 9'd1 ? cb_last_words : cb_qm;
    end
  end

  assign ring_free       = issue && last_group;
  assign ring_free_words = cb_footprint;
  assign reserve         = issue;
  assign reserve_words   = group_words;
  assign desc_issue      = issue && first_group;
  assign desc_index      = cb_index;

  // bank requests: row i of group g lies in bank (i + g) mod 8
  logic read_clk;

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (issue),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_read[b] <= issue && {1'b0, 3'(3'(b) - group_rotate)} < cb_qm;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    for (int b = 0; b < 8; b++) begin
      bank_raddr[b] <= row_start[3'(3'(b) - group_rotate)] + 7'(group[8:3]);
    end
  end

  // group tags through the bank read latency
  typedef struct packed {
    logic       valid;
    logic [2:0] rotate;
    logic [3:0] qm;
    logic [3:0] words;
    logic       first;
    logic [3:0] slot;
    logic       first_cb;
    logic [8:0] words_m1;
    logic [6:0] bits;
  } group_tag_t;

  group_tag_t tag_issue;
  group_tag_t tag [4];

  assign tag_issue.valid    = issue;
  assign tag_issue.rotate   = group_rotate;
  assign tag_issue.qm       = cb_qm;
  assign tag_issue.words    = group_words;
  assign tag_issue.first    = first_group;
  assign tag_issue.slot     = cb_slot;
  assign tag_issue.first_cb = cb_first_cb;
  assign tag_issue.words_m1 = cb_words_m1;
  assign tag_issue.bits     = cb_bits;

  always_ff @(posedge clk) begin
    tag[0] <= tag_issue;
    tag[1] <= tag[0];
    tag[2] <= tag[1];
    tag[3] <= tag[2];
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        tag[k].valid <= 1'b0;
      end
    end
  end

  // group register, rows in row order
  logic [7:0][63:0] rotated_1;
  logic [7:0][63:0] rotated_2;
  logic [7:0][63:0] rotated_4;
  logic [7:0][63:0] rows;
  logic [3:0]       group_qm;
  logic             group_first;
  logic [3:0]       group_slot;
  logic             group_first_cb;
  logic [8:0]       group_words_m1;
  logic [6:0]       group_bits;
  logic [3:0]       word_number;
  logic [3:0]       words_left;
  logic             rows_clk;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotated_1[i] = tag[3].rotate[0] ? bank_rdata[(i + 1) % 8] : bank_rdata[i];
    end
    for (int i = 0; i < 8; i++) begin
      rotated_2[i] = tag[3].rotate[1] ? rotated_1[(i + 2) % 8] : rotated_1[i];
    end
    for (int i = 0; i < 8; i++) begin
      rotated_4[i] = tag[3].rotate[2] ? rotated_2[(i + 4) % 8] : rotated_2[i];
    end
  end

  clock_gate u_rows_gate (
    .clk      (clk),
    .enable   (tag[3].valid),
    .scan_en  (scan_en),
    .gated_clk(rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    rows           <= rotated_4;
    group_qm       <= tag[3].qm;
    group_first    <= tag[3].first;
    group_slot     <= tag[3].slot;
    group_first_cb <= tag[3].first_cb;
    group_words_m1 <= tag[3].words_m1;
    group_bits     <= tag[3].bits;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_left  <= '0;
      word_number <= '0;
    end else if (tag[3].valid) begin
      words_left  <= tag[3].words;
      word_number <= '0;
    end else if (words_left != 4'd0) begin
      words_left  <= words_left - 4'd1;
      word_number <= word_number + 4'd1;
    end
  end

  // transposition: output bit 64u + b of a group is row (64u + b) mod Qm, column (64u + b) / Qm
  logic [1:0][63:0] words_qm2;
  logic [3:0][63:0] words_qm4;
  logic [5:0][63:0] words_qm6;
  logic [7:0][63:0] words_qm8;
  logic [63:0]      column_word;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int b = 0; b < 64; b++) begin
        words_qm2[u][b] = rows[(64 * u + b) % 2][(64 * u + b) / 2];
      end
    end
    for (int u = 0; u < 4; u++) begin
      for (int b = 0; b < 64; b++) begin
        words_qm4[u][b] = rows[(64 * u + b) % 4][(64 * u + b) / 4];
      end
    end
    for (int u = 0; u < 6; u++) begin
      for (int b = 0; b < 64; b++) begin
        words_qm6[u][b] = rows[(64 * u + b) % 6][(64 * u + b) / 6];
      end
    end
    for (int u = 0; u < 8; u++) begin
      for (int b = 0; b < 64; b++) begin
        words_qm8[u][b] = rows[(64 * u + b) % 8][(64 * u + b) / 8];
      end
    end
  end

  always_comb begin
    case (group_qm)
      4'd2:    column_word = words_qm2[word_number[0]];
      4'd4:    column_word = words_qm4[word_number[1:0]];
      4'd6:    column_word = word_number[2:0] < 3'd6 ? words_qm6[word_number[2:0]] : '0;
      4'd8:    column_word = words_qm8[word_number[2:0]];
      default: column_word = rows[0];
    endcase
  end

  // word register, with its place in the codeblock
  logic       emit;
  logic       emit_first;
  logic [8:0] cb_words_left;
  logic [8:0] remaining;
  logic       word_clk;

  assign emit       = words_left != 4'd0;
  assign emit_first = group_first && word_number == 4'd0;
  assign remaining  = emit_first ? group_words_m1 : cb_words_left - 9'd1;

  clock_gate u_word_gate (
    .clk      (clk),
    .enable   (emit),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data     <= column_word;
    word_first    <= emit_first;
    word_last     <= remaining == 9'd0;
    word_penult   <= remaining == 9'd1;
    word_slot     <= group_slot;
    word_first_cb <= group_first_cb;
    word_bits     <= group_bits;
    cb_words_left <= remaining;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit;
    end
  end

  // checks wait for a full reset
  logic reset_seen;

  checks_enable u_checks_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (reset_seen)
  );

  // a new group arrives only after the last word of the one before
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && tag[3].valid) begin
      assert (words_left <= 4'd1)
        else $error("il_reader: group overwritten before all its words left");
    end
  end

endmodule
