// ============================================================================
// pce_ca_gen.sv  Test sequencer and command generator
// ============================================================================

module pce_ca_gen
  import pce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // top registers
  input  logic [1:0]             test_op,
  input  logic                   test_walk,
  input  logic                   test_set,
  input  logic                   test_loop,
  input  logic [15:0]            test_count,
  input  logic [ADDR_BITS-1:0]   test_addr,
  input  logic [5:0]             write_lead,
  input  logic [LANES-1:0]       lane_en,
  input  logic [15:0]            sweep_drain,

  // commands from the tester and the sweep
  input  logic                   cmd_start,
  input  logic                   cmd_stop,
  input  logic                   cmd_clear_halt,
  input  logic                   sweep_run,
  input  logic                   vec_busy,
  output logic                   sweep_taken,
  output logic                   pass_done,

  // lane state
  input  logic                   stop_any,
  input  logic [LANES-1:0]       stop_lanes,
  input  logic                   room_ok,

  // read tokens to token_delay
  output logic                   read_token,
  output logic [7:0]             read_index,
  output logic [ADDR_BITS-1:0]   read_addr,
  input  logic                   tokens_busy,

  // write and start tokens to broadcast
  output logic                   write_req,
  output logic [7:0]             write_index,
  output logic [ADDR_BITS-1:0]   write_addr,
  input  logic                   write_grant,
  output logic                   start_req,
  input  logic                   start_grant,

  // CA slice pins
  output logic                   ca_valid,
  input  logic                   ca_ready,
  output logic [7:0]             ca_chan,
  output logic [39:0]            ca_data,

  // status
  output logic                   running,
  output logic                   halted,
  output logic [LANES-1:0]       halt_lanes,
  output logic                   running_set
);

  localparam logic [3:0] CA_READ  = 4'd1;
  localparam logic [3:0] CA_WRITE = 4'd2;

  // Write tokens may run this far ahead of their accepted WRITEs. The TX
  // FIFOs' fill is bounded by room_ok and the grant window below, not by
  // this lead.
  localparam int WRITES_AHEAD = 8;

  // A pass's start token is on bc_* three cycles after its grant, and its
  // first command is held until 24 cycles after that, so that the token's
  // flush reaches the PHY slice ahead of the pass's first WRITE.
  localparam int FLUSH_HOLD = 24;

  typedef enum logic [1:0] {
    S_IDLE,
    S_START,
    S_ISSUE,
    S_WAIT
  } state_t;

  state_t                 state_q;
  logic                   sweep_mode_q;
  logic                   stop_req_q;
  logic                   halt_q;
  logic [LANES-1:0]       halt_lanes_q;

  // test settings held for the whole test
  logic [1:0]             op_q;
  logic                   walk_q;
  logic                   set_q;
  logic [15:0]            count_q;
  logic [ADDR_BITS-1:0]   base_q;

  logic                   count_zero;
  logic                   start_test;
  logic                   pass_start;
  logic                   phase_done;
  logic                   continue_loop;

  assign start_test = (state_q == S_IDLE) & (cmd_start | (sweep_run & ~vec_busy));
  assign pass_start = (state_q == S_START) & start_grant;

  // ---------------------------------------------------------------- address steps
  function automatic logic [ADDR_BITS-1:0] access_addr(
    input logic                   walk,
    input logic [ADDR_BITS-1:0]   base,
    input logic [ADDR_BITS-1:0]   linear,
    input logic [4:0]             position
  );
    access_addr = walk ? (base ^ (ADDR_BITS'(1) << position)) : linear;
  endfunction

  function automatic logic [4:0] next_position(input logic [4:0] position);
    next_position = (position == 5'(ADDR_BITS - 1)) ? 5'd0 : position + 5'd1;
  endfunction

  // ---------------------------------------------------------------- test settings
  always_ff @(posedge clk) begin
    if (rst) begin
      op_q         <= '0;
      walk_q       <= 1'b0;
      set_q        <= 1'b0;
      count_q      <= '0;
      base_q       <= '0;
      sweep_mode_q <= 1'b0;
    end else if (start_test) begin
      op_q         <= test_op;
      walk_q       <= test_walk;
      set_q        <= test_set;
      count_q      <= test_count;
      base_q       <= test_addr;
      sweep_mode_q <= ~cmd_start;
    end
  end

  assign sweep_taken = start_test & ~cmd_start;
  assign count_zero  = (count_q == 16'd0);

  // ---------------------------------------------------------------- halt
  always_ff @(posedge clk) begin
    if (rst) begin
      halt_q       <= 1'b0;
      halt_lanes_q <= '0;
    end else if (start_test | cmd_clear_halt) begin
      halt_q       <= stop_any;
      halt_lanes_q <= stop_lanes;
    end else begin
      halt_q       <= halt_q | stop_any;
      halt_lanes_q <= halt_lanes_q | stop_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stop_req_q <= 1'b0;
    end else if (start_test) begin
      stop_req_q <= 1'b0;
    end else if (cmd_stop & (state_q != S_IDLE)) begin
      stop_req_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- write tokens
  logic [15:0]            token_count_q;
  logic                   token_done_q;
  logic [ADDR_BITS-1:0]   token_linear_q;
  logic [4:0]             token_position_q;
  logic [3:0]             ahead_q;
  logic [63:0]            lead_line_q;
  logic [3:0]             eligible_q;
  logic                   phase_read_q;
  logic                   write_accepted;
  logic                   write_generated;
  logic                   lead_done;
  logic                   window_ok;

  assign write_req   = (state_q == S_ISSUE) & ~phase_read_q & ~token_done_q &
                       ~halt_q & room_ok & window_ok & (ahead_q != 4'(WRITES_AHEAD));
  assign write_index = token_count_q[7:0];
  assign write_addr  = access_addr(walk_q, base_q, token_linear_q, token_position_q);

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      token_count_q    <= '0;
      token_done_q     <= count_zero;
      token_linear_q   <= base_q;
      token_position_q <= '0;
    end else if (write_grant) begin
      token_count_q    <= token_count_q + 16'd1;
      token_done_q     <= (token_count_q + 16'd1 == count_q);
      token_linear_q   <= token_linear_q + ADDR_BITS'(1);
      token_position_q <= next_position(token_position_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      ahead_q <= '0;
    end else begin
      ahead_q <= ahead_q + 4'(write_grant) - 4'(write_accepted);
    end
  end

  // Bit i is set i + 1 cycles after a grant, so that a WRITE reaches the CA
  // pins no earlier than WRITE_LEAD cycles after its token reaches bc_*.
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      lead_line_q <= '0;
    end else begin
      lead_line_q <= {lead_line_q[62:0], write_grant};
    end
  end

  assign lead_done = lead_line_q[write_lead];

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= eligible_q + 4'(lead_done) - 4'(write_generated);
    end
  end

  // ---------------------------------------------------------------- command generation
  // Two queued commands let the pin register reload in the cycle that
  // ca_ready takes a command, with only registered state deciding the refill.
  logic [15:0]            gen_count_q;
  logic                   gen_done_q;
  logic [ADDR_BITS-1:0]   gen_linear_q;
  logic [4:0]             gen_position_q;
  logic [15:0]            accept_count_q;
  logic                   accept_done_q;
  logic                   gen_load;
  logic                   gen_write;
  logic                   take;
  logic                   accepted;

  logic [1:0]             queue_count_q;
  logic                   queue_head_q;
  logic [1:0]             queue_write_q;
  logic [1:0][ADDR_BITS-1:0] queue_addr_q;
  logic [1:0][7:0]        queue_index_q;

  logic [4:0]             flush_hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_hold_q <= '0;
    end else if (pass_start) begin
      flush_hold_q <= 5'(FLUSH_HOLD);
    end else if (flush_hold_q != 5'd0) begin
      flush_hold_q <= flush_hold_q - 5'd1;
    end
  end

  assign gen_write = ~phase_read_q;
  assign gen_load  = (state_q == S_ISSUE) & (queue_count_q != 2'd2) & ~gen_done_q &
                     (flush_hold_q == 5'd0) & (phase_read_q | (eligible_q != 4'd0));
  assign write_generated = gen_load & gen_write;

  assign phase_done = (state_q == S_ISSUE) & accept_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_read_q <= 1'b0;
    end else if (pass_start) begin
      phase_read_q <= (op_q == 2'd0);
    end else if (phase_done) begin
      phase_read_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start | phase_done) begin
      gen_count_q    <= '0;
      gen_done_q     <= count_zero;
      gen_linear_q   <= base_q;
      gen_position_q <= '0;
    end else if (gen_load) begin
      gen_count_q    <= gen_count_q + 16'd1;
      gen_done_q     <= (gen_count_q + 16'd1 == count_q);
      gen_linear_q   <= gen_linear_q + ADDR_BITS'(1);
      gen_position_q <= next_position(gen_position_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start | phase_done) begin
      accept_count_q <= '0;
      accept_done_q  <= count_zero;
    end else if (accepted) begin
      accept_count_q <= accept_count_q + 16'd1;
      accept_done_q  <= (accept_count_q + 16'd1 == count_q);
    end
  end

  // command queue
  logic                   queue_tail;

  assign queue_tail = queue_head_q ^ (queue_count_q == 2'd1);

  always_ff @(posedge clk) begin
    if (gen_load) begin
      queue_write_q[queue_tail] <= gen_write;
      queue_addr_q[queue_tail]  <= access_addr(walk_q, base_q, gen_linear_q, gen_position_q);
      queue_index_q[queue_tail] <= gen_count_q[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      queue_count_q <= '0;
      queue_head_q  <= 1'b0;
    end else begin
      queue_count_q <= queue_count_q + 2'(gen_load) - 2'(take);
      queue_head_q  <= queue_head_q ^ take;
    end
  end

  // ---------------------------------------------------------------- CA pin register
  logic                   pending_q;
  logic                   ca_valid_q;
  logic                   ca_write_q;
  logic [ADDR_BITS-1:0]   ca_addr_q;
  logic [7:0]             ca_index_q;
  logic [7:0]             ca_chan_q;
  logic                   pending_next;

  assign accepted = ca_valid_q & ca_ready;
  assign take     = (queue_count_q != 2'd0) & (~pending_q | accepted);

  assign pending_next = take | (pending_q & ~accepted);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q  <= 1'b0;
      ca_valid_q <= 1'b0;
      ca_write_q <= 1'b0;
      ca_addr_q  <= '0;
      ca_index_q <= '0;
      ca_chan_q  <= '0;
    end else begin
      pending_q  <= pending_next;
      ca_valid_q <= pending_next & ~halt_q;
      ca_chan_q  <= lane_en;
      if (take) begin
        ca_write_q <= queue_write_q[queue_head_q];
        ca_addr_q  <= queue_addr_q[queue_head_q];
        ca_index_q <= queue_index_q[queue_head_q];
      end
    end
  end

  assign ca_valid = ca_valid_q;
  assign ca_chan  = ca_chan_q;
  assign ca_data  = {ca_write_q ? CA_WRITE : CA_READ, 12'd0, ca_addr_q};

  assign write_accepted = accepted & ca_write_q;

  // ---------------------------------------------------------------- read tokens
  // The token leaves a cycle after the CA slice takes its READ, so that
  // ca_ready reaches only a few registers.
  logic                   read_token_q;
  logic [7:0]             read_index_q;
  logic [ADDR_BITS-1:0]   read_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_token_q <= 1'b0;
      read_index_q <= '0;
      read_addr_q  <= '0;
    end else begin
      read_token_q <= accepted & ~ca_write_q;
      read_index_q <= ca_index_q;
      read_addr_q  <= ca_addr_q;
    end
  end

  assign read_token = read_token_q;
  assign read_index = read_index_q;
  assign read_addr  = read_addr_q;

  // ---------------------------------------------------------------- pass sequence
  logic [15:0]            drain_q;
  logic                   pass_end;

  assign pass_end      = phase_done & (phase_read_q | (op_q != 2'd2));
  assign continue_loop = test_loop & ~stop_req_q & ~sweep_mode_q;

  // A loop's drain counts SWEEP_DRAIN cycles from the last token sent: the
  // count is held at its start while tokens of the pass are in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_q <= '0;
    end else if (pass_end | ((state_q == S_WAIT) & tokens_busy)) begin
      drain_q <= sweep_drain;
    end else if (drain_q != 16'd0) begin
      drain_q <= drain_q - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= S_IDLE;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (start_test) begin
            state_q <= S_START;
          end
        end
        S_START: begin
          if (start_grant) begin
            state_q <= S_ISSUE;
          end
        end
        S_ISSUE: begin
          if (pass_end) begin
            state_q <= S_WAIT;
          end
        end
        default: begin
          if (~tokens_busy & ~continue_loop) begin
            state_q <= S_IDLE;
          end else if (~tokens_busy & (drain_q == 16'd0)) begin
            state_q <= S_START;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- TX flow control
  // room_ok leaves out the tokens granted in the last TX_ROOM_WINDOW cycles
  // (pce_pkg), which each put a word into every lane's TX FIFO, so a token
  // is granted only while those number at most TX_ENTRIES - 1 -
  // TX_ROOM_WORDS. A start token also puts a word (its flush) into each TX
  // FIFO, so in a test with writes it waits as a write token does; in a
  // test with reads only it does not, so that such a test runs while a TX
  // side is in reset.
  logic [TX_ROOM_WINDOW-1:0] granted_q;
  logic [3:0]                granted_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_q <= '0;
    end else begin
      granted_q <= {granted_q[TX_ROOM_WINDOW-2:0], write_grant | start_grant};
    end
  end

  always_comb begin
    granted_count = '0;
    for (int k = 0; k < TX_ROOM_WINDOW; k++) begin
      granted_count = granted_count + 4'(granted_q[k]);
    end
  end

  assign window_ok = (granted_count <= 4'(TX_ENTRIES - 1 - TX_ROOM_WORDS));

  assign start_req  = (state_q == S_START) & ((room_ok & window_ok) | (op_q == 2'd0));
  assign pass_done  = pass_end;

  // ---------------------------------------------------------------- status
  assign running     = (state_q != S_IDLE);
  assign halted      = halt_q;
  assign halt_lanes  = halt_lanes_q;
  assign running_set = set_q;

endmodule
