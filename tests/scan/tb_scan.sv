// Scan shift of a kivu_doa netlist through all sixteen chains
`timescale 1ns / 1ps

module tb_scan;

  `include "chains.svh"

  // Each stream flushes the chains with zeros, walks a single one through them
  // and then shifts random bits, every part longer than the longest chain.
  localparam int PART = MAX_LENGTH + 16;
  localparam int CYCLES = 3 * PART + MAX_LENGTH;
  localparam int WALKING_ONE = PART;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [127:0] det_in_data = '0;
  logic det_in_valid = 1'b0;
  logic det_in_first = 1'b0;
  logic [1:0] det_in_tag = '0;
  logic [127:0] det_out_data;
  logic det_out_valid;
  logic det_out_first;
  logic [1:0] det_out_tag;
  logic [63:0] res_in_data = '0;
  logic res_in_valid = 1'b0;
  logic [3:0] res_in_tag = '0;
  logic [63:0] res_out_data;
  logic res_out_valid;
  logic [3:0] res_out_tag;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kivu_doa dut (.*);

  // shift clocks, 100 MHz, in phase
  always #5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  logic stream [CHAINS][CYCLES];
  int errors [CHAINS];
  int first_error [CHAINS];
  int arrival [CHAINS];

  function automatic bit stream_bit(int chain, int cycle, ref logic [31:0] state);
    if (cycle < WALKING_ONE) begin
      return 1'b0;
    end
    if (cycle < 2 * PART) begin
      return cycle == WALKING_ONE;
    end
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin
    logic [31:0] state;
    int failed;
    logic seen;

    // streams
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stream[chain][cycle] = stream_bit(chain, cycle, state);
      end
      errors[chain] = 0;
      first_error[chain] = -1;
      arrival[chain] = -1;
    end

    // shift
    // scan_out is sampled at the falling edge, after the shifts so far, and the
    // next bit is driven there for the coming rising edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen = scan_out[chain] ^ INVERT[chain];
        if (cycle >= WALKING_ONE && cycle < 2 * PART + LENGTH[chain] && seen && arrival[chain] < 0) begin
          arrival[chain] = cycle - WALKING_ONE;
        end
        if (cycle >= WALKING_ONE && seen !== stream[chain][cycle - LENGTH[chain]]) begin
          if (errors[chain] == 0) begin
            first_error[chain] = cycle;
          end
          errors[chain]++;
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end

    // results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && arrival[chain] == LENGTH[chain]) begin
        $display("PASS chain %0d: %0d stages, %s at scan_out, %0d bits checked", chain, LENGTH[chain],
                 INVERT[chain] ? "inverted" : "true", CYCLES - WALKING_ONE);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d stages expected, first one after %0d shifts, %0d of %0d bits wrong from cycle %0d",
                 chain, LENGTH[chain], arrival[chain], errors[chain], CYCLES - WALKING_ONE, first_error[chain]);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
