// Solver engine: sequencer, residual store, correlator lanes, Newton unit and peak selector
//
// The sequencer streams element groups to all lanes at once and tells the residual
// store which half to read and write. The lanes' sums meet in the Newton unit, which
// passes coarse and zoom totals to the peak selector and keeps the component table.
// Each lane and the Newton unit run on their own gated clock, open while the engine
// is busy or in reset.
module kivu_engine
  import kivu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // core registers
  input  logic [1:0] copy_id,
  input  logic [2:0] target_limit,
  input  logic [31:0] thresh,
  output logic busy,
  output logic [31:0] det_count,
  output logic [15:0] newton_max,
  input  logic newton_max_clear,
  output logic [31:0] det_cycles,

  // position table
  input  logic pos_we,
  input  logic [6:0] pos_index,
  input  logic [POS_BITS-1:0] pos_wdata,
  output logic [LANES-1:0][POS_BITS-1:0] pos_rdata,

  // detection buffer read port
  input  logic det_ready,
  output logic load_req,
  output logic [4:0] load_beat,
  input  logic load_grant,
  input  logic load_data_valid,
  input  logic [127:0] load_data,
  output logic load_done,

  // result chain
  input  logic res_room,
  output logic res_push,
  output logic [63:0] res_word,
  output logic [3:0] res_tag
);

  // sequencer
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
  logic [1:0][C_BITS-1:0] zoom_best_c;
  logic table_clear;
  logic [1:0] insert_index;
  logic angle_done;
  logic solve_start;
  logic [2:0] solve_count;
  logic solve_done;
  logic [MAX_TARGETS-1:0][FREQ_BITS-1:0] comp_w;
  logic [MAX_TARGETS-1:0][1:0][AMP_BITS-1:0] comp_x;
  logic [MAX_TARGETS-1:0][1:0][AMP_BITS-1:0] comp_delta;

  kivu_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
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

  // residual store
  logic [LANES-1:0][2*RES_BITS-1:0] res_rdata;
  logic [LANES-1:0] wr_valid;
  logic [LANES-1:0][6:0] wr_group;
  logic [LANES-1:0][2*RES_BITS-1:0] wr_data;

  kivu_residual_store #(
    .LANES(LANES)
  ) u_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_base(issue_base),
    .issue_coarse(issue_coarse),
    .issue_half(issue_half),
    .issue_write(issue_write),
    .res_rdata(res_rdata),
    .wr_valid(wr_valid),
    .wr_group(wr_group),
    .wr_data(wr_data),
    .write_pending(store_write_pending),
    .load_valid(load_data_valid),
    .load_beat(store_load_beat),
    .load_half(issue_half),
    .load_data(load_data)
  );

  // lanes
  // The position table is written while the engine is idle, so a write opens the
  // lane clocks for its own cycle.
  logic lane_enable;
  logic [LANES-1:0] sums_valid;
  logic [LANES-1:0][TAG_BITS-1:0] sums_tag;
  logic [LANES-1:0][1:0][C_BITS-1:0] sum_c;
  logic [LANES-1:0][1:0][M1_BITS-1:0] sum_m1;
  logic [LANES-1:0][1:0][M2_BITS-1:0] sum_m2;

  assign lane_enable = busy || rst || pos_we;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    kivu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(lane_enable),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    kivu_lane #(
      .LANES(LANES),
      .LANE(lane)
    ) u_lane (
      .clk(lane_clk),
      .rst(rst),
      .test_enable(scan_en),
      .elem_valid(elem_valid[lane]),
      .elem_first(elem_first),
      .elem_last(elem_last),
      .elem_group(elem_group),
      .elem_w(elem_w),
      .pass_w_b(pass_w_b),
      .pass_x_in(pass_x_in),
      .pass_x_out(pass_x_out),
      .pass_gram(pass_gram),
      .pass_tag(pass_tag),
      .res_rdata(res_rdata[lane]),
      .wr_valid(wr_valid[lane]),
      .wr_group(wr_group[lane]),
      .wr_data(wr_data[lane]),
      .sums_valid(sums_valid[lane]),
      .sums_tag(sums_tag[lane]),
      .sum_c(sum_c[lane]),
      .sum_m1(sum_m1[lane]),
      .sum_m2(sum_m2[lane]),
      .pos_we(pos_we),
      .pos_index(pos_index),
      .pos_wdata(pos_wdata),
      .pos_rdata(pos_rdata[lane])
    );
  end

  // Newton unit and peak selector
  logic newton_clk;
  logic total_valid;
  logic [TAG_BITS-1:0] total_tag;
  logic [1:0][C_BITS-1:0] total_c;
  logic [1:0][C_BITS-1:0] total_s1;
  logic [1:0][C_BITS-1:0] total_s2;

  kivu_clock_gate u_newton_clock_gate (
    .clk(clk),
    .enable(busy || rst),
    .test_enable(scan_en),
    .gated_clk(newton_clk)
  );

  kivu_newton #(
    .LANES(LANES)
  ) u_newton (
    .clk(newton_clk),
    .rst(rst),
    .test_enable(scan_en),
    .sums_valid(sums_valid[0]),
    .sums_tag(sums_tag[0]),
    .sum_c(sum_c),
    .sum_m1(sum_m1),
    .sum_m2(sum_m2),
    .total_valid(total_valid),
    .total_tag(total_tag),
    .total_c(total_c),
    .total_s1(total_s1),
    .total_s2(total_s2),
    .table_clear(table_clear),
    .insert_valid(zoom_done),
    .insert_index(insert_index),
    .insert_w(zoom_best_w),
    .insert_c(zoom_best_c),
    .solve_start(solve_start),
    .solve_count(solve_count),
    .solve_done(solve_done),
    .angle_done(angle_done),
    .comp_w(comp_w),
    .comp_x(comp_x),
    .comp_delta(comp_delta)
  );

  kivu_peak u_peak (
    .clk(newton_clk),
    .rst(rst),
    .test_enable(scan_en),
    .total_valid(total_valid),
    .total_tag(total_tag),
    .total_c(total_c),
    .total_s1(total_s1),
    .total_s2(total_s2),
    .thresh(peak_thresh),
    .coarse_done(coarse_done),
    .coarse_best_w(coarse_best_w),
    .coarse_stop(coarse_stop),
    .zoom_done(zoom_done),
    .zoom_best_w(zoom_best_w),
    .zoom_best_c(zoom_best_c)
  );

  // every lane finishes a pass in the same cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int lane = 1; lane < LANES; lane++) begin
        assert (sums_valid[lane] == sums_valid[0] && (!sums_valid[0] || sums_tag[lane] == sums_tag[0]))
        else $error("kivu_engine: lane %0d sums out of step", lane);
      end
    end
  end

endmodule
