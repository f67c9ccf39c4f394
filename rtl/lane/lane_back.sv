module lane_back (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // selected words from the front
  input  logic                 sel_valid,
  output logic                 sel_ready,
  input  logic [63:0]          sel_data,
  input  logic                 sel_last,
  input  logic                 sel_start,
  input  logic [15:0]          sel_e,
  input  logic [3:0]           sel_qm,
  input  logic [3:0]           sel_slot,
  input  logic [7:0]           sel_ctx,
  input  logic                 sel_first_cb,
  input  logic [30:0]          sel_cinit,
  input  logic [31:0]          sel_deadline,
  input  logic [3:0]           sel_cell,
  input  logic                 sel_cwlast,

  // saved scrambler state in the context cache
  output logic [3:0]           scr_slot,
  input  logic [30:0]          scr_x1,
  input  logic [30:0]          scr_x2,
  output logic                 scr_save_valid,
  output logic [3:0]           scr_save_slot,
  output logic [30:0]          scr_save_x1,
  output logic [30:0]          scr_save_x2,

  // row banks u_bank0..7
  output logic [7:0]           bank_write,
  output logic [7:0][6:0]      bank_waddr,
  output logic [7:0][63:0]     bank_wdata,
  output logic [7:0]           bank_read,
  output logic [7:0][6:0]      bank_raddr,
  input  logic [7:0][63:0]     bank_rdata,

  // lane output
  output logic                 out_valid,
  output logic [63:0]          out_data,
  output logic                 out_last,
  input  logic                 out_credit,
  output logic                 out_desc_valid,
  output logic [7:0]           out_desc_ctx,
  output logic [31:0]          out_desc_deadline,
  output logic [3:0]           out_desc_cell,
  output logic [15:0]          out_desc_bits,
  output logic                 out_desc_cwlast,
  input  logic                 out_desc_credit
);

  // codeblock queue
  logic        queue_push;
  logic        queue_pop;
  logic        queue_full;
  logic [2:0]  queue_tail;
  logic [30:0] head_cinit;

  logic        ring_write;
  logic [2:0]  ring_index;
  logic [6:0]  ring_base;
  logic [8:0]  ring_groups_m1;
  logic [6:0]  ring_group_rows;
  logic [6:0]  ring_last_columns;
  logic [7:0]  ring_footprint;
  logic [2:0]  alloc_next;
  logic        ring_free;
  logic [7:0]  ring_free_words;

  logic [2:0]  prep_index;
  logic [15:0] read_e;
  logic [3:0]  read_qm;
  logic [3:0]  read_slot;
  logic        read_first_cb;
  logic [6:0]  read_base;
  logic [8:0]  read_groups_m1;
  logic [6:0]  read_group_rows;
  logic [6:0]  read_last_columns;
  logic [7:0]  read_footprint;

  logic [2:0]  desc_index;
  logic        desc_issue;
  logic [7:0]  desc_ctx;
  logic [31:0] desc_deadline;
  logic [3:0]  desc_cell;
  logic [15:0] desc_e;
  logic        desc_cwlast;

  back_queue u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .push              (queue_push),
    .push_e            (sel_e),
    .push_qm           (sel_qm),
    .push_slot         (sel_slot),
    .push_ctx          (sel_ctx),
    .push_first_cb     (sel_first_cb),
    .push_cinit        (sel_cinit),
    .push_deadline     (sel_deadline),
    .push_cell         (sel_cell),
    .push_cwlast       (sel_cwlast),
    .tail              (queue_tail),
    .full              (queue_full),
    .ring_write        (ring_write),
    .ring_index        (ring_index),
    .ring_base         (ring_base),
    .ring_groups_m1    (ring_groups_m1),
    .ring_group_rows   (ring_group_rows),
    .ring_last_columns (ring_last_columns),
    .ring_footprint    (ring_footprint),
    .pop               (queue_pop),
    .read_index        (prep_index),
    .read_e            (read_e),
    .read_qm           (read_qm),
    .read_slot         (read_slot),
    .read_first_cb     (read_first_cb),
    .read_base         (read_base),
    .read_groups_m1    (read_groups_m1),
    .read_group_rows   (read_group_rows),
    .read_last_columns (read_last_columns),
    .read_footprint    (read_footprint),
    .desc_index        (desc_index),
    .desc_ctx          (desc_ctx),
    .desc_deadline     (desc_deadline),
    .desc_cell         (desc_cell),
    .desc_e            (desc_e),
    .desc_cwlast       (desc_cwlast),
    .head_cinit        (head_cinit)
  );

  // interleaver write side
  logic [7:0] written;
  logic       written_now;
  logic [2:0] written_index;
  logic       write_active;
  logic [2:0] write_index;
  logic [9:0] write_last_row_words;

  il_writer u_writer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .sel_valid            (sel_valid),
    .sel_ready            (sel_ready),
    .sel_data             (sel_data),
    .sel_last             (sel_last),
    .sel_start            (sel_start),
    .sel_e                (sel_e),
    .sel_qm               (sel_qm),
    .queue_full           (queue_full),
    .queue_tail           (queue_tail),
    .queue_push           (queue_push),
    .ring_write           (ring_write),
    .ring_index           (ring_index),
    .ring_base            (ring_base),
    .ring_groups_m1       (ring_groups_m1),
    .ring_group_rows      (ring_group_rows),
    .ring_last_columns    (ring_last_columns),
    .ring_footprint       (ring_footprint),
    .alloc_next           (alloc_next),
    .ring_free            (ring_free),
    .ring_free_words      (ring_free_words),
    .written              (written),
    .written_now          (written_now),
    .written_index        (written_index),
    .write_active         (write_active),
    .write_index          (write_index),
    .write_last_row_words (write_last_row_words),
    .bank_write           (bank_write),
    .bank_waddr           (bank_waddr),
    .bank_wdata           (bank_wdata)
  );

  // interleaver read side
  logic [7:0]  credit_words;
  logic        credit_desc;
  logic        reserve;
  logic [3:0]  reserve_words;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;
  logic        word_penult;
  logic [3:0]  word_slot;
  logic        word_first_cb;
  logic [6:0]  word_bits;

  il_reader u_reader (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .prep_index           (prep_index),
    .read_e               (read_e),
    .read_qm              (read_qm),
    .read_slot            (read_slot),
    .read_first_cb        (read_first_cb),
    .read_base            (read_base),
    .read_groups_m1       (read_groups_m1),
    .read_group_rows      (read_group_rows),
    .read_last_columns    (read_last_columns),
    .read_footprint       (read_footprint),
    .alloc_next           (alloc_next),
    .written              (written),
    .written_now          (written_now),
    .written_index        (written_index),
    .write_active         (write_active),
    .write_index          (write_index),
    .write_last_row_words (write_last_row_words),
    .ring_free            (ring_free),
    .ring_free_words      (ring_free_words),
    .credit_words         (credit_words),
    .credit_desc          (credit_desc),
    .reserve              (reserve),
    .reserve_words        (reserve_words),
    .desc_issue           (desc_issue),
    .desc_index           (desc_index),
    .bank_read            (bank_read),
    .bank_raddr           (bank_raddr),
    .bank_rdata           (bank_rdata),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_first           (word_first),
    .word_last            (word_last),
    .word_penult          (word_penult),
    .word_slot            (word_slot),
    .word_first_cb        (word_first_cb),
    .word_bits            (word_bits)
  );

  // scrambler
  logic        scrambled_valid;
  logic [63:0] scrambled_data;
  logic        scrambled_last;

  scrambler u_scrambler (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_penult     (word_penult),
    .word_slot       (word_slot),
    .word_first_cb   (word_first_cb),
    .word_bits       (word_bits),
    .head_cinit      (head_cinit),
    .queue_pop       (queue_pop),
    .scr_slot        (scr_slot),
    .scr_x1          (scr_x1),
    .scr_x2          (scr_x2),
    .scr_save_valid  (scr_save_valid),
    .scr_save_slot   (scr_save_slot),
    .scr_save_x1     (scr_save_x1),
    .scr_save_x2     (scr_save_x2),
    .scrambled_valid (scrambled_valid),
    .scrambled_data  (scrambled_data),
    .scrambled_last  (scrambled_last)
  );

  // output stage
  lane_out u_out (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scrambled_valid   (scrambled_valid),
    .scrambled_data    (scrambled_data),
    .scrambled_last    (scrambled_last),
    .credit_words      (credit_words),
    .credit_desc       (credit_desc),
    .reserve           (reserve),
    .reserve_words     (reserve_words),
    .desc_issue        (desc_issue),
    .desc_ctx          (desc_ctx),
    .desc_deadline     (desc_deadline),
    .desc_cell         (desc_cell),
    .desc_e            (desc_e),
    .desc_cwlast       (desc_cwlast),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_last          (out_last),
    .out_credit        (out_credit),
    .out_desc_valid    (out_desc_valid),
    .out_desc_ctx      (out_desc_ctx),
    .out_desc_deadline (out_desc_deadline),
    .out_desc_cell     (out_desc_cell),
    .out_desc_bits     (out_desc_bits),
    .out_desc_cwlast   (out_desc_cwlast),
    .out_desc_credit   (out_desc_credit)
  );

endmodule
