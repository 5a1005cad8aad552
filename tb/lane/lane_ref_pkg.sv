// ============================================================================
// lane_ref_pkg.sv  Lane testbench reference functions
// ============================================================================

package lane_ref_pkg;

  import pce_pkg::*;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [VEC_BITS-1:0]  vec_t;

  // ---------------------------------------------------------------- pattern generator
  typedef struct {
    int unsigned words;
    logic [14:0] prbs15 [DQ_PINS];
    logic [30:0] prbs31 [DQ_PINS];
  } gen_t;

  function automatic void gen_seed(inout gen_t gen, input logic [30:0] seed);
    logic [14:0] short_seed;
    logic [30:0] long_seed;

    gen.words = 0;
    for (int p = 0; p < DQ_PINS; p++) begin
      short_seed = seed[14:0];
      long_seed  = seed;
      for (int r = 0; r < p; r++) begin
        short_seed = {short_seed[13:0], short_seed[14]};
        long_seed  = {long_seed[29:0], long_seed[30]};
      end
      gen.prbs15[p] = (short_seed == '0) ? '1 : short_seed;
      gen.prbs31[p] = (long_seed == '0) ? '1 : long_seed;
    end
  endfunction

  // Raw DQ bits of the next word. Both PRBS registers step on every word,
  // whatever the pattern.
  function automatic vec_t gen_next(inout gen_t gen, input logic [2:0] pattern, input vec_t vector);
    vec_t raw;

    raw = '0;
    for (int p = 0; p < DQ_PINS; p++) begin
      for (int u = 0; u < UIS; u++) begin
        case (pattern)
          3'd0: raw[16*p+u] = (p == int'(gen.words % 16));
          3'd1: raw[16*p+u] = ((p + u + gen.words) % 2) != 0;
          3'd2: raw[16*p+u] = (gen.words % 2) != 0;
          3'd3: raw[16*p+u] = gen.prbs15[p][14];
          3'd4: raw[16*p+u] = gen.prbs31[p][30];
          3'd5: raw[16*p+u] = vector[16*p+u];
          default: raw[16*p+u] = 1'b0;
        endcase
        gen.prbs15[p] = {gen.prbs15[p][13:0], gen.prbs15[p][14] ^ gen.prbs15[p][13]};
        gen.prbs31[p] = {gen.prbs31[p][29:0], gen.prbs31[p][30] ^ gen.prbs31[p][27]};
      end
    end
    gen.words++;
    return raw;
  endfunction

  // ---------------------------------------------------------------- DBI coding
  // DQ and DBI pins of a coded word; EDC pins are left at 0
  function automatic word_t dbi_code(vec_t raw, bit dbi_enable);
    word_t coded;
    int zeros;

    coded = '0;
    coded[VEC_BITS-1:0] = raw;
    for (int u = 0; u < UIS; u++) begin
      for (int b = 0; b < 2; b++) begin
        zeros = 0;
        for (int i = 0; i < 8; i++)
          zeros += (raw[16*(8*b+i)+u] == 1'b0);
        if (dbi_enable && zeros > 4) begin
          for (int i = 0; i < 8; i++)
            coded[16*(8*b+i)+u] = ~raw[16*(8*b+i)+u];
          coded[16*(PIN_DBI0+b)+u] = 1'b0;
        end else begin
          coded[16*(PIN_DBI0+b)+u] = 1'b1;
        end
      end
    end
    return coded;
  endfunction

  // ---------------------------------------------------------------- EDC CRC
  function automatic logic [7:0] crc8_half(word_t word, int byte_index, int half);
    logic [7:0] crc;
    logic       data_bit;
    logic       feedback;

    crc = 8'h00;
    for (int u = 8*half; u < 8*half + 8; u++) begin
      for (int i = 0; i <= 8; i++) begin
        data_bit = (i < 8) ? word[16*(8*byte_index+i)+u] : word[16*(PIN_DBI0+byte_index)+u];
        feedback = crc[7] ^ data_bit;
        crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
    end
    return crc;
  endfunction

  // EDC pin bits (pin 18 UIs, then pin 19 UIs) computed from DQ and DBI
  function automatic logic [31:0] edc_bits(word_t word);
    logic [31:0] edc;
    logic [7:0]  crc;

    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < 2; h++) begin
        crc = crc8_half(word, b, h);
        for (int i = 0; i < 8; i++)
          edc[16*b + 8*h + i] = crc[7-i];
      end
    end
    return edc;
  endfunction

  function automatic word_t with_edc(word_t word, logic [31:0] edc);
    word_t result;

    result = word;
    result[WORD_BITS-1:16*PIN_EDC0] = edc;
    return result;
  endfunction

  // Pin word as the lane sends it: coded DQ and DBI with their own CRC
  function automatic word_t tx_word(vec_t raw, bit dbi_enable);
    word_t coded;

    coded = dbi_code(raw, dbi_enable);
    return with_edc(coded, edc_bits(coded));
  endfunction

  // ---------------------------------------------------------------- fail bits
  function automatic logic [PINS-1:0] failing_pins(word_t fails);
    logic [PINS-1:0] pins;

    for (int p = 0; p < PINS; p++)
      pins[p] = |fails[16*p +: 16];
    return pins;
  endfunction

  function automatic word_t pin_mask_bits(logic [PINS-1:0] mask);
    word_t bits;

    for (int p = 0; p < PINS; p++)
      bits[16*p +: 16] = {16{mask[p]}};
    return bits;
  endfunction

  function automatic int bin_of(int ui);
    return (ui * BINS_PER_PIN) / UIS;
  endfunction

endpackage
