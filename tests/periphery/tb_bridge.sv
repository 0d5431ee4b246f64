// Register port and bridge testbench
`timescale 1ps / 1ps

module tb_bridge #(
  parameter int LANES = 4
);

  localparam int CORE_PERIOD = 694;
  localparam int CFG_PERIOD = 4000;
  // minimum reset lengths: 32 core_clk cycles and 4 cfg_clk cycles for the
  // core reset, 4 cfg_clk cycles and 8 core_clk cycles for the cfg reset
  localparam int CORE_RESET_TIME = 32 * CORE_PERIOD;
  localparam int CFG_RESET_TIME = 4 * CFG_PERIOD;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  int cfg_phase;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    if (!$value$plusargs("cfg_phase=%d", cfg_phase)) begin
      cfg_phase = 1237;
    end
    #(cfg_phase);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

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

  logic [1:0] copy_id;
  logic copy_en;
  logic [2:0] target_limit;
  logic [31:0] thresh;
  logic busy;
  logic drop;
  logic pos_we;
  logic [6:0] pos_index;
  logic [7:0] pos_wdata;
  logic [LANES-1:0][7:0] pos_rdata;

  localparam logic [3:0] BUFFER_COUNT = 4'd5;
  localparam logic [2:0] RESULTS_QUEUED = 3'd3;
  localparam logic [31:0] DET_COUNT = 32'h1234_5678;
  localparam logic [31:0] NEWTON_MAX = 32'd56;
  localparam logic [31:0] DET_CYCLES = 32'd8907;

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
    .newton_max(NEWTON_MAX),
    .det_cycles(DET_CYCLES),
    .drop(drop),
    .pos_we(pos_we),
    .pos_index(pos_index),
    .pos_wdata(pos_wdata),
    .pos_rdata(pos_rdata)
  );

  // Position table of the lanes: a lane that does not hold the element
  // returns a wrong value, so a wrong lane choice shows.
  logic [7:0] positions [128];
  int writes [128];

  always @(posedge core_clk) begin
    if (core_rst) begin
      for (int e = 0; e < 128; e++) begin
        positions[e] <= 8'd0;
      end
    end else if (pos_we) begin
      positions[pos_index] <= pos_wdata;
      writes[pos_index] <= writes[pos_index] + 1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(pos_index) % LANES == lane) begin
        pos_rdata[lane] = positions[pos_index];
      end else begin
        pos_rdata[lane] = ~positions[pos_index];
      end
    end
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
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
    read_data = 'x;
    guard = 0;
    while (!acked && !abandon && guard < 200) begin
      @(negedge cfg_clk);
      if (cfg_ack) begin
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
    while (cfg_ack && guard < 200) begin
      @(negedge cfg_clk);
      guard++;
    end
    if (guard == 200) begin
      fail("cfg_ack stays high");
    end
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data,
                              input bit want_err);
    bit acked;
    bit failed;
    logic [31:0] read_data;
    access(1, address, data, acked, failed, read_data);
    if (failed != want_err || read_data != 32'd0) begin
      fail($sformatf("write %h to %h: err %0d rdata %h, expected err %0d", data, address, failed,
                     read_data, want_err));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] want,
                             input bit want_err);
    bit acked;
    bit failed;
    logic [31:0] read_data;
    access(0, address, 32'd0, acked, failed, read_data);
    if (failed != want_err || read_data != want) begin
      fail($sformatf("read %h: err %0d data %h, expected err %0d data %h", address, failed,
                     read_data, want_err, want));
    end
  endtask

  task automatic wait_core_ready();
    bit acked;
    bit failed;
    logic [31:0] read_data;
    int guard;
    guard = 0;
    read_data = 0;
    while (read_data != 32'd1 && guard < 20) begin
      access(0, 16'h0008, 32'd0, acked, failed, read_data);
      guard++;
    end
    if (guard == 20) begin
      fail("core never ready");
    end
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 0;
    #(CORE_RESET_TIME);
    core_rst_n = 1;
  endtask

  task automatic pulse_cfg_reset();
    cfg_rst_n = 0;
    abandon = 1;
    #(CFG_RESET_TIME);
    cfg_rst_n = 1;
  endtask

  // One POS write with a reset asserted a given time after the request
  // rises. The write is applied at most once, and only if no error came back.
  int sweeps;
  int applied;
  int answered_error;
  int abandoned;

  task automatic reset_during_write(input int which, input int accesses_before,
                                    input int delay);
    int element;
    logic [7:0] old_value;
    logic [7:0] new_value;
    bit acked;
    bit failed;
    logic [31:0] read_data;
    int writes_before;
    element = sweeps % 128;
    old_value = 8'($urandom);
    new_value = ~old_value;
    sweeps++;
    wait_core_ready();
    write_expect(16'h0200 + 16'(element * 4), {24'd0, old_value}, 0);
    if (accesses_before == 2) begin
      read_expect(16'h0200 + 16'(element * 4), {24'd0, old_value}, 0);
    end
    writes_before = writes[element];
    abandon = 0;
    fork
      access(1, 16'h0200 + 16'(element * 4), {24'($urandom), new_value}, acked, failed, read_data);
      begin
        @(posedge cfg_req);
        #(delay);
        case (which)
          0: pulse_core_reset();
          1: pulse_cfg_reset();
          default: begin
            fork
              pulse_core_reset();
              pulse_cfg_reset();
            join
          end
        endcase
      end
    join
    abandon = 0;

    // an access in the first cycle after the reset ends
    read_expect(16'h0004, 32'd0, 0);
    wait_core_ready();

    applied += writes[element] - writes_before;
    answered_error += int'(acked && failed);
    abandoned += int'(!acked);
    if (writes[element] - writes_before > 1) begin
      fail($sformatf("reset %0d at %0d ps: write applied %0d times", which, delay,
                     writes[element] - writes_before));
    end
    if (which != 1) begin
      // the core reset clears the table, and nothing is applied after it
      read_expect(16'h0200 + 16'(element * 4), 32'd0, 0);
    end else if (acked && !failed) begin
      read_expect(16'h0200 + 16'(element * 4), {24'd0, new_value}, 0);
    end else if (acked && failed) begin
      fail("write failed with no core reset");
    end else if (positions[element] != old_value && positions[element] != new_value) begin
      fail("abandoned write left a third value");
    end
  endtask

  initial begin
    bit acked;
    bit failed;
    logic [31:0] read_data;
    logic [7:0] values [128];

    core_rst_n = 0;
    cfg_rst_n = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    busy = 0;
    drop = 0;
    abandon = 0;
    for (int e = 0; e < 128; e++) begin
      writes[e] = 0;
    end
    #(CORE_RESET_TIME);
    core_rst_n = 1;
    cfg_rst_n = 1;

    // register map
    read_expect(16'h0000, {16'h0002, 8'd0, 8'(LANES)}, 0);
    read_expect(16'h0004, 32'd0, 0);
    wait_core_ready();
    read_expect(16'h0008, 32'd1, 0);
    write_expect(16'h0004, 32'hCAFE_F00D, 0);
    read_expect(16'h0007, 32'hCAFE_F00D, 0);
    read_expect(16'h0100, 32'h0000_0300, 0);
    if (copy_en || target_limit != 3'd4) begin
      fail("CTRL reset value not on the core side");
    end
    write_expect(16'h0100, 32'hFFFF_FFFE, 0);
    read_expect(16'h0100, 32'h0000_0306, 0);
    if (copy_id != 2'd2 || !copy_en || target_limit != 3'd4) begin
      fail("CTRL write not on the core side");
    end
    write_expect(16'h0102, 32'h0000_0101, 0);
    read_expect(16'h0100, 32'h0000_0101, 0);
    if (copy_id != 2'd1 || copy_en || target_limit != 3'd2) begin
      fail("second CTRL write not on the core side");
    end
    read_expect(16'h0104, 32'd0, 0);
    write_expect(16'h0104, 32'h8765_4321, 0);
    read_expect(16'h0104, 32'h8765_4321, 0);
    if (thresh != 32'h8765_4321) begin
      fail("THRESH not on the core side");
    end
    read_expect(16'h0108, {21'd0, RESULTS_QUEUED, 3'd0, 1'b0, BUFFER_COUNT}, 0);
    busy = 1;
    read_expect(16'h0108, {21'd0, RESULTS_QUEUED, 3'd0, 1'b1, BUFFER_COUNT}, 0);
    busy = 0;
    read_expect(16'h010C, DET_COUNT, 0);
    read_expect(16'h0110, 32'd0, 0);
    for (int d = 0; d < 5; d++) begin
      @(posedge core_clk);
      #1;
      drop = 1;
      @(posedge core_clk);
      #1;
      drop = 0;
    end
    read_expect(16'h0110, 32'd5, 0);
    read_expect(16'h0114, NEWTON_MAX, 0);
    read_expect(16'h0118, DET_CYCLES, 0);

    // The read above cleared DROP_COUNT; two more drops must outlast the
    // refused writes below.
    for (int d = 0; d < 2; d++) begin
      @(posedge core_clk);
      #1;
      drop = 1;
      @(posedge core_clk);
      #1;
      drop = 0;
    end

    // position table
    for (int e = 0; e < 128; e++) begin
      values[e] = 8'($urandom);
      write_expect(16'h0200 + 16'(e * 4), {24'($urandom), values[e]}, 0);
    end
    for (int e = 0; e < 128; e++) begin
      read_expect(16'h0200 + 16'(e * 4), {24'd0, values[e]}, 0);
    end
    busy = 1;
    write_expect(16'h0280, 32'h55, 1);
    read_expect(16'h0280, {24'd0, values[32]}, 0);
    busy = 0;

    // errors
    read_expect(16'h000C, 32'd0, 1);
    read_expect(16'h00FC, 32'd0, 1);
    read_expect(16'h011C, 32'd0, 1);
    read_expect(16'h0120, 32'd0, 1);
    read_expect(16'h01FC, 32'd0, 1);
    read_expect(16'h0400, 32'd0, 1);
    read_expect(16'hFFFC, 32'd0, 1);
    read_expect(16'h8200, 32'd0, 1);
    write_expect(16'h0000, 32'd1, 1);
    write_expect(16'h0008, 32'd1, 1);
    write_expect(16'h0108, 32'd1, 1);
    write_expect(16'h010C, 32'd1, 1);
    write_expect(16'h0110, 32'd1, 1);
    write_expect(16'h0114, 32'd1, 1);
    write_expect(16'h0118, 32'd1, 1);
    write_expect(16'h0120, 32'd1, 1);
    read_expect(16'h0004, 32'hCAFE_F00D, 0);
    read_expect(16'h0104, 32'h8765_4321, 0);
    read_expect(16'h0110, 32'd2, 0);

    // core held in reset
    core_rst_n = 0;
    #(CORE_RESET_TIME);
    read_expect(16'h0008, 32'd0, 0);
    read_expect(16'h0104, 32'd0, 1);
    write_expect(16'h0104, 32'd7, 1);
    write_expect(16'h0004, 32'h1111_2222, 0);
    read_expect(16'h0004, 32'h1111_2222, 0);
    core_rst_n = 1;
    wait_core_ready();
    read_expect(16'h0100, 32'h0000_0300, 0);
    read_expect(16'h0104, 32'd0, 0);
    read_expect(16'h0110, 32'd0, 0);
    read_expect(16'h0004, 32'h1111_2222, 0);

    // cfg reset alone keeps the core registers
    write_expect(16'h0104, 32'd99, 0);
    pulse_cfg_reset();
    abandon = 0;
    read_expect(16'h0004, 32'd0, 0);
    read_expect(16'h0104, 32'd99, 0);

    // each reset, and both, in every core_clk cycle of a transfer
    for (int which = 0; which < 3; which++) begin
      for (int accesses_before = 1; accesses_before <= 2; accesses_before++) begin
        for (int delay = 0; delay < 12 * CFG_PERIOD; delay += CORE_PERIOD) begin
          reset_during_write(which, accesses_before, delay + 97);
        end
      end
    end

    if (errors == 0) begin
      $display("PASS tb_bridge LANES=%0d cfg_phase=%0d: %0d resets during transfers", LANES,
               cfg_phase, sweeps);
      $display("  %0d writes applied, %0d answered with an error, %0d abandoned", applied,
               answered_error, abandoned);
    end else begin
      $display("FAIL tb_bridge LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

  initial begin
    #(2000 * 1000 * 1000);
    $display("FAIL tb_bridge: timeout");
    $finish;
  end

endmodule
