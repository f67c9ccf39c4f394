module cb_reader
  import dlbp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // codeblock records from the start stage, one per buffer slot
  input  logic                rec_write,
  input  logic                rec_buffer,
  input  logic [14:0]         rec_k0,
  input  logic                rec_seg,
  input  logic                rec_filler_on,
  input  logic [14:0]         rec_ncb_m1,
  input  logic [14:0]         rec_fs_m1,
  input  logic [14:0]         rec_fe,
  input  logic [15:0]         rec_end_m1,
  input  logic [15:0]         rec_wrap_step,
  input  logic [15:0]         rec_skip_step,
  input  logic [14:0]         rec_wrap_thr,
  input  logic [14:0]         rec_skip_thr,
  input  logic [14:0]         rec_wrap_add,
  input  logic [14:0]         rec_skip_add,
  input  logic [16:0]         rec_wrap_thr_skip,
  input  logic [16:0]         rec_skip_thr_wrap,
  input  logic                rec_cross_first,
  input  logic [9:0]          rec_words,
  input  logic [6:0]          rec_last_bits,
  input  logic [8:0]          rec_first_need,
  input  logic [15:0]         rec_e,
  input  logic [QM_W-1:0]     rec_qm,
  input  logic [3:0]          rec_slot,
  input  logic [CTX_W-1:0]    rec_ctx,
  input  logic                rec_first_cb,
  input  logic [CINIT_W-1:0]  rec_cinit,
  input  logic [TIME_W-1:0]   rec_deadline,
  input  logic [CELL_W-1:0]   rec_cell,
  input  logic                rec_cwlast,
  output logic [1:0]          rec_free,

  // codeblock buffer read port
  output logic                read_next,
  output logic                read_now,
  output logic [7:0]          read_addr,
  input  logic [BEAT_W-1:0]   read_data,
  output logic                release_valid,
  output logic                release_buffer,

  // selected words toward the interleaver
  output logic                sel_valid,
  input  logic                sel_ready,
  output logic [LANE_WORD-1:0] sel_data,
  output logic                sel_last,
  output logic                sel_start,
  output logic [15:0]         sel_e,
  output logic [QM_W-1:0]     sel_qm,
  output logic [3:0]          sel_slot,
  output logic [CTX_W-1:0]    sel_ctx,
  output logic                sel_first_cb,
  output logic [CINIT_W-1:0]  sel_cinit,
  output logic [TIME_W-1:0]   sel_deadline,
  output logic [CELL_W-1:0]   sel_cell,
  output logic                sel_cwlast
);

  localparam int OUT_DEPTH = 5;
  localparam int DESC_W = 16 + QM_W + 4 + CTX_W + 1 + CINIT_W + TIME_W + CELL_W + 1;

  // codeblock records

  typedef struct packed {
    logic [14:0]       k0;
    logic              seg;
    logic              filler_on;
    logic [14:0]       ncb_m1;
    logic [14:0]       fs_m1;
    logic [14:0]       fe;
    logic [15:0]       end_m1;
    logic [15:0]       wrap_step;
    logic [15:0]       skip_step;
    logic [14:0]       wrap_thr;
    logic [14:0]       skip_thr;
    logic [14:0]       wrap_add;
    logic [14:0]       skip_add;
    logic [16:0]       wrap_thr_skip;
    logic [16:0]       skip_thr_wrap;
    logic              cross_first;
    logic [9:0]        words;
    logic [6:0]        last_bits;
    logic [8:0]        first_need;
    logic [DESC_W-1:0] desc;
  } record_t;

  record_t     record [2];
  record_t     record_in;
  logic [1:0]  rec_valid;
  logic [1:0]  rec_fetched;
  logic [1:0]  rec_copied;

  assign record_in = '{
    k0:        rec_k0,
    seg:       rec_seg,
    filler_on: rec_filler_on,
    ncb_m1:    rec_ncb_m1,
    fs_m1:     rec_fs_m1,
    fe:        rec_fe,
    end_m1:    rec_end_m1,
    wrap_step: rec_wrap_step,
    skip_step: rec_skip_step,
    wrap_thr:  rec_wrap_thr,
    skip_thr:  rec_skip_thr,
    wrap_add:  rec_wrap_add,
    skip_add:  rec_skip_add,
    wrap_thr_skip: rec_wrap_thr_skip,
    skip_thr_wrap: rec_skip_thr_wrap,
    cross_first: rec_cross_first,
    words:     rec_words,
    last_bits: rec_last_bits,
    first_need: rec_first_need,
    desc:      {rec_e, rec_qm, rec_slot, rec_ctx, rec_first_cb, rec_cinit,
                rec_deadline, rec_cell, rec_cwlast}
  };

  for (genvar b = 0; b < 2; b++) begin : g_record
    logic    record_clk;
    record_t stored;

    clock_gate u_record_gate (
      .clk      (clk),
      .enable   (rec_write && rec_buffer == 1'(b)),
      .scan_en  (scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored <= record_in;
    end

    assign record[b] = stored;
  end

  assign rec_free = ~rec_valid;

  // fetcher, one buffer word a cycle in circular-buffer order

  logic        fetch_buffer;
  logic        fetch_primed;
  logic [14:0] fetch_pos;
  logic [15:0] fetch_end_m1;
  logic        fetch_seg;
  logic        fetch_have;
  logic        fetch_go;
  logic        fetch_last;
  logic        fetch_prime;
  logic [14:0] seg_end_m1;
  logic        seg_at_end;
  logic [7:0]  last_bit;
  logic [1:0]  granule_first;
  logic [1:0]  granule_last;
  logic [2:0]  granule_count;
  logic [14:0] pos_step;
  logic [15:0] end_step;
  logic        seg_step;
  logic        fetch_clk;

  // request register and its copies along the read latency
  logic [3:0]  request_tail;
  logic [1:0]  request_first;
  logic [2:0]  request_count;
  logic [7:0]  request_last_bit;
  logic [7:0]  request_first_bit;
  logic        request_last;
  logic [3:0]  meta_tail   [1:2];
  logic [1:0]  meta_first  [1:2];
  logic [2:0]  meta_count  [1:2];
  logic [8:0]  meta_bits   [1:3];
  logic        meta_last   [1:2];
  logic [3:0]  meta_valid;
  logic        request_clk;

  // granule queue positions (mod 32, 16 entries)
  logic [4:0]  tail_reserved;
  logic [4:0]  tail_now;
  logic [4:0]  head;
  logic [4:0]  occupancy;
  logic        space_ok;

  // the tail takes the previous request's granules one cycle late, from the
  // request register, to keep the granule count out of the request decision
  assign tail_now  = tail_reserved + (meta_valid[0] ? 5'(request_count) : 5'd0);
  assign occupancy = tail_now - head;

  // The room check counts the granules of this cycle's own request. A
  // registered check must leave room for four, and a circular buffer within
  // one word then needs more than the twelve granules that leaves.
  logic [2:0] granule_bound;

  assign space_ok = 6'(occupancy) + 6'(granule_bound) <= 6'd16;

  assign fetch_have       = rec_valid[fetch_buffer] && !rec_fetched[fetch_buffer];
  assign fetch_go         = fetch_primed && fetch_have && space_ok;

  // constants of the segment being walked, kept in registers so that the
  // record select stays out of the one-cycle loop
  typedef struct packed {
    logic [14:0] end_m1;
    logic [15:0] step;
    logic [14:0] jump;
  } segment_t;

  function automatic segment_t segment_of(logic seg, logic [14:0] ncb_m1, logic [14:0] fs_m1,
                                         logic [14:0] fe, logic [15:0] wrap_step,
                                         logic [15:0] skip_step);
    segment_t x;
    if (seg) begin
      x.end_m1 = ncb_m1;
      x.step   = wrap_step;
      x.jump   = '0;
    end else begin
      x.end_m1 = fs_m1;
      x.step   = skip_step;
      x.jump   = fe;
    end
    return x;
  endfunction

  segment_t segment;
  segment_t segment_step;
  segment_t segment_prime;

  assign seg_end_m1 = segment.end_m1;
  assign seg_at_end = fetch_pos[14:8] == seg_end_m1[14:8];

  // the codeblock ends in this word once its last bit (fetch_end_m1) lies in it
  always_comb begin
    if (seg_at_end) begin
      fetch_last = fetch_end_m1 <= {1'b0, seg_end_m1};
    end else begin
      fetch_last = fetch_end_m1[15:8] == {1'b0, fetch_pos[14:8]};
    end
  end

  always_comb begin
    if (fetch_last) begin
      last_bit = fetch_end_m1[7:0];
    end else if (seg_at_end) begin
      last_bit = seg_end_m1[7:0];
    end else begin
      last_bit = 8'hFF;
    end
  end

  assign granule_first = fetch_pos[7:6];
  assign granule_last  = last_bit[7:6];
  assign granule_count = 3'(granule_last - granule_first) + 3'd1;

  // For the room check the granules of a request are counted up to the end of
  // the segment or the word, which leaves the codeblock's end out of it and
  // only ever counts more at a codeblock's last word.
  assign granule_bound = 3'((seg_at_end ? seg_end_m1[7:6] : 2'd3) - granule_first) + 3'd1;

  // next word, or the first word of the next segment
  always_comb begin
    pos_step     = {fetch_pos[14:8] + 7'd1, 8'd0};
    end_step     = fetch_end_m1;
    seg_step     = fetch_seg;
    segment_step = segment;
    if (seg_at_end) begin
      pos_step     = segment.jump;
      end_step     = fetch_end_m1 + segment.step;
      seg_step     = fetch_seg ? !record[fetch_buffer].filler_on : 1'b1;
      segment_step = segment_of(seg_step, record[fetch_buffer].ncb_m1, record[fetch_buffer].fs_m1,
                                record[fetch_buffer].fe, record[fetch_buffer].wrap_step,
                                record[fetch_buffer].skip_step);
    end
  end

  // The walk loads from a record in the cycle after the previous codeblock's
  // last word, or when the record arrives. Loading it in the cycle of the last
  // word would make the end test select every walk register.
  assign fetch_prime   = !fetch_primed && fetch_have;
  assign segment_prime = segment_of(record[fetch_buffer].seg, record[fetch_buffer].ncb_m1,
                                    record[fetch_buffer].fs_m1, record[fetch_buffer].fe,
                                    record[fetch_buffer].wrap_step, record[fetch_buffer].skip_step);

  clock_gate u_fetch_gate (
    .clk      (clk),
    .enable   (fetch_go || fetch_prime),
    .scan_en  (scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (!fetch_primed) begin
      fetch_pos    <= record[fetch_buffer].k0;
      fetch_end_m1 <= record[fetch_buffer].end_m1;
      fetch_seg    <= record[fetch_buffer].seg;
      segment      <= segment_prime;
    end else begin
      fetch_pos    <= pos_step;
      fetch_end_m1 <= end_step;
      fetch_seg    <= seg_step;
      segment      <= segment_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_buffer  <= 1'b0;
      fetch_primed  <= 1'b0;
      tail_reserved <= '0;
    end else begin
      if (fetch_go && fetch_last) begin
        fetch_buffer <= !fetch_buffer;
        fetch_primed <= 1'b0;
      end else if (fetch_prime) begin
        fetch_primed <= 1'b1;
      end
      tail_reserved <= tail_now;
    end
  end

  assign read_next      = fetch_go;
  assign release_valid  = fetch_go && fetch_last;
  assign release_buffer = fetch_buffer;

  // request register and the return pipeline (data three cycles after the request)
  clock_gate u_request_gate (
    .clk      (clk),
    .enable   (fetch_go),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    read_addr     <= {fetch_buffer, fetch_pos[14:8]};
    request_tail  <= tail_now[3:0];
    request_first <= granule_first;
    request_count <= granule_count;
    request_last_bit  <= last_bit;
    request_first_bit <= fetch_pos[7:0];
    request_last  <= fetch_last;
  end

  always_ff @(posedge clk) begin
    meta_tail[1]  <= request_tail;
    meta_first[1] <= request_first;
    meta_count[1] <= request_count;
    meta_bits[1]  <= 9'(request_last_bit - request_first_bit) + 9'd1;
    meta_last[1]  <= request_last;
    meta_tail[2]  <= meta_tail[1];
    meta_first[2] <= meta_first[1];
    meta_count[2] <= meta_count[1];
    meta_bits[2]  <= meta_bits[1];
    meta_last[2]  <= meta_last[1];
    meta_bits[3]  <= meta_bits[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= '0;
    end else begin
      meta_valid <= {meta_valid[2:0], fetch_go};
    end
  end

  assign read_now = meta_valid[0];

  // granule queue, 16 granules of 64 bits in four banks by index mod 4

  logic [LANE_WORD-1:0] granule [16];
  logic [15:0]          granule_flag;
  logic                 arrive;
  logic [8:0]           arrive_bits;

  assign arrive      = meta_valid[3];
  assign arrive_bits = arrive ? meta_bits[3] : 9'd0;

  // The bank controls of an arriving word are worked out a cycle ahead from
  // the request's second copy, with a source select for each half word, so
  // that the read data only passes a multiplexer on its way into the queue.
  logic [3:0][3:0]      arrive_write;
  logic [3:0][1:0][1:0] arrive_source;
  logic [3:0]           arrive_flag;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      logic [3:0] slot_base;
      offset    = 2'(b) - meta_tail[2][1:0];
      slot_base = meta_tail[2] + 4'(3 - b);
      for (int e = 0; e < 4; e++) begin
        arrive_write[b][e] <= rst_n && meta_valid[2] && {1'b0, offset} < meta_count[2] &&
                              slot_base[3:2] == 2'(e);
      end
      arrive_source[b] <= {2{meta_first[2] + offset}};
      arrive_flag[b]   <= meta_last[2] && {1'b0, offset} == meta_count[2] - 3'd1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [LANE_WORD-1:0] bank_data;

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign bank_data[32*h +: 32] = read_data[arrive_source[b][h]*LANE_WORD + 32*h +: 32];
    end

    for (genvar e = 0; e < 4; e++) begin : g_slot
      logic entry_clk;
      logic [LANE_WORD-1:0] data_q;
      logic                 flag_q;

      clock_gate u_entry_gate (
        .clk      (clk),
        .enable   (arrive_write[b][e]),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= bank_data;
        flag_q <= arrive_flag[b];
      end

      assign granule[e*4+b]      = data_q;
      assign granule_flag[e*4+b] = flag_q;
    end
  end

  // select pointer

  logic        p_loaded;
  logic        p_take;
  logic [3:0]  p_take_copy;
  record_t     record_const;
  record_t     record_sums;
  record_t     record_state;
  record_t     record_desc;

  // the record in use is read through four copies of p_take, for the plain
  // constants, the constants with sums, the pointer state and the descriptor
  assign record_const = record[p_take_copy[0]];
  assign record_state = record[p_take_copy[1]];
  assign record_desc  = record[p_take_copy[2]];
  assign record_sums  = record[p_take_copy[3]];
  logic [14:0] p_pos;
  logic        p_seg;
  logic [9:0]  p_words;
  logic        p_first;
  logic [10:0] bits_avail;
  logic [2:0]  credit;

  // constants of the running codeblock
  logic        p_filler_on;
  logic [14:0] p_ncb_m1;
  logic [14:0] p_fs_m1;
  logic [6:0]  p_wrap_shift;
  logic [6:0]  p_skip_shift;
  logic [14:0] p_wrap_thr;
  logic [14:0] p_skip_thr;
  logic [14:0] p_wrap_add;
  logic [14:0] p_skip_add;
  logic [6:0]  p_last_bits;
  logic [8:0]  p_need;

  logic        p_last_word;
  logic [6:0]  p_bits;
  logic        p_fire;
  logic        p_switch;
  logic        p_next_ready;
  logic        p_cross;
  logic [14:0] p_step;
  logic        p_seg_step;
  logic [14:0] p_seg_end_m1;
  logic [6:0]  p_run;
  logic        p_two_before;
  logic        pop_word;
  logic        pop_last;
  logic [1:0]  desc_count;

  // A codeblock starts only with its first 256 bits at hand (or all of them).
  // That covers the fetch latency when its first words lie around a skip or a
  // wrap, and a prefetched codeblock has them long before. The need of the
  // next word is registered with the pointer. The bits of a fired word leave
  // the count one cycle later, so the fire decision compares against the need
  // plus the bits still to leave (need_total), and the count adds registers only.
  logic [9:0]  need_total;
  logic [6:0]  fired_bits;

  assign p_bits      = p_last_word ? p_last_bits : 7'd64;
  assign p_fire      = p_loaded && credit < 3'(OUT_DEPTH) && bits_avail >= {1'b0, need_total};

  // Of the four cases of the pointer update, p+64+F-Ncb never occurs, because
  // the acceptance rule keeps the skip and the wrap at least 64 bits apart.
  // The jump flag p_cross is a register. Each step adds 64, the wrap add or
  // the skip add to p, so the flag of the next word compares p itself against
  // the threshold of the next segment less that step, all worked out at the
  // switch, and the compares run beside the adders.
  logic signed [16:0] p_step_thr_wrap;
  logic signed [16:0] p_step_thr_skip;
  logic signed [16:0] p_wrap_thr_wrap;
  logic signed [16:0] p_wrap_thr_skip;
  logic signed [16:0] p_skip_thr_wrap;
  logic signed [16:0] p_pos_long;
  logic [14:0]        p_jump_add;
  logic               p_cross_next;
  logic               p_cross_first;

  assign p_pos_long   = {2'b00, p_pos};
  assign p_seg_end_m1 = p_seg ? p_ncb_m1 : p_fs_m1;

  always_comb begin
    if (!p_cross) begin
      p_cross_next = p_seg ? p_pos_long >= p_step_thr_wrap : p_filler_on && p_pos_long >= p_step_thr_skip;
    end else if (p_seg) begin
      p_cross_next = p_filler_on ? p_pos_long >= p_wrap_thr_skip : p_pos_long >= p_wrap_thr_wrap;
    end else begin
      p_cross_next = p_pos_long >= p_skip_thr_wrap;
    end
  end

  assign p_cross_first = record_state.cross_first;

  always_comb begin
    p_step     = {p_pos[14:6] + 9'd1, p_pos[5:0]};
    p_seg_step = p_seg;
    if (p_cross) begin
      p_step     = p_pos + p_jump_add;
      p_seg_step = p_seg ? !p_filler_on : 1'b1;
    end
  end

  // bits of the word before the skip or wrap, and whether they span two granules
  assign p_run        = p_cross ? 7'(p_seg_end_m1[6:0] - p_pos[6:0]) + 7'd1 : 7'd64;
  assign p_two_before = p_cross && p_pos[14:6] != p_seg_end_m1[14:6];

  assign p_next_ready = rec_valid[p_take] && !rec_copied[p_take];
  assign p_switch     = (!p_loaded || (p_fire && p_last_word)) && desc_count != 2'd2 && p_next_ready;

  logic p_const_clk;

  clock_gate u_const_gate (
    .clk      (clk),
    .enable   (p_switch),
    .scan_en  (scan_en),
    .gated_clk(p_const_clk)
  );

  always_ff @(posedge p_const_clk) begin
    p_filler_on  <= record_const.filler_on;
    p_ncb_m1     <= record_const.ncb_m1;
    p_fs_m1      <= record_const.fs_m1;
    p_wrap_shift <= 7'd63 - record_sums.ncb_m1[6:0];
    p_skip_shift <= {1'b0, record_sums.fe[5:0]} + 7'd63 - record_sums.fs_m1[6:0];
    p_wrap_thr   <= record_const.wrap_thr;
    p_skip_thr   <= record_const.skip_thr;
    p_step_thr_wrap <= 17'(record_sums.wrap_thr) - 17'sd64;
    p_step_thr_skip <= 17'(record_sums.skip_thr) - 17'sd64;
    p_wrap_thr_wrap <= {1'b0, record_sums.wrap_thr, 1'b0};
    p_wrap_thr_skip <= record_const.wrap_thr_skip;
    p_skip_thr_wrap <= record_const.skip_thr_wrap;
    p_wrap_add   <= record_const.wrap_add;
    p_skip_add   <= record_const.skip_add;
    p_last_bits  <= record_const.last_bits;
  end

  logic p_state_clk;

  clock_gate u_state_gate (
    .clk      (clk),
    .enable   (p_switch || p_fire),
    .scan_en  (scan_en),
    .gated_clk(p_state_clk)
  );

  // The state registers only clock at a fire or a switch, and a fire of the
  // last word that finds no next record leaves them unused until the switch,
  // so the registered condition picks the switch values.
  always_ff @(posedge p_state_clk) begin
    if (!p_loaded || p_last_word) begin
      p_pos       <= record_state.k0;
      p_seg       <= record_state.seg;
      p_words     <= record_state.words;
      p_last_word <= record_state.words == 10'd1;
      p_need      <= record_state.first_need;
      p_cross     <= p_cross_first;
      p_jump_add  <= record_state.seg ? record_state.wrap_add : record_state.skip_add;
    end else begin
      p_pos       <= p_step;
      p_seg       <= p_seg_step;
      p_words     <= p_words - 10'd1;
      p_last_word <= p_words == 10'd2;
      p_need      <= (p_words == 10'd2) ? {2'd0, p_last_bits} : 9'd64;
      p_cross     <= p_cross_next;
      p_jump_add  <= p_seg_step ? p_wrap_add : p_skip_add;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_loaded   <= 1'b0;
      p_take     <= 1'b0;
      p_take_copy <= '0;
      p_first    <= 1'b0;
      bits_avail <= '0;
      fired_bits <= '0;
      need_total <= '0;
      credit     <= '0;
    end else begin
      if (p_switch) begin
        p_loaded <= 1'b1;
        p_take   <= !p_take;
        p_take_copy <= ~p_take_copy;
        p_first  <= 1'b1;
      end else if (p_fire) begin
        p_first <= 1'b0;
        if (p_last_word) begin
          p_loaded <= 1'b0;
        end
      end
      bits_avail <= bits_avail + {2'b00, arrive_bits} - {4'd0, fired_bits};
      fired_bits <= p_fire ? p_bits : 7'd0;
      if (p_switch) begin
        need_total <= {1'b0, record_state.first_need} + (p_fire ? {3'd0, p_bits} : 10'd0);
      end else if (p_fire) begin
        need_total <= ((p_words == 10'd2) ? {3'd0, p_last_bits} : 10'd64) + {3'd0, p_bits};
      end else begin
        need_total <= {1'b0, p_need};
      end
      credit     <= credit + (p_fire ? 3'd1 : 3'd0) - (pop_word ? 3'd1 : 3'd0);
    end
  end

  // record bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid   <= '0;
      rec_fetched <= '0;
      rec_copied  <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (rec_valid[b] && (rec_fetched[b] || (fetch_go && fetch_last && fetch_buffer == 1'(b))) &&
            (rec_copied[b] || (p_switch && p_take == 1'(b)))) begin
          rec_valid[b]   <= 1'b0;
          rec_fetched[b] <= 1'b0;
          rec_copied[b]  <= 1'b0;
        end else begin
          if (rec_write && rec_buffer == 1'(b)) begin
            rec_valid[b] <= 1'b1;
          end
          if (fetch_go && fetch_last && fetch_buffer == 1'(b)) begin
            rec_fetched[b] <= 1'b1;
          end
          if (p_switch && p_take == 1'(b)) begin
            rec_copied[b] <= 1'b1;
          end
        end
      end
    end
  end

  // descriptor queue, one entry per codeblock between switch and last word out
  logic [DESC_W-1:0] desc [2];
  logic              desc_wp;
  logic              desc_rp;

  for (genvar i = 0; i < 2; i++) begin : g_desc
    logic              desc_clk;
    logic [DESC_W-1:0] desc_q;

    clock_gate u_desc_gate (
      .clk      (clk),
      .enable   (p_switch && desc_wp == 1'(i)),
      .scan_en  (scan_en),
      .gated_clk(desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc_q <= record_desc.desc;
    end

    assign desc[i] = desc_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_wp    <= 1'b0;
      desc_rp    <= 1'b0;
      desc_count <= '0;
    end else begin
      if (p_switch) begin
        desc_wp <= !desc_wp;
      end
      if (pop_last) begin
        desc_rp <= !desc_rp;
      end
      desc_count <= desc_count + (p_switch ? 2'd1 : 2'd0) - (pop_last ? 2'd1 : 2'd0);
    end
  end

  assign {sel_e, sel_qm, sel_slot, sel_ctx, sel_first_cb, sel_cinit,
          sel_deadline, sel_cell, sel_cwlast} = desc[desc_rp];

  // word pipeline

  logic       v1;
  logic [5:0] s1_offset;
  logic [6:0] s1_run;
  logic       s1_cross;
  logic       s1_two_before;
  logic [3:0] s1_pair_select;
  logic [6:0] s1_after_shift;
  logic [6:0] s1_bits;
  logic       s1_last;
  logic       s1_first;

  logic       s1_clk;

  clock_gate u_s1_gate (
    .clk      (clk),
    .enable   (p_fire),
    .scan_en  (scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_offset      <= p_pos[5:0];
    s1_run         <= p_run;
    s1_cross       <= p_cross;
    s1_two_before  <= p_two_before;
    s1_pair_select <= {4{p_two_before}};
    s1_after_shift <= p_pos[6:0] + (p_seg ? p_wrap_shift : p_skip_shift);
    s1_bits        <= p_bits;
    s1_last        <= p_last_word;
    s1_first       <= p_first;
  end

  // window of four granules from the head. The selects are registered beside
  // the head, in copies for each bank and each half word, since the head
  // itself would drive every multiplexer of the window.
  logic [LANE_WORD-1:0] bank_out [4];
  logic [LANE_WORD-1:0] window   [4];
  logic [3:0]           window_flag;
  logic [1:0]           pops_normal;
  logic [2:0]           pops_last;
  logic [2:0]           pops;
  logic [3:0][1:0][1:0] bank_slot;
  logic [3:0][1:0][1:0] window_bank;
  logic [3:0][3:0]      flag_index;

  for (genvar b = 0; b < 4; b++) begin : g_window
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign bank_out[b][32*h +: 32] = granule[{bank_slot[b][h], 2'(b)}][32*h +: 32];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_rotate
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign window[j][32*h +: 32] = bank_out[window_bank[j][h]][32*h +: 32];
    end
    assign window_flag[j] = granule_flag[flag_index[j]];
  end

  // granules passed, one more when the run after the jump starts in the
  // next granule
  assign pops_normal = s1_cross ? 2'd1 + (s1_two_before ? 2'd1 : 2'd0) +
                                  (s1_after_shift[6] ? 2'd1 : 2'd0)
                                : 2'd1;

  always_comb begin
    if (window_flag[0]) begin
      pops_last = 3'd1;
    end else if (window_flag[1]) begin
      pops_last = 3'd2;
    end else if (window_flag[2]) begin
      pops_last = 3'd3;
    end else begin
      pops_last = 3'd4;
    end
  end

  assign pops = s1_last ? pops_last : {1'b0, pops_normal};

  // head + pops + m for m = 0 to 3, from sums of the head alone
  logic [4:0] head_plus [8];
  logic [4:0] head_next [4];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      head_plus[k] = head + 5'(k);
    end
    for (int m = 0; m < 4; m++) begin
      head_next[m] = head_plus[m];
      for (int n = 1; n < 5; n++) begin
        if (pops == 3'(n)) begin
          head_next[m] = head_plus[n + m];
        end
      end
    end
  end

  // bank b holds granule head + (b - head) mod 4 in slot (head + 3 - b) / 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      bank_slot   <= '0;
      window_bank <= {2'd3, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0};
      flag_index  <= {4'd3, 4'd2, 4'd1, 4'd0};
      v1          <= 1'b0;
    end else begin
      v1 <= p_fire;
      if (v1) begin
        head       <= head_next[0];
        for (int b = 0; b < 4; b++) begin
          bank_slot[b] <= {2{head_next[3 - b][3:2]}};
        end
        for (int j = 0; j < 4; j++) begin
          window_bank[j] <= {2{head_next[j][1:0]}};
          flag_index[j]  <= head_next[j][3:0];
        end
      end
    end
  end

  // stage 2, both runs shifted by whole bytes. The run after the jump goes
  // straight to its place at bit p_run, by a right shift of {pair, 64 zeros}
  // by (q mod 64) + 64 - p_run, so the merge needs no shifter.
  logic                 v2;
  logic [127:0]         pair_before;
  logic [127:0]         pair_after;
  logic [LANE_WORD+6:0] s2_before;
  logic [LANE_WORD+6:0] s2_after;
  logic [2:0]           s2_offset;
  logic [2:0]           s2_after_shift;
  logic [6:0]           s2_run;
  logic [6:0]           s2_bits;
  logic                 s2_last;
  logic                 s2_first;
  logic                 s2_clk;

  assign pair_before = {window[1], window[0]};
  // the pair select has its own copies, one for each 32 bits of the pair
  logic [127:0] pair_late;
  logic [127:0] pair_early;

  assign pair_late  = {window[3], window[2]};
  assign pair_early = {window[2], window[1]};

  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign pair_after[32*k +: 32] = s1_pair_select[k] ? pair_late[32*k +: 32] : pair_early[32*k +: 32];
  end

  clock_gate u_s2_gate (
    .clk      (clk),
    .enable   (v1),
    .scan_en  (scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_before      <= (LANE_WORD+7)'(pair_before >> {s1_offset[5:3], 3'd0});
    s2_after       <= (LANE_WORD+7)'({pair_after, {LANE_WORD{1'b0}}} >> {s1_after_shift[6:3], 3'd0});
    s2_offset      <= s1_offset[2:0];
    s2_after_shift <= s1_after_shift[2:0];
    s2_run         <= s1_run;
    s2_bits        <= s1_bits;
    s2_last        <= s1_last;
    s2_first       <= s1_first;
  end

  // stage 3, the rest of the shift
  logic                 v3;
  logic [LANE_WORD-1:0] s3_before;
  logic [LANE_WORD-1:0] s3_after;
  logic [6:0]           s3_run;
  logic [6:0]           s3_bits;
  logic                 s3_last;
  logic                 s3_first;
  logic                 s3_clk;

  clock_gate u_s3_gate (
    .clk      (clk),
    .enable   (v2),
    .scan_en  (scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_before <= LANE_WORD'(s2_before >> s2_offset);
    s3_after  <= LANE_WORD'(s2_after >> s2_after_shift);
    s3_run    <= s2_run;
    s3_bits   <= s2_bits;
    s3_last   <= s2_last;
    s3_first  <= s2_first;
  end

  // merge, with the bits beyond E cleared
  logic [LANE_WORD-1:0] run_mask;
  logic [LANE_WORD-1:0] bits_mask;
  logic [LANE_WORD-1:0] merged;

  assign run_mask  = s3_run[6]  ? '1 : ~({LANE_WORD{1'b1}} << s3_run[5:0]);
  assign bits_mask = s3_bits[6] ? '1 : ~({LANE_WORD{1'b1}} << s3_bits[5:0]);
  assign merged    = ((s3_before & run_mask) | (s3_after & ~run_mask)) & bits_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v2 <= 1'b0;
      v3 <= 1'b0;
    end else begin
      v2 <= v1;
      v3 <= v2;
    end
  end

  // output queue, sized to the credit so that the pipeline never stalls

  logic [LANE_WORD-1:0] out_data  [OUT_DEPTH];
  logic [OUT_DEPTH-1:0] out_last;
  logic [OUT_DEPTH-1:0] out_start;
  logic [2:0]           out_wp;
  logic [2:0]           out_rp;
  logic [2:0]           out_count;

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out
    logic out_write;
    logic out_clk;

    assign out_write = v3 && out_wp == 3'(i);

    clock_gate u_out_gate (
      .clk      (clk),
      .enable   (out_write),
      .scan_en  (scan_en),
      .gated_clk(out_clk)
    );

    logic [LANE_WORD-1:0] data_q;
    logic                 last_q;
    logic                 start_q;

    always_ff @(posedge out_clk) begin
      data_q  <= merged;
      last_q  <= s3_last;
      start_q <= s3_first;
    end

    assign out_data[i]  = data_q;
    assign out_last[i]  = last_q;
    assign out_start[i] = start_q;
  end

  assign sel_valid = out_count != 3'd0;
  always_comb begin
    sel_data  = '0;
    sel_last  = 1'b0;
    sel_start = 1'b0;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (out_rp == 3'(i)) begin
        sel_data  = out_data[i];
        sel_last  = out_last[i];
        sel_start = out_start[i];
      end
    end
  end
  assign pop_word  = sel_valid && sel_ready;
  assign pop_last  = pop_word && sel_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_wp    <= '0;
      out_rp    <= '0;
      out_count <= '0;
    end else begin
      if (v3) begin
        out_wp <= (out_wp == 3'(OUT_DEPTH - 1)) ? 3'd0 : out_wp + 3'd1;
      end
      if (pop_word) begin
        out_rp <= (out_rp == 3'(OUT_DEPTH - 1)) ? 3'd0 : out_rp + 3'd1;
      end
      out_count <= out_count + (v3 ? 3'd1 : 3'd0) - (pop_word ? 3'd1 : 3'd0);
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
      a_queue_room: assert (!(v3 && out_count == 3'(OUT_DEPTH) && !pop_word));
      a_granule_room: assert (occupancy <= 5'd16);
      a_last_found: assert (!(v1 && s1_last && window_flag == 4'd0));
      a_take_copies: assert (p_take_copy == {4{p_take}});
      a_cross_flag: assert (!(p_loaded && p_cross != (p_seg ? p_pos >= p_wrap_thr
                                                            : p_filler_on && p_pos >= p_skip_thr)));
    end
  end

endmodule
