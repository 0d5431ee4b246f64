// 256 x 64 single-port SRAM, clocked only when enabled
module kivu_sram_256x64 (
  input  logic clk,
  input  logic test_enable,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // The gate passes the edge that samples ce_in, so an idle macro sees no edge.
  logic macro_clk;

  kivu_clock_gate clock_gate (
    .clk(clk),
    .enable(ce_in),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 macro (
    .clk(macro_clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
