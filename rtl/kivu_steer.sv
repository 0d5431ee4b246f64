// One steering stream, the element phase w * p_e and its steering value four cycles after the inputs
module kivu_steer
  import kivu_pkg::*;
(
  input  logic clk,
  input  logic [FREQ_BITS-1:0] w,
  input  logic [POS_BITS-1:0] position,
  output logic [2*STEER_BITS-1:0] steer,
  output logic [STEER_BITS:0] steer_sum
);

  // phase, modulo one turn
  logic [15:0] theta;

  always_ff @(posedge clk) begin
    theta <= w * 16'(position);
  end

  kivu_sincos u_sincos (
    .clk(clk),
    .theta(theta),
    .steer(steer),
    .steer_sum(steer_sum)
  );

endmodule
