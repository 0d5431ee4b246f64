// Register port in the cfg_clk domain and the cfg half of the bridge.
// The port decodes each request, answers ID, SCRATCH, PORT_STATUS and every
// error it can see locally, and passes valid core accesses over a four-phase
// bridge whose idle state is request low and acknowledge low. Address and
// data cross as held data, stable while the bridge request or acknowledge is
// high. An access in flight when the core reset arrives ends with an error.
module kivu_reg_port #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic core_rst,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic cfg_err,
  output logic [31:0] cfg_rdata,
  output logic bridge_req,
  output logic bridge_we,
  output logic [7:0] bridge_index,
  output logic [31:0] bridge_wdata,
  input  logic bridge_ack,
  input  logic bridge_err,
  input  logic [31:0] bridge_rdata
);

  localparam logic [15:0] VERSION = 16'h0002;
  localparam logic [31:0] ID_VALUE = {VERSION, 8'd0, 8'(LANES)};

  // port registers
  logic request;
  logic write;
  logic [13:0] word;
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    request <= cfg_req;
    write <= cfg_we;
    word <= cfg_addr[15:2];
    wdata <= cfg_wdata;
  end

  // bridge acknowledge
  logic acknowledge;

  kivu_sync ack_sync (
    .clk(clk),
    .rst(1'b0),
    .d(bridge_ack),
    .q(acknowledge)
  );

  // address decode
  logic is_id;
  logic is_scratch;
  logic is_port_status;
  logic is_core_register;
  logic is_core_writable;
  logic is_position;
  logic is_core;
  logic local_error;

  assign is_id = word == 14'h0000;
  assign is_scratch = word == 14'h0001;
  assign is_port_status = word == 14'h0002;
  assign is_core_register = word[13:3] == 11'h008 && word[2:0] != 3'd7;
  assign is_core_writable = word[13:1] == 13'h0020;
  assign is_position = word[13:7] == 7'h01;
  assign is_core = is_core_register || is_position;
  assign local_error = !(is_id || is_scratch || is_port_status || is_core)
                       || (write && !(is_scratch || is_core_writable || is_position));

  // The bridge may start only when the core is out of reset and the core
  // half has dropped its acknowledge of the previous access.
  logic core_ready;

  assign core_ready = !core_rst && !acknowledge && !bridge_req;

  // After a reset we take a request only once cfg_req has been seen low, so
  // an access abandoned by the reset is never served again. The flag is
  // cleared in the first reset cycle only, because a request may arrive while
  // the synchronised reset is still asserted.
  logic armed;
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= rst;
    if (!request) begin
      armed <= 1'b1;
    end else if (rst && !reset_seen) begin
      armed <= 1'b0;
    end
  end

  // access sequence
  typedef enum logic [1:0] {
    IDLE,
    BRIDGE,
    RESPOND
  } state_t;

  state_t state;
  logic [31:0] scratch;
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (is_id) begin
      local_rdata = ID_VALUE;
    end
    if (is_scratch) begin
      local_rdata = scratch;
    end
    if (is_port_status) begin
      local_rdata = {31'd0, core_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      scratch <= '0;
      bridge_req <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request && armed) begin
            if (local_error || (is_core && !core_ready)) begin
              cfg_ack <= 1'b1;
              cfg_err <= 1'b1;
              cfg_rdata <= '0;
              state <= RESPOND;
            end else if (is_core) begin
              bridge_req <= 1'b1;
              state <= BRIDGE;
            end else begin
              if (write) begin
                scratch <= wdata;
              end
              cfg_ack <= 1'b1;
              cfg_err <= 1'b0;
              cfg_rdata <= write ? 32'd0 : local_rdata;
              state <= RESPOND;
            end
          end
        end
        BRIDGE: begin
          if (core_rst) begin
            bridge_req <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_err <= 1'b1;
            cfg_rdata <= '0;
            state <= RESPOND;
          end else if (acknowledge) begin
            bridge_req <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_err <= bridge_err;
            cfg_rdata <= bridge_rdata;
            state <= RESPOND;
          end
        end
        default: begin
          if (!request && !acknowledge) begin
            cfg_ack <= 1'b0;
            cfg_err <= 1'b0;
            cfg_rdata <= '0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held bridge data
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      bridge_we <= write;
      bridge_index <= word[7:0];
      bridge_wdata <= wdata;
    end
  end

endmodule
