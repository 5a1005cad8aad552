// ============================================================================
// pce_tb_room.sv  Checks of the TX FIFOs' flow control, for the top bench
// ============================================================================
// The bound on a TX FIFO's fill (interface specification, section 4.3)
// rests on one timing: a token that the top grants in cycle g is every
// lane's push_next in cycle g + 4, TX_ROOM_WINDOW - 2 cycles later. Bound
// into pce_top, pce_tb_room_token fails the run on any push_next that no
// grant four cycles before explains, and on any grant that no push_next
// follows. Bound into every pce_tx_fifo, pce_tb_room_fill gives the most
// entries in use, as the writer sees them, after any push of the run.
// Only make write-cross compiles this file.

`timescale 1ns/10fs

module pce_tb_room_token
  import pce_pkg::*;
  import pce_tb_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input logic             write_grant,
  input logic             start_grant,
  input logic [LANES-1:0] push_next
);

  localparam int LATENCY = TX_ROOM_WINDOW - 2;

  logic [LATENCY-1:0] granted = '0;
  int                 tokens  = 0;
  bit                 on      = 0;

  // from the first reset of the top's clk_core registers
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      on      = 1;
      granted <= '0;
    end else if (on) begin
      for (int l = 0; l < LANES; l++) begin
        if (push_next[l] !== granted[LATENCY-1]) begin
          fail($sformatf("lane %0d: push_next %b, grant %0d cycles before %b", l, push_next[l], LATENCY,
                         granted[LATENCY-1]));
        end
      end
      if (granted[LATENCY-1]) tokens++;
      granted <= {granted[LATENCY-2:0], write_grant | start_grant};
    end
  end

  final $display("TX flow control: %0d tokens, each at push_next %0d cycles after its grant", tokens, LATENCY);

endmodule

module pce_tb_room_fill
  import pce_pkg::*;
(
  input logic       core_clk,
  input logic       accept,
  input logic       push_drop,
  input logic [3:0] used
);

  int most  = 0;
  int drops = 0;

  always @(posedge core_clk) begin
    if (accept === 1'b1 && int'(used) + 1 > most) most = int'(used) + 1;
    if (push_drop === 1'b1) drops++;
  end

  final $display("%m: at most %0d of %0d entries in use, %0d words dropped", most, TX_ENTRIES, drops);

endmodule

bind pce_top pce_tb_room_token u_tb_room (
  .clk         (clk_core),
  .rst         (u_ca_gen.rst),
  .write_grant (write_grant),
  .start_grant (start_grant),
  .push_next   ({u_lane7.u_tx_fifo.push_next, u_lane6.u_tx_fifo.push_next,
                 u_lane5.u_tx_fifo.push_next, u_lane4.u_tx_fifo.push_next,
                 u_lane3.u_tx_fifo.push_next, u_lane2.u_tx_fifo.push_next,
                 u_lane1.u_tx_fifo.push_next, u_lane0.u_tx_fifo.push_next})
);

bind pce_tx_fifo pce_tb_room_fill u_tb_room (
  .core_clk  (core_clk),
  .accept    (accept),
  .push_drop (push_drop),
  .used      (used)
);
