module apb_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         xfer_req,
  input  logic         xfer_write,
  input  logic [9:0]   xfer_word,
  input  logic [31:0]  xfer_wdata,
  output logic         xfer_ack,
  output logic [31:0]  xfer_rdata,
  output logic         xfer_error,

  input  logic [31:0]  now,
  input  logic [255:0] armed,
  output logic         owned_req,
  output logic [2:0]   owned_word,
  input  logic         owned_ack,
  input  logic [31:0]  owned_bits,

  output logic         cmd_valid,
  output logic [1:0]   cmd_op,
  output logic [7:0]   cmd_ctx,
  input  logic         cmd_ack,
  input  logic         cmd_refused,
  input  logic         read_valid,
  input  logic [255:0] read_data,
  output logic [183:0] stage_entry,

  input  logic         drop_event,
  input  logic [3:0]   len_error,
  input  logic         miss_valid,
  input  logic [3:0]   miss_cell
);

  import dlbp_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h444C_4250;

  typedef enum logic [3:0] {
    ST_WAIT_LOW,
    ST_IDLE,
    ST_DECODE,
    ST_READ,
    ST_CHECK,
    ST_COMMAND,
    ST_READ_WAIT,
    ST_OWNED_WAIT,
    ST_RESPOND
  } state_t;

  state_t      state;
  logic        req_s;
  logic        aborted;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [9:0]  word;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;

  // register selects
  logic sel_id;
  logic sel_status;
  logic sel_time;
  logic sel_stage;
  logic sel_command;
  logic sel_armed;
  logic sel_owned;
  logic sel_dropped;
  logic sel_length;
  logic sel_refused;
  logic sel_misses;

  logic [255:0] stage_all;
  logic [2:0]  stage_index;
  logic [31:0] dropped;
  logic [31:0] length_errors;
  logic [31:0] refused;
  logic [31:0] misses    [CELLS];
  logic [31:0] read_mux;
  logic [31:0] read_q;
  logic        command_running;

  // parameter check
  logic [4:0]  check_step;
  logic        check_ok;
  logic [13:0] zc_times_20;
  logic [14:0] zc_times_66;
  logic [6:0]  qm_layers;
  logic [16:0] e_second;
  logic [6:0]  remainder;
  logic [7:0]  remainder_next;
  logic        refuse_now;

  logic [8:0]  field_zc;
  logic [8:0]  zc_low_bit;
  logic        zc_lifting;
  logic [14:0] field_ncb;
  logic [14:0] field_k0;
  logic [14:0] field_filler;
  logic [3:0]  field_qm;
  logic [2:0]  field_layers;
  logic [15:0] field_e0;
  logic [7:0]  field_split;
  logic [7:0]  field_c;

  sync_bit u_sync_req (
    .clk (clk),
    .d   (xfer_req),
    .q   (req_s)
  );

  // address decode on word index
  assign sel_id      = (word == 10'd0);
  assign sel_status  = (word == 10'd1);
  assign sel_time    = (word == 10'd2);
  assign sel_stage   = (word >= 10'd4) && (word <= 10'd11);
  assign sel_command = (word == 10'd12);
  assign sel_armed   = (word >= 10'd16) && (word <= 10'd23);
  assign sel_owned   = (word >= 10'd24) && (word <= 10'd31);
  assign sel_dropped = (word == 10'd32);
  assign sel_length  = (word == 10'd33);
  assign sel_refused = (word == 10'd34);
  assign sel_misses  = (word >= 10'd48) && (word <= 10'd63);

  assign stage_index = word[2:0] - 3'd4;

  assign command_running = (state == ST_CHECK) || (state == ST_COMMAND) || (state == ST_READ_WAIT);

  always_comb begin
    read_mux = '0;
    if (sel_id) begin
      read_mux = ID_VALUE;
    end
    if (sel_status) begin
      read_mux = {31'd0, command_running};
    end
    if (sel_time) begin
      read_mux = now;
    end
    if (sel_stage) begin
      read_mux = stage_all[32*stage_index +: 32];
    end
    if (sel_armed) begin
      read_mux = armed[32*word[2:0] +: 32];
    end
    if (sel_dropped) begin
      read_mux = dropped;
    end
    if (sel_length) begin
      read_mux = length_errors;
    end
    if (sel_refused) begin
      read_mux = refused;
    end
    if (sel_misses) begin
      read_mux = misses[word[3:0]];
    end
  end

  // a register read answers one cycle after the decode, from a flop
  always_ff @(posedge clk) begin
    read_q <= read_mux;
  end

  // transfer sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= ST_WAIT_LOW;
      aborted    <= 1'b0;
      xfer_ack   <= 1'b0;
      cmd_valid  <= 1'b0;
      owned_req  <= 1'b0;
    end else begin
      if (!req_s && state != ST_IDLE && state != ST_WAIT_LOW && state != ST_RESPOND) begin
        aborted <= 1'b1;
      end
      case (state)
        ST_WAIT_LOW: begin
          if (!req_s) begin
            state <= ST_IDLE;
          end
        end
        ST_IDLE: begin
          aborted <= 1'b0;
          if (req_s) begin
            state <= ST_DECODE;
          end
        end
        ST_DECODE: begin
          if (held_write && sel_command && held_wdata[9:8] == 2'd1) begin
            state <= ST_CHECK;
          end else if (held_write && sel_command && held_wdata[9:8] != 2'd0) begin
            cmd_valid <= 1'b1;
            state     <= ST_COMMAND;
          end else if (!held_write && sel_owned) begin
            owned_req <= 1'b1;
            state     <= ST_OWNED_WAIT;
          end else if (!held_write) begin
            state <= ST_READ;
          end
        end
        ST_CHECK: begin
          if (check_step == 5'd19 && check_ok) begin
            cmd_valid <= 1'b1;
            state     <= ST_COMMAND;
          end
        end
        ST_COMMAND: begin
          if (cmd_ack) begin
            cmd_valid <= 1'b0;
            if (!cmd_refused && cmd_op == 2'd2) begin
              state <= ST_READ_WAIT;
            end
          end
        end
        ST_OWNED_WAIT: begin
          if (owned_ack) begin
            owned_req <= 1'b0;
          end
        end
        ST_RESPOND: begin
          if (!req_s) begin
            xfer_ack <= 1'b0;
            state    <= ST_IDLE;
          end
        end
        default: begin
        end
      endcase
      // an aborted transfer finishes its work and gives no answer
      if (finish) begin
        if (aborted || !req_s) begin
          state <= ST_IDLE;
        end else begin
          xfer_ack <= 1'b1;
          state    <= ST_RESPOND;
        end
      end
    end
  end

  // answer, held from the end of one transfer to the end of the next. It
  // has no reset, because the APB side can still take it for up to two pclk
  // edges after a core reset has cleared the acknowledge.
  logic answer_clk;

  clock_gate u_cg_answer (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    xfer_rdata <= finish_data;
    xfer_error <= finish_error;
  end

  // every way a transfer can end
  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b0;
    finish_data  = '0;
    refuse_now   = 1'b0;
    case (state)
      ST_DECODE: begin
        if (held_write) begin
          if (sel_command) begin
            if (held_wdata[9:8] == 2'd0) begin
              finish       = 1'b1;
              finish_error = 1'b1;
              refuse_now   = 1'b1;
            end
          end else begin
            finish       = 1'b1;
            finish_error = !(sel_stage || sel_dropped || sel_length || sel_refused || sel_misses);
          end
        end
      end
      ST_READ: begin
        finish       = 1'b1;
        finish_error = !(sel_id || sel_status || sel_time || sel_stage || sel_command || sel_armed
                         || sel_dropped || sel_length || sel_refused || sel_misses);
        finish_data  = read_q;
      end
      ST_CHECK: begin
        if (check_step == 5'd19 && !check_ok) begin
          finish       = 1'b1;
          finish_error = 1'b1;
          refuse_now   = 1'b1;
        end
      end
      ST_COMMAND: begin
        if (cmd_ack && (cmd_refused || cmd_op != 2'd2)) begin
          finish       = 1'b1;
          finish_error = cmd_refused;
        end
      end
      ST_READ_WAIT: begin
        finish = read_valid;
      end
      ST_OWNED_WAIT: begin
        finish      = owned_ack;
        finish_data = owned_bits;
      end
      default: begin
      end
    endcase
  end

  // transfer registers, sampled once the request is seen
  logic held_clk;

  clock_gate u_cg_held (
    .clk       (clk),
    .enable    (state == ST_IDLE && req_s),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= xfer_write;
    word       <= xfer_word;
    held_wdata <= xfer_wdata;
  end

  always_ff @(posedge clk) begin
    if (state == ST_DECODE) begin
      cmd_op     <= held_wdata[9:8];
      cmd_ctx    <= held_wdata[7:0];
      owned_word <= word[2:0];
    end
  end

  // staging registers
  for (genvar i = 0; i < 8; i++) begin : g_stage
    logic        stage_clk;
    logic        stage_write;
    logic [31:0] stage_q;

    assign stage_write = (state == ST_DECODE) && held_write && sel_stage && (word[2:0] == 3'(i + 4));

    clock_gate u_cg (
      .clk       (clk),
      .enable    (!rst_n || stage_write || (state == ST_READ_WAIT && read_valid)),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        stage_q <= '0;
      end else if (stage_write) begin
        stage_q <= held_wdata;
      end else begin
        stage_q <= read_data[32*i +: 32];
      end
    end

    assign stage_all[32*i +: 32] = stage_q;
  end

  assign stage_entry = stage_all[183:0];

  // parameter check of a write command
  assign field_zc     = stage_all[ZC_LSB +: ZC_W];
  assign field_ncb    = stage_all[NCB_LSB +: NCB_W];
  assign field_k0     = stage_all[K0_LSB +: K0_W];
  assign field_filler = stage_all[FILLER_LSB +: FILLER_W];
  assign field_qm     = stage_all[QM_LSB +: QM_W];
  assign field_layers = stage_all[LAYERS_LSB +: LAYERS_W];
  assign field_e0     = stage_all[E0_LSB +: E0_W];
  assign field_split  = stage_all[SPLIT_LSB +: SPLIT_W];
  assign field_c      = stage_all[NCBLK_LSB +: NCBLK_W];

  // a lifting size is an odd number up to 15 times a power of two, so every
  // set bit of zc lies within four places of its lowest one
  assign zc_low_bit = field_zc & (~field_zc + 1'b1);
  assign zc_lifting = (13'(zc_low_bit) << 4) > 13'(field_zc);

  assign remainder_next = {remainder, field_e0[4'(5'd17 - check_step)]};

  always_ff @(posedge clk) begin
    if (state != ST_CHECK) begin
      check_step <= '0;
      check_ok   <= 1'b1;
      remainder  <= '0;
    end else begin
      check_step <= check_step + 1'b1;
      case (check_step)
        5'd0: begin
          zc_times_20 <= 14'(field_zc) * 14'd20;
          zc_times_66 <= 15'(field_zc) * 15'd66;
          qm_layers   <= 7'(field_qm) * 7'(field_layers);
          if (!(field_qm == 4'd1 || field_qm == 4'd2 || field_qm == 4'd4 || field_qm == 4'd6 || field_qm == 4'd8)
              || field_layers == 3'd0 || field_layers > 3'd4
              || field_zc < 9'd2 || field_zc > 9'd384 || !zc_lifting
              || field_k0 >= field_ncb
              || field_e0 == '0 || 32'(field_e0) > E_MAX
              || field_c == '0 || field_split > field_c) begin
            check_ok <= 1'b0;
          end
        end
        5'd1: begin
          e_second <= 17'(field_e0) + 17'(qm_layers);
          if (field_ncb > zc_times_66 || field_ncb < 15'd64) begin
            check_ok <= 1'b0;
          end
          if (field_filler != '0 && (16'(zc_times_20) < 16'(field_filler) + 16'd64 || 16'(zc_times_20) + 16'd64 > 16'(field_ncb))) begin
            check_ok <= 1'b0;
          end
        end
        5'd18: begin
          if (remainder != '0) begin
            check_ok <= 1'b0;
          end
          if (field_split < field_c && 32'(e_second) > E_MAX) begin
            check_ok <= 1'b0;
          end
        end
        5'd19: begin
        end
        default: begin
          // e0 modulo qm*layers, one bit a step from the top
          remainder <= (remainder_next >= 8'(qm_layers)) ? 7'(remainder_next - 8'(qm_layers)) : remainder_next[6:0];
        end
      endcase
    end
  end

  // counters saturate, and a write clears them
  logic       clear_dropped;
  logic       clear_length;
  logic       clear_refused;
  logic       refuse_event;
  logic [3:0] len_q;
  logic [2:0] length_pending;
  logic       length_event;

  logic [CELLS-1:0] clear_misses;

  // a clearing write takes effect one cycle after its decode, from flops,
  // since every clear fans out to a whole counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_dropped <= 1'b0;
      clear_length  <= 1'b0;
      clear_refused <= 1'b0;
      clear_misses  <= '0;
    end else begin
      clear_dropped <= (state == ST_DECODE) && held_write && sel_dropped;
      clear_length  <= (state == ST_DECODE) && held_write && sel_length;
      clear_refused <= (state == ST_DECODE) && held_write && sel_refused;
      for (int k = 0; k < CELLS; k++) begin
        clear_misses[k] <= (state == ST_DECODE) && held_write && sel_misses && (word[3:0] == 4'(k));
      end
    end
  end

  assign refuse_event  = refuse_now || (state == ST_COMMAND && cmd_ack && cmd_refused);

  event_counter u_dropped (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (clear_dropped),
    .event_in (drop_event),
    .count    (dropped)
  );

  event_counter u_refused (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (clear_refused),
    .event_in (refuse_event),
    .count    (refused)
  );

  // up to four lanes report a wrong beat count in one cycle; they are
  // counted one a cycle, and a clear drops those still waiting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      len_q <= '0;
    end else begin
      len_q <= len_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_length) begin
      length_pending <= '0;
    end else begin
      length_pending <= length_pending - 3'(length_event)
                      + 3'(len_q[0]) + 3'(len_q[1]) + 3'(len_q[2]) + 3'(len_q[3]);
    end
  end

  assign length_event = (length_pending != '0);

  event_counter u_length_errors (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (clear_length),
    .event_in (length_event && !clear_length),
    .count    (length_errors)
  );

  // deadline misses per cell
  logic       miss_q;
  logic [3:0] miss_cell_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_q      <= 1'b0;
      miss_cell_q <= '0;
    end else begin
      miss_q      <= miss_valid;
      miss_cell_q <= miss_cell;
    end
  end

  for (genvar k = 0; k < CELLS; k++) begin : g_miss
    event_counter u_misses (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .clear    (clear_misses[k]),
      .event_in (miss_q && (miss_cell_q == 4'(k))),
      .count    (misses[k])
    );
  end

endmodule
