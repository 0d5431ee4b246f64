// Detection bus port registers, west to east in two cycles
module kivu_feedthrough (
  input  logic clk,
  input  logic rst,
  input  logic [127:0] in_data,
  input  logic in_valid,
  input  logic in_first,
  input  logic [1:0] in_tag,
  output logic [127:0] beat_data,
  output logic beat_valid,
  output logic beat_first,
  output logic [1:0] beat_tag,
  output logic [127:0] out_data,
  output logic out_valid,
  output logic out_first,
  output logic [1:0] out_tag
);

  // west port registers, no reset so that nothing sits before them
  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_valid <= in_valid;
    beat_first <= in_first;
    beat_tag <= in_tag;
  end

  // east port registers
  always_ff @(posedge clk) begin
    out_data <= beat_data;
    out_tag <= beat_tag;
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= beat_valid;
      out_first <= beat_first;
    end
  end

endmodule
