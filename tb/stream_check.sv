`timescale 1ns/1ps

module stream_check #(
  parameter string NAME = "stream"
) (
  input  logic         clk,
  input  logic         active,
  input  logic         tvalid,
  input  logic         tready,
  input  logic [255:0] tdata,
  input  logic [7:0]   tid,
  input  logic         tlast,
  input  logic [8:0]   tuser,
  output logic         fault
);

  logic         held = 1'b0;
  logic [255:0] held_data;
  logic [7:0]   held_id;
  logic         held_last;
  logic [8:0]   held_user;

  initial fault = 1'b0;

  always @(posedge clk) begin
    if (active) begin
      if ($isunknown({tvalid, tready})) begin
        $display("ERROR %0t: %s valid or ready is unknown", $realtime, NAME);
        fault <= 1'b1;
      end else if (tvalid && $isunknown(tlast)) begin
        $display("ERROR %0t: %s tlast is unknown in a valid beat", $realtime, NAME);
        fault <= 1'b1;
      end

      // a beat offered and not taken must stay as it is
      if (held) begin
        if (tvalid !== 1'b1) begin
          $display("ERROR %0t: %s dropped tvalid before the beat was taken", $realtime, NAME);
          fault <= 1'b1;
        end else if (tdata !== held_data || tid !== held_id || tlast !== held_last || tuser !== held_user) begin
          $display("ERROR %0t: %s beat changed while waiting for tready (tid %0d to %0d, tlast %0b to %0b, tuser %0d to %0d, data %s)",
                   $realtime, NAME, held_id, tid, held_last, tlast, held_user, tuser,
                   tdata === held_data ? "same" : "changed");
          fault <= 1'b1;
        end
      end

      held      <= tvalid === 1'b1 && tready !== 1'b1;
      held_data <= tdata;
      held_id   <= tid;
      held_last <= tlast;
      held_user <= tuser;
    end else begin
      held <= 1'b0;
    end
  end

endmodule
