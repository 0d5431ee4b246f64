// Residual store: eight single-port banks, read crossbar and write path
//
// Element e lives in bank e mod 8, word e div 8 of one half (words 0 to 15) or the
// other (16 to 31). The store follows every issued group down its own pipeline: it
// reads the group's elements at LANE_READ_STAGE, hands each lane its word at
// LANE_RES_STAGE, and at RES_WRITE_STAGE writes the lanes' updated residual into the
// other half if the pass writes. With five or six lanes a pass needs more than one
// access per bank and cycle, so each bank then queues its writes until it has a
// cycle without a read. The loader fills the half that the first pass reads.
module kivu_residual_store
  import kivu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // group issue, S0
  input  logic issue_valid,
  input  logic [7:0] issue_base,
  input  logic issue_coarse,
  input  logic issue_half,
  input  logic issue_write,

  // lanes
  output logic [LANES-1:0][2*RES_BITS-1:0] res_rdata,
  input  logic [LANES-1:0] wr_valid,
  input  logic [LANES-1:0][6:0] wr_group,
  input  logic [LANES-1:0][2*RES_BITS-1:0] wr_data,
  output logic write_pending,

  // loader
  input  logic load_valid,
  input  logic [4:0] load_beat,
  input  logic load_half,
  input  logic [127:0] load_data
);

  localparam int BANKS = 8;
  localparam int READ_STAGE = LANE_READ_STAGE;
  localparam int WRITE_STAGE = RES_WRITE_STAGE;

  // Seven cycles between read and write is odd, so with up to four lanes the writes
  // of a pass land on banks that its reads leave free and need no queue.
  localparam bit QUEUED = LANES > 4;
  localparam int QUEUE_DEPTH = 8;

  if (LANES < 2 || LANES > 6) begin : g_lanes_unsupported
    $fatal(1, "kivu_residual_store: LANES = %0d, the store supports 2 to 6 lanes", LANES);
  end

  if (WRITE_STAGE - READ_STAGE != 7 || LANE_RES_STAGE != READ_STAGE + 2) begin : g_stages_unsupported
    $fatal(1, "kivu_residual_store: pipeline offsets differ from the bank schedule");
  end

  // group pipeline
  logic valid_at [1:WRITE_STAGE-1];
  logic [7:0] base_at [1:WRITE_STAGE-1];
  logic coarse_at [1:READ_STAGE-1];
  logic half_at [1:WRITE_STAGE-1];
  logic write_at [1:WRITE_STAGE-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage < WRITE_STAGE; stage++) begin
        valid_at[stage] <= 1'b0;
      end
    end else begin
      valid_at[1] <= issue_valid;
      for (int stage = 2; stage < WRITE_STAGE; stage++) begin
        valid_at[stage] <= valid_at[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    base_at[1] <= issue_base;
    coarse_at[1] <= issue_coarse;
    half_at[1] <= issue_half;
    write_at[1] <= issue_write;
    for (int stage = 2; stage < WRITE_STAGE; stage++) begin
      base_at[stage] <= base_at[stage-1];
      half_at[stage] <= half_at[stage-1];
      write_at[stage] <= write_at[stage-1];
    end
    for (int stage = 2; stage < READ_STAGE; stage++) begin
      coarse_at[stage] <= coarse_at[stage-1];
    end
  end

  // read requests, one stage before the address reaches the banks
  logic [7:0] read_element [LANES];
  logic [LANES-1:0] read_lane;
  logic [BANKS-1:0] read_hit;
  logic [4:0] read_word [BANKS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_element[lane] = base_at[READ_STAGE-1] + 8'(lane);
      if (coarse_at[READ_STAGE-1]) begin
        read_lane[lane] = valid_at[READ_STAGE-1] && read_element[lane] < 8'(COARSE_ELEMENTS);
      end else begin
        read_lane[lane] = valid_at[READ_STAGE-1] && read_element[lane] < 8'(ELEMENTS);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      read_hit[bank] = 1'b0;
      read_word[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (read_lane[lane] && read_element[lane][2:0] == 3'(bank)) begin
          read_hit[bank] = 1'b1;
          read_word[bank] = {half_at[READ_STAGE-1], read_element[lane][6:3]};
        end
      end
    end
  end

  // write requests from the lanes
  logic [7:0] write_element [LANES];
  logic [BANKS-1:0] write_hit;
  logic [4:0] write_word [BANKS];
  logic [2*RES_BITS-1:0] write_data [BANKS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_element[lane] = base_at[WRITE_STAGE-1] + 8'(lane);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      write_hit[bank] = 1'b0;
      write_word[bank] = '0;
      write_data[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (valid_at[WRITE_STAGE-1] && write_at[WRITE_STAGE-1] && wr_valid[lane]
            && write_element[lane][2:0] == 3'(bank)) begin
          write_hit[bank] = 1'b1;
          write_word[bank] = {!half_at[WRITE_STAGE-1], write_element[lane][6:3]};
          write_data[bank] = wr_data[lane];
        end
      end
    end
  end

  // load writes, four samples a beat
  logic [BANKS-1:0] load_hit;
  logic [2*RES_BITS-1:0] load_sample [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      load_hit[bank] = load_valid && load_beat[0] == bank[2];
      load_sample[bank] = {
        RES_BITS'($signed(load_data[32*(bank%4)+16 +: 16])),
        RES_BITS'($signed(load_data[32*(bank%4) +: 16]))
      };
    end
  end

  // writes into the banks
  logic [BANKS-1:0] bank_write;
  logic [4:0] bank_write_word [BANKS];
  logic [2*RES_BITS-1:0] bank_write_data [BANKS];

  if (!QUEUED) begin : g_direct
    always_comb begin
      bank_write = write_hit;
      bank_write_word = write_word;
      bank_write_data = write_data;
    end

    assign write_pending = 1'b0;
  end else begin : g_queued
    // A write goes straight to its bank when the bank is free and nothing waits
    // before it, and into the bank's queue otherwise. Reads keep priority.
    logic [4:0] queue_word [BANKS][QUEUE_DEPTH];
    logic [2*RES_BITS-1:0] queue_data [BANKS][QUEUE_DEPTH];
    logic [$clog2(QUEUE_DEPTH)-1:0] head [BANKS];
    logic [$clog2(QUEUE_DEPTH)-1:0] tail [BANKS];
    logic [$clog2(QUEUE_DEPTH):0] count [BANKS];
    logic [BANKS-1:0] queue_busy;
    logic [BANKS-1:0] bank_free;
    logic [BANKS-1:0] push;
    logic [BANKS-1:0] pop;
    logic [WRITE_STAGE-1:1] writes_in_flight;

    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        queue_busy[bank] = count[bank] != '0;
        bank_free[bank] = !read_hit[bank] && !load_hit[bank];
        if (queue_busy[bank]) begin
          bank_write[bank] = bank_free[bank];
          bank_write_word[bank] = queue_word[bank][head[bank]];
          bank_write_data[bank] = queue_data[bank][head[bank]];
        end else begin
          bank_write[bank] = bank_free[bank] && write_hit[bank];
          bank_write_word[bank] = write_word[bank];
          bank_write_data[bank] = write_data[bank];
        end
        pop[bank] = queue_busy[bank] && bank_free[bank];
        push[bank] = write_hit[bank] && (queue_busy[bank] || !bank_free[bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          head[bank] <= '0;
          tail[bank] <= '0;
          count[bank] <= '0;
        end
      end else begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (push[bank]) begin
            tail[bank] <= tail[bank] + 1'b1;
          end
          if (pop[bank]) begin
            head[bank] <= head[bank] + 1'b1;
          end
          if (push[bank] && !pop[bank]) begin
            count[bank] <= count[bank] + 1'b1;
          end else if (pop[bank] && !push[bank]) begin
            count[bank] <= count[bank] - 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (push[bank]) begin
          queue_word[bank][tail[bank]] <= write_word[bank];
          queue_data[bank][tail[bank]] <= write_data[bank];
        end
      end
    end

    // a writing pass is done when its last group has left the queues
    always_comb begin
      for (int stage = 1; stage < WRITE_STAGE; stage++) begin
        writes_in_flight[stage] = valid_at[stage] && write_at[stage];
      end
    end

    assign write_pending = |writes_in_flight || |queue_busy;

    // queued writes target the half that no pass reads until they are done
    always_ff @(posedge clk) begin
      if (!rst) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          assert (!(push[bank] && count[bank] == ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH)))
          else $error("kivu_residual_store: write queue of bank %0d overflows", bank);
          assert (!(read_hit[bank] && queue_busy[bank]
                    && read_word[bank][4] == queue_word[bank][head[bank]][4]))
          else $error("kivu_residual_store: bank %0d reads a half with queued writes", bank);
        end
      end
    end
  end

  // bank ports
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [4:0] bank_addr [BANKS];
  logic [2*RES_BITS-1:0] bank_wdata [BANKS];
  logic [2*RES_BITS-1:0] bank_rdata [BANKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_hit | bank_write | load_hit;
      bank_we <= bank_write | load_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_write[bank]) begin
        bank_addr[bank] <= bank_write_word[bank];
      end else if (load_hit[bank]) begin
        bank_addr[bank] <= {load_half, load_beat[4:1]};
      end else if (read_hit[bank]) begin
        bank_addr[bank] <= read_word[bank];
      end
    end
  end

  // write data, one gate a bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_wdata
    logic wdata_clk;

    kivu_clock_gate u_gate (
      .clk(clk),
      .enable(rst || bank_write[bank] || load_hit[bank]),
      .test_enable(scan_en),
      .gated_clk(wdata_clk)
    );

    logic [2*RES_BITS-1:0] wdata;

    always_ff @(posedge wdata_clk) begin
      if (bank_write[bank]) begin
        wdata <= bank_write_data[bank];
      end else begin
        wdata <= load_sample[bank];
      end
    end

    assign bank_wdata[bank] = wdata;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    kivu_sram_32x46 u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .ce(bank_ce[bank]),
      .we(bank_we[bank]),
      .addr(bank_addr[bank]),
      .wdata(bank_wdata[bank]),
      .rdata(bank_rdata[bank])
    );
  end

  // read crossbar, in the cycle after the banks' clock edge
  logic [7:0] select_element [LANES];
  logic [BANKS-1:0] read_select [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      select_element[lane] = base_at[READ_STAGE] + 8'(lane);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_select[lane] <= BANKS'(1) << select_element[lane][2:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      res_rdata[lane] <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (read_select[lane][bank]) begin
          res_rdata[lane] <= bank_rdata[bank];
        end
      end
    end
  end

  // one access per bank and cycle, and the lanes agree on the group
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (32'(read_hit[bank]) + 32'(bank_write[bank]) + 32'(load_hit[bank]) <= 1)
        else $error("kivu_residual_store: bank %0d has two accesses in one cycle", bank);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (valid_at[WRITE_STAGE-1] && wr_valid[lane]) begin
          assert (32'(wr_group[lane]) * LANES == 32'(base_at[WRITE_STAGE-1]))
          else $error("kivu_residual_store: lane %0d writes group %0d out of turn", lane, wr_group[lane]);
        end
      end
    end
  end

endmodule
