// ============================================================================
// pce_pattern_gen.sv  Per-pin pattern generator, 16 UI per word
// ============================================================================

module pce_pattern_gen
  import pce_pkg::*;
#(
  parameter bit LOOKAHEAD = 1'b0
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [2:0]          pattern,
  input  logic [30:0]         seed,
  input  logic                load,
  input  logic                advance,
  input  logic [VEC_BITS-1:0] vector,
  input  logic [VEC_BITS-1:0] vector_after,
  output logic [VEC_BITS-1:0] word,
  output logic [VEC_BITS-1:0] word_after
);

  // Each pin has a PRBS15 and a PRBS31 register. Both are seeded and stepped
  // whatever the pattern, so that a change of CTRL.PATTERN after seeding
  // finds either sequence at the word count since the seed.
  logic [3:0]          count;
  logic [14:0]         prbs15      [DQ_PINS];
  logic [30:0]         prbs31      [DQ_PINS];
  logic [14:0]         prbs15_load [DQ_PINS];
  logic [30:0]         prbs31_load [DQ_PINS];
  logic [14:0]         prbs15_step [DQ_PINS];
  logic [30:0]         prbs31_step [DQ_PINS];
  logic [VEC_BITS-1:0] prbs15_now;
  logic [VEC_BITS-1:0] prbs15_after;
  logic [VEC_BITS-1:0] prbs31_now;
  logic [VEC_BITS-1:0] prbs31_after;
  logic [5:0]          select;

  // ---------------------------------------------------------------- functions
  // The two polynomials are worked out apart and chosen at the end, so that
  // each output bit is a short XOR of register bits.
  function automatic logic [46:0] prbs15_out(input logic [14:0] state);
    logic [14:0] shift;
    logic [46:0] bits;
    shift = state;
    for (int step = 0; step < 47; step++) begin
      bits[step] = shift[14];
      shift      = {shift[13:0], shift[14] ^ shift[13]};
    end
    return bits;
  endfunction

  function automatic logic [46:0] prbs31_out(input logic [30:0] state);
    logic [30:0] shift;
    logic [46:0] bits;
    shift = state;
    for (int step = 0; step < 47; step++) begin
      bits[step] = shift[30];
      shift      = {shift[29:0], shift[30] ^ shift[27]};
    end
    return bits;
  endfunction

  function automatic logic [VEC_BITS-1:0] pattern_word(
    input logic [5:0]          pattern_select,
    input logic [3:0]          word_count,
    input logic [VEC_BITS-1:0] prbs15_bits,
    input logic [VEC_BITS-1:0] prbs31_bits,
    input logic [VEC_BITS-1:0] vector_word
  );
    logic [VEC_BITS-1:0] result;
    for (int pin = 0; pin < DQ_PINS; pin++) begin
      for (int ui = 0; ui < UIS; ui++) begin
        result[UIS*pin + ui] = (pattern_select[PAT_WALK1]   & (word_count == 4'(pin)))
                             | (pattern_select[PAT_CHECKER] & (word_count[0] ^ pin[0] ^ ui[0]))
                             | (pattern_select[PAT_ALT]     & word_count[0])
                             | (pattern_select[PAT_PRBS15]  & prbs15_bits[UIS*pin + ui])
                             | (pattern_select[PAT_PRBS31]  & prbs31_bits[UIS*pin + ui])
                             | (pattern_select[PAT_VECTOR]  & vector_word[UIS*pin + ui]);
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------- seeding
  always_comb begin
    for (int pin = 0; pin < DQ_PINS; pin++) begin
      logic [14:0] short_seed;
      logic [30:0] long_seed;

      short_seed = seed[14:0];
      long_seed  = seed[30:0];
      for (int step = 0; step < pin; step++) begin
        short_seed = {short_seed[13:0], short_seed[14]};
        long_seed  = {long_seed[29:0], long_seed[30]};
      end

      prbs15_load[pin] = (short_seed == '0) ? 15'h7FFF : short_seed;
      prbs31_load[pin] = (long_seed == '0) ? 31'h7FFF_FFFF : long_seed;
    end
  end

  // ---------------------------------------------------------------- output bits
  // Output k of a register is its bit N-1-k for k < N and a feedback bit
  // after that. Bits 0 to 15 belong to this word, 16 to 31 to the next one,
  // and the register after 16 steps holds outputs 16 to 16+N-1.
  always_comb begin
    for (int pin = 0; pin < DQ_PINS; pin++) begin
      logic [46:0] bits15;
      logic [46:0] bits31;

      bits15 = prbs15_out(prbs15[pin]);
      bits31 = prbs31_out(prbs31[pin]);
      prbs15_now[UIS*pin +: UIS]   = bits15[15:0];
      prbs15_after[UIS*pin +: UIS] = bits15[31:16];
      prbs31_now[UIS*pin +: UIS]   = bits31[15:0];
      prbs31_after[UIS*pin +: UIS] = bits31[31:16];
      for (int index = 0; index < 15; index++) begin
        prbs15_step[pin][index] = bits15[30 - index];
      end
      for (int index = 0; index < 31; index++) begin
        prbs31_step[pin][index] = bits31[46 - index];
      end
    end
  end

  // ---------------------------------------------------------------- state
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      for (int pin = 0; pin < DQ_PINS; pin++) begin
        prbs15[pin] <= '0;
        prbs31[pin] <= '0;
      end
    end else if (load) begin
      count  <= '0;
      prbs15 <= prbs15_load;
      prbs31 <= prbs31_load;
    end else if (advance) begin
      count  <= count + 4'd1;
      prbs15 <= prbs15_step;
      prbs31 <= prbs31_step;
    end
  end

  // ---------------------------------------------------------------- output words
  // Each generator decodes the pattern code into select flops of its own,
  // because they drive some 500 loads. They follow CTRL.PATTERN one cycle late.
  always_ff @(posedge clk) begin
    if (reset) begin
      select <= '0;
    end else begin
      for (int code = 0; code < 6; code++) begin
        select[code] <= (pattern == 3'(code));
      end
    end
  end

  assign word = pattern_word(select, count, prbs15_now, prbs31_now, vector);

  // The expected side also needs the word after this one, so that the
  // choice between the two is the last step before its register.
  if (LOOKAHEAD) begin : g_after
    assign word_after = pattern_word(select, count + 4'd1, prbs15_after, prbs31_after, vector_after);
  end else begin : g_no_after
    assign word_after = '0;
  end

endmodule
