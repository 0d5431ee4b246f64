// Checker for one kivu_clock_gate instance, connected to its ports by hierarchical names
module clock_gate_monitor #(
  parameter string NAME = "gate",
  // cycles after a reset in which the gate may open as it likes, for enables that
  // are registered from the reset or from a stage that was open in reset
  parameter int SETTLE = 6
) (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk,
  input logic rst,
  input logic unit_test_enable,
  input logic may_open,
  input logic must_open,
  output logic open_now,
  output int unsigned open_cycles,
  output int unsigned closed_cycles,
  output int unsigned errors
);

  int unsigned outside = 0;
  int unsigned missed = 0;
  int unsigned rises = 0;
  int unsigned rises_seen = 0;
  int settle_count = SETTLE;

  // values just before the last rising edge of clk
  logic edge_open = 1'b0;
  logic edge_rst = 1'b0;
  logic edge_rst_before = 1'b0;
  logic edge_may = 1'b1;
  logic edge_must = 1'b0;
  logic edge_test_match = 1'b1;
  logic edge_seen = 1'b0;

  // open_now is the gate at the last rising edge, outside reset
  initial begin
    open_now = 1'b0;
    open_cycles = 0;
    closed_cycles = 0;
    errors = 0;
  end

  task automatic complain(input string what);
    errors++;
    if (errors <= 10) begin
      $display("clock gate %s: %0t: %s", NAME, $time, what);
    end
  endtask

  always @(posedge gated_clk) begin
    rises++;
  end

  // A process woken by the rising edge still reads the values from before it,
  // because every register update of that edge comes later.
  always @(posedge clk) begin
    edge_rst_before = edge_rst;
    edge_open = enable | test_enable;
    edge_rst = rst;
    edge_may = may_open;
    edge_must = must_open;
    edge_test_match = test_enable === unit_test_enable;
    edge_seen = 1'b1;
  end

  always @(negedge clk) begin
    logic rose;
    rose = rises != rises_seen;
    rises_seen = rises;
    if (edge_seen) begin
      edge_seen = 1'b0;
      if (rose && !edge_open) begin
        complain("gated clock rose with the enable low");
      end
      if (!rose && edge_open) begin
        complain("enable high and no gated edge");
      end
      if (!edge_test_match) begin
        complain("test enable differs from the unit's");
      end
      // The reset may take one cycle to reach the enable.
      if (edge_rst && edge_rst_before && !edge_open) begin
        complain("closed in reset");
      end
      if (edge_rst) begin
        settle_count = 0;
        open_now = 1'b0;
      end else if (settle_count < SETTLE) begin
        settle_count++;
        open_now = 1'b0;
      end else begin
        open_now = edge_open;
        if (edge_open) begin
          open_cycles++;
          if (!edge_may) begin
            outside++;
            complain("open outside its window");
          end
        end else begin
          closed_cycles++;
          if (edge_must) begin
            missed++;
            complain("closed where it must be open");
          end
        end
      end
    end
  end

endmodule
