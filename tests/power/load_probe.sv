// Load counters for the power record, bound into the testbench by tests/power/load_share.sh
//
// Each counter samples its group on the falling edge of core_clk, after the
// flops have settled, and counts the cycles in which the group differs from the
// cycle before (LOAD lines) or in which a gate enable is high (OPEN lines). A
// group is the concatenation of its registers, zero-extended to 2048 bits, and
// its width is the sum of their $bits. Both are printed when the run ends.

module kivu_load_counter #(
  parameter string NAME = "",
  parameter int INDEX = -1,
  parameter bit HIGH = 1'b0
) (
  input logic clk,
  input int width,
  input int compared,
  input logic [2047:0] value
);

  longint cycles = 0;
  longint counted = 0;
  logic [2047:0] last;
  bit started = 1'b0;
  string label;

  always @(negedge clk) begin
    if (started) begin
      cycles++;
      if (HIGH ? value[0] : value != last) begin
        counted++;
      end
    end
    last = value;
    started = 1'b1;
  end

  // A register left out of the concatenation, or an array element missed, shows as a width mismatch.
  initial begin
    label = INDEX < 0 ? NAME : $sformatf("%s_%0d", NAME, INDEX);
    if (width < 1 || width > 2048 || compared != width) begin
      $fatal(1, "load counter %s: %0d bits compared, the registers hold %0d", label, compared, width);
    end
  end

  final $display("%s %s %0d %0d %0d", HIGH ? "OPEN" : "LOAD", label, width, counted, cycles);

endmodule

`define ENGINE kivu_doa_tb.dut.engine
`define NEWTON kivu_doa_tb.dut.engine.u_newton
`define SOLVER kivu_doa_tb.dut.engine.u_newton.solver
`define DIVIDER kivu_doa_tb.dut.engine.u_newton.divider
`define PEAK kivu_doa_tb.dut.engine.u_peak
`define STORE kivu_doa_tb.dut.engine.u_store
`define SEQUENCER kivu_doa_tb.dut.engine.u_sequencer
`define CHAIN kivu_doa_tb.dut.result_chain

