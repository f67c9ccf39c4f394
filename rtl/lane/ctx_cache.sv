module ctx_cache
  import dlbp_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // push and recall from the directory
  input  logic                push_valid,
  input  logic [3:0]          push_slot,
  input  logic [CTX_W-1:0]    push_ctx,
  input  logic [ENTRY_W-1:0]  push_data,
  input  logic                recall_valid,
  input  logic [3:0]          recall_slot,

  // write-back toward the context table
  output logic                wb_valid,
  input  logic                wb_ready,
  output logic [CTX_W-1:0]    wb_ctx,
  output logic [3:0]          wb_slot,
  output logic [HALF_W-1:0]   wb_data,

  // entry state seen by the select stage
  output logic [ENTRIES-1:0]  usable,
  output logic [CTX_W-1:0]    slot_ctx [ENTRIES],

  // codeblock start, entry read and r advanced
  input  logic                start_valid,
  input  logic [3:0]          start_slot,
  input  logic [7:0][3:0]     start_select,
  output logic [X1_LSB-1:0]   start_entry,

  // codeword end flag of each started codeblock
  input  logic                order_valid,
  input  logic [3:0]          order_slot,
  input  logic                order_cwlast,

  // wrong beat count
  input  logic                error_valid,
  input  logic [3:0]          error_slot,

  // scrambler state
  input  logic [3:0]          scr_slot,
  output logic [X1_W-1:0]     scr_x1,
  output logic [X2_W-1:0]     scr_x2,
  input  logic                scr_save_valid,
  input  logic [3:0]          scr_save_slot,
  input  logic [X1_W-1:0]     scr_save_x1,
  input  logic [X2_W-1:0]     scr_save_x2
);

  localparam int SLOT_W = $clog2(ENTRIES);
  // codeblocks between start and save: two records and two descriptors in the
  // front, eight in the interleaver queue
  localparam int ORDER_DEPTH = 16;

  // port registers
  logic                push_held;
  logic                install;
  logic [3:0]          push_slot_q;
  logic [ENTRIES-1:0]  push_target;
  logic [CTX_W-1:0]    push_ctx_q;
  logic [ENTRY_W-1:0]  push_data_q;
  logic                recall_q;
  logic [3:0]          recall_slot_q;
  logic                push_clk;

  clock_gate u_push_gate (
    .clk      (clk),
    .enable   (push_valid),
    .scan_en  (scan_en),
    .gated_clk(push_clk)
  );

  // the slot of a held push is also kept decoded, for the per-entry install
  always_ff @(posedge push_clk) begin
    push_slot_q <= push_slot;
    push_target <= ENTRIES'(1) << push_slot[SLOT_W-1:0];
    push_ctx_q  <= push_ctx;
    push_data_q <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_held <= 1'b0;
      recall_q  <= 1'b0;
    end else begin
      if (push_valid) begin
        push_held <= 1'b1;
      end else if (install) begin
        push_held <= 1'b0;
      end
      recall_q <= recall_valid;
    end
  end

  always_ff @(posedge clk) begin
    recall_slot_q <= recall_slot;
  end

  // entry storage
  logic [ENTRY_W-1:0] entry [ENTRIES];
  logic [CTX_W-1:0]   ctx   [ENTRIES];
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] pending;

  // codeword end flags in start order, taken at the saves
  logic [ORDER_DEPTH-1:0] order_cwlast_q;
  logic [3:0]             order_slot_q [ORDER_DEPTH];
  logic [3:0]             order_wp;
  logic [3:0]             order_rp;
  logic                   save_done;

  always_ff @(posedge clk) begin
    if (order_valid) begin
      order_cwlast_q[order_wp] <= order_cwlast;
      order_slot_q[order_wp]   <= order_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_wp <= '0;
      order_rp <= '0;
    end else begin
      if (order_valid) begin
        order_wp <= order_wp + 4'd1;
      end
      if (scr_save_valid) begin
        order_rp <= order_rp + 4'd1;
      end
    end
  end

  assign save_done = order_cwlast_q[order_rp];

  // a push into an occupied slot waits until the old entry has been taken
  // into the write-back register and the slot is free, one cycle later
  logic [SLOT_W-1:0]   push_index;
  logic                wb_load;
  logic                pending_any;
  logic [SLOT_W-1:0]   pending_index;
  logic                wb_clk;

  assign push_index = push_slot_q[SLOT_W-1:0];
  assign install    = push_held && !valid[push_index];

  // write-back selection
  always_comb begin
    pending_any   = 1'b0;
    pending_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (pending[i]) begin
        pending_any   = 1'b1;
        pending_index = SLOT_W'(i);
      end
    end
  end

  assign wb_load = !wb_valid && pending_any;

  clock_gate u_wb_gate (
    .clk      (clk),
    .enable   (wb_load),
    .scan_en  (scan_en),
    .gated_clk(wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_ctx  <= ctx[pending_index];
    wb_slot <= 4'(pending_index);
    wb_data <= entry[pending_index][ENTRY_W-1:HALF_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      if (wb_load) begin
        wb_valid <= 1'b1;
      end else if (wb_ready) begin
        wb_valid <= 1'b0;
      end
    end
  end

  // per-entry updates
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                push_here;
    logic                evict_here;
    logic                recall_here;
    logic                start_here;
    logic                save_here;
    logic                error_here;
    logic                freed_here;
    logic                static_clk;
    logic                state_clk;
    logic [R_LSB-1:0]    fixed_q;
    logic [CTX_W-1:0]    ctx_q;
    logic [R_W-1:0]      r_q;
    logic [X1_W-1:0]     x1_q;
    logic [X2_W-1:0]     x2_q;
    logic                done_q;
    logic                error_q;

    assign push_here   = push_held && push_target[i] && !valid[i];
    assign evict_here  = push_held && push_index == SLOT_W'(i) && valid[i];
    assign recall_here = recall_q && recall_slot_q[SLOT_W-1:0] == SLOT_W'(i);
    assign start_here  = start_valid && start_slot[SLOT_W-1:0] == SLOT_W'(i);
    assign save_here   = scr_save_valid && scr_save_slot[SLOT_W-1:0] == SLOT_W'(i);
    assign error_here  = error_valid && error_slot[SLOT_W-1:0] == SLOT_W'(i);
    assign freed_here  = wb_load && pending_index == SLOT_W'(i);

    clock_gate u_static_gate (
      .clk      (clk),
      .enable   (push_here),
      .scan_en  (scan_en),
      .gated_clk(static_clk)
    );

    clock_gate u_state_gate (
      .clk      (clk),
      .enable   (push_here || save_here),
      .scan_en  (scan_en),
      .gated_clk(state_clk)
    );

    // static fields, deadline base and step
    always_ff @(posedge static_clk) begin
      fixed_q <= push_data_q[R_LSB-1:0];
      ctx_q   <= push_ctx_q;
    end

    // scrambler state
    always_ff @(posedge state_clk) begin
      if (push_here) begin
        x1_q <= push_data_q[X1_LSB +: X1_W];
        x2_q <= push_data_q[X2_LSB +: X2_W];
      end else begin
        x1_q <= scr_save_x1;
        x2_q <= scr_save_x2;
      end
    end

    // r and flags
    always_ff @(posedge clk) begin
      if (push_here) begin
        r_q     <= push_data_q[R_LSB +: R_W];
        done_q  <= push_data_q[DONE_BIT];
        error_q <= push_data_q[ERROR_BIT];
      end else begin
        if (start_here) begin
          r_q <= r_q + 8'd1;
        end
        if (save_here && save_done) begin
          done_q <= 1'b1;
        end
        if (error_here) begin
          error_q <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i]   <= 1'b0;
        pending[i] <= 1'b0;
      end else begin
        if (push_here) begin
          valid[i]   <= 1'b1;
          pending[i] <= 1'b0;
        end else if (freed_here) begin
          valid[i]   <= 1'b0;
          pending[i] <= 1'b0;
        end else if (evict_here || (recall_here && valid[i]) || (save_here && save_done)) begin
          pending[i] <= 1'b1;
        end
      end
    end

    assign entry[i]    = {error_q, done_q, x2_q, x1_q, r_q, fixed_q};
    assign ctx[i]      = ctx_q;
    assign usable[i]   = valid[i] && !pending[i];
    assign slot_ctx[i] = ctx_q;
  end

  // read ports
  for (genvar k = 0; k < 8; k++) begin : g_start_read
    assign start_entry[24*k +: 24] = entry[start_select[k][SLOT_W-1:0]][24*k +: 24];
  end

  assign scr_x1      = entry[scr_slot[SLOT_W-1:0]][X1_LSB+X1_W-1:X1_LSB];
  assign scr_x2      = entry[scr_slot[SLOT_W-1:0]][X2_LSB+X2_W-1:X2_LSB];

  // checks wait for a full reset
  logic reset_seen;

  checks_enable u_checks_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (reset_seen)
  );

  // directory rules that the cache relies on
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_one_push: assert (!(push_valid && push_held));
      a_save_order: assert (!(scr_save_valid && order_slot_q[order_rp] != scr_save_slot));
      a_order_room: assert (!(order_valid && order_wp + 4'd1 == order_rp));
      a_push_range: assert (!(push_held && {1'b0, push_slot_q} >= 5'(ENTRIES)));
      a_recall_range: assert (!(recall_q && {1'b0, recall_slot_q} >= 5'(ENTRIES)));
      a_start_range: assert (!(start_valid && {1'b0, start_slot} >= 5'(ENTRIES)));
      a_start_copies: assert (!(start_valid && start_select != {8{start_slot}}));
      a_error_range: assert (!(error_valid && {1'b0, error_slot} >= 5'(ENTRIES)));
      a_scr_range: assert (!(scr_save_valid && {1'b0, scr_slot} >= 5'(ENTRIES)));
    end
  end

endmodule
