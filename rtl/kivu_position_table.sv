// The lane's share of the element positions, where entry g holds p_e of element e = g * LANES + LANE
module kivu_position_table
  import kivu_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // register file port, by element
  input  logic we,
  input  logic [6:0] index,
  input  logic [POS_BITS-1:0] wdata,
  output logic [POS_BITS-1:0] rdata,

  // lane port, by group
  input  logic [6:0] group,
  output logic [POS_BITS-1:0] group_position
);

  localparam int ENTRIES = (ELEMENTS + LANES - 1) / LANES;
  localparam int INDEX_BITS = ENTRIES > 32 ? 6 : 5;

  logic [POS_BITS-1:0] entry [ENTRIES];
  logic [INDEX_BITS-1:0] local_index;
  logic own;

  assign local_index = INDEX_BITS'(index / 7'(LANES));
  assign own = index % 7'(LANES) == 7'(LANE);

  // Writes arrive while the engine is idle, so the lane's clock gate must be open
  // whenever we is high. Otherwise the write is lost.
  // The table is written only from the register port, so one gate serves it
  logic table_clk;

  kivu_clock_gate u_gate (
    .clk(clk),
    .enable(rst || we),
    .test_enable(test_enable),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      for (int g = 0; g < ENTRIES; g++) begin
        entry[g] <= '0;
      end
    end else if (we && own) begin
      entry[local_index] <= wdata;
    end
  end

  always_comb begin
    rdata = '0;
    if (own) begin
      rdata = entry[local_index];
    end
  end

  always_comb begin
    group_position = '0;
    if (int'(group) < ENTRIES) begin
      group_position = entry[INDEX_BITS'(group)];
    end
  end

endmodule
