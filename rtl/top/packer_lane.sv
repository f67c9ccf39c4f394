module packer_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         out_valid,
  output logic         out_credit,
  input  logic         out_desc_valid,
  input  logic [7:0]   out_desc_ctx,
  input  logic [31:0]  out_desc_deadline,
  input  logic [3:0]   out_desc_cell,
  input  logic [15:0]  out_desc_bits,
  input  logic         out_desc_cwlast,
  output logic         out_desc_credit,

  output logic [6:0]   stage_waddr,
  output logic         stage_read,
  output logic [6:0]   stage_raddr,
  input  logic [63:0]  stage_rdata,

  output logic         beat_ready,
  input  logic         beat_take,
  output logic [255:0] beat_data,
  output logic [8:0]   beat_user,
  output logic         beat_last,
  output logic         beat_end,
  output logic [7:0]   beat_ctx,
  output logic [31:0]  beat_deadline,
  output logic [3:0]   beat_cell,

  output logic         drain_valid,
  output logic [7:0]   drain_ctx
);

  // descriptor queue
  logic [7:0]   desc_ctx      [8];
  logic [31:0]  desc_deadline [8];
  logic [3:0]   desc_cell     [8];
  logic [15:0]  desc_bits     [8];
  logic         desc_cwlast   [8];
  logic [7:0]   desc_beats    [8];
  logic [3:0]   desc_wr;
  logic [3:0]   desc_build;
  logic [3:0]   desc_out;

  // staging buffer
  logic [6:0]   stage_wptr;
  logic [6:0]   stage_rptr;
  logic [7:0]   avail;
  logic [7:0]   avail_more;
  logic [7:0]   avail_less;

  // assembly
  logic         build_active;
  logic [9:0]   build_words_left;
  logic [1:0]   build_pos;
  logic         build_slot;
  logic         build_load;
  logic         issue;
  logic         build_slot_busy;
  logic         issue_beat_end;
  logic         issue_cb_end;
  logic [15:0]  build_bits;
  logic [2:0]   rd_valid;
  logic         rd_slot [3];
  logic [1:0]   rd_pos  [3];
  logic [2:0]   rd_end;
  logic [1:0]   slot_busy;
  logic [1:0]   slot_full;
  logic [255:0] slot_data [2];

  // head of the output
  logic         head_valid;
  logic [1:0]   head_settled;
  logic [7:0]   head_ctx;
  logic [31:0]  head_deadline;
  logic [3:0]   head_cell;
  logic         head_cwlast;
  logic [7:0]   head_beats_left;
  logic [8:0]   head_last_user;
  logic         out_slot;
  logic         head_load;
  logic         head_final;
  logic [7:0]   head_bits;

  // descriptors, straight from the lane's ports
  for (genvar i = 0; i < 8; i++) begin : g_desc
    logic        desc_clk;
    logic [7:0]  ctx_q;
    logic [31:0] deadline_q;
    logic [3:0]  cell_q;
    logic [15:0] bits_q;
    logic        cwlast_q;

    clock_gate u_cg (
      .clk       (clk),
      .enable    (out_desc_valid && desc_wr[2:0] == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      ctx_q      <= out_desc_ctx;
      deadline_q <= out_desc_deadline;
      cell_q     <= out_desc_cell;
      bits_q     <= out_desc_bits;
      cwlast_q   <= out_desc_cwlast;
    end

    assign desc_ctx[i]      = ctx_q;
    assign desc_deadline[i] = deadline_q;
    assign desc_cell[i]     = cell_q;
    assign desc_bits[i]     = bits_q;
    assign desc_cwlast[i]   = cwlast_q;

    // beats of each waiting codeblock, formed off the head's load path
    assign desc_beats[i] = bits_q[15:8] + 8'(bits_q[7:0] != '0);
  end

  // staging writes take the lane's words as they come
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_wr    <= '0;
      stage_wptr <= '0;
      avail      <= '0;
    end else begin
      desc_wr    <= desc_wr + 4'(out_desc_valid);
      stage_wptr <= stage_wptr + 7'(out_valid);
      avail      <= issue ? avail_less : avail_more;
    end
  end

  assign stage_waddr = stage_wptr;

  // both sums ready before the read decision, which arrives late
  assign avail_more = avail + 8'(out_valid);
  assign avail_less = avail_more - 1'b1;

  // staging reads, one word a cycle into the beat slots
  assign build_bits       = desc_bits[desc_build[2:0]];
  // two beat slots cover the read latency at one beat in four cycles: a slot
  // is refilled and offered again eight cycles after the arbiter takes it
  assign build_slot_busy = slot_busy[build_slot];
  assign issue           = build_active && (avail != '0) && ((build_pos != '0) || !build_slot_busy);
  assign issue_cb_end    = (build_words_left == 10'd1);
  assign issue_beat_end  = issue_cb_end || (build_pos == 2'd3);
  assign build_load      = (desc_build != desc_wr) && (!build_active || (issue && issue_cb_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_build       <= '0;
      build_active     <= 1'b0;
      build_words_left <= '0;
      build_pos        <= '0;
      build_slot       <= '0;
      stage_rptr       <= '0;
    end else begin
      if (issue) begin
        stage_rptr       <= stage_rptr + 1'b1;
        build_words_left <= build_words_left - 1'b1;
        build_pos        <= issue_beat_end ? 2'd0 : build_pos + 1'b1;
        if (issue_beat_end) begin
          build_slot <= !build_slot;
        end
        if (issue_cb_end) begin
          build_active <= 1'b0;
        end
      end
      if (build_load) begin
        desc_build       <= desc_build + 1'b1;
        build_active     <= 1'b1;
        build_words_left <= build_bits[15:6] + 10'(build_bits[5:0] != '0);
      end
    end
  end

  assign stage_read  = issue;
  assign stage_raddr = stage_rptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit <= 1'b0;
      rd_valid   <= '0;
    end else begin
      out_credit <= issue;
      rd_valid   <= {rd_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    rd_slot[0] <= build_slot;
    rd_pos[0]  <= build_pos;
    rd_end[0]  <= issue_beat_end;
    for (int i = 1; i < 3; i++) begin
      rd_slot[i] <= rd_slot[i-1];
      rd_pos[i]  <= rd_pos[i-1];
      rd_end[i]  <= rd_end[i-1];
    end
  end

  // beat slots, one clock gate per word
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic        word_clk;
      logic [63:0] word_q;

      clock_gate u_cg (
        .clk       (clk),
        .enable    (rd_valid[2] && rd_slot[2] == 1'(s) && rd_pos[2] == 2'(w)),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= stage_rdata;
      end

      assign slot_data[s][64*w +: 64] = word_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_full <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (issue && build_pos == '0 && build_slot == 1'(s)) begin
          slot_busy[s] <= 1'b1;
        end
        if (beat_take && out_slot == 1'(s)) begin
          slot_busy[s] <= 1'b0;
          slot_full[s] <= 1'b0;
        end
        if (rd_valid[2] && rd_end[2] && rd_slot[2] == 1'(s)) begin
          slot_full[s] <= 1'b1;
        end
      end
    end
  end

  // head descriptor, kept in flops for the arbiter
  assign head_bits  = desc_bits[desc_out[2:0]][7:0];
  assign head_load  = !head_valid && (desc_out != desc_wr);
  assign head_final = (head_beats_left == 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      head_settled    <= '0;
      desc_out        <= '0;
      out_slot        <= '0;
      head_beats_left <= '0;
      out_desc_credit <= 1'b0;
      drain_valid     <= 1'b0;
    end else begin
      out_desc_credit <= 1'b0;
      drain_valid     <= 1'b0;
      head_settled    <= {head_settled[0], head_valid} & {2{!(beat_take && head_final)}};
      if (head_load) begin
        head_valid      <= 1'b1;
        head_beats_left <= desc_beats[desc_out[2:0]];
      end
      if (beat_take) begin
        out_slot        <= !out_slot;
        head_beats_left <= head_beats_left - 1'b1;
        if (head_final) begin
          head_valid      <= 1'b0;
          desc_out        <= desc_out + 1'b1;
          out_desc_credit <= 1'b1;
          drain_valid     <= 1'b1;
        end
      end
    end
  end

  logic head_clk;

  clock_gate u_cg_head (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_ctx       <= desc_ctx[desc_out[2:0]];
    head_deadline  <= desc_deadline[desc_out[2:0]];
    head_cell      <= desc_cell[desc_out[2:0]];
    head_cwlast    <= desc_cwlast[desc_out[2:0]];
    head_last_user <= (head_bits == '0) ? 9'd256 : {1'b0, head_bits};
  end

  always_ff @(posedge clk) begin
    if (beat_take && head_final) begin
      drain_ctx <= head_ctx;
    end
  end

  // beat offered to the arbiter, once its two-step deadline comparison has
  // seen the head
  assign beat_ready    = head_settled[1] && slot_full[out_slot];
  assign beat_data     = slot_data[out_slot];
  assign beat_user     = head_final ? head_last_user : 9'd256;
  assign beat_end      = head_final;
  assign beat_last     = head_final && head_cwlast;
  assign beat_ctx      = head_ctx;
  assign beat_deadline = head_deadline;
  assign beat_cell     = head_cell;

endmodule
