// Kivu-DOA hard macro
module kivu_doa #(
  parameter int LANES = 2
) (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic [127:0] det_in_data,
  input  logic det_in_valid,
  input  logic det_in_first,
  input  logic [1:0] det_in_tag,
  output logic [127:0] det_out_data,
  output logic det_out_valid,
  output logic det_out_first,
  output logic [1:0] det_out_tag,
  input  logic [63:0] res_in_data,
  input  logic res_in_valid,
  input  logic [3:0] res_in_tag,
  output logic [63:0] res_out_data,
  output logic res_out_valid,
  output logic [3:0] res_out_tag,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic cfg_err,
  output logic [31:0] cfg_rdata,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // resets, each into both domains
  logic core_rst;
  logic cfg_rst;
  logic core_rst_in_cfg;
  logic cfg_rst_in_core;

  kivu_reset_sync core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(core_rst)
  );

  kivu_reset_sync cfg_reset_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .rst(cfg_rst)
  );

  kivu_reset_sync core_reset_cfg_sync (
    .clk(cfg_clk),
    .rst_n(core_rst_n),
    .rst(core_rst_in_cfg)
  );

  kivu_reset_sync cfg_reset_core_sync (
    .clk(core_clk),
    .rst_n(cfg_rst_n),
    .rst(cfg_rst_in_core)
  );

  // detection bus
  logic [127:0] beat_data;
  logic beat_valid;
  logic beat_first;
  logic [1:0] beat_tag;

  kivu_feedthrough feedthrough (
    .clk(core_clk),
    .rst(core_rst),
    .in_data(det_in_data),
    .in_valid(det_in_valid),
    .in_first(det_in_first),
    .in_tag(det_in_tag),
    .beat_data(beat_data),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_tag(beat_tag),
    .out_data(det_out_data),
    .out_valid(det_out_valid),
    .out_first(det_out_first),
    .out_tag(det_out_tag)
  );

  // register port and bridge
  logic bridge_req;
  logic bridge_we;
  logic [7:0] bridge_index;
  logic [31:0] bridge_wdata;
  logic bridge_ack;
  logic bridge_err;
  logic [31:0] bridge_rdata;

  kivu_reg_port #(
    .LANES(LANES)
  ) reg_port (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .core_rst(core_rst_in_cfg),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .bridge_req(bridge_req),
    .bridge_we(bridge_we),
    .bridge_index(bridge_index),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_err(bridge_err),
    .bridge_rdata(bridge_rdata)
  );

  logic [1:0] copy_id;
  logic copy_en;
  logic [2:0] target_limit;
  logic [31:0] thresh;
  logic busy;
  logic [3:0] slots_full;
  logic [2:0] queued_results;
  logic [31:0] det_count;
  logic [15:0] newton_max;
  logic newton_max_clear;
  logic [31:0] det_cycles;
  logic drop;
  logic pos_we;
  logic [6:0] pos_index;
  logic [7:0] pos_wdata;
  logic [LANES-1:0][7:0] pos_rdata;

  kivu_bridge_core #(
    .LANES(LANES)
  ) bridge_core (
    .clk(core_clk),
    .rst(core_rst),
    .cfg_rst(cfg_rst_in_core),
    .test_enable(scan_en),
    .bridge_req(bridge_req),
    .bridge_we(bridge_we),
    .bridge_index(bridge_index),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_err(bridge_err),
    .bridge_rdata(bridge_rdata),
    .copy_id(copy_id),
    .copy_en(copy_en),
    .target_limit(target_limit),
    .thresh(thresh),
    .busy(busy),
    .buffer_count(slots_full),
    .results_queued(queued_results),
    .det_count(det_count),
    .newton_max({16'd0, newton_max}),
    .newton_max_clear(newton_max_clear),
    .det_cycles(det_cycles),
    .drop(drop),
    .pos_we(pos_we),
    .pos_index(pos_index),
    .pos_wdata(pos_wdata),
    .pos_rdata(pos_rdata)
  );

  // detection buffer
  logic det_ready;
  logic load_req;
  logic [4:0] load_beat;
  logic load_grant;
  logic load_data_valid;
  logic [127:0] load_data;
  logic load_done;

  kivu_det_buffer det_buffer (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .copy_id(copy_id),
    .copy_en(copy_en),
    .beat_data(beat_data),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_tag(beat_tag),
    .det_ready(det_ready),
    .load_req(load_req),
    .load_beat(load_beat),
    .load_grant(load_grant),
    .load_data_valid(load_data_valid),
    .load_data(load_data),
    .load_done(load_done),
    .slots_full(slots_full),
    .drop(drop)
  );

  // solver
  logic res_room;
  logic res_push;
  logic [63:0] res_word;
  logic [3:0] res_tag;

  kivu_engine #(
    .LANES(LANES)
  ) engine (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .copy_id(copy_id),
    .target_limit(target_limit),
    .thresh(thresh),
    .busy(busy),
    .det_count(det_count),
    .newton_max(newton_max),
    .newton_max_clear(newton_max_clear),
    .det_cycles(det_cycles),
    .pos_we(pos_we),
    .pos_index(pos_index),
    .pos_wdata(pos_wdata),
    .pos_rdata(pos_rdata),
    .det_ready(det_ready),
    .load_req(load_req),
    .load_beat(load_beat),
    .load_grant(load_grant),
    .load_data_valid(load_data_valid),
    .load_data(load_data),
    .load_done(load_done),
    .res_room(res_room),
    .res_push(res_push),
    .res_word(res_word),
    .res_tag(res_tag)
  );

  // result chain
  kivu_result_chain result_chain (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .in_data(res_in_data),
    .in_valid(res_in_valid),
    .in_tag(res_in_tag),
    .out_data(res_out_data),
    .out_valid(res_out_valid),
    .out_tag(res_out_tag),
    .push(res_push),
    .push_word(res_word),
    .push_tag(res_tag),
    .room(res_room),
    .queued_results(queued_results)
  );

endmodule
