// Complex product of a 23-bit value and a steering value, rounded by 14 bits.
// CONJUGATE = 0 forms value * steer (the model's term) with three multiplies, from the
// operand sums that the caller registers beside the operands. CONJUGATE = 1 forms
// conj(steer) * value (the model's product) with four. Every multiply is cut into two
// slices by the low and high byte of the steering operand, so the first cycle holds a
// 24 x 9 product at most. The second cycle adds the slices, and the rounded result is
// ready in the third cycle for the caller to register.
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
    localparam int LOW_BITS = RES_BITS + SLICE + 1;
    localparam int HIGH_BITS = RES_BITS + STEER_BITS - SLICE;

    logic signed [RES_BITS-1:0] value_part [2];

    always_comb begin
      for (int part = 0; part < 2; part++) begin
        value_part[part] = value[part*RES_BITS +: RES_BITS];
      end
    end

    // slice products, [value part][steer part]
    logic signed [LOW_BITS-1:0] low [2][2];
    logic signed [HIGH_BITS-1:0] high [2][2];

    always_ff @(posedge clk) begin
      for (int v = 0; v < 2; v++) begin
        for (int s = 0; s < 2; s++) begin
          low[v][s] <= value_part[v] * steer_low[s];
          high[v][s] <= value_part[v] * steer_high[s];
        end
      end
    end

    // re = a0 u0 + a1 u1, im = a0 u1 - a1 u0
    always_comb begin
      full_next[0] = ((FULL_BITS'(high[0][0]) + FULL_BITS'(high[1][1])) <<< SLICE)
                     + FULL_BITS'(low[0][0]) + FULL_BITS'(low[1][1]) + HALF;
      full_next[1] = ((FULL_BITS'(high[1][0]) - FULL_BITS'(high[0][1])) <<< SLICE)
                     + FULL_BITS'(low[1][0]) - FULL_BITS'(low[0][1]) + HALF;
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
