module dlbp_lane #(
  parameter int CONTEXT_CACHE_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         cbw_valid,
  output logic         cbw_ready,
  input  logic [255:0] cbw_data,
  input  logic         cbw_last,
  input  logic [3:0]   cbw_slot,
  input  logic [7:0]   cbw_ctx,
  input  logic         ctx_push_valid,
  input  logic [3:0]   ctx_push_slot,
  input  logic [7:0]   ctx_push_ctx,
  input  logic [255:0] ctx_push_data,
  input  logic         ctx_recall_valid,
  input  logic [3:0]   ctx_recall_slot,
  output logic         ctx_wb_valid,
  input  logic         ctx_wb_ready,
  output logic [7:0]   ctx_wb_ctx,
  output logic [3:0]   ctx_wb_slot,
  output logic [127:0] ctx_wb_data,
  output logic [15:0]  sch_work,
  output logic [1:0]   sch_pending,
  output logic         sch_len_error,
  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic         out_last,
  input  logic         out_credit,
  output logic         out_desc_valid,
  output logic [7:0]   out_desc_ctx,
  output logic [31:0]  out_desc_deadline,
  output logic [3:0]   out_desc_cell,
  output logic [15:0]  out_desc_bits,
  output logic         out_desc_cwlast,
  input  logic         out_desc_credit
);

  import dlbp_pkg::*;

  typedef struct {
    logic [7:0]  ctx;
    logic [3:0]  slot;
    int          beats;
    logic [31:0] tag;
  } codeblock_t;

  typedef struct {
    logic [7:0]   ctx;
    logic [3:0]   slot;
    logic [127:0] data;
    int           kind;
  } writeback_t;

  localparam int WB_VICTIM = 0;
  localparam int WB_RECALL = 1;
  localparam int WB_END    = 2;

  int           ready_pct;
  logic         seen_reset = 1'b0;
  int           reset_cycles = 0;
  int           trace_ctx;
  int           wb_delay;
  int           wb_wait;
  logic         wb_drawn;
  int           lane_index;
  logic         slot_valid [16];
  logic [7:0]   slot_ctx   [16];
  logic [255:0] slot_entry [16];
  codeblock_t   inbox [$];
  writeback_t   wb_queue [$];
  codeblock_t   current;
  logic         busy;
  int           rx_beats;
  logic [7:0]   rx_ctx;
  logic [3:0]   rx_slot;
  logic [31:0]  rx_tag;
  logic         push_waiting;
  logic [3:0]   push_slot_q;
  logic [7:0]   push_ctx_q;
  logic [255:0] push_data_q;
  logic         recall_waiting;
  int           quiet_until;
  int           cycle;
  int           word_credits;
  int           desc_credits;
  logic         desc_sent;
  int           words_total;
  int           words_done;
  logic [7:0]   cur_r;
  logic [7:0]   cur_c;
  logic [15:0]  cur_e;

  // counts for the bench
  int           pushes;
  int           victims;
  int           recalls;
  int           ends;
  int           codeblocks;

  assign scan_out = '0;

  initial begin
    string path;
    path = $sformatf("%m");
    lane_index = path.getc(path.len() - 1) - "0";
    ready_pct = 90;
    wb_delay  = 0;
    trace_ctx = -1;
    void'($value$plusargs("trace_ctx=%d", trace_ctx));
    void'($value$plusargs("wb_delay=%d", wb_delay));
    if (lane_index == 0) begin
      void'($value$plusargs("lane0_ready=%d", ready_pct));
    end else begin
      void'($value$plusargs("lane_ready=%d", ready_pct));
    end
  end

  function automatic logic [15:0] entry_e(logic [255:0] entry, logic [7:0] r);
    logic [15:0] e0;
    e0 = entry[E0_LSB +: E0_W];
    if (r < entry[SPLIT_LSB +: SPLIT_W]) begin
      return e0;
    end
    return e0 + 16'(entry[LAYERS_LSB +: LAYERS_W]) * 16'(entry[QM_LSB +: QM_W]);
  endfunction

  function automatic int cached_words();
    int total;
    total = words_total - words_done;
    foreach (inbox[i]) begin
      total += 32;
    end
    return total;
  endfunction

  // the lane's side of the message rules; every breach of the top's side
  // is an error
  always @(posedge clk) begin
    // checks start after a reset of several cycles, not at a power-up value
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles > 4) begin
      seen_reset = 1'b1;
    end
    if (!rst_n) begin
      cycle          <= 0;
      cbw_ready      <= 1'b0;
      ctx_wb_valid   <= 1'b0;
      out_valid      <= 1'b0;
      out_last       <= 1'b0;
      out_desc_valid <= 1'b0;
      sch_len_error  <= 1'b0;
      sch_work       <= '0;
      sch_pending    <= '0;
      for (int s = 0; s < 16; s++) begin
        slot_valid[s] = 1'b0;
      end
      inbox.delete();
      wb_queue.delete();
      busy           = 1'b0;
      rx_beats       = 0;
      push_waiting   = 1'b0;
      recall_waiting = 1'b0;
      quiet_until    = 0;
      wb_wait        = 0;
      wb_drawn       = 1'b0;
      word_credits   = 128;
      desc_credits   = 8;
      words_total    = 0;
      words_done     = 0;
    end else begin
      cycle <= cycle + 1;
      out_valid      <= 1'b0;
      out_last       <= 1'b0;
      out_desc_valid <= 1'b0;
      sch_len_error  <= 1'b0;

      if (out_credit) begin
        word_credits++;
      end
      if (out_desc_credit) begin
        desc_credits++;
      end
      if (word_credits > 128 || desc_credits > 8) begin
        if (seen_reset) $error("lane %0d: credits above their reset value", lane_index);
      end

      // codeblock beats
      if (cbw_valid && cbw_ready) begin
        if (rx_beats == 0) begin
          rx_ctx  = cbw_ctx;
          rx_slot = cbw_slot;
          rx_tag  = cbw_data[31:0];
        end else if (rx_ctx != cbw_ctx || rx_slot != cbw_slot) begin
          if (seen_reset) $error("lane %0d: context or slot changed inside a codeblock", lane_index);
        end
        rx_beats++;
        if (cbw_last) begin
          inbox.push_back('{ctx: rx_ctx, slot: rx_slot, beats: rx_beats, tag: rx_tag});
          rx_beats = 0;
        end
      end
      cbw_ready <= ($urandom_range(99) < ready_pct) && (inbox.size() < 4);

      // write-backs
      if (ctx_wb_valid && ctx_wb_ready) begin
        writeback_t done_wb;
        done_wb  = wb_queue.pop_front();
        wb_drawn = 1'b0;
        if (done_wb.kind == WB_VICTIM) begin
          slot_valid[push_slot_q] = 1'b1;
          slot_ctx[push_slot_q]   = push_ctx_q;
          slot_entry[push_slot_q] = push_data_q;
          push_waiting = 1'b0;
        end
        if (done_wb.kind == WB_RECALL) begin
          recall_waiting = 1'b0;
        end
      end

      // push and recall
      if (ctx_push_valid || ctx_recall_valid) begin
        if (push_waiting || recall_waiting || cycle < quiet_until) begin
          if (seen_reset) $error("lane %0d: push or recall before the previous one finished", lane_index);
        end
        if (ctx_push_valid && ctx_recall_valid) begin
          if (seen_reset) $error("lane %0d: push and recall in one cycle", lane_index);
        end
      end
      if (ctx_wb_valid && ctx_wb_ready && (ctx_wb_ctx == 8'(trace_ctx) || push_ctx_q == 8'(trace_ctx))) begin
        $display("%t lane %0d: write-back of %0d slot %0d accepted", $time, lane_index, ctx_wb_ctx, ctx_wb_slot);
      end
      if (ctx_push_valid && (ctx_push_ctx == 8'(trace_ctx) || (slot_valid[ctx_push_slot] && slot_ctx[ctx_push_slot] == 8'(trace_ctx)))) begin
        $display("%t lane %0d: push of %0d into slot %0d (old valid %0b ctx %0d)", $time, lane_index, ctx_push_ctx,
                 ctx_push_slot, slot_valid[ctx_push_slot], slot_ctx[ctx_push_slot]);
      end
      if (ctx_recall_valid && slot_ctx[ctx_recall_slot] == 8'(trace_ctx)) begin
        $display("%t lane %0d: recall of slot %0d (ctx %0d)", $time, lane_index, ctx_recall_slot, slot_ctx[ctx_recall_slot]);
      end
      if (cbw_valid && cbw_ready && cbw_last && cbw_ctx == 8'(trace_ctx)) begin
        $display("%t lane %0d: codeblock of %0d for slot %0d received", $time, lane_index, cbw_ctx, cbw_slot);
      end
      if (ctx_push_valid) begin
        int s;
        s = ctx_push_slot;
        pushes++;
        if (s >= CONTEXT_CACHE_ENTRIES) begin
          if (seen_reset) $error("lane %0d: push to slot %0d", lane_index, s);
        end
        if (slot_valid[s]) begin
          foreach (inbox[i]) begin
            if (inbox[i].slot == 4'(s) && inbox[i].ctx == slot_ctx[s]) begin
              if (seen_reset) $error("lane %0d: push replaces context %0d with a codeblock waiting", lane_index, slot_ctx[s]);
            end
          end
          if (busy && current.slot == 4'(s)) begin
            if (seen_reset) $error("lane %0d: push replaces the context being processed", lane_index);
          end
          victims++;
          wb_queue.push_back('{ctx: slot_ctx[s], slot: 4'(s), data: slot_entry[s][255:128], kind: WB_VICTIM});
          slot_valid[s] = 1'b0;
          push_waiting  = 1'b1;
          push_slot_q   = 4'(s);
          push_ctx_q    = ctx_push_ctx;
          push_data_q   = ctx_push_data;
        end else begin
          slot_valid[s] = 1'b1;
          slot_ctx[s]   = ctx_push_ctx;
          slot_entry[s] = ctx_push_data;
          quiet_until   = cycle + 4;
        end
      end
      if (ctx_recall_valid) begin
        int s;
        s = ctx_recall_slot;
        recalls++;
        if (!slot_valid[s]) begin
          if (seen_reset) $error("lane %0d: recall of an empty slot %0d", lane_index, s);
        end else begin
          foreach (inbox[i]) begin
            if (inbox[i].slot == 4'(s)) begin
              if (seen_reset) $error("lane %0d: recall of a slot with a codeblock waiting", lane_index);
            end
          end
          if (busy && current.slot == 4'(s)) begin
            if (seen_reset) $error("lane %0d: recall of the context being processed", lane_index);
          end
          wb_queue.push_back('{ctx: slot_ctx[s], slot: 4'(s), data: slot_entry[s][255:128], kind: WB_RECALL});
          slot_valid[s]  = 1'b0;
          recall_waiting = 1'b1;
        end
      end

      // processing, one word a cycle
      if (!busy && inbox.size() != 0) begin
        codeblock_t head;
        head = inbox[0];
        if (!(push_waiting && push_slot_q == head.slot)) begin
          if (!slot_valid[head.slot] || slot_ctx[head.slot] != head.ctx) begin
            if (seen_reset) $error("lane %0d: codeblock of context %0d finds slot %0d without it", lane_index, head.ctx, head.slot);
            void'(inbox.pop_front());
          end else begin
            logic [255:0] entry;
            current = inbox.pop_front();
            entry   = slot_entry[head.slot];
            cur_r   = entry[R_LSB +: R_W];
            cur_c   = entry[NCBLK_LSB +: NCBLK_W];
            cur_e   = entry_e(entry, cur_r);
            words_total = (int'(cur_e) + 63) / 64;
            words_done  = 0;
            desc_sent   = 1'b0;
            busy        = 1'b1;
            if (current.beats != (66 * int'(entry[ZC_LSB +: ZC_W]) + 255) / 256) begin
              sch_len_error <= 1'b1;
            end
          end
        end
      end
      // the descriptor goes out with the first word
      if (busy && !desc_sent && desc_credits > 0) begin
        logic [255:0] entry;
        entry = slot_entry[current.slot];
        out_desc_valid    <= 1'b1;
        out_desc_ctx      <= current.ctx;
        out_desc_deadline <= entry[D0_LSB +: D0_W] + 32'(cur_r) * 32'(entry[STEP_LSB +: STEP_W]);
        out_desc_cell     <= entry[CELL_LSB +: CELL_W];
        out_desc_bits     <= cur_e;
        out_desc_cwlast   <= (cur_r == cur_c - 8'd1);
        desc_credits--;
        desc_sent = 1'b1;
      end
      if (busy && desc_sent && word_credits > 0) begin
        out_valid <= 1'b1;
        out_data  <= {current.ctx, cur_r, 16'(words_done), current.tag};
        out_last  <= (words_done == words_total - 1);
        word_credits--;
        words_done++;
        if (words_done == words_total) begin
          int s;
          s = current.slot;
          codeblocks++;
          busy = 1'b0;
          slot_entry[s][R_LSB +: R_W]   = cur_r + 8'd1;
          slot_entry[s][X1_LSB +: X1_W] = 31'(cur_r + 8'd1) * 31'd7;
          if (current.ctx == 8'(trace_ctx)) begin
            $display("%t lane %0d: codeblock r %0d of %0d done", $time, lane_index, cur_r, current.ctx);
          end
          if (cur_r + 8'd1 >= cur_c) begin
            ends++;
            slot_entry[s][DONE_BIT] = 1'b1;
            wb_queue.push_back('{ctx: slot_ctx[s], slot: 4'(s), data: slot_entry[s][255:128], kind: WB_END});
            slot_valid[s] = 1'b0;
          end
        end
      end

      // a write-back may take its time, which widens the window in which
      // the top must hold back its context
      if (wb_queue.size() != 0 && !wb_drawn) begin
        wb_wait  = (wb_delay != 0) ? $urandom_range(0, wb_delay) : 0;
        wb_drawn = 1'b1;
      end
      if (wb_wait != 0) begin
        wb_wait--;
        ctx_wb_valid <= 1'b0;
      end else if (wb_queue.size() != 0) begin
        ctx_wb_valid <= 1'b1;
        ctx_wb_ctx   <= wb_queue[0].ctx;
        ctx_wb_slot  <= wb_queue[0].slot;
        ctx_wb_data  <= wb_queue[0].data;
      end else begin
        ctx_wb_valid <= 1'b0;
      end
      // other lanes can claim a full queue, so that every context lands on lane 0
      sch_work    <= (lane_index != 0 && $test$plusargs("lane0_only")) ? 16'hFFFF : 16'(cached_words());
      sch_pending <= (inbox.size() > 3) ? 2'd3 : 2'(inbox.size());
    end
  end

endmodule
