// Sequencer beside its mutant 32 copy, for any behaviour of their shared inputs
module sequencer_miter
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

  localparam int LANES = 2;

  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

`ifdef FREE_START
  assign reset = rst;
`else
  assign reset = rst || !started;
`endif

  // outputs of both copies, index 0 true and 1 mutant
  logic busy [2];
  logic [31:0] det_count [2];
  logic [15:0] newton_max [2];
  logic [31:0] det_cycles [2];
  logic load_req [2];
  logic [4:0] load_beat [2];
  logic load_done [2];
  logic [4:0] store_load_beat [2];
  logic issue_valid [2];
  logic [7:0] issue_base [2];
  logic issue_coarse [2];
  logic issue_half [2];
  logic issue_write [2];
  logic [LANES-1:0] elem_valid [2];
  logic elem_first [2];
  logic elem_last [2];
  logic [6:0] elem_group [2];
  logic [FREQ_BITS-1:0] elem_w [2];
  logic [FREQ_BITS-1:0] pass_w_b [2];
  logic [2*AMP_BITS-1:0] pass_x_in [2];
  logic [2*AMP_BITS-1:0] pass_x_out [2];
  logic pass_gram [2];
  logic [TAG_BITS-1:0] pass_tag [2];
  logic [31:0] peak_thresh [2];
  logic table_clear [2];
  logic [1:0] insert_index [2];
  logic solve_start [2];
  logic [2:0] solve_count [2];
  logic res_push [2];
  logic [63:0] res_word [2];
  logic [3:0] res_tag [2];

`define SEQUENCER_PORTS(n) \
    .clk(clk), .rst(reset), .copy_id(copy_id), .target_limit(target_limit), \
    .thresh(thresh), .busy(busy[n]), .det_count(det_count[n]), \
    .newton_max(newton_max[n]), .det_cycles(det_cycles[n]), .det_ready(det_ready), \
    .load_req(load_req[n]), .load_beat(load_beat[n]), .load_grant(load_grant), \
    .load_data_valid(load_data_valid), .load_done(load_done[n]), \
    .store_load_beat(store_load_beat[n]), .issue_valid(issue_valid[n]), \
    .issue_base(issue_base[n]), .issue_coarse(issue_coarse[n]), \
    .issue_half(issue_half[n]), .issue_write(issue_write[n]), \
    .store_write_pending(store_write_pending), .elem_valid(elem_valid[n]), \
    .elem_first(elem_first[n]), .elem_last(elem_last[n]), .elem_group(elem_group[n]), \
    .elem_w(elem_w[n]), .pass_w_b(pass_w_b[n]), .pass_x_in(pass_x_in[n]), \
    .pass_x_out(pass_x_out[n]), .pass_gram(pass_gram[n]), .pass_tag(pass_tag[n]), \
    .peak_thresh(peak_thresh[n]), .coarse_done(coarse_done), \
    .coarse_best_w(coarse_best_w), .coarse_stop(coarse_stop), .zoom_done(zoom_done), \
    .zoom_best_w(zoom_best_w), .table_clear(table_clear[n]), \
    .insert_index(insert_index[n]), .angle_done(angle_done), \
    .solve_start(solve_start[n]), .solve_count(solve_count[n]), \
    .solve_done(solve_done), .comp_w(comp_w), .comp_x(comp_x), \
    .comp_delta(comp_delta), .res_room(res_room), .res_push(res_push[n]), \
    .res_word(res_word[n]), .res_tag(res_tag[n])

  kivu_sequencer #(
    .LANES(LANES)
  ) u_true (
    `SEQUENCER_PORTS(0)
  );

  kivu_sequencer_mutant #(
    .LANES(LANES)
  ) u_mutant (
    `SEQUENCER_PORTS(1)
  );

  // The sequencer also starts a pass in a reset cycle, and the pass constants
  // have no reset. So elem_w and pass_x_in are compared from the first start
  // after reset, since the two copies can load different ones in a reset cycle
  // that begins in a rebuild dispatch.
  logic loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
    end else if (u_true.start) begin
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (started && loaded) begin
      assert (elem_w[0] == elem_w[1]);
      assert (pass_x_in[0] == pass_x_in[1]);
    end
  end

  // equal outputs
  always_ff @(posedge clk) begin
    if (started) begin
      assert (busy[0] == busy[1]);
      assert (det_count[0] == det_count[1]);
      assert (newton_max[0] == newton_max[1]);
      assert (det_cycles[0] == det_cycles[1]);
      assert (load_req[0] == load_req[1]);
      assert (load_beat[0] == load_beat[1]);
      assert (load_done[0] == load_done[1]);
      assert (store_load_beat[0] == store_load_beat[1]);
      assert (issue_valid[0] == issue_valid[1]);
      assert (issue_base[0] == issue_base[1]);
      assert (issue_coarse[0] == issue_coarse[1]);
      assert (issue_half[0] == issue_half[1]);
      assert (issue_write[0] == issue_write[1]);
      assert (elem_valid[0] == elem_valid[1]);
      assert (elem_first[0] == elem_first[1]);
      assert (elem_last[0] == elem_last[1]);
      assert (elem_group[0] == elem_group[1]);
      assert (pass_w_b[0] == pass_w_b[1]);
      assert (pass_x_out[0] == pass_x_out[1]);
      assert (pass_gram[0] == pass_gram[1]);
      assert (pass_tag[0] == pass_tag[1]);
      assert (peak_thresh[0] == peak_thresh[1]);
      assert (table_clear[0] == table_clear[1]);
      assert (insert_index[0] == insert_index[1]);
      assert (solve_start[0] == solve_start[1]);
      assert (solve_count[0] == solve_count[1]);
      assert (res_push[0] == res_push[1]);
      assert (res_word[0] == res_word[1]);
      assert (res_tag[0] == res_tag[1]);
    end
  end

  // Both copies start from one common state, whatever it is, as two runs from
  // the same power-on values would.
