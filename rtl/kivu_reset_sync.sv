// Synchroniser for an asynchronous active-low reset pin
module kivu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // Plain flops sample the pin level, so the reset asserts two edges after
  // the pin falls and releases two edges after it rises.
  logic [1:0] level;

  always_ff @(posedge clk) begin
    level <= {level[0], rst_n};
  end

  assign rst = ~level[1];

endmodule
