// Pass protocol of the sequencer at two lanes, for any behaviour of its inputs
module sequencer_passes
  import kivu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [1:0] copy_id,
  input  logic [2:0] target_limit,
  input  logic [31:0] thresh,
  input  logic det_ready,
  input  logic load_grant,
  input  logic load_data_valid,
  input  logic store_write_pending,
  input  logic coarse_done,
  input  logic [FREQ_BITS-1:0] coarse_best_w,
  input  logic coarse_stop,
  input  logic zoom_done,
  input  logic [FREQ_BITS-1:0] zoom_best_w,
  input  logic angle_done,
  input  logic solve_done,
  input  logic [MAX_TARGETS-1:0][FREQ_BITS-1:0] comp_w,
  input  logic [MAX_TARGETS-1:0][2*AMP_BITS-1:0] comp_x,
  input  logic [MAX_TARGETS-1:0][2*AMP_BITS-1:0] comp_delta,
  input  logic res_room
);

  localparam int LANES = `ifdef LANE_COUNT `LANE_COUNT `else 2 `endif;

  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset = rst || !started;

  logic [LANES-1:0] elem_valid;
  logic elem_first;
  logic elem_last;

  kivu_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst(reset),
    .copy_id(copy_id),
    .target_limit(target_limit),
    .thresh(thresh),
    .busy(),
    .det_count(),
    .newton_max(),
    .det_cycles(),
    .det_ready(det_ready),
    .load_req(),
    .load_beat(),
    .load_grant(load_grant),
    .load_data_valid(load_data_valid),
    .load_done(),
    .store_load_beat(),
    .issue_valid(),
    .issue_base(),
    .issue_coarse(),
    .issue_half(),
    .issue_write(),
    .store_write_pending(store_write_pending),
    .elem_valid(elem_valid),
    .elem_first(elem_first),
    .elem_last(elem_last),
    .elem_group(),
    .elem_w(),
    .pass_w_b(),
    .pass_x_in(),
    .pass_x_out(),
    .pass_gram(),
    .pass_tag(),
    .peak_thresh(),
    .coarse_done(coarse_done),
    .coarse_best_w(coarse_best_w),
    .coarse_stop(coarse_stop),
    .zoom_done(zoom_done),
    .zoom_best_w(zoom_best_w),
    .table_clear(),
    .insert_index(),
    .angle_done(angle_done),
    .solve_start(),
    .solve_count(),
    .solve_done(solve_done),
    .comp_w(comp_w),
    .comp_x(comp_x),
    .comp_delta(comp_delta),
    .res_room(res_room),
    .res_push(),
    .res_word(),
    .res_tag()
  );

  logic in_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_pass <= 1'b0;
    end else if (elem_last) begin
      in_pass <= 1'b0;
    end else if (elem_first) begin
      in_pass <= 1'b1;
    end
  end

  // the protocol that lane_miter.sv assumes, for every lane
  always_ff @(posedge clk) begin
    if (started && !reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(elem_first || in_pass) || elem_valid[lane]);
      end
      assert (!elem_last || elem_first || in_pass);
    end
  end

  // induction invariants
  always_ff @(posedge clk) begin
    if (started && !reset) begin
      assert (u_sequencer.base == 8'(LANES) * 8'(u_sequencer.group));
      assert (!in_pass || u_sequencer.issue_valid);
      assert (!(u_sequencer.issue_valid && u_sequencer.group != '0) || in_pass);
      assert (!u_sequencer.issue_valid || u_sequencer.group <= u_sequencer.group_final);
      assert (!u_sequencer.issue_valid || u_sequencer.group_final == (u_sequencer.issue_coarse
          ? 7'((COARSE_ELEMENTS + LANES - 1) / LANES - 1)
          : 7'((ELEMENTS + LANES - 1) / LANES - 1)));
    end
  end

endmodule