`define SAME_REGISTERS(check) \
    check (u_true.copy_q == u_mutant.copy_q); \
    check (u_true.limit_q == u_mutant.limit_q); \
    check (u_true.state == u_mutant.state); \
    check (u_true.pass_index == u_mutant.pass_index); \
    check (u_true.comp_count == u_mutant.comp_count); \
    check (u_true.unsubtracted == u_mutant.unsubtracted); \
    check (u_true.first_index == u_mutant.first_index); \
    check (u_true.has_first == u_mutant.has_first); \
    check (u_true.newton_left == u_mutant.newton_left); \
    check (u_true.newton_step == u_mutant.newton_step); \
    check (u_true.gram_i == u_mutant.gram_i); \
    check (u_true.gram_j == u_mutant.gram_j); \
    check (u_true.correlating == u_mutant.correlating); \
    check (u_true.rebuild_count == u_mutant.rebuild_count); \
    check (u_true.wait_count == u_mutant.wait_count); \
    check (u_true.solve_started == u_mutant.solve_started); \
    check (u_true.result_index == u_mutant.result_index); \
    check (u_true.half == u_mutant.half); \
    check (u_true.group == u_mutant.group); \
    check (u_true.base == u_mutant.base); \
    check (u_true.group_final == u_mutant.group_final); \
    check (u_true.pass_write == u_mutant.pass_write); \
    check (u_true.data_beat == u_mutant.data_beat); \
    check (u_true.drain_count == u_mutant.drain_count); \
    check (u_true.det_timer == u_mutant.det_timer); \
    check (u_true.newton_timer == u_mutant.newton_timer); \
    check (u_true.inserted_w == u_mutant.inserted_w); \
    check (busy[0] == busy[1]); \
    check (det_count[0] == det_count[1]); \
    check (newton_max[0] == newton_max[1]); \
    check (det_cycles[0] == det_cycles[1]); \
    check (load_beat[0] == load_beat[1]); \
    check (load_done[0] == load_done[1]); \
    check (issue_valid[0] == issue_valid[1]); \
    check (issue_coarse[0] == issue_coarse[1]); \
    check (pass_w_b[0] == pass_w_b[1]); \
    check (pass_x_out[0] == pass_x_out[1]); \
    check (pass_gram[0] == pass_gram[1]); \
    check (pass_tag[0] == pass_tag[1]); \
    check (peak_thresh[0] == peak_thresh[1]); \
    check (table_clear[0] == table_clear[1]); \
    check (res_push[0] == res_push[1]); \
    check (res_word[0] == res_word[1]); \
    check (res_tag[0] == res_tag[1])

  always_comb begin
    if (!started) begin
      `SAME_REGISTERS(assume);
      assume (elem_w[0] == elem_w[1]);
      assume (pass_x_in[0] == pass_x_in[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      `SAME_REGISTERS(assert);
    end
  end

  // Newton order of a set of count components. Each set begins with the
  // component left pending by the set before (0, 0, 1, 0 for one to four
  // components), so the order is fixed by the count alone.
  function automatic logic [1:0] newton_order(logic [2:0] count, logic [1:0] step);
    case (count)
      3'd3: return step == 2'd0 ? 2'd1 : step == 2'd1 ? 2'd2 : 2'd0;
      3'd4: return step == 2'd0 ? 2'd0 : step == 2'd1 ? 2'd3 : step == 2'd2 ? 2'd1 : 2'd2;
      default: return step;
    endcase
  endfunction

  // pending component after the Newton set of count components
  function automatic logic [1:0] pending_after(logic [2:0] count);
    return count == '0 ? 2'd0 : newton_order(count, 2'(count - 3'd1));
  endfunction

  function automatic logic [MAX_TARGETS-1:0] mask_after(logic [2:0] count);
    return count == '0 ? '0 : MAX_TARGETS'(1) << pending_after(count);
  endfunction

  // induction invariants
  logic [2:0] count;
  logic [3:0] newton_done;
  logic [1:0] newton_last;
  logic newton_set;
  logic [1:0] second_slot;

  assign count = u_true.comp_count;
  assign newton_done = 4'(NEWTON_ROUNDS) * 4'(count) - u_true.newton_left;
  assign newton_last = 2'((int'(newton_done) + int'(count) - 1) % int'(count));
  assign newton_set = u_true.state inside {u_true.INSERT, u_true.NEWTON, u_true.NEWTON_WAIT};
  assign second_slot = 2'(u_true.rebuild_first_slot + 2'd1);

`ifndef FREE_START
  always_ff @(posedge clk) begin
    if (started) begin
      assert (loaded || u_true.state inside {u_true.IDLE, u_true.LOAD});
      assert (count <= 3'(MAX_TARGETS));
      assert (u_true.state != u_true.LOAD || count == '0);
      if (u_true.state inside {u_true.COARSE, u_true.COARSE_GAP, u_true.COARSE_WAIT,
          u_true.ZOOM, u_true.ZOOM_WAIT}) begin
        assert (count < 3'(MAX_TARGETS));
      end

      // outside a Newton set only the pending component of the last set is owed
      if (!newton_set) begin
        assert (u_true.unsubtracted == mask_after(count));
      end else begin
        assert (count != '0);
        assert (u_true.first_index == pending_after(3'(count - 3'd1)));
        assert (u_true.has_first == (count > 3'd1));
      end

      if (u_true.state == u_true.INSERT) begin
        assert (u_true.unsubtracted == (mask_after(3'(count - 3'd1)) | (MAX_TARGETS'(1) << 2'(count - 3'd1))));
        assert (u_true.newton_left == 4'(NEWTON_ROUNDS) * 4'(count));
        assert (u_true.newton_step == '0);
      end

      // in the set the mask holds the component of the last Newton pass
      if (u_true.state inside {u_true.NEWTON, u_true.NEWTON_WAIT}) begin
        assert (u_true.newton_left < 4'(NEWTON_ROUNDS) * 4'(count));
        assert (int'(u_true.newton_step) == int'(newton_done) % int'(count));
        assert (u_true.unsubtracted == MAX_TARGETS'(1) << newton_order(count, newton_last));
      end

      // the case where the mutant differs never meets a rebuild start with two atoms
      if (u_true.start && u_true.start_kind == u_true.START_REBUILD && u_true.rebuild_has_second) begin
        assert (u_true.pending_index != second_slot);
      end
    end
  end
`endif

endmodule
