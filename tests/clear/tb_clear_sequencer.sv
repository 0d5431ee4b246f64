// NEWTON_MAX clear against the end of a Newton update, on the sequencer alone
`timescale 1ns / 100ps

module tb_clear_sequencer
  import kivu_pkg::*;
#(
  parameter int LANES = 4
);

  localparam int GROUPS = (ELEMENTS + LANES - 1) / LANES;
  localparam logic [FREQ_BITS-1:0] ANGLE = 16'h1234;

  logic clk = 1'b0;
  logic rst;

  always #1 clk = ~clk;

  // sequencer ports
  logic [1:0] copy_id;
  logic [2:0] target_limit;
  logic [31:0] thresh;
  logic busy;
  logic [31:0] det_count;
  logic [15:0] newton_max;
  logic newton_max_clear;
  logic [31:0] det_cycles;
  logic det_ready;
  logic load_req;
  logic [4:0] load_beat;
  logic load_grant;
  logic load_data_valid;
  logic load_done;
  logic [4:0] store_load_beat;
  logic issue_valid;
  logic [7:0] issue_base;
  logic issue_coarse;
  logic issue_half;
  logic issue_write;
  logic store_write_pending;
  logic [LANES-1:0] elem_valid;
  logic elem_first;
  logic elem_last;
  logic [6:0] elem_group;
  logic [FREQ_BITS-1:0] elem_w;
  logic [FREQ_BITS-1:0] pass_w_b;
  logic [2*AMP_BITS-1:0] pass_x_in;
  logic [2*AMP_BITS-1:0] pass_x_out;
  logic pass_gram;
  logic [TAG_BITS-1:0] pass_tag;
  logic [31:0] peak_thresh;
  logic coarse_done;
  logic [FREQ_BITS-1:0] coarse_best_w;
  logic coarse_stop;
  logic zoom_done;
  logic [FREQ_BITS-1:0] zoom_best_w;
  logic table_clear;
  logic [1:0] insert_index;
  logic angle_done;
  logic solve_start;
  logic [2:0] solve_count;
  logic solve_done;
  logic [MAX_TARGETS-1:0][FREQ_BITS-1:0] comp_w;
  logic [MAX_TARGETS-1:0][2*AMP_BITS-1:0] comp_x;
  logic [MAX_TARGETS-1:0][2*AMP_BITS-1:0] comp_delta;
  logic res_room;
  logic res_push;
  logic [63:0] res_word;
  logic [3:0] res_tag;

  kivu_sequencer #(
    .LANES(LANES)
  ) sequencer (
    .clk(clk),
    .rst(rst),
    .copy_id(copy_id),
    .target_limit(target_limit),
    .thresh(thresh),
    .busy(busy),
    .det_count(det_count),
    .newton_max(newton_max),
    .newton_max_clear(newton_max_clear),
    .det_cycles(det_cycles),
    .det_ready(det_ready),
    .load_req(load_req),
    .load_beat(load_beat),
    .load_grant(load_grant),
    .load_data_valid(load_data_valid),
    .load_done(load_done),
    .store_load_beat(store_load_beat),
    .issue_valid(issue_valid),
    .issue_base(issue_base),
    .issue_coarse(issue_coarse),
    .issue_half(issue_half),
    .issue_write(issue_write),
    .store_write_pending(store_write_pending),
    .elem_valid(elem_valid),
    .elem_first(elem_first),
    .elem_last(elem_last),
    .elem_group(elem_group),
    .elem_w(elem_w),
    .pass_w_b(pass_w_b),
    .pass_x_in(pass_x_in),
    .pass_x_out(pass_x_out),
    .pass_gram(pass_gram),
    .pass_tag(pass_tag),
    .peak_thresh(peak_thresh),
    .coarse_done(coarse_done),
    .coarse_best_w(coarse_best_w),
    .coarse_stop(coarse_stop),
    .zoom_done(zoom_done),
    .zoom_best_w(zoom_best_w),
    .table_clear(table_clear),
    .insert_index(insert_index),
    .angle_done(angle_done),
    .solve_start(solve_start),
    .solve_count(solve_count),
    .solve_done(solve_done),
    .comp_w(comp_w),
    .comp_x(comp_x),
    .comp_delta(comp_delta),
    .res_room(res_room),
    .res_push(res_push),
    .res_word(res_word),
    .res_tag(res_tag)
  );

  // failures and cases
  int errors = 0;
  int cases_passed = 0;
  int cases_failed = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 40) begin
      $display("ERROR at %0t ns: %s", $time, message);
    end
  endtask

  task automatic case_result(input string name, input bit good, input string detail);
    if (good) begin
      cases_passed++;
      $display("ok    %s", name);
    end else begin
      cases_failed++;
      $display("FAIL  %s: %s", name, detail);
      errors++;
    end
  endtask

  // Update plan
  // Each Newton update has a planned length and, optionally, a clear placed
  // relative to the cycle in which it ends (+1 is one cycle after the end).
  // The expected values are the one returned by the clear and the register
  // in the cycle after both events.
  typedef struct {
    int length;
    bit clear;
    int offset;
    int want_returned;
    int want_final;
    string name;
  } update_t;

  update_t plan [$];

  // model of NEWTON_MAX from the interface text, checked in every cycle
  int model = 0;

  // scheduled clears and case checks, by cycle
  int clear_at [int];
  int final_at [int];
  int returned [int];

  initial begin
    int cycle;
    int newton_index;
    int coarse_passes;
    int zoom_passes;
    int coarse_due;
    int zoom_due;
    int solve_due;
    int angle_due;
    int clear_cycle;
    int length;
    int index;
    int next_model;
    bit clear_now;
    bit update_now;
    bit load_seen;
    int detections_left;

    plan = '{
      '{40, 0, 0, 0, 40, "first update sets the max"},
      '{35, 0, 0, 0, 40, "shorter update keeps the max"},
      '{33, 1, 0, 40, 33, "update ends in the sampling cycle, shorter than the value returned"},
      '{45, 1, 0, 33, 45, "update ends in the sampling cycle, longer than the value returned"},
      '{38, 1, 1, 45, 0, "update ends one cycle before the sampling cycle, shorter than the max"},
      '{42, 1, 1, 42, 0, "update ends one cycle before the sampling cycle, nothing before it"},
      '{36, 0, 0, 0, 36, "first update after a clear"},
      '{31, 1, 1, 36, 0, "update ends one cycle before the sampling cycle, longer max before it"},
      '{39, 1, -1, 0, 39, "update ends one cycle after the sampling cycle, nothing before it"},
      '{30, 1, -1, 39, 30, "update ends one cycle after the sampling cycle, longer max before it"},
      '{44, 1, 5, 44, 0, "clear five cycles after an update"},
      '{34, 1, -5, 0, 34, "clear five cycles before an update"},
      '{37, 0, 0, 0, 37, "longer update raises the max"},
      '{32, 1, 0, 37, 32, "update ends in the sampling cycle, second detection"}
    };

    copy_id = 2'd1;
    target_limit = 3'd2;
    thresh = 32'd0;
    det_ready = 1'b0;
    load_grant = 1'b0;
    load_data_valid = 1'b0;
    store_write_pending = 1'b0;
    coarse_done = 1'b0;
    coarse_best_w = ANGLE;
    coarse_stop = 1'b0;
    zoom_done = 1'b0;
    zoom_best_w = ANGLE;
    angle_done = 1'b0;
    solve_done = 1'b0;
    newton_max_clear = 1'b0;
    for (int i = 0; i < MAX_TARGETS; i++) begin
      comp_w[i] = ANGLE;
      comp_x[i] = '0;
      comp_delta[i] = '0;
    end
    res_room = 1'b1;

    rst = 1'b1;
    repeat (8) @(posedge clk);
    #0.1;
    rst = 1'b0;

    cycle = 0;
    newton_index = 0;
    coarse_passes = 0;
    zoom_passes = 0;
    coarse_due = -1;
    zoom_due = -1;
    solve_due = -1;
    angle_due = -1;
    length = 0;
    load_seen = 0;
    detections_left = 2;

    // one pass of this loop per core_clk cycle, inputs set 0.1 ns after the edge
    while (detections_left > 0 || busy) begin
      // After a mismatch the model takes the register's value, so that one
      // wrong cycle is reported once and the later cases still count.
      if (newton_max !== 16'(model)) begin
        fail($sformatf("NEWTON_MAX %0d in cycle %0d, model %0d", newton_max, cycle, model));
        model = int'(newton_max);
      end
      if (final_at.exists(cycle)) begin
        index = final_at[cycle];
        case_result(plan[index].name,
                    (!plan[index].clear || returned[index] == plan[index].want_returned)
                    && newton_max == plan[index].want_final,
                    $sformatf("read returns %0d, then NEWTON_MAX %0d, expected %0d and %0d",
                              returned[index], newton_max, plan[index].want_returned,
                              plan[index].want_final));
      end

      // detection buffer
      if (load_req) begin
        load_seen = 1;
      end
      det_ready = detections_left > 0 && !load_seen && !busy;
      load_data_valid = load_grant;
      load_grant = load_req;
      if (load_done) begin
        load_seen = 0;
        detections_left--;
      end

      // peak selector
      coarse_done = cycle == coarse_due;
      zoom_done = cycle == zoom_due;
      if (elem_last && pass_tag[8:6] == KIND_COARSE) begin
        coarse_passes++;
        if (coarse_passes == COARSE_PASSES) begin
          coarse_due = cycle + 12;
          coarse_passes = 0;
        end
      end
      if (elem_last && pass_tag[8:6] == KIND_ZOOM) begin
        zoom_passes++;
        if (zoom_passes == ZOOM_ATOMS) begin
          zoom_due = cycle + 12;
          zoom_passes = 0;
        end
      end

      // solver
      solve_done = cycle == solve_due;
      if (solve_start) begin
        solve_due = cycle + 9;
      end

      // Newton unit
      // The lanes read the residual LANE_READ_STAGE cycles after the first
      // group is issued, so an update of length L ends that much later.
      if (elem_first && pass_tag[8:6] == KIND_NEWTON) begin
        length = newton_index < plan.size() ? plan[newton_index].length : 34;
        angle_due = cycle + length + LANE_READ_STAGE;
        if (angle_due < cycle + GROUPS) begin
          fail($sformatf("update of %0d cycles would end before its pass", length));
        end
        if (newton_index < plan.size() && plan[newton_index].clear) begin
          clear_cycle = angle_due + plan[newton_index].offset;
          clear_at[clear_cycle] = newton_index;
          final_at[(clear_cycle > angle_due ? clear_cycle : angle_due) + 1] = newton_index;
        end else if (newton_index < plan.size()) begin
          returned[newton_index] = 0;
          final_at[angle_due + 1] = newton_index;
        end
      end
      update_now = cycle == angle_due;
      clear_now = clear_at.exists(cycle);
      angle_done = update_now;
      newton_max_clear = clear_now;

      // model
      next_model = model;
      if (clear_now) begin
        returned[clear_at[cycle]] = newton_max;
        if (newton_max !== 16'(model)) begin
          fail("value returned differs from the model");
        end
        next_model = update_now ? length : 0;
      end else if (update_now && length > model) begin
        next_model = length;
      end
      if (update_now) begin
        newton_index++;
      end
      model = next_model;

      @(posedge clk);
      #0.1;
      cycle++;
      if (cycle > 200000) begin
        fail("sequencer never finished");
        break;
      end
    end
    angle_done = 1'b0;
    newton_max_clear = 1'b0;

    // clear with no update near it
    repeat (5) @(posedge clk);
    #0.1;
    begin
      logic [15:0] value;
      value = newton_max;
      newton_max_clear = 1'b1;
      @(posedge clk);
      #0.1;
      newton_max_clear = 1'b0;
      case_result("clear with no update near it", value == 16'(model) && newton_max == 16'd0,
                  $sformatf("read returns %0d, then NEWTON_MAX %0d, expected %0d and 0", value,
                            newton_max, model));
    end

    if (newton_index != 18 || final_at.size() != plan.size()) begin
      fail($sformatf("%0d updates and %0d checks, planned 18 and %0d", newton_index, final_at.size(),
                     plan.size()));
    end

    // core reset
    rst = 1'b1;
    @(posedge clk);
    #0.1;
    rst = 1'b0;
    case_result("core reset clears NEWTON_MAX", newton_max == 16'd0,
                $sformatf("NEWTON_MAX %0d after a reset", newton_max));

    if (errors == 0 && cases_failed == 0) begin
      $display("PASS tb_clear_sequencer LANES=%0d: %0d cases, %0d Newton updates", LANES, cases_passed,
               newton_index);
    end else begin
      $display("FAIL tb_clear_sequencer LANES=%0d: %0d of %0d cases failed, %0d errors", LANES,
               cases_failed, cases_passed + cases_failed, errors);
    end
    $finish;
  end

  initial begin
    #(2 * 1000 * 1000);
    $display("FAIL tb_clear_sequencer: timeout");
    $finish;
  end

endmodule
