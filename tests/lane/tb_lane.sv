// One lane against the model's vectors in tests/cases/lane
module tb_lane #(
  parameter int LANES = 4,
  parameter int LANE = 1
);
  import kivu_pkg::*;

  localparam int MAX_CYCLES = 1024;
  localparam int MAX_PASSES = 64;
  localparam int DRAIN = LANE_SUM_STAGE + 8;

  logic clk = 1'b0;
  logic rst = 1'b1;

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
    .test_enable(1'b0),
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

  task automatic load_vectors();
    int valid;
    int first;
    int last;
    int gram;
    int coarse;
    $readmemh({cases, "/positions.hex"}, positions);
    fd = open_vectors("stream.txt");
    cycles = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 3 || line.substr(0, 1) == "//") continue;
      if (cycles == MAX_CYCLES) begin
        $display("FAIL tb_lane: more than %0d stream lines", MAX_CYCLES);
        $fatal(1);
      end
      fields = $sscanf(line, "%d %d %d %h %h %h %h %h %d %h %h %h", valid, first, last,
                       s_group[cycles], s_w[cycles], s_w_b[cycles], s_x_in[cycles],
                       s_x_out[cycles], gram, s_tag[cycles], s_r[cycles], s_u[cycles]);
      if (fields != 12) begin
        $display("FAIL tb_lane: bad stream line: %s", line);
        $fatal(1);
      end
      s_valid[cycles] = valid[0];
      s_first[cycles] = first[0];
      s_last[cycles] = last[0];
      s_gram[cycles] = gram[0];
      cycles++;
    end
    $fclose(fd);
    fd = open_vectors("sums.txt");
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

  initial begin
    int sums_index;
    int first_write;
    int first_sums;
    int first_issue;
    int first_last;
    int valid_groups;
    int coarse_passes;

    if (!$value$plusargs("cases=%s", cases)) begin
      $sformat(cases, "tests/cases/lane/lanes%0d_lane%0d", LANES, LANE);
    end
    load_vectors();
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

    // stream, one vector line per cycle
    sums_index = 0;
    first_write = -1;
    first_sums = -1;
    first_issue = -1;
    first_last = -1;
    valid_groups = 0;
    for (int cycle = 0; cycle < cycles + DRAIN; cycle++) begin
      @(negedge clk);
      if (wr_valid === 1'b1 && first_write < 0) first_write = cycle;
      if (sums_valid === 1'b1 && first_sums < 0) first_sums = cycle;
      check_outputs(cycle, sums_index);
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
      end else begin
        elem_valid = 1'b0;
        elem_first = 1'b0;
        elem_last = 1'b0;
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
    $display("latency: write %0d cycles after issue, sums %0d cycles after the last group",
             first_write - first_issue, first_sums - first_last);
    if (writes_checked != valid_groups) mismatch("writes checked", 0, 128'(writes_checked), 128'(valid_groups));
    if (sums_checked != passes) mismatch("sums checked", 0, 128'(sums_checked), 128'(passes));
    coarse_passes = 0;
    for (int n = 0; n < passes; n++) coarse_passes += int'(e_coarse[n]);
    if (fourth_checked != coarse_passes || coarse_passes == 0) mismatch("S3 checked", 0, 128'(fourth_checked), 128'(coarse_passes));
    if (errors != 0) begin
      $display("FAIL tb_lane: %0d mismatches", errors);
      $fatal(1);
    end
    $display("PASS tb_lane: lane %0d of %0d, %0d positions, %0d writes, %0d pass sums and %0d coarse S3 match the model",
             LANE, LANES, positions_checked, writes_checked, sums_checked, fourth_checked);
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL tb_lane: timeout");
    $fatal(1);
  end

endmodule
