// Core half of the register bridge and the core register file.
// A request is taken when the synchronised request is high and the core half
// has seen it low since the last reset of either domain, so no access is ever
// replayed. The held address and data are copied into core registers, the
// access is carried out, and the acknowledge stays high until the request
// falls. Either reset returns this half to idle with the acknowledge low.
module kivu_bridge_core #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic cfg_rst,
  input  logic test_enable,
  input  logic bridge_req,
  input  logic bridge_we,
  input  logic [7:0] bridge_index,
  input  logic [31:0] bridge_wdata,
  output logic bridge_ack,
  output logic bridge_err,
  output logic [31:0] bridge_rdata,
  output logic [1:0] copy_id,
  output logic copy_en,
  output logic [2:0] target_limit,
  output logic [31:0] thresh,
  input  logic busy,
  input  logic [3:0] buffer_count,
  input  logic [2:0] results_queued,
  input  logic [31:0] det_count,
  input  logic [31:0] newton_max,
  output logic newton_max_clear,
  input  logic [31:0] det_cycles,
  input  logic drop,
  output logic pos_we,
  output logic [6:0] pos_index,
  output logic [7:0] pos_wdata,
  input  logic [LANES-1:0][7:0] pos_rdata
);

  // register indices, byte address bits 9:2
  localparam logic [7:0] CTRL = 8'h40;
  localparam logic [7:0] THRESH = 8'h41;
  localparam logic [7:0] STATUS = 8'h42;
  localparam logic [7:0] DET_COUNT = 8'h43;
  localparam logic [7:0] DROP_COUNT = 8'h44;
  localparam logic [7:0] NEWTON_MAX = 8'h45;
  localparam logic [7:0] DET_CYCLES = 8'h46;

  // bridge request
  // The synchroniser has no reset, so after a reset it shows the true request
  // level and a request left high by an abandoned access is never taken.
  logic request;

  kivu_sync req_sync (
    .clk(clk),
    .rst(1'b0),
    .d(bridge_req),
    .q(request)
  );

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    POSITION_READ,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic ready;
  logic access_we;
  logic [7:0] access_index;
  logic [31:0] access_wdata;
  logic bridge_reset;
  logic start;

  assign bridge_reset = rst || cfg_rst;
  assign start = state == IDLE && ready && request;

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      state <= IDLE;
      ready <= 1'b0;
      bridge_ack <= 1'b0;
    end else begin
      if (!request) begin
        ready <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!access_we && access_index[7]) begin
            state <= POSITION_READ;
          end else begin
            bridge_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        POSITION_READ: begin
          bridge_ack <= 1'b1;
          state <= ACKNOWLEDGE;
        end
        default: begin
          if (!request) begin
            bridge_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // clock gate
  logic register_clk;
  logic gate_enable;

  assign gate_enable = rst || state != IDLE || start || pos_we || drop;

  kivu_clock_gate clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(register_clk)
  );

  // access registers
  always_ff @(posedge register_clk) begin
    if (start) begin
      access_we <= bridge_we;
      access_index <= bridge_index;
      access_wdata <= bridge_wdata;
    end
  end

  // access decode
  logic execute;
  logic is_position;
  logic known;
  logic write_ctrl;
  logic write_thresh;
  logic write_position;
  logic position_busy;

  assign execute = state == EXECUTE;
  assign is_position = access_index[7];
  assign known = is_position || (access_index[7:3] == 5'h08 && access_index[2:0] != 3'd7);
  assign write_ctrl = execute && access_we && access_index == CTRL;
  assign write_thresh = execute && access_we && access_index == THRESH;
  assign position_busy = access_we && is_position && busy;
  assign write_position = execute && access_we && is_position && !busy;

  // Reads of DROP_COUNT and NEWTON_MAX clear the register in the cycle that
  // samples the answer, so no event falls between two reads.
  logic drop_count_clear;

  assign drop_count_clear = execute && !access_we && access_index == DROP_COUNT;
  assign newton_max_clear = execute && !access_we && access_index == NEWTON_MAX;

  // control registers
  logic [1:0] limit_minus_one;
  logic [31:0] drop_count;

  always_ff @(posedge register_clk) begin
    if (rst) begin
      copy_id <= 2'd0;
      copy_en <= 1'b0;
      limit_minus_one <= 2'd3;
      thresh <= '0;
      drop_count <= '0;
    end else begin
      if (write_ctrl) begin
        copy_id <= access_wdata[1:0];
        copy_en <= access_wdata[2];
        limit_minus_one <= access_wdata[9:8];
      end
      if (write_thresh) begin
        thresh <= access_wdata;
      end
      if (drop_count_clear) begin
        drop_count <= 32'(drop);
      end else if (drop) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

  assign target_limit = {1'b0, limit_minus_one} + 3'd1;

  // position table port
  // Element e sits in lane e mod LANES. The lane number is registered with
  // the index to keep the divider off the read path.
  logic [2:0] pos_lane;

  always_ff @(posedge register_clk) begin
    if (execute && is_position) begin
      pos_index <= access_index[6:0];
      pos_wdata <= access_wdata[7:0];
      pos_lane <= 3'(access_index[6:0] % 7'(LANES));
    end
    if (rst) begin
      pos_we <= 1'b0;
    end else begin
      pos_we <= write_position;
    end
  end

  // read data
  logic [31:0] register_value;

  always_comb begin
    case (access_index)
      CTRL: register_value = {22'd0, limit_minus_one, 5'd0, copy_en, copy_id};
      THRESH: register_value = thresh;
      STATUS: register_value = {21'd0, results_queued, 3'd0, busy, buffer_count};
      DET_COUNT: register_value = det_count;
      DROP_COUNT: register_value = drop_count;
      NEWTON_MAX: register_value = newton_max;
      DET_CYCLES: register_value = det_cycles;
      default: register_value = '0;
    endcase
  end

  // held answer, stable while the acknowledge is high
  always_ff @(posedge register_clk) begin
    if (execute) begin
      bridge_err <= !known || position_busy;
      bridge_rdata <= access_we || !known ? 32'd0 : register_value;
    end
    if (state == POSITION_READ) begin
      bridge_rdata <= {24'd0, pos_rdata[pos_lane]};
    end
  end

endmodule
