// Newton and refit unit. The lanes' sums cross two transport stages and a
// two-stage adder tree, and the total then goes where its tag says: coarse and
// zoom totals to the peak selector (a coarse pass's S3 a cycle after S0 to S2), Gram and correlate totals to the solver, and
// a Newton total into the step pipeline, which writes the component's new angle
// ten cycles later. The unit also holds the component table that the lanes and
// the sequencer read.
module kivu_newton
  import kivu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // lane sums
  input  logic sums_valid,
  input  logic [TAG_BITS-1:0] sums_tag,
  input  logic [LANES-1:0][1:0][C_BITS-1:0] sum_c,
  input  logic [LANES-1:0][1:0][M1_BITS-1:0] sum_m1,
  input  logic [LANES-1:0][1:0][M2_BITS-1:0] sum_m2,

  // totals for the peak selector
  output logic total_valid,
  output logic [TAG_BITS-1:0] total_tag,
  output logic [1:0][C_BITS-1:0] total_c,
  output logic [1:0][C_BITS-1:0] total_s1,
  output logic [1:0][C_BITS-1:0] total_s2,

  // table control
  input  logic table_clear,
  input  logic insert_valid,
  input  logic [1:0] insert_index,
  input  logic [FREQ_BITS-1:0] insert_w,
  input  logic [1:0][C_BITS-1:0] insert_c,
  input  logic solve_start,
  input  logic [2:0] solve_count,
  output logic solve_done,
  output logic angle_done,

  // component table
  output logic [MAX_TARGETS-1:0][FREQ_BITS-1:0] comp_w,
  output logic [MAX_TARGETS-1:0][1:0][AMP_BITS-1:0] comp_x,
  output logic [MAX_TARGETS-1:0][1:0][AMP_BITS-1:0] comp_delta
);

  localparam int FIRST_GROUP = (LANES + 1) / 2;
  localparam int NORM_C_BITS = 16;
  localparam int NORM_M1_BITS = 24;
  localparam int NORM_M2_BITS = 32;
  localparam int ABS_NUM_BITS = 40;
  localparam int DIVIDEND_BITS = 55;
  localparam int DIVISOR_BITS = 49;
  localparam int DEN2_BITS = 51;
  localparam logic [15:0] K_STEP = 16'd41722;
  localparam logic [FREQ_BITS-1:0] STEP_CLAMP = 16'd64;

  function automatic logic signed [48:0] saturate(input logic signed [48:0] value, input int bits);
    logic signed [48:0] high;
    logic signed [48:0] low;
    high = (49'sd1 <<< (bits - 1)) - 49'sd1;
    low = -(49'sd1 <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // First half of the normalising shift, by a multiple of four. The bit just
  // below the cut (guard) and the OR of the bits under it (sticky) travel along,
  // so the fine shift can still round to nearest even.
  function automatic logic [M2_BITS+1:0] coarse_shift(input logic signed [M2_BITS-1:0] value, input logic [2:0] coarse);
    logic [M2_BITS+1:0] result;
    logic [M2_BITS-1:0] below;
    result = {value, 2'b00};
    for (int k = 1; k <= 4; k++) begin
      below = value & ((M2_BITS'(1) << (4 * k - 1)) - M2_BITS'(1));
      if (coarse == 3'(k)) begin
        result = {M2_BITS'(value >>> (4 * k)), value[4 * k - 1], |below};
      end
    end
    return result;
  endfunction

  // Second half: the fine shift of 0 to 3, rounding to nearest even and
  // saturation to bits. Only the low bits are incremented, because a value in
  // range that would round past the top is the saturated value already.
  function automatic logic [NORM_M2_BITS-1:0] fine_shift(input logic [M2_BITS+1:0] coarse, input logic [1:0] fine, input int bits);
    logic signed [M2_BITS:0] extended;
    logic signed [M2_BITS-1:0] kept;
    logic signed [M2_BITS-1:0] top;
    logic signed [M2_BITS-1:0] high;
    logic [M2_BITS:0] below;
    logic up;
    extended = coarse[M2_BITS+1:1];
    kept = M2_BITS'(extended >>> (3'(fine) + 3'd1));
    below = extended & ((M2_BITS+1)'(1) << fine) - (M2_BITS+1)'(1);
    up = extended[fine] && (coarse[0] || |below || kept[0]);
    top = kept >>> (bits - 1);
    high = (M2_BITS'(1) << (bits - 1)) - M2_BITS'(1);
    if (top != '0 && top != '1) begin
      return kept[M2_BITS-1] ? NORM_M2_BITS'(~high) : NORM_M2_BITS'(high);
    end
    if (kept == high) begin
      return NORM_M2_BITS'(kept);
    end
    return NORM_M2_BITS'(kept + M2_BITS'(up));
  endfunction

  // Transport. The first stage loads on sums_valid, because the lanes' sums
  // move on. Each later stage loads in the cycle after the stage before it did,
  // so it always holds what a stage loading every cycle would hold. After a
  // coarse pass the c channel loads once more, with S3, while m1 and m2 keep S1
  // and S2. The valid flags stay on the unit's clock, so they always drain.
  logic hop_fourth;
  logic [1:0] hop_valid;
  logic [TAG_BITS-1:0] hop_tag_in;
  logic [TAG_BITS-1:0] hop_tag_out;
  logic [LANES-1:0][1:0][C_BITS-1:0] hop_c_in;
  logic [LANES-1:0][1:0][C_BITS-1:0] hop_c_out;
  logic [LANES-1:0][1:0][M1_BITS-1:0] hop_m1_in;
  logic [LANES-1:0][1:0][M1_BITS-1:0] hop_m1_out;
  logic [LANES-1:0][1:0][M2_BITS-1:0] hop_m2_in;
  logic [LANES-1:0][1:0][M2_BITS-1:0] hop_m2_out;
  logic hop_load;
  logic group_load;
  logic total_load;
  logic hop_c_clk;
  logic hop_moments_clk;
  logic hop_out_clk;
  logic group_clk;
  logic total_clk;

  always_ff @(posedge clk) begin
    hop_load <= rst || sums_valid || hop_fourth;
    group_load <= rst || hop_load;
    total_load <= rst || group_load;
  end

  kivu_clock_gate u_gate_hop_c (
    .clk(clk),
    .enable(rst || sums_valid || hop_fourth),
    .test_enable(test_enable),
    .gated_clk(hop_c_clk)
  );

  kivu_clock_gate u_gate_hop_moments (
    .clk(clk),
    .enable(rst || sums_valid),
    .test_enable(test_enable),
    .gated_clk(hop_moments_clk)
  );

  kivu_clock_gate u_gate_hop_out (
    .clk(clk),
    .enable(rst || hop_load),
    .test_enable(test_enable),
    .gated_clk(hop_out_clk)
  );

  kivu_clock_gate u_gate_group (
    .clk(clk),
    .enable(rst || group_load),
    .test_enable(test_enable),
    .gated_clk(group_clk)
  );

  kivu_clock_gate u_gate_total (
    .clk(clk),
    .enable(rst || total_load),
    .test_enable(test_enable),
    .gated_clk(total_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      hop_valid <= '0;
    end else begin
      hop_valid <= {hop_valid[0], sums_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hop_fourth <= 1'b0;
    end else begin
      hop_fourth <= sums_valid && sums_tag[TAG_BITS-1:6] == KIND_COARSE;
    end
  end

  always_ff @(posedge hop_c_clk) begin
    hop_c_in <= sum_c;
  end

  always_ff @(posedge hop_moments_clk) begin
    hop_tag_in <= sums_tag;
    hop_m1_in <= sum_m1;
    hop_m2_in <= sum_m2;
  end

  always_ff @(posedge hop_out_clk) begin
    hop_tag_out <= hop_tag_in;
    hop_c_out <= hop_c_in;
    hop_m1_out <= hop_m1_in;
    hop_m2_out <= hop_m2_in;
  end

  // adder tree, two groups of up to three lanes
  logic group_valid;
  logic [TAG_BITS-1:0] group_tag;
  logic [C_BITS-1:0] group_c [2][2];
  logic [M1_BITS-1:0] group_m1 [2][2];
  logic [M2_BITS-1:0] group_m2 [2][2];
  logic [C_BITS-1:0] group_c_next [2][2];
  logic [M1_BITS-1:0] group_m1_next [2][2];
  logic [M2_BITS-1:0] group_m2_next [2][2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < 2; p++) begin
        group_c_next[g][p] = '0;
        group_m1_next[g][p] = '0;
        group_m2_next[g][p] = '0;
        for (int l = 0; l < LANES; l++) begin
          if ((l < FIRST_GROUP) == (g == 0)) begin
            group_c_next[g][p] = group_c_next[g][p] + hop_c_out[l][p];
            group_m1_next[g][p] = group_m1_next[g][p] + hop_m1_out[l][p];
            group_m2_next[g][p] = group_m2_next[g][p] + hop_m2_out[l][p];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= hop_valid[1];
    end
  end

  always_ff @(posedge group_clk) begin
    group_tag <= hop_tag_out;
    group_c <= group_c_next;
    group_m1 <= group_m1_next;
    group_m2 <= group_m2_next;
  end

  // Totals. The magnitude of c is formed beside its sum from the sum minus one,
  // so the shift can be found from a register.
  logic signed [C_BITS-1:0] sum_total_c [2];
  logic signed [M1_BITS-1:0] sum_total_m1 [2];
  logic signed [M2_BITS-1:0] sum_total_m2 [2];
  logic [C_BITS-1:0] magnitude_or;
  logic [TAG_BITS-1:0] sum_tag;
  logic [C_BITS-1:0] total_c_next [2];
  logic [C_BITS-1:0] total_c_less_one [2];
  logic [C_BITS-1:0] magnitude_next;

  always_comb begin
    magnitude_next = '0;
    for (int p = 0; p < 2; p++) begin
      total_c_next[p] = group_c[0][p] + group_c[1][p];
      total_c_less_one[p] = group_c[0][p] + group_c[1][p] + '1;
      magnitude_next = magnitude_next | (total_c_next[p][C_BITS-1] ? ~total_c_less_one[p] : total_c_next[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= group_valid;
    end
  end

  always_ff @(posedge total_clk) begin
    sum_tag <= group_tag;
    magnitude_or <= magnitude_next;
    for (int p = 0; p < 2; p++) begin
      sum_total_c[p] <= total_c_next[p];
      sum_total_m1[p] <= group_m1[0][p] + group_m1[1][p];
      sum_total_m2[p] <= group_m2[0][p] + group_m2[1][p];
    end
  end

  assign total_tag = sum_tag;
  assign total_c[0] = sum_total_c[0];
  assign total_c[1] = sum_total_c[1];

  // S1 and S2 of a coarse pass fit the c format, as every class sum does
  for (genvar p = 0; p < 2; p++) begin : g_class_total
    assign total_s1[p] = C_BITS'(sum_total_m1[p]);
    assign total_s2[p] = C_BITS'(sum_total_m2[p]);
  end

  logic [2:0] total_kind;
  logic [3:0] total_index;

  assign total_kind = sum_tag[TAG_BITS-1:6];
  assign total_index = sum_tag[3:0];

  // Newton step: coarse shift
  logic newton_total;
  logic [4:0] shift_next;
  logic shift_valid;
  logic [1:0] shift_index;
  logic [1:0] fine_c;
  logic [1:0] fine_m1;
  logic [1:0] fine_m2;
  logic [C_BITS+1:0] coarse_c [2];
  logic [M1_BITS+1:0] coarse_m1 [2];
  logic [M2_BITS+1:0] coarse_m2 [2];

  assign newton_total = total_valid && total_kind == KIND_NEWTON;

  // The step path loads in the cycle of a Newton total and the eight cycles
  // after it, up to the quotient and the angle choices. Its data is only read
  // under the valid flags.
  localparam logic [3:0] STEP_CYCLES = 4'd8;

  logic [3:0] step_count;
  logic step_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_count <= '0;
    end else if (newton_total) begin
      step_count <= STEP_CYCLES;
    end else if (step_count != '0) begin
      step_count <= step_count - 4'd1;
    end
  end

  kivu_clock_gate u_gate_step (
    .clk(clk),
    .enable(rst || newton_total || step_count != '0),
    .test_enable(test_enable),
    .gated_clk(step_clk)
  );

  always_comb begin
    shift_next = '0;
    for (int b = 15; b < C_BITS; b++) begin
      if (magnitude_or[b]) begin
        shift_next = 5'(b - 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= newton_total;
    end
  end

  // The fine shift is registered once per operand to keep its fan-out low.
  always_ff @(posedge step_clk) begin
    shift_index <= total_index[1:0];
    fine_c <= shift_next[1:0];
    fine_m1 <= shift_next[1:0];
    fine_m2 <= shift_next[1:0];
    for (int p = 0; p < 2; p++) begin
      coarse_c[p] <= (C_BITS+2)'(coarse_shift(M2_BITS'(sum_total_c[p]), shift_next[4:2]));
      coarse_m1[p] <= (M1_BITS+2)'(coarse_shift(M2_BITS'(sum_total_m1[p]), shift_next[4:2]));
      coarse_m2[p] <= coarse_shift(sum_total_m2[p], shift_next[4:2]);
    end
  end

  // normalise
  logic norm_valid;
  logic [1:0] norm_index;
  logic signed [NORM_C_BITS-1:0] norm_c [2];
  logic signed [NORM_M1_BITS-1:0] norm_m1 [2];
  logic signed [NORM_M2_BITS-1:0] norm_m2 [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= shift_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    norm_index <= shift_index;
    for (int p = 0; p < 2; p++) begin
      norm_c[p] <= NORM_C_BITS'(fine_shift({{(M2_BITS-C_BITS){coarse_c[p][C_BITS+1]}}, coarse_c[p]}, fine_c, NORM_C_BITS));
      norm_m1[p] <= NORM_M1_BITS'(fine_shift({{(M2_BITS-M1_BITS){coarse_m1[p][M1_BITS+1]}}, coarse_m1[p]}, fine_m1, NORM_M1_BITS));
      norm_m2[p] <= NORM_M2_BITS'(fine_shift(coarse_m2[p], fine_m2, NORM_M2_BITS));
    end
  end

  // products: the 16-bit factor in two slices of 8 bits, the squares in three
  logic part_valid;
  logic [1:0] part_index;
  logic signed [32:0] part_num [2][2];
  logic signed [32:0] part_square [2][3];
  logic signed [40:0] part_cross [2][2];

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= norm_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    part_index <= norm_index;
    for (int p = 0; p < 2; p++) begin
      part_num[p][0] <= norm_m1[1 - p] * $signed({1'b0, norm_c[p][7:0]});
      part_num[p][1] <= norm_m1[1 - p] * $signed(norm_c[p][15:8]);
      part_square[p][0] <= norm_m1[p] * $signed({1'b0, norm_m1[p][7:0]});
      part_square[p][1] <= norm_m1[p] * $signed({1'b0, norm_m1[p][15:8]});
      part_square[p][2] <= norm_m1[p] * $signed(norm_m1[p][23:16]);
      part_cross[p][0] <= norm_m2[p] * $signed({1'b0, norm_c[p][7:0]});
      part_cross[p][1] <= norm_m2[p] * $signed(norm_c[p][15:8]);
    end
  end

  // products: num and the four products of den
  logic full_valid;
  logic [1:0] full_index;
  logic full_negative;
  logic [ABS_NUM_BITS-1:0] full_magnitude;
  logic signed [ABS_NUM_BITS:0] num_next;
  logic signed [ABS_NUM_BITS:0] num_negated;
  logic signed [47:0] full_square [2];
  logic signed [47:0] full_cross [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      full_valid <= 1'b0;
    end else begin
      full_valid <= part_valid;
    end
  end

  // Both num and -num are summed, so the magnitude is only a mux behind them.
  always_comb begin
    num_next = (41'(part_num[0][1]) <<< 8) + 41'(part_num[0][0])
             - (41'(part_num[1][1]) <<< 8) - 41'(part_num[1][0]);
    num_negated = (41'(part_num[1][1]) <<< 8) + 41'(part_num[1][0])
                - (41'(part_num[0][1]) <<< 8) - 41'(part_num[0][0]);
  end

  always_ff @(posedge step_clk) begin
    full_index <= part_index;
    full_negative <= num_next[ABS_NUM_BITS];
    full_magnitude <= ABS_NUM_BITS'(num_next[ABS_NUM_BITS] ? num_negated : num_next);
    for (int p = 0; p < 2; p++) begin
      full_square[p] <= (48'(part_square[p][2]) <<< 16) + (48'(part_square[p][1]) <<< 8) + 48'(part_square[p][0]);
      full_cross[p] <= (48'(part_cross[p][1]) <<< 8) + 48'(part_cross[p][0]);
    end
  end

  // products: |num| K_STEP and -2 den
  logic scaled_valid;
  logic [1:0] scaled_index;
  logic scaled_negative;
  logic [DIVIDEND_BITS-1:0] scaled_num;
  logic signed [DEN2_BITS-1:0] scaled_den2;

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= full_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    scaled_index <= full_index;
    scaled_negative <= full_negative;
    scaled_num <= DIVIDEND_BITS'(full_magnitude) * DIVIDEND_BITS'(K_STEP);
    scaled_den2 <= ((DEN2_BITS'(full_cross[0]) + DEN2_BITS'(full_cross[1]))
                  - (DEN2_BITS'(full_square[0]) + DEN2_BITS'(full_square[1]))) <<< 1;
  end

  // divide
  logic quotient_valid;
  logic [6:0] quotient;
  logic [4:0] quotient_early;
  logic quotient_round;
  logic [1:0] side_index [4];
  logic side_negative [4];
  logic side_skip [4];
  logic side_zero [4];

  kivu_step_divider #(
    .DIVIDEND_BITS(DIVIDEND_BITS),
    .DIVISOR_BITS(DIVISOR_BITS)
  ) divider (
    .clk(clk),
    .data_clk(step_clk),
    .rst(rst),
    .in_valid(scaled_valid),
    .dividend(scaled_num),
    .divisor(scaled_den2[DIVISOR_BITS-1:0]),
    .out_valid(quotient_valid),
    .quotient(quotient),
    .quotient_early(quotient_early),
    .round_up(quotient_round)
  );

  always_ff @(posedge step_clk) begin
    side_index[0] <= scaled_index;
    side_negative[0] <= scaled_negative;
    side_skip[0] <= scaled_den2 <= 0;
    side_zero[0] <= scaled_num == '0;
    for (int s = 1; s < 4; s++) begin
      side_index[s] <= side_index[s - 1];
      side_negative[s] <= side_negative[s - 1];
      side_skip[s] <= side_skip[s - 1];
      side_zero[s] <= side_zero[s - 1];
    end
  end

  // insert, rounded by 7 bits in the cycle after the request
  logic insert_held;
  logic [1:0] insert_held_index;
  logic [FREQ_BITS-1:0] insert_held_w;
  logic [1:0][AMP_BITS-1:0] insert_held_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_held <= 1'b0;
    end else begin
      insert_held <= insert_valid;
    end
  end

  logic insert_clk;

  kivu_clock_gate u_gate_insert (
    .clk(clk),
    .enable(rst || insert_valid),
    .test_enable(test_enable),
    .gated_clk(insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    insert_held_index <= insert_index;
    insert_held_w <= insert_w;
    for (int p = 0; p < 2; p++) begin
      insert_held_x[p] <= AMP_BITS'(fine_shift(coarse_shift(M2_BITS'($signed(insert_c[p])), 3'd1), 2'd3, AMP_BITS));
    end
  end

  // The step size is 2 q + d + r, where q holds the quotient's top five bits,
  // d is its bit 1 and r the rounding. Only d and r come from the divider's last
  // digit, so the three angles for d + r = 0, 1 and 2 are formed a cycle ahead,
  // and the write only picks one. Sums with no maximum (den >= 0) ignore the
  // quotient and step by the clamp in the direction of num, or not at all when
  // num is zero.
  logic [FREQ_BITS-1:0] angle_choice [3];
  logic [FREQ_BITS-1:0] angle_next;
  logic [FREQ_BITS-1:0] angle_held;
  logic [FREQ_BITS-1:0] angle_base;
  logic [FREQ_BITS-1:0] angle_offset [3];
  logic [FREQ_BITS-1:0] flat_offset;
  logic forward_insert;
  logic forward_angle;

  always_comb begin
    case ({quotient[1], quotient_round})
      2'b00: angle_next = angle_choice[0];
      2'b11: angle_next = angle_choice[2];
      default: angle_next = angle_choice[1];
    endcase
  end

  // The angle is read a cycle before its write, so any table write in that
  // cycle to the same entry is forwarded, with the table's own priorities.
  assign forward_insert = insert_held && insert_held_index == side_index[2];
  assign forward_angle = quotient_valid && side_index[3] == side_index[2];

  always_comb begin
    angle_held = comp_w[side_index[2]];
    if (forward_insert) begin
      angle_held = insert_held_w;
    end
    angle_base = angle_held;
    if (forward_angle && !forward_insert) begin
      angle_base = angle_next;
    end
    flat_offset = side_negative[2] ? -STEP_CLAMP : STEP_CLAMP;
    if (side_zero[2]) begin
      flat_offset = '0;
    end
    for (int k = 0; k < 3; k++) begin
      angle_offset[k] = FREQ_BITS'({quotient_early, 1'b0}) + FREQ_BITS'(k);
      if (side_negative[2]) begin
        angle_offset[k] = -angle_offset[k];
      end
      if (side_skip[2]) begin
        angle_offset[k] = flat_offset;
      end
    end
  end

  // A table clear takes effect after the add, to keep it off the adder's input.
  always_ff @(posedge step_clk) begin
    for (int k = 0; k < 3; k++) begin
      angle_choice[k] <= table_clear ? angle_offset[k] : angle_base + angle_offset[k];
    end
  end

  // Gram solver
  logic solver_done;
  logic [MAX_TARGETS-1:0][1:0][AMP_BITS-1:0] solver_delta;
  logic [2:0] solve_components;

  kivu_gram_solver solver (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .gram_write(total_valid && total_kind == KIND_GRAM),
    .gram_row(total_index[3:2]),
    .gram_column(total_index[1:0]),
    .gram_value(total_c),
    .correlate_write(total_valid && total_kind == KIND_CORRELATE),
    .correlate_index(total_index[1:0]),
    .correlate_value(total_c),
    .start(solve_start),
    .count(solve_count),
    .done(solver_done),
    .delta(solver_delta)
  );

  always_ff @(posedge clk) begin
    if (solve_start) begin
      solve_components <= solve_count;
    end
  end

  // The solver's corrections go into comp_delta first, and comp_x adds them in
  // the next cycle.
  logic solve_apply;

  // Component table, one gate a component. The solver's result, its apply and
  // the clear write every component in one cycle.
  for (genvar n = 0; n < MAX_TARGETS; n++) begin : g_component
    logic angle_write;
    logic insert_write;
    logic component_clk;
    logic [FREQ_BITS-1:0] w;
    logic [1:0][AMP_BITS-1:0] x;
    logic [1:0][AMP_BITS-1:0] delta;

    assign angle_write = quotient_valid && side_index[3] == 2'(n);
    assign insert_write = insert_held && insert_held_index == 2'(n);

    kivu_clock_gate u_gate (
      .clk(clk),
      .enable(rst || table_clear || solver_done || solve_apply || angle_write || insert_write),
      .test_enable(test_enable),
      .gated_clk(component_clk)
    );

    always_ff @(posedge component_clk) begin
      if (rst || table_clear) begin
        w <= '0;
        x <= '0;
        delta <= '0;
      end else begin
        if (angle_write) begin
          w <= angle_next;
        end
        if (insert_write) begin
          w <= insert_held_w;
          x <= insert_held_x;
        end
        if (solver_done && n < int'(solve_components)) begin
          delta <= solver_delta[n];
        end
        if (solve_apply && n < int'(solve_components)) begin
          for (int p = 0; p < 2; p++) begin
            x[p] <= AMP_BITS'(saturate(49'($signed(x[p])) + 49'($signed(delta[p])), AMP_BITS));
          end
        end
      end
    end

    assign comp_w[n] = w;
    assign comp_x[n] = x;
    assign comp_delta[n] = delta;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      angle_done <= 1'b0;
      solve_apply <= 1'b0;
      solve_done <= 1'b0;
    end else begin
      angle_done <= quotient_valid;
      solve_apply <= solver_done;
      solve_done <= solve_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sums_valid && sums_tag[TAG_BITS-1:6] > KIND_REBUILD)) else $error("unknown pass kind %0d", sums_tag[TAG_BITS-1:6]);
      assert (!(insert_held && quotient_valid && insert_held_index == side_index[3])) else $error("insert meets an angle write");
      assert (!(insert_held && (solver_done || solve_apply))) else $error("insert meets a solve write");
    end
  end

endmodule
