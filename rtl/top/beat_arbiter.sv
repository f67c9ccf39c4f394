module beat_arbiter (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        beat_ready,
  input  logic [3:0][255:0] beat_data,
  input  logic [3:0][8:0]   beat_user,
  input  logic [3:0]        beat_last,
  input  logic [3:0]        beat_end,
  input  logic [3:0][7:0]   beat_ctx,
  input  logic [3:0][31:0]  beat_deadline,
  input  logic [3:0][3:0]   beat_cell,
  output logic [3:0]        beat_take,

  input  logic              out_ready,
  output logic              out_valid,
  output logic [255:0]      out_data,
  output logic [8:0]        out_user,
  output logic              out_last,
  output logic [7:0]        out_tid,
  output logic              out_end,
  output logic [31:0]       out_deadline,
  output logic [3:0]        out_cell
);

  // first[l][m], for l < m, is set when lane l goes before lane m. The
  // deadlines come from flops and change only between codeblocks, so the
  // modulo comparison is split over two registered steps (lower half with its
  // borrow, then the upper half), and a lane offers its beat only once the
  // comparison has seen its new head
  logic [3:0]  first [4];
  logic [3:0]  wins;
  logic [3:0]  lowest;
  logic [3:0]  grant;
  logic [15:0] upper_diff  [4][4];
  logic        lower_below [4][4];
  logic        lower_equal [4][4];
  logic        upper_equal [4][4];
  logic [15:0] upper_final [4][4];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      for (int m = l + 1; m < 4; m++) begin
        upper_diff[l][m]  <= beat_deadline[l][31:16] - beat_deadline[m][31:16];
        lower_below[l][m] <= beat_deadline[l][15:0] < beat_deadline[m][15:0];
        lower_equal[l][m] <= beat_deadline[l][15:0] == beat_deadline[m][15:0];
        upper_equal[l][m] <= beat_deadline[l][31:16] == beat_deadline[m][31:16];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int m = 0; m < 4; m++) begin
        upper_final[l][m] = upper_diff[l][m] - 16'(lower_below[l][m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        first[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        for (int m = l + 1; m < 4; m++) begin
          first[l][m] <= upper_final[l][m][15] || (lower_equal[l][m] && upper_equal[l][m]);
        end
      end
    end
  end

  // earliest deadline among the complete beats, ties to the lowest lane
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      wins[l] = beat_ready[l];
      for (int m = 0; m < 4; m++) begin
        if (m != l && beat_ready[m]) begin
          if (l < m && !first[l][m]) begin
            wins[l] = 1'b0;
          end
          if (m < l && first[m][l]) begin
            wins[l] = 1'b0;
          end
        end
      end
    end
  end

  // modulo comparison is not transitive: with no single winner take the lowest
  always_comb begin
    lowest = '0;
    for (int l = 3; l >= 0; l--) begin
      if (beat_ready[l]) begin
        lowest = 4'b0001 << l;
      end
    end
    grant = (|wins) ? wins : lowest;
  end

  assign beat_take = out_ready ? grant : 4'b0000;
  assign out_valid = out_ready && (|beat_ready);

  always_comb begin
    out_data     = '0;
    out_user     = '0;
    out_last     = 1'b0;
    out_tid      = '0;
    out_end      = 1'b0;
    out_deadline = '0;
    out_cell     = '0;
    for (int l = 0; l < 4; l++) begin
      if (grant[l]) begin
        out_data     = out_data | beat_data[l];
        out_user     = out_user | beat_user[l];
        out_last     = out_last | beat_last[l];
        out_tid      = out_tid | beat_ctx[l];
        out_end      = out_end | beat_end[l];
        out_deadline = out_deadline | beat_deadline[l];
        out_cell     = out_cell | beat_cell[l];
      end
    end
  end

endmodule
