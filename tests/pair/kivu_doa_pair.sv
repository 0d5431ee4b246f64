// Two abutted copies of kivu_doa, copy_a west of copy_b
module kivu_doa_pair #(
  parameter int LANES = 2
) (
  input  logic core_clk,
  input  logic cfg_clk,

  // copy A resets and register port
  input  logic core_rst_n_a,
  input  logic cfg_rst_n_a,
  input  logic cfg_req_a,
  input  logic cfg_we_a,
  input  logic [15:0] cfg_addr_a,
  input  logic [31:0] cfg_wdata_a,
  output logic cfg_ack_a,
  output logic cfg_err_a,
  output logic [31:0] cfg_rdata_a,

  // copy B resets and register port
  input  logic core_rst_n_b,
  input  logic cfg_rst_n_b,
  input  logic cfg_req_b,
  input  logic cfg_we_b,
  input  logic [15:0] cfg_addr_b,
  input  logic [31:0] cfg_wdata_b,
  output logic cfg_ack_b,
  output logic cfg_err_b,
  output logic [31:0] cfg_rdata_b,

  // west edge of copy A
  input  logic [127:0] det_in_data,
  input  logic det_in_valid,
  input  logic det_in_first,
  input  logic [1:0] det_in_tag,
  input  logic [63:0] res_in_data,
  input  logic res_in_valid,
  input  logic [3:0] res_in_tag,

  // east edge of copy B
  output logic [127:0] det_out_data,
  output logic det_out_valid,
  output logic det_out_first,
  output logic [1:0] det_out_tag,
  output logic [63:0] res_out_data,
  output logic res_out_valid,
  output logic [3:0] res_out_tag
);

  // buses between the copies
  logic [127:0] det_mid_data;
  logic det_mid_valid;
  logic det_mid_first;
  logic [1:0] det_mid_tag;
  logic [63:0] res_mid_data;
  logic res_mid_valid;
  logic [3:0] res_mid_tag;

  logic [15:0] scan_out_a;
  logic [15:0] scan_out_b;

  kivu_doa #(
    .LANES(LANES)
  ) copy_a (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n_a),
    .cfg_rst_n(cfg_rst_n_a),
    .det_in_data(det_in_data),
    .det_in_valid(det_in_valid),
    .det_in_first(det_in_first),
    .det_in_tag(det_in_tag),
    .det_out_data(det_mid_data),
    .det_out_valid(det_mid_valid),
    .det_out_first(det_mid_first),
    .det_out_tag(det_mid_tag),
    .res_in_data(res_in_data),
    .res_in_valid(res_in_valid),
    .res_in_tag(res_in_tag),
    .res_out_data(res_mid_data),
    .res_out_valid(res_mid_valid),
    .res_out_tag(res_mid_tag),
    .cfg_req(cfg_req_a),
    .cfg_we(cfg_we_a),
    .cfg_addr(cfg_addr_a),
    .cfg_wdata(cfg_wdata_a),
    .cfg_ack(cfg_ack_a),
    .cfg_err(cfg_err_a),
    .cfg_rdata(cfg_rdata_a),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out_a)
  );

  kivu_doa #(
    .LANES(LANES)
  ) copy_b (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n_b),
    .cfg_rst_n(cfg_rst_n_b),
    .det_in_data(det_mid_data),
    .det_in_valid(det_mid_valid),
    .det_in_first(det_mid_first),
    .det_in_tag(det_mid_tag),
    .det_out_data(det_out_data),
    .det_out_valid(det_out_valid),
    .det_out_first(det_out_first),
    .det_out_tag(det_out_tag),
    .res_in_data(res_mid_data),
    .res_in_valid(res_mid_valid),
    .res_in_tag(res_mid_tag),
    .res_out_data(res_out_data),
    .res_out_valid(res_out_valid),
    .res_out_tag(res_out_tag),
    .cfg_req(cfg_req_b),
    .cfg_we(cfg_we_b),
    .cfg_addr(cfg_addr_b),
    .cfg_wdata(cfg_wdata_b),
    .cfg_ack(cfg_ack_b),
    .cfg_err(cfg_err_b),
    .cfg_rdata(cfg_rdata_b),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out_b)
  );

endmodule
