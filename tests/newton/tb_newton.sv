// Unit test of kivu_newton and kivu_peak against the reference model's vectors
module tb_newton
  import kivu_pkg::*;
#(
  parameter int LANES = 4
);

  // total to result: a zoom total goes through the combine register and four
  // stages, and the last coarse total waits for its S3 and three more atoms
  localparam int ZOOM_PEAK_STAGES = 5;
  localparam int COARSE_PEAK_STAGES = ZOOM_PEAK_STAGES + 1 + COARSE_CLASSES - 1;
  localparam int COARSE_SPACING = (COARSE_ELEMENTS + LANES - 1) / LANES + 1;
  localparam int ZOOM_SPACING = (ELEMENTS + LANES - 1) / LANES;
  localparam int TIMEOUT = 2000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // unit under test
  logic sums_valid;
  logic [TAG_BITS-1:0] sums_tag;
  logic [LANES-1:0][1:0][C_BITS-1:0] sum_c;
  logic [LANES-1:0][1:0][M1_BITS-1:0] sum_m1;
  logic [LANES-1:0][1:0][M2_BITS-1:0] sum_m2;
  logic total_valid;
  logic [TAG_BITS-1:0] total_tag;
  logic [1:0][C_BITS-1:0] total_c;
  logic [1:0][C_BITS-1:0] total_s1;
  logic [1:0][C_BITS-1:0] total_s2;
  logic table_clear;
  logic insert_valid;
  logic [1:0] insert_index;
  logic [FREQ_BITS-1:0] insert_w;
  logic [1:0][C_BITS-1:0] insert_c;
  logic solve_start;
  logic [2:0] solve_count;
  logic solve_done;
  logic angle_done;
  logic [MAX_TARGETS-1:0][FREQ_BITS-1:0] comp_w;
  logic [MAX_TARGETS-1:0][1:0][AMP_BITS-1:0] comp_x;
  logic [MAX_TARGETS-1:0][1:0][AMP_BITS-1:0] comp_delta;
  logic [31:0] thresh;
  logic coarse_done;
  logic [FREQ_BITS-1:0] coarse_best_w;
  logic coarse_stop;
  logic zoom_done;
  logic [FREQ_BITS-1:0] zoom_best_w;
  logic [1:0][C_BITS-1:0] zoom_best_c;

  kivu_newton #(
    .LANES(LANES)
  ) newton (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .sums_valid(sums_valid),
    .sums_tag(sums_tag),
    .sum_c(sum_c),
    .sum_m1(sum_m1),
    .sum_m2(sum_m2),
    .total_valid(total_valid),
    .total_tag(total_tag),
    .total_c(total_c),
    .total_s1(total_s1),
    .total_s2(total_s2),
    .table_clear(table_clear),
    .insert_valid(insert_valid),
    .insert_index(insert_index),
    .insert_w(insert_w),
    .insert_c(insert_c),
    .solve_start(solve_start),
    .solve_count(solve_count),
    .solve_done(solve_done),
    .angle_done(angle_done),
    .comp_w(comp_w),
    .comp_x(comp_x),
    .comp_delta(comp_delta)
  );

  kivu_peak peak (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .thresh(thresh),
    .total_valid(total_valid),
    .total_tag(total_tag),
    .total_c(total_c),
    .total_s1(total_s1),
    .total_s2(total_s2),
    .coarse_done(coarse_done),
    .coarse_best_w(coarse_best_w),
    .coarse_stop(coarse_stop),
    .zoom_done(zoom_done),
    .zoom_best_w(zoom_best_w),
    .zoom_best_c(zoom_best_c)
  );

  // Every check runs on the falling edge, and every event is due after the
  // rising edge whose count it carries.
  int unsigned edges = 0;
  int errors = 0;
  int checks = 0;
  int unsigned last_peak_edge;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  typedef struct {
    int unsigned due;
    logic [TAG_BITS-1:0] tag;
    logic [1:0][C_BITS-1:0] c;
  } total_event_t;

  typedef struct {
    int unsigned due;
    logic [1:0] index;
    logic [FREQ_BITS-1:0] w;
  } angle_event_t;

  typedef struct {
    int unsigned due;
    logic zoom;
    logic [FREQ_BITS-1:0] w;
    logic stop;
    logic [1:0][C_BITS-1:0] c;
  } peak_event_t;

  total_event_t total_queue [$];
  angle_event_t angle_queue [$];
  peak_event_t peak_queue [$];

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("tb_newton: edge %0d: %s", edges, what);
    end
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      if (total_queue.size() > 0 && total_queue[0].due == edges) begin
        checks++;
        if (!total_valid || total_tag != total_queue[0].tag || total_c != total_queue[0].c) begin
          fail($sformatf("total: valid %0d tag %h c %h, expected tag %h c %h", total_valid, total_tag, total_c,
                         total_queue[0].tag, total_queue[0].c));
        end
        void'(total_queue.pop_front());
      end else if (total_valid) begin
        fail("total without sums");
      end
      if (angle_queue.size() > 0 && angle_queue[0].due == edges) begin
        checks++;
        if (!angle_done || comp_w[angle_queue[0].index] != angle_queue[0].w) begin
          fail($sformatf("angle %0d: done %0d w %h, expected %h", angle_queue[0].index, angle_done,
                         comp_w[angle_queue[0].index], angle_queue[0].w));
        end
        void'(angle_queue.pop_front());
      end else if (angle_done) begin
        fail("angle_done without a Newton pass");
      end
      if (peak_queue.size() > 0 && peak_queue[0].due == edges) begin
        checks++;
        if (peak_queue[0].zoom) begin
          if (!zoom_done || zoom_best_w != peak_queue[0].w || zoom_best_c != peak_queue[0].c) begin
            fail($sformatf("zoom: done %0d w %h c %h, expected w %h c %h", zoom_done, zoom_best_w, zoom_best_c,
                           peak_queue[0].w, peak_queue[0].c));
          end
        end else begin
          if (!coarse_done || coarse_best_w != peak_queue[0].w || coarse_stop != peak_queue[0].stop) begin
            fail($sformatf("coarse: done %0d w %h stop %0d, expected w %h stop %0d", coarse_done, coarse_best_w,
                           coarse_stop, peak_queue[0].w, peak_queue[0].stop));
          end
        end
        void'(peak_queue.pop_front());
      end else if (coarse_done || zoom_done) begin
        fail("peak result without a search");
      end
    end
  end

  // driving, always from a falling edge for the next rising edge
  logic [1:0][C_BITS-1:0] last_c;

  task automatic send_sums(input int gap, input logic [2:0] kind, input logic [5:0] index,
                           input logic [1:0][C_BITS-1:0] c, input logic [1:0][M1_BITS-1:0] m1,
                           input logic [1:0][M2_BITS-1:0] m2);
    repeat (gap) begin
      sums_valid = 1'b0;
      @(negedge clk);
    end
    sums_valid = 1'b1;
    sums_tag = {kind, index};
    for (int p = 0; p < 2; p++) begin
      logic [C_BITS-1:0] rest_c;
      logic [M1_BITS-1:0] rest_m1;
      logic [M2_BITS-1:0] rest_m2;
      rest_c = c[p];
      rest_m1 = m1[p];
      rest_m2 = m2[p];
      for (int l = 1; l < LANES; l++) begin
        sum_c[l][p] = $urandom;
        sum_m1[l][p] = {$urandom, $urandom};
        sum_m2[l][p] = {$urandom, $urandom};
        rest_c -= sum_c[l][p];
        rest_m1 -= sum_m1[l][p];
        rest_m2 -= sum_m2[l][p];
      end
      sum_c[0][p] = rest_c;
      sum_m1[0][p] = rest_m1;
      sum_m2[0][p] = rest_m2;
    end
    total_queue.push_back('{due: edges + TREE_STAGES, tag: {kind, index}, c: c});
    @(negedge clk);
    sums_valid = 1'b0;
  endtask

  // A coarse pass's class sums: S0, S1 and S2 with sums_valid and S3 on the c
  // channel in the next cycle, the passes of a search as far apart as the
  // lanes send them.
  task automatic send_class_sums(input logic [5:0] index, input logic [3:0][1:0][C_BITS-1:0] classes);
    logic [1:0][M1_BITS-1:0] s1;
    logic [1:0][M2_BITS-1:0] s2;
    for (int p = 0; p < 2; p++) begin
      s1[p] = M1_BITS'($signed(classes[1][p]));
      s2[p] = M2_BITS'($signed(classes[2][p]));
    end
    while (index != '0 && edges < last_peak_edge + COARSE_SPACING) begin
      @(negedge clk);
    end
    send_sums(0, KIND_COARSE, index, classes[0], s1, s2);
    last_peak_edge = edges;
    for (int p = 0; p < 2; p++) begin
      logic [C_BITS-1:0] rest_c;
      rest_c = classes[3][p];
      for (int l = 1; l < LANES; l++) begin
        sum_c[l][p] = $urandom;
        rest_c -= sum_c[l][p];
      end
      sum_c[0][p] = rest_c;
    end
    @(negedge clk);
    for (int l = 0; l < LANES; l++) begin
      sum_c[l] = {$urandom, $urandom};
      sum_m1[l] = {$urandom, $urandom, $urandom};
      sum_m2[l] = {$urandom, $urandom, $urandom};
    end
  endtask

  task automatic settle();
    int waited;
    waited = 0;
    while (total_queue.size() > 0 || angle_queue.size() > 0 || peak_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail("expected events never came");
        total_queue.delete();
        angle_queue.delete();
        peak_queue.delete();
      end
    end
  endtask

  task automatic insert(input logic [1:0] index, input logic [FREQ_BITS-1:0] w, input logic [1:0][C_BITS-1:0] c);
    insert_valid = 1'b1;
    insert_index = index;
    insert_w = w;
    insert_c = c;
    @(negedge clk);
    insert_valid = 1'b0;
    @(negedge clk);
  endtask

  task automatic expect_entry(input logic [1:0] index, input logic [FREQ_BITS-1:0] w,
                              input logic [1:0][AMP_BITS-1:0] x);
    checks++;
    if (comp_w[index] != w || comp_x[index] != x) begin
      fail($sformatf("entry %0d: w %h x %h, expected w %h x %h", index, comp_w[index], comp_x[index], w, x));
    end
  endtask

  logic [47:0] field [20];
  int steps = 0;
  int solves = 0;
  int searches = 0;

  task automatic run_file(input string path);
    int fd;
    string line;
    string op;
    int count;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 1 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      op = line.substr(0, 0);
      for (int f = 0; f < 20; f++) begin
        field[f] = '0;
      end
      if (line.len() > 2) begin
        count = $sscanf(line.substr(2, line.len() - 1), "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8],
                        field[9], field[10], field[11], field[12], field[13], field[14], field[15], field[16],
                        field[17]);
      end
      case (op)
        "W": begin
          settle();
          for (int n = 0; n < MAX_TARGETS; n++) begin
            insert(2'(n), field[n][15:0], '0);
          end
        end
        "N": begin
          send_sums(int'(field[0]), KIND_NEWTON, 6'(field[1]), {field[3][31:0], field[2][31:0]},
                    {field[5][39:0], field[4][39:0]}, {field[7], field[6]});
          angle_queue.push_back('{due: edges - 1 + TREE_STAGES + STEP_STAGES, index: field[1][1:0],
                                  w: field[8][15:0]});
          steps++;
        end
        "R": begin
          send_sums(0, KIND_REBUILD, 6'($urandom), {$urandom, $urandom}, {$urandom, $urandom, $urandom},
                    {$urandom, $urandom, $urandom});
        end
        "X": begin
          settle();
          insert(field[0][1:0], field[1][15:0], {field[3][31:0], field[2][31:0]});
          expect_entry(field[0][1:0], field[1][15:0], {field[5][22:0], field[4][22:0]});
        end
        "G": begin
          send_sums(0, KIND_GRAM, {2'd0, field[0][1:0], field[1][1:0]}, {field[3][31:0], field[2][31:0]},
                    {$urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom});
        end
        "B": begin
          send_sums(0, KIND_CORRELATE, {4'd0, field[0][1:0]}, {field[2][31:0], field[1][31:0]},
                    {$urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom});
        end
        "S": begin
          int unsigned start_edge;
          int waited;
          settle();
          solve_start = 1'b1;
          solve_count = field[0][2:0];
          start_edge = edges + 1;
          @(negedge clk);
          solve_start = 1'b0;
          waited = 0;
          while (!solve_done && waited < 4 * TIMEOUT) begin
            @(negedge clk);
            waited++;
          end
          checks++;
          if (!solve_done) begin
            fail("solve_done never came");
          end else if (edges - start_edge + 1 != field[1]) begin
            fail($sformatf("solve of %0d took %0d cycles, expected %0d", field[0], edges - start_edge + 1, field[1]));
          end
          for (int n = 0; n < MAX_TARGETS; n++) begin
            checks++;
            if (n < int'(field[0]) && comp_delta[n] != {field[3 + 2 * n][22:0], field[2 + 2 * n][22:0]}) begin
              fail($sformatf("delta %0d: %h, expected %h", n, comp_delta[n],
                             {field[3 + 2 * n][22:0], field[2 + 2 * n][22:0]}));
            end
            if (comp_x[n] != {field[11 + 2 * n][22:0], field[10 + 2 * n][22:0]}) begin
              fail($sformatf("x %0d after solve: %h, expected %h", n, comp_x[n],
                             {field[11 + 2 * n][22:0], field[10 + 2 * n][22:0]}));
            end
          end
          solves++;
        end
        "T": begin
          thresh = field[0][31:0];
        end
        "P": begin
          while (edges < last_peak_edge + ZOOM_SPACING) begin
            @(negedge clk);
          end
          send_sums(0, field[0][0] ? KIND_ZOOM : KIND_COARSE, field[1][5:0], {field[3][31:0], field[2][31:0]},
                    {$urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom});
          last_peak_edge = edges;
        end
        "Q": begin
          send_class_sums(field[0][5:0], {field[8][31:0], field[7][31:0], field[6][31:0], field[5][31:0],
                                          field[4][31:0], field[3][31:0], field[2][31:0], field[1][31:0]});
        end
        "C": begin
          peak_queue.push_back('{due: last_peak_edge - 1 + TREE_STAGES + COARSE_PEAK_STAGES, zoom: 1'b0,
                                 w: field[0][15:0], stop: field[1][0], c: '0});
          settle();
        end
        "Z": begin
          peak_queue.push_back('{due: last_peak_edge - 1 + TREE_STAGES + ZOOM_PEAK_STAGES, zoom: 1'b1,
                                 w: field[0][15:0], stop: 1'b0, c: {field[2][31:0], field[1][31:0]}});
          searches++;
        end
        "I": begin
          settle();
          insert(field[0][1:0], zoom_best_w, zoom_best_c);
          expect_entry(field[0][1:0], field[1][15:0], {field[3][22:0], field[2][22:0]});
        end
        default: begin
          fail({"unknown line: ", line});
        end
      endcase
    end
    $fclose(fd);
    settle();
  endtask

  string cases;

  initial begin
    sums_valid = 1'b0;
    sums_tag = '0;
    sum_c = '0;
    sum_m1 = '0;
    sum_m2 = '0;
    table_clear = 1'b0;
    insert_valid = 1'b0;
    insert_index = '0;
    insert_w = '0;
    insert_c = '0;
    solve_start = 1'b0;
    solve_count = 3'd1;
    thresh = '0;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/newton";
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    run_file({cases, "/step.txt"});
    run_file({cases, "/insert.txt"});
    run_file({cases, "/solve.txt"});
    run_file({cases, "/peak.txt"});

    // a clear empties the table
    table_clear = 1'b1;
    @(negedge clk);
    table_clear = 1'b0;
    for (int n = 0; n < MAX_TARGETS; n++) begin
      checks++;
      if (comp_w[n] != '0 || comp_x[n] != '0 || comp_delta[n] != '0) begin
        fail($sformatf("entry %0d after clear", n));
      end
    end

    $display("tb_newton LANES=%0d: %0d steps, %0d solves, %0d searches, %0d checks, %0d errors",
             LANES, steps, solves, searches, checks, errors);
    if (errors == 0 && steps > 0 && solves > 0 && searches > 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "tb_newton failed");
    end
  end

  initial begin
    #20000000;
    $display("FAIL");
    $fatal(1, "tb_newton timed out");
  end

endmodule
