// Register file and counters, core side of the register port
//
// A request arrives as a level from the clk_cfg side, with its address, data and tag held stable, and
// is taken once when the synchronised level is seen high. Register accesses finish in that cycle. A
// write of CTX_CMD sends a context operation into the ingress and waits until it has left the pipeline
// before acknowledging. The acknowledge carries the request's tag back. If the request level falls
// before the acknowledge, the cfg side was reset, so we let the operation finish and drop the
// acknowledge. After a core reset no request is taken for RESET_WAIT cycles, so a request that the
// cfg side saw acknowledged before the reset is never taken again.
module leduc_mrx_register_file
  import leduc_mrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         request_level,
  input  logic         request_tag,
  input  logic         request_write,
  input  logic [7:0]   request_addr,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge_level,
  output logic         acknowledge_tag,
  output logic [31:0]  acknowledge_rdata,

  output logic         op_valid,
  input  logic         op_ready,
  output kind_t        op_kind,
  output logic [9:0]   op_conn,
  output logic [127:0] op_data,
  input  logic         op_done_valid,
  input  kind_t        op_done_kind,
  input  logic [127:0] op_done_data,

  input  events_t      events,
  input  logic         status_init_busy,
  input  logic         status_fifo_open,
  input  logic         status_abort_busy,
  output logic [15:0]  max_ulpdu
);

  localparam logic [31:0] ID_VALUE = 32'h4D52_5801;
  localparam logic [31:0] COMMAND_BITS = 32'h8000_03FF;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_MAX_ULPDU = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CTX_CMD = 8'h08;

  localparam int COUNTERS = 10;

  // Three clk_cfg periods of 10 ns (the acknowledge synchroniser and the edge that drops the
  // level), the 1 ns crossing and three core cycles of request synchroniser and take make 34
  // cycles from the release, rounded up to 40.
  localparam int RESET_WAIT = 40;

  // request level from clk_cfg
  logic requested;

  leduc_mrx_synchronizer #(
    .WIDTH(1)
  ) request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (requested)
  );

  // registers
  logic [3:0][31:0] context_data;
  logic [31:0]      command;
  logic [31:0]      counter [COUNTERS];

  assign op_kind = kind_t'(command[31] ? KIND_CTX_WRITE : KIND_CTX_READ);
  assign op_conn = command[9:0];
  assign op_data = context_data;

  // counter events, in address order from FPDU_OK; the two FPDU bits flag the tail and head FPDUs
  logic [1:0] increment [COUNTERS];

  assign increment[0] = 2'(events.fpdu_ok[0]) + 2'(events.fpdu_ok[1]);
  assign increment[1] = 2'(events.crc_error[0]) + 2'(events.crc_error[1]);
  assign increment[2] = 2'(events.len_error);
  assign increment[3] = 2'(events.marker_error);
  assign increment[4] = 2'(events.seq_gap);
  assign increment[5] = 2'(events.uninit_drop) + 2'(events.unframed_drop);
  assign increment[6] = 2'(events.abort_chunk);
  assign increment[7] = 2'(events.fab_reset_loss);
  assign increment[8] = 2'(events.beat_in);
  assign increment[9] = 2'(events.cache_miss);

  // read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (request_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_MAX_ULPDU: read_value = {16'd0, max_ulpdu};
      ADDR_STATUS: read_value = {29'd0, status_abort_busy, status_fifo_open, status_init_busy};
      8'h04, 8'h05, 8'h06, 8'h07: read_value = context_data[request_addr[1:0]];
      ADDR_CTX_CMD: read_value = command;
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (request_addr == 8'h10 + 8'(i)) begin
            read_value = counter[i];
          end
        end
      end
    endcase
  end

  // wait after a core reset
  logic [5:0] wait_count;
  logic       waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 6'(RESET_WAIT);
    end else if (waiting) begin
      wait_count <= wait_count - 6'd1;
    end
  end

  assign waiting = wait_count != 6'd0;

  // handshake
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_ACK
  } state_t;

  state_t state;
  logic   cancelled;
  logic   take;
  logic   take_write;

  assign take = state == STATE_IDLE && requested && !waiting;
  assign take_write = take && request_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      cancelled <= 1'b0;
      acknowledge_level <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          cancelled <= 1'b0;
          if (take_write && request_addr == ADDR_CTX_CMD) begin
            op_valid <= 1'b1;
            state <= STATE_ISSUE;
          end else if (take) begin
            acknowledge_level <= 1'b1;
            state <= STATE_ACK;
          end
        end
        STATE_ISSUE: begin
          if (!requested) begin
            cancelled <= 1'b1;
          end
          if (op_ready) begin
            op_valid <= 1'b0;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (!requested) begin
            cancelled <= 1'b1;
          end
          if (op_done_valid) begin
            if (cancelled || !requested) begin
              state <= STATE_IDLE;
            end else begin
              acknowledge_level <= 1'b1;
              state <= STATE_ACK;
            end
          end
        end
        default: begin
          if (!requested) begin
            acknowledge_level <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // The tag is loaded only as the acknowledge rises, so it comes back with a finished access and never
  // with an operation still in the pipeline. Neither register is reset, because the cfg side can still
  // be sampling them when a core reset drops the acknowledge.
  logic acknowledge_raise;

  assign acknowledge_raise = (take && !(take_write && request_addr == ADDR_CTX_CMD))
    || (state == STATE_WAIT && op_done_valid && !cancelled && requested);

  always_ff @(posedge clk) begin
    if (take && !request_write) begin
      acknowledge_rdata <= read_value;
    end
    if (acknowledge_raise) begin
      acknowledge_tag <= request_tag;
    end
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (rst) begin
      max_ulpdu <= 16'hFFFF;
      context_data <= '0;
      command <= 32'd0;
    end else begin
      if (take_write && request_addr == ADDR_MAX_ULPDU) begin
        max_ulpdu <= request_wdata[15:0];
      end
      if (take_write && request_addr[7:2] == 6'b000001) begin
        context_data[request_addr[1:0]] <= request_wdata;
      end
      if (take_write && request_addr == ADDR_CTX_CMD) begin
        command <= request_wdata & COMMAND_BITS;
      end
      if (state == STATE_WAIT && op_done_valid && op_done_kind == KIND_CTX_READ) begin
        context_data <= op_done_data;
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        counter[i] <= 32'd0;
      end else if (take_write && request_addr == 8'h10 + 8'(i)) begin
        counter[i] <= 32'(increment[i]);
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

endmodule
