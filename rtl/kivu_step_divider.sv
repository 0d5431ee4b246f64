// Divider of the Newton step, a quotient bit and then three radix-4 digits
module kivu_step_divider #(
  parameter int DIVIDEND_BITS = 55,
  parameter int DIVISOR_BITS = 49
) (
  input  logic clk,
  input  logic data_clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0] divisor,
  output logic out_valid,
  output logic [6:0] quotient,
  output logic [4:0] quotient_early,
  output logic round_up
);

  // Every compare is a subtraction of this width, whose top bit is the borrow.
  localparam int WIDE = DIVISOR_BITS + 9;

  typedef logic [WIDE-1:0] wide_t;

  typedef struct packed {
    logic [1:0] digit;
    wide_t rest;
    logic rest_nonzero;
  } digit_t;

  // Restoring radix-4 digit: the three candidate remainders are formed at once and
  // the largest that stays non-negative is kept.
  function automatic digit_t radix4(input wide_t rest, input wide_t single, input wide_t triple);
    wide_t one;
    wide_t two;
    wide_t three;
    digit_t result;
    one = rest - single;
    two = rest - (single << 1);
    three = rest - triple;
    if (!three[WIDE-1]) begin
      result.digit = 2'd3;
      result.rest = three;
      result.rest_nonzero = |three;
    end else if (!two[WIDE-1]) begin
      result.digit = 2'd2;
      result.rest = two;
      result.rest_nonzero = |two;
    end else if (!one[WIDE-1]) begin
      result.digit = 2'd1;
      result.rest = one;
      result.rest_nonzero = |one;
    end else begin
      result.digit = 2'd0;
      result.rest = rest;
      result.rest_nonzero = |rest;
    end
    return result;
  endfunction

  logic [3:0] stage_valid;
  logic [DIVIDEND_BITS-1:0] rest [3];
  logic [DIVISOR_BITS-1:0] single [3];
  logic [DIVISOR_BITS+1:0] triple [3];
  logic [4:0] bits [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], in_valid};
    end
  end

  // Quotient bit 6. A dividend of 128 divisors or more needs no test of its own:
  // every digit after this bit then saturates, the quotient reads 127 with a
  // nonzero rest, and the step rounds to the clamp value of 64.
  wide_t first_dividend;
  wide_t first_divisor;
  wide_t over_half;

  always_comb begin
    first_dividend = WIDE'(dividend);
    first_divisor = WIDE'(divisor);
    over_half = first_dividend - (first_divisor << 6);
  end

  always_ff @(posedge data_clk) begin
    bits[0] <= {4'd0, !over_half[WIDE-1]};
    rest[0] <= DIVIDEND_BITS'(over_half[WIDE-1] ? first_dividend : over_half);
    single[0] <= divisor;
    triple[0] <= (DIVISOR_BITS+2)'(first_divisor + (first_divisor << 1));
  end

  // bits 5 and 4, then 3 and 2
  digit_t second;
  digit_t third;

  always_comb begin
    second = radix4(WIDE'(rest[0]), WIDE'(single[0]) << 4, WIDE'(triple[0]) << 4);
    third = radix4(WIDE'(rest[1]), WIDE'(single[1]) << 2, WIDE'(triple[1]) << 2);
  end

  always_ff @(posedge data_clk) begin
    bits[1] <= {bits[0][2:0], second.digit};
    rest[1] <= DIVIDEND_BITS'(second.rest);
    single[1] <= single[0];
    triple[1] <= triple[0];
    bits[2] <= {bits[1][2:0], third.digit};
    rest[2] <= DIVIDEND_BITS'(third.rest);
    single[2] <= single[1];
    triple[2] <= triple[1];
  end

  // bits 1 and 0, and the rounding of the half step
  digit_t last;

  always_comb begin
    last = radix4(WIDE'(rest[2]), WIDE'(single[2]), WIDE'(triple[2]));
  end

  always_ff @(posedge data_clk) begin
    quotient <= {bits[2], last.digit};
    round_up <= last.digit[0] && (last.rest_nonzero || last.digit[1]);
  end

  // The top five quotient bits are ready a cycle before the rest.
  assign quotient_early = bits[2];
  assign out_valid = stage_valid[3];

endmodule
