// Reset from an unknown start: no control output of kivu_doa is X or Z after reset.
//
// Every flop and memory starts at X, and only the two reset pins bring the design to a
// known state. We hold both pins low for their minimum lengths, then watch the control
// outputs of each domain from its pin's release to the end. A read of ID and one
// detection from the model's cases then run, and every data output must be known, and
// the result words must match the model, whenever the matching valid is high.
module tb_fourstate;

  `include "cases.svh"

  localparam int BEATS = 32;
  localparam int ELEMENTS = 128;
  localparam int CASE_NUMBER = CASE_SINGLE_0;
  localparam logic [1:0] COPY = 2'd1;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_PORT_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_CTRL = 16'h0100;
  localparam logic [15:0] ADDR_THRESH = 16'h0104;
  localparam logic [15:0] ADDR_POS = 16'h0200;

  localparam int ACK_TIMEOUT = 400;
  localparam int READY_POLLS = 100;
  localparam int RESULT_TIMEOUT_CYCLES = 40000;

  // clocks
  localparam realtime CORE_PERIOD = 0.694444;
  localparam realtime CFG_PERIOD = 4.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.113;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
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

  // failures
  int errors = 0;
  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("FOURSTATE FAIL: %s (at %0t, core cycle %0d)", message, $realtime, core_cycle);
    $error("%s", message);
  endfunction

  // unknown control outputs
  bit core_armed = 1'b0;
  bit cfg_armed = 1'b0;

  function automatic void check_core_controls(input string where);
    if ($isunknown({det_out_valid, det_out_first, det_out_tag, res_out_valid, res_out_tag}))
      fail($sformatf("core control outputs unknown %s: det_out valid %b first %b tag %b, res_out valid %b tag %b",
                     where, det_out_valid, det_out_first, det_out_tag, res_out_valid, res_out_tag));
  endfunction

  function automatic void check_cfg_controls(input string where);
    if ($isunknown({cfg_ack, cfg_err}))
      fail($sformatf("cfg control outputs unknown %s: cfg_ack %b cfg_err %b", where, cfg_ack, cfg_err));
    if (scan_out !== '0)
      fail($sformatf("scan_out is %b %s, expected low", scan_out, where));
  endfunction

  // Any change between edges is caught here as well as at the edges below.
  always @(det_out_valid, det_out_first, det_out_tag, res_out_valid, res_out_tag)
    if (core_armed) check_core_controls("on a change");

  always @(cfg_ack, cfg_err, scan_out)
    if (cfg_armed) check_cfg_controls("on a change");

  // data outputs while valid
  always @(posedge core_clk) begin
    if (core_armed) begin
      check_core_controls("at a core_clk edge");
      if (det_out_valid === 1'b1 && $isunknown(det_out_data))
        fail($sformatf("det_out_data unknown while valid: %h", det_out_data));
      if (res_out_valid === 1'b1 && $isunknown(res_out_data))
        fail($sformatf("res_out_data unknown while valid: %h", res_out_data));
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_armed) begin
      check_cfg_controls("at a cfg_clk edge");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        fail($sformatf("cfg_rdata unknown while cfg_ack is high: %h", cfg_rdata));
    end
  end

  // detection bus driver
  logic [127:0] beat_queue [$];
  int beats_sent = 0;

  always @(negedge core_clk) begin
    if (beat_queue.size() != 0) begin
      det_in_data <= beat_queue.pop_front();
      det_in_valid <= 1'b1;
      det_in_first <= (beats_sent == 0);
      det_in_tag <= COPY;
      beats_sent++;
    end else begin
      det_in_data <= '0;
      det_in_valid <= 1'b0;
      det_in_first <= 1'b0;
      det_in_tag <= '0;
    end
  end

  // result words, compared with the model
  logic [67:0] expect_words [$];
  int words_received = 0;

  always @(posedge core_clk) begin
    logic [67:0] expected;
    if (core_armed && res_out_valid === 1'b1) begin
      words_received++;
      if (expect_words.size() == 0) begin
        fail($sformatf("unexpected result word %h/%h", res_out_tag, res_out_data));
      end else begin
        expected = expect_words.pop_front();
        if ({res_out_tag, res_out_data} !== expected)
          fail($sformatf("result word %h/%h, expected %h", res_out_tag, res_out_data, expected));
      end
    end
  end

  // register port master
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int count;
    @(negedge cfg_clk);
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;

    count = 0;
    do begin
      @(posedge cfg_clk);
      count++;
    end while (cfg_ack !== 1'b1 && count <= ACK_TIMEOUT);
    if (count > ACK_TIMEOUT) fail($sformatf("no acknowledge for address %h", address));
    read_data = cfg_rdata;
    error = cfg_err;

    @(negedge cfg_clk);
    cfg_req <= 1'b0;
    count = 0;
    do begin
      @(posedge cfg_clk);
      count++;
    end while (cfg_ack !== 1'b0 && count <= ACK_TIMEOUT);
    if (count > ACK_TIMEOUT) fail($sformatf("acknowledge stuck high for address %h", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    access(1'b1, address, data, read_data, error);
    if (error !== 1'b0 || read_data !== '0)
      fail($sformatf("write %h to %h gave error %b, data %h", data, address, error, read_data));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    access(1'b0, address, '0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %h gave error %b", address, error));
  endtask

  // reset pins, each held for its minimum length from time zero
  initial begin
    fork
      repeat (4) @(posedge cfg_clk);
      repeat (8) @(posedge core_clk);
    join
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
    #0.001;
    cfg_armed = 1'b1;
    check_cfg_controls("at the cfg_rst_n release");
  end

  initial begin
    fork
      repeat (32) @(posedge core_clk);
      repeat (4) @(posedge cfg_clk);
    join
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    #0.001;
    core_armed = 1'b1;
    check_core_controls("at the core_rst_n release");
  end

  // The check means nothing unless the design starts unknown, so a known start fails.
  initial begin
    #0.1;
    if (!$isunknown(det_out_valid) || !$isunknown(res_out_valid) || !$isunknown(cfg_ack))
      fail($sformatf("outputs known before the first clock edge (det %b res %b ack %b), not a four-state start",
                     det_out_valid, res_out_valid, cfg_ack));
  end

  // run
  initial begin
    logic [31:0] data;
    logic [67:0] word;
    int polls;
    wait (core_armed && cfg_armed);
    repeat (2) @(negedge cfg_clk);

    // ID, a cfg register
    reg_read(ADDR_ID, data);
    if ($isunknown(data) || data[31:16] !== 16'h0002 || data[15:8] !== 8'h00
        || data[7:0] < 8'd2 || data[7:0] > 8'd6)
      fail($sformatf("ID reads %h", data));
    $display("ID %h", data);

    // core ready
    polls = 0;
    do begin
      reg_read(ADDR_PORT_STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < READY_POLLS);
    if (data[0] !== 1'b1) fail("PORT_STATUS never shows the core ready");

    // settings and positions
    for (int e = 0; e < ELEMENTS; e++) reg_write(ADDR_POS + 16'(4 * e), {24'd0, position_mem[e]});
    reg_write(ADDR_THRESH, case_mem[CASE_NUMBER][31:0]);
    reg_write(ADDR_CTRL, {22'd0, case_mem[CASE_NUMBER][33:32], 5'd0, 1'b1, COPY});

    // one detection, the first since reset, so its sequence number is 0
    for (int n = 0; n < int'(case_mem[CASE_NUMBER][47:40]); n++) begin
      word = expected_mem[CASE_NUMBER * CASE_WORDS + n];
      word[65:64] = COPY;
      if (!word[66]) word[15:0] = 16'd0;
      expect_words.push_back(word);
    end
    for (int b = 0; b < BEATS; b++) beat_queue.push_back(sample_mem[CASE_NUMBER * BEATS + b]);
    $display("case %0d sent with %0d result words expected", CASE_NUMBER, expect_words.size());

    polls = 0;
    while (expect_words.size() != 0 && polls < RESULT_TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      polls++;
    end
    if (expect_words.size() != 0) fail($sformatf("%0d result words missing", expect_words.size()));
    repeat (20) @(posedge core_clk);
    if (words_received != int'(case_mem[CASE_NUMBER][47:40]))
      fail($sformatf("%0d result words received", words_received));

    if (errors != 0) $display("FOURSTATE FAIL: %0d errors", errors);
    else $display("FOURSTATE PASS: %0d result words, %0d core cycles", words_received, core_cycle);
    $finish;
  end

endmodule
