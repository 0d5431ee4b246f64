// Engine testbench: model detections in, result words and cycle counts checked
module tb_engine;
  timeunit 1ns;
  timeprecision 100ps;

  import kivu_pkg::*;

  parameter int LANES = 4;

  localparam int MAX_CASES = 32;
  localparam int RECORD_LINES = 2 + 32 + 1 + MAX_TARGETS;
  localparam int TIMEOUT_CYCLES = 400000;
  localparam int ROOM_HOLD_EXTRA = 50;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // engine ports
  logic scan_en;
  logic [1:0] copy_id;
  logic [2:0] target_limit;
  logic [31:0] thresh;
  logic busy;
  logic [31:0] det_count;
  logic [15:0] newton_max;
  logic [31:0] det_cycles;
  logic pos_we;
  logic [6:0] pos_index;
  logic [POS_BITS-1:0] pos_wdata;
  logic [LANES-1:0][POS_BITS-1:0] pos_rdata;
  logic det_ready;
  logic load_req;
  logic [4:0] load_beat;
  logic load_grant;
  logic load_data_valid;
  logic [127:0] load_data;
  logic load_done;
  logic res_room;
  logic res_push;
  logic [63:0] res_word;
  logic [3:0] res_tag;

  kivu_engine #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .copy_id(copy_id),
    .target_limit(target_limit),
    .thresh(thresh),
    .busy(busy),
    .det_count(det_count),
    .newton_max(newton_max),
    .det_cycles(det_cycles),
    .pos_we(pos_we),
    .pos_index(pos_index),
    .pos_wdata(pos_wdata),
    .pos_rdata(pos_rdata),
    .det_ready(det_ready),
    .load_req(load_req),
    .load_beat(load_beat),
    .load_grant(load_grant),
    .load_data_valid(load_data_valid),
    .load_data(load_data),
    .load_done(load_done),
    .res_room(res_room),
    .res_push(res_push),
    .res_word(res_word),
    .res_tag(res_tag)
  );

  // cases
  logic [7:0] positions [ELEMENTS];
  logic [127:0] records [MAX_CASES * RECORD_LINES];
  int cases;
  int failures = 0;
  int passes = 0;

  function automatic logic [127:0] line(int index, int offset);
    return records[index * RECORD_LINES + offset];
  endfunction

  initial begin
    string cases_dir;
    string file;
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases/engine";
    end
    for (int i = 0; i < MAX_CASES * RECORD_LINES; i++) begin
      records[i] = '0;
    end
    $readmemh({cases_dir, "/positions.hex"}, positions);
    file = $sformatf("%s/lanes%0d.hex", cases_dir, LANES);
    $readmemh(file, records);
    cases = 0;
    while (cases < MAX_CASES && line(cases, 0)[2:0] != '0) begin
      cases++;
    end
    if (cases == 0) begin
      $fatal(1, "tb_engine: no cases in %s", file);
    end
    $display("tb_engine: LANES=%0d, %0d cases from %s", LANES, cases, file);
  end

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $display("tb_engine: timeout after %0d cycles", cycle);
      $display("FAIL");
      $fatal(1, "timeout");
    end
  end

  // reset and position table, driven on the falling edge
  logic tables_ready = 1'b0;

  initial begin
    scan_en = 1'b0;
    pos_we = 1'b0;
    pos_index = '0;
    pos_wdata = '0;
    repeat (40) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    for (int e = 0; e < ELEMENTS; e++) begin
      pos_we = 1'b1;
      pos_index = 7'(e);
      pos_wdata = positions[e];
      @(negedge clk);
    end
    pos_we = 1'b0;
    for (int e = 0; e < ELEMENTS; e++) begin
      pos_index = 7'(e);
      #0.5;
      if (pos_rdata[e % LANES] != positions[e]) begin
        $display("tb_engine: position %0d reads %0d, wrote %0d", e, pos_rdata[e % LANES], positions[e]);
        failures++;
      end
      @(negedge clk);
    end
    tables_ready = 1'b1;
  end

  // detection buffer: every case waits from the start
  int load_case;
  int grant_stalls [MAX_CASES];
  logic [4:0] beat_at [1:2];
  logic valid_at [1:2];

  assign det_ready = tables_ready && load_case < cases;
  assign copy_id = 2'd2;
  assign target_limit = line(load_case, 0)[2:0];
  assign thresh = line(load_case, 0)[63:32];

  // Cases with stalls lose every third grant, which delays the load by one cycle each.
  logic deny;

  assign deny = line(load_case, 0)[3] && cycle % 3 == 0;
  assign load_grant = load_req && !deny;

  always @(posedge clk) begin
    if (rst) begin
      load_case <= 0;
      valid_at[1] <= 1'b0;
      valid_at[2] <= 1'b0;
      for (int i = 0; i < MAX_CASES; i++) begin
        grant_stalls[i] <= 0;
      end
    end else begin
      valid_at[1] <= load_grant;
      beat_at[1] <= load_beat;
      valid_at[2] <= valid_at[1];
      beat_at[2] <= beat_at[1];
      if (load_req && !load_grant) begin
        grant_stalls[load_case] <= grant_stalls[load_case] + 1;
      end
      if (load_done) begin
        load_case <= load_case + 1;
      end
    end
  end

  assign load_data_valid = valid_at[2];
  assign load_data = line(load_case, 2 + int'(beat_at[2]));

  // result chain
  int result_case = 0;
  int word_index = 0;
  int first_request [MAX_CASES] = '{default: 0};
  logic room_previous;
  logic check_status = 1'b0;
  logic case_failed = 1'b0;
  logic all_done = 1'b0;

  always @(posedge clk) begin
    if (!rst && load_req && first_request[load_case] == 0) begin
      first_request[load_case] <= cycle;
    end
  end

  always_comb begin
    res_room = 1'b1;
    if (result_case < cases && line(result_case, 0)[4] && first_request[result_case] != 0
        && cycle < first_request[result_case] + int'(line(result_case, 1)[63:32]) + ROOM_HOLD_EXTRA) begin
      res_room = 1'b0;
    end
  end

  always @(posedge clk) begin
    room_previous <= res_room;
  end

  always @(posedge clk) begin
    check_status <= 1'b0;
    if (!rst && res_push) begin
      logic [127:0] expected;
      int found;
      expected = line(result_case, 2 + 32 + word_index);
      found = int'(line(result_case, 1)[2:0]);
      if (word_index == 0 && !room_previous) begin
        $display("tb_engine: case %0d header pushed without room", result_case);
        failures++;
        case_failed <= 1'b1;
      end
      if (word_index > found || res_word != expected[63:0] || res_tag != expected[67:64]) begin
        $display("tb_engine: case %0d word %0d is %h tag %h, expected %h tag %h",
                 result_case, word_index, res_word, res_tag, expected[63:0], expected[67:64]);
        failures++;
        case_failed <= 1'b1;
      end
      if (res_tag[3]) begin
        word_index <= 0;
        check_status <= 1'b1;
      end else begin
        word_index <= word_index + 1;
      end
    end
  end

  // status registers, the cycle after the last word
  always @(posedge clk) begin
    if (check_status) begin
      int expected_cycles;
      int expected_newton;
      int found;
      logic [127:0] summary;
      summary = line(result_case, 1);
      found = int'(summary[2:0]);
      expected_cycles = int'(summary[63:32]) + grant_stalls[result_case];
      if (line(result_case, 0)[4]) begin
        expected_cycles = int'(summary[63:32]) + ROOM_HOLD_EXTRA + found + 2;
      end
      expected_newton = int'(summary[31:16]);
      if (det_cycles != 32'(expected_cycles) || newton_max != 16'(expected_newton)
          || det_count != 32'(result_case + 1)) begin
        $display("tb_engine: case %0d DET_CYCLES %0d NEWTON_MAX %0d DET_COUNT %0d, expected %0d %0d %0d",
                 result_case, det_cycles, newton_max, det_count, expected_cycles, expected_newton,
                 result_case + 1);
        failures++;
      end else if (!case_failed) begin
        passes++;
      end
      case_failed <= 1'b0;
      $display("tb_engine: case %0d, %0d targets, DET_CYCLES %0d, NEWTON_MAX %0d, grant stalls %0d",
               result_case, found, det_cycles, newton_max, grant_stalls[result_case]);
      result_case <= result_case + 1;
      if (result_case + 1 == cases) begin
        all_done <= 1'b1;
      end
    end
  end

  // clock gates
  // Every gate instance is watched: its gated clock against its enable, the
  // reset rule and the test enable. Each must open and close during the cases,
  // the residual store's write data gates included.
  localparam int INNER_GATES = 26;
  localparam int GATES = INNER_GATES + 2 * LANES;

  logic [GATES-1:0] gate_clk_in;
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_test_enable;
  logic [GATES-1:0] gate_out;
  logic [GATES-1:0] gate_open;
  int unsigned gate_open_cycles [GATES];
  int unsigned gate_closed_cycles [GATES];
  int unsigned gate_errors [GATES];

  `define GATE_PORTS(gate, path) \
    assign gate_clk_in[gate] = path.clk; \
    assign gate_enable[gate] = path.enable; \
    assign gate_test_enable[gate] = path.test_enable; \
    assign gate_out[gate] = path.gated_clk;

  `GATE_PORTS(0, dut.u_newton.u_gate_hop_c)
  `GATE_PORTS(1, dut.u_newton.u_gate_hop_moments)
  `GATE_PORTS(2, dut.u_newton.u_gate_hop_out)
  `GATE_PORTS(3, dut.u_newton.u_gate_group)
  `GATE_PORTS(4, dut.u_newton.u_gate_total)
  `GATE_PORTS(5, dut.u_newton.u_gate_step)
  `GATE_PORTS(6, dut.u_newton.u_gate_insert)
  `GATE_PORTS(7, dut.u_newton.g_component[0].u_gate)
  `GATE_PORTS(8, dut.u_newton.g_component[1].u_gate)
  `GATE_PORTS(9, dut.u_newton.g_component[2].u_gate)
  `GATE_PORTS(10, dut.u_newton.g_component[3].u_gate)
  `GATE_PORTS(11, dut.u_newton.solver.u_gate)
  `GATE_PORTS(12, dut.u_peak.u_gate_class)
  `GATE_PORTS(13, dut.u_peak.g_stage[0].u_gate)
  `GATE_PORTS(14, dut.u_peak.g_stage[1].u_gate)
  `GATE_PORTS(15, dut.u_peak.g_stage[2].u_gate)
  `GATE_PORTS(16, dut.u_peak.g_stage[3].u_gate)
  `GATE_PORTS(17, dut.u_newton_clock_gate)
  for (genvar b = 0; b < 8; b++) begin : g_wdata_ports
    `GATE_PORTS(18 + b, dut.u_store.g_wdata[b].u_gate)
  end
  for (genvar l = 0; l < LANES; l++) begin : g_lane_ports
    `GATE_PORTS(INNER_GATES + l, dut.g_lane[l].u_clock_gate)
    `GATE_PORTS(INNER_GATES + LANES + l, dut.g_lane[l].u_lane.u_position_table.u_gate)
  end
  `undef GATE_PORTS

  function automatic string gate_name(input int gate);
    string names [18] = '{"hop_c", "hop_moments", "hop_out", "group", "total", "step", "insert",
                          "component0", "component1", "component2", "component3", "solver", "class",
                          "stage0", "stage1", "stage2", "stage3", "newton unit"};
    if (gate < 18) return names[gate];
    if (gate < INNER_GATES) return $sformatf("write data %0d", gate - 18);
    if (gate < INNER_GATES + LANES) return $sformatf("lane %0d", gate - INNER_GATES);
    return $sformatf("position table %0d", gate - INNER_GATES - LANES);
  endfunction

  for (genvar g = 0; g < GATES; g++) begin : g_monitor
    clock_gate_monitor #(
      .NAME($sformatf("engine gate %0d", g))
    ) monitor (
      .clk(gate_clk_in[g]),
      .enable(gate_enable[g]),
      .test_enable(gate_test_enable[g]),
      .gated_clk(gate_out[g]),
      .rst(rst),
      .unit_test_enable(scan_en),
      .may_open(1'b1),
      .must_open(1'b0),
      .open_now(gate_open[g]),
      .open_cycles(gate_open_cycles[g]),
      .closed_cycles(gate_closed_cycles[g]),
      .errors(gate_errors[g])
    );
  end

  // bad-input run: +break=closed holds bank 3's write data gate closed, and must fail
  initial begin
    string mode;
    if ($value$plusargs("break=%s", mode)) begin
      $display("tb_engine: break %s", mode);
      if (mode == "closed") begin
        force dut.u_store.g_wdata[3].u_gate.enable = 1'b0;
      end else begin
        $display("tb_engine: unknown break %s", mode);
        failures++;
      end
    end
  end

  function automatic int gate_report();
    int bad;
    string wdata;
    bad = 0;
    wdata = "";
    for (int g = 0; g < GATES; g++) begin
      $display("gate %s: open %0d cycles, closed %0d, %0d errors", gate_name(g), gate_open_cycles[g],
               gate_closed_cycles[g], gate_errors[g]);
      if (gate_open_cycles[g] == 0 || gate_closed_cycles[g] == 0 || gate_errors[g] != 0) begin
        $display("tb_engine: gate %s %s", gate_name(g), gate_open_cycles[g] == 0 ? "never opened"
                 : gate_closed_cycles[g] == 0 ? "never closed" : "has errors");
        bad++;
      end
      if (g >= 18 && g < INNER_GATES) begin
        wdata = {wdata, $sformatf(" %0d", gate_open_cycles[g])};
      end
    end
    $display("tb_engine: %0d gates watched, %0d of them failed; write data gates open%s cycles", GATES, bad,
             wdata);
    return bad;
  endfunction

  initial begin
    wait (all_done);
    repeat (40) @(posedge clk);
    if (busy) begin
      $display("tb_engine: busy after the last detection");
      failures++;
      passes--;
    end
    failures += gate_report();
    $display("tb_engine: %0d passed, %0d failed", passes, cases - passes);
    if (failures == 0 && passes == cases) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "tb_engine failed");
    end
    $finish;
  end

endmodule
