module out_slice (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  now,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [8:0]   in_user,
  input  logic         in_last,
  input  logic [7:0]   in_tid,
  input  logic         in_end,
  input  logic [31:0]  in_deadline,
  input  logic [3:0]   in_cell,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tid,
  output logic [8:0]   m_axis_tuser,

  output logic         miss_valid,
  output logic [3:0]   miss_cell
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [8:0]   skid_user;
  logic         skid_last;
  logic [7:0]   skid_tid;
  logic         skid_end;
  logic [31:0]  skid_deadline;
  logic [3:0]   skid_cell;
  logic         main_end;
  logic [31:0]  main_deadline;
  logic [3:0]   main_cell;
  logic         main_open;
  logic         main_load;
  logic         skid_load;
  logic         skid_clk;
  logic         left_valid;
  logic [31:0]  left_deadline;
  logic [31:0]  left_time;
  logic [3:0]   left_cell;
  logic         check_valid;
  logic [15:0]  upper_diff;
  logic         lower_borrow;
  logic         on_time;
  logic [3:0]   check_cell;
  logic         early;

  assign in_ready  = !skid_valid;
  assign main_open = !m_axis_tvalid || m_axis_tready;
  assign main_load = main_open && (skid_valid || in_valid);
  assign skid_load = in_valid && !skid_valid && m_axis_tvalid && !m_axis_tready;

  // handshake state
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (main_open) begin
      m_axis_tvalid <= skid_valid || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end else if (main_open) begin
      skid_valid <= 1'b0;
    end
  end

  // output register at the south pins; it takes the core clock itself with
  // a load enable, so a testbench that samples the pins at the clock edge
  // sees them change with m_axis_tvalid and not a gated clock's delta later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tid   <= '0;
      main_end     <= 1'b0;
    end else if (main_load) begin
      m_axis_tuser <= skid_valid ? skid_user : in_user;
      m_axis_tlast <= skid_valid ? skid_last : in_last;
      m_axis_tid   <= skid_valid ? skid_tid : in_tid;
      main_end     <= skid_valid ? skid_end : in_end;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      m_axis_tdata  <= skid_valid ? skid_data : in_data;
      main_deadline <= skid_valid ? skid_deadline : in_deadline;
      main_cell     <= skid_valid ? skid_cell : in_cell;
    end
  end

  // skid register
  clock_gate u_cg_skid (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data     <= in_data;
    skid_user     <= in_user;
    skid_last     <= in_last;
    skid_tid      <= in_tid;
    skid_end      <= in_end;
    skid_deadline <= in_deadline;
    skid_cell     <= in_cell;
  end

  // deadline check on the last beat of a codeblock as it leaves; the
  // modulo difference is taken in two registered halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_valid  <= 1'b0;
      check_valid <= 1'b0;
      miss_valid  <= 1'b0;
    end else begin
      left_valid  <= m_axis_tvalid && m_axis_tready && main_end;
      check_valid <= left_valid;
      miss_valid  <= check_valid && !early && !on_time;
    end
  end

  always_ff @(posedge clk) begin
    left_deadline <= main_deadline;
    left_time     <= now;
    left_cell     <= main_cell;
    upper_diff    <= left_time[31:16] - left_deadline[31:16];
    lower_borrow  <= left_time[15:0] < left_deadline[15:0];
    on_time       <= left_time == left_deadline;
    check_cell    <= left_cell;
    miss_cell     <= check_cell;
  end

  assign early = 1'((upper_diff - 16'(lower_borrow)) >> 15);

endmodule
