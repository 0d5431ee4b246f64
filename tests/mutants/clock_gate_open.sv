// Clock gate for the lane proofs, always open. The position table keeps its
// write conditions inside the gate, so an open gate gives the same table, and
// the proof needs no latch or second clock.
module kivu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
