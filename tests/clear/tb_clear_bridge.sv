// Clear on read of DROP_COUNT and NEWTON_MAX through the register port and the bridge
`timescale 1ps / 1ps

module tb_clear_bridge #(
  parameter int LANES = 4
);

  localparam int CORE_PERIOD = 694;
  localparam int CFG_PERIOD = 4000;
  localparam int CORE_RESET_TIME = 32 * CORE_PERIOD;
  localparam int CFG_RESET_TIME = 4 * CFG_PERIOD;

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

  // clocks
  // cfg_clk starts at an even offset, so its edges never meet a core_clk
  // edge and the synchroniser latency is the same for every access.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  int cfg_phase;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    if (!$value$plusargs("cfg_phase=%d", cfg_phase)) begin
      cfg_phase = 1238;
    end
    #(cfg_phase);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic core_rst;
  logic cfg_rst;
  logic core_rst_in_cfg;
  logic cfg_rst_in_core;

  kivu_reset_sync core_reset_sync (.clk(core_clk), .rst_n(core_rst_n), .rst(core_rst));
  kivu_reset_sync cfg_reset_sync (.clk(cfg_clk), .rst_n(cfg_rst_n), .rst(cfg_rst));
  kivu_reset_sync core_reset_cfg_sync (.clk(cfg_clk), .rst_n(core_rst_n), .rst(core_rst_in_cfg));
  kivu_reset_sync cfg_reset_core_sync (.clk(core_clk), .rst_n(cfg_rst_n), .rst(cfg_rst_in_core));

  // register port
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic bridge_req;
  logic bridge_we;
  logic [7:0] bridge_index;
  logic [31:0] bridge_wdata;
  logic bridge_ack;
  logic bridge_err;
  logic [31:0] bridge_rdata;

  kivu_reg_port #(
    .LANES(LANES)
  ) reg_port (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .core_rst(core_rst_in_cfg),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .bridge_req(bridge_req),
    .bridge_we(bridge_we),
    .bridge_index(bridge_index),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_err(bridge_err),
    .bridge_rdata(bridge_rdata)
  );

  // core half
  logic [1:0] copy_id;
  logic copy_en;
  logic [2:0] target_limit;
  logic [31:0] thresh;
  logic busy;
  logic drop;
  logic newton_max_clear;
  logic [31:0] newton_max;
  logic pos_we;
  logic [6:0] pos_index;
  logic [7:0] pos_wdata;
  logic [LANES-1:0][7:0] pos_rdata;

  localparam logic [3:0] BUFFER_COUNT = 4'd3;
  localparam logic [2:0] RESULTS_QUEUED = 3'd2;
  localparam logic [31:0] DET_COUNT = 32'h0BAD_F00D;
  localparam logic [31:0] DET_CYCLES = 32'd7321;

  kivu_bridge_core #(
    .LANES(LANES)
  ) bridge_core (
    .clk(core_clk),
    .rst(core_rst),
    .cfg_rst(cfg_rst_in_core),
    .test_enable(1'b0),
    .bridge_req(bridge_req),
    .bridge_we(bridge_we),
    .bridge_index(bridge_index),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_err(bridge_err),
    .bridge_rdata(bridge_rdata),
    .copy_id(copy_id),
    .copy_en(copy_en),
    .target_limit(target_limit),
    .thresh(thresh),
    .busy(busy),
    .buffer_count(BUFFER_COUNT),
    .results_queued(RESULTS_QUEUED),
    .det_count(DET_COUNT),
    .newton_max(newton_max),
    .newton_max_clear(newton_max_clear),
    .det_cycles(DET_CYCLES),
    .drop(drop),
    .pos_we(pos_we),
    .pos_index(pos_index),
    .pos_wdata(pos_wdata),
    .pos_rdata(pos_rdata)
  );

  // position table, one value per element in every lane
  logic [7:0] positions [128];

  always @(posedge core_clk) begin
    if (core_rst) begin
      for (int e = 0; e < 128; e++) begin
        positions[e] <= 8'd0;
      end
    end else if (pos_we) begin
      positions[pos_index] <= pos_wdata;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pos_rdata[lane] = positions[pos_index];
    end
  end

  // failures and cases
  int errors = 0;
  int case_errors;
  string case_name;
  int cases_passed = 0;
  int cases_failed = 0;

  task automatic fail(string message);
    errors++;
    case_errors++;
    if (errors < 40) begin
      $display("ERROR at %0t ps in %s: %s", $time, case_name, message);
    end
  endtask

  task automatic case_begin(string name);
    case_name = name;
    case_errors = 0;
  endtask

  task automatic case_end();
    if (case_errors == 0) begin
      cases_passed++;
      $display("ok    %s", case_name);
    end else begin
      cases_failed++;
      $display("FAIL  %s: %0d errors", case_name, case_errors);
    end
  endtask

  // Sampling cycle monitor
  // The core half samples its answer in the core_clk cycle that ends with the
  // edge at which bridge_ack rises. A bridge reset at that edge keeps the
  // acknowledge low, so the probe of the EXECUTE state marks the cycle then.
  int core_edge = 0;
  int sample_edge = 0;
  int samples = 0;
  int clear_pulses = 0;
  int newton_reads_sampled = 0;
  bit drop_at_sample;

  always @(posedge core_clk) begin
    bit clear_before;
    bit execute_before;
    bit ack_before;
    bit drop_before;
    bit reset_before;
    bit newton_read;
    clear_before = newton_max_clear;
    execute_before = bridge_core.execute;
    ack_before = bridge_ack;
    drop_before = drop;
    reset_before = core_rst || cfg_rst_in_core;
    newton_read = !bridge_we && bridge_index == ADDR_NEWTON_MAX[9:2];
    #1;
    core_edge++;
    if (!ack_before && bridge_ack && bridge_index[7] == 1'b0) begin
      sample_edge = core_edge;
      samples++;
      drop_at_sample = drop_before;
      if (!execute_before) begin
        fail("acknowledge rose without an EXECUTE cycle before it");
      end
      if (newton_read) begin
        newton_reads_sampled++;
        if (!clear_before) begin
          fail("no newton_max_clear in the sampling cycle of a NEWTON_MAX read");
        end
      end
    end
    if (clear_before) begin
      clear_pulses++;
      if (!execute_before || !newton_read) begin
        fail("newton_max_clear outside the sampling cycle of a NEWTON_MAX read");
      end else if (!(bridge_ack && !ack_before) && !reset_before) begin
        fail("newton_max_clear with no answer and no reset");
      end
    end
  end

  // drops counted since the last core reset, as the core half sees them
  int drops_counted = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      drops_counted <= 0;
    end else if (drop) begin
      drops_counted <= drops_counted + 1;
    end
  end

  task automatic drops(input int count);
    for (int d = 0; d < count; d++) begin
      @(posedge core_clk);
      #1;
      drop = 1;
      @(posedge core_clk);
      #1;
      drop = 0;
    end
    repeat (2) @(posedge core_clk);
  endtask

  // register port master
  bit abandon;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output bit acked, output bit failed, output logic [31:0] read_data);
    int guard;
    @(posedge cfg_clk);
    #1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1;
    acked = 0;
    failed = 0;
    read_data = '0;
    guard = 0;
    while (!acked && !abandon && guard < 200) begin
      @(negedge cfg_clk);
      if (cfg_ack && !abandon) begin
        acked = 1;
        failed = cfg_err;
        read_data = cfg_rdata;
      end
      guard++;
    end
    if (guard == 200) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    @(posedge cfg_clk);
    #1;
    cfg_req = 0;
    cfg_we = 1'($urandom);
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
    guard = 0;
    while (cfg_ack && !abandon && guard < 200) begin
      @(negedge cfg_clk);
      guard++;
    end
    if (guard == 200) begin
      fail("cfg_ack stays high");
    end
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value);
    bit acked;
    bit failed;
    access(0, address, 32'd0, acked, failed, value);
    if (!acked || failed) begin
      fail($sformatf("read %h: acked %0d err %0d", address, acked, failed));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    read_value(address, value);
    if (value !== want) begin
      fail($sformatf("%s: read %h returns %0d (%h), expected %0d (%h)", what, address, value, value,
                     want, want));
    end
  endtask

  task automatic write_refused(input logic [15:0] address, input logic [31:0] data);
    bit acked;
    bit failed;
    logic [31:0] value;
    access(1, address, data, acked, failed, value);
    if (!acked || !failed || value !== 32'd0) begin
      fail($sformatf("write to %h: acked %0d err %0d rdata %h, expected err 1", address, acked,
                     failed, value));
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    bit acked;
    bit failed;
    int guard;
    guard = 0;
    value = 0;
    while (value != 32'd1 && guard < 40) begin
      access(0, ADDR_PORT_STATUS, 32'd0, acked, failed, value);
      guard++;
    end
    if (guard == 40) begin
      fail("core never ready");
    end
  endtask

  task automatic pulse_cfg_reset();
    cfg_rst_n = 0;
    abandon = 1;
    #(CFG_RESET_TIME + 8 * CORE_PERIOD);
    cfg_rst_n = 1;
  endtask

  // DROP_COUNT to zero, checked
  task automatic drop_count_zero();
    logic [31:0] value;
    read_value(ADDR_DROP_COUNT, value);
    read_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after a clearing read");
  endtask

  // A DROP_COUNT read with drops placed relative to its sampling cycle. Edge 1
  // is the first core_clk edge after bridge_req rises, and edge n ends cycle n.
  int latency;

  task automatic timed_read(input logic [15:0] address, input int offsets [$],
                            output logic [31:0] value);
    bit acked;
    bit failed;
    int last;
    last = latency + 3;
    foreach (offsets[n]) begin
      if (latency + offsets[n] < 1) begin
        fail($sformatf("offset %0d before the request", offsets[n]));
      end
    end
    fork
      access(0, address, 32'd0, acked, failed, value);
      begin
        int request_edge;
        @(posedge bridge_req);
        request_edge = core_edge;
        for (int edge_number = 1; edge_number <= last + 1; edge_number++) begin
          drop = 1'b0;
          foreach (offsets[n]) begin
            if (edge_number == latency + offsets[n]) begin
              drop = 1'b1;
            end
          end
          @(posedge core_clk);
          #1;
        end
        drop = 1'b0;
        if (sample_edge - request_edge != latency) begin
          fail($sformatf("answer sampled at edge %0d after the request, expected %0d",
                         sample_edge - request_edge, latency));
        end
      end
    join
    if (!acked || failed) begin
      fail($sformatf("timed read of %h: acked %0d err %0d", address, acked, failed));
    end
  endtask

  // drop cases around the sampling cycle
  task automatic drop_timing(input int offsets [$], input string name);
    logic [31:0] value;
    int counted_before;
    int counted_after;
    bit in_sample;
    case_begin(name);
    drop_count_zero();
    drops(3);
    counted_before = 3;
    counted_after = 0;
    in_sample = 0;
    foreach (offsets[n]) begin
      if (offsets[n] == 0) begin
        in_sample = 1;
      end
      if (offsets[n] < 0) begin
        counted_before++;
      end else begin
        counted_after++;
      end
    end
    timed_read(ADDR_DROP_COUNT, offsets, value);
    if (value !== 32'(counted_before)) begin
      fail($sformatf("DROP_COUNT read returns %0d, expected %0d", value, counted_before));
    end
    if (drop_at_sample != in_sample) begin
      fail("drop input in the sampling cycle not as planned");
    end
    read_expect(ADDR_DROP_COUNT, 32'(counted_after), "DROP_COUNT after the timed read");
    read_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after a second read");
    case_end();
  endtask

  // One DROP_COUNT read, with cfg_rst_n asserted a given time after the
  // request rises. The register is cleared exactly when the core half sampled.
  int abandon_cleared;
  int abandon_kept;

  task automatic abandon_sweep(input int delay);
    bit acked;
    bit failed;
    logic [31:0] value;
    int mark;
    drop_count_zero();
    drops(2);
    mark = executes;
    abandon = 0;
    fork
      access(0, ADDR_DROP_COUNT, 32'd0, acked, failed, value);
      begin
        @(posedge cfg_req);
        #(delay);
        pulse_cfg_reset();
      end
    join
    abandon = 0;
    wait_core_ready();
    if (acked && (failed || value !== 32'd2)) begin
      fail($sformatf("abandoned read at %0d ps acknowledged with err %0d data %0d", delay, failed,
                     value));
    end
    if (executes != mark) begin
      abandon_cleared++;
      read_expect(ADDR_DROP_COUNT, 32'd0, $sformatf("DROP_COUNT sampled, reset at %0d ps", delay));
    end else begin
      abandon_kept++;
      read_expect(ADDR_DROP_COUNT, 32'd2, $sformatf("DROP_COUNT not sampled, reset at %0d ps", delay));
    end
  endtask

  // the probe counts an EXECUTE cycle stopped by a reset as a sample as well
  int executes = 0;

  always @(posedge core_clk) begin
    if (bridge_core.execute && bridge_index == ADDR_DROP_COUNT[9:2] && !bridge_we) begin
      executes <= executes + 1;
    end
  end


  // Core reset released around a DROP_COUNT read, with a drop in every other
  // core_clk cycle. A read refused with cfg_err must leave every drop in the
  // register, and an answered read plus the next one must hold them all.
  int refused_with_drops;
  int answered_after_reset;

  task automatic core_release_sweep(input int delay);
    bit acked;
    bit failed;
    logic [31:0] value;
    logic [31:0] rest;
    bit train;
    core_rst_n = 0;
    train = 1;
    fork
      begin
        #(CORE_RESET_TIME + 4 * CFG_PERIOD);
        core_rst_n = 1;
      end
      begin
        #(delay);
        access(0, ADDR_DROP_COUNT, 32'd0, acked, failed, value);
        train = 0;
      end
      while (train) begin
        @(posedge core_clk);
        #1;
        drop = !drop && !core_rst;
      end
    join
    drop = 0;
    wait (core_rst_n === 1'b1);
    repeat (4) @(posedge core_clk);
    wait_core_ready();
    read_value(ADDR_DROP_COUNT, rest);
    if (!acked) begin
      fail($sformatf("read around the release at %0d ps not acknowledged", delay));
    end else if (failed) begin
      if (value !== 32'd0) begin
        fail($sformatf("refused read returns %h", value));
      end
      if (rest !== 32'(drops_counted)) begin
        fail($sformatf("refused read at %0d ps: DROP_COUNT %0d, %0d drops counted", delay, rest,
                       drops_counted));
      end
      if (drops_counted != 0) begin
        refused_with_drops++;
      end
    end else begin
      answered_after_reset++;
      if (value + rest !== 32'(drops_counted)) begin
        fail($sformatf("read at %0d ps returns %0d and leaves %0d, %0d drops counted", delay,
                       value, rest, drops_counted));
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    int pulses_before;
    int offsets [$];

    core_rst_n = 0;
    cfg_rst_n = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    busy = 0;
    drop = 0;
    abandon = 0;
    newton_max = 32'd0;
    #(CORE_RESET_TIME);
    core_rst_n = 1;
    cfg_rst_n = 1;
    wait_core_ready();

    // version
    case_begin("ID version");
    read_expect(ADDR_ID, {VERSION, 8'd0, 8'(LANES)}, "ID");
    case_end();

    // sampling cycle
    case_begin("sampling cycle of a core read");
    begin
      int request_edge;
      fork
        read_value(ADDR_DROP_COUNT, value);
        begin
          @(posedge bridge_req);
          request_edge = core_edge;
        end
      join
      latency = sample_edge - request_edge;
      $display("answer sampled at core_clk edge %0d after bridge_req rises", latency);
      if (latency < 3 || latency > 6) begin
        fail($sformatf("sampling edge %0d after the request", latency));
      end
    end
    case_end();

    // drops around the sampling cycle
    offsets = {};
    drop_timing(offsets, "DROP_COUNT read, no drop near it");
    offsets = {0};
    drop_timing(offsets, "drop in the sampling cycle");
    offsets = {-1};
    drop_timing(offsets, "drop one cycle before the sampling cycle");
    offsets = {1};
    drop_timing(offsets, "drop one cycle after the sampling cycle");
    offsets = {-2, -1, 0, 1, 2};
    drop_timing(offsets, "drops in five cycles around the sampling cycle");

    // counting on from the clear
    case_begin("DROP_COUNT counts from zero after each read");
    drop_count_zero();
    for (int round = 1; round <= 4; round++) begin
      drops(round);
      read_expect(ADDR_DROP_COUNT, 32'(round), $sformatf("DROP_COUNT after %0d drops", round));
    end
    read_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT with no drop since the last read");
    case_end();

    // refused writes
    case_begin("DROP_COUNT and NEWTON_MAX writes refused");
    drop_count_zero();
    drops(2);
    pulses_before = clear_pulses;
    newton_max = 32'd41;
    write_refused(ADDR_DROP_COUNT, 32'd0);
    write_refused(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    write_refused(ADDR_NEWTON_MAX, 32'd0);
    write_refused(ADDR_NEWTON_MAX, 32'hFFFF_FFFF);
    if (clear_pulses != pulses_before) begin
      fail("newton_max_clear pulsed on a write");
    end
    read_expect(ADDR_DROP_COUNT, 32'd2, "DROP_COUNT after refused writes");
    case_end();

    // other registers
    case_begin("reads of other registers clear nothing");
    drop_count_zero();
    drops(4);
    pulses_before = clear_pulses;
    for (int round = 0; round < 2; round++) begin
      read_expect(ADDR_DET_COUNT, DET_COUNT, "DET_COUNT");
      read_expect(ADDR_STATUS, {21'd0, RESULTS_QUEUED, 3'd0, 1'b0, BUFFER_COUNT}, "STATUS");
      read_expect(ADDR_DET_CYCLES, DET_CYCLES, "DET_CYCLES");
      read_expect(ADDR_CTRL, 32'h0000_0300, "CTRL");
      read_expect(ADDR_THRESH, 32'd0, "THRESH");
      read_expect(ADDR_POS + 16'd12, 32'd0, "POS[3]");
      read_expect(ADDR_ID, {VERSION, 8'd0, 8'(LANES)}, "ID");
      read_expect(ADDR_SCRATCH, 32'd0, "SCRATCH");
    end
    if (clear_pulses != pulses_before) begin
      fail("newton_max_clear pulsed on a read of another register");
    end
    read_expect(ADDR_DROP_COUNT, 32'd4, "DROP_COUNT after reads of other registers");
    case_end();

    // NEWTON_MAX
    case_begin("newton_max_clear on NEWTON_MAX reads");
    pulses_before = clear_pulses;
    for (int round = 0; round < 6; round++) begin
      newton_max = 32'd20 + 32'(round);
      read_expect(ADDR_NEWTON_MAX, 32'd20 + 32'(round), "NEWTON_MAX");
    end
    if (clear_pulses != pulses_before + 6) begin
      fail($sformatf("%0d newton_max_clear pulses for 6 NEWTON_MAX reads",
                     clear_pulses - pulses_before));
    end
    case_end();

    // core held in reset
    case_begin("reads refused in a core reset clear nothing");
    pulses_before = clear_pulses;
    core_rst_n = 0;
    #(CORE_RESET_TIME);
    for (int round = 0; round < 3; round++) begin
      bit acked;
      bit failed;
      access(0, ADDR_DROP_COUNT, 32'd0, acked, failed, value);
      if (!acked || !failed || value !== 32'd0) begin
        fail($sformatf("DROP_COUNT read in a core reset: err %0d data %h", failed, value));
      end
      access(0, ADDR_NEWTON_MAX, 32'd0, acked, failed, value);
      if (!acked || !failed || value !== 32'd0) begin
        fail($sformatf("NEWTON_MAX read in a core reset: err %0d data %h", failed, value));
      end
    end
    if (clear_pulses != pulses_before) begin
      fail("newton_max_clear pulsed on a refused read");
    end
    core_rst_n = 1;
    wait_core_ready();
    case_end();

    // Core reset released around a read
    case_begin("read refused after a core reset leaves the drops");
    refused_with_drops = 0;
    answered_after_reset = 0;
    for (int delay = 0; delay < 12 * CFG_PERIOD; delay += CORE_PERIOD) begin
      core_release_sweep(CORE_RESET_TIME + delay + 53);
    end
    $display("release sweep: %0d refused reads with drops in the register, %0d answered",
             refused_with_drops, answered_after_reset);
    if (refused_with_drops == 0 || answered_after_reset == 0) begin
      fail("release sweep missed the refused or the answered case");
    end
    case_end();

    // abandoned reads
    case_begin("DROP_COUNT read abandoned after the answer");
    drop_count_zero();
    drops(5);
    begin
      bit acked;
      bit failed;
      abandon = 0;
      fork
        access(0, ADDR_DROP_COUNT, 32'd0, acked, failed, value);
        begin
          @(posedge bridge_ack);
          pulse_cfg_reset();
        end
      join
      abandon = 0;
    end
    wait_core_ready();
    read_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after an abandoned read");
    case_end();

    case_begin("NEWTON_MAX read abandoned after the answer");
    pulses_before = clear_pulses;
    newton_max = 32'd33;
    begin
      bit acked;
      bit failed;
      abandon = 0;
      fork
        access(0, ADDR_NEWTON_MAX, 32'd0, acked, failed, value);
        begin
          @(posedge bridge_ack);
          pulse_cfg_reset();
        end
      join
      abandon = 0;
    end
    wait_core_ready();
    if (clear_pulses != pulses_before + 1) begin
      fail($sformatf("%0d newton_max_clear pulses for an abandoned read", clear_pulses - pulses_before));
    end
    case_end();

    case_begin("cfg reset at every core_clk cycle of a DROP_COUNT read");
    abandon_cleared = 0;
    abandon_kept = 0;
    for (int delay = 0; delay < 12 * CFG_PERIOD; delay += CORE_PERIOD) begin
      abandon_sweep(delay + 97);
    end
    $display("abandon sweep: %0d reads sampled and cleared, %0d not sampled and kept",
             abandon_cleared, abandon_kept);
    if (abandon_cleared == 0 || abandon_kept == 0) begin
      fail("abandon sweep missed the sampled or the kept case");
    end
    case_end();

    if (errors == 0 && cases_failed == 0) begin
      $display("PASS tb_clear_bridge cfg_phase=%0d: %0d cases, %0d newton_max_clear pulses",
               cfg_phase, cases_passed, clear_pulses);
    end else begin
      $display("FAIL tb_clear_bridge cfg_phase=%0d: %0d of %0d cases failed, %0d errors",
               cfg_phase, cases_failed, cases_passed + cases_failed, errors);
    end
    $finish;
  end

  initial begin
    #(2000 * 1000 * 1000);
    $display("FAIL tb_clear_bridge: timeout");
    $finish;
  end

endmodule
