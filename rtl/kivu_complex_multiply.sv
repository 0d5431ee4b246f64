// Complex product of a 23-bit value and a steering value, rounded by 14 bits.
// CONJUGATE = 0 forms value * steer (the model's term) with three multiplies, from the
// operand sums that the caller registers beside the operands. CONJUGATE = 1 forms
// conj(steer) * value (the model's product), whose value has no early sum, with four
// products split at bit 12. Both register the products, then their sums, and the
// rounded result is ready in the third cycle for the caller to register.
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

  localparam int SPLIT = 12;
  localparam int LOW_BITS = SPLIT + 1 + STEER_BITS;
  localparam int HIGH_BITS = RES_BITS - SPLIT + STEER_BITS;
  localparam int FULL_BITS = 41;

  // Round half up by adding 2^13 and clear bit 0 on an exact tie. This equals
  // rounding to nearest even and keeps the constant inside the sum.
  localparam logic signed [FULL_BITS-1:0] HALF = FULL_BITS'(8192);

  logic signed [FULL_BITS-1:0] full_sum [2];

  if (CONJUGATE) begin : g_conjugate
    // operand parts, index 0 is I and 1 is Q
    logic signed [SPLIT:0] value_low [2];
    logic signed [RES_BITS-SPLIT-1:0] value_high [2];
    logic signed [STEER_BITS-1:0] steer_part [2];

    always_comb begin
      for (int part = 0; part < 2; part++) begin
        value_low[part] = {1'b0, value[part*RES_BITS +: SPLIT]};
        value_high[part] = value[part*RES_BITS+SPLIT +: RES_BITS-SPLIT];
        steer_part[part] = steer[part*STEER_BITS +: STEER_BITS];
      end
    end

    // partial products, [value part][steer part]
    logic signed [LOW_BITS-1:0] low [2][2];
    logic signed [HIGH_BITS-1:0] high [2][2];

    always_ff @(posedge clk) begin
      for (int v = 0; v < 2; v++) begin
        for (int s = 0; s < 2; s++) begin
          low[v][s] <= value_low[v] * steer_part[s];
          high[v][s] <= value_high[v] * steer_part[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      full_sum[0] <= ((FULL_BITS'(high[0][0]) + FULL_BITS'(high[1][1])) <<< SPLIT)
                     + FULL_BITS'(low[0][0]) + FULL_BITS'(low[1][1]) + HALF;
      full_sum[1] <= ((FULL_BITS'(high[1][0]) - FULL_BITS'(high[0][1])) <<< SPLIT)
                     + FULL_BITS'(low[1][0]) - FULL_BITS'(low[0][1]) + HALF;
    end
  end else begin : g_direct
    // x a = (x0 a0 - x1 a1) + j ((x0 + x1)(a0 + a1) - x0 a0 - x1 a1)
    localparam int SUM_PRODUCT_BITS = RES_BITS + STEER_BITS + 2;

    logic signed [RES_BITS+STEER_BITS-1:0] in_phase_product;
    logic signed [RES_BITS+STEER_BITS-1:0] quadrature_product;
    logic signed [SUM_PRODUCT_BITS-1:0] sum_product;

    always_ff @(posedge clk) begin
      in_phase_product <= $signed(value[RES_BITS-1:0]) * $signed(steer[STEER_BITS-1:0]);
      quadrature_product <= $signed(value[2*RES_BITS-1:RES_BITS]) * $signed(steer[2*STEER_BITS-1:STEER_BITS]);
      sum_product <= $signed(value_sum) * $signed(steer_sum);
    end

    always_ff @(posedge clk) begin
      full_sum[0] <= FULL_BITS'(in_phase_product) - FULL_BITS'(quadrature_product) + HALF;
      full_sum[1] <= FULL_BITS'(sum_product) - FULL_BITS'(in_phase_product)
                     - FULL_BITS'(quadrature_product) + HALF;
    end
  end

  // tie correction
  // Steering parts stay within 16385, so |result| < 2^23 and PROD_BITS holds it.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      result[part*PROD_BITS +: PROD_BITS] = {full_sum[part][PROD_BITS+13:15],
                                             full_sum[part][14] & (full_sum[part][13:0] != '0)};
    end
  end

endmodule
