// ============================================================================
// pce_channel.sv  PHY slice and GDDR6 channel model of one lane
// ============================================================================

`timescale 1ns/1ps

module pce_channel
  import pce_pkg::*;
  import pce_tb_pkg::*;
#(
  parameter int LANE = 0
)
(
  // command bus
  input  logic                   clk_core,
  input  logic                   ca_valid,
  input  logic                   ca_ready,
  input  logic [7:0]             ca_chan,
  input  logic [39:0]            ca_data,

  // RX towards the lane
  input  logic                   rx_clk,
  output logic                   rx_valid,
  output logic [WORD_BITS-1:0]   rx_data,

  // TX from the lane
  input  logic                   tx_fclk,
  input  logic                   tx_valid,
  input  logic                   tx_flush,
  input  logic [WORD_BITS-1:0]   tx_data,

  // PHY control
  input  logic [5:0]             phy_dly,
  input  logic [5:0]             phy_vref
);

  localparam int EDC_LSB = PIN_EDC0 * UIS;

  typedef struct {
    real   slot_end;
    addr_t addr;
  } read_t;

  typedef struct {
    real   at;
    addr_t addr;
  } write_t;

  read_t  reads     [$];
  write_t writes    [$];
  word_t  staged    [$];
  real    staged_at [$];
  bit     late_seen = 0;
  bit     ahead_seen = 0;

  // ---------------------------------------------------------------- commands
  always @(posedge clk_core) begin
    if (ca_valid === 1'b1 && ca_ready === 1'b1 && ca_chan[LANE] === 1'b1) begin
      if (ca_data[39:36] == 4'd1) begin
        read_t r;
        // data follows the command's PHY slot, so back-to-back reads stay back to back
        r.slot_end = ($floor(($realtime - ca_slot_start) / ca_slot_ns) + 1.0) * ca_slot_ns + ca_slot_start;
        r.addr     = ca_data[ADDR_BITS-1:0];
        reads.push_back(r);
        reads_due[LANE] = reads.size();
      end else if (ca_data[39:36] == 4'd2) begin
        write_t wr;
        if (flush_pending[LANE]) begin
          fail($sformatf("lane %0d: WRITE to %06h taken before the test's tx_flush", LANE, ca_data[ADDR_BITS-1:0]));
        end
        wr.at   = $realtime;
        wr.addr = ca_data[ADDR_BITS-1:0];
        writes.push_back(wr);
        pair_writes();
      end
    end
  end

  // ---------------------------------------------------------------- write pairing
  function automatic void pair_writes();
    while (writes.size() > 0 && staged.size() > 0) begin
      write_t wr;
      word_t  w;
      real    at;
      wr = writes.pop_front();
      w  = staged.pop_front();
      at = staged_at.pop_front();
      if (late_check[LANE] && wr.at > late_after[LANE] && at > wr.at + write_latency_ns[LANE]) begin
        fail($sformatf("lane %0d: word for the WRITE at %0t staged %0.3f ns after it",
                       LANE, wr.at, at - wr.at));
      end
      if (pair_check[LANE] && expect_wr[LANE].exists(wr.addr)) begin
        write_checks[LANE]++;
        if (w !== expect_wr[LANE][wr.addr]) begin
          fail($sformatf("lane %0d: write data at %06h is %h, expected %h",
                         LANE, wr.addr, w, expect_wr[LANE][wr.addr]));
        end
      end
      mem[LANE][wr.addr] = w;
      paired[LANE]++;
    end
  endfunction

  // ---------------------------------------------------------------- TX capture
  // The forwarded clock rises in the middle of each launched word.
  always @(posedge tx_fclk) begin
    if (channel_check) begin
      if ($isunknown({tx_valid, tx_flush})) begin
        fail($sformatf("lane %0d: tx_valid or tx_flush unknown", LANE));
      end else if (tx_valid && tx_flush) begin
        fail($sformatf("lane %0d: tx_flush with tx_valid", LANE));
      end else if (tx_flush) begin
        staged.delete();
        staged_at.delete();
        writes.delete();
        flush_pending[LANE] = 0;
        flushes[LANE]++;
        if (first_flush_at[LANE] < 0.0) first_flush_at[LANE] = $realtime;
      end else if (tx_valid) begin
        if ($isunknown(tx_data)) fail($sformatf("lane %0d: tx_data unknown", LANE));
        staged.push_back(tx_data);
        staged_at.push_back($realtime);
        tx_words[LANE]++;
        if (first_word_at[LANE] < 0.0) first_word_at[LANE] = $realtime;
        pair_writes();

        // Write tokens run at most eight ahead of the WRITEs taken, so no
        // more than eight words can wait for theirs.
        if (staged.size() > 8 && !ahead_seen) begin
          ahead_seen = 1;
          fail($sformatf("lane %0d: %0d words wait for their WRITEs, at most 8 may", LANE, staged.size()));
        end
      end
      if (late_check[LANE] && !late_seen && writes.size() > 0 && staged.size() == 0 &&
          writes[0].at > late_after[LANE] &&
          $realtime > writes[0].at + write_latency_ns[LANE]) begin
        late_seen = 1;
        fail($sformatf("lane %0d: no word for the WRITE at %0t to %06h",
                       LANE, writes[0].at, writes[0].addr));
      end
    end
    staged_count[LANE] = staged.size();
  end

  // ---------------------------------------------------------------- RX launch
  logic [3:0]  valid_history = '0;
  logic [31:0] crc_history  [4];
  addr_t       addr_history [4];
  addr_t       last_addr = '0;

  always @(posedge rx_clk) begin
    bit          valid;
    word_t       clean;
    word_t       data;
    addr_t       addr;

    rx_cycle[LANE]++;
    valid = 0;
    addr  = last_addr;
    clean = '0;
    data  = {(WORD_BITS / 32){$urandom}};

    // The latency is added when the word is due, so that a new latency
    // acts on the reads in flight as well.
    if (reads.size() > 0 && reads[0].slot_end + read_latency_ns[LANE] <= $realtime &&
        rx_cycle[LANE] >= hold_until[LANE]) begin
      read_t r;
      r     = reads.pop_front();
      reads_due[LANE] = reads.size();
      valid = 1;
      addr  = r.addr;
      clean = mem[LANE].exists(addr) ? mem[LANE][addr] : '0;
      data[EDC_LSB-1:0] = clean[EDC_LSB-1:0];
      if (eye_en[LANE] && phy_dly == eye_dly[LANE] && phy_vref == eye_vref[LANE]) begin
        data[16 * 3 + 5] = ~data[16 * 3 + 5];
        eye_hits[LANE]++;
      end
      if (inject[LANE].exists(addr)) data[EDC_LSB-1:0] ^= inject[LANE][addr][EDC_LSB-1:0];
    end

    // the DRAM sends the CRC of the word as sent, edc_delay cycles later
    for (int i = 3; i > 0; i--) begin
      crc_history[i]  = crc_history[i - 1];
      addr_history[i] = addr_history[i - 1];
    end
    crc_history[0]  = valid ? edc_of(data) : '0;
    addr_history[0] = addr;
    valid_history   = {valid_history[2:0], valid};
    if (valid_history[edc_delay[LANE]]) begin
      logic [31:0] edc;
      addr_t       source;
      edc    = crc_history[edc_delay[LANE]];
      source = addr_history[edc_delay[LANE]];
      if (inject[LANE].exists(source)) edc ^= inject[LANE][source][WORD_BITS-1:EDC_LSB];
      data[WORD_BITS-1:EDC_LSB] = edc;
    end

    // entry log, as the lane's FIFO takes it
    if (valid_history != '0) begin
      entry_t e;
      e.valid = valid;
      e.first = (entries[LANE].size() == 0) || (entries[LANE][$].cycle != rx_cycle[LANE] - 1);
      e.addr  = addr;
      e.data  = data;
      e.clean = clean;
      e.cycle = rx_cycle[LANE];
      e.at    = $realtime;
      entries[LANE].push_back(e);
    end
    if (valid) begin
      if (first_cycle[LANE] < 0) first_cycle[LANE] = rx_cycle[LANE];
      last_cycle[LANE] = rx_cycle[LANE];
      words_sent[LANE]++;
      last_addr = addr;
    end

    // launched on the rising edge, valid well before the falling-edge capture
    #0.2;
    rx_valid <= valid;
    rx_data  <= data;
  end

  initial begin
    rx_valid = 1'b0;
    rx_data  = '0;
    for (int i = 0; i < 4; i++) begin
      crc_history[i]  = '0;
      addr_history[i] = '0;
    end
    rx_cycle[LANE]       = 0;
    first_cycle[LANE]    = -1;
    last_cycle[LANE]     = -1;
    first_flush_at[LANE] = -1.0;
    first_word_at[LANE]  = -1.0;
  end

endmodule
