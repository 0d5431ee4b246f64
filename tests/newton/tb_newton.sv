// Unit test of kivu_newton and kivu_peak against the reference model's vectors
module tb_newton
  import kivu_pkg::*;
#(
  parameter int LANES = 4
);

  timeunit 1ns;
  timeprecision 100ps;

  // total to result: a zoom total goes through the combine register and four
  // stages, and the last coarse total waits for its S3 and three more atoms
  localparam int ZOOM_PEAK_STAGES = 5;
  localparam int COARSE_PEAK_STAGES = ZOOM_PEAK_STAGES + 1 + COARSE_CLASSES - 1;
  localparam int COARSE_SPACING = (COARSE_ELEMENTS + LANES - 1) / LANES + 1;
  localparam int ZOOM_SPACING = (ELEMENTS + LANES - 1) / LANES;
  localparam int TIMEOUT = 2000;
  localparam int GROUPS = (ELEMENTS + LANES - 1) / LANES;

  // Pass spacing of the replayed detections. A pass after a writing pass waits
  // for its last write, and a Newton pass's sums come no sooner than six cycles
  // of steering, its groups and nine cycles of lane after the previous angle.
  localparam int WRITE_WAIT = 7;
  localparam int ANGLE_TO_SUMS = GROUPS + 14;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_enable = 1'b0;

  always #1 clk = ~clk;

  // unit under test
  logic sums_valid;
  logic [TAG_BITS-1:0] sums_tag;
  logic [LANES-1:0][1:0][C_BITS-1:0] sum_c;
  logic [LANES-1:0][1:0][M1_BITS-1:0] sum_m1;
  logic [LANES-1:0][1:0][M2_BITS-1:0] sum_m2;
  logic total_valid;
  logic [TAG_BITS-1:0] total_tag;
  logic [1:0][C_BITS-1:0] total_c;
  logic [1:0][C_BITS-1:0] total_s1;
  logic [1:0][C_BITS-1:0] total_s2;
  logic table_clear;
  logic insert_valid;
  logic [1:0] insert_index;
  logic [FREQ_BITS-1:0] insert_w;
  logic [1:0][C_BITS-1:0] insert_c;
  logic insert_request;
  logic [1:0] request_index;
  logic [FREQ_BITS-1:0] request_w;
  logic [1:0][C_BITS-1:0] request_c;
  logic follow = 1'b0;
  logic [1:0] follow_index = '0;
  logic solve_start;
  logic [2:0] solve_count;
  logic solve_done;
  logic angle_done;
  logic [MAX_TARGETS-1:0][FREQ_BITS-1:0] comp_w;
  logic [MAX_TARGETS-1:0][1:0][AMP_BITS-1:0] comp_x;
  logic [MAX_TARGETS-1:0][1:0][AMP_BITS-1:0] comp_delta;
  logic [31:0] thresh;
  logic coarse_done;
  logic [FREQ_BITS-1:0] coarse_best_w;
  logic coarse_stop;
  logic zoom_done;
  logic [FREQ_BITS-1:0] zoom_best_w;
  logic [1:0][C_BITS-1:0] zoom_best_c;

  // The engine passes zoom_done on as the insert, in the same cycle.
  assign insert_valid = insert_request || (follow && zoom_done);
  assign insert_index = insert_request ? request_index : follow_index;
  assign insert_w = insert_request ? request_w : zoom_best_w;
  assign insert_c = insert_request ? request_c : zoom_best_c;

  kivu_newton #(
    .LANES(LANES)
  ) newton (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .sums_valid(sums_valid),
    .sums_tag(sums_tag),
    .sum_c(sum_c),
    .sum_m1(sum_m1),
    .sum_m2(sum_m2),
    .total_valid(total_valid),
    .total_tag(total_tag),
    .total_c(total_c),
    .total_s1(total_s1),
    .total_s2(total_s2),
    .table_clear(table_clear),
    .insert_valid(insert_valid),
    .insert_index(insert_index),
    .insert_w(insert_w),
    .insert_c(insert_c),
    .solve_start(solve_start),
    .solve_count(solve_count),
    .solve_done(solve_done),
    .angle_done(angle_done),
    .comp_w(comp_w),
    .comp_x(comp_x),
    .comp_delta(comp_delta)
  );

  kivu_peak peak (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .thresh(thresh),
    .total_valid(total_valid),
    .total_tag(total_tag),
    .total_c(total_c),
    .total_s1(total_s1),
    .total_s2(total_s2),
    .coarse_done(coarse_done),
    .coarse_best_w(coarse_best_w),
    .coarse_stop(coarse_stop),
    .zoom_done(zoom_done),
    .zoom_best_w(zoom_best_w),
    .zoom_best_c(zoom_best_c)
  );

  // Every check runs on the falling edge, and every event is due after the
  // rising edge whose count it carries.
  int unsigned edges = 0;
  int errors = 0;
  int checks = 0;
  int unsigned last_peak_edge;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  typedef struct {
    int unsigned due;
    logic [TAG_BITS-1:0] tag;
    logic [1:0][C_BITS-1:0] c;
  } total_event_t;

  typedef struct {
    int unsigned due;
    logic [1:0] index;
    logic [FREQ_BITS-1:0] w;
  } angle_event_t;

  typedef struct {
    int unsigned due;
    logic zoom;
    logic [FREQ_BITS-1:0] w;
    logic stop;
    logic [1:0][C_BITS-1:0] c;
  } peak_event_t;

  typedef struct {
    int unsigned due;
    int count;
    logic [MAX_TARGETS-1:0][1:0][AMP_BITS-1:0] delta;
    logic [MAX_TARGETS-1:0][1:0][AMP_BITS-1:0] x;
  } solve_event_t;

  total_event_t total_queue [$];
  angle_event_t angle_queue [$];
  peak_event_t peak_queue [$];
  solve_event_t solve_queue [$];
  logic solve_waiting = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("tb_newton: edge %0d: %s", edges, what);
    end
  endtask

  always @(negedge clk) begin
    if (!rst && !test_enable) begin
      if (total_queue.size() > 0 && total_queue[0].due == edges) begin
        checks++;
        if (!total_valid || total_tag != total_queue[0].tag || total_c != total_queue[0].c) begin
          fail($sformatf("total: valid %0d tag %h c %h, expected tag %h c %h", total_valid, total_tag, total_c,
                         total_queue[0].tag, total_queue[0].c));
        end
        void'(total_queue.pop_front());
      end else if (total_valid) begin
        fail("total without sums");
      end
      if (angle_queue.size() > 0 && angle_queue[0].due == edges) begin
        checks++;
        if (!angle_done || comp_w[angle_queue[0].index] != angle_queue[0].w) begin
          fail($sformatf("angle %0d: done %0d w %h, expected %h", angle_queue[0].index, angle_done,
                         comp_w[angle_queue[0].index], angle_queue[0].w));
        end
        void'(angle_queue.pop_front());
      end else if (angle_done) begin
        fail("angle_done without a Newton pass");
      end
      if (peak_queue.size() > 0 && peak_queue[0].due == edges) begin
        checks++;
        if (peak_queue[0].zoom) begin
          if (!zoom_done || zoom_best_w != peak_queue[0].w || zoom_best_c != peak_queue[0].c) begin
            fail($sformatf("zoom: done %0d w %h c %h, expected w %h c %h", zoom_done, zoom_best_w, zoom_best_c,
                           peak_queue[0].w, peak_queue[0].c));
          end
        end else begin
          if (!coarse_done || coarse_best_w != peak_queue[0].w || coarse_stop != peak_queue[0].stop) begin
            fail($sformatf("coarse: done %0d w %h stop %0d, expected w %h stop %0d", coarse_done, coarse_best_w,
                           coarse_stop, peak_queue[0].w, peak_queue[0].stop));
          end
        end
        void'(peak_queue.pop_front());
      end else if (coarse_done || zoom_done) begin
        fail("peak result without a search");
      end
      if (solve_queue.size() > 0 && solve_queue[0].due == edges) begin
        checks++;
        if (!solve_done) begin
          fail($sformatf("solve of %0d: no solve_done", solve_queue[0].count));
        end
        for (int n = 0; n < MAX_TARGETS; n++) begin
          if (n < solve_queue[0].count && comp_delta[n] != solve_queue[0].delta[n]) begin
            fail($sformatf("delta %0d: %h, expected %h", n, comp_delta[n], solve_queue[0].delta[n]));
          end
          if (n < solve_queue[0].count && comp_x[n] != solve_queue[0].x[n]) begin
            fail($sformatf("x %0d after solve: %h, expected %h", n, comp_x[n], solve_queue[0].x[n]));
          end
        end
        void'(solve_queue.pop_front());
      end else if (solve_done && !solve_waiting) begin
        fail("solve_done without a solve");
      end
    end
  end

  // A reset abandons the sequence under way. The operations skip to the next K
  // line, and every expectation is dropped.
  logic abandon = 1'b0;

  task automatic drop_expectations();
    total_queue.delete();
    angle_queue.delete();
    peak_queue.delete();
    solve_queue.delete();
    solve_waiting = 1'b0;
  endtask

  // pass spacing
  int unsigned last_send_edge = 0;
  logic last_writing = 1'b0;
  int unsigned last_table_write = 0;
  int unsigned solve_free_edge = 0;

  task automatic wait_until(input int unsigned edge_number);
    while (!abandon && edges + 1 < edge_number) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_pass(input logic newton_pass);
    int unsigned earliest;
    earliest = last_send_edge + GROUPS + (last_writing ? WRITE_WAIT : 0);
    if (newton_pass && last_table_write + ANGLE_TO_SUMS > earliest) begin
      earliest = last_table_write + ANGLE_TO_SUMS;
    end
    if (solve_free_edge + GROUPS > earliest) begin
      earliest = solve_free_edge + GROUPS;
    end
    wait_until(earliest);
  endtask

  // driving, always from a falling edge for the next rising edge
  logic [1:0][C_BITS-1:0] last_c;

  task automatic send_sums(input int gap, input logic [2:0] kind, input logic [5:0] index,
                           input logic [1:0][C_BITS-1:0] c, input logic [1:0][M1_BITS-1:0] m1,
                           input logic [1:0][M2_BITS-1:0] m2);
    repeat (gap) begin
      sums_valid = 1'b0;
      @(negedge clk);
    end
    sums_valid = 1'b1;
    sums_tag = {kind, index};
    last_send_edge = edges + 1;
    last_writing = kind == KIND_NEWTON || kind == KIND_REBUILD;
    for (int p = 0; p < 2; p++) begin
      logic [C_BITS-1:0] rest_c;
      logic [M1_BITS-1:0] rest_m1;
      logic [M2_BITS-1:0] rest_m2;
      rest_c = c[p];
      rest_m1 = m1[p];
      rest_m2 = m2[p];
      for (int l = 1; l < LANES; l++) begin
        sum_c[l][p] = $urandom;
        sum_m1[l][p] = {$urandom, $urandom};
        sum_m2[l][p] = {$urandom, $urandom};
        rest_c -= sum_c[l][p];
        rest_m1 -= sum_m1[l][p];
        rest_m2 -= sum_m2[l][p];
      end
      sum_c[0][p] = rest_c;
      sum_m1[0][p] = rest_m1;
      sum_m2[0][p] = rest_m2;
    end
    total_queue.push_back('{due: edges + TREE_STAGES, tag: {kind, index}, c: c});
    @(negedge clk);
    sums_valid = 1'b0;
  endtask

  // A coarse pass's class sums: S0, S1 and S2 with sums_valid and S3 on the c
  // channel in the next cycle, the passes of a search as far apart as the
  // lanes send them.
  task automatic send_class_sums(input logic [5:0] index, input logic [3:0][1:0][C_BITS-1:0] classes);
    logic [1:0][M1_BITS-1:0] s1;
    logic [1:0][M2_BITS-1:0] s2;
    for (int p = 0; p < 2; p++) begin
      s1[p] = M1_BITS'($signed(classes[1][p]));
      s2[p] = M2_BITS'($signed(classes[2][p]));
    end
    if (index == '0) begin
      wait_until(last_send_edge + COARSE_SPACING - 1 + (last_writing ? WRITE_WAIT : 0));
      wait_until(solve_free_edge + COARSE_SPACING);
    end
    while (!abandon && index != '0 && edges < last_peak_edge + COARSE_SPACING) begin
      @(negedge clk);
    end
    if (abandon) begin
      return;
    end
    send_sums(0, KIND_COARSE, index, classes[0], s1, s2);
    last_peak_edge = edges;
    for (int p = 0; p < 2; p++) begin
      logic [C_BITS-1:0] rest_c;
      rest_c = classes[3][p];
      for (int l = 1; l < LANES; l++) begin
        sum_c[l][p] = $urandom;
        rest_c -= sum_c[l][p];
      end
      sum_c[0][p] = rest_c;
    end
    @(negedge clk);
    for (int l = 0; l < LANES; l++) begin
      sum_c[l] = {$urandom, $urandom};
      sum_m1[l] = {$urandom, $urandom, $urandom};
      sum_m2[l] = {$urandom, $urandom, $urandom};
    end
  endtask

  task automatic settle();
    int waited;
    waited = 0;
    while (!abandon && (total_queue.size() > 0 || angle_queue.size() > 0 || peak_queue.size() > 0
                        || solve_queue.size() > 0)) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * TIMEOUT) begin
        fail("expected events never came");
        drop_expectations();
      end
    end
  endtask

  task automatic insert(input logic [1:0] index, input logic [FREQ_BITS-1:0] w, input logic [1:0][C_BITS-1:0] c);
    insert_request = 1'b1;
    request_index = index;
    request_w = w;
    request_c = c;
    @(negedge clk);
    insert_request = 1'b0;
    @(negedge clk);
  endtask

  task automatic expect_entry(input logic [1:0] index, input logic [FREQ_BITS-1:0] w,
                              input logic [1:0][AMP_BITS-1:0] x);
    checks++;
    if (comp_w[index] != w || comp_x[index] != x) begin
      fail($sformatf("entry %0d: w %h x %h, expected w %h x %h", index, comp_w[index], comp_x[index], w, x));
    end
  endtask

  task automatic expect_clear(input string when);
    for (int n = 0; n < MAX_TARGETS; n++) begin
      checks++;
      if (comp_w[n] != '0 || comp_x[n] != '0 || comp_delta[n] != '0) begin
        fail($sformatf("entry %0d not clear %s: w %h x %h delta %h", n, when, comp_w[n], comp_x[n], comp_delta[n]));
      end
    end
  endtask

  // gate model
  // Each gate's window by the specification, for the coming rising edge. An exact
  // enable gives may and must alike. The solver's and the table's windows are
  // bounded from outside, and their must covers the cycles that write.
  localparam int G_HOP_C = 0;
  localparam int G_HOP_MOMENTS = 1;
  localparam int G_HOP_OUT = 2;
  localparam int G_GROUP = 3;
  localparam int G_TOTAL = 4;
  localparam int G_STEP = 5;
  localparam int G_INSERT = 6;
  localparam int G_COMPONENT = 7;
  localparam int G_SOLVER = G_COMPONENT + MAX_TARGETS;
  localparam int G_CLASS = G_SOLVER + 1;
  localparam int G_STAGE = G_CLASS + 1;
  localparam int GATES = G_STAGE + 4;

  function automatic string gate_name(input int gate);
    case (gate)
      G_HOP_C: return "hop_c";
      G_HOP_MOMENTS: return "hop_moments";
      G_HOP_OUT: return "hop_out";
      G_GROUP: return "group";
      G_TOTAL: return "total";
      G_STEP: return "step";
      G_INSERT: return "insert";
      G_COMPONENT: return "component0";
      G_COMPONENT + 1: return "component1";
      G_COMPONENT + 2: return "component2";
      G_COMPONENT + 3: return "component3";
      G_SOLVER: return "solver";
      G_CLASS: return "class";
      G_STAGE: return "stage0";
      G_STAGE + 1: return "stage1";
      G_STAGE + 2: return "stage2";
      G_STAGE + 3: return "stage3";
      default: return "none";
    endcase
  endfunction

  logic [GATES-1:0] may_open = '1;
  logic [GATES-1:0] must_open = '0;
  logic s3_next = 1'b0;
  logic [2:0] hop_history = '0;
  logic [7:0] newton_history = '0;
  logic [3:0] coarse_history = '0;
  logic [2:0] stage_history = '0;
  int insert_hold [MAX_TARGETS] = '{default: 0};
  int solve_tail = 0;
  logic clear_tail = 1'b0;

  always begin
    logic [GATES-1:0] may;
    logic [GATES-1:0] must;
    logic hop_c;
    logic newton_total;
    logic coarse_total;
    logic stage0;
    logic solving;
    @(negedge clk);
    #0.2;
    may = '0;
    must = '0;
    hop_c = sums_valid || s3_next;
    newton_total = total_valid && total_tag[TAG_BITS-1:6] == KIND_NEWTON;
    coarse_total = total_valid && total_tag[TAG_BITS-1:6] == KIND_COARSE;
    stage0 = |coarse_history || (total_valid && total_tag[TAG_BITS-1:6] == KIND_ZOOM);
    solving = solve_queue.size() != 0 || solve_waiting;
    must[G_HOP_C] = hop_c;
    must[G_HOP_MOMENTS] = sums_valid;
    must[G_HOP_OUT] = hop_history[0];
    must[G_GROUP] = hop_history[1];
    must[G_TOTAL] = hop_history[2];
    must[G_STEP] = newton_total || |newton_history;
    must[G_INSERT] = insert_valid;
    must[G_CLASS] = coarse_total;
    must[G_STAGE] = stage0;
    for (int k = 1; k < 4; k++) begin
      must[G_STAGE + k] = stage_history[k - 1];
    end
    may = must;
    must[G_SOLVER] = (total_valid && (total_tag[TAG_BITS-1:6] == KIND_GRAM
                                      || total_tag[TAG_BITS-1:6] == KIND_CORRELATE)) || solve_start;
    may[G_SOLVER] = must[G_SOLVER] || solving || solve_tail > 0;
    for (int n = 0; n < MAX_TARGETS; n++) begin
      logic write_due;
      logic write_near;
      write_due = 1'b0;
      write_near = 1'b0;
      foreach (angle_queue[e]) begin
        if (angle_queue[e].index == 2'(n) && angle_queue[e].due == edges + 1) begin
          write_due = 1'b1;
        end
        if (angle_queue[e].index == 2'(n) && angle_queue[e].due == edges + 2) begin
          write_near = 1'b1;
        end
      end
      must[G_COMPONENT + n] = table_clear || write_due;
      may[G_COMPONENT + n] = must[G_COMPONENT + n] || write_near || clear_tail || insert_hold[n] > 0
                             || (insert_valid && insert_index == 2'(n)) || solving || solve_tail > 0;
    end
    may_open = may | {GATES{test_enable}};
    must_open = must;

    // history for the edges after this one
    s3_next = sums_valid && sums_tag[TAG_BITS-1:6] == KIND_COARSE;
    hop_history = {hop_history[1:0], hop_c};
    newton_history = {newton_history[6:0], newton_total};
    coarse_history = {coarse_history[2:0], coarse_total};
    stage_history = {stage_history[1:0], stage0};
    for (int n = 0; n < MAX_TARGETS; n++) begin
      if (insert_valid && insert_index == 2'(n)) begin
        insert_hold[n] = 2;
      end else if (insert_hold[n] > 0) begin
        insert_hold[n]--;
      end
    end
    if (solving) begin
      solve_tail = 2;
    end else if (solve_tail > 0) begin
      solve_tail--;
    end
    clear_tail = table_clear;
  end

  // gate monitors
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_test_enable;
  logic [GATES-1:0] gate_clock;
  logic [GATES-1:0] gate_open;
  int unsigned gate_open_cycles [GATES];
  int unsigned gate_closed_cycles [GATES];
  int unsigned gate_errors [GATES];

  `define GATE_PORTS(gate, path) \
    assign gate_enable[gate] = path.enable; \
    assign gate_test_enable[gate] = path.test_enable; \
    assign gate_clock[gate] = path.gated_clk;

  `GATE_PORTS(G_HOP_C, newton.u_gate_hop_c)
  `GATE_PORTS(G_HOP_MOMENTS, newton.u_gate_hop_moments)
  `GATE_PORTS(G_HOP_OUT, newton.u_gate_hop_out)
  `GATE_PORTS(G_GROUP, newton.u_gate_group)
  `GATE_PORTS(G_TOTAL, newton.u_gate_total)
  `GATE_PORTS(G_STEP, newton.u_gate_step)
  `GATE_PORTS(G_INSERT, newton.u_gate_insert)
  `GATE_PORTS(G_COMPONENT + 0, newton.g_component[0].u_gate)
  `GATE_PORTS(G_COMPONENT + 1, newton.g_component[1].u_gate)
  `GATE_PORTS(G_COMPONENT + 2, newton.g_component[2].u_gate)
  `GATE_PORTS(G_COMPONENT + 3, newton.g_component[3].u_gate)
  `GATE_PORTS(G_SOLVER, newton.solver.u_gate)
  `GATE_PORTS(G_CLASS, peak.u_gate_class)
  `GATE_PORTS(G_STAGE + 0, peak.g_stage[0].u_gate)
  `GATE_PORTS(G_STAGE + 1, peak.g_stage[1].u_gate)
  `GATE_PORTS(G_STAGE + 2, peak.g_stage[2].u_gate)
  `GATE_PORTS(G_STAGE + 3, peak.g_stage[3].u_gate)
  `undef GATE_PORTS

  for (genvar g = 0; g < GATES; g++) begin : g_monitor
    clock_gate_monitor #(
      .NAME(gate_name(g))
    ) monitor (
      .clk(clk),
      .enable(gate_enable[g]),
      .test_enable(gate_test_enable[g]),
      .gated_clk(gate_clock[g]),
      .rst(rst),
      .unit_test_enable(test_enable),
      .may_open(may_open[g]),
      .must_open(must_open[g]),
      .open_now(gate_open[g]),
      .open_cycles(gate_open_cycles[g]),
      .closed_cycles(gate_closed_cycles[g]),
      .errors(gate_errors[g])
    );
  end

  // Bad-input runs for the checks themselves: +break=closed holds the step
  // gate's enable low, +break=open holds the stage 2 gate's high, and
  // +break=leak passes the clock through the insert gate. Each must fail.
  initial begin
    string mode;
    if ($value$plusargs("break=%s", mode)) begin
      $display("tb_newton: break %s", mode);
      case (mode)
        "closed": force newton.u_gate_step.enable = 1'b0;
        "open": force peak.g_stage[2].u_gate.enable = 1'b1;
        "leak": force newton.u_gate_insert.gated_clk = clk;
        default: fail({"unknown break ", mode});
      endcase
    end
  end

  // reset inside a window
  // J arms a reset for the gate's next open cycle after skip others, and K
  // waits for it to end. The reset comes from the falling edge, so it meets
  // the gate open for its own reason at its first rising edge.
  logic armed = 1'b0;
  int armed_gate;
  int armed_length;
  int armed_skip;
  logic reset_done = 1'b0;
  int resets = 0;

  always begin
    @(negedge clk);
    #0.4;
    if (armed && !abandon && must_open[armed_gate] | (armed_gate == G_SOLVER && may_open[G_SOLVER])) begin
      if (armed_skip > 0) begin
        armed_skip--;
      end else begin
        if (!gate_enable[armed_gate]) begin
          fail($sformatf("reset in the %s window: the gate's enable is low", gate_name(armed_gate)));
        end
        $display("reset: edge %0d, %0d cycles, %s window, last sums kind %0d", edges + 1, armed_length,
                 gate_name(armed_gate), sums_tag[TAG_BITS-1:6]);
        abandon = 1'b1;
        rst = 1'b1;
        drop_expectations();
        repeat (armed_length) @(posedge clk);
        @(negedge clk);
        #0.4;
        rst = 1'b0;
        follow = 1'b0;
        insert_request = 1'b0;
        solve_start = 1'b0;
        table_clear = 1'b0;
        sums_valid = 1'b0;
        drop_expectations();
        armed = 1'b0;
        reset_done = 1'b1;
        resets++;
      end
    end
  end

  // Idle stretches: once the pipelines have drained, every inner gate must
  // stay closed.
  int quiet_cycles = 0;

  task automatic idle(input int cycles);
    repeat (cycles) begin
      if (abandon) begin
        return;
      end
      @(negedge clk);
      if (!rst && edges > last_send_edge + 40 && solve_queue.size() == 0 && angle_queue.size() == 0
          && peak_queue.size() == 0 && edges > solve_free_edge + 4) begin
        quiet_cycles++;
        if (gate_open != '0) begin
          fail($sformatf("gates open %b in an idle stretch", gate_open));
        end
      end
    end
  endtask

  logic [47:0] field [20];
  int steps = 0;
  int solves = 0;
  int searches = 0;
  int inserts = 0;

  task automatic run_file(input string path);
    int fd;
    string line;
    string op;
    int count;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 1 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      op = line.substr(0, 0);
      if (abandon && op != "K") begin
        continue;
      end
      for (int f = 0; f < 20; f++) begin
        field[f] = '0;
      end
      if (line.len() > 2 && op != "J") begin
        count = $sscanf(line.substr(2, line.len() - 1), "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8],
                        field[9], field[10], field[11], field[12], field[13], field[14], field[15], field[16],
                        field[17]);
      end
      case (op)
        "W": begin
          settle();
          for (int n = 0; n < MAX_TARGETS; n++) begin
            insert(2'(n), field[n][15:0], '0);
          end
        end
        "N": begin
          send_sums(int'(field[0]), KIND_NEWTON, 6'(field[1]), {field[3][31:0], field[2][31:0]},
                    {field[5][39:0], field[4][39:0]}, {field[7], field[6]});
          angle_queue.push_back('{due: edges - 1 + TREE_STAGES + STEP_STAGES, index: field[1][1:0],
                                  w: field[8][15:0]});
          steps++;
        end
        "M": begin
          // a Newton pass of a replayed detection
          wait_pass(1'b1);
          if (!abandon) begin
            send_sums(0, KIND_NEWTON, 6'(field[0]), {field[2][31:0], field[1][31:0]},
                      {field[4][39:0], field[3][39:0]}, {field[6], field[5]});
            last_table_write = edges - 1 + TREE_STAGES + STEP_STAGES;
            angle_queue.push_back('{due: last_table_write, index: field[0][1:0], w: field[7][15:0]});
            steps++;
          end
        end
        "E": begin
          // a Gram, correlate or rebuild pass of a replayed detection
          wait_pass(1'b0);
          if (!abandon) begin
            send_sums(0, field[0][2:0], field[1][5:0], {field[3][31:0], field[2][31:0]},
                      {$urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom});
          end
        end
        "R": begin
          send_sums(0, KIND_REBUILD, 6'($urandom), {$urandom, $urandom}, {$urandom, $urandom, $urandom},
                    {$urandom, $urandom, $urandom});
        end
        "X": begin
          settle();
          insert(field[0][1:0], field[1][15:0], {field[3][31:0], field[2][31:0]});
          expect_entry(field[0][1:0], field[1][15:0], {field[5][22:0], field[4][22:0]});
        end
        "G": begin
          send_sums(0, KIND_GRAM, {2'd0, field[0][1:0], field[1][1:0]}, {field[3][31:0], field[2][31:0]},
                    {$urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom});
        end
        "B": begin
          send_sums(0, KIND_CORRELATE, {4'd0, field[0][1:0]}, {field[2][31:0], field[1][31:0]},
                    {$urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom});
        end
        "S": begin
          int unsigned start_edge;
          int waited;
          settle();
          solve_waiting = 1'b1;
          solve_start = 1'b1;
          solve_count = field[0][2:0];
          start_edge = edges + 1;
          @(negedge clk);
          solve_start = 1'b0;
          waited = 0;
          while (!solve_done && waited < 4 * TIMEOUT) begin
            @(negedge clk);
            waited++;
          end
          solve_free_edge = edges;
          checks++;
          if (!solve_done) begin
            fail("solve_done never came");
          end else if (edges - start_edge + 1 != field[1]) begin
            fail($sformatf("solve of %0d took %0d cycles, expected %0d", field[0], edges - start_edge + 1, field[1]));
          end
          for (int n = 0; n < MAX_TARGETS; n++) begin
            checks++;
            if (n < int'(field[0]) && comp_delta[n] != {field[3 + 2 * n][22:0], field[2 + 2 * n][22:0]}) begin
              fail($sformatf("delta %0d: %h, expected %h", n, comp_delta[n],
                             {field[3 + 2 * n][22:0], field[2 + 2 * n][22:0]}));
            end
            if (comp_x[n] != {field[11 + 2 * n][22:0], field[10 + 2 * n][22:0]}) begin
              fail($sformatf("x %0d after solve: %h, expected %h", n, comp_x[n],
                             {field[11 + 2 * n][22:0], field[10 + 2 * n][22:0]}));
            end
          end
          // solve_done is a pulse, so the wait ends in the cycle after it
          @(negedge clk);
          solve_waiting = 1'b0;
          solves++;
        end
        "V": begin
          // A solve that starts in the cycle after the last total, unless an
          // idle stretch came before. Its result is checked when due.
          solve_event_t pending;
          wait_until(last_send_edge + TREE_STAGES + 1);
          if (!abandon) begin
            pending.due = edges + field[1];
            pending.count = int'(field[0]);
            for (int n = 0; n < MAX_TARGETS; n++) begin
              pending.delta[n] = {field[3 + 2 * n][22:0], field[2 + 2 * n][22:0]};
              pending.x[n] = {field[11 + 2 * n][22:0], field[10 + 2 * n][22:0]};
            end
            solve_start = 1'b1;
            solve_count = field[0][2:0];
            solve_queue.push_back(pending);
            solve_free_edge = pending.due;
            @(negedge clk);
            solve_start = 1'b0;
            solves++;
          end
        end
        "T": begin
          thresh = field[0][31:0];
        end
        "P": begin
          while (!abandon && edges < last_peak_edge + ZOOM_SPACING) begin
            @(negedge clk);
          end
          if (!abandon) begin
            send_sums(0, field[0][0] ? KIND_ZOOM : KIND_COARSE, field[1][5:0], {field[3][31:0], field[2][31:0]},
                      {$urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom});
            last_peak_edge = edges;
          end
        end
        "Q": begin
          send_class_sums(field[0][5:0], {field[8][31:0], field[7][31:0], field[6][31:0], field[5][31:0],
                                          field[4][31:0], field[3][31:0], field[2][31:0], field[1][31:0]});
        end
        "C": begin
          peak_queue.push_back('{due: last_peak_edge - 1 + TREE_STAGES + COARSE_PEAK_STAGES, zoom: 1'b0,
                                 w: field[0][15:0], stop: field[1][0], c: '0});
          settle();
        end
        "Z": begin
          peak_queue.push_back('{due: last_peak_edge - 1 + TREE_STAGES + ZOOM_PEAK_STAGES, zoom: 1'b1,
                                 w: field[0][15:0], stop: 1'b0, c: {field[2][31:0], field[1][31:0]}});
          searches++;
        end
        "I": begin
          settle();
          insert(field[0][1:0], zoom_best_w, zoom_best_c);
          expect_entry(field[0][1:0], field[1][15:0], {field[3][22:0], field[2][22:0]});
        end
        "F": begin
          // the zoom result goes into the table in the cycle of zoom_done
          int waited;
          follow_index = field[0][1:0];
          follow = 1'b1;
          waited = 0;
          while (!abandon && !zoom_done && waited < TIMEOUT) begin
            @(negedge clk);
            waited++;
          end
          if (!abandon) begin
            if (!zoom_done) begin
              fail("no zoom result to insert");
            end
            last_table_write = edges + 2;
            @(negedge clk);
            follow = 1'b0;
            @(negedge clk);
            if (!abandon) begin
              expect_entry(field[0][1:0], field[1][15:0], {field[3][22:0], field[2][22:0]});
              inserts++;
            end
          end
          follow = 1'b0;
        end
        "U": begin
          settle();
          if (!abandon) begin
            checks++;
            if (comp_w[field[0][1:0]] != field[1][15:0] || comp_x[field[0][1:0]] != {field[3][22:0], field[2][22:0]}
                || comp_delta[field[0][1:0]] != {field[5][22:0], field[4][22:0]}) begin
              fail($sformatf("entry %0d: w %h x %h delta %h, expected w %h x %h delta %h", field[0][1:0],
                             comp_w[field[0][1:0]], comp_x[field[0][1:0]], comp_delta[field[0][1:0]], field[1][15:0],
                             {field[3][22:0], field[2][22:0]}, {field[5][22:0], field[4][22:0]}));
            end
          end
        end
        "L": begin
          // table clear at the start of a detection, once the table's writes are done
          while (!abandon && (angle_queue.size() > 0 || solve_queue.size() > 0)) begin
            @(negedge clk);
          end
          if (!abandon) begin
            table_clear = 1'b1;
            @(negedge clk);
            table_clear = 1'b0;
            expect_clear("after a clear");
          end
        end
        "D": begin
          idle(int'(field[0]));
        end
        "J": begin
          string name;
          int length;
          int skip;
          count = $sscanf(line.substr(2, line.len() - 1), "%s %h %h", name, length, skip);
          armed_gate = -1;
          for (int g = 0; g < GATES; g++) begin
            if (gate_name(g) == name) begin
              armed_gate = g;
            end
          end
          if (count != 3 || armed_gate < 0) begin
            fail({"bad reset line: ", line});
          end else begin
            armed_length = length;
            armed_skip = skip;
            reset_done = 1'b0;
            armed = 1'b1;
          end
        end
        "K": begin
          int waited;
          waited = 0;
          while (!reset_done && waited < 40 * TIMEOUT) begin
            @(negedge clk);
            waited++;
          end
          if (!reset_done) begin
            fail($sformatf("the reset in the %s window never came", gate_name(armed_gate)));
            armed = 1'b0;
          end else begin
            // the unit must come out as from any other reset
            expect_clear("after a reset");
            abandon = 1'b0;
            last_send_edge = edges;
            last_peak_edge = edges;
            last_table_write = edges;
            solve_free_edge = edges;
            last_writing = 1'b0;
            idle(int'(field[0]));
          end
          abandon = 1'b0;
        end
        default: begin
          fail({"unknown line: ", line});
        end
      endcase
    end
    $fclose(fd);
    settle();
  endtask

  string cases;

  initial begin
    sums_valid = 1'b0;
    sums_tag = '0;
    sum_c = '0;
    sum_m1 = '0;
    sum_m2 = '0;
    table_clear = 1'b0;
    insert_request = 1'b0;
    request_index = '0;
    request_w = '0;
    request_c = '0;
    solve_start = 1'b0;
    solve_count = 3'd1;
    thresh = '0;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/newton";
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    expect_clear("after the first reset");
    run_file({cases, "/step.txt"});
    run_file({cases, "/insert.txt"});
    run_file({cases, "/solve.txt"});
    run_file({cases, "/peak.txt"});

    // a clear empties the table
    table_clear = 1'b1;
    @(negedge clk);
    table_clear = 1'b0;
    expect_clear("after a clear");

    // replayed detections, idle stretches and resets inside windows
    run_file({cases, "/sequence.txt"});

    // Shift opens every gate. Afterwards a reset brings the unit back.
    repeat (20) @(negedge clk);
    test_enable = 1'b1;
    repeat (3) @(negedge clk);
    repeat (8) begin
      @(negedge clk);
      checks++;
      if (gate_open != '1) begin
        fail($sformatf("gates closed in shift: %b", ~gate_open));
      end
    end
    test_enable = 1'b0;
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    drop_expectations();
    @(negedge clk);
    expect_clear("after shift and reset");
    repeat (40) @(negedge clk);

    begin
      int gate_failures;
      gate_failures = 0;
      for (int g = 0; g < GATES; g++) begin
        $display("tb_newton LANES=%0d gate %s: open %0d cycles, closed %0d, %0d errors", LANES, gate_name(g),
                 gate_open_cycles[g], gate_closed_cycles[g], gate_errors[g]);
        if (gate_open_cycles[g] == 0 || gate_closed_cycles[g] == 0 || gate_errors[g] != 0) begin
          $display("tb_newton LANES=%0d gate %s: %s", LANES, gate_name(g),
                   gate_open_cycles[g] == 0 ? "never opened" : gate_closed_cycles[g] == 0 ? "never closed" : "errors");
          gate_failures++;
        end
      end
      errors += gate_failures;
    end

    $display("tb_newton LANES=%0d: %0d steps, %0d solves, %0d searches, %0d inserts, %0d resets, %0d quiet cycles, %0d checks, %0d errors",
             LANES, steps, solves, searches, inserts, resets, quiet_cycles, checks, errors);
    if (errors == 0 && steps > 0 && solves > 0 && searches > 0 && inserts > 0 && resets > 0 && quiet_cycles > 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "tb_newton failed");
    end
  end

  initial begin
    #40000000;
    $display("FAIL");
    $fatal(1, "tb_newton timed out");
  end

endmodule
