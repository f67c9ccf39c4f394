module lane_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        scrambled_valid,
  input  logic [63:0] scrambled_data,
  input  logic        scrambled_last,

  // credits taken by the reader
  output logic [7:0]  credit_words,
  output logic        credit_desc,
  input  logic        reserve,
  input  logic [3:0]  reserve_words,
  input  logic        desc_issue,
  input  logic [7:0]  desc_ctx,
  input  logic [31:0] desc_deadline,
  input  logic [3:0]  desc_cell,
  input  logic [15:0] desc_e,
  input  logic        desc_cwlast,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_credit,
  output logic        out_desc_valid,
  output logic [7:0]  out_desc_ctx,
  output logic [31:0] out_desc_deadline,
  output logic [3:0]  out_desc_cell,
  output logic [15:0] out_desc_bits,
  output logic        out_desc_cwlast,
  input  logic        out_desc_credit
);

  localparam int STAGE_WORDS = dlbp_pkg::STAGE_WORDS;
  localparam int DESC_SLOTS  = dlbp_pkg::DESC_SLOTS;

  // returned credits
  logic       word_return;
  logic       desc_return;
  logic [3:0] desc_count;

  // both sums are formed before the late reserve picks one
  logic [7:0] credit_kept;
  logic [7:0] credit_taken;

  assign credit_kept  = credit_words + {7'd0, word_return};
  assign credit_taken = credit_kept - {4'd0, reserve_words};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_return  <= 1'b0;
      desc_return  <= 1'b0;
      credit_words <= 8'(STAGE_WORDS);
      desc_count   <= 4'(DESC_SLOTS);
    end else begin
      word_return  <= out_credit;
      desc_return  <= out_desc_credit;
      credit_words <= reserve ? credit_taken : credit_kept;
      desc_count   <= desc_count + {3'd0, desc_return} - {3'd0, desc_issue};
    end
  end

  assign credit_desc = desc_count != 4'd0;

  // output words
  logic data_clk;

  clock_gate u_data_gate (
    .clk      (clk),
    .enable   (scrambled_valid),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= scrambled_data;
    out_last <= scrambled_last;
  end

  // descriptors
  logic desc_clk;

  clock_gate u_desc_gate (
    .clk      (clk),
    .enable   (desc_issue),
    .scan_en  (scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    out_desc_ctx      <= desc_ctx;
    out_desc_deadline <= desc_deadline;
    out_desc_cell     <= desc_cell;
    out_desc_bits     <= desc_e;
    out_desc_cwlast   <= desc_cwlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_desc_valid <= 1'b0;
    end else begin
      out_valid      <= scrambled_valid;
      out_desc_valid <= desc_issue;
    end
  end

  // checks wait for a full reset
  logic reset_seen;

  checks_enable u_checks_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (reset_seen)
  );

  // credits never go below zero nor above their reset values
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (credit_words <= 8'(STAGE_WORDS))
        else $error("lane_out: more word credits returned than taken");
      assert (desc_count <= 4'(DESC_SLOTS))
        else $error("lane_out: more descriptor credits returned than taken");
    end
  end

endmodule
