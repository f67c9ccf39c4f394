module back_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // codeblock start, written at the first selected word
  input  logic        push,
  input  logic [15:0] push_e,
  input  logic [3:0]  push_qm,
  input  logic [3:0]  push_slot,
  input  logic [7:0]  push_ctx,
  input  logic        push_first_cb,
  input  logic [30:0] push_cinit,
  input  logic [31:0] push_deadline,
  input  logic [3:0]  push_cell,
  input  logic        push_cwlast,
  output logic [2:0]  tail,
  output logic        full,

  // ring region, written at allocation
  input  logic        ring_write,
  input  logic [2:0]  ring_index,
  input  logic [6:0]  ring_base,
  input  logic [8:0]  ring_groups_m1,
  input  logic [6:0]  ring_group_rows,
  input  logic [6:0]  ring_last_columns,
  input  logic [7:0]  ring_footprint,

  // released when the scrambler takes the first word
  input  logic        pop,

  // reader
  input  logic [2:0]  read_index,
  output logic [15:0] read_e,
  output logic [3:0]  read_qm,
  output logic [3:0]  read_slot,
  output logic        read_first_cb,
  output logic [6:0]  read_base,
  output logic [8:0]  read_groups_m1,
  output logic [6:0]  read_group_rows,
  output logic [6:0]  read_last_columns,
  output logic [7:0]  read_footprint,

  // output descriptor
  input  logic [2:0]  desc_index,
  output logic [7:0]  desc_ctx,
  output logic [31:0] desc_deadline,
  output logic [3:0]  desc_cell,
  output logic [15:0] desc_e,
  output logic        desc_cwlast,

  // scrambler start value of the oldest codeblock
  output logic [30:0] head_cinit
);

  logic [7:0][15:0] entry_e;
  logic [7:0][3:0]  entry_qm;
  logic [7:0][3:0]  entry_slot;
  logic [7:0][7:0]  entry_ctx;
  logic [7:0]       entry_first_cb;
  logic [7:0][30:0] entry_cinit;
  logic [7:0][31:0] entry_deadline;
  logic [7:0][3:0]  entry_cell;
  logic [7:0]       entry_cwlast;
  logic [7:0][6:0]  entry_base;
  logic [7:0][8:0]  entry_groups_m1;
  logic [7:0][6:0]  entry_group_rows;
  logic [7:0][6:0]  entry_last_columns;
  logic [7:0][7:0]  entry_footprint;

  logic [2:0] head;
  logic [3:0] count;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail  <= '0;
      head  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  assign full = count[3];

  // entries
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic push_here;
    logic ring_here;
    logic push_clk;
    logic ring_clk;

    assign push_here = push && tail == 3'(k);
    assign ring_here = ring_write && ring_index == 3'(k);

    clock_gate u_push_gate (
      .clk      (clk),
      .enable   (push_here),
      .scan_en  (scan_en),
      .gated_clk(push_clk)
    );

    clock_gate u_ring_gate (
      .clk      (clk),
      .enable   (ring_here),
      .scan_en  (scan_en),
      .gated_clk(ring_clk)
    );

    logic [15:0] e;
    logic [3:0]  qm;
    logic [3:0]  slot;
    logic [7:0]  ctx;
    logic        first_cb;
    logic [30:0] cinit;
    logic [31:0] deadline;
    logic [3:0]  cell_number;
    logic        cwlast;
    logic [6:0]  base;
    logic [8:0]  groups_m1;
    logic [6:0]  group_rows;
    logic [6:0]  last_columns;
    logic [7:0]  footprint;

    always_ff @(posedge push_clk) begin
      e        <= push_e;
      qm       <= push_qm;
      slot     <= push_slot;
      ctx      <= push_ctx;
      first_cb <= push_first_cb;
      cinit    <= push_cinit;
      deadline <= push_deadline;
      cell_number <= push_cell;
      cwlast   <= push_cwlast;
    end

    always_ff @(posedge ring_clk) begin
      base         <= ring_base;
      groups_m1    <= ring_groups_m1;
      group_rows   <= ring_group_rows;
      last_columns <= ring_last_columns;
      footprint    <= ring_footprint;
    end

    assign entry_e[k]            = e;
    assign entry_qm[k]           = qm;
    assign entry_slot[k]         = slot;
    assign entry_ctx[k]          = ctx;
    assign entry_first_cb[k]     = first_cb;
    assign entry_cinit[k]        = cinit;
    assign entry_deadline[k]     = deadline;
    assign entry_cell[k]         = cell_number;
    assign entry_cwlast[k]       = cwlast;
    assign entry_base[k]         = base;
    assign entry_groups_m1[k]    = groups_m1;
    assign entry_group_rows[k]   = group_rows;
    assign entry_last_columns[k] = last_columns;
    assign entry_footprint[k]    = footprint;
  end

  // read ports
  assign read_e            = entry_e[read_index];
  assign read_qm           = entry_qm[read_index];
  assign read_slot         = entry_slot[read_index];
  assign read_first_cb     = entry_first_cb[read_index];
  assign read_base         = entry_base[read_index];
  assign read_groups_m1    = entry_groups_m1[read_index];
  assign read_group_rows   = entry_group_rows[read_index];
  assign read_last_columns = entry_last_columns[read_index];
  assign read_footprint    = entry_footprint[read_index];

  assign desc_ctx      = entry_ctx[desc_index];
  assign desc_deadline = entry_deadline[desc_index];
  assign desc_cell     = entry_cell[desc_index];
  assign desc_e        = entry_e[desc_index];
  assign desc_cwlast   = entry_cwlast[desc_index];

  assign head_cinit = entry_cinit[head];

endmodule
