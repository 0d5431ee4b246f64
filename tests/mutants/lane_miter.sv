// Lane 0 against its mutant copy, fed with any element stream that keeps the
// pass protocol that sequencer_passes.sv proves for the sequencer
module lane_miter
  import kivu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic elem_valid,
  input  logic elem_first,
  input  logic elem_last,
  input  logic [6:0] elem_group,
  input  logic [FREQ_BITS-1:0] elem_w,
  input  logic [FREQ_BITS-1:0] pass_w_b,
  input  logic [2*AMP_BITS-1:0] pass_x_in,
  input  logic [2*AMP_BITS-1:0] pass_x_out,
  input  logic pass_gram,
  input  logic [TAG_BITS-1:0] pass_tag,
  input  logic [2*RES_BITS-1:0] res_rdata,
  input  logic pos_we,
  input  logic [6:0] pos_index,
  input  logic [POS_BITS-1:0] pos_wdata,
  input  logic [2*PROD_BITS-1:0] product
);

  localparam int LANES = 2;

  // reset in the first cycle, free afterwards
  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset = rst || !started;

  // pass protocol: every element from the first to the last of a pass is
  // valid, and a pass ends only after it began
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

`ifndef DROP_ELEMENT
  always_comb begin
    if (!reset) begin
      assume (!(elem_first || in_pass) || elem_valid);
      assume (!elem_last || elem_first || in_pass);
    end
  end
`else
  // The bad input: an idle element may fall in_pass a pass.
  always_comb begin
    if (!reset) begin
      assume (!elem_last || elem_first || in_pass);
    end
  end
