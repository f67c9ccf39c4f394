module scheduler
  import dlbp_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int WAITING = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic [31:0]      now,

  input  logic             req_valid,
  input  logic [7:0]       req_ctx,
  output logic             req_pop,
  input  logic [WAITING-1:0]      waiting_valid,
  input  logic [WAITING-1:0][7:0] waiting_ctx,

  output logic             decision_valid,
  output logic             decision_drop,
  output logic [1:0]       decision_lane,
  output logic [3:0]       decision_slot,
  output logic [7:0]       decision_ctx,
  input  logic             decision_take,

  output logic [3:0]       recall_valid,
  output logic [3:0][3:0]  recall_slot,

  output logic             table_req_valid,
  output logic [1:0]       table_req_op,
  output logic [7:0]       table_req_ctx,
  output logic [1:0]       table_req_lane,
  output logic [3:0]       table_req_slot,
  input  logic             table_req_ready,

  input  logic             fill_valid,
  input  logic [1:0]       fill_lane,
  input  logic [3:0]       fill_slot,
  input  logic [7:0]       fill_ctx,
  input  logic [7:0]       fill_remaining,
  input  logic [9:0]       fill_words,

  input  logic             wb_land_valid,
  input  logic [1:0]       wb_land_lane,
  input  logic [3:0]       wb_land_slot,
  input  logic [7:0]       wb_land_ctx,

  input  logic [3:0]       drain_valid,
  input  logic [3:0][7:0]  drain_ctx,

  input  logic             cmd_valid,
  input  logic [1:0]       cmd_op,
  input  logic [7:0]       cmd_ctx,
  output logic             cmd_ack,
  output logic             cmd_refused,

  output logic [CONTEXTS-1:0] armed,
  input  logic             owned_req,
  input  logic [2:0]       owned_word,
  output logic             owned_ack,
  output logic [31:0]      owned_bits,

  output logic             drop_event
);

  localparam int TAGS = LANES * ENTRIES;
  localparam int SCAN_LAST = WAITING + TAGS + 3;
  localparam int SCAN_W = $clog2(SCAN_LAST + 1);

  localparam logic [1:0] TABLE_PUSH  = 2'd0;
  localparam logic [1:0] TABLE_WRITE = 2'd1;
  localparam logic [1:0] TABLE_READ  = 2'd2;

  localparam logic [1:0] CMD_WRITE  = 2'd1;
  localparam logic [1:0] CMD_READ   = 2'd2;
  localparam logic [1:0] CMD_DISARM = 2'd3;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_GATHER,
    ST_DECIDE,
    ST_APPLY
  } state_t;

  typedef enum logic [3:0] {
    ACT_WAIT,
    ACT_DROP,
    ACT_HIT,
    ACT_MISS,
    ACT_RECALL,
    ACT_REFUSE,
    ACT_WRITE,
    ACT_READ,
    ACT_DISARM
  } action_t;

  // directory: a copy of every lane's cache tags
  logic             tag_valid     [TAGS];
  logic [7:0]       tag_ctx       [TAGS];
  logic [4:0]       tag_inflight  [TAGS];
  logic [7:0]       tag_remaining [TAGS];
  logic             tag_wb        [TAGS];
  logic             tag_wb_done   [TAGS];
  logic             tag_filling   [TAGS];
  logic [9:0]       tag_words     [TAGS];

  // per lane message state
  logic [3:0]       evict_valid;
  logic [7:0]       evict_ctx     [4];
  logic [3:0]       recall_pending;
  logic [3:0]       recall_slot_q [4];
  logic [3:0]       push_pending;
  logic [2:0]       push_timer    [4];
  logic [3:0]       busy;
  logic             filling_any;

  // victim candidates, registered
  logic [3:0]       empty_any_q;
  logic [3:0]       empty_slot_q  [4];
  logic [3:0]       lru_any_q;
  logic [3:0]       lru_slot_q    [4];
  logic [3:0]       lru_any;
  logic [3:0]       lru_slot      [4];
  logic [TAGS-1:0]  eligible;

  // lane shares, in output cycles of one codeblock of each owned context
  logic [1:0][11:0] share_half    [4];
  logic [1:0][11:0] share_half_q  [4];
  logic [11:0]      share_q       [4];
  logic [3:0]       target_ok_q;
  logic [11:0]      target_share_q [4];
  logic             target_below [4][4];
  logic [3:0]       other_any;
  logic [11:0]      other_share   [4];
  logic [3:0]       place_ok;
  logic [3:0]       place_ok_q;
  logic [1:0]       pair_lane_q   [2];
  logic [11:0]      pair_share_q  [2];
  logic [1:0]       pair_any_q;
  logic [1:0]       best_lane_q;
  logic             best_any_q;
  logic [11:0]      other_share_q [4];
  logic [3:0]       other_any_q;
  logic [TAGS-1:0]  move_ok_q;

  // operation pipeline
  state_t           state;
  logic             pick_apb;
  logic             req_go;
  logic             apb_go;
  logic             prefer_apb;
  logic [7:0]       lookup_ctx;
  logic             op_apb;
  logic [1:0]       op_cmd;
  logic [7:0]       op_ctx;
  logic [TAGS-1:0]  match_req;
  logic [TAGS-1:0]  match_cmd;
  logic [3:0]       evict_req;
  logic [3:0]       evict_cmd;
  logic [TAGS-1:0]  match_q;
  logic [3:0]       evict_match_q;
  logic [15:0]      armed_row_q;
  logic             armed_q;
  logic             arm_change;
  logic             arm_value;
  logic [7:0]       arm_ctx;
  logic             arm_late_change;
  logic             arm_late_value;
  logic [7:0]       arm_late_ctx;
  logic             take_request;
  action_t          action;
  action_t          action_q;
  logic [1:0]       action_lane;
  logic [3:0]       action_slot;
  logic [1:0]       action_lane_q;
  logic [3:0]       action_slot_q;
  logic             action_last_q;
  logic             apply_go;
  logic [TAGS-1:0]  match_live;
  logic             hit;
  logic             vanished;
  logic             evicting;
  logic             hit_idle;
  logic             hit_last;
  logic             hit_wb;
  logic             hit_filling;
  logic             hit_move;
  logic             op_sweep;
  logic             sweep_go;
  logic [TAGS-1:0]  sweep_ok;
  logic [TAGS-1:0]  sweep_ok_q;
  logic [TAGS-1:0]  sweep_first;
  logic [7:0]       sweep_ctx;
  logic             sweep_any_q;
  logic [TAGS-1:0]  sweep_onehot_q;
  logic [7:0]       sweep_ctx_q;
  logic [1:0]       hit_lane;
  logic [3:0]       hit_slot;
  logic [TAGS-1:0]  action_onehot;
  logic             victim_valid;
  logic [7:0]       victim_ctx;

  // decision register
  logic             decision_held;
  logic             decision_released;

  // drains
  logic [3:0]       drain_valid_q;
  logic [7:0]       drain_ctx_q   [4];
  logic [TAGS-1:0]  drain_dec_q;

  // table request register
  logic             table_busy;

  // owned scan
  logic             scan_active;
  logic [SCAN_W-1:0] scan_index;
  logic [2:0]       scan_word;
  logic             scan_entry_valid;
  logic [7:0]       scan_entry_ctx;

  // time, in two halves; the upper half steps in the cycle the lower half
  // wraps, taken from a flop set one count before
  logic lower_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now        <= '0;
      lower_full <= 1'b0;
    end else begin
      now[15:0]  <= now[15:0] + 1'b1;
      now[31:16] <= now[31:16] + 16'(lower_full);
      lower_full <= (now[15:0] == 16'hFFFE);
    end
  end

  // lane shares, summed in two registered halves
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int h = 0; h < 2; h++) begin
        share_half[l][h] = '0;
        for (int s = h * ENTRIES / 2; s < (h + 1) * ENTRIES / 2; s++) begin
          if (tag_valid[l*ENTRIES+s]) begin
            share_half[l][h] = share_half[l][h] + 12'(tag_words[l*ENTRIES+s]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      share_half_q[l] <= share_half[l];
      share_q[l]      <= share_half_q[l][0] + share_half_q[l][1];
    end
  end

  // a lane may take a new context when it has an empty slot, or when no lane
  // has one and it holds an entry that can be evicted
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      place_ok[l] = (|empty_any_q) ? empty_any_q[l] : lru_any_q[l];
    end
  end

  // placement: the lowest share among the lanes that may take a context,
  // found over two registered steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_ok_q  <= '0;
      pair_any_q  <= '0;
      best_any_q  <= 1'b0;
      best_lane_q <= '0;
      for (int p = 0; p < 2; p++) begin
        pair_lane_q[p]  <= 2'(2*p);
        pair_share_q[p] <= '0;
      end
    end else begin
      place_ok_q <= place_ok;
      for (int p = 0; p < 2; p++) begin
        pair_any_q[p] <= place_ok_q[2*p] || place_ok_q[2*p+1];
        if (place_ok_q[2*p+1] && (!place_ok_q[2*p] || share_q[2*p+1] < share_q[2*p])) begin
          pair_lane_q[p]  <= 2'(2*p+1);
          pair_share_q[p] <= share_q[2*p+1];
        end else begin
          pair_lane_q[p]  <= 2'(2*p);
          pair_share_q[p] <= share_q[2*p];
        end
      end
      best_any_q <= |pair_any_q;
      if (pair_any_q[1] && (!pair_any_q[0] || pair_share_q[1] < pair_share_q[0])) begin
        best_lane_q <= pair_lane_q[1];
      end else begin
        best_lane_q <= pair_lane_q[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      target_ok_q[m]    <= empty_any_q[m] && !busy[m];
      target_share_q[m] <= (empty_any_q[m] && !busy[m]) ? share_q[m] : '1;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      other_any[l] = 1'b0;
      for (int m = 0; m < 4; m++) begin
        if (m != l) begin
          other_any[l] = other_any[l] || target_ok_q[m];
        end
      end
    end
  end

  // the lowest target share seen from each lane; the six pairs are compared
  // side by side, so the choice is one comparison deep
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        target_below[i][j] = (target_share_q[i] <= target_share_q[j]);
        target_below[j][i] = !target_below[i][j];
      end
      target_below[i][i] = 1'b1;
    end
    for (int l = 0; l < 4; l++) begin
      other_share[l] = '0;
      for (int m = 0; m < 4; m++) begin
        logic lowest;
        lowest = (m != l);
        for (int k = 0; k < 4; k++) begin
          if (k != l && !target_below[m][k]) begin
            lowest = 1'b0;
          end
        end
        other_share[l] = other_share[l] | (lowest ? target_share_q[m] : 12'd0);
      end
    end
  end

  // moves: an owned context with no codeblock in flight is recalled when
  // another lane with an empty slot would still hold less after taking it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      other_any_q <= '0;
      move_ok_q   <= '0;
      for (int l = 0; l < 4; l++) begin
        other_share_q[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        other_any_q[l]   <= other_any[l];
        other_share_q[l] <= other_share[l];
      end
      for (int t = 0; t < TAGS; t++) begin
        move_ok_q[t] <= other_any_q[t / ENTRIES]
                     && (13'(other_share_q[t / ENTRIES]) + 13'(tag_words[t]) < 13'(share_q[t / ENTRIES]));
      end
    end
  end

  // background recall: one idle context that may move, taken when the
  // pipeline has nothing else to do, so that a hit never waits for a move
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      sweep_ok[t] = tag_valid[t] && !tag_wb[t] && !tag_filling[t] && (tag_inflight[t] == '0)
                 && move_ok_q[t] && !busy[t / ENTRIES];
    end
  end

  // the lowest candidate is picked from a registered copy and must still be
  // a candidate when it starts, which keeps a tag just recalled from being
  // taken twice; the decide step checks it again
  always_comb begin
    sweep_first = sweep_ok_q & (~sweep_ok_q + 1'b1);
    sweep_ctx   = '0;
    for (int t = 0; t < TAGS; t++) begin
      sweep_ctx = sweep_ctx | (sweep_first[t] ? tag_ctx[t] : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_any_q <= 1'b0;
    end else begin
      sweep_any_q <= |sweep_ok_q;
    end
  end

  always_ff @(posedge clk) begin
    sweep_ok_q     <= sweep_ok;
    sweep_onehot_q <= sweep_first;
    sweep_ctx_q    <= sweep_ctx;
  end

  // victim candidates
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      eligible[t] = tag_valid[t] && !tag_wb[t] && !tag_filling[t] && (tag_inflight[t] == '0);
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lru
    lru_order #(
      .ENTRIES (ENTRIES)
    ) u_lru (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .touch       (apply_go && (action_q == ACT_HIT || action_q == ACT_MISS) && action_lane_q == 2'(l)),
      .touch_slot  (action_slot_q),
      .eligible    (eligible[l*ENTRIES +: ENTRIES]),
      .victim_any  (lru_any[l]),
      .victim_slot (lru_slot[l])
    );
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      empty_any_q[l]  <= 1'b0;
      empty_slot_q[l] <= '0;
      for (int s = ENTRIES-1; s >= 0; s--) begin
        if (!tag_valid[l*ENTRIES+s]) begin
          empty_any_q[l]  <= 1'b1;
          empty_slot_q[l] <= 4'(s);
        end
      end
      lru_any_q[l]  <= lru_any[l];
      lru_slot_q[l] <= lru_slot[l];
    end
  end

  always_comb begin
    filling_any = 1'b0;
    for (int l = 0; l < 4; l++) begin
      busy[l]     = evict_valid[l] || recall_pending[l] || push_pending[l] || (push_timer[l] != '0);
      filling_any = filling_any || push_pending[l] || (push_timer[l] != '0);
    end
  end

  // source of the next operation: a codeblock goes first, unless its last
  // attempt had to wait; a command also runs while a decision waits for the
  // distributor, and a background recall only when neither is ready. The
  // queue's head is not looked up in the cycle of its pop.
  assign req_go     = req_valid && !decision_held && !req_pop;
  assign apb_go     = cmd_valid && !cmd_ack;
  assign pick_apb   = apb_go && (!req_go || prefer_apb);
  assign sweep_go   = sweep_any_q && |(sweep_onehot_q & sweep_ok) && !req_go && !apb_go;
  assign lookup_ctx = pick_apb ? cmd_ctx : req_go ? req_ctx : sweep_ctx_q;

  // lookup; a codeblock and a command are compared against the tags at once
  // and the choice comes last, and a background recall names its tag
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      match_req[t] = tag_valid[t] && (tag_ctx[t] == req_ctx);
      match_cmd[t] = tag_valid[t] && (tag_ctx[t] == cmd_ctx);
    end
    for (int l = 0; l < 4; l++) begin
      evict_req[l] = evict_valid[l] && (evict_ctx[l] == req_ctx);
      evict_cmd[l] = evict_valid[l] && (evict_ctx[l] == cmd_ctx);
    end
  end

  logic lookup_clk;

  clock_gate u_cg_lookup (
    .clk       (clk),
    .enable    (state == ST_IDLE),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    armed_row_q   <= armed[16*req_ctx[7:4] +: 16];
    match_q       <= pick_apb ? match_cmd : req_go ? match_req : sweep_onehot_q;
    evict_match_q <= pick_apb ? evict_cmd : req_go ? evict_req : '0;
    op_ctx        <= lookup_ctx;
    op_apb        <= pick_apb;
    op_sweep      <= !pick_apb && !req_go;
    op_cmd        <= cmd_op;
  end

  // gather the matching tag; a tag freed since the lookup no longer counts as
  // a hit. Until the decision a tag can only drain, end its fill or end its
  // eviction, apart from this pipeline's own operation, and a stale copy of
  // those makes the codeblock wait or stay, so the decision uses the copy
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      match_live[t] = match_q[t] && tag_valid[t];
    end
  end

  logic gather_clk;

  clock_gate u_cg_gather (
    .clk       (clk),
    .enable    (state == ST_GATHER),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  // the armed bit comes from the row of sixteen taken at the lookup, so the
  // wide select is split over two cycles. A change that reached the armed
  // bits in the lookup cycle is missing from that row and is taken from its
  // delayed copy. A command reads no armed bit.
  always_ff @(posedge gather_clk) begin
    if (arm_change && arm_ctx == op_ctx) begin
      armed_q <= arm_value;
    end else if (arm_late_change && arm_late_ctx == op_ctx) begin
      armed_q <= arm_late_value;
    end else begin
      armed_q <= armed_row_q[op_ctx[3:0]];
    end
    hit         <= |match_live;
    vanished    <= (|match_q) && !(|match_live);
    evicting    <= |evict_match_q;
    hit_idle    <= 1'b0;
    hit_last    <= 1'b0;
    hit_wb      <= 1'b0;
    hit_filling <= 1'b0;
    hit_move    <= 1'b0;
    hit_lane    <= '0;
    hit_slot    <= '0;
    for (int t = 0; t < TAGS; t++) begin
      if (match_live[t]) begin
        hit_idle    <= (tag_inflight[t] == '0);
        hit_last    <= (tag_remaining[t] == 8'd1);
        hit_wb      <= tag_wb[t];
        hit_filling <= tag_filling[t];
        hit_move    <= move_ok_q[t];
        hit_lane    <= 2'(t / ENTRIES);
        hit_slot    <= 4'(t % ENTRIES);
      end
    end
  end

  // codeblocks taken at the port but not yet placed, copied from the input
  // slice. Their context counts as owned, and a write or disarm is refused
  // at its apply, because the armed bit and the entry are read only when the
  // codeblock is placed.
  logic [WAITING-1:0]      waiting_valid_q;
  logic [WAITING-1:0][7:0] waiting_ctx_q;
  logic                    waiting_hit;
  logic                    late_refuse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid_q <= '0;
    end else begin
      waiting_valid_q <= waiting_valid;
    end
    waiting_ctx_q <= waiting_ctx;
  end

  always_comb begin
    waiting_hit = 1'b0;
    for (int w = 0; w < WAITING; w++) begin
      waiting_hit = waiting_hit || (waiting_valid_q[w] && waiting_ctx_q[w] == op_ctx);
    end
  end

  assign late_refuse = op_apb && (action_q == ACT_WRITE || action_q == ACT_DISARM) && waiting_hit;

  // decide
  always_comb begin
    action      = ACT_WAIT;
    action_lane = best_lane_q;
    action_slot = '0;
    if (op_apb) begin
      case (op_cmd)
        CMD_WRITE:  action = (hit || evicting || vanished) ? ACT_REFUSE : ACT_WRITE;
        CMD_DISARM: action = (hit || evicting || vanished) ? ACT_REFUSE : ACT_DISARM;
        CMD_READ:   action = ACT_READ;
        default:    action = ACT_REFUSE;
      endcase
    end else if (op_sweep) begin
      action_lane = hit_lane;
      action_slot = hit_slot;
      if (hit && hit_idle && hit_move && !hit_wb && !hit_filling && !busy[hit_lane]) begin
        action = ACT_RECALL;
      end
    end else if (!armed_q && !(hit && hit_filling)) begin
      // a codeblock after the codeword's last one is dropped at once, also
      // while its context is still being written back
      action = ACT_DROP;
    end else if (evicting || vanished || (hit && (hit_wb || hit_filling))) begin
      action = ACT_WAIT;
    end else if (hit) begin
      action      = ACT_HIT;
      action_lane = hit_lane;
      action_slot = hit_slot;
    end else if (!best_any_q || busy[best_lane_q] || filling_any) begin
      // a push in progress changes a share within the next few cycles, so
      // a new context waits for the shares to settle
      action = ACT_WAIT;
    end else if (empty_any_q[best_lane_q]) begin
      action      = ACT_MISS;
      action_slot = empty_slot_q[best_lane_q];
    end else if (lru_any_q[best_lane_q]) begin
      action      = ACT_MISS;
      action_slot = lru_slot_q[best_lane_q];
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_DECIDE) begin
      action_q      <= action;
      action_lane_q <= action_lane;
      action_slot_q <= action_slot;
      action_last_q <= hit_last;
    end
  end

  // apply
  assign apply_go = (state == ST_APPLY)
                 && !((action_q == ACT_MISS || action_q == ACT_WRITE || action_q == ACT_READ) && table_busy);

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      action_onehot[t] = (action_lane_q == 2'(t / ENTRIES)) && (action_slot_q == 4'(t % ENTRIES));
    end
  end

  always_comb begin
    victim_valid = 1'b0;
    victim_ctx   = '0;
    for (int t = 0; t < TAGS; t++) begin
      if (action_onehot[t]) begin
        victim_valid = tag_valid[t];
        victim_ctx   = tag_ctx[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= ST_IDLE;
      prefer_apb <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (req_go || apb_go || sweep_go) begin
            state <= ST_GATHER;
          end
        end
        ST_GATHER: begin
          state <= ST_DECIDE;
        end
        ST_DECIDE: begin
          state <= ST_APPLY;
        end
        default: begin
          if (apply_go) begin
            state <= ST_IDLE;
          end
        end
      endcase
      if (apply_go && !op_sweep) begin
        prefer_apb <= !op_apb && (action_q == ACT_WAIT);
      end
    end
  end

  assign take_request = apply_go && !op_apb
                     && (action_q == ACT_HIT || action_q == ACT_MISS || action_q == ACT_DROP);

  // the request queue pops one cycle after the decision, from a flop; the
  // held decision keeps the next lookup off the queue's head until then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pop <= 1'b0;
    end else begin
      req_pop <= take_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ack     <= 1'b0;
      cmd_refused <= 1'b0;
      drop_event  <= 1'b0;
    end else begin
      cmd_ack     <= apply_go && op_apb;
      cmd_refused <= apply_go && op_apb && (action_q == ACT_REFUSE || late_refuse);
      drop_event  <= apply_go && !op_apb && (action_q == ACT_DROP);
    end
  end

  // decision for the distributor; a hit or a drop is offered straight from
  // the apply stage and is held only when the distributor does not take it
  // there, and a miss is held until its fill
  logic       decision_now;
  logic       held_drop;
  logic [1:0] held_lane;
  logic [3:0] held_slot;
  logic [7:0] held_ctx;

  assign decision_now = (state == ST_APPLY) && !op_apb && (action_q == ACT_HIT || action_q == ACT_DROP);

  always_ff @(posedge clk) begin
    if (take_request) begin
      held_drop <= (action_q == ACT_DROP);
      held_lane <= action_lane_q;
      held_slot <= action_slot_q;
      held_ctx  <= op_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_held     <= 1'b0;
      decision_released <= 1'b0;
    end else if (take_request) begin
      decision_held     <= !(decision_now && decision_take);
      decision_released <= (action_q != ACT_MISS);
    end else begin
      if (decision_take) begin
        decision_held <= 1'b0;
      end
      if (fill_valid && fill_lane == held_lane && fill_slot == held_slot) begin
        decision_released <= 1'b1;
      end
    end
  end

  assign decision_valid = decision_held ? decision_released : decision_now;
  assign decision_drop  = decision_held ? held_drop : (action_q == ACT_DROP);
  assign decision_lane  = decision_held ? held_lane : action_lane_q;
  assign decision_slot  = decision_held ? held_slot : action_slot_q;
  assign decision_ctx   = decision_held ? held_ctx : op_ctx;

  // table request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy     <= 1'b0;
      table_req_op   <= '0;
      table_req_ctx  <= '0;
      table_req_lane <= '0;
      table_req_slot <= '0;
    end else if (apply_go && (action_q == ACT_MISS || (action_q == ACT_WRITE && !late_refuse) || action_q == ACT_READ)) begin
      table_busy     <= 1'b1;
      table_req_op   <= (action_q == ACT_MISS) ? TABLE_PUSH : (action_q == ACT_WRITE) ? TABLE_WRITE : TABLE_READ;
      table_req_ctx  <= op_ctx;
      table_req_lane <= action_lane_q;
      table_req_slot <= action_slot_q;
    end else if (table_req_ready) begin
      table_busy <= 1'b0;
    end
  end

  assign table_req_valid = table_busy;

  // recall messages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recall_valid <= '0;
      recall_slot  <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        recall_valid[l] <= apply_go && (action_q == ACT_RECALL) && (action_lane_q == 2'(l));
        if (apply_go && (action_q == ACT_RECALL) && (action_lane_q == 2'(l))) begin
          recall_slot[l] <= action_slot_q;
        end
      end
    end
  end

  // per lane message state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid    <= '0;
      recall_pending <= '0;
      push_pending   <= '0;
      for (int l = 0; l < 4; l++) begin
        evict_ctx[l]     <= '0;
        recall_slot_q[l] <= '0;
        push_timer[l]    <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (push_timer[l] != '0) begin
          push_timer[l] <= push_timer[l] - 1'b1;
        end
        if (wb_land_valid && wb_land_lane == 2'(l)) begin
          if (evict_valid[l] && evict_ctx[l] == wb_land_ctx) begin
            evict_valid[l] <= 1'b0;
          end
          if (recall_pending[l] && recall_slot_q[l] == wb_land_slot) begin
            recall_pending[l] <= 1'b0;
          end
        end
        if (fill_valid && fill_lane == 2'(l)) begin
          push_pending[l] <= 1'b0;
          push_timer[l]   <= 3'd4;
        end
        if (apply_go && action_lane_q == 2'(l)) begin
          if (action_q == ACT_MISS) begin
            push_pending[l] <= 1'b1;
            evict_valid[l]  <= victim_valid;
            evict_ctx[l]    <= victim_ctx;
          end
          if (action_q == ACT_RECALL) begin
            recall_pending[l] <= 1'b1;
            recall_slot_q[l]  <= action_slot_q;
          end
        end
      end
    end
  end

  // drains: compare against the lane's tags, then count down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= '0;
      drain_dec_q   <= '0;
    end else begin
      drain_valid_q <= drain_valid;
      for (int t = 0; t < TAGS; t++) begin
        drain_dec_q[t] <= drain_valid_q[t / ENTRIES] && tag_valid[t] && (tag_ctx[t] == drain_ctx_q[t / ENTRIES]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      drain_ctx_q[l] <= drain_ctx[l];
    end
  end

  // tag updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TAGS; t++) begin
        tag_valid[t]     <= 1'b0;
        tag_ctx[t]       <= '0;
        tag_inflight[t]  <= '0;
        tag_remaining[t] <= '0;
        tag_wb[t]        <= 1'b0;
        tag_wb_done[t]   <= 1'b0;
        tag_filling[t]   <= 1'b0;
        tag_words[t]     <= '0;
      end
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (apply_go && action_q == ACT_MISS && action_onehot[t]) begin
          tag_valid[t]     <= 1'b1;
          tag_ctx[t]       <= op_ctx;
          tag_inflight[t]  <= 5'd1;
          tag_remaining[t] <= '0;
          tag_wb[t]        <= 1'b0;
          tag_wb_done[t]   <= 1'b0;
          tag_filling[t]   <= 1'b1;
          tag_words[t]     <= '0;
        end else begin
          tag_inflight[t] <= tag_inflight[t]
                           + 5'(apply_go && action_q == ACT_HIT && action_onehot[t])
                           - 5'(drain_dec_q[t]);
          if (apply_go && action_q == ACT_HIT && action_onehot[t]) begin
            tag_remaining[t] <= tag_remaining[t] - 1'b1;
            if (action_last_q) begin
              tag_wb[t] <= 1'b1;
            end
          end
          if (apply_go && action_q == ACT_RECALL && action_onehot[t]) begin
            tag_wb[t] <= 1'b1;
          end
          if (fill_valid && fill_lane == 2'(t / ENTRIES) && fill_slot == 4'(t % ENTRIES)) begin
            tag_filling[t]   <= 1'b0;
            tag_remaining[t] <= fill_remaining;
            tag_words[t]     <= fill_words;
            if (fill_remaining == '0) begin
              tag_wb[t] <= 1'b1;
            end
          end
          if (wb_land_valid && wb_land_lane == 2'(t / ENTRIES) && wb_land_slot == 4'(t % ENTRIES)
              && tag_valid[t] && tag_wb[t] && tag_ctx[t] == wb_land_ctx) begin
            tag_wb_done[t] <= 1'b1;
          end
          // free once written back and drained
          if (tag_valid[t] && tag_wb[t] && tag_wb_done[t] && tag_inflight[t] == '0) begin
            tag_valid[t]   <= 1'b0;
            tag_wb[t]      <= 1'b0;
            tag_wb_done[t] <= 1'b0;
          end
        end
      end
    end
  end

  // armed bits; an operation's change is registered first and reaches the
  // 256 bits one cycle later, so the next lookup takes it from that register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_change      <= 1'b0;
      arm_value       <= 1'b0;
      arm_ctx         <= '0;
      arm_late_change <= 1'b0;
      arm_late_value  <= 1'b0;
      arm_late_ctx    <= '0;
    end else begin
      arm_late_change <= arm_change;
      arm_late_value  <= arm_value;
      arm_late_ctx    <= arm_ctx;
      arm_change <= apply_go && (((action_q == ACT_WRITE || action_q == ACT_DISARM) && !late_refuse)
                                 || (action_q == ACT_HIT && action_last_q));
      arm_value  <= (action_q == ACT_WRITE);
      arm_ctx    <= op_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (arm_change && arm_ctx == 8'(i)) begin
          armed[i] <= arm_value;
        end else if (fill_valid && fill_remaining == '0 && fill_ctx == 8'(i)) begin
          armed[i] <= 1'b0;
        end
      end
    end
  end

  // owned bits, one 32-bit word gathered over the waiting codeblocks, the
  // tags and the evictions. The scan follows the way a context moves, from
  // the pin registers along the queue towards its head, then to a tag and to
  // an eviction, so a context that stays owned is never passed by.
  always_comb begin
    scan_entry_valid = 1'b0;
    scan_entry_ctx   = '0;
    for (int w = 0; w < WAITING; w++) begin
      if (scan_index == SCAN_W'(w)) begin
        scan_entry_valid = waiting_valid_q[WAITING-1-w];
        scan_entry_ctx   = waiting_ctx_q[WAITING-1-w];
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      if (scan_index == SCAN_W'(WAITING + t)) begin
        scan_entry_valid = tag_valid[t];
        scan_entry_ctx   = tag_ctx[t];
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (scan_index == SCAN_W'(WAITING + TAGS + l)) begin
        scan_entry_valid = evict_valid[l];
        scan_entry_ctx   = evict_ctx[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_index  <= '0;
      scan_word   <= '0;
      owned_ack   <= 1'b0;
    end else begin
      owned_ack <= 1'b0;
      if (!scan_active) begin
        if (owned_req && !owned_ack) begin
          scan_active <= 1'b1;
          scan_index  <= '0;
          scan_word   <= owned_word;
        end
      end else if (scan_index == SCAN_W'(SCAN_LAST)) begin
        scan_active <= 1'b0;
        owned_ack   <= 1'b1;
      end else begin
        scan_index <= scan_index + 1'b1;
      end
    end
  end

  // the word is complete, and held, from the cycle of the acknowledge
  logic scan_clk;

  clock_gate u_cg_scan (
    .clk       (clk),
    .enable    (!rst_n || scan_active || (owned_req && !owned_ack)),
    .scan_en   (scan_en),
    .gated_clk (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    if (!rst_n || !scan_active) begin
      owned_bits <= '0;
    end else if (scan_entry_valid && scan_entry_ctx[7:5] == scan_word) begin
      owned_bits[scan_entry_ctx[4:0]] <= 1'b1;
    end
  end

endmodule
