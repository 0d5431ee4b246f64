// Gram solver of the refit. It keeps the Gram and correlate totals as they arrive,
// and on start it runs the LDL^H factorisation, the forward substitution, the
// scaling by the reciprocal diagonal and the back substitution in order. Every
// real product goes through one pipelined multiplier, is rounded by 14 bits on
// the way out, and is then subtracted from the accumulator or written to a
// temporary, a factor entry or the vector.
module kivu_gram_solver
  import kivu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic gram_write,
  input  logic [1:0] gram_row,
  input  logic [1:0] gram_column,
  input  logic [1:0][C_BITS-1:0] gram_value,
  input  logic correlate_write,
  input  logic [1:0] correlate_index,
  input  logic [1:0][C_BITS-1:0] correlate_value,
  input  logic start,
  input  logic [2:0] count,
  output logic done,
  output logic [MAX_TARGETS-1:0][1:0][AMP_BITS-1:0] delta
);

  localparam int LOW_BITS = 20;
  localparam int DIAG_BITS = 24;
  localparam int VEC_BITS = 32;
  localparam int TEMP_BITS = 28;
  localparam int ACC_BITS = 44;
  localparam int A_BITS = 32;
  localparam int B_BITS = 25;
  localparam int PRODUCT_BITS = A_BITS + B_BITS;
  localparam int PAIR_BITS = PRODUCT_BITS + 1;
  localparam int TERM_BITS = PAIR_BITS - 13;

  typedef enum logic [4:0] {
    IDLE,
    DIAG_LOAD,
    DIAG_SQUARE,
    DIAG_SCALE,
    DIAG_END,
    RECIPROCAL,
    OFF_LOAD,
    OFF_PRODUCT,
    OFF_SCALE,
    OFF_INVERSE,
    FORWARD_LOAD,
    FORWARD_PRODUCT,
    FORWARD_END,
    SCALE,
    BACK_LOAD,
    BACK_PRODUCT,
    BACK_END,
    FINISH,
    DRAIN
  } state_t;

  typedef enum logic [2:0] {
    TO_ACC_RE,
    TO_ACC_IM,
    TO_TEMP_RE,
    TO_TEMP_IM,
    TO_LOW_RE,
    TO_LOW_IM,
    TO_VEC_RE,
    TO_VEC_IM
  } target_t;

  function automatic logic signed [48:0] saturate(input logic signed [48:0] value, input int bits);
    logic signed [48:0] high;
    logic signed [48:0] low;
    high = (49'sd1 <<< (bits - 1)) - 49'sd1;
    low = -(49'sd1 <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic logic signed [25:0] round7(input logic signed [C_BITS-1:0] value);
    return 26'(value >>> 7) + 26'(value[6] && (|value[5:0] || value[7]));
  endfunction

  // The upper triangle of G and the lower triangle of L are packed into ten and six slots.
  function automatic logic [3:0] gram_slot(input logic [1:0] row, input logic [1:0] column);
    return 4'((int'(column) * (int'(column) + 1)) / 2 + int'(row));
  endfunction

  function automatic logic [2:0] low_slot(input logic [1:0] row, input logic [1:0] column);
    return 3'((int'(row) * (int'(row) - 1)) / 2 + int'(column));
  endfunction

  // Matrix store. G arrives rounded by 7 bits with its imaginary part negated.
  // The factorisation then reuses every slot after its last read of G, so
  // L[i][j] replaces G[j][i], D[j] replaces the real part of G[j][j] and 1/D[j]
  // its imaginary part, which the solve never reads.
  localparam int GRAM_SLOTS = MAX_TARGETS * (MAX_TARGETS + 1) / 2;
  localparam int LOW_SLOTS = MAX_TARGETS * (MAX_TARGETS - 1) / 2;

  logic signed [25:0] matrix_re [GRAM_SLOTS];
  logic signed [25:0] matrix_im [GRAM_SLOTS];

  // views of the factors
  logic signed [LOW_BITS-1:0] low_re [LOW_SLOTS];
  logic signed [LOW_BITS-1:0] low_im [LOW_SLOTS];
  logic signed [DIAG_BITS-1:0] diag [MAX_TARGETS];
  logic [DIAG_BITS-1:0] inverse [MAX_TARGETS];

  always_comb begin
    for (int i = 1; i < MAX_TARGETS; i++) begin
      for (int j = 0; j < i; j++) begin
        low_re[low_slot(2'(i), 2'(j))] = LOW_BITS'(matrix_re[gram_slot(2'(j), 2'(i))]);
        low_im[low_slot(2'(i), 2'(j))] = LOW_BITS'(matrix_im[gram_slot(2'(j), 2'(i))]);
      end
    end
    for (int j = 0; j < MAX_TARGETS; j++) begin
      diag[j] = DIAG_BITS'(matrix_re[gram_slot(2'(j), 2'(j))]);
      inverse[j] = DIAG_BITS'(matrix_im[gram_slot(2'(j), 2'(j))]);
    end
  end

  // The vector starts as b, and z, y and v each replace it entry by entry.
  logic signed [VEC_BITS-1:0] vec_re [MAX_TARGETS];
  logic signed [VEC_BITS-1:0] vec_im [MAX_TARGETS];
  logic signed [ACC_BITS-1:0] acc_re;
  logic signed [ACC_BITS-1:0] acc_im;
  logic signed [TEMP_BITS-1:0] temp_re;
  logic signed [TEMP_BITS-1:0] temp_im;

  // sequence
  state_t state;
  state_t after_drain;

  // The store, the multiplier and the counters see the clock only while a total
  // arrives or a solve runs. The state and the multiplier's valid flags stay on
  // the unit's clock.
  logic solver_clk;

  kivu_clock_gate u_gate (
    .clk(clk),
    .enable(rst || gram_write || correlate_write || start || state != IDLE),
    .test_enable(test_enable),
    .gated_clk(solver_clk)
  );
  logic [2:0] components;
  logic [2:0] row;
  logic [2:0] column;
  logic [2:0] inner;
  logic [1:0] part;

  // multiplier pipeline
  logic issue;
  logic signed [A_BITS-1:0] issue_a;
  logic signed [B_BITS-1:0] issue_b;
  logic issue_first;
  logic issue_last;
  logic issue_negate;
  target_t issue_target;

  logic [3:0] stage_valid;
  logic [3:1] stage_first;
  logic [4:1] stage_last;
  logic [3:1] stage_negate;
  target_t stage_target [4:1];
  logic [1:0] stage_row [4:1];
  logic [1:0] stage_column [4:1];

  logic signed [A_BITS-1:0] operand_a;
  logic signed [B_BITS-1:0] operand_b;
  logic signed [41:0] slice_low;
  logic signed [40:0] slice_middle;
  logic signed [39:0] slice_high;
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [PAIR_BITS-1:0] pair;

  logic [1:0] row_index;
  logic [1:0] column_index;
  logic [1:0] inner_index;

  assign row_index = row[1:0];
  assign column_index = column[1:0];
  assign inner_index = inner[1:0];

  logic signed [A_BITS-1:0] acc_re_limited;
  logic signed [A_BITS-1:0] acc_im_limited;

  assign acc_re_limited = A_BITS'(saturate(49'(acc_re), DIAG_BITS));
  assign acc_im_limited = A_BITS'(saturate(49'(acc_im), DIAG_BITS));

  always_comb begin
    issue = 1'b0;
    issue_a = '0;
    issue_b = '0;
    issue_first = 1'b1;
    issue_last = 1'b1;
    issue_negate = 1'b0;
    issue_target = TO_ACC_RE;
    case (state)
      DIAG_SQUARE: begin
        issue = 1'b1;
        issue_first = part == 2'd0;
        issue_last = part == 2'd1;
        issue_target = TO_TEMP_RE;
        if (part == 2'd0) begin
          issue_a = A_BITS'(low_re[low_slot(column_index, inner_index)]);
          issue_b = B_BITS'(low_re[low_slot(column_index, inner_index)]);
        end else begin
          issue_a = A_BITS'(low_im[low_slot(column_index, inner_index)]);
          issue_b = B_BITS'(low_im[low_slot(column_index, inner_index)]);
        end
      end
      DIAG_SCALE: begin
        issue = 1'b1;
        issue_a = A_BITS'(temp_re);
        issue_b = B_BITS'(diag[inner_index]);
        issue_target = TO_ACC_RE;
      end
      OFF_PRODUCT: begin
        // L[row][inner] times conj(L[column][inner])
        issue = 1'b1;
        issue_first = !part[0];
        issue_last = part[0];
        issue_target = part[1] ? TO_TEMP_IM : TO_TEMP_RE;
        issue_negate = part == 2'd3;
        case (part)
          2'd0: begin
            issue_a = A_BITS'(low_re[low_slot(row_index, inner_index)]);
            issue_b = B_BITS'(low_re[low_slot(column_index, inner_index)]);
          end
          2'd1: begin
            issue_a = A_BITS'(low_im[low_slot(row_index, inner_index)]);
            issue_b = B_BITS'(low_im[low_slot(column_index, inner_index)]);
          end
          2'd2: begin
            issue_a = A_BITS'(low_im[low_slot(row_index, inner_index)]);
            issue_b = B_BITS'(low_re[low_slot(column_index, inner_index)]);
          end
          default: begin
            issue_a = A_BITS'(low_re[low_slot(row_index, inner_index)]);
            issue_b = B_BITS'(low_im[low_slot(column_index, inner_index)]);
          end
        endcase
      end
      OFF_SCALE: begin
        issue = 1'b1;
        issue_a = A_BITS'(part[0] ? temp_im : temp_re);
        issue_b = B_BITS'(diag[inner_index]);
        issue_target = part[0] ? TO_ACC_IM : TO_ACC_RE;
      end
      OFF_INVERSE: begin
        issue = 1'b1;
        issue_a = part[0] ? acc_im_limited : acc_re_limited;
        issue_b = B_BITS'(inverse[column_index]);
        issue_target = part[0] ? TO_LOW_IM : TO_LOW_RE;
      end
      FORWARD_PRODUCT, BACK_PRODUCT: begin
        // L[row][inner] z[inner] forward, conj(L[inner][row]) v[inner] back
        issue = 1'b1;
        issue_first = !part[0];
        issue_last = part[0];
        issue_target = part[1] ? TO_ACC_IM : TO_ACC_RE;
        issue_negate = state == FORWARD_PRODUCT ? part == 2'd1 : part == 2'd3;
        issue_a = part == 2'd0 || part == 2'd3 ? vec_re[inner_index] : vec_im[inner_index];
        if (state == FORWARD_PRODUCT) begin
          issue_b = B_BITS'(part == 2'd0 || part == 2'd2 ? low_re[low_slot(row_index, inner_index)] : low_im[low_slot(row_index, inner_index)]);
        end else begin
          issue_b = B_BITS'(part == 2'd0 || part == 2'd2 ? low_re[low_slot(inner_index, row_index)] : low_im[low_slot(inner_index, row_index)]);
        end
      end
      SCALE: begin
        issue = 1'b1;
        issue_a = part[0] ? vec_im[row_index] : vec_re[row_index];
        issue_b = B_BITS'(inverse[row_index]);
        issue_target = part[0] ? TO_VEC_IM : TO_VEC_RE;
      end
      default: begin
      end
    endcase
  end

  // The first stage registers the operands, the second forms three partial
  // products over slices of B, the third adds them and the fourth adds the pair.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue};
    end
  end

  always_ff @(posedge solver_clk) begin
    operand_a <= issue_a;
    operand_b <= issue_b;
    stage_first[1] <= issue_first;
    stage_last[1] <= issue_last;
    stage_negate[1] <= issue_negate;
    stage_target[1] <= issue_target;
    stage_row[1] <= row_index;
    stage_column[1] <= column_index;

    slice_low <= operand_a * $signed({1'b0, operand_b[8:0]});
    slice_middle <= operand_a * $signed({1'b0, operand_b[16:9]});
    slice_high <= operand_a * $signed(operand_b[24:17]);
    stage_first[2] <= stage_first[1];
    stage_last[2] <= stage_last[1];
    stage_negate[2] <= stage_negate[1];
    stage_target[2] <= stage_target[1];
    stage_row[2] <= stage_row[1];
    stage_column[2] <= stage_column[1];

    product <= (PRODUCT_BITS'(slice_high) <<< 17)
             + (PRODUCT_BITS'(slice_middle) <<< 9)
             + PRODUCT_BITS'(slice_low);
    stage_first[3] <= stage_first[2];
    stage_last[3] <= stage_last[2];
    stage_negate[3] <= stage_negate[2];
    stage_target[3] <= stage_target[2];
    stage_row[3] <= stage_row[2];
    stage_column[3] <= stage_column[2];

    // The two products of a pair leave the multiplier in consecutive cycles,
    // so pair needs no hold between them.
    pair <= (stage_first[3] ? PAIR_BITS'(0) : pair)
          + (stage_negate[3] ? -PAIR_BITS'(product) : PAIR_BITS'(product));
    stage_last[4] <= stage_last[3];
    stage_target[4] <= stage_target[3];
    stage_row[4] <= stage_row[3];
    stage_column[4] <= stage_column[3];
  end

  // rounded result of a finished pair
  logic deliver;
  logic signed [TERM_BITS-1:0] term;
  logic signed [LOW_BITS-1:0] term_low;
  logic signed [VEC_BITS-1:0] term_vec;

  always_comb begin
    deliver = stage_valid[3] && stage_last[4];
    term = TERM_BITS'(pair >>> 14) + TERM_BITS'(pair[13] && (|pair[12:0] || pair[14]));
    term_low = LOW_BITS'(saturate(49'(term), LOW_BITS));
    term_vec = VEC_BITS'(saturate(49'(term), VEC_BITS));
  end

  // reciprocal of the newest diagonal entry
  logic reciprocal_start;
  logic reciprocal_done;
  logic [DIAG_BITS-1:0] reciprocal_result;
  logic signed [DIAG_BITS-1:0] diag_new;

  assign diag_new = DIAG_BITS'(acc_re_limited);
  assign reciprocal_start = state == DIAG_END;

  kivu_reciprocal reciprocal (
    .clk(solver_clk),
    .rst(rst),
    .start(reciprocal_start),
    .divisor(diag_new),
    .done(reciprocal_done),
    .result(reciprocal_result)
  );

  // sequence
  logic last_part;

  always_comb begin
    case (state)
      DIAG_SQUARE, OFF_SCALE, OFF_INVERSE, SCALE: last_part = part[0];
      OFF_PRODUCT, FORWARD_PRODUCT, BACK_PRODUCT: last_part = part == 2'd3;
      default: last_part = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIAG_LOAD;
          end
        end
        DIAG_LOAD: begin
          state <= column == 3'd0 ? DIAG_END : DIAG_SQUARE;
        end
        DIAG_SQUARE: begin
          if (last_part) begin
            state <= DRAIN;
            after_drain <= DIAG_SCALE;
          end
        end
        DIAG_SCALE: begin
          if (inner + 3'd1 < column) begin
            state <= DIAG_SQUARE;
          end else begin
            state <= DRAIN;
            after_drain <= DIAG_END;
          end
        end
        DIAG_END: begin
          state <= RECIPROCAL;
        end
        RECIPROCAL: begin
          if (reciprocal_done) begin
            state <= column + 3'd1 < components ? OFF_LOAD : FORWARD_LOAD;
          end
        end
        OFF_LOAD: begin
          state <= column == 3'd0 ? OFF_INVERSE : OFF_PRODUCT;
        end
        OFF_PRODUCT: begin
          if (last_part) begin
            state <= DRAIN;
            after_drain <= OFF_SCALE;
          end
        end
        OFF_SCALE: begin
          if (last_part) begin
            if (inner + 3'd1 < column) begin
              state <= OFF_PRODUCT;
            end else begin
              state <= DRAIN;
              after_drain <= OFF_INVERSE;
            end
          end
        end
        OFF_INVERSE: begin
          if (last_part) begin
            if (row + 3'd1 < components) begin
              state <= OFF_LOAD;
            end else begin
              state <= DRAIN;
              after_drain <= DIAG_LOAD;
            end
          end
        end
        FORWARD_LOAD: begin
          state <= row == 3'd0 ? FORWARD_END : FORWARD_PRODUCT;
        end
        FORWARD_PRODUCT: begin
          if (last_part && inner + 3'd1 == row) begin
            state <= DRAIN;
            after_drain <= FORWARD_END;
          end
        end
        FORWARD_END: begin
          state <= row + 3'd1 < components ? FORWARD_LOAD : SCALE;
        end
        SCALE: begin
          if (last_part && row + 3'd1 == components) begin
            state <= DRAIN;
            after_drain <= BACK_LOAD;
          end
        end
        BACK_LOAD: begin
          state <= row + 3'd1 == components ? BACK_END : BACK_PRODUCT;
        end
        BACK_PRODUCT: begin
          if (last_part && inner + 3'd1 == components) begin
            state <= DRAIN;
            after_drain <= BACK_END;
          end
        end
        BACK_END: begin
          state <= row == 3'd0 ? FINISH : BACK_LOAD;
        end
        FINISH: begin
          state <= IDLE;
        end
        DRAIN: begin
          // The last product is written at the end of its fourth stage, so the
          // next step may start as soon as the first three stages are empty.
          if (stage_valid[2:0] == 3'b000) begin
            state <= after_drain;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // loop counters
  always_ff @(posedge solver_clk) begin
    part <= issue && !last_part ? part + 2'd1 : 2'd0;
    case (state)
      IDLE: begin
        if (start) begin
          components <= count;
          column <= '0;
        end
      end
      DIAG_LOAD: begin
        inner <= '0;
      end
      DIAG_SCALE: begin
        inner <= inner + 3'd1;
      end
      RECIPROCAL: begin
        if (reciprocal_done) begin
          row <= column + 3'd1;
          if (column + 3'd1 == components) begin
            row <= '0;
          end
        end
      end
      OFF_LOAD: begin
        inner <= '0;
      end
      OFF_SCALE: begin
        if (last_part) begin
          inner <= inner + 3'd1;
        end
      end
      OFF_INVERSE: begin
        if (last_part) begin
          if (row + 3'd1 < components) begin
            row <= row + 3'd1;
          end else begin
            column <= column + 3'd1;
          end
        end
      end
      FORWARD_LOAD: begin
        inner <= '0;
      end
      FORWARD_PRODUCT: begin
        if (last_part) begin
          inner <= inner + 3'd1;
        end
      end
      FORWARD_END: begin
        row <= row + 3'd1 < components ? row + 3'd1 : '0;
      end
      SCALE: begin
        if (last_part) begin
          row <= row + 3'd1 < components ? row + 3'd1 : components - 3'd1;
        end
      end
      BACK_LOAD: begin
        inner <= row + 3'd1;
      end
      BACK_PRODUCT: begin
        if (last_part) begin
          inner <= inner + 3'd1;
        end
      end
      BACK_END: begin
        row <= row - 3'd1;
      end
      default: begin
      end
    endcase
  end

  // accumulator, temporaries, factors and vector
  always_ff @(posedge solver_clk) begin
    case (state)
      DIAG_LOAD: begin
        acc_re <= ACC_BITS'(matrix_re[gram_slot(column_index, column_index)]);
      end
      OFF_LOAD: begin
        acc_re <= ACC_BITS'(matrix_re[gram_slot(column_index, row_index)]);
        acc_im <= ACC_BITS'(matrix_im[gram_slot(column_index, row_index)]);
      end
      FORWARD_LOAD: begin
        acc_re <= ACC_BITS'(vec_re[row_index]);
        acc_im <= ACC_BITS'(vec_im[row_index]);
      end
      BACK_LOAD: begin
        acc_re <= ACC_BITS'(vec_re[row_index]);
        acc_im <= ACC_BITS'(vec_im[row_index]);
      end
      default: begin
      end
    endcase
    if (gram_write && gram_row <= gram_column) begin
      matrix_re[gram_slot(gram_row, gram_column)] <= round7(gram_value[0]);
      matrix_im[gram_slot(gram_row, gram_column)] <= -round7(gram_value[1]);
    end
    if (correlate_write) begin
      vec_re[correlate_index] <= correlate_value[0];
      vec_im[correlate_index] <= correlate_value[1];
    end
    if (state == DIAG_END) begin
      matrix_re[gram_slot(column_index, column_index)] <= 26'(diag_new);
    end
    if (state == RECIPROCAL && reciprocal_done) begin
      matrix_im[gram_slot(column_index, column_index)] <= 26'(reciprocal_result);
    end
    if (state == FORWARD_END || state == BACK_END) begin
      vec_re[row_index] <= VEC_BITS'(saturate(49'(acc_re), VEC_BITS));
      vec_im[row_index] <= VEC_BITS'(saturate(49'(acc_im), VEC_BITS));
    end
    if (deliver) begin
      case (stage_target[4])
        TO_ACC_RE: acc_re <= acc_re - ACC_BITS'(term);
        TO_ACC_IM: acc_im <= acc_im - ACC_BITS'(term);
        TO_TEMP_RE: temp_re <= TEMP_BITS'(term);
        TO_TEMP_IM: temp_im <= TEMP_BITS'(term);
        TO_LOW_RE: matrix_re[gram_slot(stage_column[4], stage_row[4])] <= 26'(term_low);
        TO_LOW_IM: matrix_im[gram_slot(stage_column[4], stage_row[4])] <= 26'(term_low);
        TO_VEC_RE: vec_re[stage_row[4]] <= term_vec;
        default: vec_im[stage_row[4]] <= term_vec;
      endcase
    end
  end

  // corrections, valid while done is high
  assign done = state == FINISH;

  always_comb begin
    for (int n = 0; n < MAX_TARGETS; n++) begin
      delta[n][0] = AMP_BITS'(saturate(49'(round7(vec_re[n])), AMP_BITS));
      delta[n][1] = AMP_BITS'(saturate(49'(round7(vec_im[n])), AMP_BITS));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && state != IDLE)) else $error("solve started while busy");
      assert (!(start && (count == 3'd0 || count > 3'(MAX_TARGETS)))) else $error("solve count %0d", count);
      assert (!(deliver && (stage_target[4] == TO_ACC_RE || stage_target[4] == TO_ACC_IM)
                && (state == DIAG_LOAD || state == OFF_LOAD || state == FORWARD_LOAD || state == BACK_LOAD)))
        else $error("accumulator loaded while a product arrives");
    end
  end

endmodule
