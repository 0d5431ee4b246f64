// One correlator lane. It takes element e = g * LANES + LANE of every group g in a pass,
// forms the steering values of stream A (elem_w) and stream B (the pass's out atom), the
// updated residual u = r - x_out a_B + x_in a_A (or a_B in a Gram pass) and the product
// conj(a_A) u, and accumulates c, m1 and m2 over the pass. In a coarse pass the four
// accumulators instead hold the class sums S0 to S3 of the products by position mod 4.
// Stages count from S0, the cycle in which a group is on the ports. The lane drives u at
// S12 and the sums at S15 after the last group, and S3 on sum_c at S16 after a coarse pass.
module kivu_lane
  import kivu_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // element stream, S0
  input  logic elem_valid,
  input  logic elem_first,
  input  logic elem_last,
  input  logic [6:0] elem_group,
  input  logic [FREQ_BITS-1:0] elem_w,

  // pass constants, S0 with elem_first
  input  logic [FREQ_BITS-1:0] pass_w_b,
  input  logic [2*AMP_BITS-1:0] pass_x_in,
  input  logic [2*AMP_BITS-1:0] pass_x_out,
  input  logic pass_gram,
  input  logic [TAG_BITS-1:0] pass_tag,

  // residual, S8
  input  logic [2*RES_BITS-1:0] res_rdata,

  // updated residual, S12
  output logic wr_valid,
  output logic [6:0] wr_group,
  output logic [2*RES_BITS-1:0] wr_data,

  // pass sums, S15 after the last group; S3 of a coarse pass on sum_c at S16
  output logic sums_valid,
  output logic [TAG_BITS-1:0] sums_tag,
  output logic [2*C_BITS-1:0] sum_c,
  output logic [2*M1_BITS-1:0] sum_m1,
  output logic [2*M2_BITS-1:0] sum_m2,

  // position table
  input  logic pos_we,
  input  logic [6:0] pos_index,
  input  logic [POS_BITS-1:0] pos_wdata,
  output logic [POS_BITS-1:0] pos_rdata
);

  // Pass constants are copied forward once per pass, when the first group reaches
  // the stage that uses them. A pass must therefore last at least this many cycles.
  localparam int MIN_PASS_CYCLES = 7;

  // group control, index = stage
  logic [13:1] valid_at;
  logic [14:1] first_at;
  logic [14:1] last_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_at <= '0;
      first_at <= '0;
      last_at <= '0;
    end else begin
      valid_at <= {valid_at[12:1], elem_valid};
      first_at <= {first_at[13:1], elem_first};
      last_at <= {last_at[13:1], elem_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && elem_first) begin
      assert (first_at[MIN_PASS_CYCLES-1:1] == '0)
      else $error("kivu_lane: pass shorter than %0d cycles", MIN_PASS_CYCLES);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && sums_valid && tag_sum[TAG_BITS-1:6] == KIND_COARSE) begin
      assert (!first_at[14])
      else $error("kivu_lane: a pass starts in the cycle after a coarse pass");
    end
  end

  logic [6:0] group_at [1:12];

  always_ff @(posedge clk) begin
    group_at[1] <= elem_group;
    for (int stage = 2; stage <= 12; stage++) begin
      group_at[stage] <= group_at[stage-1];
    end
  end

  // pass constants at S1
  logic [FREQ_BITS-1:0] w_b_pass;
  logic [2*AMP_BITS-1:0] x_in_pass;
  logic [2*AMP_BITS-1:0] x_out_pass;
  logic gram_pass;
  logic coarse_pass;
  logic [TAG_BITS-1:0] tag_pass;

  always_ff @(posedge clk) begin
    if (elem_first) begin
      w_b_pass <= pass_w_b;
      x_in_pass <= pass_x_in;
      x_out_pass <= pass_x_out;
      gram_pass <= pass_gram;
      coarse_pass <= pass_tag[TAG_BITS-1:6] == KIND_COARSE;
      tag_pass <= pass_tag;
    end
  end

  // position lookup, S1
  logic [FREQ_BITS-1:0] w_a_s1;
  logic [POS_BITS-1:0] group_position;

  always_ff @(posedge clk) begin
    w_a_s1 <= elem_w;
  end

  kivu_position_table #(
    .LANES(LANES),
    .LANE(LANE)
  ) u_position_table (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .we(pos_we),
    .index(pos_index),
    .wdata(pos_wdata),
    .rdata(pos_rdata),
    .group(group_at[1]),
    .group_position(group_position)
  );

  logic [POS_BITS-1:0] position_at [2:13];
  logic [FREQ_BITS-1:0] w_a_s2;
  logic [FREQ_BITS-1:0] w_b_s2;
  logic gram_at [2:9];
  logic coarse_at [2:13];

  always_ff @(posedge clk) begin
    position_at[2] <= group_position;
    coarse_at[2] <= coarse_pass;
    for (int stage = 3; stage <= 13; stage++) begin
      position_at[stage] <= position_at[stage-1];
      coarse_at[stage] <= coarse_at[stage-1];
    end
    w_a_s2 <= w_a_s1;
    w_b_s2 <= w_b_pass;
    gram_at[2] <= gram_pass;
    for (int stage = 3; stage <= 9; stage++) begin
      gram_at[stage] <= gram_at[stage-1];
    end
  end

  // steering streams, S2 to S6
  logic [2*STEER_BITS-1:0] atom_a_s6;
  logic [2*STEER_BITS-1:0] atom_b_s6;
  logic [STEER_BITS:0] atom_a_sum_s6;
  logic [STEER_BITS:0] atom_b_sum_s6;

  kivu_steer u_steer_a (
    .clk(clk),
    .w(w_a_s2),
    .position(position_at[2]),
    .steer(atom_a_s6),
    .steer_sum(atom_a_sum_s6)
  );

  kivu_steer u_steer_b (
    .clk(clk),
    .w(w_b_s2),
    .position(position_at[2]),
    .steer(atom_b_s6),
    .steer_sum(atom_b_sum_s6)
  );

  logic [2*STEER_BITS-1:0] atom_a_at [7:9];
  logic [2*STEER_BITS-1:0] atom_b_at [7:9];

  always_ff @(posedge clk) begin
    atom_a_at[7] <= atom_a_s6;
    atom_a_at[8] <= atom_a_at[7];
    atom_a_at[9] <= atom_a_at[8];
    atom_b_at[7] <= atom_b_s6;
    atom_b_at[8] <= atom_b_at[7];
    atom_b_at[9] <= atom_b_at[8];
  end

  // amplitudes for the terms, S6
  logic [2*AMP_BITS-1:0] x_in_term;
  logic [2*AMP_BITS-1:0] x_out_term;
  logic [AMP_BITS:0] x_in_sum;
  logic [AMP_BITS:0] x_out_sum;

  always_ff @(posedge clk) begin
    if (first_at[5]) begin
      x_in_term <= x_in_pass;
      x_out_term <= x_out_pass;
      x_in_sum <= (AMP_BITS+1)'($signed(x_in_pass[AMP_BITS-1:0]))
                  + (AMP_BITS+1)'($signed(x_in_pass[2*AMP_BITS-1:AMP_BITS]));
      x_out_sum <= (AMP_BITS+1)'($signed(x_out_pass[AMP_BITS-1:0]))
                   + (AMP_BITS+1)'($signed(x_out_pass[2*AMP_BITS-1:AMP_BITS]));
    end
  end

  // terms x a, S6 to S8
  logic [2*PROD_BITS-1:0] term_in;
  logic [2*PROD_BITS-1:0] term_out;

  kivu_complex_multiply #(
    .CONJUGATE(1'b0)
  ) u_term_in (
    .clk(clk),
    .value(x_in_term),
    .value_sum(x_in_sum),
    .steer(atom_a_s6),
    .steer_sum(atom_a_sum_s6),
    .steer_next('0),
    .result(term_in)
  );

  kivu_complex_multiply #(
    .CONJUGATE(1'b0)
  ) u_term_out (
    .clk(clk),
    .value(x_out_term),
    .value_sum(x_out_sum),
    .steer(atom_b_s6),
    .steer_sum(atom_b_sum_s6),
    .steer_next('0),
    .result(term_out)
  );

  logic signed [PROD_BITS:0] term_difference [2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      term_difference[part] <= (PROD_BITS+1)'($signed(term_in[part*PROD_BITS +: PROD_BITS]))
                               - (PROD_BITS+1)'($signed(term_out[part*PROD_BITS +: PROD_BITS]));
    end
  end

  // residual, S8
  logic [2*RES_BITS-1:0] residual_s9;

  always_ff @(posedge clk) begin
    residual_s9 <= res_rdata;
  end

  // update, S9
  localparam int UPDATE_BITS = PROD_BITS + 2;
  localparam logic signed [UPDATE_BITS-1:0] UPDATE_MAX = (1 << (RES_BITS - 1)) - 1;
  localparam logic signed [UPDATE_BITS-1:0] UPDATE_MIN = -(1 << (RES_BITS - 1));

  logic signed [UPDATE_BITS-1:0] update_sum [2];
  logic [2*RES_BITS-1:0] update;
  logic [2*RES_BITS-1:0] gram_update;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      update_sum[part] = UPDATE_BITS'($signed(residual_s9[part*RES_BITS +: RES_BITS]))
                         + UPDATE_BITS'(term_difference[part]);
      if (update_sum[part] > UPDATE_MAX) begin
        update[part*RES_BITS +: RES_BITS] = RES_BITS'(UPDATE_MAX);
      end else if (update_sum[part] < UPDATE_MIN) begin
        update[part*RES_BITS +: RES_BITS] = RES_BITS'(UPDATE_MIN);
      end else begin
        update[part*RES_BITS +: RES_BITS] = update_sum[part][RES_BITS-1:0];
      end
      gram_update[part*RES_BITS +: RES_BITS] =
        RES_BITS'($signed(atom_b_at[9][part*STEER_BITS +: STEER_BITS]));
    end
  end

  logic [2*RES_BITS-1:0] update_s10;
  logic [2*RES_BITS-1:0] update_s11;

  always_ff @(posedge clk) begin
    update_s10 <= gram_at[9] ? gram_update : update;
    update_s11 <= update_s10;
    wr_data <= update_s11;
  end

  assign wr_valid = valid_at[12];
  assign wr_group = group_at[12];

  // product conj(a_A) u, S10 to S12
  logic [2*PROD_BITS-1:0] product;

  kivu_complex_multiply #(
    .CONJUGATE(1'b1)
  ) u_product (
    .clk(clk),
    .value(update_s10),
    .value_sum('0),
    .steer('0),
    .steer_sum('0),
    .steer_next(atom_a_at[9]),
    .result(product)
  );

  // moment weights, S11 and S12
  // A coarse pass needs no moments. Its weights are 1 for the m1 multiply and,
  // for class 2 (position mod 4) alone, 1 for the m2 multiply, so m2 takes the
  // plain products of class 2 and m1, once masked, those of class 1. The weights
  // are registered ahead, so the multiplies keep their own timing.
  logic [POS_BITS-1:0] weight_m1;
  logic [POS_BITS-1:0] weight_m2;

  always_ff @(posedge clk) begin
    weight_m1 <= coarse_at[11] ? POS_BITS'(1) : position_at[11];
    weight_m2 <= coarse_at[12] ? POS_BITS'(position_at[12][1:0] == 2'd2) : position_at[12];
  end

  // moment weighting, S12 and S13
  // The p^2 weighting is formed as p * (p * prod), so each stage has one multiply
  // by the 8-bit weight. Idle elements are zeroed here, before both multiplies.
  localparam int M1_TERM_BITS = PROD_BITS + POS_BITS;
  localparam int M2_TERM_BITS = PROD_BITS + 2 * POS_BITS;

  logic signed [PROD_BITS-1:0] product_s13 [2];
  logic signed [M1_TERM_BITS-1:0] m1_s13 [2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      if (valid_at[12]) begin
        product_s13[part] <= product[part*PROD_BITS +: PROD_BITS];
        m1_s13[part] <= M1_TERM_BITS'($signed(product[part*PROD_BITS +: PROD_BITS])
                                      * $signed({1'b0, weight_m1}));
      end else begin
        product_s13[part] <= '0;
        m1_s13[part] <= '0;
      end
    end
  end

  // pass tag, S8 and S15
  logic [TAG_BITS-1:0] tag_mid;
  logic [TAG_BITS-1:0] tag_sum;

  always_ff @(posedge clk) begin
    if (first_at[7]) begin
      tag_mid <= tag_pass;
    end
    if (first_at[14]) begin
      tag_sum <= tag_mid;
    end
  end

  // terms, S13
  logic signed [PROD_BITS-1:0] c_term [2];
  logic signed [M1_TERM_BITS-1:0] m1_term [2];
  logic signed [M2_TERM_BITS-1:0] m2_term [2];
  logic mask_m1;

  assign mask_m1 = coarse_at[13] && position_at[13][1:0] != 2'd1;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      c_term[part] <= product_s13[part];
      m1_term[part] <= mask_m1 ? '0 : m1_s13[part];
      m2_term[part] <= M2_TERM_BITS'(m1_s13[part] * $signed({1'b0, weight_m2}));
    end
  end

  // c takes class 0 of a coarse pass and the fourth accumulator class 3
  logic take_c;
  logic take_s3;

  always_ff @(posedge clk) begin
    take_c <= !coarse_at[13] || position_at[13][1:0] == 2'd0;
    take_s3 <= coarse_at[13] && position_at[13][1:0] == 2'd3;
  end

  // accumulation, S14
  // The accumulators drive the sum ports. They hold a pass's sums in S_last + 15,
  // because the next pass's first group reaches them one cycle later at the earliest.
  // After a coarse pass the c accumulator takes S3 in S_last + 15 and drives it in
  // S_last + 16, so the sequencer leaves one idle group between coarse passes.
  // A lane's S3 adds at most 32 products of under 2^22.6 each, so it fits 29
  // bits at any lane count from two up.
  localparam int S3_BITS = C_BITS - 3;

  logic send_fourth;
  logic keep_c;
  logic signed [C_BITS-1:0] c_in [2];
  logic signed [S3_BITS-1:0] s3_in [2];

  logic signed [C_BITS-1:0] c_acc [2];
  logic signed [S3_BITS-1:0] s3_acc [2];
  logic signed [M1_BITS-1:0] m1_acc [2];
  logic signed [M2_BITS-1:0] m2_acc [2];

  always_comb begin
    send_fourth = sums_valid && tag_sum[TAG_BITS-1:6] == KIND_COARSE;
    keep_c = !first_at[14] && !send_fourth;
    for (int part = 0; part < 2; part++) begin
      c_in[part] = send_fourth ? C_BITS'(s3_acc[part]) : (take_c ? C_BITS'(c_term[part]) : '0);
      s3_in[part] = take_s3 ? S3_BITS'(c_term[part]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      c_acc[part] <= (keep_c ? c_acc[part] : '0) + c_in[part];
      if (first_at[14]) begin
        s3_acc[part] <= s3_in[part];
        m1_acc[part] <= M1_BITS'(m1_term[part]);
        m2_acc[part] <= M2_BITS'(m2_term[part]);
      end else begin
        s3_acc[part] <= s3_acc[part] + s3_in[part];
        m1_acc[part] <= m1_acc[part] + M1_BITS'(m1_term[part]);
        m2_acc[part] <= m2_acc[part] + M2_BITS'(m2_term[part]);
      end
    end
  end

  assign sums_tag = tag_sum;
  assign sum_c = {c_acc[1], c_acc[0]};
  assign sum_m1 = {m1_acc[1], m1_acc[0]};
  assign sum_m2 = {m2_acc[1], m2_acc[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= last_at[14];
    end
  end

endmodule
