// Testbench of two abutted copies against the model's cases
module tb_pair;

  `include "cases.svh"

  localparam int BEATS = 32;
  localparam int ELEMENTS = 128;
  localparam int QUIET_CYCLES = 64;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_PORT_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_CTRL = 16'h0100;
  localparam logic [15:0] ADDR_THRESH = 16'h0104;
  localparam logic [15:0] ADDR_STATUS = 16'h0108;
  localparam logic [15:0] ADDR_DET_COUNT = 16'h010C;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0110;
  localparam logic [15:0] ADDR_POS = 16'h0200;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0300;
  localparam logic [15:0] MARKER = 16'hC0DE;

  localparam int ACK_TIMEOUT = 400;
  localparam int READY_POLLS = 100;
  localparam int RESULT_TIMEOUT_CYCLES = 60000;

  // clocks
  real core_period = 0.694444;
  real cfg_period = 4.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.113;
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // pair under test, index 0 is copy A and 1 is copy B
  logic [1:0] core_rst_n = 2'b00;
  logic [1:0] cfg_rst_n = 2'b00;
  logic [1:0] cfg_req = 2'b00;
  logic [1:0] cfg_we = 2'b00;
  logic [15:0] cfg_addr [2] = '{16'd0, 16'd0};
  logic [31:0] cfg_wdata [2] = '{32'd0, 32'd0};
  logic [1:0] cfg_ack;
  logic [1:0] cfg_err;
  logic [31:0] cfg_rdata [2];

  logic [127:0] det_in_data = '0;
  logic det_in_valid = 1'b0;
  logic det_in_first = 1'b0;
  logic [1:0] det_in_tag = '0;
  logic [63:0] res_in_data = '0;
  logic res_in_valid = 1'b0;
  logic [3:0] res_in_tag = '0;
  logic [127:0] det_out_data;
  logic det_out_valid;
  logic det_out_first;
  logic [1:0] det_out_tag;
  logic [63:0] res_out_data;
  logic res_out_valid;
  logic [3:0] res_out_tag;

  kivu_doa_pair pair (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n_a(core_rst_n[0]),
    .cfg_rst_n_a(cfg_rst_n[0]),
    .cfg_req_a(cfg_req[0]),
    .cfg_we_a(cfg_we[0]),
    .cfg_addr_a(cfg_addr[0]),
    .cfg_wdata_a(cfg_wdata[0]),
    .cfg_ack_a(cfg_ack[0]),
    .cfg_err_a(cfg_err[0]),
    .cfg_rdata_a(cfg_rdata[0]),
    .core_rst_n_b(core_rst_n[1]),
    .cfg_rst_n_b(cfg_rst_n[1]),
    .cfg_req_b(cfg_req[1]),
    .cfg_we_b(cfg_we[1]),
    .cfg_addr_b(cfg_addr[1]),
    .cfg_wdata_b(cfg_wdata[1]),
    .cfg_ack_b(cfg_ack[1]),
    .cfg_err_b(cfg_err[1]),
    .cfg_rdata_b(cfg_rdata[1]),
    .det_in_data(det_in_data),
    .det_in_valid(det_in_valid),
    .det_in_first(det_in_first),
    .det_in_tag(det_in_tag),
    .res_in_data(res_in_data),
    .res_in_valid(res_in_valid),
    .res_in_tag(res_in_tag),
    .det_out_data(det_out_data),
    .det_out_valid(det_out_valid),
    .det_out_first(det_out_first),
    .det_out_tag(det_out_tag),
    .res_out_data(res_out_data),
    .res_out_valid(res_out_valid),
    .res_out_tag(res_out_tag)
  );

  // model cases
  logic [127:0] sample_mem [CASE_COUNT * BEATS];
  logic [67:0] expected_mem [CASE_COUNT * CASE_WORDS];
  logic [127:0] case_mem [CASE_COUNT];
  logic [7:0] position_mem [ELEMENTS];

  initial begin
    $readmemh("tests/cases/samples.hex", sample_mem);
    $readmemh("tests/cases/expected.hex", expected_mem);
    $readmemh("tests/cases/cases.hex", case_mem);
    $readmemh("tests/cases/positions.hex", position_mem);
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

  // cycle count and reset state of each copy
  longint core_cycle = 0;
  int core_low [2] = '{0, 0};
  int core_high [2] = '{0, 0};

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    for (int copy = 0; copy < 2; copy++) begin
      if (core_rst_n[copy] === 1'b1) begin
        core_high[copy] <= core_high[copy] + 1;
        core_low[copy] <= 0;
      end else begin
        core_low[copy] <= core_low[copy] + 1;
        core_high[copy] <= 0;
      end
    end
  end

  // failures
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("PAIR FAIL: %s (at %0t, core cycle %0d)", message, $realtime, core_cycle);
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  // detection bus driver on copy A's west side
  typedef struct packed {
    logic [127:0] data;
    logic first;
    logic [1:0] tag;
    logic [7:0] gap;
  } beat_t;

  beat_t beat_queue [$];
  int gap_left = 0;

  always @(negedge core_clk) begin
    beat_t beat;
    if (gap_left == 0 && beat_queue.size() != 0) begin
      beat = beat_queue.pop_front();
      det_in_valid <= 1'b1;
      det_in_first <= beat.first;
      det_in_tag <= beat.tag;
      det_in_data <= beat.data;
      gap_left = int'(beat.gap);
    end else begin
      if (gap_left != 0) gap_left--;
      det_in_valid <= 1'b0;
      det_in_first <= 1'b0;
      det_in_tag <= 2'(random_word());
      det_in_data <= {random_word(), random_word(), random_word(), random_word()};
    end
  end

  // gap -1 gives random gaps of 0 to 3 cycles
  task automatic queue_detection(input int number, input int tag, input int gap = -1);
    beat_t beat;
    for (int b = 0; b < BEATS; b++) begin
      beat.data = sample_mem[number * BEATS + b];
      beat.first = (b == 0);
      beat.tag = 2'(tag);
      beat.gap = (gap < 0) ? 8'($urandom_range(3)) : 8'(gap);
      beat_queue.push_back(beat);
    end
  endtask

  task automatic wait_sent();
    while (beat_queue.size() != 0 || gap_left != 0) @(posedge core_clk);
    repeat (2) @(posedge core_clk);
  endtask

  // result chain driver on copy A's west side
  // Occupied slots carry a numbered marker and copy number 2 or 3, so that neither copy
  // could have produced them. A slot pattern, when on, overrides the random share.
  int slot_percent = 0;
  bit pattern_on = 1'b0;
  logic [15:0] slot_pattern = '0;
  longint markers_sent = 0;

  always @(negedge core_clk) begin
    logic [3:0] tag;
    logic occupied;
    tag = 4'(random_word());
    if (pattern_on) occupied = slot_pattern[core_cycle % 16];
    else occupied = ($urandom_range(99) < slot_percent);
    if (occupied) begin
      tag[1] = 1'b1;
      res_in_valid <= 1'b1;
      res_in_data <= {MARKER, 48'(markers_sent)};
      markers_sent++;
    end else begin
      res_in_valid <= 1'b0;
      res_in_data <= {random_word(), random_word()};
    end
    res_in_tag <= tag;
  end

  // expected result words per copy, tag in bits 67:64
  // The expected words of each copy sit in a ring rather than a queue, because Verilator 5.046
  // pops both queues when an if and its else each pop one.
  localparam int RING = 64;
  logic [67:0] expect_ring [2][RING];
  int expect_head [2] = '{0, 0};
  int expect_tail [2] = '{0, 0};
  int sequence_number [2] = '{0, 0};
  int detections [2] = '{0, 0};
  int words_taken [2] = '{0, 0};

  task automatic expect_case(input int number, input int copy);
    logic [67:0] word;
    for (int n = 0; n < case_words(number); n++) begin
      word = expected_mem[number * CASE_WORDS + n];
      word[65:64] = 2'(copy);
      expect_ring[copy][expect_tail[copy] % RING] = word;
      expect_tail[copy]++;
    end
  endtask

  function automatic int owed(input int copy);
    return expect_tail[copy] - expect_head[copy];
  endfunction

  function automatic int words_owed();
    return owed(0) + owed(1);
  endfunction

  function automatic void take_word(input int copy, input logic [67:0] word);
    logic [67:0] expected;
    words_taken[copy]++;
    if (int'(word[65:64]) != copy) begin
      fail($sformatf("copy %s filled a slot with %h, which names copy %0d", copy == 0 ? "A" : "B",
                     word, word[65:64]));
      return;
    end
    if (owed(copy) == 0) begin
      fail($sformatf("unexpected result word %h from copy %0d", word, copy));
      return;
    end
    expected = expect_ring[copy][expect_head[copy] % RING];
    expect_head[copy]++;
    if (!expected[66]) expected[15:0] = 16'(sequence_number[copy]);
    if (word !== expected) fail($sformatf("copy %0d result word %h, expected %h", copy, word, expected));
    if (!expected[66]) sequence_number[copy]++;
  endfunction

  task automatic wait_results();
    int count = 0;
    while (words_owed() != 0) begin
      @(posedge core_clk);
      count++;
      if (count > RESULT_TIMEOUT_CYCLES) begin
        fail($sformatf("%0d words of copy A and %0d of copy B missing", owed(0), owed(1)));
        return;
      end
    end
    repeat (8) @(posedge core_clk);
  endtask

  // bus monitor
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

  det_bus_t det_west [3];
  det_bus_t det_mid [3];
  res_bus_t res_west [5];
  res_bus_t res_mid [3];
  longint markers_seen = 0;
  longint marker_last = -1;
  longint reset_watched_edges = 0;

  function automatic bit det_same(input det_bus_t left, input det_bus_t right);
    return {left.valid, left.first, left.tag, left.data} === {right.valid, right.first, right.tag, right.data};
  endfunction

  // The chain is watched on copy A's west side, between the copies and on copy B's east side.
  // Outputs seen at edge t were captured from the inputs sampled at edge t-2 of the same copy.
  always @(posedge core_clk) begin
    det_bus_t det_east;
    res_bus_t res_east;
    res_bus_t mid_now;

    for (int n = 2; n > 0; n--) det_west[n] = det_west[n - 1];
    for (int n = 2; n > 0; n--) det_mid[n] = det_mid[n - 1];
    for (int n = 4; n > 0; n--) res_west[n] = res_west[n - 1];
    for (int n = 2; n > 0; n--) res_mid[n] = res_mid[n - 1];
    det_west[0] = '{det_in_data, det_in_valid, det_in_first, det_in_tag};
    det_mid[0] = '{pair.det_mid_data, pair.det_mid_valid, pair.det_mid_first, pair.det_mid_tag};
    res_west[0] = '{res_in_data, res_in_valid, res_in_tag};
    res_mid[0] = '{pair.res_mid_data, pair.res_mid_valid, pair.res_mid_tag};
    det_east = '{det_out_data, det_out_valid, det_out_first, det_out_tag};
    res_east = '{res_out_data, res_out_valid, res_out_tag};
    mid_now = res_mid[0];

    // copy B in reset drives nothing east
    if (core_low[1] >= 3 || (core_high[1] >= 1 && core_high[1] <= 2)) begin
      if (det_out_valid !== 1'b0) fail("copy B drives a valid beat east in reset");
      if (res_out_valid !== 1'b0) fail("copy B drives an occupied slot east in reset");
      if (core_rst_n[1] === 1'b0) reset_watched_edges++;
    end
    if (core_low[1] >= 3) sequence_number[1] = 0;

    // copy A: beats pass, occupied slots pass, its own words only in free slots
    if (core_high[0] >= 6) begin
      if (!det_same(det_mid[0], det_west[2]))
        fail($sformatf("copy A passed beat %b/%b/%0d/%h as %b/%b/%0d/%h", det_west[2].valid, det_west[2].first,
                       det_west[2].tag, det_west[2].data, det_mid[0].valid, det_mid[0].first, det_mid[0].tag,
                       det_mid[0].data));
      if (res_west[2].valid === 1'b1) begin
        if (mid_now !== res_west[2])
          fail($sformatf("copy A changed occupied slot %0h/%h to %b/%0h/%h", res_west[2].tag, res_west[2].data,
                         mid_now.valid, mid_now.tag, mid_now.data));
      end else if (mid_now.valid === 1'b1) begin
        if (mid_now.tag[1:0] !== 2'd0) fail($sformatf("copy A filled a free slot with tag %0h", mid_now.tag));
      end else if (mid_now.valid !== 1'b0) begin
        fail("slot between the copies has an unknown valid");
      end
    end

    // copy B: the same, and every word leaving east is accounted for
    if (core_high[0] >= 8 && core_high[1] >= 6) begin
      if (res_west[4].valid === 1'b1 && res_east !== res_west[4])
        fail($sformatf("occupied slot %0h/%h left copy B as %b/%0h/%h", res_west[4].tag, res_west[4].data,
                       res_east.valid, res_east.tag, res_east.data));
      if (!det_same(det_east, det_mid[2]))
        fail($sformatf("copy B passed beat %b/%b/%0d/%h as %b/%b/%0d/%h", det_mid[2].valid, det_mid[2].first,
                       det_mid[2].tag, det_mid[2].data, det_east.valid, det_east.first, det_east.tag,
                       det_east.data));
      if (res_mid[2].valid === 1'b1) begin
        if (res_east !== res_mid[2]) begin
          fail($sformatf("copy B changed occupied slot %0h/%h to %b/%0h/%h", res_mid[2].tag, res_mid[2].data,
                         res_east.valid, res_east.tag, res_east.data));
        end else if (res_west[4].valid === 1'b1) begin
          // a marker, four cycles after it entered copy A
          if (res_east.data[63:48] !== MARKER || longint'(res_east.data[47:0]) <= marker_last)
            fail($sformatf("marker %h out of order after %0d", res_east.data, marker_last));
          marker_last = longint'(res_east.data[47:0]);
          markers_seen++;
        end else begin
          take_word(0, {res_east.tag, res_east.data});
        end
      end else if (res_east.valid === 1'b1) begin
        take_word(1, {res_east.tag, res_east.data});
      end else if (res_east.valid !== 1'b0) begin
        fail("res_out_valid unknown");
      end
    end
  end

  // register ports, one access at a time on each
  task automatic access(input int copy, input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int count;
    read_data = '0;
    error = 1'b1;
    @(negedge cfg_clk);
    cfg_we[copy] <= write;
    cfg_addr[copy] <= address;
    cfg_wdata[copy] <= data;
    cfg_req[copy] <= 1'b1;
    count = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_ack[copy] === 1'b1) begin
        read_data = cfg_rdata[copy];
        error = cfg_err[copy];
        break;
      end
      count++;
      if (count > ACK_TIMEOUT) begin
        fail($sformatf("copy %0d: no acknowledge for address %h", copy, address));
        break;
      end
    end
    @(negedge cfg_clk);
    cfg_req[copy] <= 1'b0;
    cfg_addr[copy] <= 16'(random_word());
    cfg_wdata[copy] <= random_word();
    count = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_ack[copy] === 1'b0) break;
      count++;
      if (count > ACK_TIMEOUT) begin
        fail($sformatf("copy %0d: acknowledge stuck high for address %h", copy, address));
        break;
      end
    end
  endtask

  task automatic reg_write(input int copy, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    access(copy, 1'b1, address, data, read_data, error);
    if (error) fail($sformatf("copy %0d: write %h to %h refused", copy, data, address));
  endtask

  task automatic reg_check(input int copy, input logic [15:0] address, input logic [31:0] expected,
                           input string name);
    logic [31:0] data;
    bit error;
    access(copy, 1'b0, address, '0, data, error);
    if (error) fail($sformatf("copy %0d: read of %s refused", copy, name));
    else if (data !== expected) fail($sformatf("copy %0d: %s reads %h, expected %h", copy, name, data, expected));
  endtask

  task automatic wait_ready(input int copy);
    logic [31:0] data;
    bit error;
    for (int poll = 0; poll < READY_POLLS; poll++) begin
      access(copy, 1'b0, ADDR_PORT_STATUS, '0, data, error);
      if (!error && data[0]) return;
    end
    fail($sformatf("copy %0d: PORT_STATUS never shows the core ready", copy));
  endtask

  task automatic write_positions(input int copy);
    for (int e = 0; e < ELEMENTS; e++) reg_write(copy, ADDR_POS + 16'(4 * e), {24'd0, position_mem[e]});
  endtask

  // copy number, enable and the settings of a case
  task automatic configure(input int copy, input int number, input int copy_number);
    reg_write(copy, ADDR_THRESH, case_thresh(number));
    reg_write(copy, ADDR_CTRL, {22'd0, case_limit(number), 5'd0, 1'b1, 2'(copy_number)});
  endtask

  task automatic check_counts(input int copy, input int finished);
    reg_check(copy, ADDR_DET_COUNT, finished, "DET_COUNT");
    reg_check(copy, ADDR_DROP_COUNT, 32'd0, "DROP_COUNT");
    reg_check(copy, ADDR_STATUS, 32'd0, "STATUS");
  endtask

  task automatic wait_queued(input int copy, input int detections);
    logic [31:0] status;
    bit error;
    for (int poll = 0; poll < 4000; poll++) begin
      access(copy, 1'b0, ADDR_STATUS, '0, status, error);
      if (!error && status[4:0] == 5'd0 && int'(status[10:8]) == detections) return;
    end
    fail($sformatf("copy %0d never holds %0d queued results", copy, detections));
  endtask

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

  task automatic quiet(input int cycles);
    slot_percent = 0;
    pattern_on = 1'b0;
    if (beat_queue.size() != 0) fail("bench: beats still queued at a quiet period");
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic power_on();
    logic [31:0] id;
    bit error;
    core_rst_n <= 2'b00;
    cfg_rst_n <= 2'b00;
    hold_low(40, 6);
    @(negedge cfg_clk);
    cfg_rst_n <= 2'b11;
    @(negedge core_clk);
    core_rst_n <= 2'b11;
    wait_ready(0);
    wait_ready(1);
    access(0, 1'b0, ADDR_ID, '0, id, error);
    $display("LANES %0d", id[7:0]);
    write_positions(0);
    write_positions(1);
  endtask

  // Each copy takes only the detections with its own number, and words keep their order.
  task automatic run_copies();
    configure(0, CASE_SINGLE_0, 0);
    configure(1, CASE_MIDWAY, 1);
    reg_check(0, ADDR_CTRL, {22'd0, case_limit(CASE_SINGLE_0), 6'b000001, 2'd0}, "CTRL");
    reg_check(1, ADDR_CTRL, {22'd0, case_limit(CASE_MIDWAY), 6'b000001, 2'd1}, "CTRL");
    slot_percent = 20;
    queue_detection(CASE_SINGLE_0, 0);
    queue_detection(CASE_MIDWAY, 1);
    queue_detection(CASE_SINGLE_1, 0);
    queue_detection(CASE_SINGLE_2, 2);
    queue_detection(CASE_WRAP_PLUS, 1);
    queue_detection(CASE_SINGLE_3, 3);
    queue_detection(CASE_SINGLE_2, 0);
    queue_detection(CASE_ZERO_THRESH, 1);
    expect_case(CASE_SINGLE_0, 0);
    expect_case(CASE_SINGLE_1, 0);
    expect_case(CASE_SINGLE_2, 0);
    expect_case(CASE_MIDWAY, 1);
    expect_case(CASE_WRAP_PLUS, 1);
    expect_case(CASE_ZERO_THRESH, 1);
    wait_sent();
    wait_results();
    detections = '{3, 3};
    check_counts(0, detections[0]);
    check_counts(1, detections[1]);
    $display("copies: copy A %0d words, copy B %0d words", words_taken[0], words_taken[1]);
  endtask

  // Results wait behind a fully occupied chain, then leave through the free slots of a pattern.
  task automatic free_slot_round(input logic [15:0] pattern, input int case_a [2], input int case_b [2]);
    int queued;
    int cycles;
    slot_pattern = 16'hFFFF;
    pattern_on = 1'b1;
    for (int n = 0; n < 2; n++) begin
      queue_detection(case_a[n], 0);
      queue_detection(case_b[n], 1);
      expect_case(case_a[n], 0);
      expect_case(case_b[n], 1);
    end
    queued = words_owed();
    wait_sent();
    wait_queued(0, 2);
    wait_queued(1, 2);
    if (words_owed() != queued) fail($sformatf("%0d words left on a fully occupied chain", queued - words_owed()));

    slot_pattern = pattern;
    cycles = 0;
    while (words_owed() != 0 && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (words_owed() != 0) fail($sformatf("pattern %h: %0d words never left", pattern, words_owed()));
    repeat (8) @(posedge core_clk);
    pattern_on = 1'b0;
    slot_percent = 0;
    repeat (8) @(posedge core_clk);
    if (markers_seen != markers_sent)
      fail($sformatf("%0d occupied slots entered copy A, %0d left copy B", markers_sent, markers_seen));
    detections[0] += 2;
    detections[1] += 2;
    $display("free slots: pattern %h, %0d words in %0d cycles, %0d occupied slots passed so far", pattern,
             queued, cycles, markers_seen);
  endtask

  task automatic run_free_slots();
    free_slot_round(16'hFFFE, '{CASE_SINGLE_3, CASE_NEWTON_TIE}, '{CASE_WRAP_MINUS, CASE_ZERO_THRESH});
    free_slot_round(16'h7F7F, '{CASE_SMALL_SUMS, CASE_SINGLE_0}, '{CASE_CLOSE_PAIR, CASE_ZERO_THRESH});
    free_slot_round(16'hAAAA, '{CASE_SINGLE_1, CASE_SINGLE_2}, '{CASE_MIDWAY, CASE_WEAK_TARGET});
    free_slot_round(16'h0001, '{CASE_SINGLE_3, CASE_SINGLE_0}, '{CASE_WRAP_PLUS, CASE_ZERO_THRESH});
    check_counts(0, detections[0]);
    check_counts(1, detections[1]);
  endtask

  // Copy B reset alone between quiet periods, then its number written again.
  task automatic run_one_reset();
    longint watched;
    quiet(QUIET_CYCLES + 4);
    if (words_owed() != 0) fail("results still owed before the reset of copy B");
    watched = reset_watched_edges;
    @(negedge core_clk);
    core_rst_n[1] <= 1'b0;
    hold_low(32, 4);
    @(negedge core_clk);
    core_rst_n[1] <= 1'b1;
    quiet(QUIET_CYCLES);
    watched = reset_watched_edges - watched;
    if (watched < 29) fail($sformatf("bench: east outputs watched for %0d edges of the reset", watched));
    wait_ready(1);
    reg_check(1, ADDR_CTRL, CTRL_RESET, "CTRL after its core reset");
    check_counts(1, 0);
    reg_check(0, ADDR_CTRL, {22'd0, case_limit(CASE_SINGLE_0), 6'b000001, 2'd0}, "CTRL");

    // copy A's results pass copy B, and the detection for copy 1 is taken by neither
    slot_percent = 20;
    queue_detection(CASE_SINGLE_0, 1);
    queue_detection(CASE_SINGLE_1, 0);
    expect_case(CASE_SINGLE_1, 0);
    wait_sent();
    wait_results();
    repeat (2000) @(posedge core_clk);
    detections = '{detections[0] + 1, 0};
    check_counts(0, detections[0]);
    check_counts(1, detections[1]);

    // copy B works again once its number is written
    write_positions(1);
    configure(1, CASE_SINGLE_2, 1);
    queue_detection(CASE_SINGLE_2, 1);
    queue_detection(CASE_SMALL_SUMS, 0);
    expect_case(CASE_SINGLE_2, 1);
    expect_case(CASE_SMALL_SUMS, 0);
    wait_sent();
    wait_results();
    detections = '{detections[0] + 1, 1};
    check_counts(0, detections[0]);
    check_counts(1, detections[1]);
    slot_percent = 0;
    repeat (8) @(posedge core_clk);
    if (markers_seen != markers_sent)
      fail($sformatf("%0d occupied slots entered copy A, %0d left copy B", markers_sent, markers_seen));
    $display("one reset: copy B east outputs low for %0d edges in reset", watched);
  endtask

  // This run goes beyond the integration rule. Copy B is reset while beats and occupied slots
  // arrive, to show that its east outputs stay low for the whole reset. Slots sent meanwhile are lost.
  task automatic run_reset_under_traffic();
    longint edges_before;
    edges_before = reset_watched_edges;
    slot_percent = 40;
    for (int n = 0; n < 3; n++) queue_detection(CASE_SINGLE_0 + n, 3, 0);
    repeat (40) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n[1] <= 1'b0;
    hold_low(32, 4);
    @(negedge core_clk);
    core_rst_n[1] <= 1'b1;
    wait_sent();
    slot_percent = 0;
    repeat (QUIET_CYCLES) @(posedge core_clk);
    if (reset_watched_edges - edges_before < 30) fail("bench: reset under traffic too short");
    if (words_owed() != 0) fail("words owed after the reset under traffic");
  endtask

  // design assertions wait for the resets to act on a random start state
  initial begin
    $assertoff;
    repeat (4) @(posedge cfg_clk);
    repeat (8) @(posedge core_clk);
    $asserton;
  end

  // watchdog
  initial begin
    realtime limit_ns;
    limit_ns = 400_000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail("watchdog: the run did not finish");
    $fatal(1, "PAIR FAIL: watchdog");
  end

  initial begin
    power_on();
    run_copies();
    run_free_slots();
    run_one_reset();
    run_reset_under_traffic();
    if (errors != 0) $fatal(1, "PAIR FAIL: %0d errors", errors);
    $display("PAIR PASS");
    $finish;
  end

endmodule
