// One residual bank: fakeram_32x46 behind a clock gate opened by its chip enable
module kivu_sram_32x46 (
  input  logic clk,
  input  logic test_enable,
  input  logic ce,
  input  logic we,
  input  logic [4:0] addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  // The gate's latch is open while clk is low, so a chip enable that comes from
  // a flop passes exactly the rising edge at the end of the cycle in which it is
  // presented, together with its address and write data.
  logic macro_clk;

  kivu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram_32x46 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(macro_clk),
    .ce_in(ce)
  );

endmodule
