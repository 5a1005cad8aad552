// ============================================================================
// pce_tb_cross.sv  Delays on the lanes' FIFO pointer crossings, for the top bench
// ============================================================================
// The RTL's pointer crossings take no time. Bound into every FIFO, these
// modules delay each pointer on its way to the other clock's synchronizer,
// as the routed wires do: the TX FIFO's write pointer to clk_wd by
// +cross_fwd_ps=N, its read pointer back to clk_core by +cross_back_ps=N,
// and the RX FIFO's write pointer to clk_core by +cross_rx_ps=N. The lane
// constraints bound each crossing to 500 ps. Each delay is a transport
// delay, so every change arrives, in order. Only make write-cross compiles
// this file.

`timescale 1ns/10fs

module pce_tb_cross_tx (
  input logic [3:0] write_gray,
  input logic [3:0] read_gray
);

  real        fwd_ns  = 0.0;
  real        back_ns = 0.0;
  int         ps;
  logic [3:0] write_far;
  logic [3:0] read_far;

  always @(write_gray) write_far <= #(fwd_ns) write_gray;
  always @(read_gray)  read_far  <= #(back_ns) read_gray;

  initial begin
    if ($value$plusargs("cross_fwd_ps=%d", ps))  fwd_ns  = 0.001 * ps;
    if ($value$plusargs("cross_back_ps=%d", ps)) back_ns = 0.001 * ps;
    $display("%m: write pointer %0.3f ns to clk_wd, read pointer %0.3f ns to clk_core", fwd_ns, back_ns);
    force u_write_ptr_sync.d = write_far;
    force u_read_ptr_sync.d  = read_far;
  end

endmodule

module pce_tb_cross_rx (
  input logic [3:0] write_gray
);

  real        rx_ns = 0.0;
  int         ps;
  logic [3:0] write_far;

  always @(write_gray) write_far <= #(rx_ns) write_gray;

  initial begin
    if ($value$plusargs("cross_rx_ps=%d", ps)) rx_ns = 0.001 * ps;
    $display("%m: write pointer %0.3f ns to clk_core", rx_ns);
    force u_ptr_sync.d = write_far;
  end

endmodule

bind pce_tx_fifo pce_tb_cross_tx u_tb_cross (
  .write_gray (write_gray),
  .read_gray  (read_gray)
);

bind pce_rx_fifo pce_tb_cross_rx u_tb_cross (
  .write_gray (write_gray)
);