`endif

  logic sums_valid [2];
  logic [TAG_BITS-1:0] sums_tag [2];
  logic [2*C_BITS-1:0] sum_c [2];

  // Both copies take the complex multiplier's product from one free input, so
  // the proof holds for any product and leaves the steering datapath out.
  kivu_lane_cut #(
    .LANES(LANES),
    .LANE(0)
  ) u_lane (
    .clk(clk),
    .rst(reset),
    .test_enable(1'b0),
    .elem_valid(elem_valid),
    .elem_first(elem_first),
    .elem_last(elem_last),
    .elem_group(elem_group),
    .elem_w(elem_w),
    .pass_w_b(pass_w_b),
    .pass_x_in(pass_x_in),
    .pass_x_out(pass_x_out),
    .pass_gram(pass_gram),
    .pass_tag(pass_tag),
    .res_rdata(res_rdata),
    .wr_valid(),
    .wr_group(),
    .wr_data(),
    .sums_valid(sums_valid[0]),
    .sums_tag(sums_tag[0]),
    .sum_c(sum_c[0]),
    .sum_m1(),
    .sum_m2(),
    .pos_we(pos_we),
    .pos_index(pos_index),
    .pos_wdata(pos_wdata),
    .pos_rdata(),
    .cut_product(product)
  );

  kivu_lane_cut_mutant #(
    .LANES(LANES),
    .LANE(0)
  ) u_lane_mutant (
    .clk(clk),
    .rst(reset),
    .test_enable(1'b0),
    .elem_valid(elem_valid),
    .elem_first(elem_first),
    .elem_last(elem_last),
    .elem_group(elem_group),
    .elem_w(elem_w),
    .pass_w_b(pass_w_b),
    .pass_x_in(pass_x_in),
    .pass_x_out(pass_x_out),
    .pass_gram(pass_gram),
    .pass_tag(pass_tag),
    .res_rdata(res_rdata),
    .wr_valid(),
    .wr_group(),
    .wr_data(),
    .sums_valid(sums_valid[1]),
    .sums_tag(sums_tag[1]),
    .sum_c(sum_c[1]),
    .sum_m1(),
    .sum_m2(),
    .pos_we(pos_we),
    .pos_index(pos_index),
    .pos_wdata(pos_wdata),
    .pos_rdata(),
    .cut_product(product)
  );

  // The mutated register feeds only c_term, the c and S3 accumulators and
  // sum_c. The Newton unit takes the sums with sums_valid, and after a coarse
  // pass S3 on sum_c in the next cycle.
  logic fourth;

  always_ff @(posedge clk) begin
    if (reset) begin
      fourth <= 1'b0;
    end else begin
      fourth <= sums_valid[0] && sums_tag[0][TAG_BITS-1:6] == KIND_COARSE;
    end
  end

  always_ff @(posedge clk) begin
    if (started && !reset) begin
      assert (sums_valid[0] == sums_valid[1]);
      if (sums_valid[0]) begin
        assert (sums_tag[0] == sums_tag[1]);
        assert (sum_c[0] == sum_c[1]);
      end
      if (fourth) begin
        assert (sum_c[0] == sum_c[1]);
      end
    end
  end

  // induction invariants, left out for the bad input
`ifndef DROP_ELEMENT
  // cover_at[k] marks an element k cycles back that lies inside a pass.
  // s3_clean says that every term added since the last reload of s3_acc came
  // from a valid element, and clean the same of c_acc, which reloads at a
  // pass's first term or takes s3_acc in the cycle after a coarse pass.
  logic [15:1] cover_at;
  logic valid_14;
  logic clean;
  logic s3_clean;

  always_ff @(posedge clk) begin
    if (reset) begin
      cover_at <= '0;
      clean <= 1'b0;
      s3_clean <= 1'b0;
    end else begin
      cover_at <= {cover_at[14:1], elem_first || in_pass};
      if (u_lane.send_fourth) begin
        clean <= s3_clean;
      end else begin
        clean <= u_lane.first_at[14] ? valid_14 : clean && valid_14;
      end
      s3_clean <= u_lane.first_at[14] ? valid_14 : s3_clean && valid_14;
    end
    valid_14 <= u_lane.valid_at[13];
  end

  always_ff @(posedge clk) begin
    if (started) begin
      assert (u_lane.valid_at == u_lane_mutant.valid_at);
      assert (u_lane.first_at == u_lane_mutant.first_at);
      assert (u_lane.last_at == u_lane_mutant.last_at);
      assert (u_lane.tag_pass == u_lane_mutant.tag_pass);
      assert (u_lane.tag_mid == u_lane_mutant.tag_mid);
      assert (u_lane.tag_sum == u_lane_mutant.tag_sum);
      assert (u_lane.product_s13[0] == u_lane_mutant.product_s13[0]);
      assert (u_lane.c_term[0] == u_lane_mutant.c_term[0]);
      assert (u_lane.c_acc[0] == u_lane_mutant.c_acc[0]);
      assert (u_lane.s3_acc[0] == u_lane_mutant.s3_acc[0]);
      assert (u_lane.u_position_table.entry == u_lane_mutant.u_position_table.entry);
      assert (u_lane.group_at == u_lane_mutant.group_at);
      assert (u_lane.position_at == u_lane_mutant.position_at);
      assert (u_lane.coarse_pass == u_lane_mutant.coarse_pass);
      assert (u_lane.coarse_at == u_lane_mutant.coarse_at);
      assert (u_lane.take_c == u_lane_mutant.take_c);
      assert (u_lane.take_s3 == u_lane_mutant.take_s3);
      assert (u_lane.send_fourth == u_lane_mutant.send_fourth);
      assert (!u_lane.valid_at[13] || u_lane.product_s13[1] == u_lane_mutant.product_s13[1]);
      assert (!valid_14 || u_lane.c_term[1] == u_lane_mutant.c_term[1]);
      assert (!clean || u_lane.c_acc[1] == u_lane_mutant.c_acc[1]);
      assert (!s3_clean || u_lane.s3_acc[1] == u_lane_mutant.s3_acc[1]);
      assert (!cover_at[15] || (clean && s3_clean));
      assert (!fourth || clean);
    end
  end
`endif

endmodule
