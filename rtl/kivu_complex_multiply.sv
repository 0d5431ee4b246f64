// Complex product of a 23-bit value and a steering value, rounded by 14 bits.
// CONJUGATE = 0 forms value * steer (the model's term) with three multiplies, from the
// operand sums that the caller registers beside the operands, each cut into two 24 x 9
// slices by the low and high byte of the steering operand. CONJUGATE = 1 forms
// conj(steer) * value (the model's product) from radix-4 digits of steer_next, the
// steering value one cycle ahead, and ignores steer. The second cycle adds the slices,
// and the rounded result is ready in the third cycle for the caller to register.
module kivu_complex_multiply
  import kivu_pkg::*;
#(
  parameter bit CONJUGATE = 1'b0
) (
  input  logic clk,
  input  logic [2*RES_BITS-1:0] value,
  input  logic [RES_BITS:0] value_sum,
  input  logic [2*STEER_BITS-1:0] steer,
  input  logic [STEER_BITS:0] steer_sum,
  input  logic [2*STEER_BITS-1:0] steer_next,
  output logic [2*PROD_BITS-1:0] result
);

  localparam int SLICE = 8;
  localparam int FULL_BITS = 41;

  // Round half up by adding 2^13 and clear bit 0 on an exact tie. This equals
  // rounding to nearest even and keeps the constant inside the sum.
  localparam logic signed [FULL_BITS-1:0] HALF = FULL_BITS'(8192);

  // steering slices, index 0 is I and 1 is Q
  // The low byte is taken as unsigned, the high byte keeps the sign.
  logic signed [SLICE:0] steer_low [2];
  logic signed [STEER_BITS-SLICE-1:0] steer_high [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      steer_low[part] = {1'b0, steer[part*STEER_BITS +: SLICE]};
      steer_high[part] = steer[part*STEER_BITS+SLICE +: STEER_BITS-SLICE];
    end
  end

  logic signed [FULL_BITS-1:0] full_next [2];

  if (CONJUGATE) begin : g_conjugate
    // The steering value is recoded into radix-4 digits a cycle early from steer_next.
    // Digits 0 to 3 make the low slice and digits 4 to 7 the high slice, and the two add
    // up to the value exactly. Each part sums one slice of both its products in the
    // first cycle. The +1 of every negative digit and the rounding constant form one
    // constant row per slice.
    localparam int DIGITS = STEER_BITS / 2;
    localparam int SLICE_DIGITS = DIGITS / 2;
    localparam int ROW_BITS = 32;

    logic signed [RES_BITS-1:0] value_part [2];

    always_comb begin
      for (int part = 0; part < 2; part++) begin
        value_part[part] = value[part*RES_BITS +: RES_BITS];
      end
    end

    // steering digits, [steer part]
    logic [STEER_BITS:0] steer_bits [2];
    logic [DIGITS-1:0] digit_one [2];
    logic [DIGITS-1:0] digit_two [2];
    logic [DIGITS-1:0] digit_negative [2];

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        steer_bits[s] = {steer_next[s*STEER_BITS +: STEER_BITS], 1'b0};
        for (int k = 0; k < DIGITS; k++) begin
          digit_one[s][k] = steer_bits[s][2*k+1] ^ steer_bits[s][2*k];
          digit_two[s][k] = (steer_bits[s][2*k+2] & ~steer_bits[s][2*k+1] & ~steer_bits[s][2*k])
                            | (~steer_bits[s][2*k+2] & steer_bits[s][2*k+1] & steer_bits[s][2*k]);
          digit_negative[s][k] = steer_bits[s][2*k+2];
        end
      end
    end

    // selects and constants, [result part][product]
    // re = a0 u0 + a1 u1 and im = a0 u1 - a1 u0, so the second product of the
    // imaginary part takes the digits of a1 negated.
    logic [DIGITS-1:0] select_one [2][2];
    logic [DIGITS-1:0] select_two [2][2];
    logic [DIGITS-1:0] select_negative [2][2];
    logic [DIGITS-1:0] next_negative [2][2];
    logic [ROW_BITS-1:0] next_low_constant [2];
    logic [ROW_BITS-1:0] next_high_constant [2];
    logic [ROW_BITS-1:0] low_constant [2];
    logic [ROW_BITS-1:0] high_constant [2];

    always_comb begin
      for (int out = 0; out < 2; out++) begin
        next_low_constant[out] = ROW_BITS'(HALF);
        next_high_constant[out] = '0;
        for (int t = 0; t < 2; t++) begin
          next_negative[out][t] = digit_negative[t] ^ {DIGITS{out == 1 && t == 1}};
          for (int k = 0; k < DIGITS; k++) begin
            if (k < SLICE_DIGITS) begin
              next_low_constant[out] = next_low_constant[out]
                                       + (ROW_BITS'(next_negative[out][t][k]) << (2 * k));
            end else begin
              next_high_constant[out] = next_high_constant[out]
                                        + (ROW_BITS'(next_negative[out][t][k]) << (2 * (k - SLICE_DIGITS)));
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int out = 0; out < 2; out++) begin
        for (int t = 0; t < 2; t++) begin
          select_one[out][t] <= digit_one[t];
          select_two[out][t] <= digit_two[t];
          select_negative[out][t] <= next_negative[out][t];
        end
        low_constant[out] <= next_low_constant[out];
        high_constant[out] <= next_high_constant[out];
      end
    end

    // slice sums, [result part]
    logic signed [RES_BITS-1:0] operand [2][2];
    logic [ROW_BITS-1:0] row [2][2][DIGITS];
    logic [ROW_BITS-1:0] low_next [2];
    logic [ROW_BITS-1:0] high_next [2];

    always_comb begin
      operand[0][0] = value_part[0];
      operand[0][1] = value_part[1];
      operand[1][0] = value_part[1];
      operand[1][1] = value_part[0];
      for (int out = 0; out < 2; out++) begin
        low_next[out] = low_constant[out];
        high_next[out] = high_constant[out];
        for (int t = 0; t < 2; t++) begin
          for (int k = 0; k < DIGITS; k++) begin
            row[out][t][k] = '0;
            if (select_one[out][t][k]) begin
              row[out][t][k] = ROW_BITS'(operand[out][t]);
            end else if (select_two[out][t][k]) begin
              row[out][t][k] = ROW_BITS'(operand[out][t]) << 1;
            end
            row[out][t][k] = row[out][t][k] ^ {ROW_BITS{select_negative[out][t][k]}};
            if (k < SLICE_DIGITS) begin
              low_next[out] = low_next[out] + (row[out][t][k] << (2 * k));
            end else begin
              high_next[out] = high_next[out] + (row[out][t][k] << (2 * (k - SLICE_DIGITS)));
            end
          end
        end
      end
    end

    logic signed [ROW_BITS-1:0] low [2];
    logic signed [ROW_BITS-1:0] high [2];

    always_ff @(posedge clk) begin
      for (int out = 0; out < 2; out++) begin
        low[out] <= low_next[out];
        high[out] <= high_next[out];
      end
    end

    always_comb begin
      for (int out = 0; out < 2; out++) begin
        full_next[out] = (FULL_BITS'(high[out]) <<< SLICE) + FULL_BITS'(low[out]);
      end
    end
  end else begin : g_direct
    // x a = (x0 a0 - x1 a1) + j ((x0 + x1)(a0 + a1) - x0 a0 - x1 a1)
    localparam int PART_BITS = RES_BITS + SLICE + 1;
    localparam int SUM_BITS = RES_BITS + SLICE + 2;

    logic signed [SLICE:0] steer_sum_low;
    logic signed [STEER_BITS-SLICE:0] steer_sum_high;

    assign steer_sum_low = {1'b0, steer_sum[SLICE-1:0]};
    assign steer_sum_high = steer_sum[STEER_BITS:SLICE];

    // slice products, index 0 is the low byte
    logic signed [PART_BITS-1:0] in_phase_product [2];
    logic signed [PART_BITS-1:0] quadrature_product [2];
    logic signed [SUM_BITS-1:0] sum_product [2];

    always_ff @(posedge clk) begin
      in_phase_product[0] <= $signed(value[RES_BITS-1:0]) * steer_low[0];
      in_phase_product[1] <= $signed(value[RES_BITS-1:0]) * steer_high[0];
      quadrature_product[0] <= $signed(value[2*RES_BITS-1:RES_BITS]) * steer_low[1];
      quadrature_product[1] <= $signed(value[2*RES_BITS-1:RES_BITS]) * steer_high[1];
      sum_product[0] <= $signed(value_sum) * steer_sum_low;
      sum_product[1] <= $signed(value_sum) * steer_sum_high;
    end

    always_comb begin
      full_next[0] = ((FULL_BITS'(in_phase_product[1]) - FULL_BITS'(quadrature_product[1])) <<< SLICE)
                     + FULL_BITS'(in_phase_product[0]) - FULL_BITS'(quadrature_product[0]) + HALF;
      full_next[1] = ((FULL_BITS'(sum_product[1]) - FULL_BITS'(in_phase_product[1])
                       - FULL_BITS'(quadrature_product[1])) <<< SLICE)
                     + FULL_BITS'(sum_product[0]) - FULL_BITS'(in_phase_product[0])
                     - FULL_BITS'(quadrature_product[0]) + HALF;
    end
  end

  // sums and tie flags
  // The flag that the sum is inexact is taken from the low bits in the same cycle, so
  // the caller sees the rounded result one gate after the register.
  logic signed [FULL_BITS-1:0] full_sum [2];
  logic inexact [2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      full_sum[part] <= full_next[part];
      inexact[part] <= full_next[part][13:0] != '0;
    end
  end

  // tie correction
  // Steering parts stay within 16385, so |result| < 2^23 and PROD_BITS holds it.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      result[part*PROD_BITS +: PROD_BITS] = {full_sum[part][PROD_BITS+13:15],
                                             full_sum[part][14] & inexact[part]};
    end
  end

endmodule
