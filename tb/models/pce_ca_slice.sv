// ============================================================================
// pce_ca_slice.sv  CA slice model and command sequence check
// ============================================================================

`timescale 1ns/1ps

module pce_ca_slice
  import pce_tb_pkg::*;
(
  input  logic          clk_core,
  input  logic          ca_valid,
  output logic          ca_ready,
  input  logic [7:0]    ca_chan,
  input  logic [39:0]   ca_data
);

  longint last_slot  = -1;
  int     stall_left = 0;

  function automatic longint slot_of(input real t);
    return longint'($floor((t - ca_slot_start) / ca_slot_ns));
  endfunction

  function automatic bit more_expected();
    return ca_looping ? (ca_expect.size() > 0) : (ca_taken < ca_expect.size());
  endfunction

  // ---------------------------------------------------------------- sequence check
  always @(posedge clk_core) begin
    if (ca_check) begin
      if ($isunknown(ca_valid)) begin
        fail("ca_valid unknown");
      end else if (ca_valid) begin
        if (ca_halted) fail($sformatf("command %h valid while halted", ca_data));
        else if (!more_expected()) fail($sformatf("command %h valid with none due", ca_data));
      end
      if (ca_valid === 1'b1 && ca_ready === 1'b1 && more_expected()) begin
        logic [39:0] want;
        want = ca_expect[ca_taken % ca_expect.size()];
        if (ca_data !== want) begin
          fail($sformatf("command %0d is %h, expected %h", ca_taken, ca_data, want));
        end
        if (ca_chan !== ca_expect_chan) begin
          fail($sformatf("ca_chan is %h, expected %h", ca_chan, ca_expect_chan));
        end
        ca_taken++;
      end
    end
    if (ca_valid === 1'b1 && ca_first_valid < 0.0) ca_first_valid = $realtime;
    if (ca_valid === 1'b1 && ca_ready === 1'b1) begin
      last_slot    = slot_of($realtime);
      ca_last_take = $realtime;
      ca_take_ns.push_back($realtime);
      ca_commands++;
    end

    // at most one command per PHY slot, stretches without ready, and a
    // hold once the run's limit of commands is taken
    if (stall_left > 0) begin
      stall_left--;
    end else if (ca_stall_en && $urandom_range(59, 0) == 0) begin
      stall_left = $urandom_range(40, 4);
      ca_stalls++;
    end
    ca_ready <= (stall_left == 0) && (slot_of($realtime + ca_core_period) != last_slot) &&
                (ca_take_limit < 0 || ca_taken < ca_take_limit);
  end

  initial ca_ready = 1'b0;

endmodule
