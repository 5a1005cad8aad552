// ============================================================================
// pce_tb_test.sv  Link, register and run procedures of the testbench
// ============================================================================

`timescale 1ns/1ps

package pce_tb_test_pkg;

  import pce_pkg::*;
  import pce_tb_pkg::*;

  class pce_tb_test;

    virtual pce_tb_if vif;

    function new(virtual pce_tb_if bus);
      vif = bus;
    endfunction

    // ==========================================================================
    // Case data
    // ==========================================================================

    // patterns 0 to 4, DBI off then on, 512 words each
    word_t pattern_words [10 * 512];
    vec_t  vector_words  [2 * 256];
    word_t vector_coded  [2 * 256];
    vec_t  vector_sram   [2][256];
    word_t long_words    [$];
    int    long_pattern  = -1;
    bit    long_dbi;
    bit    vector_loaded [2][256];

    task automatic load_cases();
      string names [5] = '{"walk1", "checker", "alt", "prbs15", "prbs31"};

      // a word that no file fills stays all ones and fails the checks below
      foreach (pattern_words[i]) pattern_words[i] = '1;
      foreach (vector_words[i]) vector_words[i] = '1;
      foreach (vector_coded[i]) vector_coded[i] = '1;
      for (int p = 0; p < 5; p++) begin
        for (int d = 0; d < 2; d++) begin
          $readmemh($sformatf("tests/cases/pattern_%s_dbi%0d.hex", names[p], d),
                    pattern_words, (2 * p + d) * 512, (2 * p + d) * 512 + 511);
        end
      end
      $readmemh("tests/cases/vector_set0.hex", vector_words, 0, 255);
      $readmemh("tests/cases/vector_set1.hex", vector_words, 256, 511);
      $readmemh("tests/cases/pattern_vector_set0_dbi0.hex", vector_coded, 0, 255);
      $readmemh("tests/cases/pattern_vector_set0_dbi1.hex", vector_coded, 256, 511);

      // every case word must be there, and the bench's own coding must agree
      for (int i = 0; i < 10 * 512; i++) begin
        if ($isunknown(pattern_words[i]) || pattern_words[i] == '1) begin
          fail($sformatf("case file word %0d of pattern %0d missing", i % 512, i / 1024));
          break;
        end
        if (pattern_words[i][WORD_BITS-1:PIN_EDC0*UIS] !== edc_of(pattern_words[i])) begin
          fail($sformatf("case word %0d of pattern %0d has another CRC than the bench", i % 512, i / 1024));
          break;
        end
      end
      for (int i = 0; i < 512; i++) begin
        if ($isunknown({vector_words[i], vector_coded[i]}) || vector_coded[i] == '1) begin
          fail($sformatf("vector case word %0d missing", i));
          break;
        end
        if (vector_coded[i] !== code_word(vector_words[i % 256], i >= 256)) begin
          fail($sformatf("vector case word %0d is coded otherwise than by the bench", i));
          break;
        end
      end
    endtask

    // ==========================================================================
    // Tester link
    // ==========================================================================

    logic [63:0] no_payload   [$];
    logic [39:0] no_commands  [$];
    int          link_timeout = 4000;


    // with back-pressure on, words also come with idle cycles between them
    task automatic link_word(input logic [63:0] word);
      if (backpressure > 0 && $urandom_range(99, 0) < backpressure) begin
        vif.tl_in_valid <= 1'b0;
        @(posedge vif.clk_core);
      end
      vif.tl_in_valid <= 1'b1;
      vif.tl_in_data  <= word;
      @(posedge vif.clk_core);
      while (vif.tl_in_ready !== 1'b1) @(posedge vif.clk_core);
      vif.tl_in_valid <= 1'b0;
      vif.tl_in_data  <= {$urandom, $urandom};
    endtask

    task automatic next_response(output logic [63:0] word);
      int waited = 0;
      while (response_words.size() == 0) begin
        @(posedge vif.clk_core);
        waited++;
        if (waited > link_timeout) begin
          fail("no response on the link");
          word = 'x;
          return;
        end
      end
      word = response_words.pop_front();
    endtask


    // one packet and its whole response
    task automatic transact(input logic [63:0] header, input logic [63:0] payload [$],
                            input int response_payload, output logic [7:0] status,
                            output logic [31:0] value, output logic [63:0] data [$]);
      logic [63:0] head;

      // queued packets go first
      if (queued.size() > 0) send_queued();

      data.delete();
      responses_due++;
      link_word(header);
      foreach (payload[i]) link_word(payload[i]);
      next_response(head);
      status = head[55:48];
      value  = head[31:0];
      check_header(header, head);
      if (status == 8'd0) begin
        for (int i = 0; i < response_payload; i++) begin
          logic [63:0] word;
          next_response(word);
          data.push_back(word);
        end
      end
      responses_due--;
    endtask

    function automatic void check_header(input logic [63:0] header, input logic [63:0] head);
      if (head[63:56] !== header[63:56] || head[47:32] !== header[47:32]) begin
        fail($sformatf("response header %h to request %h", head, header));
      end
      if (header[63:56] != OP_TOP_READ && head[31:0] !== 32'd0) begin
        fail($sformatf("response header %h has a value for opcode %h", head, header[63:56]));
      end
    endfunction

    function automatic logic [63:0] header_of(input logic [7:0] opcode, input logic [7:0] lanes,
                                              input logic [15:0] addr, input logic [31:0] imm);
      return {opcode, lanes, addr, imm};
    endfunction

    // ==========================================================================
    // Register access
    // ==========================================================================

    task automatic expect_status(input string what, input logic [7:0] status, input logic [7:0] want);
      if (status !== want) fail($sformatf("%s: status %0d, expected %0d", what, status, want));
    endtask

    task automatic top_write(input logic [15:0] addr, input logic [31:0] value);
      logic [7:0]  status;
      logic [31:0] imm;
      logic [63:0] data [$];
      transact(header_of(OP_TOP_WRITE, 8'd0, addr, value), no_payload, 0, status, imm, data);
      expect_status($sformatf("TOP_WRITE %02h", addr), status, 8'd0);
    endtask

    task automatic top_read(input logic [15:0] addr, output logic [31:0] value);
      logic [7:0]  status;
      logic [63:0] data [$];
      transact(header_of(OP_TOP_READ, 8'd0, addr, 32'd0), no_payload, 0, status, value, data);
      expect_status($sformatf("TOP_READ %02h", addr), status, 8'd0);
    endtask

    task automatic top_check(input logic [15:0] addr, input logic [31:0] want, input logic [31:0] care = '1);
      logic [31:0] value;
      top_read(addr, value);
      if ((value & care) !== (want & care)) begin
        fail($sformatf("top register %02h is %h, expected %h (bits %h)", addr, value, want, care));
      end
    endtask

    task automatic command(input logic [31:0] bits, input logic [7:0] want = 8'd0);
      logic [7:0]  status;
      logic [31:0] imm;
      logic [63:0] data [$];
      transact(header_of(OP_COMMAND, 8'd0, 16'd0, bits), no_payload, 0, status, imm, data);
      expect_status($sformatf("COMMAND %h", bits), status, want);
    endtask

    task automatic lane_write(input logic [7:0] lanes, input logic [7:0] register,
                              input logic [63:0] value, input logic [7:0] want = 8'd0);
      logic [7:0]  status;
      logic [31:0] imm;
      logic [63:0] data [$];
      transact(header_of(OP_LANE_WRITE, lanes, {8'd0, register}, 32'd0), {value}, 0, status, imm, data);
      expect_status($sformatf("LANE_WRITE %02h", register), status, want);
    endtask

    task automatic lane_read(input int lane, input logic [7:0] register, output logic [63:0] value,
                             input logic [7:0] want = 8'd0);
      logic [7:0]  status;
      logic [31:0] imm;
      logic [63:0] data [$];
      transact(header_of(OP_LANE_READ, 8'(lane), {8'd0, register}, 32'd0), no_payload, 1, status, imm, data);
      expect_status($sformatf("LANE_READ %0d/%02h", lane, register), status, want);
      value = (data.size() > 0) ? data[0] : 'x;
    endtask

    task automatic vec_write(input bit set, input int index, input vec_t value, input logic [7:0] want = 8'd0);
      logic [7:0]  status;
      logic [31:0] imm;
      logic [63:0] data [$];
      transact(header_of(OP_VEC_WRITE, 8'd0, {7'd0, set, 8'(index)}, 32'd0),
               {value[63:0], value[127:64], value[191:128], value[255:192]}, 0, status, imm, data);
      expect_status($sformatf("VEC_WRITE %0d/%0d", set, index), status, want);
      if (status == 8'd0) begin
        vector_sram[set][index]   = value;
        vector_loaded[set][index] = 1;
      end
    endtask

    task automatic vec_read(input bit set, input int index, output vec_t value, input logic [7:0] want = 8'd0);
      logic [7:0]  status;
      logic [31:0] imm;
      logic [63:0] data [$];
      transact(header_of(OP_VEC_READ, 8'd0, {7'd0, set, 8'(index)}, 32'd0), no_payload, 4, status, imm, data);
      expect_status($sformatf("VEC_READ %0d/%0d", set, index), status, want);
      value = (data.size() == 4) ? {data[3], data[2], data[1], data[0]} : 'x;
    endtask

    // ==========================================================================
    // Queued packets
    // ==========================================================================

    // The link answers every packet in request order, so a queue of packets
    // sent back to back acts as the same packets sent one at a time. Their
    // responses are checked in that order as they arrive.
    typedef enum {RULE_EQUAL, RULE_AT_MOST, RULE_STAMP} rule_t;

    typedef struct {
      logic [63:0] header;
      int          payload_words;
      logic [63:0] payload [4];
      bit          has_answer;
      rule_t       rule;
      logic [63:0] want;
      logic [63:0] care;
      int          lane;
      real         at;
      string       what;
    } packet_t;

    packet_t     queued  [$];
    logic [63:0] answers [$];

    function automatic packet_t packet_of(input logic [63:0] header, input string what);
      packet_t p;
      p.header        = header;
      p.payload_words = 0;
      p.payload       = '{default: '0};
      p.has_answer    = 0;
      p.rule          = RULE_EQUAL;
      p.want          = '0;
      p.care          = '0;
      p.lane          = 0;
      p.at            = 0.0;
      p.what          = what;
      return p;
    endfunction

    function automatic void queue_top_write(input logic [15:0] addr, input logic [31:0] value);
      queued.push_back(packet_of(header_of(OP_TOP_WRITE, 8'd0, addr, value), $sformatf("TOP_WRITE %02h", addr)));
    endfunction

    function automatic void queue_lane_write(input logic [7:0] lanes, input logic [7:0] register,
                                             input logic [63:0] value);
      packet_t p;
      p = packet_of(header_of(OP_LANE_WRITE, lanes, {8'd0, register}, 32'd0), $sformatf("LANE_WRITE %02h", register));
      p.payload_words = 1;
      p.payload[0]    = value;
      queued.push_back(p);
    endfunction

    function automatic void queue_vec_write(input bit set, input int index, input vec_t value);
      packet_t p;
      p = packet_of(header_of(OP_VEC_WRITE, 8'd0, {7'd0, set, 8'(index)}, 32'd0), $sformatf("VEC_WRITE %0d/%0d", set, index));
      p.payload_words = 4;
      for (int i = 0; i < 4; i++) p.payload[i] = value[64 * i +: 64];
      queued.push_back(p);
      vector_sram[set][index]   = value;
      vector_loaded[set][index] = 1;
    endfunction

    function automatic void expect_top(input logic [15:0] addr, input logic [31:0] want,
                                       input logic [31:0] care = '1);
      packet_t p;
      p = packet_of(header_of(OP_TOP_READ, 8'd0, addr, 32'd0), $sformatf("TOP_READ %02h", addr));
      p.want = 64'(want);
      p.care = 64'(care);
      queued.push_back(p);
    endfunction

    function automatic void expect_lane(input int lane, input logic [7:0] register, input logic [63:0] want,
                                        input logic [63:0] care = '1, input rule_t rule = RULE_EQUAL,
                                        input real at = 0.0);
      packet_t p;
      p = packet_of(header_of(OP_LANE_READ, 8'(lane), {8'd0, register}, 32'd0),
                    $sformatf("LANE_READ %0d/%02h", lane, register));
      p.has_answer = 1;
      p.want       = want;
      p.care       = care;
      p.rule       = rule;
      p.lane       = lane;
      p.at         = at;
      queued.push_back(p);
    endfunction

    function automatic void expect_log_entry(input int lane, input int entry, input logic [63:0] want);
      packet_t p;
      p = packet_of(header_of(OP_LOG_READ, 8'(lane), 16'(entry), 32'd0), $sformatf("LOG_READ %0d/%0d", lane, entry));
      p.has_answer = 1;
      p.want       = want;
      p.care       = '1;
      queued.push_back(p);
    endfunction

    function automatic void expect_map(input int map, input int entry, input logic [63:0] want);
      packet_t p;
      p = packet_of(header_of(OP_MAP_READ, 8'd0, {7'd0, 1'(map), 8'(entry)}, 32'd0),
                    $sformatf("MAP_READ %0d/%0d", map, entry));
      p.has_answer = 1;
      p.want       = want;
      p.care       = '1;
      queued.push_back(p);
    endfunction

    task automatic judge(input packet_t p, input logic [63:0] value);
      if (p.rule == RULE_AT_MOST) begin
        if ($isunknown(value) || value > p.want) fail($sformatf("%s reads %0d, at most %0d expected", p.what, value, p.want));
      end else if ((value & p.care) !== (p.want & p.care)) begin
        fail($sformatf("%s reads %h, expected %h (bits %h)", p.what, value, p.want, p.care));
      end
      if (p.rule == RULE_STAMP) check_stamp(p.lane, p.at, value[27:0]);
    endtask

    // answers holds each read value in queue order until the next call
    task automatic send_queued();
      int count;
      count = queued.size();
      answers.delete();
      responses_due += count;
      fork
        begin
          for (int i = 0; i < count; i++) begin
            link_word(queued[i].header);
            for (int k = 0; k < queued[i].payload_words; k++) link_word(queued[i].payload[k]);
          end
        end
        begin
          for (int i = 0; i < count; i++) begin
            logic [63:0] head;
            logic [63:0] value;
            next_response(head);
            check_header(queued[i].header, head);
            expect_status(queued[i].what, head[55:48], 8'd0);
            value = (queued[i].header[63:56] == OP_TOP_READ) ? 64'(head[31:0]) : 'x;
            if (queued[i].has_answer && head[55:48] == 8'd0) next_response(value);
            responses_due--;
            answers.push_back(value);
            judge(queued[i], value);
          end
        end
      join
      queued.delete();
    endtask

    // ==========================================================================
    // Lane set-up and expected results
    // ==========================================================================

    typedef struct {
      int          pattern;
      bit          dbi;
      bit          edc_en;
      int          edc_delay;
      bit          log_en;
      logic [19:0] mask;
    } lane_cfg_t;

    typedef struct {
      logic [1:0]  op;
      int          count;
      addr_t       addr;
      bit          walk;
      bit          set;
      bit          log;
      bit          loop;
      int          read_delay;
      int          write_lead;
      logic [7:0]  stop_en;
      logic [7:0]  lanes;
    } test_t;

    lane_cfg_t   lane_cfg [LANES];
    logic [63:0] status_also [LANES] = '{default: '0};  // further STATUS bits of a clean test
    real         start_offered = 0.0;
    logic [7:0]  count_lanes   = 8'hFF;
    int          write_checks_base [LANES];
    int          write_checks_due  [LANES];
    logic [63:0] log_expect [LANES][$];
    int          log_dropped [LANES];
    int          log_checked [LANES];

    function automatic logic [63:0] ctrl_of(input lane_cfg_t c);
      return 64'({c.log_en, 2'(c.edc_delay), c.edc_en, c.dbi, 3'(c.pattern)});
    endfunction

    task automatic set_lane(input int lane, input int pattern, input bit dbi, input bit edc_en,
                            input int delay, input bit log_en, input logic [19:0] mask = '0);
      lane_cfg[lane].pattern   = pattern;
      lane_cfg[lane].dbi       = dbi;
      lane_cfg[lane].edc_en    = edc_en;
      lane_cfg[lane].edc_delay = delay;
      lane_cfg[lane].log_en    = log_en;
      lane_cfg[lane].mask      = mask;
      edc_delay[lane]          = delay;
      queue_lane_write(8'(1 << lane), LREG_CTRL, ctrl_of(lane_cfg[lane]));
      queue_lane_write(8'(1 << lane), LREG_MASK, 64'(mask));
    endtask

    task automatic set_all_lanes(input int pattern, input bit dbi, input bit edc_en, input int delay,
                                 input bit log_en);
      for (int l = 0; l < lane_count; l++) begin
        lane_cfg[l].pattern   = pattern;
        lane_cfg[l].dbi       = dbi;
        lane_cfg[l].edc_en    = edc_en;
        lane_cfg[l].edc_delay = delay;
        lane_cfg[l].log_en    = log_en;
        lane_cfg[l].mask      = '0;
        edc_delay[l]          = delay;
      end
      queue_lane_write(8'hFF, LREG_CTRL, ctrl_of(lane_cfg[0]));
      queue_lane_write(8'hFF, LREG_MASK, 64'd0);
      queue_lane_write(8'hFF, LREG_SEED, 64'(CASE_SEED));
    endtask

    function automatic addr_t access_addr(input test_t t, input int k);
      return t.walk ? (t.addr ^ addr_t'(1 << (k % ADDR_BITS))) : addr_t'(t.addr + k);
    endfunction

    // coded word k of a lane's generator, or unknown where no case data reaches
    function automatic bit expected_word(input int lane, input int k, input bit set, output word_t w);
      int p;
      p = lane_cfg[lane].pattern;
      w = '0;
      if (p == 5) begin
        w = code_word(vector_sram[set][k % 256], lane_cfg[lane].dbi);
        return vector_loaded[set][k % 256];
      end
      if (p > 5) begin
        w = code_word('0, lane_cfg[lane].dbi);
        return 1;
      end
      if (k < 512) begin
        w = pattern_words[(2 * p + lane_cfg[lane].dbi) * 512 + k];
        return 1;
      end
      if (p == long_pattern && lane_cfg[lane].dbi == long_dbi && k < long_words.size()) begin
        w = long_words[k];
        return 1;
      end
      return 0;
    endfunction

    function automatic void expect_commands(input test_t t);
      logic [39:0] cmds [$];
      if (t.op != 2'd0) begin
        for (int k = 0; k < t.count; k++) cmds.push_back({4'd2, 12'd0, access_addr(t, k)});
      end
      if (t.op != 2'd1) begin
        for (int k = 0; k < t.count; k++) cmds.push_back({4'd1, 12'd0, access_addr(t, k)});
      end
      ca_expect_pass(cmds, t.lanes, t.loop);
    endfunction

    // WRITEs issued before now may wait unpaired for the next flush
    function automatic void late_from_now();
      for (int l = 0; l < lane_count; l++) begin
        late_check[l] = 1;
        late_after[l] = $realtime;
      end
    endfunction

    // write data checked by address, memory filled for read-only tests
    function automatic void prepare_channels(input test_t t);
      for (int l = 0; l < lane_count; l++) begin
        if (!t.lanes[l]) continue;
        write_checks_base[l] = write_checks[l];
        write_checks_due[l]  = 0;
        for (int k = 0; k < t.count; k++) begin
          word_t w;
          if (!expected_word(l, k, t.set, w)) continue;
          if (t.op == 2'd0) begin
            mem[l][access_addr(t, k)] = w;
          end else begin
            expect_wr[l][access_addr(t, k)] = w;
            write_checks_due[l]++;
          end
        end
        clear_log(l);
      end
    endfunction

    task automatic program_test(input test_t t);
      queue_top_write(TREG_TEST_CTRL, {26'd0, t.loop, t.log, t.set, t.walk, t.op});
      queue_top_write(TREG_TEST_COUNT, 32'(t.count));
      queue_top_write(TREG_TEST_ADDR, 32'(t.addr));
      queue_top_write(TREG_READ_DELAY, 32'(t.read_delay));
      queue_top_write(TREG_WRITE_LEAD, 32'(t.write_lead));
      queue_top_write(TREG_STOP_EN, 32'(t.stop_en));
      queue_top_write(TREG_LANE_EN, 32'(t.lanes));
    endtask

    function automatic test_t default_test();
      test_t t;
      t.op         = 2'd2;
      t.count      = 64;
      t.addr       = 24'h010000;
      t.walk       = 0;
      t.set        = 0;
      t.log        = 1;
      t.loop       = 0;
      t.read_delay = 11;
      t.write_lead = 8;
      t.stop_en    = 8'h00;
      t.lanes      = 8'hFF;
      return t;
    endfunction

    task automatic start_test(input test_t t);
      load_test(t);
      start_loaded();
    endtask

    // registers, lane counts and models set up for a test not yet started
    task automatic load_test(input test_t t);
      program_test(t);
      queue_lane_write(t.lanes, LREG_CLEAR, 64'd1);
      queue_lane_write(t.lanes, LREG_STATUS, 64'hFF);
      send_queued();
      expect_commands(t);
      prepare_channels(t);
      for (int l = 0; l < lane_count; l++) flush_pending[l] = t.lanes[l];
    endtask

    task automatic start_loaded();
      ca_first_valid = -1.0;
      start_offered  = $realtime;
      command(CMD_START);
    endtask

    // RUNNING low and every read word returned and drained
    task automatic wait_test_end(input int limit_cycles = 20000);
      logic [31:0] status;
      int waited = 0;
      do begin
        repeat (8) @(posedge vif.clk_core);
        waited += 15;
        top_read(TREG_STATUS, status);
        if (waited > limit_cycles) begin
          fail("test did not end");
          return;
        end
      end while (status[0] === 1'b1);
      drain();
    endtask

    function automatic real longest(input real values [LANES]);
      real m;
      m = values[0];
      foreach (values[i]) if (values[i] > m) m = values[i];
      return m;
    endfunction

    // A test has drained once every READ is answered and no command has been
    // valid for drain_cycles, which cover the CRC entries after the last word
    // and the lanes' capture, FIFO, compare and record stages.
    int drain_cycles = 24;

    task automatic drain();
      int quiet = 0;
      while (quiet < drain_cycles) begin
        @(posedge vif.clk_core);
        quiet++;
        if (vif.ca_valid === 1'b1) quiet = 0;
        for (int l = 0; l < lane_count; l++) if (reads_due[l] > 0) quiet = 0;
      end
    endtask

    // ==========================================================================
    // Compare of the lane registers with the entries the channel sent
    // ==========================================================================

    typedef struct {
      int          words;
      int          fail_words;
      int          edc_fail_words;
      bit          edc_fail;
      word_t       map;
      bit          first_valid;
      word_t       first_word;
      addr_t       first_addr;
      real         first_at;
      int          counts [];
      logic [63:0] records [$];
    } lane_result_t;

    function automatic lane_result_t lane_expect(input int lane);
      lane_result_t r;
      int    stamp;
      addr_t addr;
      r.words       = 0;
      r.fail_words  = 0;
      r.edc_fail_words = 0;
      r.edc_fail    = 0;
      r.map         = '0;
      r.first_valid = 0;
      r.first_word  = '0;
      r.first_addr  = '0;
      r.first_at    = 0.0;
      r.counts      = new[PINS * BINS_PER_PIN];
      foreach (r.counts[i]) r.counts[i] = 0;
      stamp = 0;
      addr  = '0;
      for (int i = 0; i < entries[lane].size(); i++) begin
        entry_t      e;
        word_t       bits;
        logic [19:0] pins;
        e    = entries[lane][i];
        bits = '0;
        if (e.valid) begin
          stamp = r.words;
          addr  = e.addr;
          r.words++;
          bits[PIN_EDC0*UIS-1:0] = e.data[PIN_EDC0*UIS-1:0] ^ e.clean[PIN_EDC0*UIS-1:0];
        end
        if (lane_cfg[lane].edc_en && i >= lane_cfg[lane].edc_delay) begin
          int  d;
          bit  same_burst;
          d = lane_cfg[lane].edc_delay;
          same_burst = 1;
          for (int j = i - d + 1; j <= i; j++) if (entries[lane][j].first) same_burst = 0;
          if (same_burst && entries[lane][i - d].valid) begin
            bits[WORD_BITS-1:PIN_EDC0*UIS] = e.data[WORD_BITS-1:PIN_EDC0*UIS] ^ edc_of(entries[lane][i - d].data);
          end
        end
        for (int p = 0; p < pin_count; p++) begin
          if (lane_cfg[lane].mask[p]) bits[16 * p +: 16] = '0;
          pins[p] = |bits[16 * p +: 16];
        end
        if (pins == '0) continue;
        if (|pins[19:18]) begin
          r.edc_fail = 1;
          r.edc_fail_words++;
        end
        r.fail_words++;
        r.map |= bits;
        if (!r.first_valid) begin
          r.first_valid = 1;
          r.first_word  = e.data;
          r.first_addr  = addr;
          r.first_at    = e.at;
        end
        for (int p = 0; p < pin_count; p++) begin
          for (int u = 0; u < ui_count; u++) begin
            if (bits[16 * p + u]) r.counts[p * BINS_PER_PIN + (u * BINS_PER_PIN) / 16]++;
          end
        end
        r.records.push_back({20'(stamp), addr, pins});
      end
      foreach (r.counts[i]) if (r.counts[i] > 16'hFFFF) r.counts[i] = 16'hFFFF;
      return r;
    endfunction

    // registers of one lane after a test, queued
    function automatic void expect_results(input int lane, input test_t t, input bit full = 1);
      lane_result_t r;
      logic [63:0]  want;
      r = lane_expect(lane);
      expect_lane(lane, LREG_WORDS, 64'(r.words));
      expect_lane(lane, LREG_FAIL_WORDS, 64'(r.fail_words));
      expect_lane(lane, LREG_EDC_FAIL_WORDS, 64'(r.edc_fail_words));
      want = '0;
      want[ST_FAIL]        = (r.fail_words > 0);
      want[ST_EDC_FAIL]    = r.edc_fail;
      want[ST_ARMED]       = 1'b1;
      want[ST_QUEUE_EMPTY] = 1'b1;
      want[ST_TX_EMPTY]    = 1'b1;
      expect_lane(lane, LREG_STATUS, want);
      if (full || r.fail_words > 0) begin
        for (int k = 0; k < part_count; k++) expect_lane(lane, 8'(LREG_FAIL_MAP + k), r.map[64 * k +: 64]);
        expect_lane(lane, LREG_FIRST_INFO, {r.first_valid, 11'd0, r.first_addr, 28'd0}, {36'hF_FFFF_FFFF, 28'd0},
                    (r.first_valid && !t.loop) ? RULE_STAMP : RULE_EQUAL, r.first_at);
        if (r.first_valid) begin
          for (int k = 0; k < part_count; k++) expect_lane(lane, 8'(LREG_FIRST_WORD + k), r.first_word[64 * k +: 64]);
        end

        // counter registers that should count, and the first and last of them
        for (int j = 0; j < pin_count * BINS_PER_PIN / 4; j++) begin
          logic [63:0] counts;
          for (int n = 0; n < 4; n++) counts[16 * n +: 16] = 16'(r.counts[4 * j + n]);
          if ((counts != '0 && count_lanes[lane]) || j == 0 || j == pin_count * BINS_PER_PIN / 4 - 1) begin
            expect_lane(lane, 8'(LREG_COUNT + j), counts);
          end
        end
      end
      if (t.log && lane_cfg[lane].log_en) begin
        foreach (r.records[i]) begin
          if (log_expect[lane].size() < 256) log_expect[lane].push_back(r.records[i]);
          else log_dropped[lane]++;
        end
      end
    endfunction

    // The start token is taken after the COMMAND word is offered and at
    // least 23 cycles before the first command, and the entry leaves the
    // FIFO within five cycles of its capture, so the stamp lies in a window.
    task automatic check_stamp(input int lane, input real launched, input logic [27:0] stamp);
      real captured;
      int  lowest;
      int  highest;
      captured = launched + 0.5;
      lowest   = int'($floor((captured - ca_first_valid) / core_period)) + 20;
      highest  = int'($ceil((captured - start_offered) / core_period)) + 8;
      $display("lane %0d: first fail cycle stamp %0d, window %0d to %0d", lane, stamp, lowest, highest);
      if (ca_first_valid < 0.0 || int'(stamp) < lowest || int'(stamp) > highest) begin
        fail($sformatf("lane %0d FIRST_INFO cycle stamp %0d, expected %0d to %0d", lane, stamp, lowest, highest));
      end
    endtask

    // LOG_COUNT and the records that no earlier check has read, queued
    function automatic void expect_log(input int lane);
      expect_top(TREG_LOG_COUNT + 16'(lane), {16'(log_dropped[lane]), 7'd0, 9'(log_expect[lane].size())});
      for (int i = log_checked[lane]; i < log_expect[lane].size(); i++) expect_log_entry(lane, i, log_expect[lane][i]);
      log_checked[lane] = log_expect[lane].size();
    endfunction

    task automatic clear_logs();
      command(CMD_CLEAR_LOGS);
      for (int l = 0; l < lane_count; l++) begin
        log_expect[l].delete();
        log_dropped[l] = 0;
        log_checked[l] = 0;
      end
    endtask

    function automatic void check_write_count(input int lane);
      if (write_checks[lane] - write_checks_base[lane] != write_checks_due[lane]) begin
        fail($sformatf("lane %0d: %0d written words checked, expected %0d", lane,
                       write_checks[lane] - write_checks_base[lane], write_checks_due[lane]));
      end
    endfunction

    // The shorter check of a test in which no lane may fail: commands,
    // written words, and WORDS, FAIL_WORDS and STATUS of each lane in it.
    task automatic check_clean(input test_t t, input int commands);
      int reads;
      reads = (t.op == 2'd0) ? commands : (t.op == 2'd2) ? commands / 2 : 0;
      if (ca_taken != commands) fail($sformatf("%0d commands taken, expected %0d", ca_taken, commands));
      for (int l = 0; l < lane_count; l++) begin
        if (!t.lanes[l]) continue;
        check_write_count(l);
        if (words_sent[l] != reads) begin
          fail($sformatf("lane %0d channel sent %0d words, expected %0d", l, words_sent[l], reads));
        end
        expect_lane(l, LREG_WORDS, 64'(reads));
        expect_lane(l, LREG_FAIL_WORDS, 64'd0);
        expect_lane(l, LREG_STATUS, status_of(0, 1) | status_also[l]);
      end
      send_queued();
    endtask

    task automatic check_all(input test_t t, input bit full = 0);
      if (ca_taken != (t.op == 2'd2 ? 2 : 1) * t.count) begin
        fail($sformatf("%0d commands taken, expected %0d", ca_taken, (t.op == 2'd2 ? 2 : 1) * t.count));
      end
      for (int l = 0; l < lane_count; l++) begin
        if (!t.lanes[l]) continue;
        check_write_count(l);
        if (t.op != 2'd1 && words_sent[l] != t.count) begin
          fail($sformatf("lane %0d channel sent %0d words, expected %0d", l, words_sent[l], t.count));
        end
        expect_results(l, t, full);
        expect_log(l);
      end
      send_queued();
    endtask

    task automatic run_test(input test_t t, input bit full = 0);
      start_test(t);
      wait_test_end();
      check_all(t, full);
    endtask

    // ==========================================================================
    // Power-up and resets
    // ==========================================================================

    task automatic settle_phases();
      for (int l = 0; l < lane_count; l++) begin
        rx_phase_ns[l]  = 0.001 * $urandom_range(999, 0);
        wd_phase_ns[l]  = 0.001 * $urandom_range(999, 0);
        phy_start_ns[l] = 0.0;
      end
    endtask

    // A run of several tests powers up once, before the first.
    task automatic power_up();
      if (clocks_go) return;
      clocks_go = 1;
      #(longest(phy_start_ns) + 20.0);
      @(negedge vif.rx_clk[0]);
      vif.rx_rst_n = '1;
      vif.tx_rst_n = '1;
      repeat (10) @(posedge vif.clk_core);
      vif.core_rst_n <= 1'b1;
      wait_ready(64);
      link_check    = 1;
      ca_check      = 1;
      channel_check = 1;
      take_commands = 1;
      fclk_check    = 1;
      lane_write(8'hFF, LREG_SEED, 64'(CASE_SEED));
    endtask

    task automatic wait_ready(input int limit);
      int waited = 0;
      while (vif.tl_in_ready !== 1'b1) begin
        @(posedge vif.clk_core);
        waited++;
        if (waited > limit) begin
          fail("tl_in_ready did not rise after reset");
          return;
        end
      end
    endtask

    // vif.tl_in_ready must stay low from when the reset has acted until it ends
    // A word is offered once tl_in_ready has dropped, and must wait for the reset to end.
    task automatic core_reset_pulse(input int cycles, input logic [63:0] first_word);
      bit dropped;
      link_check = 0;
      ca_check   = 0;
      dropped    = 0;
      @(posedge vif.clk_core);
      #0.2;
      vif.core_rst_n = 1'b0;
      fork
        begin
          repeat (cycles) @(posedge vif.clk_core);
          #0.2;
          vif.core_rst_n = 1'b1;
        end
        begin
          int waited;
          waited = 0;
          while (vif.tl_in_ready !== 1'b0 && waited <= 8) begin
            @(posedge vif.clk_core);
            waited++;
          end
          if (vif.tl_in_ready !== 1'b0) fail($sformatf("tl_in_ready still high %0d cycles into a core reset", waited));
          dropped = 1;
          vif.tl_in_valid <= 1'b1;
          vif.tl_in_data  <= first_word;
        end
      join
      while (vif.core_rst_n === 1'b0) begin
        @(posedge vif.clk_core);
        if (dropped && vif.tl_in_ready !== 1'b0) fail("tl_in_ready high during core reset");
      end
      response_words.delete();
    endtask

    // the word offered during reset goes in the first cycle with tl_in_ready high
    task automatic take_held_word(input int limit);
      int waited;
      waited = 0;
      do begin
        @(posedge vif.clk_core);
        waited++;
      end while (vif.tl_in_ready !== 1'b1 && waited <= limit);
      if (waited > limit) fail("tl_in_ready did not rise after reset");
      vif.tl_in_valid <= 1'b0;
    endtask

    task automatic rx_reset_pulse(input int lane, input int cycles);
      @(posedge vif.rx_clk[lane]);
      #0.3;
      vif.rx_rst_n[lane] = 1'b0;
      repeat (cycles) @(posedge vif.rx_clk[lane]);
      #0.3;
      vif.rx_rst_n[lane] = 1'b1;
    endtask

    task automatic tx_reset_pulse(input int lane, input int cycles);
      @(posedge vif.clk_wd[lane]);
      #0.3;
      vif.tx_rst_n[lane] = 1'b0;
      repeat (cycles) @(posedge vif.clk_wd[lane]);
      #0.3;
      vif.tx_rst_n[lane] = 1'b1;
    endtask


    // ==========================================================================
    // Runs
    // ==========================================================================

    // the bench's own PRBS words past the case data, checked against it first
    function automatic void extend_pattern(input int pattern, input bit dbi, input int count);
      vec_t raw [$];
      prbs_words(pattern == PAT_PRBS15 ? 15 : 31, CASE_SEED, count, raw);
      long_words.delete();
      foreach (raw[i]) long_words.push_back(code_word(raw[i], dbi));
      long_pattern = pattern;
      long_dbi     = dbi;
      for (int k = 0; k < 512; k++) begin
        if (long_words[k] !== pattern_words[(2 * pattern + dbi) * 512 + k]) begin
          fail($sformatf("bench PRBS word %0d differs from the case data", k));
          break;
        end
      end
    endfunction

    task automatic load_vectors(input int words, input bit both_sets = 1);
      for (int s = 0; s < (both_sets ? 2 : 1); s++) begin
        for (int i = 0; i < words; i++) queue_vec_write(1'(s), i, vector_words[256 * s + i]);
      end
      send_queued();
    endtask

    function automatic logic [63:0] status_of(input bit fail_bit, input bit armed);
      logic [63:0] s;
      s = '0;
      s[ST_FAIL]        = fail_bit;
      s[ST_ARMED]       = armed;
      s[ST_QUEUE_EMPTY] = 1'b1;
      s[ST_TX_EMPTY]    = 1'b1;
      return s;
    endfunction

    // ---------------------------------------------------------------- workload
    task automatic run_workload();
      test_t  t;
      int     worst;
      real    start_ns;
      longint start_edge;
      power_up();
      extend_pattern(PAT_PRBS31, 1, 1024);
      set_all_lanes(PAT_PRBS31, 1, 1, 1, 1);
      t       = default_test();
      t.op    = 2'd0;
      t.count = 1024;
      t.addr  = 24'h200000;
      start_ns   = $realtime;
      start_edge = core_edges;
      start_test(t);
      wait_test_end();
      $display("FIGURE traffic_start_ns %0d", int'(start_ns));
      $display("FIGURE traffic_end_ns %0d", int'($realtime));
      $display("FIGURE cycles %0d", core_edges - start_edge);
      check_all(t);

      worst = 1 << 30;
      for (int l = 0; l < lane_count; l++) expect_lane(l, LREG_WORDS, 64'd0, 64'd0);
      send_queued();
      for (int l = 0; l < lane_count; l++) begin
        logic [63:0] words;
        longint      window;
        int          rate;
        words  = answers[l];
        window = last_cycle[l] - first_cycle[l] + 1;
        rate   = (window > 0) ? int'((words * 1000) / window) : 0;
        $display("lane %0d: %0d words compared over %0d rx_clk cycles", l, words, window);
        if (rate < worst) worst = rate;
      end
      $display("FIGURE rx_words_per_kcycle %0d", worst);
      if (worst < 1000) fail($sformatf("read throughput %0d words per 1000 rx_clk cycles", worst));
    endtask

    // ---------------------------------------------------------------- write rate
    // Sustained WRITE rate at the CA pins (interface specification, section
    // 4.3): ca_ready in every PHY slot, all eight lanes enabled, OP 1 and 800
    // accesses, counted from the first WRITE to the 793rd, that is over 99
    // whole groups of eight. The PHY slots start at a random point of the
    // nanosecond, drawn after the lanes' clock phases. As the first run of a
    // simulation, +slot_start_ps=N and +wd_phases_ps=P0,...,P7 set those
    // phases instead. +lead=N runs one WRITE_LEAD, otherwise 0, 4, 16 and 63
    // run in turn, each held to its row of the table. The rows hold with and
    // without the TX FIFO's pointer crossings delayed (make write-rate
    // RATE_CROSS). From WRITE_LEAD 14 up a group of eight WRITEs takes
    // WRITE_LEAD + 5 or + 6 cycles. The margin of 0.01 covers the take
    // times' picosecond steps.
    function automatic void write_rate_row(input int lead, output real low, output real high);
      low  = 0.0;
      high = 1.0e9;
      if (lead == 0) low = 530.0;
      if (lead == 4) low = 530.0;
      if (lead >= 14) begin
        low  = 8000.0 / ((lead + 6) * core_period) - 0.01;
        high = 8000.0 / ((lead + 5) * core_period) + 0.01;
      end
    endfunction

    task automatic run_write_rate();
      int    leads[$];
      int    lead;
      int    slot_ps;
      string phases;
      ca_slot_start = 0.001 * $urandom_range(999, 0);
      if ($value$plusargs("slot_start_ps=%d", slot_ps)) ca_slot_start = 0.001 * slot_ps;
      if ($value$plusargs("wd_phases_ps=%s", phases)) begin
        int l;
        int first;
        l     = 0;
        first = 0;
        for (int i = 0; i <= phases.len(); i++) begin
          if (i == phases.len() || phases[i] == ",") begin
            if (l < lane_count) wd_phase_ns[l] = 0.001 * phases.substr(first, i - 1).atoi();
            l++;
            first = i + 1;
          end
        end
        if (l != lane_count) fail($sformatf("+wd_phases_ps gives %0d phases for %0d lanes", l, lane_count));
      end
      $display("PHY slots start at %0.3f ns", ca_slot_start);
      for (int l = 0; l < lane_count; l++) $display("lane %0d: clk_wd phase %0.3f ns", l, wd_phase_ns[l]);

      if ($value$plusargs("lead=%d", lead)) leads.push_back(lead);
      else leads = '{0, 4, 16, 63};
      power_up();
      set_all_lanes(PAT_PRBS31, 1, 1, 1, 1);
      foreach (leads[i]) begin
        test_t t;
        real   span;
        real   rate;
        real   low;
        real   high;
        t            = default_test();
        t.op         = 2'd1;
        t.count      = 800;
        t.write_lead = 6'(leads[i]);
        t.addr       = 24'h300000 + 24'(i) * 24'h001000;
        ca_take_ns.delete();
        run_test(t);
        if (ca_take_ns.size() < 793) begin
          fail($sformatf("WRITE_LEAD %0d: %0d WRITEs taken, 793 needed", leads[i], ca_take_ns.size()));
          continue;
        end
        span = ca_take_ns[792] - ca_take_ns[0];
        rate = 792.0 * 1000.0 * ca_slot_ns / span;
        $display("FIGURE write_rate_lead%0d %0.1f", leads[i], rate);
        write_rate_row(leads[i], low, high);
        if (rate < low || rate > high) begin
          fail($sformatf("WRITE_LEAD %0d: %0.1f WRITEs per 1000 PHY slots, outside its row", leads[i], rate));
        end
      end
    endtask

    // ---------------------------------------------------------------- FIFO crossings
    // OP 2 (400 WRITEs, then 400 READs of the same addresses) at WRITE_LEAD
    // 0 to 3 with ca_ready in every PHY slot and all eight lanes enabled,
    // from one power-up. Lane l runs pattern l mod 5 with DBI, EDC
    // (EDC_DELAY l mod 4) and LOG_EN. Every WRITE's word must leave on
    // tx_data in access order, every read word must compare, and
    // STATUS.TX_DROP and OVERRUN stay clear (check_all). The RTL's
    // pointer crossings take no time; make write-cross also binds
    // tb/pce_tb_cross.sv, which delays them as routed wires do, and
    // tb/pce_tb_room.sv, which checks the token timing that the TX FIFO's
    // bound rests on (interface specification, section 4.3).
    task automatic run_write_cross();
      power_up();
      for (int l = 0; l < lane_count; l++) set_lane(l, l % 5, 1, 1, l % 4, 1);
      for (int lead = 0; lead < 4; lead++) begin
        test_t t;
        real   rate;
        t            = default_test();
        t.op         = 2'd2;
        t.count      = 400;
        t.write_lead = 6'(lead);
        t.addr       = 24'h340000 + 24'(lead) * 24'h001000;
        ca_take_ns.delete();
        run_test(t);
        if (ca_take_ns.size() < 393) begin
          fail($sformatf("WRITE_LEAD %0d: %0d WRITEs taken, 393 needed", lead, ca_take_ns.size()));
          continue;
        end
        rate = 392.0 * 1000.0 * ca_slot_ns / (ca_take_ns[392] - ca_take_ns[0]);
        $display("FIGURE write_cross_lead%0d %0.1f", lead, rate);
      end
    endtask

    // ---------------------------------------------------------------- patterns
    task automatic run_patterns();
      test_t t;
      power_up();
      load_vectors(32);

      // each pattern on a lane of its own, DBI off
      set_lane(0, PAT_WALK1,   0, 1, 0, 1);
      set_lane(1, PAT_CHECKER, 0, 1, 1, 1);
      set_lane(2, PAT_ALT,     0, 1, 2, 1);
      set_lane(3, PAT_PRBS15,  0, 1, 3, 1);
      set_lane(4, PAT_PRBS31,  0, 0, 0, 1);
      set_lane(5, PAT_VECTOR,  0, 1, 0, 1);
      set_lane(6, 6,           0, 1, 1, 1);
      set_lane(7, PAT_PRBS31,  1, 1, 2, 1);
      t       = default_test();
      t.count = 32;
      t.addr  = 24'h001000;
      run_test(t);

      // DBI on, vector set 1, walking-one addresses
      set_lane(0, PAT_WALK1,   1, 1, 3, 1);
      set_lane(1, PAT_CHECKER, 1, 1, 2, 1);
      set_lane(2, PAT_ALT,     1, 1, 1, 1);
      set_lane(3, PAT_PRBS15,  1, 1, 0, 1);
      set_lane(4, PAT_PRBS31,  1, 1, 1, 1);
      set_lane(5, PAT_VECTOR,  1, 1, 2, 1);
      set_lane(6, 7,           1, 1, 3, 1);
      set_lane(7, PAT_PRBS15,  0, 0, 0, 1);
      t.count = 24;
      t.walk  = 1;
      t.set   = 1;
      t.addr  = 24'h0F0F0F;
      run_test(t);

      // read only, with errors on masked and unmasked pins, one masked pin on every lane
      for (int l = 0; l < lane_count; l++) begin
        set_lane(l, (l + 3) % 6, l % 2, 1, l % 4, 1, (l == 2) ? 20'h80010 : 20'(1) << ((7 * l) % 20));
      end
      t       = default_test();
      t.op    = 2'd0;
      t.count = 32;
      t.addr  = 24'h300000;
      inject[2][access_addr(t, 5)]  = word_t'(1) << (16 * 4 + 2);
      inject[2][access_addr(t, 7)]  = word_t'(1) << (16 * 19 + 3);
      inject[4][access_addr(t, 10)] = word_t'(1) << (16 * 9 + 12);
      inject[4][access_addr(t, 11)] = (word_t'(1) << (16 * 17 + 0)) | (word_t'(1) << (16 * 0 + 15));
      inject[4][access_addr(t, 20)] = word_t'(1) << (16 * 18 + 15);
      inject[6][access_addr(t, 31)] = word_t'(3) << (16 * 12 + 6);
      run_test(t, 1);
      for (int l = 0; l < lane_count; l++) inject[l].delete();

      // every pin of every lane fails in all its UIs once, so each fail map bit is set
      for (int l = 0; l < lane_count; l++) set_lane(l, PAT_CHECKER, l % 2, 1, (l + 1) % 4, 1);
      t       = default_test();
      t.op    = 2'd0;
      t.count = 20;
      t.log   = 0;
      t.addr  = 24'h310000;
      for (int l = 0; l < lane_count; l++) begin
        for (int k = 0; k < 20; k++) inject[l][access_addr(t, k)] = word_t'(16'hFFFF) << (16 * ((k + l) % 20));
      end
      count_lanes = 8'h01;
      run_test(t, 1);
      count_lanes = 8'hFF;
      for (int l = 0; l < lane_count; l++) inject[l].delete();

      // the same errors with every pin masked give no fail
      for (int l = 0; l < lane_count; l++) set_lane(l, PAT_CHECKER, l % 2, 1, (l + 1) % 4, 1, 20'hFFFFF);
      t.addr = 24'h320000;
      for (int l = 0; l < lane_count; l++) begin
        for (int k = 0; k < 20; k++) inject[l][access_addr(t, k)] = word_t'(16'hFFFF) << (16 * ((k + l) % 20));
      end
      run_test(t);
      for (int l = 0; l < lane_count; l++) inject[l].delete();

      // writes only
      t       = default_test();
      t.op    = 2'd1;
      t.count = 32;
      t.addr  = 24'h400000;
      run_test(t);

      // a looping test stops after the pass in which it is told to
      t       = default_test();
      t.op    = 2'd0;
      t.count = 16;
      t.loop  = 1;
      t.log   = 0;
      t.addr  = 24'h500000;
      start_test(t);
      repeat (120) @(posedge vif.clk_core);
      command(CMD_STOP);
      wait_test_end();
      if (ca_taken < 32 || ca_taken % 16 != 0) fail($sformatf("looping test stopped after %0d commands", ca_taken));
      for (int l = 0; l < lane_count; l++) expect_lane(l, LREG_STATUS, status_of(0, 1));
      send_queued();
    endtask

    // ---------------------------------------------------------------- registers
    task automatic run_registers();
      logic [15:0] addresses [9] = '{TREG_TEST_CTRL, TREG_TEST_COUNT, TREG_TEST_ADDR, TREG_READ_DELAY,
                                     TREG_WRITE_LEAD, TREG_STOP_EN, TREG_LANE_EN, TREG_SWEEP,
                                     TREG_SWEEP_DRAIN};
      logic [31:0] widths [9] = '{32'h3F, 32'hFFFF, 32'hFF_FFFF, 32'h3F, 32'h3F, 32'hFF, 32'hFF,
                                  32'h1_3F3F, 32'hFFFF};
      logic [7:0]  lane_regs [4] = '{LREG_CTRL, LREG_MASK, LREG_SEED, LREG_PHY};
      logic [63:0] lane_widths [4] = '{64'hFF, 64'hF_FFFF, 64'h7FFF_FFFF, 64'h3F3F};
      logic [7:0]  status;
      logic [31:0] imm;
      logic [63:0] data [$];
      vec_t        vec;
      power_up();

      // top registers hold their own bits
      expect_top(TREG_STATUS, 32'd0);
      expect_top(TREG_SWEEP_INVALID, 32'd0);
      foreach (addresses[i]) begin
        queue_top_write(addresses[i], 32'hFFFF_FFFF);
        expect_top(addresses[i], widths[i]);
        queue_top_write(addresses[i], 32'h5A5A_A5A5);
        expect_top(addresses[i], 32'h5A5A_A5A5 & widths[i]);
      end
      expect_top(16'h0B, 32'd0);
      for (int l = 0; l < lane_count; l++) expect_top(TREG_LOG_COUNT + 16'(l), 32'd0);
      send_queued();

      // writes to read-only and unlisted addresses change nothing
      foreach (addresses[i]) queue_top_write(addresses[i], 32'h0);
      queue_top_write(TREG_STATUS, 32'hFFFF_FFFF);
      queue_top_write(TREG_SWEEP_INVALID, 32'hFFFF_FFFF);
      queue_top_write(TREG_LOG_COUNT + 16'd3, 32'hFFFF_FFFF);
      queue_top_write(16'h0B, 32'hFFFF_FFFF);
      queue_top_write(16'h1F, 32'hFFFF_FFFF);
      foreach (addresses[i]) expect_top(addresses[i], 32'h0);
      expect_top(TREG_STATUS, 32'd0);
      expect_top(TREG_SWEEP_INVALID, 32'd0);
      expect_top(TREG_LOG_COUNT + 16'd3, 32'd0);
      expect_top(16'h0B, 32'd0);
      send_queued();

      // lane registers, written through the lane mask
      foreach (lane_regs[i]) begin
        queue_lane_write(8'hFF, lane_regs[i], '1);
        for (int l = 0; l < lane_count; l++) expect_lane(l, lane_regs[i], lane_widths[i]);
        queue_lane_write(8'h5A, lane_regs[i], 64'h0123_4567_89AB_CDEF);
        for (int l = 0; l < lane_count; l++) begin
          expect_lane(l, lane_regs[i], (8'h5A >> l) & 1 ? 64'h0123_4567_89AB_CDEF & lane_widths[i] : lane_widths[i]);
        end
      end
      queue_lane_write(8'hFF, LREG_STATUS, '1);
      for (int l = 0; l < lane_count; l++) begin
        expect_lane(l, LREG_STATUS, status_of(0, 0));
        expect_lane(l, 8'h30, 64'd0);
        expect_lane(l, 8'h17, 64'd0);
        expect_lane(l, LREG_EDC_FAIL_WORDS, 64'd0);
        expect_lane(l, LREG_WORDS, 64'd0);
      end
      queue_lane_write(8'h10, LREG_WORDS, '1);
      queue_lane_write(8'h10, LREG_EDC_FAIL_WORDS, '1);
      expect_lane(4, LREG_WORDS, 64'd0);
      expect_lane(4, LREG_EDC_FAIL_WORDS, 64'd0);
      send_queued();

      // every lane drives its own PHY codes
      for (int l = 0; l < lane_count; l++) begin
        queue_lane_write(8'(1 << l), LREG_PHY, 64'({6'(60 - 5 * l), 2'd0, 6'(3 * l + 1)}));
      end
      queue_lane_write(8'h01, LREG_PHY, 64'({6'd9, 2'd0, 6'd5}));
      queue_lane_write(8'h80, LREG_PHY, 64'({6'd47, 2'd0, 6'd33}));
      send_queued();
      repeat (8) @(posedge vif.clk_core);
      for (int l = 0; l < lane_count; l++) begin
        logic [5:0] dly;
        logic [5:0] vref;
        dly  = (l == 0) ? 6'd5 : (l == 7) ? 6'd33 : 6'(3 * l + 1);
        vref = (l == 0) ? 6'd9 : (l == 7) ? 6'd47 : 6'(60 - 5 * l);
        if (vif.phy_dly[l] !== dly || vif.phy_vref[l] !== vref) begin
          fail($sformatf("lane %0d PHY pins %0d/%0d, expected %0d/%0d", l, vif.phy_dly[l], vif.phy_vref[l], dly, vref));
        end
      end

      // unknown opcode
      transact(header_of(8'h0F, 8'd0, 16'h0033, 32'd0), no_payload, 0, status, imm, data);
      expect_status("unknown opcode", status, 8'd2);

      // vector memory
      for (int i = 0; i < 6; i++) begin
        vec_write(1'(i % 2), 40 * i, vector_words[37 * i]);
      end
      for (int i = 0; i < 6; i++) begin
        vec_read(1'(i % 2), 40 * i, vec);
        if (vec !== vector_words[37 * i]) fail($sformatf("vector word %0d of set %0d reads %h", 40 * i, i % 2, vec));
      end

      clear_logs();
      for (int l = 0; l < lane_count; l++) expect_top(TREG_LOG_COUNT + 16'(l), 32'd0);
      send_queued();
    endtask

    // ---------------------------------------------------------------- stop on fail
    int stop_valid [40];

    task automatic measure_stop(input int lane, input addr_t target, output int cycles);
      entry_t e;
      bit     found;
      int     seen;
      found = 0;
      seen  = 0;
      while (!found) begin
        @(posedge vif.clk_core);
        for (int i = seen; i < entries[lane].size(); i++) begin
          if (entries[lane][i].valid && entries[lane][i].addr == target) begin
            e     = entries[lane][i];
            found = 1;
          end
        end
        seen = entries[lane].size();
      end

      // cycle 0 starts at the first core edge after the capturing falling edge
      while ($realtime < e.at + 0.5) @(posedge vif.clk_core);
      for (int i = 0; i < 40; i++) begin
        @(posedge vif.clk_core);
        stop_valid[i] = (vif.ca_valid === 1'b1);
      end
      cycles = 0;
      for (int i = 0; i < 40; i++) if (stop_valid[i]) cycles = i + 1;
      $display("stop: ca_valid over cycles 0 to 39 after the failing word: %p", stop_valid);
    endtask

    task automatic run_stop();
      test_t       t;
      addr_t       target;
      int          stop_cycles;
      logic [63:0] value;
      vec_t        vec;
      power_up();
      for (int i = 0; i < 90; i++) queue_vec_write(1'b1, i, vector_words[255 - i]);
      send_queued();

      // lane 5 fails once and halts the test
      set_all_lanes(PAT_PRBS15, 0, 1, 0, 1);
      set_lane(5, PAT_VECTOR, 1, 1, 0, 1);
      t         = default_test();
      t.op      = 2'd0;
      t.count   = 90;
      t.set     = 1;
      t.stop_en = 8'h20;
      t.addr    = 24'h050000;
      target    = access_addr(t, 60);
      inject[5][target] = word_t'(1) << (16 * 7 + 9);
      start_test(t);
      measure_stop(5, target, stop_cycles);
      ca_halted = 1;
      $display("FIGURE stop_cycles %0d", stop_cycles);
      if (stop_cycles > 7) fail($sformatf("command valid %0d cycles after the failing word", stop_cycles));
      top_check(TREG_STATUS, 32'h2003);

      // the link goes on while the test is halted
      vec_write(1'b1, 3, vector_words[7], 8'd1);
      vec_read(1'b1, 3, vec, 8'd1);
      vec_write(1'b0, 201, vector_words[9]);
      vec_read(1'b0, 201, vec);
      if (vec !== vector_words[9]) fail("vector word written during a test reads back otherwise");
      lane_read(5, LREG_STATUS, value);
      if (value[ST_FAIL] !== 1'b1) fail("lane 5 FAIL not set while halted");
      repeat (30) @(posedge vif.clk_core);
      ca_halted = 0;
      command(CMD_CLEAR_HALT);
      wait_test_end();
      top_check(TREG_STATUS, 32'h0000, 32'h000F);
      check_all(t, 1);
      inject[5].delete();

      // a lane whose stop is off fails often, and its registers are read meanwhile
      set_all_lanes(PAT_PRBS31, 1, 1, 2, 1);
      t         = default_test();
      t.op      = 2'd0;
      t.count   = 48;
      t.stop_en = 8'hF7;
      t.addr    = 24'h051000;
      for (int k = 2; k < 48; k += 4) inject[3][access_addr(t, k)] = word_t'(k) << (16 * (k % 20));
      start_test(t);
      repeat (40) @(posedge vif.clk_core);
      for (int i = 0; i < 8; i++) begin
        expect_lane(3, LREG_SEED, 64'(CASE_SEED));
        expect_lane(3, LREG_CTRL, ctrl_of(lane_cfg[3]));
      end
      send_queued();
      wait_test_end();
      top_check(TREG_STATUS, 32'h0000, 32'hFF0F);
      check_all(t, 1);
      inject[3].delete();

      // a halt in the next pass's writes leaves words staged, the stop ends that pass
      set_all_lanes(PAT_PRBS15, 1, 1, 0, 1);
      t            = default_test();
      t.count      = 32;
      t.loop       = 1;
      t.stop_en    = 8'h01;
      t.write_lead = 20;
      t.addr       = 24'h052000;
      target       = access_addr(t, 31);
      inject[0][target] = word_t'(1) << 33;
      start_test(t);
      wait_halt(3000);
      inject[0].delete();
      $display("words staged in the PHY while halted: %p", staged_count);
      command(CMD_STOP | CMD_CLEAR_HALT);
      wait_test_end();
      if (ca_taken < 128 || ca_taken % 64 != 0) begin
        fail($sformatf("halted looping test ended after %0d commands, not after its second pass", ca_taken));
      end
      expect_lane(0, LREG_STATUS, status_of(1, 1), 64'h20);
      for (int l = 1; l < lane_count; l++) expect_lane(l, LREG_STATUS, status_of(0, 1));
      expect_top(TREG_LOG_COUNT, 32'd1);
      send_queued();
      clear_logs();
      for (int l = 0; l < lane_count; l++) expect_log(l);
      send_queued();

      // the next test starts with a flush and pairs every word again
      t       = default_test();
      t.count = 32;
      t.addr  = 24'h053000;
      run_test(t);
    endtask

    task automatic wait_halt(input int limit);
      logic [31:0] status;
      int waited = 0;
      do begin
        repeat (10) @(posedge vif.clk_core);
        waited += 20;
        top_read(TREG_STATUS, status);
        if (waited > limit) begin
          fail("no halt");
          return;
        end
      end while (status[1] !== 1'b1);
    endtask

    // ---------------------------------------------------------------- EDC
    task automatic run_edc();
      test_t t;
      power_up();
      set_all_lanes(PAT_PRBS31, 1, 1, 0, 1);
      set_lane(0, PAT_PRBS31,  1, 1, 0, 1);
      set_lane(1, PAT_PRBS31,  1, 1, 2, 1);
      set_lane(2, PAT_PRBS15,  0, 1, 3, 1);
      set_lane(3, PAT_CHECKER, 1, 1, 1, 1);
      set_lane(4, PAT_PRBS31,  1, 1, 2, 1, 20'hC0000);
      set_lane(5, PAT_PRBS31,  1, 0, 2, 1);
      set_lane(6, PAT_ALT,     0, 1, 0, 1);
      set_lane(7, PAT_WALK1,   1, 1, 2, 1);

      // one CRC error on a known word of a long burst
      t       = default_test();
      t.op    = 2'd0;
      t.count = 40;
      t.addr  = 24'h060000;
      for (int l = 0; l < lane_count; l++) begin
        inject[l][access_addr(t, 37)] = word_t'(1) << (PIN_EDC0 * UIS + 16 * (l % 2) + l);
      end
      run_test(t, 1);
      for (int l = 0; l < lane_count; l++) inject[l].delete();

      // ten reads, then a gap: the last CRCs arrive on entries without data
      t.count = 10;
      t.addr  = 24'h061000;
      for (int l = 0; l < lane_count; l++) begin
        inject[l][access_addr(t, 9)] = word_t'(1) << (PIN_EDC0 * UIS + 16 * ((l + 1) % 2) + 15 - l);
      end
      inject[3][access_addr(t, 8)] = word_t'(1) << (PIN_EDC0 * UIS + 7);
      run_test(t, 1);
      for (int l = 0; l < lane_count; l++) inject[l].delete();
      edc_sweep();
    endtask

    // A sweep of two delay points. Lanes 0 to 4 get CRC errors at both, lane
    // 4 with both EDC pins masked, and lane 5, with EDC off, a DQ error at the
    // second. Each lane's counts are then read over the link.
    task automatic edc_sweep();
      test_t       t;
      logic [31:0] status;
      int          waited;
      t         = default_test();
      t.op      = 2'd0;
      t.count   = 24;
      t.log     = 0;
      t.stop_en = 8'hFF;
      t.addr    = 24'h062000;
      for (int l = 0; l < 5; l++) begin
        inject[l][access_addr(t, 3 + l)]  = word_t'(1) << (PIN_EDC0 * UIS + 16 * (l % 2) + 2 * l);
        inject[l][access_addr(t, 11 + l)] = word_t'(1) << (PIN_EDC0 * UIS + 16 * ((l + 1) % 2) + 9);
      end
      // lane 0 checks each word's own CRC, so this entry fails DQ and EDC pins
      inject[0][access_addr(t, 16)] = word_t'(1) << (PIN_EDC0 * UIS + 4) | word_t'(1) << (16 * 6 + 1);
      eye_en[5]   = 1;
      eye_dly[5]  = 6'd1;
      eye_vref[5] = 6'd0;
      queue_lane_write(8'hFF, LREG_CLEAR, 64'd1);
      program_test(t);
      send_queued();
      expect_commands(t);
      ca_looping = 1;
      prepare_channels(t);
      top_write(TREG_SWEEP, {15'd0, 1'b0, 2'd0, 6'd0, 2'd0, 6'd1});
      top_write(TREG_SWEEP_DRAIN, 32'd40);
      command(CMD_SWEEP);
      waited = 0;
      do begin
        repeat (40) @(posedge vif.clk_core);
        waited += 50;
        top_read(TREG_STATUS, status);
      end while (status[3] !== 1'b1 && waited < 10000);
      if (status[3] !== 1'b1) fail("EDC sweep did not finish");
      drain();
      if (ca_taken != 2 * t.count) fail($sformatf("EDC sweep issued %0d commands, expected %0d", ca_taken, 2 * t.count));
      if (eye_hits[5] == 0) fail("bench: the failing point of lane 5 was never read");
      ca_looping = 0;
      eye_en[5]  = 0;

      for (int l = 0; l < lane_count; l++) begin
        lane_result_t r;
        r = lane_expect(l);
        if (l < 4 && r.edc_fail_words < 4) fail($sformatf("bench: lane %0d has %0d EDC fails, at least 4 injected", l, r.edc_fail_words));
        expect_lane(l, LREG_WORDS, 64'(r.words));
        expect_lane(l, LREG_FAIL_WORDS, 64'(r.fail_words));
        expect_lane(l, LREG_EDC_FAIL_WORDS, 64'(r.edc_fail_words));
        expect_map(l / 4, (l % 4) * 64, (l < 4) ? 64'b00 : (l == 5) ? 64'b01 : 64'b11);
      end
      send_queued();
      for (int l = 0; l < lane_count; l++) inject[l].delete();
    endtask

    // ---------------------------------------------------------------- core reset
    task automatic run_core_reset();
      test_t       t;
      logic [63:0] head;
      logic [63:0] value;
      power_up();
      for (int l = 0; l < lane_count; l++) late_check[l] = 0;
      set_all_lanes(PAT_PRBS31, 1, 1, 1, 1);
      t       = default_test();
      t.count = 160;
      t.addr  = 24'h070000;

      // every lane fails once before the reset, so that the reset has a fail to clear,
      // and the odd lanes fail an EDC recheck as well
      for (int l = 0; l < lane_count; l++) begin
        inject[l][access_addr(t, 8 + l)] = word_t'(1) << (16 * (l % 4) + l);
        if (l % 2 == 1) inject[l][access_addr(t, 12 + l)] = word_t'(1) << (PIN_EDC0 * UIS + 16 * (l / 4) + l);
      end
      start_test(t);
      while (ca_taken < t.count + 40) @(posedge vif.clk_core);

      // a counter read waits through the reset and is taken in the first ready cycle
      channel_check = 0;
      ca_expect_pass(no_commands, 8'h00, 0);
      responses_due = 1;
      core_reset_pulse(6, header_of(OP_LANE_READ, 8'd2, 16'(LREG_COUNT), 32'd0));
      take_held_word(64);
      link_check = 1;
      ca_check   = 1;
      next_response(head);
      next_response(value);
      repeat (2) @(posedge vif.clk_core);
      responses_due = 0;
      if (head !== header_of(OP_LANE_READ, 8'd0, 16'(LREG_COUNT), 32'd0)) fail($sformatf("response header %h", head));
      if (value !== 64'd0) fail($sformatf("bin counters read %h in the first cycle after a core reset", value));
      drain();
      channel_check = 1;
      for (int l = 0; l < lane_count; l++) inject[l].delete();

      // every register is back at its reset value
      expect_top(TREG_STATUS, 32'd0);
      expect_top(TREG_TEST_COUNT, 32'd0);
      expect_top(TREG_LANE_EN, 32'd0);
      for (int l = 0; l < lane_count; l++) begin
        expect_top(TREG_LOG_COUNT + 16'(l), 32'd0);
        expect_lane(l, LREG_CTRL, 64'd0);
        expect_lane(l, LREG_WORDS, 64'd0);
        expect_lane(l, LREG_FAIL_WORDS, 64'd0);
        expect_lane(l, LREG_EDC_FAIL_WORDS, 64'd0);
        expect_lane(l, LREG_STATUS, status_of(0, 0));
        expect_lane(l, LREG_FIRST_INFO, 64'd0);
      end
      send_queued();

      // a new test runs clean
      lane_write(8'hFF, LREG_SEED, 64'(CASE_SEED));
      set_all_lanes(PAT_PRBS31, 1, 1, 1, 1);
      late_from_now();
      t       = default_test();
      t.count = 64;
      t.addr  = 24'h080000;
      run_test(t);
    endtask

    // ---------------------------------------------------------------- RX reset
    // Tokens pile up while the lane is disarmed, so OVERFLOW is not judged. The
    // reset acts after its synchronizer, so up to three more words can be compared.
    function automatic void expect_rx_reset_lane(input int lane, input int sent_before);
      expect_lane(lane, LREG_STATUS, 64'h1, 64'h1_006D);
      expect_lane(lane, LREG_FAIL_WORDS, 64'd0);
      expect_lane(lane, LREG_EDC_FAIL_WORDS, 64'd0);
      expect_lane(lane, LREG_WORDS, 64'(sent_before + 3), '1, RULE_AT_MOST);
      expect_log(lane);
    endfunction

    task automatic rx_reset_burst(input test_t t, input int lanes [3]);
      int sent [3];
      int lengths [3] = '{1, 3, 10};
      start_test(t);
      while (ca_taken < (t.op == 2'd2 ? t.count : 0) + 40) @(posedge vif.clk_core);
      foreach (lanes[i]) begin
        sent[i] = words_sent[lanes[i]];
        rx_reset_pulse(lanes[i], lengths[i]);
        #(7.0 * i + 3.0);
      end
      wait_test_end();
      for (int l = 0; l < lane_count; l++) begin
        bit hit;
        hit = 0;
        foreach (lanes[i]) if (lanes[i] == l) begin
          expect_rx_reset_lane(l, sent[i]);
          hit = 1;
        end
        if (!hit) begin
          expect_results(l, t);
          expect_log(l);
        end
      end
      send_queued();
    endtask

    task automatic run_rx_reset();
      test_t  t;
      longint release_cycle;
      real    first_read;
      phy_start_ns[6] = 40.0;
      phy_start_ns[7] = 70.0;
      power_up();
      load_vectors(48, 0);

      // PRBS31 burst
      set_all_lanes(PAT_PRBS31, 1, 1, 2, 1);
      t       = default_test();
      t.count = 120;
      t.addr  = 24'h090000;
      rx_reset_burst(t, '{2, 4, 6});

      // vector burst
      set_all_lanes(PAT_VECTOR, 0, 1, 0, 1);
      t       = default_test();
      t.op    = 2'd0;
      t.count = 48;
      t.addr  = 24'h0A0000;
      rx_reset_burst(t, '{1, 3, 5});

      // the first word after a reset comes on the 8th edge after release
      set_all_lanes(PAT_PRBS31, 0, 1, 0, 1);
      send_queued();
      t       = default_test();
      t.op    = 2'd0;
      t.count = 48;
      t.addr  = 24'h0B0000;
      @(posedge vif.rx_clk[2]);
      #0.3;
      vif.rx_rst_n[2] = 1'b0;
      repeat (20) @(posedge vif.clk_core);
      start_test(t);
      while (ca_taken < 1) @(posedge vif.clk_core);
      first_read = ($floor((ca_last_take - ca_slot_start) / ca_slot_ns) + 1.0) * ca_slot_ns + ca_slot_start +
                   read_latency_ns[2];
      while ($realtime < first_read - 9.0) @(posedge vif.rx_clk[2]);
      release_cycle = rx_cycle[2];
      hold_until[2] = release_cycle + 9;
      #0.3;
      vif.rx_rst_n[2] = 1'b1;
      wait_test_end();
      hold_until[2] = 0;
      if (entries[2].size() == 0 || entries[2][0].cycle != release_cycle + 9) begin
        fail("bench: lane 2's first word was not sent on the 8th edge after the reset");
      end
      for (int l = 0; l < lane_count; l++) begin
        if (l == 2) begin
          lane_result_t r;
          r = lane_expect(2);
          expect_lane(2, LREG_WORDS, 64'(r.words));
          expect_lane(2, LREG_STATUS, status_of(0, 1), 64'h3_00FE);
        end else begin
          expect_results(l, t);
        end
        expect_log(l);
      end
      send_queued();
    endtask

    // ---------------------------------------------------------------- TX reset
    // A TX reset loses the words in the TX FIFO while their WRITEs still go
    // out, so the rest of that test is invalid on the lane and its pairing
    // is not judged. The next test's start token must pair every lane again.
    task automatic run_tx_reset();
      test_t t;
      int    lanes [3]   = '{1, 3, 6};
      int    lengths [3] = '{1, 3, 10};
      int    paired_before [LANES];
      power_up();
      set_all_lanes(PAT_PRBS31, 0, 1, 0, 1);
      t       = default_test();
      t.op    = 2'd1;
      t.count = 300;
      t.addr  = 24'h0C0000;
      start_test(t);
      while (ca_taken < 60) @(posedge vif.clk_core);
      foreach (lanes[i]) begin
        late_check[lanes[i]] = 0;
        pair_check[lanes[i]] = 0;
        tx_reset_pulse(lanes[i], lengths[i]);
        #(11.0 * i + 5.0);
      end
      wait_test_end();
      if (ca_taken != t.count) fail($sformatf("%0d commands taken, expected %0d", ca_taken, t.count));
      foreach (lanes[i]) begin
        expect_lane(lanes[i], LREG_STATUS, 64'h2, 64'h2);
        if (flush_due[lanes[i]]) fail($sformatf("lane %0d: no tx_flush after its TX reset", lanes[i]));
      end
      for (int l = 0; l < lane_count; l++) begin
        bit hit;
        hit = 0;
        foreach (lanes[i]) if (lanes[i] == l) hit = 1;
        if (!hit) begin
          expect_lane(l, LREG_STATUS, status_of(0, 1));
          check_write_count(l);
        end
      end
      send_queued();

      // the next test flushes and pairs every word and WRITE on every lane
      for (int l = 0; l < lane_count; l++) begin
        pair_check[l]    = 1;
        paired_before[l] = paired[l];
      end
      late_from_now();
      t       = default_test();
      t.count = 64;
      t.addr  = 24'h0D0000;
      run_test(t, 1);
      for (int l = 0; l < lane_count; l++) begin
        if (paired[l] - paired_before[l] != t.count || staged_count[l] != 0) begin
          fail($sformatf("lane %0d: %0d WRITEs paired and %0d words left staged after a clean test of %0d",
                         l, paired[l] - paired_before[l], staged_count[l], t.count));
        end
      end
    endtask

    // ---------------------------------------------------------------- reset lengths
    task automatic run_reset_sweep();
      test_t       t;
      logic [63:0] head;
      power_up();
      set_all_lanes(PAT_PRBS31, 1, 1, 3, 1);
      for (int l = 0; l < lane_count; l++) late_check[l] = 0;

      // RX resets of 1 to 4 cycles on lanes 0 to 3, TX resets on lanes 4 to 7
      t       = default_test();
      t.count = 100;
      t.addr  = 24'h0E0000;
      start_test(t);
      while (ca_taken < 120) @(posedge vif.clk_core);
      fork
        for (int i = 0; i < 4; i++) begin
          rx_reset_pulse(i, i + 1);
          #(3.3 * i);
        end
        for (int i = 0; i < 4; i++) begin
          tx_reset_pulse(4 + i, i + 1);
          #(2.9 * i);
        end
      join
      wait_test_end();
      for (int l = 0; l < 4; l++) begin
        expect_lane(l, LREG_STATUS, 64'h1, 64'h1_006D);
        expect_lane(l, LREG_FAIL_WORDS, 64'd0);
      end
      for (int l = 4; l < lane_count; l++) expect_lane(l, LREG_STATUS, 64'h2, 64'h2);
      send_queued();

      // lanes 4 to 7 may have read words that were lost with their TX reset
      clear_logs();
      late_from_now();
      t       = default_test();
      t.count = 32;
      t.addr  = 24'h0E1000;
      run_test(t);

      // core resets of 1 to 4 cycles, each with a read waiting for the first ready cycle
      for (int n = 1; n <= 4; n++) begin
        logic [31:0] imm;
        top_write(TREG_TEST_COUNT, 32'h1234);
        responses_due = 1;
        core_reset_pulse(n, header_of(OP_TOP_READ, 8'd0, TREG_TEST_COUNT, 32'd0));
        take_held_word(64);
        link_check = 1;
        ca_check   = 1;
        next_response(head);
        repeat (2) @(posedge vif.clk_core);
        responses_due = 0;
        if (head !== header_of(OP_TOP_READ, 8'd0, TREG_TEST_COUNT, 32'd0)) begin
          fail($sformatf("TOP_READ after a %0d-cycle core reset gave %h", n, head));
        end
        repeat (3 * n) @(posedge vif.clk_core);
      end

      lane_write(8'hFF, LREG_SEED, 64'(CASE_SEED));
      set_all_lanes(PAT_PRBS15, 0, 1, 1, 1);
      t       = default_test();
      t.count = 32;
      t.addr  = 24'h0E2000;
      run_test(t);
    endtask

    // ---------------------------------------------------------------- sweep
    task automatic run_sweep();
      test_t       t;
      logic [31:0] status;
      logic [63:0] value;
      logic [7:0]  refused;
      logic [31:0] imm;
      logic [63:0] data [$];
      int          waited;
      realtime     last_read_ns;
      power_up();
      set_all_lanes(PAT_PRBS15, 0, 0, 0, 0);
      t         = default_test();
      t.op      = 2'd0;
      t.count   = 24;
      t.log     = 0;
      t.stop_en = 8'hFF;
      t.lanes   = 8'h77;
      t.addr    = 24'h0F0000;
      program_test(t);
      expect_commands(t);
      ca_looping = 1;
      prepare_channels(t);
      eye_en[5]   = 1;
      eye_dly[5]  = 6'd2;
      eye_vref[5] = 6'd1;
      top_write(TREG_SWEEP, {15'd0, 1'b0, 2'd0, 6'd1, 2'd0, 6'd3});
      top_write(TREG_SWEEP_DRAIN, 32'd60);
      command(CMD_SWEEP);

      // refused while the sweep runs
      top_read(TREG_STATUS, status);
      if (status[2] !== 1'b1) fail($sformatf("SWEEPING not set, STATUS %h", status));
      lane_write(8'h01, LREG_MASK, 64'd0, 8'd1);
      lane_read(0, LREG_CTRL, value, 8'd1);
      command(CMD_START, 8'd1);

      // an RX reset in each run of point (3, 0) leaves it invalid after three retries
      while (!(vif.phy_dly[6] == 6'd3 && vif.phy_vref[6] == 6'd0)) @(posedge vif.clk_core);
      for (int r = 0; r < 4; r++) begin
        int sent_then;
        sent_then = words_sent[6];
        while (words_sent[6] < sent_then + 3) @(posedge vif.clk_core);
        rx_reset_pulse(6, 2);
        while (words_sent[6] < sent_then + t.count) @(posedge vif.clk_core);
      end

      // an RX reset inside point (1, 1) makes that point run again
      while (!(vif.phy_dly[2] == 6'd1 && vif.phy_vref[2] == 6'd1)) @(posedge vif.clk_core);
      begin
        int sent_then;
        sent_then = words_sent[2];
        while (words_sent[2] < sent_then + 3) @(posedge vif.clk_core);
      end
      rx_reset_pulse(2, 3);

      // The last point drains for 520 cycles, which takes the drain count
      // past bit 8, and SWEEP_DONE must not come before they have passed.
      while (!(vif.phy_dly[0] == 6'd3 && vif.phy_vref[0] == 6'd1)) @(posedge vif.clk_core);
      top_write(TREG_SWEEP_DRAIN, 32'd520);
      while (ca_taken < 12 * t.count) @(posedge vif.clk_core);
      last_read_ns = $realtime;

      waited = 0;
      do begin
        repeat (50) @(posedge vif.clk_core);
        waited += 60;
        top_read(TREG_STATUS, status);
      end while (status[3] !== 1'b1 && waited < 30000);
      if (status[3] !== 1'b1) fail("sweep did not finish");
      if ($realtime - last_read_ns < 510.0 * core_period)
        fail($sformatf("SWEEP_DONE %0.1f ns after the last READ, within the drain of 520 cycles",
                       $realtime - last_read_ns));
      drain();

      if (ca_taken != 12 * t.count) fail($sformatf("sweep issued %0d commands, expected %0d", ca_taken, 12 * t.count));
      if (eye_hits[5] == 0) fail("bench: the failing point of lane 5 was never read");
      top_check(TREG_SWEEP_INVALID, 32'd1);

      // lanes outside LANE_EN get rows of 0 and keep their PHY codes
      for (int l = 0; l < lane_count; l++) begin
        for (int v = 0; v < 2; v++) begin
          logic [63:0] want;
          want = (l == 5 && v == 1) ? 64'b1011 : (v == 0) ? 64'b0111 : 64'b1111;
          if (!t.lanes[l]) want = '0;
          expect_map(l / 4, (l % 4) * 64 + v, want);
        end
      end
      send_queued();
      for (int l = 0; l < lane_count; l++) begin
        if (t.lanes[l] && (vif.phy_dly[l] !== 6'd3 || vif.phy_vref[l] !== 6'd1)) begin
          fail($sformatf("lane %0d PHY pins not at the last point", l));
        end
        if (!t.lanes[l] && (vif.phy_dly[l] !== 6'd0 || vif.phy_vref[l] !== 6'd0)) begin
          fail($sformatf("lane %0d outside LANE_EN has PHY pins %0d/%0d", l, vif.phy_dly[l], vif.phy_vref[l]));
        end
      end
      ca_looping = 0;
    endtask

    // ---------------------------------------------------------------- write then read
    task automatic run_write_read();
      test_t t;
      power_up();
      ca_stall_en = 1;

      // short write and read latencies
      set_all_lanes(PAT_PRBS31, 1, 1, 1, 1);
      for (int l = 0; l < lane_count; l++) begin
        read_latency_ns[l]  = 12.0;
        write_latency_ns[l] = 16.0;
      end
      t            = default_test();
      t.count      = 96;
      t.write_lead = 4;
      t.addr       = 24'h100000;
      run_test(t);

      // long latencies, vector data
      load_vectors(64, 0);
      set_all_lanes(PAT_VECTOR, 1, 1, 3, 1);
      for (int l = 0; l < lane_count; l++) begin
        read_latency_ns[l]  = 20.0;
        write_latency_ns[l] = 30.0;
      end
      t            = default_test();
      t.count      = 64;
      t.write_lead = 16;
      t.read_delay = 22;
      t.addr       = 24'h110000;
      run_test(t);
      $display("CA slice withdrew ca_ready %0d times", ca_stalls);
      if (ca_stalls == 0) fail("bench: ca_ready was never withdrawn");
      ca_stall_en = 0;
    endtask

    // ---------------------------------------------------------------- read latency
    // Latency that returns a word after_ns after its token is on bc_*. The
    // channel counts from the end of the READ's PHY slot, which comes half a
    // slot after the READ on average.
    function automatic real latency_after_token(input int read_delay, input real after_ns);
      return (read_delay + 6) * core_period + after_ns - 0.5 * ca_slot_ns;
    endfunction

    function automatic void set_read_latency(input real ns);
      for (int l = 0; l < lane_count; l++) read_latency_ns[l] = ns;
    endfunction

    // ---------------------------------------------------------------- loop drain
    // Words return 2 ns after their tokens, so a pass that starts before the
    // last token of the pass before has been sent and drained empties the
    // token queue ahead of them.
    task automatic run_loop_drain();
      test_t t;
      int    sweep_drain = 16;
      int    least;
      power_up();
      set_all_lanes(PAT_ALT, 0, 0, 0, 0);
      queue_lane_write(8'hFF, LREG_SEED, 64'd0);
      queue_top_write(TREG_SWEEP_DRAIN, 32'(sweep_drain));
      t            = default_test();
      t.op         = 2'd0;
      t.count      = 30;
      t.loop       = 1;
      t.log        = 0;
      t.read_delay = 40;
      t.addr       = 24'h120000;
      set_read_latency(latency_after_token(t.read_delay, 2.0));
      ca_take_ns.delete();
      start_test(t);
      while (ca_taken < 2 * t.count + t.count / 2) @(posedge vif.clk_core);
      command(CMD_STOP);
      wait_test_end();

      // last token, drain and the 24 cycles from the start token
      least = t.read_delay + 6 + sweep_drain + 24;
      for (int n = 1; n * t.count < ca_take_ns.size(); n++) begin
        int gap;
        gap = int'((ca_take_ns[n * t.count] - ca_take_ns[n * t.count - 1]) / core_period);
        $display("loop pass %0d: first command %0d cycles after the last READ of the pass before", n + 1, gap);
        if (gap < least) fail($sformatf("loop pass %0d started %0d cycles after the last READ, at least %0d expected",
                                        n + 1, gap, least));
      end
      check_clean(t, 3 * t.count);
      set_read_latency(12.0);
    endtask

    // ---------------------------------------------------------------- READ_DELAY during a test
    // READ_DELAY is written while some 25 tokens are in flight. The channel
    // takes up a higher latency before the register changes and a lower one
    // after, so that no word comes ahead of its token.
    task automatic run_read_delay_change();
      int    delays [4] = '{29, 31, 27, 33};
      test_t t;
      vec_t  raw [$];
      power_up();

      // distinct vector words for the accesses, which the case data's set
      // does not have
      prbs_words(31, CASE_SEED, 100, raw);
      foreach (raw[i]) queue_vec_write(1'b0, i, raw[i]);
      send_queued();
      set_all_lanes(PAT_VECTOR, 0, 0, 0, 0);
      foreach (delays[i]) begin
        int in_flight;
        t            = default_test();
        t.op         = 2'd0;
        t.count      = 100;
        t.read_delay = 30;
        t.addr       = 24'h130000 + 24'(i << 12);
        set_read_latency(latency_after_token(t.read_delay, 1.0));
        start_test(t);
        repeat (60) @(posedge vif.clk_core);
        in_flight = ca_taken - words_sent[0];
        if (delays[i] > t.read_delay) set_read_latency(latency_after_token(delays[i], 1.0));
        top_write(TREG_READ_DELAY, 32'(delays[i]));
        if (delays[i] < t.read_delay) set_read_latency(latency_after_token(delays[i], 1.0));
        $display("READ_DELAY %0d written with %0d reads of lane 0 in flight", delays[i], in_flight);
        if (in_flight < 8) fail($sformatf("bench: only %0d reads in flight when READ_DELAY was written", in_flight));
        wait_test_end();
        check_clean(t, t.count);
      end
      set_read_latency(12.0);
    endtask

    // ---------------------------------------------------------------- pattern change
    localparam logic [30:0] CHANGE_SEED = 31'h2468ACE;

    // coded words of a pattern from CHANGE_SEED, DBI off
    function automatic void seeded_words(input int pattern, input int count, ref word_t words [$]);
      vec_t raw [$];
      if (pattern == PAT_PRBS15 || pattern == PAT_PRBS31) begin
        prbs_words(pattern == PAT_PRBS15 ? 15 : 31, CHANGE_SEED, count, raw);
      end else begin
        for (int k = 0; k < count; k++) begin
          if (pattern == PAT_VECTOR) raw.push_back(vector_sram[0][k % 256]);
          else raw.push_back(pattern_words[1024 * pattern + k][VEC_BITS-1:0]);
        end
      end
      words.delete();
      foreach (raw[i]) words.push_back(code_word(raw[i], 0));
    endfunction

    // Ten accesses run under the first pattern. ca_ready is then held low
    // until nothing is in flight, CTRL.PATTERN changes on every lane, and the
    // remaining accesses must follow the new pattern at the word count since
    // the seed. A write test's tokens run ahead of its WRITEs, so the words
    // launched by then keep the first pattern.
    task automatic pattern_change(input int from, input int to, input logic [1:0] op, input addr_t addr);
      test_t t;
      word_t old_words [$];
      word_t new_words [$];
      int    launched [LANES];
      seeded_words(from, 40, old_words);
      seeded_words(to, 40, new_words);
      set_all_lanes(from, 0, 0, 0, 0);
      queue_lane_write(8'hFF, LREG_SEED, 64'(CHANGE_SEED));
      t       = default_test();
      t.op    = op;
      t.count = 40;
      t.log   = 0;
      t.addr  = addr;
      load_test(t);
      for (int l = 0; l < lane_count; l++) begin
        launched[l] = tx_words[l];
        for (int k = 0; k < t.count; k++) begin
          if (op == 2'd0) mem[l][access_addr(t, k)] = (k < 10) ? old_words[k] : new_words[k];
          else expect_wr[l][access_addr(t, k)] = (k < 10) ? old_words[k] : new_words[k];
        end
      end
      ca_take_limit = 10;
      start_loaded();
      while (ca_taken < 10) @(posedge vif.clk_core);
      for (int l = 0; l < lane_count; l++) while (reads_due[l] > 0) @(posedge vif.clk_core);
      repeat (40) @(posedge vif.clk_core);

      if (op == 2'd0) begin
        expect_lane(0, LREG_WORDS, 64'd10);
        send_queued();
      end else begin
        for (int l = 0; l < lane_count; l++) begin
          launched[l] = tx_words[l] - launched[l];
          for (int k = 10; k < launched[l]; k++) expect_wr[l][access_addr(t, k)] = old_words[k];
        end
        $display("lane 0: %0d words launched before the pattern change", launched[0]);
      end
      for (int l = 0; l < lane_count; l++) lane_cfg[l].pattern = to;
      lane_write(8'hFF, LREG_CTRL, ctrl_of(lane_cfg[0]));
      ca_take_limit = -1;
      wait_test_end();
      $display("pattern %0d to %0d, TEST_CTRL.OP %0d", from, to, op);
      check_clean(t, t.count);
    endtask

    task automatic run_pattern_change();
      power_up();
      load_vectors(40, 0);
      pattern_change(PAT_VECTOR, PAT_PRBS15, 2'd0, 24'h140000);
      pattern_change(PAT_CHECKER, PAT_PRBS15, 2'd0, 24'h141000);
      pattern_change(PAT_PRBS15, PAT_PRBS31, 2'd0, 24'h142000);
      pattern_change(PAT_VECTOR, PAT_PRBS15, 2'd1, 24'h143000);
    endtask

    // ---------------------------------------------------------------- TX_DROP
    // Lane 1 is in a TX reset of 180 clk_wd cycles, from about 20 cycles
    // before the start token. Write tokens wait for its tx_room while it is
    // in LANE_EN, so only a test that leaves it out drops write tokens.
    task automatic start_in_tx_reset();
      fork
        tx_reset_pulse(1, 180);
      join_none
      wait (vif.tx_rst_n[1] === 1'b0);
      repeat (20) @(posedge vif.clk_core);
      start_loaded();
    endtask

    task automatic run_tx_drop();
      test_t       t;
      logic [63:0] dropped;
      power_up();
      set_all_lanes(PAT_PRBS31, 0, 1, 0, 1);
      status_also[1] = 64'(1) << ST_TX_RESET;

      // reads, then writes and reads, with lane 1 in LANE_EN
      for (int op = 0; op <= 2; op += 2) begin
        t       = default_test();
        t.op    = 2'(op);
        t.count = 20;
        t.addr  = 24'h150000 + 24'(op << 12);
        load_test(t);
        start_in_tx_reset();
        wait_test_end();
        wait (vif.tx_rst_n[1] === 1'b1);
        repeat (40) @(posedge vif.clk_core);
        check_clean(t, (op == 2 ? 2 : 1) * t.count);
      end

      // writes with lane 1 outside LANE_EN
      t       = default_test();
      t.op    = 2'd1;
      t.count = 20;
      t.lanes = 8'hFD;
      t.addr  = 24'h152000;
      queue_lane_write(8'h02, LREG_STATUS, 64'hFF);
      load_test(t);
      start_in_tx_reset();
      wait_test_end();
      wait (vif.tx_rst_n[1] === 1'b1);
      repeat (40) @(posedge vif.clk_core);
      dropped = (64'(1) << ST_TX_DROP) | (64'(1) << ST_TX_RESET);
      expect_lane(1, LREG_STATUS, dropped, dropped);
      check_clean(t, t.count);
      status_also[1] = '0;
    endtask

    task automatic finish_run();
      repeat (20) @(posedge vif.clk_core);
      if (responses_due != 0 || response_words.size() != 0) fail("link left with words pending");
      $display("FIGURE errors %0d", errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    // A comma-separated list runs its tests one after the other.
    task automatic run(input string names);
      int first;
      settle_phases();
      load_cases();
      first = 0;
      while (first < names.len()) begin
        int last;
        last = first;
        while (last < names.len() && names[last] != ",") last++;
        run_one(names.substr(first, last - 1));
        first = last + 1;
      end
      finish_run();
    endtask

    task automatic run_one(input string name);
      $display("test %s", name);
      case (name)
        "workload":          run_workload();
        "patterns":          run_patterns();
        "registers":         run_registers();
        "stop":              run_stop();
        "edc":               run_edc();
        "core_reset":        run_core_reset();
        "rx_reset":          run_rx_reset();
        "tx_reset":          run_tx_reset();
        "reset_sweep":       run_reset_sweep();
        "sweep":             run_sweep();
        "write_read":        run_write_read();
        "loop_drain":        run_loop_drain();
        "read_delay_change": run_read_delay_change();
        "pattern_change":    run_pattern_change();
        "tx_drop":           run_tx_drop();
        "write_rate":        run_write_rate();
        "write_cross":       run_write_cross();
        default:             fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

endpackage
