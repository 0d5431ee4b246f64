// Pass schedule of the solver
//
// The sequencer loads a detection into the residual store and then runs matching
// pursuit on it: for each new component a coarse and a zoom search, three Newton
// rounds over all components, and a refit (Gram, correlate, solve, rebuild). It
// streams the element groups of every pass to the lanes and the store, waits for the
// Newton unit where a pass needs its result, and finally pushes the result words.
// A 4-bit mask tracks which components the stored residual still owes a subtraction.
module kivu_sequencer
  import kivu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,

  // core registers
  input  logic [1:0] copy_id,
  input  logic [2:0] target_limit,
  input  logic [31:0] thresh,
  output logic busy,
  output logic [31:0] det_count,
  output logic [15:0] newton_max,
  input  logic newton_max_clear,
  output logic [31:0] det_cycles,

  // detection buffer
  input  logic det_ready,
  output logic load_req,
  output logic [4:0] load_beat,
  input  logic load_grant,
  input  logic load_data_valid,
  output logic load_done,

  // residual store
  output logic [4:0] store_load_beat,
  output logic issue_valid,
  output logic [7:0] issue_base,
  output logic issue_coarse,
  output logic issue_half,
  output logic issue_write,
  input  logic store_write_pending,

  // lanes
  output logic [LANES-1:0] elem_valid,
  output logic elem_first,
  output logic elem_last,
  output logic [6:0] elem_group,
  output logic [FREQ_BITS-1:0] elem_w,
  output logic [FREQ_BITS-1:0] pass_w_b,
  output logic [2*AMP_BITS-1:0] pass_x_in,
  output logic [2*AMP_BITS-1:0] pass_x_out,
  output logic pass_gram,
  output logic [TAG_BITS-1:0] pass_tag,

  // peak selector
  output logic [31:0] peak_thresh,
  input  logic coarse_done,
  input  logic [FREQ_BITS-1:0] coarse_best_w,
  input  logic coarse_stop,
  input  logic zoom_done,
  input  logic [FREQ_BITS-1:0] zoom_best_w,

  // Newton unit and component table
  output logic table_clear,
  output logic [1:0] insert_index,
  input  logic angle_done,
  output logic solve_start,
  output logic [2:0] solve_count,
  input  logic solve_done,
  input  logic [MAX_TARGETS-1:0][FREQ_BITS-1:0] comp_w,
  input  logic [MAX_TARGETS-1:0][2*AMP_BITS-1:0] comp_x,
  input  logic [MAX_TARGETS-1:0][2*AMP_BITS-1:0] comp_delta,

  // result chain
  input  logic res_room,
  output logic res_push,
  output logic [63:0] res_word,
  output logic [3:0] res_tag
);

  localparam int GROUPS = (ELEMENTS + LANES - 1) / LANES;
  localparam int COARSE_GROUPS = (COARSE_ELEMENTS + LANES - 1) / LANES;

  // The Newton unit shows a new component in its table this many cycles after
  // zoom_done.
  localparam int INSERT_CYCLES = 2;

  // After the last group of a correlate pass, its sums reach the Newton unit's
  // correlation registers after the lane and tree stages.
  localparam int SOLVE_WAIT_CYCLES = LANE_SUM_STAGE + TREE_STAGES;

  // After the last group of a writing pass, the next pass's first read must come
  // after the last write.
  localparam int WRITE_WAIT_CYCLES = RES_WRITE_STAGE - LANE_READ_STAGE - 1;

  // Keep the lanes and the Newton unit clocked until the last group has left them.
  localparam int DRAIN_CYCLES = LANE_SUM_STAGE + TREE_STAGES + STEP_STAGES + 2;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    COARSE,
    COARSE_GAP,
    COARSE_WAIT,
    ZOOM,
    ZOOM_WAIT,
    INSERT,
    NEWTON,
    NEWTON_WAIT,
    REFIT,
    SOLVE_WAIT,
    REBUILD,
    WRITE_WAIT,
    ROOM,
    RESULT
  } state_t;

  typedef enum logic [2:0] {
    START_COARSE,
    START_ZOOM,
    START_NEWTON,
    START_GRAM,
    START_CORRELATE,
    START_REBUILD
  } start_t;

  state_t state;
  state_t state_next;

  // detection settings
  logic [1:0] copy_q;
  logic [2:0] limit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_q <= '0;
      limit_q <= 3'd1;
      peak_thresh <= '0;
    end else if (state == IDLE && det_ready) begin
      copy_q <= copy_id;
      limit_q <= target_limit;
      peak_thresh <= thresh;
    end
  end

  // schedule counters
  logic [5:0] pass_index;
  logic [2:0] comp_count;
  logic [MAX_TARGETS-1:0] unsubtracted;
  logic [1:0] first_index;
  logic has_first;
  logic [3:0] newton_left;
  logic [1:0] newton_step;
  logic [1:0] gram_i;
  logic [1:0] gram_j;
  logic correlating;
  logic [1:0] rebuild_count;
  logic [4:0] wait_count;
  logic solve_started;
  logic [2:0] result_index;

  // component order of the Newton rounds: the older pending component, the new
  // one, then the rest in index order
  logic [1:0] new_index;
  logic [1:0] newton_j;
  logic [1:0] newton_rest;

  assign new_index = 2'(comp_count - 3'd1);
  assign newton_rest = 2'(newton_step - 2'd2);

  always_comb begin
    if (!has_first || newton_step == 2'd1) begin
      newton_j = new_index;
    end else if (newton_step == 2'd0) begin
      newton_j = first_index;
    end else if (newton_rest >= first_index) begin
      newton_j = newton_rest + 2'd1;
    end else begin
      newton_j = newton_rest;
    end
  end

  logic [1:0] newton_step_next;

  always_comb begin
    if (3'(newton_step) + 3'd1 == comp_count) begin
      newton_step_next = '0;
    end else begin
      newton_step_next = newton_step + 2'd1;
    end
  end

  // pending component, the single bit of the mask outside a Newton set
  logic pending_valid;
  logic [1:0] pending_index;

  assign pending_valid = |unsubtracted;
  assign pending_index = {unsubtracted[3] | unsubtracted[2], unsubtracted[3] | unsubtracted[1]};

  // rebuild list: every component but the pending one, two per pass
  logic [2:0] rebuild_passes;
  logic [1:0] rebuild_first_slot;
  logic [1:0] rebuild_first;
  logic [1:0] rebuild_second;
  logic rebuild_has_second;

  assign rebuild_passes = comp_count >> 1;
  assign rebuild_first_slot = {rebuild_count[0], 1'b0};

  always_comb begin
    if (rebuild_first_slot >= pending_index) begin
      rebuild_first = rebuild_first_slot + 2'd1;
    end else begin
      rebuild_first = rebuild_first_slot;
    end
    if (rebuild_first_slot + 2'd1 >= pending_index) begin
      rebuild_second = rebuild_first_slot + 2'd2;
    end else begin
      rebuild_second = rebuild_first_slot + 2'd1;
    end
    rebuild_has_second = 3'(rebuild_first_slot) + 3'd2 < comp_count;
  end

  // issue counters
  logic [6:0] group;
  logic [7:0] base;
  logic [6:0] group_final;
  logic group_done;
  logic pass_write;
  logic half;

  assign group_done = issue_valid && group == group_final;

  // next state and pass start
  logic start;
  start_t start_kind;
  logic [5:0] start_index;
  logic [1:0] start_j;
  logic dispatch;

  always_comb begin
    state_next = state;
    start = 1'b0;
    start_kind = START_COARSE;
    start_index = '0;
    start_j = '0;
    dispatch = 1'b0;

    case (state)
      IDLE: begin
        if (det_ready) begin
          state_next = LOAD;
        end
      end

      LOAD: begin
        if (load_grant && load_beat == 5'd31) begin
          start = 1'b1;
          state_next = COARSE;
        end
      end

      // one idle group after each coarse pass, in which the lanes send S3
      COARSE: begin
        if (group_done) begin
          if (pass_index == 6'(COARSE_PASSES - 1)) begin
            state_next = COARSE_WAIT;
          end else begin
            state_next = COARSE_GAP;
          end
        end
      end

      COARSE_GAP: begin
        start = 1'b1;
        start_index = pass_index + 6'd1;
        state_next = COARSE;
      end

      COARSE_WAIT: begin
        if (coarse_done) begin
          if (coarse_stop) begin
            state_next = ROOM;
          end else begin
            start = 1'b1;
            start_kind = START_ZOOM;
            state_next = ZOOM;
          end
        end
      end

      ZOOM: begin
        start_kind = START_ZOOM;
        if (group_done) begin
          if (pass_index == 6'(ZOOM_ATOMS - 1)) begin
            state_next = ZOOM_WAIT;
          end else begin
            start = 1'b1;
            start_index = pass_index + 6'd1;
          end
        end
      end

      ZOOM_WAIT: begin
        if (zoom_done) begin
          state_next = INSERT;
        end
      end

      INSERT: begin
        if (wait_count == '0) begin
          start = 1'b1;
          start_kind = START_NEWTON;
          start_index = 6'(newton_j);
          state_next = NEWTON;
        end
      end

      NEWTON: begin
        if (group_done) begin
          state_next = NEWTON_WAIT;
        end
      end

      NEWTON_WAIT: begin
        if (angle_done) begin
          start = 1'b1;
          if (newton_left != '0) begin
            start_kind = START_NEWTON;
            start_index = 6'(newton_j);
            state_next = NEWTON;
          end else begin
            start_kind = START_GRAM;
            state_next = REFIT;
          end
        end
      end

      REFIT: begin
        if (group_done) begin
          if (!correlating) begin
            start = 1'b1;
            if (3'(gram_j) + 3'd1 < comp_count) begin
              start_kind = START_GRAM;
              start_index = 6'(gram_i);
              start_j = gram_j + 2'd1;
            end else if (3'(gram_i) + 3'd1 < comp_count) begin
              start_kind = START_GRAM;
              start_index = 6'(gram_i + 2'd1);
              start_j = gram_i + 2'd1;
            end else begin
              start_kind = START_CORRELATE;
            end
          end else if (3'(gram_i) + 3'd1 < comp_count) begin
            start = 1'b1;
            start_kind = START_CORRELATE;
            start_index = 6'(gram_i + 2'd1);
          end else begin
            state_next = SOLVE_WAIT;
          end
        end
      end

      // the corrected amplitudes are in the table with solve_done
      SOLVE_WAIT: begin
        if (solve_done) begin
          dispatch = 1'b1;
        end
      end

      REBUILD: begin
        if (group_done) begin
          state_next = WRITE_WAIT;
        end
      end

      WRITE_WAIT: begin
        if (wait_count == '0 && !store_write_pending) begin
          dispatch = 1'b1;
        end
      end

      ROOM: begin
        if (res_room) begin
          if (comp_count == '0) begin
            state_next = IDLE;
          end else begin
            state_next = RESULT;
          end
        end
      end

      RESULT: begin
        if (result_index + 3'd1 == comp_count) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // after the refit: rebuild passes, then the next component or the result
    if (dispatch) begin
      if (3'(rebuild_count) < rebuild_passes) begin
        start = 1'b1;
        start_kind = START_REBUILD;
        state_next = REBUILD;
      end else if (comp_count >= limit_q || comp_count == 3'(MAX_TARGETS)) begin
        state_next = ROOM;
      end else begin
        start = 1'b1;
        start_kind = START_COARSE;
        state_next = COARSE;
      end
    end
  end

  // constants of the pass being started
  logic [FREQ_BITS-1:0] start_w_a;
  logic [FREQ_BITS-1:0] start_w_b;
  logic [2*AMP_BITS-1:0] start_x_in;
  logic [2*AMP_BITS-1:0] start_x_out;
  logic start_gram;
  logic start_write;
  logic start_coarse;
  logic [TAG_BITS-1:0] start_tag;
  logic [MAX_TARGETS-1:0] newton_out_mask;
  logic [1:0] newton_out;
  logic [1:0] start_i;
  logic signed [AMP_BITS:0] negated [2];

  assign start_i = start_index[1:0];
  assign newton_out_mask = unsubtracted & ~(MAX_TARGETS'(1) << start_i);
  assign newton_out = {newton_out_mask[3] | newton_out_mask[2], newton_out_mask[3] | newton_out_mask[1]};

  always_comb begin
    start_w_a = '0;
    start_w_b = comp_w[pending_index];
    start_x_in = '0;
    start_x_out = pending_valid ? comp_x[pending_index] : '0;
    start_gram = 1'b0;
    start_write = 1'b0;
    start_coarse = 1'b0;
    start_tag = '0;
    for (int part = 0; part < 2; part++) begin
      negated[part] = -(AMP_BITS+1)'($signed(comp_delta[rebuild_second][part*AMP_BITS +: AMP_BITS]));
    end

    case (start_kind)
      START_COARSE: begin
        start_w_a = {start_index, 10'd0};
        start_coarse = 1'b1;
        start_tag = {KIND_COARSE, start_index};
      end

      START_ZOOM: begin
        if (state == ZOOM) begin
          start_w_a = elem_w + FREQ_BITS'(2 * 64);
        end else begin
          start_w_a = coarse_best_w - FREQ_BITS'(7 * 64);
        end
        start_tag = {KIND_ZOOM, start_index};
      end

      START_NEWTON: begin
        start_w_a = comp_w[start_i];
        start_w_b = comp_w[newton_out];
        start_x_out = (|newton_out_mask) ? comp_x[newton_out] : '0;
        start_x_in = unsubtracted[start_i] ? '0 : comp_x[start_i];
        start_write = 1'b1;
        start_tag = {KIND_NEWTON, start_index};
      end

      START_GRAM: begin
        start_w_a = comp_w[start_i];
        start_w_b = comp_w[start_j];
        start_gram = 1'b1;
        start_tag = {KIND_GRAM, 2'd0, start_i, start_j};
      end

      START_CORRELATE: begin
        start_w_a = comp_w[start_i];
        start_tag = {KIND_CORRELATE, start_index};
      end

      START_REBUILD: begin
        // stream A carries the atom added back, stream B the one subtracted
        start_w_b = comp_w[rebuild_first];
        start_x_out = comp_delta[rebuild_first];
        if (rebuild_has_second) begin
          start_w_a = comp_w[rebuild_second];
          for (int part = 0; part < 2; part++) begin
            if (negated[part] > (AMP_BITS+1)'((1 << (AMP_BITS - 1)) - 1)) begin
              start_x_in[part*AMP_BITS +: AMP_BITS] = {1'b0, {(AMP_BITS-1){1'b1}}};
            end else begin
              start_x_in[part*AMP_BITS +: AMP_BITS] = negated[part][AMP_BITS-1:0];
            end
          end
        end else begin
          start_w_a = comp_w[rebuild_first];
        end
        start_write = 1'b1;
        start_tag = {KIND_REBUILD, 6'd0};
      end

      default: begin
      end
    endcase
  end

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pass_index <= '0;
      comp_count <= '0;
      unsubtracted <= '0;
      first_index <= '0;
      has_first <= 1'b0;
      newton_left <= '0;
      newton_step <= '0;
      gram_i <= '0;
      gram_j <= '0;
      correlating <= 1'b0;
      rebuild_count <= '0;
      wait_count <= '0;
      solve_started <= 1'b0;
      result_index <= '0;
      half <= 1'b0;
    end else begin
      state <= state_next;

      if (state == IDLE) begin
        comp_count <= '0;
        unsubtracted <= '0;
      end

      if (start) begin
        pass_index <= start_index;
      end

      // the new component joins the table and the mask
      if (state == ZOOM_WAIT && zoom_done) begin
        comp_count <= comp_count + 3'd1;
        unsubtracted <= unsubtracted | (MAX_TARGETS'(1) << comp_count[1:0]);
        first_index <= pending_index;
        has_first <= pending_valid;
        newton_left <= 4'(NEWTON_ROUNDS) * 4'(comp_count + 3'd1);
        newton_step <= '0;
      end

      if (start && start_kind == START_NEWTON) begin
        unsubtracted <= MAX_TARGETS'(1) << start_i;
        newton_left <= newton_left - 4'd1;
        newton_step <= newton_step_next;
      end

      if (start && start_kind == START_GRAM) begin
        gram_i <= start_i;
        gram_j <= start_j;
        correlating <= 1'b0;
        rebuild_count <= '0;
      end

      if (start && start_kind == START_CORRELATE) begin
        gram_i <= start_i;
        correlating <= 1'b1;
      end

      if (start && start_kind == START_REBUILD) begin
        rebuild_count <= rebuild_count + 2'd1;
      end

      // waits
      if (state == ZOOM_WAIT && zoom_done) begin
        wait_count <= 5'(INSERT_CYCLES - 1);
      end else if (state == REFIT && state_next == SOLVE_WAIT) begin
        wait_count <= 5'(SOLVE_WAIT_CYCLES);
        solve_started <= 1'b0;
      end else if (state == REBUILD && state_next == WRITE_WAIT) begin
        wait_count <= 5'(WRITE_WAIT_CYCLES);
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 5'd1;
      end

      if (solve_start) begin
        solve_started <= 1'b1;
      end

      // result words
      if (state == ROOM) begin
        result_index <= '0;
      end else if (state == RESULT) begin
        result_index <= result_index + 3'd1;
      end

      // a writing pass reads one half and writes the other
      if (group_done && pass_write) begin
        half <= !half;
      end
    end
  end

  assign solve_start = state == SOLVE_WAIT && wait_count == '0 && !solve_started;
  assign solve_count = comp_count;
  assign insert_index = comp_count[1:0];

  // group issue

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      group <= '0;
      base <= '0;
      group_final <= '0;
    end else if (start) begin
      issue_valid <= 1'b1;
      group <= '0;
      base <= '0;
      group_final <= start_coarse ? 7'(COARSE_GROUPS - 1) : 7'(GROUPS - 1);
    end else if (group_done) begin
      issue_valid <= 1'b0;
    end else if (issue_valid) begin
      group <= group + 7'd1;
      base <= base + 8'(LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      elem_w <= start_w_a;
      pass_w_b <= start_w_b;
      pass_x_in <= start_x_in;
      pass_x_out <= start_x_out;
      pass_gram <= start_gram;
      pass_tag <= start_tag;
      pass_write <= start_write;
      issue_coarse <= start_coarse;
    end
  end

  assign elem_first = issue_valid && group == '0;
  assign elem_last = group_done;
  assign elem_group = group;
  assign issue_base = base;
  assign issue_half = half;
  assign issue_write = pass_write;

  // An element past the end of the pass is idle in its lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_valid
    logic [7:0] element;

    assign element = base + 8'(lane);
    assign elem_valid[lane] = issue_valid && element < (issue_coarse ? 8'(COARSE_ELEMENTS) : 8'(ELEMENTS));
  end

  // loader
  logic [4:0] data_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_beat <= '0;
      data_beat <= '0;
      load_done <= 1'b0;
      table_clear <= 1'b0;
    end else begin
      load_done <= load_data_valid && data_beat == 5'd31;
      table_clear <= state == IDLE && det_ready;
      if (state == IDLE) begin
        load_beat <= '0;
        data_beat <= '0;
      end else begin
        if (state == LOAD && load_grant) begin
          load_beat <= load_beat + 5'd1;
        end
        if (load_data_valid) begin
          data_beat <= data_beat + 5'd1;
        end
      end
    end
  end

  assign load_req = state == LOAD;
  assign store_load_beat = data_beat;

  // result words
  logic [1:0] word_index;

  assign word_index = result_index[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      res_push <= 1'b0;
    end else begin
      res_push <= (state == ROOM && res_room) || state == RESULT;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ROOM) begin
      res_word <= {45'd0, comp_count, det_count[15:0]};
      res_tag <= {comp_count == '0, 1'b0, copy_q};
    end else begin
      res_word <= {word_index, comp_x[word_index], comp_w[word_index]};
      res_tag <= {result_index + 3'd1 == comp_count, 1'b1, copy_q};
    end
  end

  // status and cycle counters
  logic [4:0] drain_count;
  logic [31:0] det_timer;
  logic [15:0] newton_timer;
  logic [15:0] newton_cycles;

  assign newton_cycles = newton_timer - 16'(LANE_READ_STAGE);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
      det_count <= '0;
      det_cycles <= '0;
      newton_max <= '0;
      det_timer <= '0;
      newton_timer <= '0;
    end else begin
      if (issue_valid) begin
        drain_count <= 5'(DRAIN_CYCLES);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 5'd1;
      end

      // DET_CYCLES counts from the first load request to the last result word
      if (state == IDLE) begin
        det_timer <= '0;
      end else begin
        det_timer <= det_timer + 32'd1;
      end
      if (res_push && res_tag[3]) begin
        det_cycles <= det_timer + 32'd1;
        det_count <= det_count + 32'd1;
      end

      // Newton update, from the first residual read to the new angle in place
      if (start && start_kind == START_NEWTON) begin
        newton_timer <= '0;
      end else begin
        newton_timer <= newton_timer + 16'd1;
      end
      if (newton_max_clear) begin
        newton_max <= angle_done ? newton_cycles : '0;
      end else if (angle_done && newton_cycles > newton_max) begin
        newton_max <= newton_cycles;
      end
    end
  end

  assign busy = state != IDLE || drain_count != '0 || res_push;

  // The first Newton pass of a set must see the new component in the table.
  logic [FREQ_BITS-1:0] inserted_w;

  always_ff @(posedge clk) begin
    if (zoom_done) begin
      inserted_w <= zoom_best_w;
    end
  end

  // The solver is idle while the sequencer waits, so no result can be lost.
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (state == INSERT && start) begin
        assert (comp_w[new_index] == inserted_w)
        else $error("kivu_sequencer: new component not in the table at its first Newton pass");
      end
      assert (!(angle_done && state != NEWTON_WAIT))
      else $error("kivu_sequencer: angle_done outside a Newton wait");
      assert (!(solve_done && state != SOLVE_WAIT))
      else $error("kivu_sequencer: solve_done outside a solve wait");
      assert (!(load_data_valid && state == IDLE))
      else $error("kivu_sequencer: load data without a request");
    end
  end

endmodule
