module dlbp_lane
  import dlbp_pkg::*;
#(
  parameter int CONTEXT_CACHE_ENTRIES = dlbp_pkg::CACHE_ENTRIES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  // test_mode and scan_in reach their flops only when the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 scan_en,
  output logic [7:0]           scan_out,

  input  logic                 cbw_valid,
  output logic                 cbw_ready,
  input  logic [BEAT_W-1:0]    cbw_data,
  input  logic                 cbw_last,
  input  logic [3:0]           cbw_slot,
  input  logic [CTX_W-1:0]     cbw_ctx,

  input  logic                 ctx_push_valid,
  input  logic [3:0]           ctx_push_slot,
  input  logic [CTX_W-1:0]     ctx_push_ctx,
  input  logic [ENTRY_W-1:0]   ctx_push_data,
  input  logic                 ctx_recall_valid,
  input  logic [3:0]           ctx_recall_slot,
  output logic                 ctx_wb_valid,
  input  logic                 ctx_wb_ready,
  output logic [CTX_W-1:0]     ctx_wb_ctx,
  output logic [3:0]           ctx_wb_slot,
  output logic [HALF_W-1:0]    ctx_wb_data,

  output logic [15:0]          sch_work,
  output logic [1:0]           sch_pending,
  output logic                 sch_len_error,

  output logic                 out_valid,
  output logic [LANE_WORD-1:0] out_data,
  output logic                 out_last,
  input  logic                 out_credit,
  output logic                 out_desc_valid,
  output logic [CTX_W-1:0]     out_desc_ctx,
  output logic [TIME_W-1:0]    out_desc_deadline,
  output logic [CELL_W-1:0]    out_desc_cell,
  output logic [15:0]          out_desc_bits,
  output logic                 out_desc_cwlast,
  input  logic                 out_desc_credit
);

  // chains are stitched after placement
  assign scan_out = '0;

  // front to back
  logic                 sel_valid;
  logic                 sel_ready;
  logic [LANE_WORD-1:0] sel_data;
  logic                 sel_last;
  logic                 sel_start;
  logic [15:0]          sel_e;
  logic [QM_W-1:0]      sel_qm;
  logic [3:0]           sel_slot;
  logic [CTX_W-1:0]     sel_ctx;
  logic                 sel_first_cb;
  logic [CINIT_W-1:0]   sel_cinit;
  logic [TIME_W-1:0]    sel_deadline;
  logic [CELL_W-1:0]    sel_cell;
  logic                 sel_cwlast;
  logic [3:0]           scr_slot;
  logic [X1_W-1:0]      scr_x1;
  logic [X2_W-1:0]      scr_x2;
  logic                 scr_save_valid;
  logic [3:0]           scr_save_slot;
  logic [X1_W-1:0]      scr_save_x1;
  logic [X2_W-1:0]      scr_save_x2;

  // codeblock buffer port
  logic                 cbuf_req;
  logic                 cbuf_write;
  logic [7:0]           cbuf_addr;
  logic [BEAT_W-1:0]    cbuf_wdata;
  logic [BEAT_W-1:0]    cbuf_rdata;

  // row bank ports
  logic [7:0]           bank_write;
  logic [7:0][6:0]      bank_waddr;
  logic [7:0][63:0]     bank_wdata;
  logic [7:0]           bank_read;
  logic [7:0][6:0]      bank_raddr;
  logic [7:0][63:0]     bank_rdata;

  lane_front #(
    .CONTEXT_CACHE_ENTRIES(CONTEXT_CACHE_ENTRIES)
  ) u_front (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cbw_valid       (cbw_valid),
    .cbw_ready       (cbw_ready),
    .cbw_data        (cbw_data),
    .cbw_last        (cbw_last),
    .cbw_slot        (cbw_slot),
    .cbw_ctx         (cbw_ctx),
    .ctx_push_valid  (ctx_push_valid),
    .ctx_push_slot   (ctx_push_slot),
    .ctx_push_ctx    (ctx_push_ctx),
    .ctx_push_data   (ctx_push_data),
    .ctx_recall_valid(ctx_recall_valid),
    .ctx_recall_slot (ctx_recall_slot),
    .ctx_wb_valid    (ctx_wb_valid),
    .ctx_wb_ready    (ctx_wb_ready),
    .ctx_wb_ctx      (ctx_wb_ctx),
    .ctx_wb_slot     (ctx_wb_slot),
    .ctx_wb_data     (ctx_wb_data),
    .sch_work        (sch_work),
    .sch_pending     (sch_pending),
    .sch_len_error   (sch_len_error),
    .out_word        (out_valid),
    .cbuf_req        (cbuf_req),
    .cbuf_write      (cbuf_write),
    .cbuf_addr       (cbuf_addr),
    .cbuf_wdata      (cbuf_wdata),
    .cbuf_rdata      (cbuf_rdata),
    .sel_valid       (sel_valid),
    .sel_ready       (sel_ready),
    .sel_data        (sel_data),
    .sel_last        (sel_last),
    .sel_start       (sel_start),
    .sel_e           (sel_e),
    .sel_qm          (sel_qm),
    .sel_slot        (sel_slot),
    .sel_ctx         (sel_ctx),
    .sel_first_cb    (sel_first_cb),
    .sel_cinit       (sel_cinit),
    .sel_deadline    (sel_deadline),
    .sel_cell        (sel_cell),
    .sel_cwlast      (sel_cwlast),
    .scr_slot        (scr_slot),
    .scr_x1          (scr_x1),
    .scr_x2          (scr_x2),
    .scr_save_valid  (scr_save_valid),
    .scr_save_slot   (scr_save_slot),
    .scr_save_x1     (scr_save_x1),
    .scr_save_x2     (scr_save_x2)
  );

  lane_back u_back (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sel_valid        (sel_valid),
    .sel_ready        (sel_ready),
    .sel_data         (sel_data),
    .sel_last         (sel_last),
    .sel_start        (sel_start),
    .sel_e            (sel_e),
    .sel_qm           (sel_qm),
    .sel_slot         (sel_slot),
    .sel_ctx          (sel_ctx),
    .sel_first_cb     (sel_first_cb),
    .sel_cinit        (sel_cinit),
    .sel_deadline     (sel_deadline),
    .sel_cell         (sel_cell),
    .sel_cwlast       (sel_cwlast),
    .scr_slot         (scr_slot),
    .scr_x1           (scr_x1),
    .scr_x2           (scr_x2),
    .scr_save_valid   (scr_save_valid),
    .scr_save_slot    (scr_save_slot),
    .scr_save_x1      (scr_save_x1),
    .scr_save_x2      (scr_save_x2),
    .bank_write       (bank_write),
    .bank_waddr       (bank_waddr),
    .bank_wdata       (bank_wdata),
    .bank_read        (bank_read),
    .bank_raddr       (bank_raddr),
    .bank_rdata       (bank_rdata),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_credit       (out_credit),
    .out_desc_valid   (out_desc_valid),
    .out_desc_ctx     (out_desc_ctx),
    .out_desc_deadline(out_desc_deadline),
    .out_desc_cell    (out_desc_cell),
    .out_desc_bits    (out_desc_bits),
    .out_desc_cwlast  (out_desc_cwlast),
    .out_desc_credit  (out_desc_credit)
  );

  // codeblock buffer, bits 127:0 and 255:128 of each word
  sram_256x128 u_cbuf0 (
    .clk  (clk),
    .req  (cbuf_req),
    .write(cbuf_write),
    .addr (cbuf_addr),
    .wdata(cbuf_wdata[127:0]),
    .rdata(cbuf_rdata[127:0])
  );

  sram_256x128 u_cbuf1 (
    .clk  (clk),
    .req  (cbuf_req),
    .write(cbuf_write),
    .addr (cbuf_addr),
    .wdata(cbuf_wdata[255:128]),
    .rdata(cbuf_rdata[255:128])
  );

  // interleaver row banks
  rf_128x64 u_bank0 (
    .clk  (clk),
    .write(bank_write[0]),
    .waddr(bank_waddr[0]),
    .wdata(bank_wdata[0]),
    .read (bank_read[0]),
    .raddr(bank_raddr[0]),
    .rdata(bank_rdata[0])
  );

  rf_128x64 u_bank1 (
    .clk  (clk),
    .write(bank_write[1]),
    .waddr(bank_waddr[1]),
    .wdata(bank_wdata[1]),
    .read (bank_read[1]),
    .raddr(bank_raddr[1]),
    .rdata(bank_rdata[1])
  );

  rf_128x64 u_bank2 (
    .clk  (clk),
    .write(bank_write[2]),
    .waddr(bank_waddr[2]),
    .wdata(bank_wdata[2]),
    .read (bank_read[2]),
    .raddr(bank_raddr[2]),
    .rdata(bank_rdata[2])
  );

  rf_128x64 u_bank3 (
    .clk  (clk),
    .write(bank_write[3]),
    .waddr(bank_waddr[3]),
    .wdata(bank_wdata[3]),
    .read (bank_read[3]),
    .raddr(bank_raddr[3]),
    .rdata(bank_rdata[3])
  );

  rf_128x64 u_bank4 (
    .clk  (clk),
    .write(bank_write[4]),
    .waddr(bank_waddr[4]),
    .wdata(bank_wdata[4]),
    .read (bank_read[4]),
    .raddr(bank_raddr[4]),
    .rdata(bank_rdata[4])
  );

  rf_128x64 u_bank5 (
    .clk  (clk),
    .write(bank_write[5]),
    .waddr(bank_waddr[5]),
    .wdata(bank_wdata[5]),
    .read (bank_read[5]),
    .raddr(bank_raddr[5]),
    .rdata(bank_rdata[5])
  );

  rf_128x64 u_bank6 (
    .clk  (clk),
    .write(bank_write[6]),
    .waddr(bank_waddr[6]),
    .wdata(bank_wdata[6]),
    .read (bank_read[6]),
    .raddr(bank_raddr[6]),
    .rdata(bank_rdata[6])
  );

  rf_128x64 u_bank7 (
    .clk  (clk),
    .write(bank_write[7]),
    .waddr(bank_waddr[7]),
    .wdata(bank_wdata[7]),
    .read (bank_read[7]),
    .raddr(bank_raddr[7]),
    .rdata(bank_rdata[7])
  );

endmodule
