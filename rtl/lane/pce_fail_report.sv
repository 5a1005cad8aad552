// ============================================================================
// pce_fail_report.sv  Fail records, read responses and stop flag
// ============================================================================

module pce_fail_report
  import pce_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // compare register
  input  logic                  log_enable,
  input  logic                  result_fail_any,
  input  logic [PINS-1:0]       result_pins,
  input  logic [ADDR_BITS-1:0]  result_address,
  input  logic [STAMP_BITS-1:0] result_stamp,

  // register reads
  input  logic                  read_request,
  input  logic [7:0]            read_address,
  input  logic [63:0]           ctrl_value,
  input  logic [63:0]           mask_value,
  input  logic [63:0]           seed_value,
  input  logic [63:0]           phy_value,
  input  logic [63:0]           status_value,
  input  logic [47:0]           words,
  input  logic [47:0]           fail_words,
  input  logic [47:0]           edc_fail_words,
  input  logic [WORD_BITS-1:0]  fail_map,
  input  logic [WORD_BITS-1:0]  first_word,
  input  logic [63:0]           first_info,
  input  logic [15:0]           counter [PINS*BINS_PER_PIN],

  // to the top
  output logic                  up_valid,
  output logic                  up_kind,
  output logic [63:0]           up_data,
  output logic                  stop_fail
);

  localparam int COUNTERS        = PINS * BINS_PER_PIN;
  localparam int COUNT_REGISTERS = (COUNTERS + 3) / 4;

  // ---------------------------------------------------------------- read mux
  logic [63:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_address)
      LREG_CTRL:       read_value = ctrl_value;
      LREG_MASK:       read_value = mask_value;
      LREG_SEED:       read_value = seed_value;
      LREG_PHY:        read_value = phy_value;
      LREG_STATUS:     read_value = status_value;
      LREG_WORDS:      read_value = {16'd0, words};
      LREG_FAIL_WORDS: read_value = {16'd0, fail_words};
      LREG_EDC_FAIL_WORDS: read_value = {16'd0, edc_fail_words};
      LREG_FIRST_INFO: read_value = first_info;
      default: begin
        for (int index = 0; index < 5; index++) begin
          if (read_address == LREG_FAIL_MAP + 8'(index)) begin
            read_value = fail_map[64*index +: 64];
          end
          if (read_address == LREG_FIRST_WORD + 8'(index)) begin
            read_value = first_word[64*index +: 64];
          end
        end
        for (int index = 0; index < COUNT_REGISTERS; index++) begin
          if (read_address == LREG_COUNT + 8'(index)) begin
            for (int slot = 0; slot < 4; slot++) begin
              if (4*index + slot < COUNTERS) begin
                read_value[16*slot +: 16] = counter[4*index + slot];
              end
            end
          end
        end
      end
    endcase
  end

  // ---------------------------------------------------------------- response buffer
  // A response waits here while records take the bus, at most three cycles.
  logic        response_pending;
  logic [63:0] response;
  logic        record;

  assign record = result_fail_any & log_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_pending <= 1'b0;
      response         <= '0;
    end else if (read_request) begin
      response_pending <= 1'b1;
      response         <= read_value;
    end else if (!record) begin
      response_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      up_valid  <= 1'b0;
      up_kind   <= UP_RECORD;
      up_data   <= '0;
      stop_fail <= 1'b0;
    end else begin
      stop_fail <= result_fail_any;
      if (record) begin
        up_valid <= 1'b1;
        up_kind  <= UP_RECORD;
        up_data  <= {result_stamp, result_address, result_pins};
      end else if (response_pending) begin
        up_valid <= 1'b1;
        up_kind  <= UP_RESPONSE;
        up_data  <= response;
      end else begin
        up_valid <= 1'b0;
      end
    end
  end

endmodule
