// Peak selector. Each coarse or zoom total gets its power over three stages,
// and the fourth keeps the best atom of the run, ties going to the lower index.
// Index 0 of a run starts a new best, so the selector needs no clear of its own.
// The last atom of a run gives the result: the coarse frequency and the stop
// test after index 63, the zoom frequency and its c after index 7.
module kivu_peak
  import kivu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [31:0] thresh,
  input  logic total_valid,
  input  logic [TAG_BITS-1:0] total_tag,
  input  logic [1:0][C_BITS-1:0] total_c,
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

  logic [2:0] total_kind;
  logic accepted;

  assign total_kind = total_tag[TAG_BITS-1:6];
  assign accepted = total_valid && (total_kind == KIND_COARSE || total_kind == KIND_ZOOM);

  // The stages carry the kind, the index and c, so the decision has all of
  // them at hand.
  logic [2:0] stage_valid;
  logic stage_zoom [3];
  logic [5:0] stage_index [3];
  logic [1:0][C_BITS-1:0] stage_c [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], accepted};
    end
  end

  always_ff @(posedge clk) begin
    stage_zoom[0] <= total_kind == KIND_ZOOM;
    stage_index[0] <= total_tag[5:0];
    stage_c[0] <= total_c;
    for (int s = 1; s < 3; s++) begin
      stage_zoom[s] <= stage_zoom[s - 1];
      stage_index[s] <= stage_index[s - 1];
      stage_c[s] <= stage_c[s - 1];
    end
  end

  // Power: rounding, partial squares, sum. Each rounded part is split into a
  // signed high half and an unsigned low half of 13 and 12 bits, and its square
  // is high^2 2^24 + high low 2^13 + low^2.
  logic signed [ROUNDED_BITS-1:0] rounded [2];
  logic [23:0] square_low [2];
  logic signed [24:0] square_cross [2];
  logic signed [25:0] square_high [2];
  logic [POWER_WIDTH-1:0] power;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      rounded[p] <= ROUNDED_BITS'($signed(total_c[p]) >>> 8)
                  + ROUNDED_BITS'(total_c[p][7] && (|total_c[p][6:0] || total_c[p][8]));
      square_low[p] <= rounded[p][11:0] * rounded[p][11:0];
      square_cross[p] <= $signed(rounded[p][24:12]) * $signed({1'b0, rounded[p][11:0]});
      square_high[p] <= $signed(rounded[p][24:12]) * $signed(rounded[p][24:12]);
    end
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
    replace = stage_index[2] == 6'd0 || power > best_power;
    zoom_best_index = replace ? stage_index[2][2:0] : best_index[2:0];
    new_below = 32'(power >> 16) < thresh;
    best_below = 32'(best_power >> 16) < thresh;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2] && replace) begin
      best_power <= power;
      best_index <= stage_index[2];
      best_c <= stage_c[2];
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
      if (stage_valid[2] && !stage_zoom[2] && stage_index[2] == 6'(COARSE_ATOMS - 1)) begin
        coarse_done <= 1'b1;
        coarse_best_w <= {replace ? stage_index[2] : best_index, 10'd0};
        coarse_stop <= replace ? new_below : best_below;
      end
      if (stage_valid[2] && stage_zoom[2] && stage_index[2] == 6'(ZOOM_ATOMS - 1)) begin
        zoom_done <= 1'b1;
        zoom_best_w <= coarse_best_w + FREQ_BITS'({zoom_best_index, 7'd0}) - FREQ_BITS'(448);
        zoom_best_c <= replace ? stage_c[2] : best_c;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(accepted && total_kind == KIND_ZOOM && (|(stage_valid & ~{stage_zoom[2], stage_zoom[1], stage_zoom[0]}))))
        else $error("zoom total before the coarse result");
    end
  end

endmodule