module kivu_load_probe;

  logic clk;

  assign clk = kivu_doa_tb.core_clk;

  // Newton transport and adder tree
  `define GROUP `NEWTON.hop_c[0]
  logic [2047:0] newton_hop_c_0;
  assign newton_hop_c_0 = `GROUP;
  kivu_load_counter #(.NAME("newton_hop_c_0")) u_newton_hop_c_0 (
    .clk(clk),
    .width($bits(`NEWTON.hop_c[0])),
    .compared($bits(`GROUP)),
    .value(newton_hop_c_0)
  );
  `undef GROUP

  `define GROUP {`NEWTON.hop_m1[0], `NEWTON.hop_m2[0], `NEWTON.hop_tag[0]}
  logic [2047:0] newton_hop_moments_0;
  assign newton_hop_moments_0 = `GROUP;
  kivu_load_counter #(.NAME("newton_hop_moments_0")) u_newton_hop_moments_0 (
    .clk(clk),
    .width($bits(`NEWTON.hop_m1[0]) + $bits(`NEWTON.hop_m2[0]) + $bits(`NEWTON.hop_tag[0])),
    .compared($bits(`GROUP)),
    .value(newton_hop_moments_0)
  );
  `undef GROUP

  `define GROUP {`NEWTON.hop_tag[1], `NEWTON.hop_c[1], `NEWTON.hop_m1[1], `NEWTON.hop_m2[1]}
  logic [2047:0] newton_hop_1;
  assign newton_hop_1 = `GROUP;
  kivu_load_counter #(.NAME("newton_hop_1")) u_newton_hop_1 (
    .clk(clk),
    .width($bits(`NEWTON.hop_tag[1]) + $bits(`NEWTON.hop_c[1]) + $bits(`NEWTON.hop_m1[1]) +
           $bits(`NEWTON.hop_m2[1])),
    .compared($bits(`GROUP)),
    .value(newton_hop_1)
  );
  `undef GROUP

  `define GROUP {`NEWTON.group_tag, `NEWTON.group_c[0][0], `NEWTON.group_c[0][1], `NEWTON.group_c[1][0], \
                 `NEWTON.group_c[1][1], `NEWTON.group_m1[0][0], `NEWTON.group_m1[0][1], \
                 `NEWTON.group_m1[1][0], `NEWTON.group_m1[1][1], `NEWTON.group_m2[0][0], \
                 `NEWTON.group_m2[0][1], `NEWTON.group_m2[1][0], `NEWTON.group_m2[1][1]}
  logic [2047:0] newton_group;
  assign newton_group = `GROUP;
  kivu_load_counter #(.NAME("newton_group")) u_newton_group (
    .clk(clk),
    .width($bits(`NEWTON.group_tag) + $bits(`NEWTON.group_c) + $bits(`NEWTON.group_m1) +
           $bits(`NEWTON.group_m2)),
    .compared($bits(`GROUP)),
    .value(newton_group)
  );
  `undef GROUP

  `define GROUP {`NEWTON.sum_total_c[0], `NEWTON.sum_total_c[1], `NEWTON.sum_total_m1[0], \
                 `NEWTON.sum_total_m1[1], `NEWTON.sum_total_m2[0], `NEWTON.sum_total_m2[1]}
  logic [2047:0] newton_sum_total;
  assign newton_sum_total = `GROUP;
  kivu_load_counter #(.NAME("newton_sum_total")) u_newton_sum_total (
    .clk(clk),
    .width($bits(`NEWTON.sum_total_c) + $bits(`NEWTON.sum_total_m1) + $bits(`NEWTON.sum_total_m2)),
    .compared($bits(`GROUP)),
    .value(newton_sum_total)
  );
  `undef GROUP

  // Newton step
  `define GROUP {`NEWTON.coarse_c[0], `NEWTON.coarse_c[1], `NEWTON.coarse_m1[0], `NEWTON.coarse_m1[1], \
                 `NEWTON.coarse_m2[0], `NEWTON.coarse_m2[1], `NEWTON.norm_index, `NEWTON.norm_c[0], \
                 `NEWTON.norm_c[1], `NEWTON.norm_m1[0], `NEWTON.norm_m1[1], `NEWTON.norm_m2[0], \
                 `NEWTON.norm_m2[1], `NEWTON.part_index, `NEWTON.part_num[0][0], `NEWTON.part_num[0][1], \
                 `NEWTON.part_num[1][0], `NEWTON.part_num[1][1], `NEWTON.part_square[0][0], \
                 `NEWTON.part_square[0][1], `NEWTON.part_square[0][2], `NEWTON.part_square[1][0], \
                 `NEWTON.part_square[1][1], `NEWTON.part_square[1][2], `NEWTON.part_cross[0][0], \
                 `NEWTON.part_cross[0][1], `NEWTON.part_cross[1][0], `NEWTON.part_cross[1][1], \
                 `NEWTON.full_index, `NEWTON.full_negative, `NEWTON.full_magnitude, \
                 `NEWTON.full_square[0], `NEWTON.full_square[1], `NEWTON.full_cross[0], \
                 `NEWTON.full_cross[1], `NEWTON.scaled_index, `NEWTON.scaled_negative, `NEWTON.scaled_num, \
                 `NEWTON.scaled_den2, `DIVIDER.rest[0], `DIVIDER.rest[1], `DIVIDER.rest[2], \
                 `DIVIDER.single[0], `DIVIDER.single[1], `DIVIDER.single[2], `DIVIDER.triple[0], \
                 `DIVIDER.triple[1], `DIVIDER.triple[2], `DIVIDER.bits[0], `DIVIDER.bits[1], \
                 `DIVIDER.bits[2], `DIVIDER.quotient, `DIVIDER.round_up}
  logic [2047:0] newton_step;
  assign newton_step = `GROUP;
  kivu_load_counter #(.NAME("newton_step")) u_newton_step (
    .clk(clk),
    .width($bits(`NEWTON.coarse_c) + $bits(`NEWTON.coarse_m1) + $bits(`NEWTON.coarse_m2) +
           $bits(`NEWTON.norm_index) + $bits(`NEWTON.norm_c) + $bits(`NEWTON.norm_m1) +
           $bits(`NEWTON.norm_m2) + $bits(`NEWTON.part_index) + $bits(`NEWTON.part_num) +
           $bits(`NEWTON.part_square) + $bits(`NEWTON.part_cross) + $bits(`NEWTON.full_index) +
           $bits(`NEWTON.full_negative) + $bits(`NEWTON.full_magnitude) + $bits(`NEWTON.full_square) +
           $bits(`NEWTON.full_cross) + $bits(`NEWTON.scaled_index) + $bits(`NEWTON.scaled_negative) +
           $bits(`NEWTON.scaled_num) + $bits(`NEWTON.scaled_den2) + $bits(`DIVIDER.rest) +
           $bits(`DIVIDER.single) + $bits(`DIVIDER.triple) + $bits(`DIVIDER.bits) + $bits(`DIVIDER.quotient) +
           $bits(`DIVIDER.round_up)),
    .compared($bits(`GROUP)),
    .value(newton_step)
  );
  `undef GROUP

  `define GROUP {`NEWTON.shift_index, `NEWTON.fine_c, `NEWTON.fine_m1, `NEWTON.fine_m2, \
                 `NEWTON.side_index[0], `NEWTON.side_index[1], `NEWTON.side_index[2], \
                 `NEWTON.side_index[3], `NEWTON.side_negative[0], `NEWTON.side_negative[1], \
                 `NEWTON.side_negative[2], `NEWTON.side_negative[3], `NEWTON.side_skip[0], \
                 `NEWTON.side_skip[1], `NEWTON.side_skip[2], `NEWTON.side_skip[3], `NEWTON.side_zero[0], \
                 `NEWTON.side_zero[1], `NEWTON.side_zero[2], `NEWTON.side_zero[3], \
                 `NEWTON.angle_choice[0], `NEWTON.angle_choice[1], `NEWTON.angle_choice[2]}
  logic [2047:0] newton_step_side;
  assign newton_step_side = `GROUP;
  kivu_load_counter #(.NAME("newton_step_side")) u_newton_step_side (
    .clk(clk),
    .width($bits(`NEWTON.shift_index) + $bits(`NEWTON.fine_c) + $bits(`NEWTON.fine_m1) +
           $bits(`NEWTON.fine_m2) + $bits(`NEWTON.side_index) + $bits(`NEWTON.side_negative) +
           $bits(`NEWTON.side_skip) + $bits(`NEWTON.side_zero) + $bits(`NEWTON.angle_choice)),
    .compared($bits(`GROUP)),
    .value(newton_step_side)
  );
  `undef GROUP

  `define GROUP {`NEWTON.insert_held_index, `NEWTON.insert_held_w, `NEWTON.insert_held_x}
  logic [2047:0] newton_insert_held;
  assign newton_insert_held = `GROUP;
  kivu_load_counter #(.NAME("newton_insert_held")) u_newton_insert_held (
    .clk(clk),
    .width($bits(`NEWTON.insert_held_index) + $bits(`NEWTON.insert_held_w) + $bits(`NEWTON.insert_held_x)),
    .compared($bits(`GROUP)),
    .value(newton_insert_held)
  );
  `undef GROUP

  // Gram solver and its reciprocal
  `define GROUP {`SOLVER.state, `SOLVER.after_drain, `SOLVER.components, `SOLVER.row, `SOLVER.column, \
                 `SOLVER.inner, `SOLVER.part, `SOLVER.stage_valid, `SOLVER.stage_first, \
                 `SOLVER.stage_last, `SOLVER.stage_negate, `SOLVER.stage_target[1], \
                 `SOLVER.stage_target[2], `SOLVER.stage_target[3], `SOLVER.stage_target[4], \
                 `SOLVER.stage_row[1], `SOLVER.stage_row[2], `SOLVER.stage_row[3], `SOLVER.stage_row[4], \
                 `SOLVER.stage_column[1], `SOLVER.stage_column[2], `SOLVER.stage_column[3], \
                 `SOLVER.stage_column[4], `SOLVER.operand_a, `SOLVER.operand_b, `SOLVER.slice_low, \
                 `SOLVER.slice_middle, `SOLVER.slice_high, `SOLVER.product, `SOLVER.pair, \
                 `SOLVER.matrix_re[0], `SOLVER.matrix_re[1], `SOLVER.matrix_re[2], `SOLVER.matrix_re[3], \
                 `SOLVER.matrix_re[4], `SOLVER.matrix_re[5], `SOLVER.matrix_re[6], `SOLVER.matrix_re[7], \
                 `SOLVER.matrix_re[8], `SOLVER.matrix_re[9], `SOLVER.matrix_im[0], `SOLVER.matrix_im[1], \
                 `SOLVER.matrix_im[2], `SOLVER.matrix_im[3], `SOLVER.matrix_im[4], `SOLVER.matrix_im[5], \
                 `SOLVER.matrix_im[6], `SOLVER.matrix_im[7], `SOLVER.matrix_im[8], `SOLVER.matrix_im[9], \
                 `SOLVER.vec_re[0], `SOLVER.vec_re[1], `SOLVER.vec_re[2], `SOLVER.vec_re[3], \
                 `SOLVER.vec_im[0], `SOLVER.vec_im[1], `SOLVER.vec_im[2], `SOLVER.vec_im[3], \
                 `SOLVER.acc_re, `SOLVER.acc_im, `SOLVER.temp_re, `SOLVER.temp_im, \
                 `SOLVER.reciprocal.busy, `SOLVER.reciprocal.step, `SOLVER.reciprocal.divisor_held, \
                 `SOLVER.reciprocal.partial, `SOLVER.reciprocal.quotient, `SOLVER.reciprocal.zero, \
                 `SOLVER.reciprocal.full, `SOLVER.reciprocal.done, `SOLVER.reciprocal.result}
  logic [2047:0] newton_solver;
  assign newton_solver = `GROUP;
  kivu_load_counter #(.NAME("newton_solver")) u_newton_solver (
    .clk(clk),
    .width($bits(`SOLVER.state) + $bits(`SOLVER.after_drain) + $bits(`SOLVER.components) +
           $bits(`SOLVER.row) + $bits(`SOLVER.column) + $bits(`SOLVER.inner) + $bits(`SOLVER.part) +
           $bits(`SOLVER.stage_valid) + $bits(`SOLVER.stage_first) + $bits(`SOLVER.stage_last) +
           $bits(`SOLVER.stage_negate) + $bits(`SOLVER.stage_target) + $bits(`SOLVER.stage_row) +
           $bits(`SOLVER.stage_column) + $bits(`SOLVER.operand_a) + $bits(`SOLVER.operand_b) +
           $bits(`SOLVER.slice_low) + $bits(`SOLVER.slice_middle) + $bits(`SOLVER.slice_high) +
           $bits(`SOLVER.product) + $bits(`SOLVER.pair) + $bits(`SOLVER.matrix_re) +
           $bits(`SOLVER.matrix_im) + $bits(`SOLVER.vec_re) + $bits(`SOLVER.vec_im) + $bits(`SOLVER.acc_re) +
           $bits(`SOLVER.acc_im) + $bits(`SOLVER.temp_re) + $bits(`SOLVER.temp_im) +
           $bits(`SOLVER.reciprocal.busy) + $bits(`SOLVER.reciprocal.step) +
           $bits(`SOLVER.reciprocal.divisor_held) + $bits(`SOLVER.reciprocal.partial) +
           $bits(`SOLVER.reciprocal.quotient) + $bits(`SOLVER.reciprocal.zero) +
           $bits(`SOLVER.reciprocal.full) + $bits(`SOLVER.reciprocal.done) +
           $bits(`SOLVER.reciprocal.result)),
    .compared($bits(`GROUP)),
    .value(newton_solver)
  );
  `undef GROUP

  // peak selector
  `define GROUP {`PEAK.class0[0], `PEAK.class0[1], `PEAK.combine_pass}
  logic [2047:0] peak_class0;
  assign peak_class0 = `GROUP;
  kivu_load_counter #(.NAME("peak_class0")) u_peak_class0 (
    .clk(clk),
    .width($bits(`PEAK.class0) + $bits(`PEAK.combine_pass)),
    .compared($bits(`GROUP)),
    .value(peak_class0)
  );
  `undef GROUP

  `define GROUP {`PEAK.stage_c, `PEAK.stage_index[0]}
  logic [2047:0] peak_stage_0;
  assign peak_stage_0 = `GROUP;
  kivu_load_counter #(.NAME("peak_stage_0")) u_peak_stage_0 (
    .clk(clk),
    .width($bits(`PEAK.stage_c) + $bits(`PEAK.stage_index[0])),
    .compared($bits(`GROUP)),
    .value(peak_stage_0)
  );
  `undef GROUP

  `define GROUP {`PEAK.rounded[0], `PEAK.rounded[1]}
  logic [2047:0] peak_rounded;
  assign peak_rounded = `GROUP;
  kivu_load_counter #(.NAME("peak_rounded")) u_peak_rounded (
    .clk(clk),
    .width($bits(`PEAK.rounded)),
    .compared($bits(`GROUP)),
    .value(peak_rounded)
  );
  `undef GROUP

  `define GROUP {`PEAK.square_low[0], `PEAK.square_low[1], `PEAK.square_cross[0], `PEAK.square_cross[1], \
                 `PEAK.square_high[0], `PEAK.square_high[1]}
  logic [2047:0] peak_square;
  assign peak_square = `GROUP;
  kivu_load_counter #(.NAME("peak_square")) u_peak_square (
    .clk(clk),
    .width($bits(`PEAK.square_low) + $bits(`PEAK.square_cross) + $bits(`PEAK.square_high)),
    .compared($bits(`GROUP)),
    .value(peak_square)
  );
  `undef GROUP

  `define GROUP `PEAK.power
  logic [2047:0] peak_power;
  assign peak_power = `GROUP;
  kivu_load_counter #(.NAME("peak_power")) u_peak_power (
    .clk(clk),
    .width($bits(`PEAK.power)),
    .compared($bits(`GROUP)),
    .value(peak_power)
  );
  `undef GROUP

  `define GROUP {`PEAK.best_power, `PEAK.best_index, `PEAK.best_c}
  logic [2047:0] peak_best;
  assign peak_best = `GROUP;
  kivu_load_counter #(.NAME("peak_best")) u_peak_best (
    .clk(clk),
    .width($bits(`PEAK.best_power) + $bits(`PEAK.best_index) + $bits(`PEAK.best_c)),
    .compared($bits(`GROUP)),
    .value(peak_best)
  );
  `undef GROUP

  // residual store
  `define GROUP {`STORE.bank_addr[0], `STORE.bank_addr[1], `STORE.bank_addr[2], `STORE.bank_addr[3], \
                 `STORE.bank_addr[4], `STORE.bank_addr[5], `STORE.bank_addr[6], `STORE.bank_addr[7]}
  logic [2047:0] store_bank_addr;
  assign store_bank_addr = `GROUP;
  kivu_load_counter #(.NAME("store_bank_addr")) u_store_bank_addr (
    .clk(clk),
    .width($bits(`STORE.bank_addr)),
    .compared($bits(`GROUP)),
    .value(store_bank_addr)
  );
  `undef GROUP

  // sequencer, the seven groups of 32 bits and more
  `define GROUP `SEQUENCER.res_word
  logic [2047:0] sequencer_res_word;
  assign sequencer_res_word = `GROUP;
  kivu_load_counter #(.NAME("sequencer_res_word")) u_sequencer_res_word (
    .clk(clk),
    .width($bits(`SEQUENCER.res_word)),
    .compared($bits(`GROUP)),
    .value(sequencer_res_word)
  );
  `undef GROUP

  `define GROUP `SEQUENCER.pass_x_in
  logic [2047:0] sequencer_pass_x_in;
  assign sequencer_pass_x_in = `GROUP;
  kivu_load_counter #(.NAME("sequencer_pass_x_in")) u_sequencer_pass_x_in (
    .clk(clk),
    .width($bits(`SEQUENCER.pass_x_in)),
    .compared($bits(`GROUP)),
    .value(sequencer_pass_x_in)
  );
  `undef GROUP

  `define GROUP `SEQUENCER.pass_x_out
  logic [2047:0] sequencer_pass_x_out;
  assign sequencer_pass_x_out = `GROUP;
  kivu_load_counter #(.NAME("sequencer_pass_x_out")) u_sequencer_pass_x_out (
    .clk(clk),
    .width($bits(`SEQUENCER.pass_x_out)),
    .compared($bits(`GROUP)),
    .value(sequencer_pass_x_out)
  );
  `undef GROUP

  `define GROUP `SEQUENCER.det_count
  logic [2047:0] sequencer_det_count;
  assign sequencer_det_count = `GROUP;
  kivu_load_counter #(.NAME("sequencer_det_count")) u_sequencer_det_count (
    .clk(clk),
    .width($bits(`SEQUENCER.det_count)),
    .compared($bits(`GROUP)),
    .value(sequencer_det_count)
  );
  `undef GROUP

  `define GROUP `SEQUENCER.det_cycles
  logic [2047:0] sequencer_det_cycles;
  assign sequencer_det_cycles = `GROUP;
  kivu_load_counter #(.NAME("sequencer_det_cycles")) u_sequencer_det_cycles (
    .clk(clk),
    .width($bits(`SEQUENCER.det_cycles)),
    .compared($bits(`GROUP)),
    .value(sequencer_det_cycles)
  );
  `undef GROUP

  `define GROUP `SEQUENCER.det_timer
  logic [2047:0] sequencer_det_timer;
  assign sequencer_det_timer = `GROUP;
  kivu_load_counter #(.NAME("sequencer_det_timer")) u_sequencer_det_timer (
    .clk(clk),
    .width($bits(`SEQUENCER.det_timer)),
    .compared($bits(`GROUP)),
    .value(sequencer_det_timer)
  );
  `undef GROUP

  `define GROUP `SEQUENCER.peak_thresh
  logic [2047:0] sequencer_peak_thresh;
  assign sequencer_peak_thresh = `GROUP;
  kivu_load_counter #(.NAME("sequencer_peak_thresh")) u_sequencer_peak_thresh (
    .clk(clk),
    .width($bits(`SEQUENCER.peak_thresh)),
    .compared($bits(`GROUP)),
    .value(sequencer_peak_thresh)
  );
  `undef GROUP

  // component table
  for (genvar n = 0; n < 4; n++) begin : g_component
    logic [2047:0] group;
    assign group = {`NEWTON.comp_w[n], `NEWTON.comp_x[n], `NEWTON.comp_delta[n]};
    kivu_load_counter #(.NAME("newton_component"), .INDEX(n)) u_counter (
      .clk(clk),
      .width($bits(`NEWTON.comp_w[n]) + $bits(`NEWTON.comp_x[n]) + $bits(`NEWTON.comp_delta[n])),
      .compared($bits({`NEWTON.comp_w[n], `NEWTON.comp_x[n], `NEWTON.comp_delta[n]})),
      .value(group)
    );
  end

  // result queue
  for (genvar word = 0; word < 16; word++) begin : g_queue
    logic [2047:0] group;
    assign group = `CHAIN.queue_word[word];
    kivu_load_counter #(.NAME("chain_queue_word"), .INDEX(word)) u_counter (
      .clk(clk),
      .width($bits(`CHAIN.queue_word[word])),
      .compared($bits(`CHAIN.queue_word[word])),
      .value(group)
    );
  end

  // position tables, 64 entries of 8 bits
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [2047:0] group;
    always_comb begin
      group = '0;
      for (int entry = 0; entry < 64; entry++) begin
        group[8 * entry +: 8] = `ENGINE.g_lane[lane].u_lane.u_position_table.entry[entry];
      end
    end
    kivu_load_counter #(.NAME("lane_position_table"), .INDEX(lane)) u_counter (
      .clk(clk),
      .width($bits(`ENGINE.g_lane[lane].u_lane.u_position_table.entry)),
      .compared(64 * 8),
      .value(group)
    );
  end

  // residual store write data
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [2047:0] group;
    assign group = `STORE.bank_wdata[bank];
    kivu_load_counter #(.NAME("store_bank_wdata"), .INDEX(bank)) u_counter (
      .clk(clk),
      .width($bits(`STORE.bank_wdata[bank])),
      .compared($bits(`STORE.bank_wdata[bank])),
      .value(group)
    );
  end

  // unit gate enables
  logic [2047:0] newton_enable;
  assign newton_enable = `ENGINE.u_newton_clock_gate.enable;
  kivu_load_counter #(.NAME("gate_newton"), .HIGH(1'b1)) u_gate_newton (
    .clk(clk),
    .width(1),
    .compared($bits(`ENGINE.u_newton_clock_gate.enable)),
    .value(newton_enable)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_gate
    logic [2047:0] enable;
    assign enable = `ENGINE.g_lane[lane].u_clock_gate.enable;
    kivu_load_counter #(.NAME("gate_lane"), .INDEX(lane), .HIGH(1'b1)) u_counter (
      .clk(clk),
      .width(1),
      .compared($bits(`ENGINE.g_lane[lane].u_clock_gate.enable)),
      .value(enable)
    );
  end

endmodule

bind kivu_doa_tb kivu_load_probe u_load_probe ();
