// Self-checking testbench of kivu_doa against the reference model's cases
//
// In our own Verilator runs the random start state comes from building with
// --x-initial unique and running with +verilator+seed+N +verilator+rand+reset+2.
// Every bench variable is therefore given a value before it is read.
module kivu_doa_tb;

  `include "cases.svh"

  localparam int BEATS = 32;
  localparam int ELEMENTS = 128;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDR_PORT_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_CTRL = 16'h0100;
  localparam logic [15:0] ADDR_THRESH = 16'h0104;
  localparam logic [15:0] ADDR_STATUS = 16'h0108;
  localparam logic [15:0] ADDR_DET_COUNT = 16'h010C;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0110;
  localparam logic [15:0] ADDR_NEWTON_MAX = 16'h0114;
  localparam logic [15:0] ADDR_DET_CYCLES = 16'h0118;
  localparam logic [15:0] ADDR_POS = 16'h0200;

  localparam logic [15:0] VERSION = 16'h0002;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0300;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0307;

  // bench limits, in cfg_clk cycles unless named otherwise
  localparam int ACK_TIMEOUT = 400;
  localparam int READY_POLLS = 100;
  localparam int SETTLE_CFG_CYCLES = 40;
  localparam int RESULT_TIMEOUT_CYCLES = 200000;

  // clocks
  real core_period = 0.694444;
  real cfg_period = 4.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // cfg_clk starts at an odd offset, so its edges wander against core_clk
  initial begin
    #1.113;
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // design under test
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [127:0] det_in_data = '0;
  logic det_in_valid = 1'b0;
  logic det_in_first = 1'b0;
  logic [1:0] det_in_tag = '0;
  logic [127:0] det_out_data;
  logic det_out_valid;
  logic det_out_first;
  logic [1:0] det_out_tag;
  logic [63:0] res_in_data = '0;
  logic res_in_valid = 1'b0;
  logic [3:0] res_in_tag = '0;
  logic [63:0] res_out_data;
  logic res_out_valid;
  logic [3:0] res_out_tag;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kivu_doa dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .det_in_data(det_in_data),
    .det_in_valid(det_in_valid),
    .det_in_first(det_in_first),
    .det_in_tag(det_in_tag),
    .det_out_data(det_out_data),
    .det_out_valid(det_out_valid),
    .det_out_first(det_out_first),
    .det_out_tag(det_out_tag),
    .res_in_data(res_in_data),
    .res_in_valid(res_in_valid),
    .res_in_tag(res_in_tag),
    .res_out_data(res_out_data),
    .res_out_valid(res_out_valid),
    .res_out_tag(res_out_tag),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // cases from the model
  logic [127:0] sample_mem [CASE_COUNT * BEATS];
  logic [67:0] expected_mem [CASE_COUNT * CASE_WORDS];
  logic [127:0] case_mem [CASE_COUNT];
  logic [7:0] position_mem [CASE_TABLES * ELEMENTS];

  initial begin
    $readmemh("tests/cases/samples.hex", sample_mem);
    $readmemh("tests/cases/expected.hex", expected_mem);
    $readmemh("tests/cases/cases.hex", case_mem);
    $readmemh("tests/cases/positions.hex", position_mem, 0, ELEMENTS - 1);
    if (CASE_TABLES > 1)
      $readmemh("tests/cases/case_positions.hex", position_mem, ELEMENTS, CASE_TABLES * ELEMENTS - 1);
  end

  function automatic logic [31:0] case_thresh(input int number);
    return case_mem[number][31:0];
  endfunction

  function automatic logic [1:0] case_limit(input int number);
    return case_mem[number][33:32];
  endfunction

  function automatic int case_words(input int number);
    return int'(case_mem[number][47:40]);
  endfunction

  function automatic int case_newton(input int number);
    return int'(case_mem[number][63:48]);
  endfunction

  function automatic int case_cycles(input int number);
    return int'(case_mem[number][95:64]);
  endfunction

  function automatic int case_table(input int number);
    return int'(case_mem[number][103:96]);
  endfunction

  // core cycle count and reset state, as seen at each core_clk edge
  longint core_cycle = 0;
  int core_low = 0;
  int core_high = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_rst_n === 1'b1) begin
      core_high <= core_high + 1;
      core_low <= 0;
    end else begin
      core_low <= core_low + 1;
      core_high <= 0;
    end
  end

  // failures
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (at %0t, core cycle %0d)", message, $realtime, core_cycle);
    $error("%s", message);
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  // detection bus driver
  typedef struct packed {
    logic [127:0] data;
    logic first;
    logic [1:0] tag;
    logic [7:0] gap;
  } beat_t;

  beat_t beat_queue [$];
  int gap_left = 0;
  longint beats_driven = 0;

  always @(negedge core_clk) begin
    beat_t beat;
    if (gap_left == 0 && beat_queue.size() != 0) begin
      beat = beat_queue.pop_front();
      det_in_valid <= 1'b1;
      det_in_first <= beat.first;
      det_in_tag <= beat.tag;
      det_in_data <= beat.data;
      gap_left = int'(beat.gap);
      beats_driven++;
    end else begin
      if (gap_left != 0) gap_left--;
      det_in_valid <= 1'b0;
      det_in_first <= 1'b0;
      det_in_tag <= 2'(random_word());
      det_in_data <= {random_word(), random_word(), random_word(), random_word()};
    end
  end

  // beats first..first+count-1 of a case; gap -1 gives random gaps of 0 to 3 cycles
  task automatic queue_beats(input int number, input int tag, input int first, input int count, input int gap);
    beat_t beat;
    for (int b = first; b < first + count; b++) begin
      beat.data = sample_mem[number * BEATS + b];
      beat.first = (b == 0);
      beat.tag = 2'(tag);
      beat.gap = (gap < 0) ? 8'($urandom_range(3)) : 8'(gap);
      beat_queue.push_back(beat);
    end
  endtask

  task automatic queue_detection(input int number, input int tag, input int gap = 0);
    queue_beats(number, tag, 0, BEATS, gap);
  endtask

  task automatic wait_sent();
    while (beat_queue.size() != 0 || gap_left != 0) @(posedge core_clk);
    repeat (2) @(posedge core_clk);
  endtask

  // result chain driver: a share of the slots comes occupied from copies further west
  int slot_percent = 0;
  logic [1:0] own_copy = 2'd0;

  always @(negedge core_clk) begin
    logic [3:0] tag;
    res_in_data <= {random_word(), random_word()};
    tag = 4'(random_word());
    if ($urandom_range(99) < slot_percent) begin
      if (tag[1:0] == own_copy) tag[1:0] = tag[1:0] + 2'd1;
      res_in_valid <= 1'b1;
    end else begin
      res_in_valid <= 1'b0;
    end
    res_in_tag <= tag;
  end

  // expected result words, tag in bits 67:64
  logic [67:0] expect_words [$];
  int rx_sequence = 0;
  longint last_word_cycles [$];
  int words_received = 0;

  task automatic expect_case(input int number, input int copy);
    logic [67:0] word;
    for (int n = 0; n < case_words(number); n++) begin
      word = expected_mem[number * CASE_WORDS + n];
      word[65:64] = 2'(copy);
      expect_words.push_back(word);
    end
  endtask

  task automatic send_case(input int number, input int gap = 0);
    expect_case(number, own_copy);
    queue_detection(number, own_copy, gap);
  endtask

  function automatic void take_word(input logic [67:0] word);
    logic [67:0] expected;
    words_received++;
    if (expect_words.size() == 0) begin
      fail($sformatf("unexpected result word %h", word));
      return;
    end
    expected = expect_words.pop_front();
    if (!expected[66]) expected[15:0] = 16'(rx_sequence);
    if (word !== expected) fail($sformatf("result word %h, expected %h", word, expected));
    if (!expected[66]) rx_sequence++;
    if (word[67]) last_word_cycles.push_back(core_cycle);
  endfunction

  task automatic wait_results(input int limit = RESULT_TIMEOUT_CYCLES);
    int count = 0;
    while (expect_words.size() != 0) begin
      @(posedge core_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%0d result words missing", expect_words.size()));
        return;
      end
    end
    repeat (4) @(posedge core_clk);
  endtask

  // east-side checks
  typedef struct packed {
    logic [127:0] data;
    logic valid;
    logic first;
    logic [1:0] tag;
  } det_bus_t;

  typedef struct packed {
    logic [63:0] data;
    logic valid;
    logic [3:0] tag;
  } res_bus_t;

  det_bus_t det_history [3];
  res_bus_t res_history [3];

  typedef struct packed {
    logic [127:0] data;
    longint cycle;
  } probe_t;

  probe_t det_probes [$];
  probe_t res_probes [$];
  int det_latency = 0;
  int res_latency = 0;
  int beats_in_cfg_reset = 0;

  // An output seen at edge t was captured from the input sampled at edge t-2.
  always @(posedge core_clk) begin
    probe_t probe;
    det_history[2] = det_history[1];
    det_history[1] = det_history[0];
    det_history[0] = '{det_in_data, det_in_valid, det_in_first, det_in_tag};
    res_history[2] = res_history[1];
    res_history[1] = res_history[0];
    res_history[0] = '{res_in_data, res_in_valid, res_in_tag};
    if (det_in_valid === 1'b1 && cfg_rst_n === 1'b0) beats_in_cfg_reset++;

    // Outputs are low from the third edge after core_rst_n falls until the third after it rises.
    if (core_low >= 3 || (core_high >= 1 && core_high <= 2)) begin
      if (det_out_valid !== 1'b0) fail("det_out_valid high in core reset");
      if (res_out_valid !== 1'b0) fail("res_out_valid high in core reset");
    end
    if (core_low >= 3) begin
      expect_words.delete();
      rx_sequence = 0;
      det_probes.delete();
      res_probes.delete();
    end

    if (core_high >= 6) begin
      // detection bus passes unchanged
      if ({det_out_valid, det_out_first, det_out_tag, det_out_data}
          !== {det_history[2].valid, det_history[2].first, det_history[2].tag, det_history[2].data})
        fail($sformatf("det_out %b/%b/%0d/%h, sent %b/%b/%0d/%h",
                       det_out_valid, det_out_first, det_out_tag, det_out_data, det_history[2].valid,
                       det_history[2].first, det_history[2].tag, det_history[2].data));

      // occupied slots pass, free slots may take our words
      if (res_history[2].valid) begin
        if ({res_out_valid, res_out_tag, res_out_data} !== {1'b1, res_history[2].tag, res_history[2].data})
          fail($sformatf("occupied slot %0h/%h came out as %b/%0h/%h", res_history[2].tag,
                         res_history[2].data, res_out_valid, res_out_tag, res_out_data));
      end else if (res_out_valid === 1'b1) begin
        take_word({res_out_tag, res_out_data});
      end else if (res_out_valid !== 1'b0) begin
        fail("res_out_valid unknown");
      end

      // latency probes on first beats and occupied slots
      if (det_history[0].valid && det_history[0].first) det_probes.push_back('{det_history[0].data, core_cycle});
      if (res_history[0].valid) res_probes.push_back('{{64'd0, res_history[0].data}, core_cycle});
      if (det_out_valid === 1'b1 && det_out_first === 1'b1 && det_probes.size() != 0
          && det_probes[0].data == det_out_data) begin
        probe = det_probes.pop_front();
        if (int'(core_cycle - probe.cycle) > det_latency) det_latency = int'(core_cycle - probe.cycle);
      end
      if (res_out_valid === 1'b1 && res_probes.size() != 0 && res_probes[0].data[63:0] == res_out_data) begin
        probe = res_probes.pop_front();
        if (int'(core_cycle - probe.cycle) > res_latency) res_latency = int'(core_cycle - probe.cycle);
      end
      while (det_probes.size() != 0 && core_cycle - det_probes[0].cycle > 8) void'(det_probes.pop_front());
      while (res_probes.size() != 0 && core_cycle - res_probes[0].cycle > 8) void'(res_probes.pop_front());
    end
  end

  // register port master, shared first come first served by the main process and the traffic
  int ticket_next = 0;
  int ticket_served = 0;
  bit port_locked = 1'b0;

  task automatic port_take();
    int ticket;
    ticket = ticket_next;
    ticket_next++;
    while (ticket != ticket_served) @(negedge cfg_clk);
    port_locked = 1'b1;
  endtask

  function automatic void port_give();
    port_locked = 1'b0;
    ticket_served++;
  endfunction

  // The master drops its request when cfg_rst_n falls, as one in the same reset domain would.
  // With now set, the caller already holds the port and the request rises at the current negedge.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit aborted,
                        input bit now = 1'b0);
    int count;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    // A process that takes the port during a cfg reset gives it up at once, because the
    // holder of the next ticket may be the one that ends the reset.
    if (!now) begin
      while (cfg_rst_n !== 1'b1) @(negedge cfg_clk);
      port_take();
      @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        aborted = 1'b1;
        port_give();
        return;
      end
    end
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;

    count = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (cfg_ack === 1'b1) break;
      count++;
      if (count > ACK_TIMEOUT) begin
        fail($sformatf("no acknowledge for address %h", address));
        break;
      end
    end
    if (!aborted) begin
      read_data = cfg_rdata;
      error = cfg_err;
    end

    @(negedge cfg_clk);
    cfg_req <= 1'b0;
    cfg_we <= 1'(random_word());
    cfg_addr <= 16'(random_word());
    cfg_wdata <= random_word();
    count = 0;
    while (!aborted) begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (cfg_ack === 1'b0) break;
      count++;
      if (count > ACK_TIMEOUT) begin
        fail($sformatf("acknowledge stuck high for address %h", address));
        break;
      end
    end
    port_give();
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    access(1'b1, address, data, read_data, error, aborted);
    if (aborted || error) fail($sformatf("write %h to %h refused", data, address));
    if (read_data !== '0) fail($sformatf("write to %h returned %h", address, read_data));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    access(1'b0, address, '0, data, error, aborted);
    if (aborted || error) fail($sformatf("read of %h refused", address));
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic reg_refused(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    access(write, address, data, read_data, error, aborted);
    if (aborted || !error) fail($sformatf("%s of %h not refused", write ? "write" : "read", address));
    if (read_data !== '0) fail($sformatf("refused access to %h returned %h", address, read_data));
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    bit error;
    bit aborted;
    for (int poll = 0; poll < READY_POLLS; poll++) begin
      access(1'b0, ADDR_PORT_STATUS, '0, data, error, aborted);
      if (!aborted && !error && data[0]) return;
    end
    fail("PORT_STATUS never shows the core ready");
  endtask

  // solver state as the bench has written it
  logic [31:0] ctrl_shadow = CTRL_RESET;
  logic [31:0] thresh_shadow = '0;
  int lanes = 0;

  task automatic set_ctrl(input int copy, input bit enable, input logic [1:0] limit);
    ctrl_shadow = {22'd0, limit, 5'd0, enable, 2'(copy)};
    reg_write(ADDR_CTRL, ctrl_shadow);
    own_copy = 2'(copy);
  endtask

  task automatic set_thresh(input logic [31:0] value);
    thresh_shadow = value;
    reg_write(ADDR_THRESH, value);
  endtask

  // buffer empty and solver idle, so that THRESH and the limit apply to the next detection
  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 20000; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[4:0] == 5'd0) return;
    end
    fail("solver never idle");
  endtask

  // position table in the core, -1 once a core reset has cleared it
  int positions_loaded = -1;

  task automatic write_positions(input int number = 0);
    for (int e = 0; e < ELEMENTS; e++)
      reg_write(ADDR_POS + 16'(4 * e), {24'd0, position_mem[number * ELEMENTS + e]});
    positions_loaded = number;
  endtask

  task automatic check_positions(input int number);
    for (int e = 0; e < ELEMENTS; e++)
      reg_check(ADDR_POS + 16'(4 * e), {24'd0, position_mem[number * ELEMENTS + e]},
                $sformatf("POS[%0d] of table %0d", e, number));
  endtask

  // POS writes are refused while STATUS.busy is set, so a new table waits for the solver as well
  task automatic apply_settings(input int number);
    if (case_thresh(number) == thresh_shadow && case_limit(number) == ctrl_shadow[9:8]
        && case_table(number) == positions_loaded) return;
    wait_idle();
    if (case_table(number) != positions_loaded) begin
      write_positions(case_table(number));
      check_positions(case_table(number));
    end
    set_thresh(case_thresh(number));
    set_ctrl(own_copy, 1'b1, case_limit(number));
  endtask

  // DROP_COUNT clears on its read, so the bench adds up what its reads returned
  // since the last core reset and compares the sum with the drops it caused.
  int drops_read = 0;

  task automatic drop_total(output logic [31:0] total);
    logic [31:0] data;
    reg_read(ADDR_DROP_COUNT, data);
    drops_read += int'(data);
    total = 32'(drops_read);
  endtask

  // resets, asserted and held for the minimum lengths
  int core_epoch = 0;
  int cfg_epoch = 0;
  realtime core_settle = 0;
  realtime cfg_settle = 0;

  task automatic hold_low(input int core_cycles, input int cfg_cycles);
    realtime start;
    realtime length;
    start = $realtime;
    length = (core_cycles * core_period > cfg_cycles * cfg_period) ? core_cycles * core_period : cfg_cycles * cfg_period;
    fork
      repeat (core_cycles) @(posedge core_clk);
      repeat (cfg_cycles) @(posedge cfg_clk);
    join
    while ($realtime - start < length) @(core_clk);
  endtask

  task automatic core_reset_assert();
    core_rst_n <= 1'b0;
    core_epoch++;
    drops_read = 0;
    positions_loaded = -1;
    ctrl_shadow = CTRL_RESET;
    thresh_shadow = '0;
  endtask

  task automatic core_reset_release();
    core_rst_n <= 1'b1;
    core_epoch++;
    core_settle = $realtime + SETTLE_CFG_CYCLES * cfg_period;
  endtask

  task automatic cfg_reset_assert();
    cfg_rst_n <= 1'b0;
    cfg_epoch++;
  endtask

  task automatic cfg_reset_release();
    cfg_rst_n <= 1'b1;
    cfg_epoch++;
    cfg_settle = $realtime + SETTLE_CFG_CYCLES * cfg_period;
  endtask

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_reset_assert();
    hold_low(32, 4);
    @(negedge core_clk);
    core_reset_release();
  endtask

  task automatic pulse_cfg_reset();
    @(negedge cfg_clk);
    cfg_reset_assert();
    hold_low(8, 4);
    @(negedge cfg_clk);
    cfg_reset_release();
  endtask

  // The bench holds the port across the release and reads SCRATCH in the first cycle after it,
  // before the register traffic can write it again.
  task automatic pulse_cfg_reset_and_read(output logic [31:0] data);
    bit error;
    bit aborted;
    @(negedge cfg_clk);
    cfg_reset_assert();
    hold_low(8, 4);
    port_take();
    @(negedge cfg_clk);
    cfg_reset_release();
    @(negedge cfg_clk);
    access(1'b0, ADDR_SCRATCH, '0, data, error, aborted, 1'b1);
    if (error || aborted) fail("SCRATCH read after a cfg reset refused");
  endtask

  task automatic pulse_both_resets();
    @(negedge core_clk);
    core_reset_assert();
    cfg_reset_assert();
    hold_low(32, 4);
    @(negedge core_clk);
    core_reset_release();
    cfg_reset_release();
  endtask

  // register traffic alongside detections, tolerant only around resets
  bit traffic_on = 1'b0;
  bit traffic_done = 1'b1;
  int traffic_accesses = 0;

  function automatic bit calm(input int core_start, input int cfg_start, input realtime start);
    return core_start == core_epoch && cfg_start == cfg_epoch && start >= core_settle && start >= cfg_settle;
  endfunction

  task automatic traffic();
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit aborted;
    int core_start;
    int cfg_start;
    realtime start;
    logic [15:0] address;
    logic [31:0] value_before;
    logic [31:0] value_after;
    traffic_done = 1'b0;
    while (traffic_on) begin
      // scratch write and read back
      value = random_word();
      cfg_start = cfg_epoch;
      access(1'b1, ADDR_SCRATCH, value, data, error, aborted);
      if (!aborted && error) fail("SCRATCH write refused");
      if (!aborted && data !== '0) fail($sformatf("SCRATCH write returned %h", data));
      access(1'b0, ADDR_SCRATCH, '0, data, error, aborted);
      if (!aborted && error) fail("SCRATCH read refused");
      if (!aborted && cfg_start == cfg_epoch && data !== value) fail($sformatf("SCRATCH reads %h, wrote %h", data, value));
      traffic_accesses += 2;

      // a core register
      // the main process may write it meanwhile, so either shadow value will do
      address = ($urandom_range(1) == 0) ? ADDR_CTRL : ADDR_THRESH;
      value_before = (address == ADDR_CTRL) ? ctrl_shadow : thresh_shadow;
      core_start = core_epoch;
      cfg_start = cfg_epoch;
      start = $realtime;
      access(1'b0, address, '0, data, error, aborted);
      value_after = (address == ADDR_CTRL) ? ctrl_shadow : thresh_shadow;
      traffic_accesses++;
      if (aborted) continue;
      if (calm(core_start, cfg_start, start)) begin
        if (error) fail($sformatf("read of %h refused", address));
        else if (data !== value_before && data !== value_after)
          fail($sformatf("register %h reads %h, expected %h", address, data, value_after));
      end else if (error && data !== '0) begin
        fail($sformatf("refused read of %h returned %h", address, data));
      end
    end
    traffic_done = 1'b1;
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (!traffic_done) @(negedge cfg_clk);
    if (traffic_accesses == 0) fail("no register traffic");
  endtask

  // counters and status
  task automatic check_counts(input int finished, input int dropped);
    logic [31:0] total;
    reg_check(ADDR_DET_COUNT, finished, "DET_COUNT");
    drop_total(total);
    if (total !== 32'(dropped)) fail($sformatf("DROP_COUNT reads add up to %0d, expected %0d", total, dropped));
  endtask

  logic [31:0] newton_read = '0;

  task automatic check_detection_cycles(input int number);
    logic [31:0] cycles;
    logic [31:0] newton;
    reg_read(ADDR_DET_CYCLES, cycles);
    reg_read(ADDR_NEWTON_MAX, newton);
    newton_read = newton;
    if (lanes == CASE_LANES && cycles != case_cycles(number))
      fail($sformatf("case %0d: DET_CYCLES %0d, model %0d", number, cycles, case_cycles(number)));
    if (newton > (128 + lanes - 1) / lanes + 24)
      fail($sformatf("NEWTON_MAX %0d over %0d", newton, (128 + lanes - 1) / lanes + 24));
    $display("case %0d: DET_CYCLES %0d (model %0d), NEWTON_MAX %0d (model %0d)", number, cycles,
             case_cycles(number), newton, case_newton(number));
  endtask

  // Counters sampled while one detection is solved, until STATUS reads idle. Every read must
  // show the value before or after this detection, never a third one.
  int poll_reads = 0;

  task automatic poll_until_idle(input int finished, input logic [31:0] cycles_before, input int number);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] det_count_last;
    logic [31:0] newton_last;
    det_count_last = finished;
    // this read clears NEWTON_MAX, so the polls below see this detection's updates only
    reg_read(ADDR_NEWTON_MAX, newton_last);
    for (int poll = 0; poll < 20000; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[4:0] == 5'd0) return;

      reg_read(ADDR_DET_COUNT, data);
      if (data < det_count_last || data > finished + 1)
        fail($sformatf("DET_COUNT reads %0d after %0d during detection %0d", data, det_count_last, finished + 1));
      det_count_last = data;

      reg_read(ADDR_DET_CYCLES, data);
      if (data != cycles_before && (lanes != CASE_LANES || data != case_cycles(number)))
        fail($sformatf("DET_CYCLES reads %0d during case %0d, before %0d, model %0d", data, number,
                       cycles_before, case_cycles(number)));

      reg_read(ADDR_NEWTON_MAX, data);
      if (data > (128 + lanes - 1) / lanes + 24) fail($sformatf("NEWTON_MAX reads %0d during a detection", data));
      poll_reads += 4;
    end
    fail("solver never idle");
  endtask

  // start of every run: both resets held longer than the minimum, then the ID
  task automatic power_on();
    logic [31:0] id;
    core_reset_assert();
    cfg_reset_assert();
    hold_low(40, 6);
    @(negedge cfg_clk);
    cfg_reset_release();
    @(negedge core_clk);
    core_reset_release();
    wait_ready();

    reg_read(ADDR_ID, id);
    lanes = int'(id[7:0]);
    if (id[31:16] !== VERSION || id[15:8] !== 8'h00 || lanes < 2 || lanes > 6)
      fail($sformatf("ID reads %h", id));
    if (lanes != CASE_LANES) $display("note: LANES is %0d, the model's cycle counts are for %0d and are not compared", lanes, CASE_LANES);
  endtask

  task automatic startup(input int copy);
    power_on();
    write_positions();
    set_ctrl(copy, 1'b1, 2'd3);
  endtask

  task automatic finish_run();
    wait_results();
    repeat (20) @(posedge core_clk);
    if (expect_words.size() != 0) fail("result words missing at the end");
    if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  endtask

  // runs
  //
  // Where two events meet, the outcome the interface states and the run that shows it:
  //   accesses one at a time, refused ones change nothing     registers
  //   counter read while it changes, one cycle's value         detect, poll_until_idle
  //   STATUS idle means the counters include the detection     detect
  //   beat written during a load holds the load back           copies
  //   POS read and refused POS write while busy                registers
  //   THRESH written while busy applies to the next one        registers
  //   THRESH, limit, number, copy_en with a detection queued   copies
  //   number written or copy_en cleared during a capture       copies
  //   CTRL in force when cfg_ack rises                         copies
  //   det_in_first of any tag during a capture                 overflow
  //   beats of another tag without a first beat                overflow
  //   ninth detection with eight queued                        overflow
  //   occupied slot against a queued word                      east-side checks, chain
  //   result queue short of five words, solver waits           chain
  //   beats during core_rst_n, accesses with it held low       core_reset
  //   beats during cfg_rst_n                                   cfg_reset
  //   access in flight at either reset, late cfg_ack           reset_in_transfer, bridge_reset

  // review cases one at a time, each against the model and its cycle count
  task automatic run_detect();
    int cases [$] = '{CASE_MIDWAY, CASE_WRAP_PLUS, CASE_WRAP_MINUS, CASE_CLOSE_PAIR, CASE_WEAK_TARGET,
                      CASE_SATURATED, CASE_ZERO_THRESH, CASE_ZERO_FREE, CASE_NEWTON_FLAT, CASE_LIMIT_TWO,
                      CASE_SINGLE_0, CASE_WORKLOAD_0, CASE_NEWTON_TIE, CASE_SMALL_SUMS,
                      CASE_COARSE_CLASS_0, CASE_COARSE_CLASS_1, CASE_COARSE_CLASS_2, CASE_COARSE_CLASS_3,
                      CASE_SHIFTED_POSITIONS, CASE_COARSE_TIE, CASE_COARSE_TIE_PASS};
    logic [31:0] cycles_before;
    startup(2);
    slot_percent = 5;
    foreach (cases[n]) begin
      apply_settings(cases[n]);
      send_case(cases[n], -1);

      // no waiting for the words: once STATUS reads idle the counters hold this detection
      reg_read(ADDR_DET_CYCLES, cycles_before);
      wait_sent();
      poll_until_idle(n, cycles_before, cases[n]);
      reg_check(ADDR_DET_COUNT, n + 1, "DET_COUNT at the first idle STATUS");
      check_detection_cycles(cases[n]);
      wait_results();
      reg_check(ADDR_STATUS, 32'd0, "STATUS after a detection");

      // a case with its own positions hands the standard table back to the cases after it
      if (case_table(cases[n]) != 0) begin
        wait_idle();
        write_positions(0);
        check_positions(0);
      end
    end
    reg_check(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT");
    $display("%0d counter reads while detections were solved", poll_reads);
    if (poll_reads < 100) fail($sformatf("only %0d counter reads while detections were solved", poll_reads));
  endtask

  // sustained four-target detections and the figures
  task automatic run_workload();
    longint interval;
    longint slowest;
    logic [31:0] newton;
    int count;
    startup(3);
    slot_percent = 10;
    count = 6;
    for (int n = 0; n < count; n++) send_case(CASE_WORKLOAD_0 + n);
    wait_sent();
    wait_results();

    // The figure is the longest gap between the last words of consecutive detections, taken from
    // the result stream while the buffer still held work, so it includes any gap between detections.
    slowest = 0;
    for (int n = 1; n < last_word_cycles.size(); n++) begin
      interval = last_word_cycles[n] - last_word_cycles[n - 1];
      if (interval > slowest) slowest = interval;
    end
    if (last_word_cycles.size() != count) fail($sformatf("%0d detections finished, sent %0d", last_word_cycles.size(), count));
    check_detection_cycles(CASE_WORKLOAD_0 + count - 1);
    newton = newton_read;
    check_counts(count, 0);
    if (det_latency == 0 || res_latency == 0) fail("feed-through latency not measured on both buses");
    if (det_latency > 3 || res_latency > 3)
      fail($sformatf("feed-through latency %0d (detections) and %0d (results)", det_latency, res_latency));

    $display("model detection_cycles %0d", case_cycles(CASE_WORKLOAD_0));
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE detection_cycles %0d", slowest);
    $display("FIGURE newton_cycles %0d", newton);
    $display("FIGURE feedthrough_cycles %0d", det_latency > res_latency ? det_latency : res_latency);
  endtask

  // every register, its reset value, its access rule and the refused accesses
  task automatic run_registers();
    logic [31:0] status;
    logic [15:0] unmapped [$] = '{16'h000C, 16'h0010, 16'h00FC, 16'h011C, 16'h0120, 16'h01FC,
                                  16'h0400, 16'h1000, 16'h8200, 16'hFFFC};
    logic [15:0] read_only [$] = '{ADDR_ID, ADDR_PORT_STATUS, ADDR_STATUS, ADDR_DET_COUNT,
                                   ADDR_DROP_COUNT, ADDR_NEWTON_MAX, ADDR_DET_CYCLES};
    int polls;
    power_on();

    // reset values
    reg_check(ADDR_ID, {VERSION, 8'h00, 8'(lanes)}, "ID");
    reg_check(ADDR_SCRATCH, 32'd0, "SCRATCH");
    reg_check(ADDR_PORT_STATUS, 32'd1, "PORT_STATUS");
    reg_check(ADDR_CTRL, CTRL_RESET, "CTRL");
    reg_check(ADDR_THRESH, 32'd0, "THRESH");
    reg_check(ADDR_STATUS, 32'd0, "STATUS");
    reg_check(ADDR_DET_COUNT, 32'd0, "DET_COUNT");
    reg_check(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT");
    reg_check(ADDR_NEWTON_MAX, 32'd0, "NEWTON_MAX");
    reg_check(ADDR_DET_CYCLES, 32'd0, "DET_CYCLES");
    for (int e = 0; e < ELEMENTS; e++) reg_check(ADDR_POS + 16'(4 * e), 32'd0, "POS");

    // read and write patterns
    reg_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    reg_check(ADDR_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    reg_write(ADDR_SCRATCH | 16'h0003, 32'hA5A5_5A5A);
    reg_check(ADDR_SCRATCH | 16'h0001, 32'hA5A5_5A5A, "SCRATCH through its low address bits");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_check(ADDR_CTRL, CTRL_MASK, "CTRL");
    reg_write(ADDR_CTRL, 32'h0000_0105);
    reg_check(ADDR_CTRL, 32'h0000_0105, "CTRL");
    reg_write(ADDR_THRESH, 32'h5A5A_A5A5);
    reg_check(ADDR_THRESH, 32'h5A5A_A5A5, "THRESH");
    reg_write(ADDR_THRESH, 32'h2345_6789);
    reg_check(ADDR_THRESH, 32'h2345_6789, "THRESH");
    for (int e = 0; e < ELEMENTS; e++) reg_write(ADDR_POS + 16'(4 * e), 32'hFFFF_FF00 | 32'(e ^ 8'h5A));
    for (int e = 0; e < ELEMENTS; e++) reg_check(ADDR_POS + 16'(4 * e), 32'(e ^ 8'h5A), "POS");

    // refused accesses change nothing
    foreach (unmapped[n]) begin
      reg_refused(1'b1, unmapped[n], 32'hFFFF_FFFF);
      reg_refused(1'b0, unmapped[n], '0);
    end
    foreach (read_only[n]) reg_refused(1'b1, read_only[n], 32'h0000_0000);
    reg_check(ADDR_SCRATCH, 32'hA5A5_5A5A, "SCRATCH after refused writes");
    reg_check(ADDR_CTRL, 32'h0000_0105, "CTRL after refused writes");
    reg_check(ADDR_THRESH, 32'h2345_6789, "THRESH after refused writes");
    reg_check(ADDR_ID, {VERSION, 8'h00, 8'(lanes)}, "ID after a refused write");
    reg_check(ADDR_STATUS, 32'd0, "STATUS after a refused write");

    // POS while busy
    write_positions();
    set_thresh(case_thresh(CASE_WORKLOAD_0));
    set_ctrl(1, 1'b1, case_limit(CASE_WORKLOAD_0));
    send_case(CASE_WORKLOAD_0);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (!status[4] && polls < 200);
    if (!status[4]) fail("STATUS.busy never set");
    reg_refused(1'b1, ADDR_POS + 16'd20, 32'h0000_0033);
    reg_refused(1'b1, ADDR_POS + 16'd508, 32'h0000_0000);
    reg_check(ADDR_POS + 16'd20, {24'd0, position_mem[5]}, "POS[5] after a refused write");
    reg_check(ADDR_POS + 16'd508, {24'd0, position_mem[127]}, "POS[127] after a refused write");
    reg_read(ADDR_STATUS, status);
    if (!status[4]) fail("detection finished before the refused POS writes were checked");

    // a THRESH write while busy applies to the next detection only; this one would stop it at once
    set_thresh(32'h7FFF_FFFF);
    wait_results();
    check_detection_cycles(CASE_WORKLOAD_0);
    send_case(CASE_ZERO_THRESH);
    wait_results();
    reg_check(ADDR_STATUS, 32'd0, "STATUS when idle");
    check_counts(2, 0);
    reg_refused(1'b1, ADDR_DET_COUNT, 32'd0);
    reg_refused(1'b1, ADDR_DET_CYCLES, 32'd0);
    reg_check(ADDR_DET_COUNT, 32'd2, "DET_COUNT after a refused write");
    if (lanes == CASE_LANES) reg_check(ADDR_DET_CYCLES, case_cycles(CASE_ZERO_THRESH), "DET_CYCLES after a refused write");
  endtask

  // Core reset alone during a Newton pass, a coarse pass and the first result word, each time
  // with beats on the bus, occupied slots and register traffic. An offset of 0 waits for the word.
  task automatic run_core_reset();
    int offsets [$] = '{1400, 3000, 0};
    int received;
    startup(2);
    slot_percent = 30;
    start_traffic();
    foreach (offsets[n]) begin
      send_case(CASE_WORKLOAD_0);
      send_case(CASE_WORKLOAD_1);
      wait_sent();
      received = words_received;
      if (offsets[n] != 0) repeat (offsets[n]) @(posedge core_clk);
      else while (words_received == received) @(posedge core_clk);
      queue_detection(CASE_WORKLOAD_2, own_copy, 1);
      repeat (20) @(posedge core_clk);
      $display("core reset at cycle %0d", core_cycle);
      pulse_core_reset();

      // the copy has no number after the reset, so nothing is taken
      wait_sent();
      queue_detection(CASE_SINGLE_0, 2);
      wait_sent();
      repeat (3000) @(posedge core_clk);
      wait_ready();
      reg_check(ADDR_CTRL, CTRL_RESET, "CTRL after a core reset");
      reg_check(ADDR_THRESH, 32'd0, "THRESH after a core reset");
      reg_check(ADDR_STATUS, 32'd0, "STATUS after a core reset");
      reg_check(ADDR_NEWTON_MAX, 32'd0, "NEWTON_MAX after a core reset");
      reg_check(ADDR_DET_CYCLES, 32'd0, "DET_CYCLES after a core reset");
      check_counts(0, 0);
      reg_check(ADDR_POS, 32'd0, "POS[0] after a core reset");
      reg_check(ADDR_POS + 16'd508, 32'd0, "POS[127] after a core reset");

      // number written while a detection with that number is under way: it is not taken partly
      write_positions();
      queue_detection(CASE_WORKLOAD_3, 2, 6);
      while (det_history[0].first !== 1'b1 || det_history[0].valid !== 1'b1) @(posedge core_clk);
      set_ctrl(2, 1'b1, 2'd3);
      if (beat_queue.size() == 0) fail("bench: the CTRL write came after the last beat");
      wait_sent();
      send_case(CASE_WORKLOAD_3 + n);
      wait_results();
      check_detection_cycles(CASE_WORKLOAD_3 + n);
      check_counts(1, 0);
    end
    stop_traffic();
    reset_in_transfer(RESET_CORE, 1'b1);

    // cfg registers keep their values
    reg_write(ADDR_SCRATCH, 32'h1234_5678);
    pulse_core_reset();
    reg_check(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH after a core reset");

    // accesses while core_rst_n is held low: cfg registers answer, core registers are refused
    wait_ready();
    set_thresh(32'h0000_0077);
    @(negedge core_clk);
    core_reset_assert();
    hold_low(32, 4);
    reg_check(ADDR_ID, {VERSION, 8'h00, 8'(lanes)}, "ID in a core reset");
    reg_write(ADDR_SCRATCH, 32'h8765_4321);
    reg_check(ADDR_SCRATCH, 32'h8765_4321, "SCRATCH in a core reset");
    reg_check(ADDR_PORT_STATUS, 32'd0, "PORT_STATUS in a core reset");
    reg_refused(1'b0, ADDR_CTRL, '0);
    reg_refused(1'b1, ADDR_THRESH, 32'h0000_0055);
    reg_refused(1'b1, ADDR_POS + 16'd8, 32'h0000_0011);
    reg_refused(1'b0, ADDR_DET_COUNT, '0);
    if (core_rst_n !== 1'b0) fail("bench: core_rst_n released before the accesses ended");
    @(negedge core_clk);
    core_reset_release();
    wait_ready();
    reg_check(ADDR_THRESH, 32'd0, "THRESH after a write refused in a core reset");
    reg_check(ADDR_POS + 16'd8, 32'd0, "POS[2] after a write refused in a core reset");
    reg_check(ADDR_SCRATCH, 32'h8765_4321, "SCRATCH written in a core reset");
  endtask

  // cfg reset alone in the middle of detections and register traffic
  task automatic run_cfg_reset();
    logic [31:0] data;
    startup(1);
    slot_percent = 30;
    start_traffic();
    send_case(CASE_WORKLOAD_0);
    send_case(CASE_WORKLOAD_1);
    wait_sent();
    repeat (3000) @(posedge core_clk);

    // a detection whose beats run through the cfg reset is taken and solved
    send_case(CASE_WORKLOAD_2, 2);
    repeat (20) @(posedge core_clk);
    beats_in_cfg_reset = 0;
    pulse_cfg_reset_and_read(data);
    if (data !== '0) fail($sformatf("SCRATCH %h after a cfg reset", data));
    if (beats_in_cfg_reset == 0) fail("bench: no beat while cfg_rst_n was low");
    repeat (200) @(posedge core_clk);
    stop_traffic();
    reg_write(ADDR_SCRATCH, 32'hCAFE_0002);
    wait_ready();
    reg_check(ADDR_CTRL, ctrl_shadow, "CTRL after a cfg reset");
    reg_check(ADDR_POS + 16'd400, {24'd0, position_mem[100]}, "POS[100] after a cfg reset");
    send_case(CASE_WORKLOAD_3);
    wait_results();
    check_counts(4, 0);
    check_detection_cycles(CASE_WORKLOAD_3);
    reg_check(ADDR_SCRATCH, 32'hCAFE_0002, "SCRATCH");

    reset_in_transfer(RESET_CFG, 1'b0);
    reset_in_transfer(RESET_CFG, 1'b1);
  endtask

  // both resets together in the middle of traffic
  task automatic run_both_reset();
    startup(0);
    slot_percent = 30;
    start_traffic();
    send_case(CASE_WORKLOAD_0);
    wait_sent();
    repeat (2000) @(posedge core_clk);
    queue_detection(CASE_WORKLOAD_1, own_copy, 2);
    repeat (30) @(posedge core_clk);
    pulse_both_resets();
    wait_sent();
    repeat (500) @(posedge core_clk);
    stop_traffic();
    reg_write(ADDR_SCRATCH, 32'h0BAD_F00D);
    pulse_both_resets();
    reg_check(ADDR_SCRATCH, 32'd0, "SCRATCH after both resets");
    wait_ready();
    reg_check(ADDR_CTRL, CTRL_RESET, "CTRL after both resets");
    check_counts(0, 0);
    write_positions();
    set_ctrl(0, 1'b1, 2'd3);
    send_case(CASE_WORKLOAD_4);
    wait_results();
    check_detection_cycles(CASE_WORKLOAD_4);
    check_counts(1, 0);

    reset_in_transfer(RESET_BOTH, 1'b0);
    reset_in_transfer(RESET_BOTH, 1'b1);
  endtask

  // An access whose request rises with the release (offset 0) or one cycle after it.
  task automatic first_access_after(input int kind, input int offset, input bit core_target);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] value_before;
    bit error;
    bit aborted;
    logic [15:0] address;
    address = core_target ? ADDR_THRESH : ADDR_SCRATCH;
    value = core_target ? random_word() : random_word() | 32'h1;
    wait_ready();
    reg_read(address, value_before);

    @(negedge cfg_clk);
    if (kind != 1) core_reset_assert();
    if (kind != 0) cfg_reset_assert();
    hold_low(kind == 1 ? 8 : 32, 4);
    port_take();
    @(negedge cfg_clk);
    if (kind != 1) core_reset_release();
    if (kind != 0) cfg_reset_release();
    if (offset != 0) @(negedge cfg_clk);
    access(1'b1, address, value, data, error, aborted, 1'b1);
    if (aborted) fail("first access after a reset aborted");

    // a cfg register answers at once, a core register may be refused until the core is ready
    if (kind != 1 && core_target) value_before = '0;
    if (kind != 0 && !core_target) value_before = '0;
    if (!core_target && error) fail($sformatf("SCRATCH write refused right after reset kind %0d", kind));
    if (error && data !== '0) fail("refused first access returned data");
    wait_ready();
    reg_check(address, error ? value_before : value, "register written by the first access after a reset");
    if (core_target) thresh_shadow = error ? value_before : value;
    reg_write(address, 32'h600D_0000 + 32'(kind * 4 + offset));
    reg_check(address, 32'h600D_0000 + 32'(kind * 4 + offset), "register after the first access");
  endtask

  task automatic run_first_access();
    startup(1);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 2; offset++)
        for (int target = 0; target < 2; target++)
          first_access_after(kind, offset, target[0]);
  endtask

  // resets of the transfer sweeps
  localparam int RESET_CORE = 0;
  localparam int RESET_CFG = 1;
  localparam int RESET_BOTH = 2;

  function automatic string reset_name(input int kind);
    return kind == RESET_CORE ? "core_rst_n" : kind == RESET_CFG ? "cfg_rst_n" : "both resets";
  endfunction

  // The chosen resets fall now, and each rises after its own minimum low time.
  task automatic reset_at_minimum(input int kind);
    if (kind != RESET_CFG) core_reset_assert();
    if (kind != RESET_CORE) cfg_reset_assert();
    fork
      if (kind != RESET_CFG) begin
        hold_low(32, 4);
        @(negedge core_clk);
        core_reset_release();
      end
      if (kind != RESET_CORE) begin
        hold_low(8, 4);
        @(negedge cfg_clk);
        cfg_reset_release();
      end
    join
  endtask

  // A THRESH access from the current negedge, with the resets falling offset_ns after the request
  // (none if negative). The reply counts as the master takes it, at the first cfg_clk edge with
  // cfg_ack high while cfg_rst_n is still high. The master gives the access up at the first edge
  // that sees cfg_rst_n low, so a later acknowledge is not checked. late_edge returns the last
  // edge with one, counting the first edge with the pin low as 1.
  task automatic transfer_under_reset(input bit write, input logic [31:0] value, input int kind,
                                      input real offset_ns, output bit answered, output logic [31:0] data,
                                      output logic error, output realtime ack_time, output int late_edge);
    logic [31:0] master_data;
    bit master_error;
    bit aborted;
    realtime request_time;
    request_time = $realtime;
    answered = 1'b0;
    data = 'x;
    error = 1'bx;
    ack_time = 0;
    late_edge = 0;
    fork
      access(write, ADDR_THRESH, value, master_data, master_error, aborted, 1'b1);
      begin
        for (int count = 0; count <= ACK_TIMEOUT; count++) begin
          @(posedge cfg_clk);
          if (cfg_rst_n !== 1'b1) break;
          if (cfg_ack === 1'b1) begin
            answered = 1'b1;
            data = cfg_rdata;
            error = cfg_err;
            ack_time = $realtime - request_time;
            break;
          end
          if (cfg_ack !== 1'b0) fail("cfg_ack unknown during an access");
        end
        for (int edge_count = 1; !answered && cfg_rst_n !== 1'b1; edge_count++) begin
          if (cfg_ack === 1'b1) late_edge = edge_count;
          @(posedge cfg_clk);
        end
      end
      if (offset_ns >= 0.0) begin
        #(offset_ns);
        reset_at_minimum(kind);
      end
    join
    if (answered && (master_data !== data || master_error !== error))
      fail("bench: the master and the monitor took different replies");
    if (!answered && !aborted) fail("access ended without a reply the bench saw");
    if (kind == RESET_CORE && !answered) fail("access given up with cfg_rst_n high");
  endtask

  // Resets swept in steps of STEP_NS from the request of a THRESH read or write to two cfg_clk
  // cycles past its acknowledge. The outcomes the interface allows:
  //   answered: cfg_err low, with the value for a read and zero for a write
  //   refused: cfg_err high with zero data, only where the core reset takes part
  //   abandoned: no reply before cfg_rst_n falls, only where the cfg reset takes part
  // After a cfg reset alone THRESH holds its old value or, for a write that was answered or
  // abandoned, the new one. The interface does not say whether an abandoned write is applied,
  // only that it is never applied twice. After a core reset THRESH is zero, so a write that the
  // core side applied after its reset would show. The first access after the reset must be
  // served, and a replayed write would overwrite the one that follows it.
  task automatic reset_in_transfer(input int kind, input bit write);
    localparam real STEP_NS = 0.125;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] thresh;
    logic error;
    bit answered;
    realtime ack_time;
    realtime span;
    int late;
    int late_offsets;
    int late_last;
    int steps;
    int outcome;
    bit old_allowed;
    bit new_allowed;
    int last_outcome;
    int counts [3];
    int applied;
    string outcome_names [3] = '{"answered", "refused", "abandoned"};
    string access_name;
    access_name = write ? "write" : "read";

    wait_ready();
    old_value = 32'h5AC3_0F01;
    set_thresh(old_value);
    port_take();
    @(negedge cfg_clk);
    transfer_under_reset(write, ~old_value, kind, -1.0, answered, data, error, span, late);
    if (!answered || error !== 1'b0 || data !== (write ? 32'd0 : old_value))
      fail($sformatf("THRESH %s alone: cfg_err %b, cfg_rdata %h", access_name, error, data));
    if (write) thresh_shadow = ~old_value;
    reg_check(ADDR_THRESH, thresh_shadow, $sformatf("THRESH after a %s alone", access_name));
    steps = int'((span + 2.0 * cfg_period) / STEP_NS);
    $display("%s across a core register %s: acknowledge %0.3f ns after the request, %0d offsets",
             reset_name(kind), access_name, span, steps + 1);

    counts = '{0, 0, 0};
    applied = 0;
    last_outcome = -1;
    late_offsets = 0;
    late_last = 0;
    for (int offset = 0; offset <= steps; offset++) begin
      old_value = {8'hA5, 8'(offset), 16'hC35A ^ 16'(offset << 4)};
      value = {old_value[15:0], old_value[31:16]} ^ 32'h0F0F_0000;
      set_thresh(old_value);
      if (kind != RESET_CORE) reg_write(ADDR_SCRATCH, ~old_value);
      port_take();
      @(negedge cfg_clk);
      transfer_under_reset(write, value, kind, offset * STEP_NS, answered, data, error, ack_time, late);
      if (late != 0) late_offsets++;
      if (late > late_last) late_last = late;

      outcome = !answered ? 2 : error === 1'b0 ? 0 : 1;
      counts[outcome]++;
      if (outcome != last_outcome && answered)
        $display("%s %0.3f ns after the request: %s, cfg_err %b, cfg_rdata %h, acknowledge at %0.3f ns",
                 reset_name(kind), offset * STEP_NS, outcome_names[outcome], error, data, ack_time);
      else if (outcome != last_outcome)
        $display("%s %0.3f ns after the request: %s", reset_name(kind), offset * STEP_NS, outcome_names[outcome]);
      last_outcome = outcome;
      if (outcome == 0 && data !== (write ? 32'd0 : old_value))
        fail($sformatf("%s fell %0.3f ns after the THRESH %s request: cfg_rdata %h with cfg_err low, THRESH was %h",
                       reset_name(kind), offset * STEP_NS, access_name, data, old_value));
      if (outcome == 1 && (kind == RESET_CFG || error !== 1'b1 || data !== '0))
        fail($sformatf("%s fell %0.3f ns after the THRESH %s request: cfg_err %b, cfg_rdata %h",
                       reset_name(kind), offset * STEP_NS, access_name, error, data));
      if (outcome == 2 && kind == RESET_CORE)
        fail($sformatf("core_rst_n fell %0.3f ns after the THRESH %s request: no acknowledge",
                       offset * STEP_NS, access_name));

      // first access after the reset
      if (kind != RESET_CORE) reg_check(ADDR_SCRATCH, 32'd0, "SCRATCH in the first access after a cfg reset");
      wait_ready();
      reg_read(ADDR_THRESH, thresh);
      if (kind != RESET_CFG) begin
        if (thresh !== '0)
          fail($sformatf("THRESH %h after %s fell %0.3f ns after a THRESH %s request",
                         thresh, reset_name(kind), offset * STEP_NS, access_name));
      end else begin
        old_allowed = !(write && outcome == 0);
        new_allowed = write && outcome != 1;
        if (write && outcome == 2 && thresh === value) applied++;
        if (!(thresh === old_value && old_allowed) && !(thresh === value && new_allowed))
          fail($sformatf("THRESH %h after cfg_rst_n fell %0.3f ns after a THRESH %s request (%s), was %h, wrote %h",
                         thresh, offset * STEP_NS, access_name, outcome_names[outcome], old_value, value));
      end

      // a replayed or late access would overwrite this one
      set_thresh(~value);
      repeat (4) reg_check(ADDR_THRESH, ~value, "THRESH after a reset in a transfer");
    end
    $display("%s across a %s: %0d answered, %0d refused, %0d abandoned", reset_name(kind), access_name,
             counts[0], counts[1], counts[2]);
    if (kind == RESET_CFG && write)
      $display("cfg_rst_n across a write: %0d of the %0d abandoned writes applied", applied, counts[2]);
    if (late_offsets != 0)
      $display("%s across a %s: cfg_ack high with cfg_rst_n low at %0d offsets, at most %0d edges after the fall",
               reset_name(kind), access_name, late_offsets, late_last);
    if (late_last > 3)
      fail($sformatf("%s across a %s: cfg_ack high %0d cfg_clk edges after cfg_rst_n fell",
                     reset_name(kind), access_name, late_last));
    if (counts[0] == 0 || counts[1] + counts[2] == 0)
      fail($sformatf("bench: the %s sweep across a %s did not reach both outcomes", reset_name(kind), access_name));
  endtask

  // a reset in every cfg_clk cycle of a bridge transfer, after odd and even access counts
  task automatic run_bridge_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    bit error;
    bit aborted;
    int span;
    startup(1);

    // length of one core write, request rise to acknowledge fall
    fork
      reg_write(ADDR_THRESH, 32'h0000_0042);
      begin
        while (cfg_req !== 1'b1) @(posedge cfg_clk);
        span = 0;
        while (cfg_req === 1'b1 || cfg_ack === 1'b1) begin
          @(posedge cfg_clk);
          span++;
        end
      end
    join
    $display("core register access: %0d cfg_clk cycles", span);

    for (int kind = 0; kind < 3; kind++) begin
      for (int parity = 1; parity <= 2; parity++) begin
        for (int offset = 0; offset <= span + 1; offset++) begin
          wait_ready();
          old_value = 32'h0100_0000 + 32'(kind * 4096 + parity * 256 + offset);
          for (int n = 0; n < parity; n++) reg_write(ADDR_THRESH, old_value);
          value = old_value | 32'h8000_0000;

          fork
            access(1'b1, ADDR_THRESH, value, data, error, aborted);
            begin
              // the access raises cfg_req at the first negedge after it takes the port
              wait (port_locked);
              @(negedge cfg_clk);
              repeat (offset) @(negedge cfg_clk);
              if (kind != 1) core_reset_assert();
              if (kind != 0) cfg_reset_assert();
              hold_low(kind == 1 ? 8 : 32, 4);
              @(negedge cfg_clk);
              if (kind != 1) core_reset_release();
              if (kind != 0) cfg_reset_release();
            end
          join
          if (!aborted && error && data !== '0) fail("refused write returned data");
          wait_ready();
          reg_read(ADDR_THRESH, data);
          if (kind == 1) begin
            if (data !== old_value && data !== value)
              fail($sformatf("THRESH %h after a cfg reset, wrote %h then %h", data, old_value, value));
          end else if (data !== '0) begin
            fail($sformatf("THRESH %h after a core reset", data));
          end

          // a replayed or late write would overwrite this one
          reg_write(ADDR_THRESH, ~value);
          repeat (4) reg_check(ADDR_THRESH, ~value, "THRESH after a reset in a transfer");
          thresh_shadow = ~value;
        end
      end
    end

    reset_in_transfer(RESET_CORE, 1'b0);
  endtask

  // detection buffer overflow, and detections cut short by a new first beat
  task automatic run_overflow();
    int full_cases [$] = '{CASE_MIDWAY, CASE_ZERO_THRESH, CASE_WRAP_PLUS, CASE_CLOSE_PAIR,
                           CASE_WRAP_MINUS, CASE_WEAK_TARGET, CASE_ZERO_THRESH, CASE_MIDWAY};
    logic [31:0] status;
    logic [31:0] dropped;
    int taken;
    int polls;
    startup(2);

    // nine back to back into an empty buffer, two of the eight with no target
    apply_settings(full_cases[0]);
    foreach (full_cases[n])
      if (case_thresh(full_cases[n]) != thresh_shadow || case_limit(full_cases[n]) != ctrl_shadow[9:8])
        fail($sformatf("bench: case %0d needs other settings than case %0d", full_cases[n], full_cases[0]));
    foreach (full_cases[n]) send_case(full_cases[n]);
    queue_detection(CASE_CLOSE_PAIR, own_copy);
    while (det_in_valid !== 1'b1) @(posedge core_clk);
    for (int beat = 1; beat < 9 * BEATS; beat++) begin
      @(posedge core_clk);
      if (det_in_valid !== 1'b1) begin
        fail($sformatf("bench: idle cycle before beat %0d of the nine detections", beat));
        break;
      end
    end

    // The macros are single-port and take a beat in every cycle, so the first load cannot free
    // its slot before the ninth first beat arrives. The ninth is dropped, and its beats pass east.
    wait_sent();
    reg_read(ADDR_STATUS, status);
    drop_total(dropped);
    $display("after nine detections: STATUS %h, DROP_COUNT %0d", status, dropped);
    if (dropped !== 32'd1) fail($sformatf("DROP_COUNT %0d after nine detections into eight slots", dropped));
    if (status[3:0] < 4'd7 || status[3:0] > 4'd8 || !status[4]) fail($sformatf("STATUS %h with a full buffer", status));

    // a detection sent once a slot is free is taken, and its results follow the eight in order
    polls = 0;
    while (status[3:0] > 4'd7 && polls < 200) begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end
    if (status[3:0] > 4'd7) fail($sformatf("STATUS %h, no slot freed", status));
    send_case(CASE_WRAP_MINUS);
    wait_sent();
    wait_results();
    check_counts(9, 1);
    reg_check(ADDR_STATUS, 32'd0, "STATUS after the nine");

    // twelve back to back, where the first load may free a slot during the last three
    apply_settings(CASE_SINGLE_0);
    for (int n = 0; n < 8; n++) send_case(CASE_SINGLE_0 + n % 4);
    for (int n = 0; n < 4; n++) queue_detection(CASE_SINGLE_1, own_copy);
    wait_sent();
    reg_read(ADDR_STATUS, status);
    drop_total(dropped);
    dropped = dropped - 32'd1;
    $display("after 12 detections: STATUS %h, %0d more dropped", status, dropped);
    if (status[3:0] < 4'd7 || status[3:0] > 4'd8 || !status[4]) fail($sformatf("STATUS %h with a full buffer", status));
    if (dropped < 3 || dropped > 4) fail($sformatf("%0d dropped after sending 12 into eight slots", dropped));
    taken = 12 - int'(dropped);
    for (int n = 8; n < taken; n++) expect_case(CASE_SINGLE_1, own_copy);
    wait_results();
    check_counts(9 + taken, 1 + int'(dropped));

    // our detection cut by our own first beat, then by another copy's
    queue_beats(CASE_SINGLE_2, own_copy, 0, 11, 0);
    send_case(CASE_SINGLE_3);
    queue_beats(CASE_SINGLE_0, own_copy, 0, 6, 1);
    queue_detection(CASE_SINGLE_2, own_copy + 1);
    send_case(CASE_SINGLE_0);
    wait_sent();
    wait_results();
    check_counts(9 + taken + 2, 1 + int'(dropped) + 2);

    // beats of another tag without a first beat, in the middle of ours, are passed and not taken
    queue_beats(CASE_SINGLE_3, own_copy, 0, 12, 0);
    queue_beats(CASE_SINGLE_1, own_copy + 1, 12, 5, 0);
    queue_beats(CASE_SINGLE_3, own_copy, 12, BEATS - 12, 1);
    expect_case(CASE_SINGLE_3, own_copy);
    wait_sent();
    wait_results();
    check_counts(9 + taken + 3, 1 + int'(dropped) + 2);
    reg_check(ADDR_STATUS, 32'd0, "STATUS at the end");
  endtask

  // clear on read
  //
  // A cut detection is one that another first beat of our tag ends early, so the bench knows
  // every drop it causes. The sampling cycle of a core read is the EXECUTE state of the core
  // half, which the reset sweeps probe in the design to tell a sampled read from one that was not.
  function automatic int newton_bound();
    return (128 + lanes - 1) / lanes + 24;
  endfunction

  int drops_caused = 0;

  task automatic cut_detections(input int cuts, input int number);
    for (int n = 0; n < cuts; n++) queue_beats(CASE_SINGLE_2, own_copy, 0, 5 + n, 0);
    send_case(number);
    drops_caused += cuts;
  endtask

  // DROP_COUNT and NEWTON_MAX read while detections are cut and solved, with register traffic
  task automatic run_clear_read();
    logic [31:0] data;
    logic [31:0] total;
    logic [31:0] newton_alone [4];
    logic [31:0] newton_longest;
    bit polling;
    int reads;
    startup(2);
    reg_check(ADDR_ID, {VERSION, 8'h00, 8'(lanes)}, "ID");
    apply_settings(CASE_SINGLE_0);
    slot_percent = 10;
    start_traffic();
    drops_caused = 0;
    reads = 0;

    // each case alone first, for its NEWTON_MAX
    for (int n = 0; n < 4; n++) begin
      send_case(CASE_SINGLE_0 + n);
      wait_results();
      reg_read(ADDR_NEWTON_MAX, newton_alone[n]);
      if (newton_alone[n] == 0 || newton_alone[n] > newton_bound())
        fail($sformatf("NEWTON_MAX %0d after case %0d", newton_alone[n], CASE_SINGLE_0 + n));
      reg_check(ADDR_NEWTON_MAX, 32'd0, "NEWTON_MAX read again");
    end

    // then with reads all through the cut beats and the solving
    for (int round = 0; round < 8; round++) begin
      cut_detections(round % 3 + 1, CASE_SINGLE_0 + round % 4);
      polling = 1'b1;
      newton_longest = '0;
      fork
        begin
          wait_sent();
          wait_results();
          polling = 1'b0;
        end
        while (polling) begin
          drop_total(total);
          if (round >= 4) begin
            reg_read(ADDR_NEWTON_MAX, data);
            if (data > newton_longest) newton_longest = data;
          end
          reads++;
        end
      join
      check_counts(4 + round + 1, drops_caused);
      reg_check(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT with no drop since the last read");
      reg_read(ADDR_NEWTON_MAX, data);
      if (data > newton_longest) newton_longest = data;
      if (round < 4 && newton_longest != newton_alone[round % 4])
        fail($sformatf("NEWTON_MAX %0d after case %0d, %0d when sent alone", newton_longest,
                       CASE_SINGLE_0 + round % 4, newton_alone[round % 4]));
      if (round >= 4 && newton_longest != newton_alone[round % 4])
        fail($sformatf("NEWTON_MAX reads of case %0d peak at %0d, %0d when sent alone",
                       CASE_SINGLE_0 + round % 4, newton_longest, newton_alone[round % 4]));
      reg_check(ADDR_NEWTON_MAX, 32'd0, "NEWTON_MAX with no update since the last read");
    end
    stop_traffic();
    $display("%0d drops caused, %0d DROP_COUNT reads in flight", drops_caused, reads);
    if (drops_read != drops_caused) fail($sformatf("DROP_COUNT reads add up to %0d, %0d caused", drops_read, drops_caused));
  endtask

  // writes to both are refused, and change and clear nothing
  logic [31:0] newton_write_values [3] = '{32'd0, 32'd1, 32'hFFFF_FFFF};

  task automatic run_clear_refused();
    logic [31:0] newton;
    startup(2);
    apply_settings(CASE_SINGLE_0);
    send_case(CASE_SINGLE_1);
    wait_results();
    reg_read(ADDR_NEWTON_MAX, newton);
    if (newton == 0) fail("NEWTON_MAX zero after a detection");
    reg_check(ADDR_NEWTON_MAX, 32'd0, "NEWTON_MAX read again");

    drops_caused = 0;
    cut_detections(3, CASE_SINGLE_1);
    wait_results();
    foreach (newton_write_values[n]) begin
      reg_refused(1'b1, ADDR_DROP_COUNT, newton_write_values[n]);
      reg_refused(1'b1, ADDR_NEWTON_MAX, newton_write_values[n]);
    end
    reg_check(ADDR_DROP_COUNT, 32'd3, "DROP_COUNT after refused writes");
    reg_check(ADDR_NEWTON_MAX, newton, "NEWTON_MAX after refused writes");
    reg_check(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT read again");
    reg_check(ADDR_NEWTON_MAX, 32'd0, "NEWTON_MAX read again");
    foreach (newton_write_values[n]) begin
      reg_refused(1'b1, ADDR_DROP_COUNT, newton_write_values[n]);
      reg_refused(1'b1, ADDR_NEWTON_MAX, newton_write_values[n]);
    end
    reg_check(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after refused writes to zero registers");
    reg_check(ADDR_NEWTON_MAX, 32'd0, "NEWTON_MAX after refused writes to zero registers");
  endtask

  // Both registers loaded with a known value: three drops and the NEWTON_MAX of CASE_SINGLE_1
  logic [31:0] newton_known = '0;

  task automatic load_known();
    logic [31:0] data;
    wait_ready();
    apply_settings(CASE_SINGLE_0);
    reg_read(ADDR_DROP_COUNT, data);
    reg_read(ADDR_NEWTON_MAX, data);
    cut_detections(3, CASE_SINGLE_1);
    wait_results();
  endtask

  // A read in flight as each reset falls, at every cfg_clk cycle of the transfer, and a read
  // in the first and second cycle after each reset. After a core reset both
  // read zero. After a cfg reset alone a register holds its value unless the core half sampled
  // the read, and then it is cleared and the value is lost. The ports can't show whether an
  // abandoned read was sampled, so either value passes there, and the unit tests check the cycle.
  int reset_outcomes [3][3] = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
  int abandoned_cleared = 0;

  task automatic clear_after_reset(input int kind, input logic [15:0] address, input logic [31:0] known,
                                   input bit answered, input bit error, input logic [31:0] data,
                                   input bit refusal_allowed, input bit abandoned, input string where);
    logic [31:0] after;
    if (answered && !error && data !== known)
      fail($sformatf("%s: read of %h returns %h, held %h", where, address, data, known));
    if (answered && error && (!refusal_allowed || data !== '0))
      fail($sformatf("%s: read of %h refused with %h", where, address, data));
    wait_ready();
    if (kind != RESET_CFG)
      reg_check(address, 32'd0, $sformatf("%s: register after a core reset", where));
    else if (answered && !error)
      reg_check(address, 32'd0, $sformatf("%s: register after an answered read", where));
    else if (abandoned) begin
      reg_read(address, after);
      if (after !== 32'd0 && after !== known)
        fail($sformatf("%s: register after an abandoned read reads %h, held %h", where, after, known));
      if (after === 32'd0 && known !== 32'd0) abandoned_cleared++;
    end else
      reg_check(address, known, $sformatf("%s: register after a refused read", where));
  endtask

  task automatic run_clear_reset();
    logic [31:0] data;
    logic [31:0] known;
    logic [15:0] address;
    bit error;
    bit aborted;
    int span;
    startup(1);
    apply_settings(CASE_SINGLE_0);
    send_case(CASE_SINGLE_1);
    wait_results();
    reg_read(ADDR_NEWTON_MAX, newton_known);
    if (newton_known == 0) fail("NEWTON_MAX zero after a detection");
    span = 10;

    for (int kind = 0; kind < 3; kind++) begin
      for (int target = 0; target < 2; target++) begin
        address = target == 0 ? ADDR_DROP_COUNT : ADDR_NEWTON_MAX;

        // in flight as the reset falls; NEWTON_MAX only where its value outlives the reset
        for (int offset = 0; offset <= span && (target == 0 || kind == RESET_CFG); offset++) begin
          load_known();
          known = target == 0 ? 32'd3 : newton_known;
          fork
            access(1'b0, address, '0, data, error, aborted);
            begin
              wait (port_locked);
              @(negedge cfg_clk);
              repeat (offset) @(negedge cfg_clk);
              if (kind != RESET_CFG) core_reset_assert();
              if (kind != RESET_CORE) cfg_reset_assert();
              hold_low(kind == RESET_CFG ? 8 : 32, 4);
              @(negedge cfg_clk);
              if (kind != RESET_CFG) core_reset_release();
              if (kind != RESET_CORE) cfg_reset_release();
            end
          join
          reset_outcomes[kind][aborted ? 2 : error ? 1 : 0]++;
          clear_after_reset(kind, address, known, !aborted, error, data, kind != RESET_CFG, aborted,
                            $sformatf("%s %0d cycles into the read", reset_name(kind), offset));
        end

        // first and second cycle after the reset
        for (int offset = 0; offset < 2; offset++) begin
          load_known();
          known = target == 0 ? 32'd3 : newton_known;
          if (kind != RESET_CFG) known = '0;
          @(negedge cfg_clk);
          if (kind != RESET_CFG) core_reset_assert();
          if (kind != RESET_CORE) cfg_reset_assert();
          hold_low(kind == RESET_CFG ? 8 : 32, 4);
          port_take();
          @(negedge cfg_clk);
          if (kind != RESET_CFG) core_reset_release();
          if (kind != RESET_CORE) cfg_reset_release();
          if (offset != 0) @(negedge cfg_clk);
          access(1'b0, address, '0, data, error, aborted, 1'b1);
          if (aborted) fail("first read after a reset aborted");
          clear_after_reset(kind, address, known, 1'b1, error, data, 1'b1, 1'b0,
                            $sformatf("read %0d cycles after %s", offset + 1, reset_name(kind)));
        end
      end
      $display("%s across DROP_COUNT and NEWTON_MAX reads: %0d answered, %0d refused, %0d abandoned",
               reset_name(kind), reset_outcomes[kind][0], reset_outcomes[kind][1], reset_outcomes[kind][2]);
    end
    if (reset_outcomes[RESET_CFG][2] == 0 || reset_outcomes[RESET_CORE][1] == 0)
      fail("bench: the reset sweeps reached no abandoned or no refused read");

    // reads while core_rst_n is held low are refused
    load_known();
    @(negedge core_clk);
    core_reset_assert();
    hold_low(32, 4);
    reg_refused(1'b0, ADDR_DROP_COUNT, '0);
    reg_refused(1'b0, ADDR_NEWTON_MAX, '0);
    @(negedge core_clk);
    core_reset_release();
    wait_ready();
    reg_check(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after a core reset");
    reg_check(ADDR_NEWTON_MAX, 32'd0, "NEWTON_MAX after a core reset");
  endtask

  // A read abandoned by cfg_rst_n once the core half has answered it. cfg_rst_n falls a
  // number of core_clk cycles after the port takes the read, swept across the core half's
  // answer, and at least one abandoned read must have cleared its register.
  task automatic run_clear_abandon();
    logic [31:0] data;
    logic [31:0] known;
    logic [15:0] address;
    bit error;
    bit aborted;
    startup(1);
    apply_settings(CASE_SINGLE_0);
    send_case(CASE_SINGLE_1);
    wait_results();
    reg_read(ADDR_NEWTON_MAX, newton_known);
    for (int target = 0; target < 2; target++) begin
      address = target == 0 ? ADDR_DROP_COUNT : ADDR_NEWTON_MAX;
      abandoned_cleared = 0;
      for (int delay = 0; delay < 48; delay += 2) begin
        load_known();
        known = target == 0 ? 32'd3 : newton_known;
        fork
          access(1'b0, address, '0, data, error, aborted);
          begin
            wait (port_locked);
            repeat (delay) @(posedge core_clk);
            cfg_reset_assert();
            hold_low(8, 4);
            @(negedge cfg_clk);
            cfg_reset_release();
          end
        join
        clear_after_reset(RESET_CFG, address, known, !aborted, error, data, 1'b0, aborted,
                          $sformatf("cfg reset %0d core cycles into the read", delay));
        reg_check(target == 0 ? ADDR_NEWTON_MAX : ADDR_DROP_COUNT, target == 0 ? newton_known : 32'd3,
                  "other register after an abandoned read");
      end
      if (abandoned_cleared == 0)
        fail($sformatf("no read of %h abandoned by cfg_rst_n had cleared the register", address));
    end
  endtask

  // result chain with few free slots, then none for a while
  task automatic run_chain();
    logic [31:0] status;
    logic [31:0] finished;
    logic [31:0] cycles;
    int sent;
    int polls;
    startup(1);
    apply_settings(CASE_SINGLE_0);
    slot_percent = 85;
    for (int n = 0; n < 6; n++) send_case(CASE_SINGLE_0 + n % 4, -1);
    wait_results();
    apply_settings(CASE_WORKLOAD_5);
    slot_percent = 97;
    send_case(CASE_WORKLOAD_5);
    wait_results();

    // No free slot: the queue fills and the solver waits. Fourteen header-only results fit in
    // seven queued detections, one in the solver and a full buffer, so none may be dropped.
    apply_settings(CASE_ZERO_THRESH);
    slot_percent = 100;
    for (sent = 0; sent < 8; sent++) send_case(CASE_ZERO_THRESH);
    // A header-only detection takes about 4,400 / LANES cycles.
    for (; sent < 14; sent++) begin
      repeat (4400 / lanes + 100) @(posedge core_clk);
      send_case(CASE_ZERO_THRESH);
    end
    wait_sent();
    repeat (3 * (4400 / lanes + 100)) @(posedge core_clk);
    // A result is queued only with five words free, so twelve header words wait in the queue,
    // the thirteenth detection waits in the solver and the fourteenth in the buffer. Queued
    // detections already count in DET_COUNT.
    reg_read(ADDR_STATUS, status);
    $display("chain blocked: STATUS %h, %0d words waiting", status, expect_words.size());
    if (status !== 32'h0000_0711) fail($sformatf("STATUS %h with the chain blocked, expected 00000711", status));
    reg_check(ADDR_DET_COUNT, 6 + 1 + 12, "DET_COUNT with the chain blocked");
    if (expect_words.size() != sent) fail("results left while the chain was full");

    // the waiting detection's DET_CYCLES includes at least the 2,000 cycles held here
    repeat (2000) @(posedge core_clk);
    slot_percent = 50;
    polls = 0;
    do begin
      reg_read(ADDR_DET_COUNT, finished);
      polls++;
    end while (finished == 6 + 1 + 12 && polls < 200);
    reg_read(ADDR_DET_CYCLES, cycles);
    reg_check(ADDR_DET_COUNT, 6 + 1 + 13, "DET_COUNT around the DET_CYCLES read");
    $display("waiting detection: DET_CYCLES %0d", cycles);
    if (cycles <= 2000 + case_cycles(CASE_ZERO_THRESH))
      fail($sformatf("DET_CYCLES %0d of the detection that waited for the chain", cycles));
    wait_results();
    check_counts(6 + 1 + sent, 0);
  endtask

  // copy numbers: none assigned, another copy's detections, a number changed during capture
  task automatic run_copies();
    logic [31:0] finished;
    logic [31:0] cycles;
    int polls;
    power_on();
    write_positions();
    set_thresh(case_thresh(CASE_SINGLE_0));
    reg_write(ADDR_CTRL, 32'h0000_0002);
    ctrl_shadow = 32'h0000_0002;
    own_copy = 2'd3;
    slot_percent = 20;

    // no number enabled: every tag passes untaken
    for (int tag = 0; tag < 4; tag++) queue_detection(CASE_SINGLE_0 + tag, tag);
    wait_sent();
    repeat (3000) @(posedge core_clk);
    reg_check(ADDR_STATUS, 32'd0, "STATUS with no copy number");
    check_counts(0, 0);

    // copy 1: other tags pass untaken, ours is taken
    set_ctrl(1, 1'b1, case_limit(CASE_SINGLE_0));
    queue_detection(CASE_SINGLE_0, 0);
    queue_detection(CASE_SINGLE_1, 2);
    queue_detection(CASE_SINGLE_2, 3);
    send_case(CASE_SINGLE_3);
    wait_sent();
    wait_results();
    check_counts(1, 0);

    // Number changed to 3 during a capture with tag 1: that detection completes, and its words
    // carry 3 because it starts to load only after its last beat.
    expect_case(CASE_SINGLE_0, 3);
    queue_detection(CASE_SINGLE_0, 1, 7);
    while (det_history[0].first !== 1'b1 || det_history[0].valid !== 1'b1) @(posedge core_clk);
    set_ctrl(3, 1'b1, case_limit(CASE_SINGLE_0));
    if (beat_queue.size() == 0) fail("bench: the CTRL write came after the last beat");
    wait_sent();
    wait_results();

    // the next first beat is compared with the new number
    queue_detection(CASE_SINGLE_1, 1);
    send_case(CASE_SINGLE_2);
    wait_sent();
    wait_results();

    // a detection for 0 already under way when 0 becomes our number is not taken
    queue_detection(CASE_SINGLE_3, 0, 7);
    while (det_history[0].first !== 1'b1 || det_history[0].valid !== 1'b1 || det_history[0].tag !== 2'd0)
      @(posedge core_clk);
    set_ctrl(0, 1'b1, case_limit(CASE_SINGLE_0));
    if (beat_queue.size() == 0) fail("bench: the CTRL write came after the last beat");
    wait_sent();
    send_case(CASE_SINGLE_1);
    wait_sent();
    wait_results();
    check_counts(4, 0);

    // Settings written while one detection is solved and the next waits in the buffer. The first
    // keeps its own, the waiting one loads with the new number and THRESH, and copy_en low does
    // not discard it. With THRESH 0 the no-signal case would give four targets instead of none.
    set_thresh(case_thresh(CASE_WORKLOAD_0));
    set_ctrl(1, 1'b1, case_limit(CASE_WORKLOAD_0));
    expect_case(CASE_WORKLOAD_0, 1);
    expect_case(CASE_ZERO_THRESH, 2);
    queue_detection(CASE_WORKLOAD_0, 1);
    queue_detection(CASE_ZERO_THRESH, 1);
    wait_sent();
    repeat (100) @(posedge core_clk);
    reg_check(ADDR_STATUS, 32'h0000_0011, "STATUS with one detection solved and one waiting");
    set_thresh(case_thresh(CASE_ZERO_THRESH));
    set_ctrl(2, 1'b0, case_limit(CASE_ZERO_THRESH));
    reg_check(ADDR_DET_COUNT, 32'd4, "DET_COUNT after the writes");
    wait_results();
    check_detection_cycles(CASE_ZERO_THRESH);
    check_counts(6, 0);

    // the target limit in the same way, from four to two
    set_thresh(case_thresh(CASE_LIMIT_TWO));
    set_ctrl(2, 1'b1, case_limit(CASE_WORKLOAD_1));
    expect_case(CASE_WORKLOAD_1, 2);
    expect_case(CASE_LIMIT_TWO, 2);
    queue_detection(CASE_WORKLOAD_1, 2);
    queue_detection(CASE_LIMIT_TWO, 2);
    wait_sent();
    repeat (100) @(posedge core_clk);
    set_ctrl(2, 1'b1, case_limit(CASE_LIMIT_TWO));
    reg_check(ADDR_DET_COUNT, 32'd6, "DET_COUNT after the limit write");

    // the second detection's beats, written during the first one's load, held it back a cycle each
    polls = 0;
    do begin
      reg_read(ADDR_DET_COUNT, finished);
      polls++;
    end while (finished == 32'd6 && polls < 1000);
    reg_read(ADDR_DET_CYCLES, cycles);
    reg_check(ADDR_DET_COUNT, 32'd7, "DET_COUNT around the DET_CYCLES read");
    if (lanes == CASE_LANES && cycles != case_cycles(CASE_WORKLOAD_1) + BEATS)
      fail($sformatf("DET_CYCLES %0d with a detection captured during the load, model %0d plus %0d",
                     cycles, case_cycles(CASE_WORKLOAD_1), BEATS));
    wait_results();
    check_detection_cycles(CASE_LIMIT_TWO);
    check_counts(8, 0);

    // copy_en cleared during a capture: that detection completes, the next one is not taken
    set_ctrl(2, 1'b1, case_limit(CASE_SINGLE_0));
    expect_case(CASE_SINGLE_0, 2);
    queue_detection(CASE_SINGLE_0, 2, 7);
    while (det_history[0].first !== 1'b1 || det_history[0].valid !== 1'b1) @(posedge core_clk);
    set_ctrl(2, 1'b0, case_limit(CASE_SINGLE_0));
    if (beat_queue.size() == 0) fail("bench: the CTRL write came after the last beat");
    wait_sent();
    queue_detection(CASE_SINGLE_1, 2);
    wait_sent();
    wait_results();
    repeat (3000) @(posedge core_clk);
    check_counts(9, 0);

    // a first beat sent as cfg_ack rises for a CTRL write already meets the new number
    expect_case(CASE_SINGLE_2, 1);
    fork
      set_ctrl(1, 1'b1, case_limit(CASE_SINGLE_2));
      begin
        @(posedge cfg_clk iff (cfg_req === 1'b1 && cfg_ack === 1'b1));
        queue_detection(CASE_SINGLE_2, 1);
      end
    join
    wait_sent();
    wait_results();
    check_counts(10, 0);
    reg_check(ADDR_STATUS, 32'd0, "STATUS at the end");
  endtask

  // design assertions wait for the resets
  // From a random start state the design's flops hold arbitrary values until the
  // synchronised resets act, so its assertions are held off until both reset pins
  // have been low for four cfg_clk and eight core_clk cycles.
  initial begin
    $assertoff;
    repeat (4) @(posedge cfg_clk);
    repeat (8) @(posedge core_clk);
    $asserton;
  end

  // watchdog
  initial begin
    realtime limit_ns;
    limit_ns = 1_000_000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // run selection
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "detect";
    $display("run %s, core_clk %0.6f ns", test, core_period);
    case (test)
      "detect": run_detect();
      "workload": run_workload();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "both_reset": run_both_reset();
      "first_access": run_first_access();
      "bridge_reset": run_bridge_reset();
      "overflow": run_overflow();
      "chain": run_chain();
      "copies": run_copies();
      "clear_read": run_clear_read();
      "clear_refused": run_clear_refused();
      "clear_reset": run_clear_reset();
      "clear_abandon": run_clear_abandon();
      // The sign-off bench takes twelve runs at most, so one run holds all four.
      "clear": begin
        run_clear_read();
        run_clear_refused();
        run_clear_reset();
        run_clear_abandon();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
