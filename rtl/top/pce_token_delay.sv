// ============================================================================
// pce_token_delay.sv  Programmable delay for read tokens
// ============================================================================
//
// Each read token enters a queue with the cycle of its READ and leaves it in
// READ order, once READ_DELAY + 1 cycles have passed since that cycle; at
// most one token leaves a cycle. With READ_DELAY held, a token taken at a
// clock edge leaves the output register READ_DELAY + 2 edges later.
// READ_DELAY acts on the tokens in flight too: each waits for the new value,
// counted from its READ, and tokens whose time has passed when the value is
// lowered leave one a cycle in READ order. No token is lost or sent twice.
//
// Bounds: the queue grows only in a cycle where its head is not due, and then
// every entry is at most 63 cycles old, so it never holds more than 64 tokens.
// Every token is due by age 64, and at most 63 older ones are ahead of it, so
// it leaves by age 127; the 8-bit stamps count ages up to 255.

module pce_token_delay
  import pce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [5:0]             read_delay,

  // from ca_gen
  input  logic                   in_valid,
  input  logic [7:0]             in_index,
  input  logic [ADDR_BITS-1:0]   in_addr,

  // to broadcast
  output logic                   out_valid,
  output logic [7:0]             out_index,
  output logic [ADDR_BITS-1:0]   out_addr,
  output logic                   busy
);

  localparam int DEPTH = 64;

  logic [7:0]                 now_q;
  logic [7:0]                 stamp_q [DEPTH];
  logic [7:0]                 index_q [DEPTH];
  logic [ADDR_BITS-1:0]       addr_q  [DEPTH];
  logic [5:0]                 write_ptr_q;
  logic [5:0]                 read_ptr_q;
  logic [6:0]                 count_q;
  logic                       out_valid_q;
  logic [7:0]                 out_index_q;
  logic [ADDR_BITS-1:0]       out_addr_q;
  logic [7:0]                 head_age;
  logic                       head_due;
  logic                       pop;

  // ---------------------------------------------------------------- queue
  // The age of the head counts the cycles since its READ: 1 in the cycle
  // after the edge that took it.
  assign head_age = now_q - stamp_q[read_ptr_q];
  assign head_due = head_age > {2'b00, read_delay};
  assign pop      = (count_q != 7'd0) & head_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      now_q       <= '0;
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      now_q       <= now_q + 8'd1;
      write_ptr_q <= write_ptr_q + 6'(in_valid);
      read_ptr_q  <= read_ptr_q + 6'(pop);
      count_q     <= count_q + 7'(in_valid) - 7'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stamp_q[write_ptr_q] <= now_q;
      index_q[write_ptr_q] <= in_index;
      addr_q[write_ptr_q]  <= in_addr;
    end
  end

  // ---------------------------------------------------------------- output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_index_q <= index_q[read_ptr_q];
      out_addr_q  <= addr_q[read_ptr_q];
    end
  end

  assign out_valid = out_valid_q;
  assign out_index = out_index_q;
  assign out_addr  = out_addr_q;
  assign busy      = (count_q != 7'd0) | out_valid_q;

  // ---------------------------------------------------------------- checks
  // A gate-level run starts from a random state, so the checks wait for the
  // reset. The flag is set from an initial block, which synthesis does not
  // build.
  bit checks_on = 1'b0;

  initial begin
    @(posedge clk iff rst);
    checks_on = 1'b1;
  end

  // The bounds above: the queue never overfills and no token stays past age
  // 127.
  no_overfill : assert property (
    @(posedge clk) disable iff (rst) checks_on && in_valid && !pop |-> count_q < 7'(DEPTH)
  );

  head_age_bound : assert property (
    @(posedge clk) disable iff (rst) checks_on && count_q != 7'd0 |-> head_age <= 8'd127
  );

endmodule
