// Peak selector. A coarse pass over atom a gives its class sums S0 to S3, and the
// selector forms the correlations of atoms a, a + 16, a + 32 and a + 48 from them,
// one a cycle, as S0 + (-j)^k S1 + (-1)^k S2 + j^k S3. Each coarse or zoom
// correlation gets its power over three stages, and the fourth keeps the best atom
// of the run: a greater power, or an equal one at a lower index. Index 0 of a run
// arrives first and starts a new best, so the selector needs no clear of its own.
// The last atom of a run gives the result: the coarse frequency and the stop test
// after index 63, the zoom frequency and its c after index 7.
module kivu_peak
  import kivu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [31:0] thresh,
  input  logic total_valid,
  input  logic [TAG_BITS-1:0] total_tag,
  input  logic [1:0][C_BITS-1:0] total_c,
  input  logic [1:0][C_BITS-1:0] total_s1,
  input  logic [1:0][C_BITS-1:0] total_s2,
  output logic coarse_done,
  output logic [FREQ_BITS-1:0] coarse_best_w,
  output logic coarse_stop,
  output logic zoom_done,
  output logic [FREQ_BITS-1:0] zoom_best_w,
  output logic [1:0][C_BITS-1:0] zoom_best_c
);

  // A full-scale c in both parts gives a power of 2^47, one bit over the
  // specification's power format, so the comparison keeps one more bit.
  localparam int POWER_WIDTH = POWER_BITS + 1;
  localparam int ROUNDED_BITS = C_BITS - 7;
  // Every part of a class sum or of a combined c is under 2^28.6, so the
  // combine runs on 30 bits. The totals' top bits are only sign copies and are
  // dropped, and the sum modulo 2^30 is the exact value.
  localparam int COMBINE_BITS = C_BITS - 2;

  logic [2:0] total_kind;
  logic coarse_total;
  logic zoom_total;

  assign total_kind = total_tag[TAG_BITS-1:6];
  assign coarse_total = total_valid && total_kind == KIND_COARSE;
  assign zoom_total = total_valid && total_kind == KIND_ZOOM;

  // class combine
  // S0 comes with the coarse total and is held. S3 follows on total_c a cycle
  // later, and the Newton unit holds S1, S2 and S3 until the next pass's sums.
  logic combining;
  logic [1:0] combine_k;
  logic [3:0] combine_pass;
  logic signed [COMBINE_BITS-1:0] class0 [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      combining <= 1'b0;
      combine_k <= '0;
    end else if (coarse_total) begin
      combining <= 1'b1;
      combine_k <= '0;
    end else if (combining) begin
      combine_k <= combine_k + 2'd1;
      if (combine_k == 2'(COARSE_CLASSES - 1)) begin
        combining <= 1'b0;
      end
    end
  end

  logic class_clk;

  kivu_clock_gate u_gate_class (
    .clk(clk),
    .enable(rst || coarse_total),
    .test_enable(test_enable),
    .gated_clk(class_clk)
  );

  always_ff @(posedge class_clk) begin
    class0[0] <= COMBINE_BITS'(total_c[0]);
    class0[1] <= COMBINE_BITS'(total_c[1]);
    combine_pass <= total_tag[3:0];
  end

  // Atom a + 16 k: S2 adds for even k, S1 and S3 swap parts for odd k, and the
  // signs follow (-j)^k and j^k.
  logic signed [COMBINE_BITS-1:0] s0 [2];
  logic signed [COMBINE_BITS-1:0] s1 [2];
  logic signed [COMBINE_BITS-1:0] s2 [2];
  logic signed [COMBINE_BITS-1:0] s3 [2];
  logic signed [COMBINE_BITS-1:0] s1_turned [2];
  logic signed [COMBINE_BITS-1:0] s3_turned [2];
  logic signed [COMBINE_BITS-1:0] combined [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      s0[p] = class0[p];
      s1[p] = COMBINE_BITS'($signed(total_s1[p]));
      s2[p] = COMBINE_BITS'($signed(total_s2[p]));
      s3[p] = COMBINE_BITS'($signed(total_c[p]));
    end
    s1_turned[0] = combine_k[0] ? s1[1] : s1[0];
    s1_turned[1] = combine_k[0] ? s1[0] : s1[1];
    s3_turned[0] = combine_k[0] ? s3[1] : s3[0];
    s3_turned[1] = combine_k[0] ? s3[0] : s3[1];
    combined[0] = s0[0]
                + (combine_k[0] ? -s2[0] : s2[0])
                + (combine_k[1] ? -s1_turned[0] : s1_turned[0])
                + ((combine_k[1] ^ combine_k[0]) ? -s3_turned[0] : s3_turned[0]);
    combined[1] = s0[1]
                + (combine_k[0] ? -s2[1] : s2[1])
                + ((combine_k[1] ^ combine_k[0]) ? -s1_turned[1] : s1_turned[1])
                + (combine_k[1] ? -s3_turned[1] : s3_turned[1]);
  end

  // The stages carry the kind and the index, so the decision has both at hand.
  // Stage 0 holds the correlation: a combined coarse atom, or a zoom total as it
  // came. Only a zoom atom's c is kept, and the Newton unit holds a zoom total
  // on total_c until the next pass's sums, at least 21 cycles, so the decision
  // takes it from there instead of carrying it down the stages.
  // Power pipeline, one gate a stage. Stage k loads only in the cycle after
  // stage k - 1 took a valid atom, and its data is only read under the valid
  // flags, which stay on the unit's clock with the atom index.
  logic [3:0] stage_valid;
  logic stage_zoom [4];
  logic [5:0] stage_index [4];
  logic [1:0][C_BITS-1:0] stage_c;
  logic [3:0] stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], combining || zoom_total};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_stage
    logic load;

    if (k == 0) begin : g_first
      assign load = combining || zoom_total;
    end else begin : g_later
      assign load = stage_valid[k - 1];
    end

    kivu_clock_gate u_gate (
      .clk(clk),
      .enable(rst || load),
      .test_enable(test_enable),
      .gated_clk(stage_clk[k])
    );
  end

  always_ff @(posedge clk) begin
    stage_zoom[0] <= !combining;
    if (combining) begin
      stage_index[0] <= {combine_k, combine_pass};
    end else begin
      stage_index[0] <= total_tag[5:0];
    end
    for (int s = 1; s < 4; s++) begin
      stage_zoom[s] <= stage_zoom[s - 1];
      stage_index[s] <= stage_index[s - 1];
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    if (combining) begin
      stage_c[0] <= C_BITS'(combined[0]);
      stage_c[1] <= C_BITS'(combined[1]);
    end else begin
      stage_c <= total_c;
    end
  end

  logic signed [ROUNDED_BITS-1:0] rounded [2];
  logic [23:0] square_low [2];
  logic signed [24:0] square_cross [2];
  logic signed [25:0] square_high [2];
  logic [POWER_WIDTH-1:0] power;

  always_ff @(posedge stage_clk[1]) begin
    for (int p = 0; p < 2; p++) begin
      rounded[p] <= ROUNDED_BITS'($signed(stage_c[p]) >>> 8)
                  + ROUNDED_BITS'(stage_c[p][7] && (|stage_c[p][6:0] || stage_c[p][8]));
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int p = 0; p < 2; p++) begin
      square_low[p] <= rounded[p][11:0] * rounded[p][11:0];
      square_cross[p] <= $signed(rounded[p][24:12]) * $signed({1'b0, rounded[p][11:0]});
      square_high[p] <= $signed(rounded[p][24:12]) * $signed(rounded[p][24:12]);
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    power <= POWER_WIDTH'((49'(square_high[0]) <<< 24) + (49'(square_cross[0]) <<< 13) + 49'(square_low[0])
                        + (49'(square_high[1]) <<< 24) + (49'(square_cross[1]) <<< 13) + 49'(square_low[1]));
  end

  // best of the run
  logic [POWER_WIDTH-1:0] best_power;
  logic [5:0] best_index;
  logic [1:0][C_BITS-1:0] best_c;
  logic replace;
  logic [2:0] zoom_best_index;
  logic new_below;
  logic best_below;

  always_comb begin
    replace = stage_index[3] == 6'd0 || power > best_power
              || (power == best_power && stage_index[3] < best_index);
    zoom_best_index = replace ? stage_index[3][2:0] : best_index[2:0];
    new_below = 32'(power >> 16) < thresh;
    best_below = 32'(best_power >> 16) < thresh;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3] && replace) begin
      best_power <= power;
      best_index <= stage_index[3];
      best_c <= total_c;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_done <= 1'b0;
      zoom_done <= 1'b0;
      coarse_best_w <= '0;
      coarse_stop <= 1'b0;
      zoom_best_w <= '0;
      zoom_best_c <= '0;
    end else begin
      coarse_done <= 1'b0;
      zoom_done <= 1'b0;
      if (stage_valid[3] && !stage_zoom[3] && stage_index[3] == 6'(COARSE_ATOMS - 1)) begin
        coarse_done <= 1'b1;
        coarse_best_w <= {replace ? stage_index[3] : best_index, 10'd0};
        coarse_stop <= replace ? new_below : best_below;
      end
      if (stage_valid[3] && stage_zoom[3] && stage_index[3] == 6'(ZOOM_ATOMS - 1)) begin
        zoom_done <= 1'b1;
        zoom_best_w <= coarse_best_w + FREQ_BITS'({zoom_best_index, 7'd0}) - FREQ_BITS'(448);
        zoom_best_c <= replace ? total_c : best_c;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(zoom_total && (combining || (|(stage_valid & ~{stage_zoom[3], stage_zoom[2], stage_zoom[1], stage_zoom[0]})))))
        else $error("zoom total before the coarse result");
      assert (!(coarse_total && combining))
        else $error("coarse total while combining the last pass");
      assert (!(total_valid && (|stage_valid[2:0])))
        else $error("total while the last zoom total is still needed");
    end
  end

endmodule
