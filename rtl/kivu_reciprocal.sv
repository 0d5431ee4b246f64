// Serial reciprocal 2^28 / d for the Gram solver, two quotient bits a cycle
module kivu_reciprocal (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic signed [23:0] divisor,
  output logic done,
  output logic [23:0] result
);

  localparam int STEPS = 12;

  logic busy;
  logic [3:0] step;
  logic [22:0] divisor_held;
  logic [23:0] partial;
  logic [23:0] quotient;
  logic zero;
  logic full;

  // Below 17 the quotient reaches 2^24, so those divisors take the limit and
  // the iteration may start from a partial remainder of 16.
  logic [24:0] doubled;
  logic [24:0] once;
  logic first_bit;
  logic [24:0] twice;
  logic second_bit;
  logic [24:0] remainder;
  logic [24:0] final_twice;
  logic round_up;

  always_comb begin
    doubled = {partial, 1'b0};
    first_bit = doubled >= 25'(divisor_held);
    once = first_bit ? doubled - 25'(divisor_held) : doubled;
    twice = {once[23:0], 1'b0};
    second_bit = twice >= 25'(divisor_held);
    remainder = second_bit ? twice - 25'(divisor_held) : twice;
    final_twice = {partial, 1'b0};
    round_up = final_twice > 25'(divisor_held) || (final_twice == 25'(divisor_held) && quotient[0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && step == 4'(STEPS)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= '0;
      divisor_held <= divisor[22:0];
      partial <= 24'd16;
      quotient <= '0;
      zero <= divisor <= 0;
      full <= divisor <= 16;
    end else if (busy) begin
      if (step == 4'(STEPS)) begin
        if (zero) begin
          result <= '0;
        end else if (full) begin
          result <= '1;
        end else begin
          result <= quotient + 24'(round_up);
        end
      end else begin
        step <= step + 4'd1;
        partial <= remainder[23:0];
        quotient <= {quotient[21:0], first_bit, second_bit};
      end
    end
  end

endmodule
