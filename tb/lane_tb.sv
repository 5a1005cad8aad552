// ============================================================================
// lane_tb.sv  Self-checking testbench of the lane partition
// ============================================================================

module lane_tb;

  import pce_pkg::*;
  import lane_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int    COUNTERS       = PINS * BINS_PER_PIN;
  localparam int    COUNT_REGS     = COUNTERS / 4;
  localparam int    TOKEN_DEPTH    = 8;
  localparam int    RESPONSE_LIMIT = 32;     // core cycles from a config read to its response
  localparam int    PHY_LIMIT      = 12;     // core cycles from a PHY write to the pins
  localparam int    TX_ROOM_LIMIT  = 16;     // core cycles from tx_rst_n rising to tx_room
  localparam int    MAX_ERRORS     = 40;
  localparam real   DRIVE_DELAY    = 0.1;    // ns after a clock edge
  localparam real   RX_LAUNCH      = 0.2;    // ns after the rx_clk rising edge

  // EDC_FAIL_WORDS is the lane register at 0x16. The bench keeps its own
  // copy of the address, so that a change of the design's constant is seen.
  localparam logic [7:0] EDC_FAIL_WORDS_ADDRESS = 8'h16;

  localparam logic [30:0] CASE_SEED = 31'h2A5F0C31;

  string test_name;
  real   core_period = 0.7407;
  real   rx_period   = 1.0;
  real   wd_period   = 1.0;
  real   rx_phase    = 0.31;
  real   wd_phase    = 0.57;
  string case_dir    = "tests/cases";

  // ==========================================================================
  // Clocks and DUT
  // ==========================================================================

  logic clk_core = 1'b0;
  logic rx_clk   = 1'b0;
  logic clk_wd   = 1'b0;
  logic scan_clk = 1'b0;
  bit   rx_run   = 1'b1;
  bit   wd_run   = 1'b1;
  bit   clocks_go = 1'b0;

  logic                 core_rst_n;
  logic [2:0]           lane_id;
  logic                 bc_valid;
  logic [1:0]           bc_kind;
  logic [BC_BITS-1:0]   bc_data;
  logic                 up_valid;
  logic                 up_kind;
  logic [63:0]          up_data;
  logic                 stop_fail;
  logic                 tx_room;
  logic                 rx_rst_n;
  logic                 rx_valid;
  logic [WORD_BITS-1:0] rx_data;
  logic                 tx_rst_n;
  logic                 tx_fclk;
  logic                 tx_valid;
  logic                 tx_flush;
  logic [WORD_BITS-1:0] tx_data;
  logic [5:0]           phy_dly;
  logic [5:0]           phy_vref;
  logic                 scan_mode;
  logic                 scan_en;
  logic [7:0]           scan_in;
  logic [7:0]           scan_out;

  pce_lane dut (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .lane_id    (lane_id),
    .bc_valid   (bc_valid),
    .bc_kind    (bc_kind),
    .bc_data    (bc_data),
    .up_valid   (up_valid),
    .up_kind    (up_kind),
    .up_data    (up_data),
    .stop_fail  (stop_fail),
    .tx_room    (tx_room),
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .clk_wd     (clk_wd),
    .tx_rst_n   (tx_rst_n),
    .tx_fclk    (tx_fclk),
    .tx_valid   (tx_valid),
    .tx_flush   (tx_flush),
    .tx_data    (tx_data),
    .phy_dly    (phy_dly),
    .phy_vref   (phy_vref),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  initial begin
    wait (clocks_go);
    forever begin
      #(core_period / 2.0 * 1ns);
      clk_core = ~clk_core;
    end
  end

  // RX and TX clocks stop low while their run flag is clear
  initial begin
    wait (clocks_go);
    #(rx_phase * 1ns);
    forever begin
      rx_clk = rx_run ? ~rx_clk : 1'b0;
      #(rx_period / 2.0 * 1ns);
    end
  end

  initial begin
    wait (clocks_go);
    #(wd_phase * 1ns);
    forever begin
      clk_wd = wd_run ? ~clk_wd : 1'b0;
      #(wd_period / 2.0 * 1ns);
    end
  end

  initial begin
    wait (clocks_go);
    forever begin
      #(5.0 * 1ns);
      scan_clk = ~scan_clk;
    end
  end

  longint core_cycle = 0;
  longint rx_cycle = 0;
  longint wd_cycle = 0;

  always @(posedge clk_core) core_cycle++;
  always @(posedge rx_clk)   rx_cycle++;
  always @(posedge clk_wd)   wd_cycle++;

  task automatic core_edges(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic rx_edges(int count);
    repeat (count) @(posedge rx_clk);
  endtask

  task automatic wd_edges(int count);
    repeat (count) @(posedge clk_wd);
  endtask

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("CHECK FAILED at %0.3f ns [%s]: %s", now_ns(), test_name, message);
  endfunction

  function automatic word_t random_word();
    word_t word;

    for (int i = 0; i < WORD_BITS / 32; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  function automatic vec_t random_vector();
    vec_t vector;

    for (int i = 0; i < VEC_BITS / 32; i++)
      vector[32*i +: 32] = $urandom;
    return vector;
  endfunction

  // ==========================================================================
  // Reference state of the lane
  // ==========================================================================

  typedef struct {
    logic [23:0] address;
    vec_t        vector;
  } token_t;

  typedef struct {
    bit          is_data;
    logic [31:0] crc;
  } history_t;

  logic [7:0]  m_ctrl;
  logic [19:0] m_mask;
  logic [30:0] m_seed;
  logic [11:0] m_phy = '0;
  logic [11:0] m_phy_old = '0;
  longint      m_phy_settle = 0;
  logic [7:0]  m_status = '0;
  bit          m_armed = 1'b0;
  longint      m_words;
  longint      m_fail_words;
  longint      m_edc_fail_words;
  word_t       m_fail_map;
  bit          m_first_valid;
  word_t       m_first_word;
  logic [23:0] m_first_address;
  longint      m_first_stamp_low;
  longint      m_first_stamp_high;
  int          m_count [COUNTERS];
  token_t      m_tokens [$];
  gen_t        m_expect_gen;
  gen_t        m_write_gen;
  int          m_entry_index = 0;
  history_t    m_history [int];
  longint      m_data_entries;
  logic [23:0] m_last_address;
  logic [19:0] m_last_stamp;
  real         m_start_edge;
  bit          m_core_in_reset = 1'b1;
  bit          m_tx_in_reset = 1'b1;

  function automatic logic [2:0] ctrl_pattern();
    return m_ctrl[2:0];
  endfunction

  function automatic bit ctrl_dbi();
    return m_ctrl[3];
  endfunction

  function automatic bit ctrl_edc();
    return m_ctrl[4];
  endfunction

  function automatic int ctrl_edc_delay();
    return int'(m_ctrl[6:5]);
  endfunction

  function automatic bit ctrl_log();
    return m_ctrl[7];
  endfunction

  function automatic void model_clear_results();
    m_words       = 0;
    m_fail_words  = 0;
    m_edc_fail_words = 0;
    m_fail_map    = '0;
    m_first_valid = 1'b0;
    m_first_word  = '0;
    m_first_address = '0;
    m_first_stamp_low  = 0;
    m_first_stamp_high = 0;
    foreach (m_count[n])
      m_count[n] = 0;
  endfunction

  function automatic void model_core_reset();
    m_ctrl    = '0;
    m_mask    = '0;
    m_seed    = '0;
    m_status  = '0;
    m_armed   = 1'b0;
    m_tokens.delete();
    m_history.delete();
    m_entry_index  = 0;
    m_data_entries = 0;
    model_clear_results();
  endfunction

  // ==========================================================================
  // Expected events at the ports
  // ==========================================================================

  typedef struct {
    real t_capture;
    bit  with_record;
    bit  edc;
  } stop_event_t;

  typedef struct {
    logic [63:0] data;
    real         t_capture;
  } record_t;

  typedef struct {
    bit    flush;
    bit    optional;
    word_t word;
  } tx_item_t;

  stop_event_t stop_expect [$];
  record_t     record_expect [$];
  tx_item_t    tx_expect [$];
  logic [63:0] responses [$];
  int          responses_due = 0;
  longint      response_deadline [$];
  longint      stop_latency_min = 1000000;
  longint      stop_latency_max = 0;

  // ---------------------------------------------------------------- register values
  function automatic logic [63:0] model_status();
    logic [63:0] value;

    value        = '0;
    value[7:0]   = m_status;
    value[16]    = m_armed;
    value[17]    = (m_tokens.size() == 0);
    value[18]    = (tx_expect.size() == 0);
    return value;
  endfunction

  function automatic logic [63:0] model_count_reg(int index);
    logic [63:0] value;

    value = '0;
    for (int k = 0; k < 4; k++)
      value[16*k +: 16] = m_count[4*index + k][15:0];
    return value;
  endfunction

  // ---------------------------------------------------------------- counts from stop_fail
  // A CLEAR taken at the pins in cycle 0 meets the increment of the entry
  // whose stop_fail is high in cycle 2, which the monitor sees at the fourth
  // edge after the CLEAR was driven. That entry is lost, and later ones count.
  real    clear_meet_ns = -1.0;
  longint live_fail_words = 0;
  longint live_edc_fail_words = 0;
  int     clear_meetings = 0;

  function automatic void live_clear();
    clear_meet_ns       = now_ns() - DRIVE_DELAY + 4.0 * core_period;
    live_fail_words     = 0;
    live_edc_fail_words = 0;
  endfunction

  function automatic void live_count(stop_event_t stop_event);
    if (now_ns() > clear_meet_ns + core_period / 2.0) begin
      live_fail_words++;
      if (stop_event.edc)
        live_edc_fail_words++;
    end else if (now_ns() > clear_meet_ns - core_period / 2.0) begin
      clear_meetings++;
    end
  endfunction

  function automatic real stop_earliest(real t_capture);
    return t_capture + 3.0 * core_period - 0.01;
  endfunction

  function automatic real stop_latest(real t_capture);
    return t_capture + rx_period + 7.0 * core_period + 0.05;
  endfunction

  // ==========================================================================
  // Broadcast driver
  // ==========================================================================

  typedef struct {
    logic [1:0]         kind;
    logic [BC_BITS-1:0] data;
  } bc_item_t;

  bc_item_t    bc_queue [$];
  int unsigned bc_pushed = 0;
  int unsigned bc_driven = 0;
  bit          bc_hold = 1'b0;
  bit          bc_raw = 1'b0;

  function automatic logic [BC_BITS-1:0] random_bc();
    logic [BC_BITS-1:0] data;

    for (int i = 0; i < (BC_BITS + 31) / 32; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  function automatic void bc_push(logic [1:0] kind, logic [BC_BITS-1:0] data);
    bc_item_t item;

    item.kind = kind;
    item.data = data;
    bc_queue.push_back(item);
    bc_pushed++;
  endfunction

  task automatic bc_flush_queue();
    while (bc_driven != bc_pushed)
      @(posedge clk_core);
    @(posedge clk_core);
  endtask

  always begin
    bc_item_t item;

    @(posedge clk_core);
    #(DRIVE_DELAY * 1ns);
    if (bc_raw) begin
      // a task drives bc_* itself, outside the model
    end else if (bc_queue.size() != 0 && !bc_hold) begin
      item     = bc_queue.pop_front();
      bc_valid = 1'b1;
      bc_kind  = item.kind;
      bc_data  = item.data;
      bc_apply(item);
      bc_driven++;
    end else begin
      bc_valid = 1'b0;
      bc_kind  = 2'($urandom);
      bc_data  = random_bc();
    end
  end

  // ---------------------------------------------------------------- model of one broadcast item
  function automatic void bc_apply(bc_item_t item);
    logic [7:0]  lanes;
    logic [1:0]  operation;
    logic [7:0]  address;
    logic [63:0] value;
    token_t      token;
    vec_t        raw;
    tx_item_t    tx_item;

    if (m_core_in_reset)
      return;

    case (item.kind)
      BC_CONFIG: begin
        lanes     = item.data[BC_MASK_LSB +: 8];
        operation = item.data[BC_OP_LSB +: 2];
        address   = item.data[BC_REG_LSB +: 8];
        value     = item.data[63:0];
        if (!lanes[lane_id])
          return;
        if (operation == CFG_READ) begin
          responses_due++;
          response_deadline.push_back(core_cycle + RESPONSE_LIMIT);
        end else begin
          case (address)
            LREG_CTRL:   m_ctrl = value[7:0];
            LREG_MASK:   m_mask = value[19:0];
            LREG_SEED:   m_seed = value[30:0];
            LREG_PHY: begin
              m_phy_old    = m_phy;
              m_phy        = {value[13:8], value[5:0]};
              m_phy_settle = core_cycle + PHY_LIMIT;
            end
            LREG_STATUS: m_status = m_status & ~value[7:0];
            LREG_CLEAR: begin
              model_clear_results();
              live_clear();
            end
            default: ;
          endcase
        end
      end

      BC_READ: begin
        token.address = item.data[VEC_BITS +: ADDR_BITS];
        token.vector  = item.data[VEC_BITS-1:0];
        if (m_tokens.size() < TOKEN_DEPTH)
          m_tokens.push_back(token);
        else
          m_status[4] = 1'b1;
      end

      // A dropped write token still advances the write generator
      // (section 3.8).
      BC_WRITE: begin
        raw = gen_next(m_write_gen, ctrl_pattern(), item.data[VEC_BITS-1:0]);
        if (m_tx_in_reset) begin
          m_status[7] = 1'b1;
        end else begin
          tx_item.flush    = 1'b0;
          tx_item.optional = 1'b0;
          tx_item.word     = tx_word(raw, ctrl_dbi());
          tx_expect.push_back(tx_item);
        end
      end

      BC_START: begin
        if (item.data[START_READ_GEN]) begin
          gen_seed(m_expect_gen, m_seed);
          m_tokens.delete();
          m_history.delete();
          m_entry_index  = 0;
          m_data_entries = 0;
          m_last_address = '0;
          m_last_stamp   = '0;
          m_armed        = 1'b1;
          m_start_edge   = now_ns() - DRIVE_DELAY + core_period;
          phy_restart();
        end
        if (item.data[START_WRITE_GEN])
          gen_seed(m_write_gen, m_seed);
        // a flush that meets a TX reset is lost, and the reset's own follows
        if (item.data[START_FLUSH]) begin
          tx_item.flush    = 1'b1;
          tx_item.optional = m_tx_in_reset;
          tx_item.word     = '0;
          tx_expect.push_back(tx_item);
        end
      end
    endcase
  endfunction

  // ---------------------------------------------------------------- broadcast helpers
  function automatic logic [BC_BITS-1:0] config_item(logic [7:0] lanes, logic [1:0] operation,
                                                      logic [7:0] address, logic [63:0] value);
    logic [BC_BITS-1:0] data;

    data = random_bc();
    data[BC_MASK_LSB +: 8] = lanes;
    data[BC_OP_LSB +: 2]   = operation;
    data[BC_REG_LSB +: 8]  = address;
    data[63:0]             = value;
    return data;
  endfunction

  function automatic logic [7:0] own_lane();
    return 8'(1) << lane_id;
  endfunction

  task automatic reg_write(logic [7:0] address, logic [63:0] value);
    bc_push(BC_CONFIG, config_item(own_lane(), CFG_WRITE, address, value));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [63:0] value);
    longint deadline;

    bc_push(BC_CONFIG, config_item(own_lane(), CFG_READ, address, 64'($urandom)));
    bc_flush_queue();
    deadline = core_cycle + RESPONSE_LIMIT + 2;
    while (responses.size() == 0 && core_cycle < deadline)
      @(posedge clk_core);
    if (responses.size() == 0) begin
      fail($sformatf("no response to the read of register 0x%02h", address));
      value = 'x;
    end else begin
      value = responses.pop_front();
    end
  endtask

  task automatic check_reg(logic [7:0] address, logic [63:0] expected, string name);
    logic [63:0] value;

    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (0x%02h) reads 0x%016h, expected 0x%016h", name, address, value, expected));
  endtask

  task automatic start_token(logic [2:0] flags);
    logic [BC_BITS-1:0] data;

    data = random_bc();
    data[2:0] = flags;
    bc_push(BC_START, data);
  endtask

  function automatic logic [BC_BITS-1:0] token_item(logic [23:0] address, vec_t vector);
    return {address, vector};
  endfunction

  // ==========================================================================
  // RX PHY model
  // ==========================================================================

  typedef struct {
    bit    valid;
    word_t coded;      // DQ and DBI as the DRAM sends them
    word_t errors;     // bits flipped on the wire, EDC pins included
    bit    keep_edc;   // coded already carries the EDC pins
  } rx_item_t;

  rx_item_t    rx_queue [$];
  int          phy_since_valid = 4;
  int          phy_entry_index = 0;
  history_t    phy_history [int];
  longint      rx_words_sent = 0;
  real         last_capture = 0.0;
  longint      window_first = -1;
  longint      window_last  = -1;

  function automatic void phy_restart();
    phy_entry_index = 0;
    phy_history.delete();
  endfunction

  function automatic void rx_push(bit valid, word_t coded, word_t errors, bit keep_edc);
    rx_item_t item;

    item.valid    = valid;
    item.coded    = coded;
    item.errors   = errors;
    item.keep_edc = keep_edc;
    rx_queue.push_back(item);
  endfunction

  always begin
    rx_item_t    item;
    word_t       pins;
    bit          is_entry;
    int          delay;
    history_t    record;

    @(posedge rx_clk);
    #(RX_LAUNCH * 1ns);
    if (rx_queue.size() != 0) begin
      item = rx_queue.pop_front();
    end else begin
      item.valid    = 1'b0;
      item.coded    = '0;
      item.errors   = '0;
      item.keep_edc = 1'b0;
    end

    if (!item.valid)
      item.coded = random_word();
    phy_since_valid = item.valid ? 0 : (phy_since_valid < 4 ? phy_since_valid + 1 : 4);
    is_entry = (phy_since_valid < 4) && (rx_rst_n === 1'b1);

    pins = item.coded;
    if (is_entry) begin
      delay          = ctrl_edc_delay();
      record.is_data = item.valid;
      record.crc     = edc_bits(item.coded);
      phy_history[phy_entry_index] = record;
      if (!item.keep_edc) begin
        if (phy_history.exists(phy_entry_index - delay) && phy_history[phy_entry_index - delay].is_data)
          pins = with_edc(pins, phy_history[phy_entry_index - delay].crc);
        else
          pins = with_edc(pins, $urandom);
      end
      phy_history.delete(phy_entry_index - 8);
      phy_entry_index++;
    end else if (!item.keep_edc) begin
      pins = with_edc(pins, $urandom);
    end
    pins = pins ^ item.errors;

    rx_valid = item.valid;
    rx_data  = pins;
    if (item.valid) begin
      rx_words_sent++;
      if (window_first < 0)
        window_first = rx_cycle;
      window_last = rx_cycle;
    end
    last_capture = now_ns() - RX_LAUNCH + rx_period / 2.0;
    if (is_entry)
      model_entry(item.valid, pins, last_capture);
  end

  // ---------------------------------------------------------------- model of one RX entry
  function automatic void model_entry(bit valid, word_t pins, real t_capture);
    int          index;
    int          delay;
    token_t      token;
    word_t       expected;
    word_t       fails;
    vec_t        raw;
    history_t    record;
    logic [63:0] record_data;
    int          bin;

    index          = m_entry_index;
    m_entry_index++;
    record.is_data = valid;
    record.crc     = edc_bits(pins);
    m_history[index] = record;
    m_history.delete(index - 8);

    if (!m_armed)
      return;

    fails = '0;
    if (valid) begin
      if (m_tokens.size() != 0) begin
        token = m_tokens.pop_front();
      end else begin
        token.address = '0;
        token.vector  = '0;
        m_status[3]   = 1'b1;
      end
      raw      = gen_next(m_expect_gen, ctrl_pattern(), token.vector);
      expected = dbi_code(raw, ctrl_dbi());
      for (int b = 0; b < 16 * PIN_EDC0; b++)
        fails[b] = pins[b] ^ expected[b];
      m_last_address = token.address;
      m_last_stamp   = 20'(m_data_entries);
      m_data_entries++;
      m_words++;
    end

    delay = ctrl_edc_delay();
    if (ctrl_edc() && m_history.exists(index - delay) && m_history[index - delay].is_data)
      fails[WORD_BITS-1:16*PIN_EDC0] = pins[WORD_BITS-1:16*PIN_EDC0] ^ m_history[index - delay].crc;

    fails = fails & ~pin_mask_bits(m_mask);
    if (fails == '0)
      return;

    // failing entry
    stop_expect.push_back('{t_capture: t_capture, with_record: ctrl_log(),
                            edc: fails[WORD_BITS-1:16*PIN_EDC0] != '0});
    if (ctrl_log()) begin
      record_data = {m_last_stamp, m_last_address, failing_pins(fails)};
      record_expect.push_back('{data: record_data, t_capture: t_capture});
    end
    m_fail_map = m_fail_map | fails;
    if (!m_first_valid) begin
      m_first_valid      = 1'b1;
      m_first_word       = pins;
      m_first_address    = m_last_address;
      m_first_stamp_low  = longint'((t_capture - m_start_edge) / core_period) - 2;
      m_first_stamp_high = longint'((stop_latest(t_capture) - m_start_edge) / core_period) + 2;
    end
    m_fail_words++;
    if (fails[WORD_BITS-1:16*PIN_EDC0] != '0)
      m_edc_fail_words++;
    for (int p = 0; p < PINS; p++) begin
      for (int u = 0; u < UIS; u++) begin
        if (fails[16*p+u]) begin
          bin = p * BINS_PER_PIN + bin_of(u);
          if (m_count[bin] < 16'hFFFF)
            m_count[bin]++;
        end
      end
    end
    m_status[5] = 1'b1;
    if (fails[WORD_BITS-1:16*PIN_EDC0] != '0)
      m_status[6] = 1'b1;
  endfunction

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  bit     core_checks = 1'b0;
  bit     tx_checks = 1'b0;
  bit     grace = 1'b0;
  word_t  tx_last;
  bit     tx_last_known = 1'b0;
  longint tx_words_seen = 0;
  longint tx_flushes_seen = 0;
  bit     tx_room_seen_low = 1'b0;
  bit     tx_expect_zero = 1'b0;
  logic [63:0] up_last = '0;
  logic   up_kind_last = 1'b0;
  bit     up_last_known = 1'b0;

  // ---------------------------------------------------------------- core-side outputs
  always @(posedge clk_core) begin
    record_t     record;
    stop_event_t stop_event;
    longint      latency;

    if (core_checks) begin
      if (up_valid === 1'b1) begin
        if (up_kind === UP_RECORD) begin
          if (record_expect.size() == 0) begin
            if (!grace)
              fail($sformatf("unexpected fail record 0x%016h", up_data));
          end else begin
            record = record_expect.pop_front();
            if (up_data !== record.data)
              fail($sformatf("fail record 0x%016h, expected 0x%016h", up_data, record.data));
          end
        end else if (up_kind === UP_RESPONSE) begin
          if (responses_due == 0) begin
            if (!grace)
              fail($sformatf("unexpected read response 0x%016h", up_data));
          end else begin
            responses_due--;
            void'(response_deadline.pop_front());
            responses.push_back(up_data);
          end
        end else begin
          fail("up_kind unknown while up_valid is high");
        end
      end else if (up_valid !== 1'b0) begin
        fail("up_valid unknown");
      end else if (up_last_known && up_data !== up_last && !grace) begin
        fail("up_data changed in a cycle without a transfer");
      end else if (up_last_known && up_kind !== up_kind_last && !grace) begin
        fail("up_kind changed in a cycle without a transfer");
      end
      if (up_valid === 1'b1) begin
        up_last       = up_data;
        up_kind_last  = up_kind;
        up_last_known = !grace;
      end

      if (stop_fail === 1'b1) begin
        if (stop_expect.size() == 0) begin
          if (!grace)
            fail("unexpected stop_fail");
        end else begin
          stop_event = stop_expect.pop_front();
          live_count(stop_event);
          if (stop_event.with_record && !(up_valid === 1'b1 && up_kind === UP_RECORD))
            fail("stop_fail without its fail record in the same cycle");
          latency = longint'((now_ns() - stop_event.t_capture) / core_period * 100.0);
          if (latency < stop_latency_min)
            stop_latency_min = latency;
          if (latency > stop_latency_max)
            stop_latency_max = latency;
          if (now_ns() < stop_earliest(stop_event.t_capture))
            fail($sformatf("stop_fail %0.3f ns after the capture of its entry, too early",
                           now_ns() - stop_event.t_capture));
          if (now_ns() > stop_latest(stop_event.t_capture))
            fail($sformatf("stop_fail %0.3f ns after the capture of its entry, too late",
                           now_ns() - stop_event.t_capture));
        end
      end else if (stop_fail !== 1'b0) begin
        fail("stop_fail unknown");
      end

      if (!grace && stop_expect.size() != 0 && now_ns() > stop_latest(stop_expect[0].t_capture)) begin
        fail($sformatf("no stop_fail for the entry captured at %0.3f ns", stop_expect[0].t_capture));
        void'(stop_expect.pop_front());
      end
      if (!grace && response_deadline.size() != 0 && core_cycle > response_deadline[0]) begin
        fail("config read without a response");
        void'(response_deadline.pop_front());
        responses_due--;
      end

      if (tx_room !== 1'b0 && tx_room !== 1'b1)
        fail("tx_room unknown");
      if (tx_room === 1'b0)
        tx_room_seen_low = 1'b1;

      if (core_cycle > m_phy_settle) begin
        if (phy_dly !== m_phy[5:0] || phy_vref !== m_phy[11:6])
          fail($sformatf("phy_dly %0d phy_vref %0d, expected %0d %0d",
                         phy_dly, phy_vref, m_phy[5:0], m_phy[11:6]));
      end else if ({phy_vref, phy_dly} !== m_phy && {phy_vref, phy_dly} !== m_phy_old) begin
        fail("phy_dly or phy_vref changed to a value never written");
      end
    end
  end

  // ---------------------------------------------------------------- TX pins, sampled mid-word
  always @(negedge clk_wd) begin
    tx_item_t item;

    if (tx_checks) begin
      if (tx_valid !== 1'b0 && tx_valid !== 1'b1)
        fail("tx_valid unknown");
      if (tx_flush !== 1'b0 && tx_flush !== 1'b1)
        fail("tx_flush unknown");
      if (tx_valid === 1'b1 && tx_flush === 1'b1)
        fail("tx_valid and tx_flush both high");

      if (tx_flush === 1'b1) begin
        while (tx_expect.size() != 0 && tx_expect[0].optional && !tx_expect[0].flush)
          void'(tx_expect.pop_front());
        if (tx_expect.size() != 0 && tx_expect[0].flush) begin
          void'(tx_expect.pop_front());
          tx_flushes_seen++;
          if (tx_expect_zero && tx_data !== '0)
            fail("tx_data not 0 after a TX reset");
          tx_expect_zero = 1'b0;
        end else begin
          fail("unexpected tx_flush");
        end
      end

      if (tx_valid === 1'b1) begin
        while (tx_expect.size() != 0 && tx_expect[0].optional && tx_expect[0].word !== tx_data)
          void'(tx_expect.pop_front());
        if (tx_expect.size() == 0) begin
          fail($sformatf("unexpected TX word %h", tx_data));
        end else begin
          item = tx_expect.pop_front();
          if (item.flush)
            fail("TX word launched where a tx_flush was due");
          else if (tx_data !== item.word)
            fail($sformatf("TX word %0d is %h, expected %h", tx_words_seen, tx_data, item.word));
        end
        // A word launched while tx_rst_n is low is followed by the reset's 0.
        tx_words_seen++;
        tx_last       = tx_data;
        tx_last_known = (tx_rst_n === 1'b1);
      end else if (tx_last_known) begin
        if (tx_data !== tx_last)
          fail("tx_data changed in a cycle without a word");
      end else if (tx_flush === 1'b1) begin
        tx_last       = tx_data;
        tx_last_known = 1'b1;
      end
    end
  end

  // tx_fclk is clk_wd inverted, checked a quarter period after each edge
  always @(posedge clk_wd) begin
    #(wd_period / 4.0 * 1ns);
    if (tx_checks && wd_run && tx_fclk !== 1'b0)
      fail("tx_fclk is not low while clk_wd is high");
  end

  always @(negedge clk_wd) begin
    #(wd_period / 4.0 * 1ns);
    if (tx_checks && wd_run && clk_wd === 1'b0 && tx_fclk !== 1'b1)
      fail("tx_fclk is not high while clk_wd is low");
  end

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  localparam int TOKEN_LEAD = 2;

  token_t burst_tokens [$];
  longint tokens_streamed = 0;
  int     burst_epoch = 0;
  int     streams_busy = 0;
  int     bursts_busy = 0;
  int     writers_busy = 0;
  bit     stop_writes = 1'b0;
  gen_t   dram_gen;

  word_t injections [int];

  // Never read a missing key. The simulator evaluates both arms of a
  // conditional, and the read adds the key with a random value when the
  // variables start random, which flips every bit of every read word.
  function automatic word_t injected(int word);
    word_t bits;

    bits = '0;
    if (injections.exists(word))
      bits = injections[word];
    return bits;
  endfunction

  function automatic void inject_bits(int word, word_t bits);
    injections[word] = injected(word) ^ bits;
  endfunction

  function automatic void inject(int word, int pin, int ui);
    word_t bits;

    bits = '0;
    bits[16*pin + ui] = 1'b1;
    inject_bits(word, bits);
  endfunction

  // Token k leaves once word k - TOKEN_LEAD has been launched, so a token
  // reaches the lane before its word and at most three are ahead at the pins.
  task automatic stream_tokens(longint first_word);
    int epoch;

    epoch = burst_epoch;
    streams_busy++;
    tokens_streamed = 0;
    while (burst_tokens.size() != 0 && epoch == burst_epoch) begin
      if (rx_words_sent - first_word + TOKEN_LEAD >= tokens_streamed) begin
        bc_push(BC_READ, token_item(burst_tokens[0].address, burst_tokens[0].vector));
        void'(burst_tokens.pop_front());
        tokens_streamed++;
      end
      @(posedge clk_core);
    end
    if (epoch == burst_epoch)
      burst_tokens.delete();
    streams_busy--;
  endtask

  // Contiguous read words from the bench's DRAM generator, which the
  // caller seeds together with the lane.
  task automatic read_burst(int count, bit with_tokens = 1'b1, bit random_addresses = 1'b1);
    longint first_word;
    token_t token;
    vec_t   raw;
    token_t tokens [$];
    int     epoch;

    epoch = burst_epoch;
    bursts_busy++;
    for (int k = 0; k < count; k++) begin
      token.address = random_addresses ? 24'($urandom) : 24'(k);
      token.vector  = random_vector();
      tokens.push_back(token);
    end

    first_word = rx_words_sent;
    if (with_tokens) begin
      burst_tokens = tokens;
      fork
        stream_tokens(first_word);
      join_none
      while (tokens_streamed < TOKEN_LEAD + 1 && tokens_streamed < count)
        @(posedge clk_core);
      bc_flush_queue();
    end

    for (int k = 0; k < count && epoch == burst_epoch; k++) begin
      raw = gen_next(dram_gen, ctrl_pattern(), with_tokens ? tokens[k].vector : '0);
      rx_push(1'b1, dbi_code(raw, ctrl_dbi()), injected(k), 1'b0);
      while (rx_queue.size() > 2 && epoch == burst_epoch)
        @(posedge rx_clk);
    end
    while (rx_queue.size() != 0 && epoch == burst_epoch)
      @(posedge rx_clk);
    bursts_busy--;
  endtask

  // Words from a case file, which already carry their own CRC
  task automatic case_burst(int count, bit vectors);
    longint first_word;
    token_t token;

    for (int k = 0; k < count; k++) begin
      token.address = 24'($urandom);
      token.vector  = vectors ? case_vectors[k % 256] : random_vector();
      burst_tokens.push_back(token);
    end
    first_word = rx_words_sent;
    fork
      stream_tokens(first_word);
    join_none
    while (tokens_streamed < TOKEN_LEAD + 1)
      @(posedge clk_core);
    bc_flush_queue();
    for (int k = 0; k < count; k++) begin
      rx_push(1'b1, case_words[k], '0, 1'b1);
      while (rx_queue.size() > 2)
        @(posedge rx_clk);
    end
    while (rx_queue.size() != 0)
      @(posedge rx_clk);
  endtask

  // Write tokens while tx_room is high, as the top sends them. During a read
  // burst they take one slot in four, which leaves every read token its slot.
  task automatic write_tokens(int count, bit vectors = 1'b0);
    int sent;

    writers_busy++;
    sent = 0;
    while (sent < count && !stop_writes) begin
      @(posedge clk_core);
      if (tx_room === 1'b1 && bc_queue.size() == 0 && !stop_writes && (streams_busy == 0 || core_cycle % 4 == 0)) begin
        bc_push(BC_WRITE, token_item(24'($urandom), vectors ? case_vectors[sent % 256] : random_vector()));
        sent++;
      end
    end
    bc_flush_queue();
    writers_busy--;
  endtask

  task automatic configure(logic [7:0] ctrl, logic [19:0] mask, logic [30:0] seed);
    reg_write(LREG_CTRL, ctrl);
    reg_write(LREG_MASK, mask);
    reg_write(LREG_SEED, seed);
  endtask

  // Clears results and status, then starts both generators and a TX flush
  task automatic begin_test(logic [7:0] ctrl, logic [19:0] mask, logic [30:0] seed,
                            logic [2:0] flags = 3'b111);
    configure(ctrl, mask, seed);
    reg_write(LREG_CLEAR, 64'h1);
    reg_write(LREG_STATUS, 64'hFF);
    start_token(flags);
    bc_flush_queue();
    gen_seed(dram_gen, seed);
    injections.delete();
    core_edges(4);
  endtask

  // Waits until every word and token has drained, then checks that every
  // expected record, stop, response and TX item has been seen.
  task automatic settle(int cycles = 40);
    while (bursts_busy != 0 || writers_busy != 0 || rx_queue.size() != 0)
      @(posedge rx_clk);
    bc_flush_queue();
    rx_edges(6);
    core_edges(cycles);
    while (tx_expect.size() != 0 && tx_expect[0].optional)
      void'(tx_expect.pop_front());
    if (record_expect.size() != 0) begin
      fail($sformatf("%0d fail records missing, first 0x%016h", record_expect.size(), record_expect[0].data));
      record_expect.delete();
    end
    if (stop_expect.size() != 0) begin
      fail($sformatf("%0d stop_fail pulses missing", stop_expect.size()));
      stop_expect.delete();
    end
    if (tx_expect.size() != 0) begin
      fail($sformatf("%0d TX items not launched, the first %s", tx_expect.size(),
                     tx_expect[0].flush ? "a flush" : "a word"));
      tx_expect.delete();
    end
  endtask

  task automatic check_status();
    check_reg(LREG_STATUS, model_status(), "STATUS");
  endtask

  task automatic check_counts();
    check_reg(LREG_WORDS, 64'(m_words), "WORDS");
    check_reg(LREG_FAIL_WORDS, 64'(m_fail_words), "FAIL_WORDS");
    check_reg(EDC_FAIL_WORDS_ADDRESS, 64'(m_edc_fail_words), "EDC_FAIL_WORDS");
  endtask

  task automatic check_results();
    logic [63:0] value;

    check_counts();
    for (int k = 0; k < 5; k++)
      check_reg(LREG_FAIL_MAP + 8'(k), m_fail_map[64*k +: 64], $sformatf("FAIL_MAP%0d", k));
    for (int k = 0; k < 5; k++)
      check_reg(LREG_FIRST_WORD + 8'(k), m_first_valid ? m_first_word[64*k +: 64] : 64'h0,
                $sformatf("FIRST_WORD%0d", k));
    reg_read(LREG_FIRST_INFO, value);
    if (!m_first_valid) begin
      if (value !== 64'h0)
        fail($sformatf("FIRST_INFO 0x%016h with no failing entry", value));
    end else begin
      if (value[63] !== 1'b1 || value[62:52] !== '0 || value[51:28] !== m_first_address)
        fail($sformatf("FIRST_INFO 0x%016h, expected valid with address 0x%06h", value, m_first_address));
      if (longint'(value[27:0]) < m_first_stamp_low || longint'(value[27:0]) > m_first_stamp_high)
        fail($sformatf("FIRST_INFO cycle stamp %0d outside %0d to %0d", value[27:0],
                       m_first_stamp_low, m_first_stamp_high));
    end
    for (int j = 0; j < COUNT_REGS; j++)
      check_reg(LREG_COUNT + 8'(j), model_count_reg(j), $sformatf("COUNT%0d", j));
    check_status();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(real length_cycles, real phase);
    @(posedge clk_core);
    #(phase * core_period * 1ns);
    core_rst_n      = 1'b0;
    grace           = 1'b1;
    up_last_known   = 1'b0;
    m_core_in_reset = 1'b1;
    m_phy_old       = m_phy;
    m_phy           = '0;
    m_phy_settle    = core_cycle + longint'(length_cycles) + PHY_LIMIT;
    foreach (tx_expect[i])
      tx_expect[i].optional = 1'b1;
    #(length_cycles * core_period * 1ns);
    core_rst_n = 1'b1;
    model_core_reset();
    record_expect.delete();
    stop_expect.delete();
    responses.delete();
    response_deadline.delete();
    responses_due = 0;
  endtask

  // Returns between drive slots so that the next item pushed is sampled at
  // the fourth edge after the one that first samples core_rst_n high.
  task automatic after_core_release();
    @(posedge clk_core);
    m_core_in_reset = 1'b0;
    grace = 1'b0;
    core_edges(2);
    #((DRIVE_DELAY + 0.1) * 1ns);
  endtask

  task automatic rx_reset_pulse(real length_cycles, real phase);
    @(posedge rx_clk);
    #(phase * rx_period * 1ns);
    rx_rst_n    = 1'b0;
    m_armed     = 1'b0;
    m_tokens.delete();
    m_status[0] = 1'b1;
    burst_tokens.delete();
    #(length_cycles * rx_period * 1ns);
    rx_rst_n = 1'b1;
    burst_epoch++;
    rx_queue.delete();
    phy_since_valid = 4;
  endtask

  function automatic void tx_reset_fall();
    tx_rst_n         = 1'b0;
    m_tx_in_reset    = 1'b1;
    m_status[1]      = 1'b1;
    tx_last_known    = 1'b0;
    tx_room_seen_low = 1'b0;
    foreach (tx_expect[i])
      tx_expect[i].optional = 1'b1;
  endfunction

  function automatic void tx_reset_rise();
    tx_item_t flush_item;

    tx_rst_n = 1'b1;
    tx_expect_zero = 1'b1;
    while (tx_expect.size() != 0 && tx_expect[0].optional)
      void'(tx_expect.pop_front());
    flush_item.flush    = 1'b1;
    flush_item.optional = 1'b0;
    flush_item.word     = '0;
    tx_expect.push_front(flush_item);
  endfunction

  task automatic tx_reset_pulse(real length_cycles, real phase);
    @(posedge clk_wd);
    #(phase * wd_period * 1ns);
    tx_reset_fall();
    #(length_cycles * wd_period * 1ns);
    tx_reset_rise();
  endtask

  // tx_room must fall during a TX reset and rise within its limit after it
  task automatic wait_tx_room_after_reset();
    longint release_cycle;

    release_cycle = core_cycle;
    while (!(tx_room_seen_low && tx_room === 1'b1) && core_cycle <= release_cycle + TX_ROOM_LIMIT)
      @(posedge clk_core);
    if (!tx_room_seen_low)
      fail("tx_room stayed high through a TX reset");
    else if (tx_room !== 1'b1)
      fail($sformatf("tx_room still low %0d core cycles after tx_rst_n rose", TX_ROOM_LIMIT));
    m_tx_in_reset = 1'b0;
  endtask

  // After rx_rst_n rises, the start token and tokens go out so that the
  // first word is launched on the eighth rising edge after the release.
  task automatic first_words_after_rx_reset(int count, bit fail_first);
    token_t tokens [$];
    token_t token;
    vec_t   raw;
    word_t  errors;

    @(posedge rx_clk);                       // edge 0 samples rx_rst_n high
    rx_edges(4);
    reg_write(LREG_CLEAR, 64'h1);
    start_token(3'b001);
    gen_seed(dram_gen, m_seed);
    for (int k = 0; k < count; k++) begin
      token.address = 24'($urandom);
      token.vector  = random_vector();
      tokens.push_back(token);
      bc_push(BC_READ, token_item(token.address, token.vector));
    end
    rx_edges(3);
    #((RX_LAUNCH + 0.2) * 1ns);              // after edge 7's launch slot
    for (int k = 0; k < count; k++) begin
      raw    = gen_next(dram_gen, ctrl_pattern(), tokens[k].vector);
      errors = '0;
      if (k == 0 && fail_first)
        errors[16*($urandom % 16) + $urandom % 16] = 1'b1;
      rx_push(1'b1, dbi_code(raw, ctrl_dbi()), errors, 1'b0);
    end
  endtask

  task automatic power_up(bit late_clocks);
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    tx_rst_n   = 1'b0;
    model_core_reset();
    if (late_clocks) begin
      rx_run = 1'b0;
      wd_run = 1'b0;
    end
    clocks_go = 1'b1;
    core_edges(20);

    if (!late_clocks) begin
      rx_edges(20);
      rx_rst_n = 1'b1;
      #(0.4 * wd_period * 1ns);
      tx_rst_n = 1'b1;
      tx_expect.push_back('{flush: 1'b1, optional: 1'b0, word: '0});
      tx_checks = 1'b1;
      core_edges(12);
      #(0.3 * core_period * 1ns);
      core_rst_n = 1'b1;
      after_core_release();
      core_checks = 1'b1;
      core_edges(32);
      if (tx_room !== 1'b1)
        fail("tx_room low 32 core cycles after the core reset ended");
      m_tx_in_reset = 1'b0;
      return;
    end

    // The core leaves reset while the RX and TX sides have no clock
    #(0.3 * core_period * 1ns);
    core_rst_n = 1'b1;
    after_core_release();
    core_checks = 1'b1;
    core_edges(30);
    if (tx_room !== 1'b0)
      fail("tx_room high while the TX side has no clock and is in reset");
    configure(8'h81, 20'h0, 31'($urandom));
    bc_flush_queue();
    rx_run = 1'b1;
    wd_run = 1'b1;
    rx_edges(10);
    tx_room_seen_low = 1'b1;
    #(0.4 * wd_period * 1ns);
    tx_rst_n = 1'b1;
    tx_expect.push_back('{flush: 1'b1, optional: 1'b0, word: '0});
    tx_checks = 1'b1;
    fork
      wait_tx_room_after_reset();
    join_none
    #(0.25 * rx_period * 1ns);
    rx_rst_n = 1'b1;
    phy_since_valid = 4;
    first_words_after_rx_reset(4, 1'b1);
    settle();
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  word_t case_words [512];
  vec_t  case_vectors [256];
  bit    vectors_loaded = 1'b0;

  function automatic bit file_exists(string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_words(string name, int lines);
    string path;

    path = {case_dir, "/", name};
    if (!file_exists(path)) begin
      fail({"cannot open case file ", path});
      return;
    end
    foreach (case_words[i])
      case_words[i] = '0;
    $readmemh(path, case_words, 0, lines - 1);
  endtask

  task automatic load_vectors(string name);
    string path;

    path = {case_dir, "/", name};
    if (!file_exists(path)) begin
      fail({"cannot open case file ", path});
      return;
    end
    $readmemh(path, case_vectors);
    vectors_loaded = 1'b1;
  endtask

  // The bench's own reference must reproduce every line of a case file
  function automatic void check_reference(int pattern, bit dbi, int lines);
    gen_t  gen;
    word_t word;
    int    misses;

    misses = 0;
    gen_seed(gen, CASE_SEED);
    for (int w = 0; w < lines; w++) begin
      word = tx_word(gen_next(gen, 3'(pattern), case_vectors[w % 256]), dbi);
      if (word !== case_words[w]) begin
        if (misses == 0)
          fail($sformatf("reference differs from case word %0d of pattern %0d, DBI %0d", w, pattern, dbi));
        misses++;
      end
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    int          words;
    logic [63:0] value;
    longint      window;

    words = 3000;
    begin_test(8'h80 | 8'h20 | 8'h10 | 8'h08 | 8'(PAT_PRBS31), 20'h0, 31'($urandom) | 31'h1);
    inject(100, 3, 5);
    inject(1001, 16, 0);
    inject(2002, 12, 15);
    inject(2999, 0, 8);

    window_first = -1;
    window_last  = -1;
    fork
      write_tokens(words / 2);
    join_none
    read_burst(words);
    settle(60);

    reg_read(LREG_WORDS, value);
    if (value !== 64'(words))
      fail($sformatf("WORDS is %0d after %0d words", value, words));
    window = window_last - window_first + 1;
    $display("FIGURE rx_words_per_kcycle %0d", (value * 1000) / window);
    $display("FIGURE tx_words %0d", tx_words_seen);
    check_results();
  endtask

  // ---------------------------------------------------------------- registers
  task automatic test_registers();
    logic [63:0] ones;
    logic [63:0] value;
    logic [7:0]  other_lanes;

    ones = '1;
    check_status();

    // reset values
    check_reg(LREG_CTRL, 64'h0, "CTRL after reset");
    check_reg(LREG_MASK, 64'h0, "MASK after reset");
    check_reg(LREG_SEED, 64'h0, "SEED after reset");
    check_reg(LREG_PHY, 64'h0, "PHY after reset");

    // read-write fields
    reg_write(LREG_CTRL, ones);
    reg_write(LREG_MASK, ones);
    reg_write(LREG_SEED, ones);
    reg_write(LREG_PHY, ones);
    check_reg(LREG_CTRL, 64'hFF, "CTRL");
    check_reg(LREG_MASK, 64'hF_FFFF, "MASK");
    check_reg(LREG_SEED, 64'h7FFF_FFFF, "SEED");
    check_reg(LREG_PHY, 64'h3F3F, "PHY");
    value = {$urandom, $urandom};
    reg_write(LREG_CTRL, value);
    reg_write(LREG_MASK, value);
    reg_write(LREG_SEED, value);
    reg_write(LREG_PHY, value);
    check_reg(LREG_CTRL, value & 64'hFF, "CTRL");
    check_reg(LREG_MASK, value & 64'hF_FFFF, "MASK");
    check_reg(LREG_SEED, value & 64'h7FFF_FFFF, "SEED");
    check_reg(LREG_PHY, value & 64'h3F3F, "PHY");

    // writes for other lanes only, then for every lane
    other_lanes = ~own_lane();
    bc_push(BC_CONFIG, config_item(other_lanes, CFG_WRITE, LREG_SEED, 64'h1234_5678));
    bc_push(BC_CONFIG, config_item(other_lanes, CFG_WRITE, LREG_PHY, 64'h0102));
    check_reg(LREG_SEED, value & 64'h7FFF_FFFF, "SEED after a write to other lanes");
    bc_push(BC_CONFIG, config_item(8'hFF, CFG_WRITE, LREG_SEED, 64'h1234_5678));
    bc_push(BC_CONFIG, config_item(8'hFF, CFG_WRITE, LREG_PHY, 64'h2A15));
    check_reg(LREG_SEED, 64'h1234_5678, "SEED after a write to every lane");
    check_reg(LREG_PHY, 64'h2A15, "PHY after a write to every lane");

    // reads addressed to another lane get no answer here
    bc_push(BC_CONFIG, config_item(8'(1) << ((lane_id + 1) % 8), CFG_READ, LREG_SEED, '0));
    core_edges(RESPONSE_LIMIT);

    // read-only registers ignore writes
    for (int address = LREG_WORDS; address < 8'h50; address++)
      if (address != LREG_CLEAR && address != LREG_STATUS)
        reg_write(8'(address), ones);
    check_results();
    check_reg(LREG_CLEAR, 64'h0, "CLEAR");

    // unused addresses read 0
    check_reg(8'h0D, 64'h0, "address 0x0D");
    check_reg(8'h0F, 64'h0, "address 0x0F");
    check_reg(8'h17, 64'h0, "address 0x17");
    check_reg(8'h1F, 64'h0, "address 0x1F");
    check_reg(8'(LREG_COUNT + COUNT_REGS), 64'h0, "address after the counters");
    check_reg(8'h80, 64'h0, "address 0x80");
    check_reg(8'hFF, 64'h0, "address 0xFF");

    // status: writes of zero change nothing, ones clear only what is set
    reg_write(LREG_STATUS, 64'h0);
    reg_write(LREG_STATUS, ones);
    check_status();
    reg_write(LREG_PHY, 64'h0);
    core_edges(PHY_LIMIT);
    scan_mode_window();
  endtask

  // scan_mode selects scan_clk at every clock entry. While scan_clk is low
  // the lane takes no clk_core edge, so a config read sent then is never
  // answered. The window closes before scan_clk rises.
  task automatic scan_mode_window();
    bc_flush_queue();
    @(negedge scan_clk);
    @(negedge clk_core);
    tx_checks = 1'b0;
    bc_raw    = 1'b1;
    scan_mode = 1'b1;
    @(posedge clk_core);
    #(DRIVE_DELAY * 1ns);
    bc_valid = 1'b1;
    bc_kind  = BC_CONFIG;
    bc_data  = config_item(own_lane(), CFG_READ, LREG_SEED, '0);
    @(posedge clk_core);
    #(DRIVE_DELAY * 1ns);
    bc_valid = 1'b0;
    core_edges(2);
    @(negedge clk_core);
    if (scan_clk !== 1'b0)
      fail("scan_clk rose inside the scan_mode window");
    scan_mode = 1'b0;
    bc_raw    = 1'b0;
    core_edges(RESPONSE_LIMIT);
    wd_edges(2);
    tx_checks = 1'b1;
  endtask

  // ---------------------------------------------------------------- every pattern
  task automatic test_patterns();
    string names [6];
    int    words;

    names = '{"walk1", "checker", "alt", "prbs15", "prbs31", "vector_set0"};
    words = 64;
    test_registers();
    load_vectors("vector_set0.hex");

    for (int pattern = 0; pattern < 6; pattern++) begin
      for (int dbi = 0; dbi < 2; dbi++) begin
        load_words($sformatf("pattern_%s_dbi%0d.hex", names[pattern], dbi), pattern == 5 ? 256 : 512);
        check_reference(pattern, dbi[0], pattern == 5 ? 256 : 512);

        // EDC delay 0, so every word's own CRC is checked
        begin_test(8'h10 | 8'(dbi << 3) | 8'(pattern), 20'h0, CASE_SEED);
        fork
          write_tokens(words, 1'b1);
        join_none
        case_burst(words, pattern == 5);
        settle();
        check_counts();
        check_status();
      end
    end
    check_results();
  endtask

  // ---------------------------------------------------------------- injected errors
  task automatic test_errors();
    logic [63:0] value;
    word_t       bits;
    int          words;

    // single bits, a masked DQ and DBI pin, EDC bits with EDC off, whole pins
    begin_test(8'h80 | 8'h08 | 8'(PAT_PRBS15), 20'h2_0008, 31'h0155_AA33);
    inject(5, 0, 0);
    inject(9, 3, 7);
    inject(12, 2, 15);
    inject(12, 19, 3);
    inject(20, 16, 4);
    inject(20, 17, 4);
    inject_bits(33, 320'hFFFF << (16 * 10));
    inject_bits(34, {random_word()} & {64'h0, {256{1'b1}}});
    for (int k = 100; k < 104; k++)
      inject(k, k % 16, (3 * k) % 16);
    inject(159, 15, 8);
    read_burst(160);
    settle();
    check_results();

    // every pin masked, EDC on: errors on every pin never fail
    begin_test(8'h80 | 8'h10 | 8'h08 | 8'(PAT_PRBS15), 20'hF_FFFF, 31'h0033_5A5A);
    for (int k = 0; k < 8; k++)
      inject_bits(k, random_word());
    read_burst(8);
    settle();
    check_results();

    // register reads while every entry fails and records fill up_*
    begin_test(8'h80 | 8'(PAT_CHECKER), 20'h0, 31'h0000_0077);
    for (int k = 0; k < 64; k++)
      inject(k, k % 18, k % 16);
    fork
      read_burst(64);
    join_none
    core_edges(12);
    for (int i = 0; i < 6; i++) begin
      check_reg(LREG_SEED, 64'h77, "SEED during a failing burst");
      check_reg(LREG_CTRL, 64'h80 | 64'(PAT_CHECKER), "CTRL during a failing burst");
    end
    settle();
    check_results();

    // the same without logging: stops and counts, no records
    reg_write(LREG_CTRL, 64'(PAT_CHECKER));
    reg_write(LREG_CLEAR, 64'h1);
    bc_flush_queue();
    core_edges(4);
    injections.delete();
    for (int k = 0; k < 16; k++)
      inject(k, 5, k);
    read_burst(16);
    settle();
    check_results();

    // CLEAR, then a burst without a new start token: stamps run on
    reg_write(LREG_CTRL, 64'h80 | 64'(PAT_CHECKER));
    reg_write(LREG_CLEAR, 64'h1);
    bc_flush_queue();
    core_edges(4);
    check_results();
    injections.delete();
    inject(3, 18, 1);
    inject(3, 7, 9);
    inject(11, 1, 1);
    read_burst(16);
    settle();
    check_results();

    // write one to clear, bit by bit
    reg_write(LREG_STATUS, 64'h0);
    check_status();
    reg_write(LREG_STATUS, 64'h20);
    m_status[5] = 1'b0;
    check_status();
  endtask

  // ---------------------------------------------------------------- EDC recheck
  task automatic test_edc();
    int  words;
    int  delays [4];
    word_t bits;

    words  = 40;
    delays = '{0, 1, 2, 3};
    foreach (delays[d]) begin
      begin_test(8'h80 | 8'h10 | 8'(delays[d] << 5) | 8'h08 | 8'(PAT_PRBS31), 20'h0, 31'($urandom) | 31'h1);

      // one CRC error on the EDC bits that carry word 10's CRC
      inject(10 + delays[d], 18 + (d % 2), 5);
      // a DQ error also fails the CRC of its word, delay entries later
      inject(20, 9, 14);
      // one entry failing on DQ and EDC pins at once
      inject(30, 2, 6);
      inject(30, 19 - (d % 2), 11);
      read_burst(words);

      // EDC bits after the last read word: entries without data
      for (int t = 0; t < 3; t++) begin
        bits = '0;
        if (t == delays[d] - 1)
          bits[16*19 + 2] = 1'b1;
        rx_push(1'b0, random_word(), bits, 1'b0);
      end
      settle();
      check_results();
    end

    // EDC errors are ignored with EDC_EN clear
    begin_test(8'h80 | 8'(PAT_ALT), 20'h0, 31'h5);
    inject(4, 18, 0);
    inject(7, 19, 15);
    inject(9, 2, 3);
    read_burst(12);
    settle();
    check_results();

    // EDC0 and DQ13 masked: EDC0 never fails, DQ13 still fails EDC1
    begin_test(8'h80 | 8'h10 | 8'(1 << 5) | 8'(PAT_PRBS15), 20'h4_2000, 31'h0CAB);
    inject(3, 18, 4);
    inject(5, 19, 4);
    inject(7, 13, 8);
    inject(9, 4, 2);
    inject(11, 18, 0);
    inject(11, 19, 15);
    read_burst(16);
    settle();
    check_results();

    test_clear_meets_count();
  endtask

  // A CLEAR at each of eight successive cycles of a burst in which every
  // entry fails its EDC recheck. Some of them meet an increment.
  task automatic test_clear_meets_count();
    int     words;
    longint first_word;

    words = 40;
    clear_meetings = 0;
    for (int trial = 0; trial < 8; trial++) begin
      begin_test(8'h10 | 8'(1 << 5) | 8'(PAT_PRBS31), 20'h0, 31'($urandom) | 31'h1);
      for (int k = 1; k < words; k++)
        inject(k, 18 + k % 2, k % 16);
      first_word = rx_words_sent;
      fork
        read_burst(words);
      join_none
      while (rx_words_sent < first_word + 12)
        @(posedge clk_core);
      core_edges(trial);
      reg_write(LREG_CLEAR, 64'h1);
      settle();
      check_reg(LREG_FAIL_WORDS, 64'(live_fail_words), "FAIL_WORDS after a CLEAR in a burst");
      check_reg(EDC_FAIL_WORDS_ADDRESS, 64'(live_edc_fail_words), "EDC_FAIL_WORDS after a CLEAR in a burst");
    end
    if (clear_meetings == 0)
      fail("bench: no CLEAR met an increment");
    $display("CLEAR met an increment in %0d of 8 trials", clear_meetings);

    // the bench's reference is out of step after a CLEAR in mid-burst
    reg_write(LREG_CLEAR, 64'h1);
    bc_flush_queue();
    core_edges(4);
    check_results();
  endtask

  // ---------------------------------------------------------------- token queue and RX FIFO
  task automatic test_queue();
    token_t tokens [$];
    token_t token;
    vec_t   raw;
    word_t  errors;

    // underrun: words with no token compare against an all-zero vector
    begin_test(8'h80 | 8'h08 | 8'(PAT_VECTOR), 20'h0, 31'h3);
    inject(1, 4, 2);
    read_burst(3, 1'b0);
    settle();
    check_results();

    // overflow: the ninth token is dropped
    begin_test(8'h80 | 8'(PAT_VECTOR), 20'h0, 31'h3);
    for (int k = 0; k < TOKEN_DEPTH + 1; k++) begin
      token.address = 24'(16 * k + 1);
      token.vector  = random_vector();
      tokens.push_back(token);
      bc_push(BC_READ, token_item(token.address, token.vector));
    end
    bc_flush_queue();
    core_edges(8);
    check_status();
    for (int k = 0; k < TOKEN_DEPTH + 2; k++) begin
      raw    = gen_next(dram_gen, PAT_VECTOR, k < TOKEN_DEPTH ? tokens[k].vector : '0);
      errors = '0;
      if (k == 6 || k == 9)
        errors[16*k + 1] = 1'b1;
      rx_push(1'b1, dbi_code(raw, 1'b0), errors, 1'b0);
    end
    settle();
    check_results();

    // a full queue whose head is its last entry, then a dropped token
    begin_test(8'h80 | 8'(PAT_VECTOR), 20'h0, 31'h5);
    read_burst(TOKEN_DEPTH - 1);
    settle(8);
    tokens.delete();
    for (int k = 0; k < TOKEN_DEPTH + 1; k++) begin
      token.address = 24'(32 * k + 7);
      token.vector  = random_vector();
      tokens.push_back(token);
      bc_push(BC_READ, token_item(token.address, token.vector));
    end
    bc_flush_queue();
    core_edges(8);
    check_status();
    for (int k = 0; k < TOKEN_DEPTH; k++) begin
      raw    = gen_next(dram_gen, PAT_VECTOR, tokens[k].vector);
      errors = '0;
      if (k == 0 || k == TOKEN_DEPTH - 1)
        errors[16*(k % 16) + 3] = 1'b1;
      rx_push(1'b1, dbi_code(raw, 1'b0), errors, 1'b0);
    end
    settle();
    check_results();

    // an RX reset empties the queue and disarms the compare
    core_edges(30);
    reg_write(LREG_STATUS, 64'hFF);
    bc_flush_queue();
    rx_reset_pulse(6, 0.3);
    first_words_after_rx_reset(6, 1'b1);
    settle();
    check_results();
  endtask

  // ---------------------------------------------------------------- core reset in mid-traffic
  task automatic test_reset_core();
    logic [63:0] value;

    begin_test(8'h80 | 8'h08 | 8'(PAT_PRBS31), 20'h0, 31'h0BAD_CAFE);
    reg_write(LREG_PHY, 64'h1523);
    inject(4, 0, 0);
    inject(9, 0, 1);
    inject(17, 11, 6);
    read_burst(24);
    settle();
    check_results();

    // clean traffic both ways, then a ten-cycle core reset in the middle
    injections.delete();
    stop_writes = 1'b0;
    fork
      write_tokens(200);
      read_burst(60, 1'b0);
    join_none
    core_edges(30);
    stop_writes = 1'b1;
    fork
      core_reset_pulse(10, 0.4);
    join_none
    core_edges(5);
    bc_push(BC_CONFIG, config_item(own_lane(), CFG_WRITE, LREG_SEED, 64'h5555));
    for (int i = 0; i < 4; i++) begin
      @(posedge clk_core);
      if (tx_room !== 1'b0 || up_valid !== 1'b0 || stop_fail !== 1'b0)
        fail("tx_room, up_valid or stop_fail high during a core reset");
    end
    wait (core_rst_n === 1'b1);
    after_core_release();

    // first cycle after the reset: a counter that was not zero before it
    check_reg(LREG_COUNT, 64'h0, "COUNT0 in the first cycle after a core reset");
    check_reg(LREG_SEED, 64'h0, "SEED written during the core reset");
    check_reg(LREG_PHY, 64'h0, "PHY after a core reset");
    check_reg(LREG_CTRL, 64'h0, "CTRL after a core reset");
    check_reg(LREG_MASK, 64'h0, "MASK after a core reset");
    settle();
    check_results();

    // normal operation afterwards
    stop_writes = 1'b0;
    begin_test(8'h80 | 8'h08 | 8'(PAT_PRBS31), 20'h0, 31'h0BAD_CAFE);
    inject(2, 7, 7);
    fork
      write_tokens(20);
    join_none
    read_burst(30);
    settle();
    check_results();

    // a core reset while every entry fails its EDC recheck
    begin_test(8'h10 | 8'(PAT_PRBS31), 20'h0, 31'h0D15_EA5E);
    for (int k = 0; k < 80; k++)
      inject(k, 18 + k % 2, k % 16);
    fork
      read_burst(80, 1'b0);
    join_none
    core_edges(40);
    reg_read(EDC_FAIL_WORDS_ADDRESS, value);
    if (value == 64'h0 || value > 64'(m_edc_fail_words))
      fail($sformatf("EDC_FAIL_WORDS reads %0d in mid-burst, %0d entries failed so far", value, m_edc_fail_words));
    fork
      core_reset_pulse(10, 0.6);
    join_none
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    after_core_release();
    check_reg(EDC_FAIL_WORDS_ADDRESS, 64'h0, "EDC_FAIL_WORDS in the first cycle after a core reset");
    settle();
    check_results();
  endtask

  // ---------------------------------------------------------------- RX reset in mid-traffic
  // An RX reset disarms the compare, and nothing counts until the next start
  // token. The counts are kept, and that start token does not clear them.
  // The lane may drop up to WORDS_IN_FLIGHT clean words captured just before
  // the reset (interface, section 3.4).
  localparam int WORDS_IN_FLIGHT = 6;

  task automatic test_reset_rx_counts();
    logic [63:0] value;

    begin_test(8'h80 | 8'h10 | 8'(2 << 5) | 8'h08 | 8'(PAT_PRBS31), 20'h0, 31'h0E1C_0DE5);
    inject(4, 19, 3);
    inject(6, 11, 12);
    inject(9, 18, 0);
    inject(10, 18, 1);
    inject(14, 0, 15);
    fork
      read_burst(80);
    join_none
    rx_edges(40);
    rx_reset_pulse(3, 0.4);

    // words after the reset are not compared, errors or not
    rx_edges(10);
    for (int k = 0; k < 6; k++)
      rx_push(1'b1, random_word(), '0, 1'b0);
    settle();
    check_reg(LREG_FAIL_WORDS, 64'(m_fail_words), "FAIL_WORDS after an RX reset");
    check_reg(EDC_FAIL_WORDS_ADDRESS, 64'(m_edc_fail_words), "EDC_FAIL_WORDS after an RX reset");
    reg_read(LREG_WORDS, value);
    if (value > 64'(m_words) || value + WORDS_IN_FLIGHT < 64'(m_words))
      fail($sformatf("WORDS reads %0d after an RX reset, %0d words were captured before it", value, m_words));
    m_words = longint'(value);
    reg_read(LREG_STATUS, value);
    if (value[0] !== 1'b1 || value[16] !== 1'b0)
      fail($sformatf("STATUS 0x%016h after an RX reset, RX_RESET set and ARMED clear expected", value));

    // a start token without CLEAR: the counts go on from where they stopped
    start_token(3'b001);
    bc_flush_queue();
    gen_seed(dram_gen, m_seed);
    injections.delete();
    inject(2, 19, 7);
    inject(5, 3, 3);
    core_edges(4);
    read_burst(12);
    settle();
    check_results();
  endtask

  task automatic test_reset_rx();
    int lengths [3];

    lengths = '{1, 3, 10};
    for (int mode = 0; mode < 2; mode++) begin
      foreach (lengths[i]) begin
        begin_test(8'h80 | 8'h08 | (mode == 0 ? 8'(PAT_PRBS31) : 8'(PAT_VECTOR)), 20'h0, 31'($urandom) | 31'h1);
        stop_writes = 1'b0;
        fork
          read_burst(80);
          write_tokens(30);
        join_none
        rx_edges(20 + i);
        rx_reset_pulse(lengths[i], 0.2 + 0.3 * i);
        first_words_after_rx_reset(5, 1'b1);
        settle();
        check_results();
      end
    end
    test_reset_rx_counts();
  endtask

  // ---------------------------------------------------------------- TX reset in mid-traffic
  task automatic test_reset_tx();
    begin_test(8'h80 | 8'h08 | 8'(PAT_PRBS31), 20'h0, 31'h0C0F_FEE0);
    stop_writes = 1'b0;
    fork
      write_tokens(400);
      read_burst(120);
    join_none
    core_edges(40);
    stop_writes = 1'b1;
    core_edges(8);
    fork
      tx_reset_pulse(10, 0.35);
    join_none
    wd_edges(6);
    // write tokens while tx_room is low because of the reset are dropped
    bc_push(BC_WRITE, token_item('0, random_vector()));
    bc_push(BC_WRITE, token_item('0, random_vector()));
    wait (tx_rst_n === 1'b1);
    wait_tx_room_after_reset();

    // a write token in the first cycle that tx_room is high again
    bc_push(BC_WRITE, token_item('0, random_vector()));
    stop_writes = 1'b0;
    write_tokens(12);
    settle();
    check_results();
  endtask

  // ---------------------------------------------------------------- write tokens across a TX reset
  // Edge 1 is the first core edge that samples tx_rst_n low. The TX FIFO
  // takes no word from edge 3 on and tx_room is low from edge 4. A word is
  // pushed at least one edge after the lane takes its token, so every token
  // taken from DROP_EDGE on is refused.
  localparam int DROP_EDGE        = 2;
  localparam int ROOM_LOW_EDGE    = 4;
  localparam int DROP_BURST       = 5;
  localparam int DROP_WATCH_EDGES = 8;

  // tx_rst_n falls offset cycles after the last of the edges and is low for 10 ns
  task automatic tx_drop_pulse(int edges, real offset);
    core_edges(edges);
    #(offset * core_period * 1ns);
    tx_reset_fall();
    #(10.0 * wd_period * 1ns);
    tx_reset_rise();
  endtask

  task automatic tx_drop_reset(int last_edge, real offset, bit start_flush);
    int          start_edge;
    int          first_edge;
    int          final_edge;
    int          tokens;
    int          launched;
    int          refused;
    longint      words_before;
    bit          room_low [int];
    logic [63:0] value;
    string       series;

    tokens       = start_flush ? 0 : DROP_BURST;
    first_edge   = last_edge - tokens + 1;
    final_edge   = (last_edge > DROP_WATCH_EDGES) ? last_edge : DROP_WATCH_EDGES;
    words_before = tx_words_seen;
    if (start_flush)
      series = $sformatf("TX reset %0.2f cycle after edge 0, start token at edge %0d", offset, last_edge);
    else
      series = $sformatf("TX reset %0.2f cycle after edge 0, write tokens at edges %0d to %0d",
                         offset, first_edge, last_edge);

    // one token per cycle, tx_room sampled while each is on bc_*
    start_edge = (first_edge < 1) ? first_edge - 1 : 0;
    fork
      tx_drop_pulse(1 - start_edge, offset);
    join_none
    for (int edge_index = start_edge; edge_index < final_edge; edge_index++) begin
      @(posedge clk_core);
      if (start_flush && edge_index + 1 == last_edge)
        start_token(3'b100);
      else if (edge_index + 1 >= first_edge && edge_index + 1 <= last_edge)
        bc_push(BC_WRITE, token_item(24'($urandom), random_vector()));
      @(negedge clk_core);
      room_low[edge_index + 1] = (tx_room === 1'b0);
    end
    for (int k = ROOM_LOW_EDGE + 1; k <= final_edge; k++) begin
      if (!room_low[k])
        fail($sformatf("%s: tx_room high after edge %0d", series, k - 1));
    end

    wait (tx_rst_n === 1'b1);
    wait_tx_room_after_reset();
    launched = int'(tx_words_seen - words_before);
    settle(20);

    // launched words are the first tokens of the burst, in order
    refused = last_edge - DROP_EDGE + 1;
    if (refused > tokens)
      refused = tokens;
    if (refused < 0)
      refused = 0;
    if (launched > tokens - refused)
      fail($sformatf("%s: %0d words launched, but the tokens from edge %0d on must be refused",
                     series, launched, DROP_EDGE));

    reg_read(LREG_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("%s: STATUS 0x%016h, TX_RESET clear", series, value));
    if (refused > 0 && value[7] !== 1'b1)
      fail($sformatf("%s: %0d of %0d write tokens not launched, %0d of them taken from edge %0d on, and TX_DROP is clear",
                     series, tokens - launched, tokens, refused, DROP_EDGE));
    if (launched == tokens && value[7] !== 1'b0)
      fail($sformatf("%s: TX_DROP set, and %0s", series,
                     tokens == 0 ? "no write token was sent" : "every write token was launched"));
    if ((value & ~64'h82) !== (model_status() & ~64'h82))
      fail($sformatf("%s: STATUS 0x%016h, expected 0x%016h in bits other than TX_RESET and TX_DROP",
                     series, value, model_status()));
    reg_write(LREG_STATUS, 64'h82);
  endtask

  // Write tokens stream on bc_* whatever tx_room shows, as they do when the
  // top paces them for another lane.
  task automatic test_tx_drop();
    real offsets [4];
    int  last_edges [8];

    offsets    = '{0.15, 0.4, 0.65, 0.9};
    last_edges = '{-6, 0, 1, 2, 3, 4, 6, 9};
    begin_test(8'h08 | 8'(PAT_VECTOR), 20'h0, 31'h1);
    settle(20);
    foreach (offsets[i]) begin
      foreach (last_edges[j])
        tx_drop_reset(last_edges[j], offsets[i], 1'b0);
      tx_drop_reset(5, offsets[i], 1'b1);
    end
    check_results();
  endtask

  // ---------------------------------------------------------------- short resets across phases
  task automatic test_reset_sweep();
    real         phases [4];
    logic [63:0] value;

    phases = '{0.15, 0.4, 0.65, 0.9};
    configure(8'h80 | 8'(PAT_CHECKER), 20'h0, 31'h99);
    bc_flush_queue();

    // RX resets of 1 to 4 cycles, a failing word on the eighth edge after each
    for (int length = 1; length <= 4; length++) begin
      foreach (phases[i]) begin
        $display("%0.3f ns: RX reset of %0d cycles at phase %0.2f", now_ns(), length, phases[i]);
        rx_reset_pulse(length, phases[i]);
        first_words_after_rx_reset(2, 1'b1);
        settle(20);
        check_status();
        reg_write(LREG_STATUS, 64'hFF);
      end
    end

    // TX resets, then a write token in the first cycle that tx_room is high
    begin_test(8'h80 | 8'(PAT_CHECKER), 20'h0, 31'h99);
    for (int length = 1; length <= 4; length++) begin
      foreach (phases[i]) begin
        $display("%0.3f ns: TX reset of %0d cycles at phase %0.2f", now_ns(), length, phases[i]);
        tx_reset_pulse(length, phases[i]);
        wait_tx_room_after_reset();
        bc_push(BC_WRITE, token_item('0, random_vector()));
        settle(20);
        check_status();
        reg_write(LREG_STATUS, 64'h2);
      end
    end

    // core resets, then an access in the first cycle after each
    for (int length = 1; length <= 4; length++) begin
      foreach (phases[i]) begin
        value = {$urandom, $urandom};
        reg_write(LREG_SEED, value);
        reg_write(LREG_PHY, value);
        bc_flush_queue();
        core_edges(4);
        $display("%0.3f ns: core reset of %0d cycles at phase %0.2f", now_ns(), length, phases[i]);
        core_reset_pulse(length, phases[i]);
        after_core_release();
        if (i % 2 == 0) begin
          check_reg(LREG_SEED, 64'h0, "SEED in the first cycle after a core reset");
        end else begin
          reg_write(LREG_MASK, value);
          check_reg(LREG_MASK, value & 64'hF_FFFF, "MASK written in the first cycle after a core reset");
        end
        settle(20);
        if (tx_room !== 1'b1)
          fail("tx_room low after a short core reset");
        check_status();
      end
    end
  endtask

  // ---------------------------------------------------------------- late RX and TX clocks
  task automatic test_late_clocks();
    check_status();
    begin_test(8'h80 | 8'h08 | 8'(PAT_PRBS15), 20'h0, 31'h1357);
    inject(3, 6, 6);
    fork
      write_tokens(24);
    join_none
    read_burst(40);
    settle();
    check_results();
  endtask

  // ---------------------------------------------------------------- TX flush and tx_room
  task automatic test_flush();
    longint first_cycle;
    longint words_before;

    begin_test(8'h80 | 8'(PAT_PRBS31), 20'h0, 31'h2468);
    write_tokens(6);
    start_token(3'b100);
    write_tokens(5);
    start_token(3'b100);
    start_token(3'b100);
    write_tokens(3);
    start_token(3'b010);
    write_tokens(4);
    reg_write(LREG_CTRL, 64'h08 | 64'(PAT_WALK1));
    bc_flush_queue();
    core_edges(8);
    write_tokens(4);
    settle();
    check_status();

    // sustained writes as fast as tx_room allows
    tx_room_seen_low = 1'b0;
    first_cycle  = wd_cycle;
    words_before = tx_words_seen;
    write_tokens(300);
    settle();
    if (!tx_room_seen_low)
      fail("tx_room never fell while write tokens came faster than clk_wd");
    $display("FIGURE tx_words_per_kcycle %0d",
             ((tx_words_seen - words_before) * 1000) / (wd_cycle - first_cycle));
    check_status();
  endtask

  // ---------------------------------------------------------------- counter saturation
  task automatic test_saturate();
    int words;

    // pin 7 fails on every UI, so its counters saturate; pin 0 UI 0 does not.
    // Both fail the recheck of EDC0, which takes EDC_FAIL_WORDS past 4,096.
    words = 65535 / (UIS / BINS_PER_PIN) + 3;
    begin_test(8'h10 | 8'(PAT_CHECKER), 20'h0, 31'h1);
    for (int k = 0; k < words; k++)
      inject_bits(k, (320'hFFFF << (16 * 7)) | 320'h1);
    read_burst(words, 1'b0);
    settle();
    check_results();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "patterns":    test_patterns();
      "errors":      test_errors();
      "edc":         test_edc();
      "queue":       test_queue();
      "reset_core":  test_reset_core();
      "reset_rx":    test_reset_rx();
      "reset_tx":    test_reset_tx();
      "reset_sweep": test_reset_sweep();
      "late_clocks": test_late_clocks();
      "flush":       test_flush();
      "saturate":    test_saturate();
      "tx_drop":     test_tx_drop();
      default:       fail({"unknown test ", name});
    endcase
    settle();
  endtask

  // +test takes one name or several separated by commas, which run in turn
  // after one power-up. The first name sets the power-up and lane_id.
  function automatic void split_names(string text, ref string names [$]);
    int start;

    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    real    watchdog_ns;
    int     lane_number;
    string  run_names;
    string  names [$];

    if (!$value$plusargs("test=%s", run_names))
      run_names = "workload";
    split_names(run_names, names);
    test_name = names[0];
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("cases=%s", case_dir));

    lane_number = 0;
    for (int i = 0; i < test_name.len(); i++)
      lane_number += test_name.getc(i);
    lane_number = lane_number % LANES;
    void'($value$plusargs("lane=%d", lane_number));
    lane_id   = 3'(lane_number);
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 8'($urandom);
    bc_valid  = 1'b0;
    bc_kind   = '0;
    bc_data   = '0;
    rx_valid  = 1'b0;
    rx_data   = '0;

    // clock phases differ per run
    rx_phase = 0.05 + 0.9 * real'((lane_number * 37) % 100) / 100.0;
    wd_phase = 0.05 + 0.9 * real'((lane_number * 61 + 13) % 100) / 100.0;

    watchdog_ns = 40000.0;
    foreach (names[i]) begin
      if (names[i] == "saturate")
        watchdog_ns += 2.0 * 4096.0 * real'(BINS_PER_PIN);
    end
    fork
      begin
        #(watchdog_ns * 1ns);
        $display("CHECK FAILED: watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("lane testbench: test %s, lane_id %0d, BINS_PER_PIN %0d", run_names, lane_id, BINS_PER_PIN);
    power_up(names[0] == "late_clocks");
    foreach (names[i]) begin
      test_name = names[i];
      run_test(test_name);
    end

    if (stop_latency_max > 0) begin
      $display("FIGURE stop_fail_latency_min_x100 %0d", stop_latency_min);
      $display("FIGURE stop_fail_latency_max_x100 %0d", stop_latency_max);
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (errors != 0) begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
