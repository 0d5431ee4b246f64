// Steering table and fine rotation against the model's vectors in tests/cases/lane
module tb_sincos;
  import kivu_pkg::*;

  localparam int MAX_VECTORS = 4096;
  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic [15:0] theta = '0;
  logic [2*STEER_BITS-1:0] steer;
  logic [STEER_BITS:0] steer_sum;
  logic [STEER_BITS:0] expected_sum;

  always #5 clk = ~clk;

  kivu_sincos dut (
    .clk(clk),
    .theta(theta),
    .steer(steer),
    .steer_sum(steer_sum)
  );

  logic [15:0] thetas [MAX_VECTORS];
  logic [2*STEER_BITS-1:0] expected [MAX_VECTORS];
  int count;
  int errors;
  string cases;
  string line;
  int fd;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/lane";
    fd = $fopen({cases, "/sincos.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL tb_sincos: cannot open %s/sincos.txt", cases);
      $fatal(1);
    end
    count = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 3 || line.substr(0, 1) == "//") continue;
      if (count == MAX_VECTORS) begin
        $display("FAIL tb_sincos: more than %0d vectors", MAX_VECTORS);
        $fatal(1);
      end
      if ($sscanf(line, "%h %h", thetas[count], expected[count]) != 2) begin
        $display("FAIL tb_sincos: bad line: %s", line);
        $fatal(1);
      end
      count++;
    end
    $fclose(fd);
    if (count == 0) begin
      $display("FAIL tb_sincos: no vectors");
      $fatal(1);
    end

    errors = 0;
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        expected_sum = (STEER_BITS+1)'($signed(expected[cycle-LATENCY][STEER_BITS-1:0]))
                       + (STEER_BITS+1)'($signed(expected[cycle-LATENCY][2*STEER_BITS-1:STEER_BITS]));
        if (steer !== expected[cycle-LATENCY] || steer_sum !== expected_sum) begin
          errors++;
          if (errors <= 20) begin
            $display("  theta %h: steer %h sum %h, expected %h sum %h", thetas[cycle-LATENCY],
                     steer, steer_sum, expected[cycle-LATENCY], expected_sum);
          end
        end
      end
      if (cycle < count) theta = thetas[cycle];
    end
    if (errors != 0) begin
      $display("FAIL tb_sincos: %0d of %0d phases wrong", errors, count);
      $fatal(1);
    end
    $display("PASS tb_sincos: %0d phases match the model", count);
    $finish;
  end

endmodule
