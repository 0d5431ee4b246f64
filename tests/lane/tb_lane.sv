// One lane against the model's vectors in tests/cases/lane
module tb_lane #(
  parameter int LANES = 4,
  parameter int LANE = 1
);
  import kivu_pkg::*;

  localparam int MAX_CYCLES = 2048;
  localparam int MAX_PASSES = 64;
  localparam int DRAIN = LANE_SUM_STAGE + 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_enable = 1'b0;

  always #5 clk = ~clk;

  logic elem_valid = 1'b0;
  logic elem_first = 1'b0;
  logic elem_last = 1'b0;
  logic [6:0] elem_group = '0;
  logic [FREQ_BITS-1:0] elem_w = '0;
  logic [FREQ_BITS-1:0] pass_w_b = '0;
  logic [2*AMP_BITS-1:0] pass_x_in = '0;
  logic [2*AMP_BITS-1:0] pass_x_out = '0;
  logic pass_gram = 1'b0;
  logic [TAG_BITS-1:0] pass_tag = '0;
  logic [2*RES_BITS-1:0] res_rdata = '0;
  logic wr_valid;
  logic [6:0] wr_group;
  logic [2*RES_BITS-1:0] wr_data;
  logic sums_valid;
  logic [TAG_BITS-1:0] sums_tag;
  logic [2*C_BITS-1:0] sum_c;
  logic [2*M1_BITS-1:0] sum_m1;
  logic [2*M2_BITS-1:0] sum_m2;
  logic pos_we = 1'b0;
  logic [6:0] pos_index = '0;
  logic [POS_BITS-1:0] pos_wdata = '0;
  logic [POS_BITS-1:0] pos_rdata;

  kivu_lane #(
    .LANES(LANES),
    .LANE(LANE)
  ) dut (
    .clk(clk),
    .test_enable(test_enable),
    .rst(rst),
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
    .wr_valid(wr_valid),
    .wr_group(wr_group),
    .wr_data(wr_data),
    .sums_valid(sums_valid),
    .sums_tag(sums_tag),
    .sum_c(sum_c),
    .sum_m1(sum_m1),
    .sum_m2(sum_m2),
    .pos_we(pos_we),
    .pos_index(pos_index),
    .pos_wdata(pos_wdata),
    .pos_rdata(pos_rdata)
  );

  // vectors
  logic [POS_BITS-1:0] positions [ELEMENTS];
  logic s_valid [MAX_CYCLES];
  logic s_first [MAX_CYCLES];
  logic s_last [MAX_CYCLES];
  logic [6:0] s_group [MAX_CYCLES];
  logic [FREQ_BITS-1:0] s_w [MAX_CYCLES];
  logic [FREQ_BITS-1:0] s_w_b [MAX_CYCLES];
  logic [2*AMP_BITS-1:0] s_x_in [MAX_CYCLES];
  logic [2*AMP_BITS-1:0] s_x_out [MAX_CYCLES];
  logic s_gram [MAX_CYCLES];
  logic [TAG_BITS-1:0] s_tag [MAX_CYCLES];
  logic [2*RES_BITS-1:0] s_r [MAX_CYCLES];
  logic [2*RES_BITS-1:0] s_u [MAX_CYCLES];
  logic s_we [MAX_CYCLES];
  logic [6:0] s_element [MAX_CYCLES];
  logic [POS_BITS-1:0] s_position [MAX_CYCLES];
  logic s_reset [MAX_CYCLES];
  logic [TAG_BITS-1:0] e_tag [MAX_PASSES];
  logic [2*C_BITS-1:0] e_c [MAX_PASSES];
  logic [2*M1_BITS-1:0] e_m1 [MAX_PASSES];
  logic [2*M2_BITS-1:0] e_m2 [MAX_PASSES];
  logic e_coarse [MAX_PASSES];
  logic [2*C_BITS-1:0] e_s3 [MAX_PASSES];
  int cycles;
  int passes;

  string cases;
  string line;
  int fd;
  int fields;

  function automatic int open_vectors(string name);
    int handle;
    handle = $fopen({cases, "/", name}, "r");
    if (handle == 0) begin
      $display("FAIL tb_lane: cannot open %s/%s", cases, name);
      $fatal(1);
    end
    return handle;
  endfunction

  // A rewrite stream adds the register port and the reset to every line.
  task automatic load_vectors(input string stream_name, input string sums_name, input logic rewrite);
    int valid;
    int first;
    int last;
    int gram;
    int coarse;
    int we;
    int element;
    int position;
    int reset;
    fd = open_vectors(stream_name);
    cycles = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 3 || line.substr(0, 1) == "//") continue;
      if (cycles == MAX_CYCLES) begin
        $display("FAIL tb_lane: more than %0d stream lines", MAX_CYCLES);
        $fatal(1);
      end
      we = 0;
      element = 0;
      position = 0;
      reset = 0;
      if (rewrite) begin
        fields = $sscanf(line, "%d %d %d %h %h %h %h %h %d %h %h %h %d %h %h %d", valid, first, last,
                         s_group[cycles], s_w[cycles], s_w_b[cycles], s_x_in[cycles],
                         s_x_out[cycles], gram, s_tag[cycles], s_r[cycles], s_u[cycles], we, element,
                         position, reset);
      end else begin
        fields = $sscanf(line, "%d %d %d %h %h %h %h %h %d %h %h %h", valid, first, last,
                         s_group[cycles], s_w[cycles], s_w_b[cycles], s_x_in[cycles],
                         s_x_out[cycles], gram, s_tag[cycles], s_r[cycles], s_u[cycles]);
      end
      if (fields != (rewrite ? 16 : 12)) begin
        $display("FAIL tb_lane: bad stream line: %s", line);
        $fatal(1);
      end
      s_valid[cycles] = valid[0];
      s_first[cycles] = first[0];
      s_last[cycles] = last[0];
      s_gram[cycles] = gram[0];
      s_we[cycles] = we[0];
      s_element[cycles] = 7'(element);
      s_position[cycles] = POS_BITS'(position);
      s_reset[cycles] = reset[0];
      cycles++;
    end
    $fclose(fd);
    fd = open_vectors(sums_name);
    passes = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 3 || line.substr(0, 1) == "//") continue;
      if (passes == MAX_PASSES) begin
        $display("FAIL tb_lane: more than %0d passes", MAX_PASSES);
        $fatal(1);
      end
      fields = $sscanf(line, "%h %h %h %h %d %h", e_tag[passes], e_c[passes], e_m1[passes],
                       e_m2[passes], coarse, e_s3[passes]);
      e_coarse[passes] = coarse[0];
      if (fields != 6) begin
        $display("FAIL tb_lane: bad sums line: %s", line);
        $fatal(1);
      end
      passes++;
    end
    $fclose(fd);
  endtask

  // checks
  int errors = 0;
  int writes_checked = 0;
  int sums_checked = 0;
  int fourth_checked = 0;
  int fourth_index = -1;
  int positions_checked = 0;

  task automatic mismatch(string what, int cycle, logic [127:0] got, logic [127:0] want);
    errors++;
    if (errors <= 20) begin
      $display("  cycle %0d: %s is %h, expected %h", cycle, what, got, want);
    end
  endtask

  task automatic check_outputs(int cycle, ref int sums_index);
    int source;
    source = cycle - LANE_WRITE_STAGE;
    if (source >= 0 && source < cycles && s_valid[source]) begin
      if (wr_valid !== 1'b1) mismatch("wr_valid", cycle, 128'(wr_valid), 128'(1));
      else begin
        if (wr_group !== s_group[source]) mismatch("wr_group", cycle, 128'(wr_group), 128'(s_group[source]));
        if (wr_data !== s_u[source]) mismatch("wr_data", cycle, 128'(wr_data), 128'(s_u[source]));
        writes_checked++;
      end
    end else if (wr_valid !== 1'b0) begin
      mismatch("wr_valid", cycle, 128'(wr_valid), 128'(0));
    end

    source = cycle - LANE_SUM_STAGE;
    if (source >= 0 && source < cycles && s_last[source]) begin
      if (sums_valid !== 1'b1) mismatch("sums_valid", cycle, 128'(sums_valid), 128'(1));
      else if (sums_index >= passes) mismatch("sums count", cycle, 128'(sums_index), 128'(passes));
      else begin
        if (sums_tag !== e_tag[sums_index]) mismatch("sums_tag", cycle, 128'(sums_tag), 128'(e_tag[sums_index]));
        if (sum_c !== e_c[sums_index]) mismatch("sum_c", cycle, 128'(sum_c), 128'(e_c[sums_index]));
        if (sum_m1 !== e_m1[sums_index]) mismatch("sum_m1", cycle, 128'(sum_m1), 128'(e_m1[sums_index]));
        if (sum_m2 !== e_m2[sums_index]) mismatch("sum_m2", cycle, 128'(sum_m2), 128'(e_m2[sums_index]));
        sums_checked++;
        if (e_coarse[sums_index]) fourth_index = sums_index;
      end
      sums_index++;
    end else begin
      if (sums_valid !== 1'b0) mismatch("sums_valid", cycle, 128'(sums_valid), 128'(0));
      // S3 of a coarse pass follows on sum_c in the next cycle
      if (fourth_index >= 0) begin
        if (sum_c !== e_s3[fourth_index]) mismatch("sum_c (S3)", cycle, 128'(sum_c), 128'(e_s3[fourth_index]));
        fourth_checked++;
      end
      fourth_index = -1;
    end
  endtask

  // One stream, a line a cycle, with the outputs checked against the vectors.
  // A rewrite stream also drives the register port and the reset, and the
  // element on the port is read back in the next cycle against the table that
  // the writes and resets so far give.
  logic [POS_BITS-1:0] table_model [ELEMENTS];
  int reads_checked = 0;
  int resets = 0;
  int first_write;
  int first_sums;
  int first_issue;
  int first_last;
  int valid_groups;

  task automatic run_stream(input logic rewrite);
    int sums_index;
    int coarse_passes;
    logic [6:0] read_element;
    sums_index = 0;
    first_write = -1;
    first_sums = -1;
    first_issue = -1;
    first_last = -1;
    valid_groups = 0;
    writes_checked = 0;
    sums_checked = 0;
    fourth_checked = 0;
    fourth_index = -1;
    read_element = '0;
    for (int cycle = 0; cycle < cycles + DRAIN; cycle++) begin
      @(negedge clk);
      if (wr_valid === 1'b1 && first_write < 0) first_write = cycle;
      if (sums_valid === 1'b1 && first_sums < 0) first_sums = cycle;
      check_outputs(cycle, sums_index);
      if (rewrite && cycle > 0) begin
        logic [POS_BITS-1:0] expected;
        expected = int'(read_element) % LANES == LANE ? table_model[read_element] : '0;
        if (pos_rdata !== expected) mismatch($sformatf("position %0d read back", read_element), cycle,
                                             128'(pos_rdata), 128'(expected));
        reads_checked++;
      end
      if (cycle < cycles) begin
        elem_valid = s_valid[cycle];
        elem_first = s_first[cycle];
        elem_last = s_last[cycle];
        elem_group = s_group[cycle];
        elem_w = s_w[cycle];
        pass_w_b = s_w_b[cycle];
        pass_x_in = s_x_in[cycle];
        pass_x_out = s_x_out[cycle];
        pass_gram = s_gram[cycle];
        pass_tag = s_tag[cycle];
        if (s_valid[cycle]) valid_groups++;
        if (s_valid[cycle] && first_issue < 0) first_issue = cycle;
        if (s_last[cycle] && first_last < 0) first_last = cycle;
        if (rewrite) begin
          pos_we = s_we[cycle];
          pos_index = s_element[cycle];
          pos_wdata = s_position[cycle];
          read_element = s_element[cycle];
          if (s_reset[cycle] && !rst) resets++;
          rst = s_reset[cycle];
          if (s_reset[cycle]) begin
            for (int e = 0; e < ELEMENTS; e++) table_model[e] = '0;
          end else if (s_we[cycle]) begin
            table_model[s_element[cycle]] = s_position[cycle];
          end
        end
      end else begin
        elem_valid = 1'b0;
        elem_first = 1'b0;
        elem_last = 1'b0;
        pos_we = 1'b0;
        rst = 1'b0;
      end
      // The residual of each line arrives LANE_RES_STAGE cycles later, and the
      // lines of idle groups carry noise there.
      if (cycle >= LANE_RES_STAGE && cycle - LANE_RES_STAGE < cycles) begin
        res_rdata = s_r[cycle-LANE_RES_STAGE];
      end else begin
        res_rdata = {2{23'h2aaaaa}};
      end
    end

    if (first_write < 0 || first_sums < 0) begin
      $display("FAIL tb_lane: no write or no sums seen");
      $fatal(1);
    end
    if (writes_checked != valid_groups) mismatch("writes checked", 0, 128'(writes_checked), 128'(valid_groups));
    if (sums_checked != passes) mismatch("sums checked", 0, 128'(sums_checked), 128'(passes));
    coarse_passes = 0;
    for (int n = 0; n < passes; n++) coarse_passes += int'(e_coarse[n]);
    if (fourth_checked != coarse_passes || coarse_passes == 0) mismatch("S3 checked", 0, 128'(fourth_checked), 128'(coarse_passes));
  endtask

  initial begin
    int stream_writes;
    int stream_sums;
    int stream_fourth;

    if (!$value$plusargs("cases=%s", cases)) begin
      $sformat(cases, "tests/cases/lane/lanes%0d_lane%0d", LANES, LANE);
    end
    $readmemh({cases, "/positions.hex"}, positions);
    load_vectors("stream.txt", "sums.txt", 1'b0);
    if (cycles == 0 || passes == 0) begin
      $display("FAIL tb_lane: no vectors in %s", cases);
      $fatal(1);
    end

    // reset
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // reset value of the table
    for (int e = LANE; e < ELEMENTS; e += LANES) begin
      @(negedge clk);
      pos_index = 7'(e);
      @(posedge clk);
      if (pos_rdata !== '0) mismatch("pos_rdata after reset", e, 128'(pos_rdata), 128'(0));
    end

    // write every element, then read back the lane's own
    for (int e = 0; e < ELEMENTS; e++) begin
      @(negedge clk);
      pos_we = 1'b1;
      pos_index = 7'(e);
      pos_wdata = positions[e];
      table_model[e] = positions[e];
    end
    @(negedge clk);
    pos_we = 1'b0;
    for (int e = LANE; e < ELEMENTS; e += LANES) begin
      @(negedge clk);
      pos_index = 7'(e);
      @(posedge clk);
      if (pos_rdata !== positions[e]) mismatch("pos_rdata", e, 128'(pos_rdata), 128'(positions[e]));
      positions_checked++;
    end

    // the stream with that table
    run_stream(1'b0);
    $display("latency: write %0d cycles after issue, sums %0d cycles after the last group",
             first_write - first_issue, first_sums - first_last);
    stream_writes = writes_checked;
    stream_sums = sums_checked;
    stream_fourth = fourth_checked;

    // the table rewritten between passes, and a reset inside a burst of writes
    load_vectors("rewrite.txt", "rewrite_sums.txt", 1'b1);
    run_stream(1'b1);
    if (resets == 0 || reads_checked == 0) mismatch("resets and reads in the rewrites", 0, 128'(resets), 128'(1));

    // Shift opens the gate. A reset then clears the table.
    test_enable = 1'b1;
    repeat (4) @(negedge clk);
    if (gate_open !== 1'b1) mismatch("position table gate in shift", 0, 128'(gate_open), 128'(1));
    test_enable = 1'b0;
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int e = LANE; e < ELEMENTS; e += LANES) begin
      @(negedge clk);
      pos_index = 7'(e);
      @(posedge clk);
      if (pos_rdata !== '0) mismatch("pos_rdata after the last reset", e, 128'(pos_rdata), 128'(0));
    end
    repeat (8) @(negedge clk);

    $display("lane %0d of %0d: position table gate open %0d cycles, closed %0d, %0d errors", LANE, LANES,
             gate_open_cycles, gate_closed_cycles, gate_errors);
    if (gate_open_cycles == 0 || gate_closed_cycles == 0 || gate_errors != 0) begin
      mismatch("position table gate: opens, closes, errors", 0, 128'(gate_open_cycles), 128'(gate_closed_cycles));
    end
    if (errors != 0) begin
      $display("FAIL tb_lane: %0d mismatches", errors);
      $fatal(1);
    end
    $display("PASS tb_lane: lane %0d of %0d, %0d positions, %0d writes, %0d pass sums and %0d coarse S3 match the model",
             LANE, LANES, positions_checked, stream_writes, stream_sums, stream_fourth);
    $display("PASS tb_lane: lane %0d of %0d, rewrites: %0d reads, %0d resets, %0d writes, %0d pass sums and %0d coarse S3 match the model",
             LANE, LANES, reads_checked, resets, writes_checked, sums_checked, fourth_checked);
    $finish;
  end

  // position table gate
  // A write must find the gate open when it is the lane's own element. Whether
  // the other lanes' writes open it is left to the design.
  logic gate_open;
  int unsigned gate_open_cycles;
  int unsigned gate_closed_cycles;
  int unsigned gate_errors;

  clock_gate_monitor #(
    .NAME("position table")
  ) gate_monitor (
    .clk(clk),
    .enable(dut.u_position_table.u_gate.enable),
    .test_enable(dut.u_position_table.u_gate.test_enable),
    .gated_clk(dut.u_position_table.u_gate.gated_clk),
    .rst(rst),
    .unit_test_enable(test_enable),
    .may_open(pos_we || test_enable),
    .must_open(pos_we && int'(pos_index) % LANES == LANE),
    .open_now(gate_open),
    .open_cycles(gate_open_cycles),
    .closed_cycles(gate_closed_cycles),
    .errors(gate_errors)
  );

  // bad-input runs: +break=closed holds the gate's enable low, and must fail
  initial begin
    string mode;
    if ($value$plusargs("break=%s", mode)) begin
      $display("tb_lane: break %s", mode);
      if (mode == "closed") begin
        force dut.u_position_table.u_gate.enable = 1'b0;
      end else begin
        mismatch({"unknown break ", mode}, 0, 0, 0);
      end
    end
  end

  initial begin
    #1000000;
    $display("FAIL tb_lane: timeout");
    $fatal(1);
  end

endmodule
