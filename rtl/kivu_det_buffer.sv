// Detection buffer: eight slots of 32 beats in two 256 x 64 SRAMs side by side.
// Slots fill and drain in ring order, so the loader always reads the oldest
// complete detection. A taken beat is written one cycle later from a write
// register, and that write wins over a load read in the same cycle.
module kivu_det_buffer (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [1:0] copy_id,
  input  logic copy_en,
  input  logic [127:0] beat_data,
  input  logic beat_valid,
  input  logic beat_first,
  input  logic [1:0] beat_tag,
  output logic det_ready,
  input  logic load_req,
  input  logic [4:0] load_beat,
  output logic load_grant,
  output logic load_data_valid,
  output logic [127:0] load_data,
  input  logic load_done,
  output logic [3:0] slots_full,
  output logic drop
);

  localparam int SLOTS = 8;
  localparam logic [4:0] LAST_BEAT = 5'd31;

  logic capturing;
  logic [1:0] capture_tag;
  logic [4:0] capture_beat;
  logic [2:0] write_slot;
  logic [2:0] read_slot;
  logic [3:0] full_count;
  logic write_valid;
  logic [7:0] write_address;
  logic [127:0] write_data;
  logic read_pending;

  // capture decisions
  logic ours;
  logic take_first;
  logic take_next;
  logic take;
  logic overflow;
  logic abort;
  logic complete;

  assign ours = beat_valid && copy_en && beat_tag == copy_id;
  assign take_first = ours && beat_first && full_count != 4'(SLOTS);
  assign overflow = ours && beat_first && full_count == 4'(SLOTS);
  assign abort = beat_valid && beat_first && capturing;
  assign take_next = beat_valid && !beat_first && capturing && beat_tag == capture_tag;
  assign take = take_first || take_next;
  assign complete = take_next && capture_beat == LAST_BEAT;

  // clock gate
  // Every flop below holds its value when the enable is low, so the gate
  // changes no behaviour.
  logic buffer_clk;
  logic gate_enable;

  assign gate_enable = rst || take || abort || overflow || write_valid || load_req
                       || read_pending || load_data_valid || load_done || drop;

  kivu_clock_gate clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(buffer_clk)
  );

  // capture state
  always_ff @(posedge buffer_clk) begin
    if (take_first) begin
      capture_tag <= beat_tag;
      capture_beat <= 5'd1;
    end else if (take_next) begin
      capture_beat <= capture_beat + 5'd1;
    end
    if (rst) begin
      capturing <= 1'b0;
    end else if (take_first) begin
      capturing <= 1'b1;
    end else if (abort || complete) begin
      capturing <= 1'b0;
    end
  end

  // slot ring
  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
      full_count <= '0;
      drop <= 1'b0;
    end else begin
      if (complete) begin
        write_slot <= write_slot + 3'd1;
      end
      if (load_done) begin
        read_slot <= read_slot + 3'd1;
      end
      full_count <= full_count + {3'd0, complete} - {3'd0, load_done};
      drop <= abort || overflow;
    end
  end

  assign det_ready = full_count != 4'd0;
  assign slots_full = full_count;

  // write register
  always_ff @(posedge buffer_clk) begin
    if (take) begin
      write_address <= {write_slot, take_first ? 5'd0 : capture_beat};
      write_data <= beat_data;
    end
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take;
    end
  end

  // SRAM access
  logic sram_enable;
  logic [7:0] sram_address;
  logic [127:0] sram_data;

  assign load_grant = load_req && !write_valid;
  assign sram_enable = write_valid || load_req;
  assign sram_address = write_valid ? write_address : {read_slot, load_beat};

  kivu_sram_256x64 sram_low (
    .clk(clk),
    .test_enable(test_enable),
    .ce_in(sram_enable),
    .we_in(write_valid),
    .addr_in(sram_address),
    .wd_in(write_data[63:0]),
    .rd_out(sram_data[63:0])
  );

  kivu_sram_256x64 sram_high (
    .clk(clk),
    .test_enable(test_enable),
    .ce_in(sram_enable),
    .we_in(write_valid),
    .addr_in(sram_address),
    .wd_in(write_data[127:64]),
    .rd_out(sram_data[127:64])
  );

  // load read data
  always_ff @(posedge buffer_clk) begin
    if (read_pending) begin
      load_data <= sram_data;
    end
    if (rst) begin
      read_pending <= 1'b0;
      load_data_valid <= 1'b0;
    end else begin
      read_pending <= load_grant;
      load_data_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(load_req && !det_ready))
        else $error("load request with no detection waiting");
      assert (!(load_done && !det_ready))
        else $error("load done with no detection waiting");
    end
  end

endmodule
