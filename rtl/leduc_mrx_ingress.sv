// S0: ingress register, skid queue and operation insertion
//
// Every port beat lands in the capture register with no logic in front, so a beat accepted while
// the cache stalls has to wait in a two-entry queue, and in_tready is lowered early enough that the
// beats still in flight always find room. in_conn and in_seq are only valid on a segment's first beat, so
// later beats take them from the first as they are captured. A context operation from the register
// file takes its place at the port's next segment boundary. It goes out once every beat accepted
// before that boundary has left, and ahead of the beats accepted after it. While hold is high the
// output stops between segments, so a drain never leaves half a segment in the pipeline.
module leduc_mrx_ingress
  import leduc_mrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,

  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [255:0] in_tdata,
  input  logic         in_tlast,
  input  logic [9:0]   in_conn,
  input  logic [31:0]  in_seq,
  input  logic [5:0]   in_count,

  input  logic         op_valid,
  output logic         op_ready,
  input  kind_t        op_kind,
  input  logic [9:0]   op_conn,
  input  logic [127:0] op_data,

  output logic         out_valid,
  input  logic         out_ready,
  output raw_beat_t    out_beat,

  output logic         idle,
  output logic         beat_in
);

  typedef struct packed {
    logic         last;
    logic [9:0]   conn;
    logic [31:0]  seq;
    logic [5:0]   count;
    logic [255:0] data;
  } port_beat_t;

  typedef struct packed {
    logic         last;
    logic         pause;
    logic [9:0]   conn;
    logic [31:0]  seq;
    logic [5:0]   count;
    logic [255:0] data;
  } queued_beat_t;

  // capture register
  logic       capture_valid;
  port_beat_t capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= in_tvalid && in_tready;
    end
  end

  always_ff @(posedge clk) begin
    capture.last <= in_tlast;
    capture.conn <= in_conn;
    capture.seq <= in_seq;
    capture.count <= in_count;
    capture.data <= in_tdata;
  end

  assign beat_in = capture_valid;

  // later beats of a segment numbered from the first
  // A beat is tagged with pause when in_tvalid is low in the cycle after it. The tag is read from
  // in_tvalid itself, so that it leaves with the beat when the beat goes straight on.
  logic         port_between;
  logic [31:0]  port_seq;
  logic [9:0]   port_conn;
  queued_beat_t captured;

  always_comb begin
    captured.last = capture.last;
    captured.pause = !in_tvalid;
    captured.conn = port_between ? capture.conn : port_conn;
    captured.seq = port_between ? capture.seq : port_seq;
    captured.count = capture.count;
    captured.data = capture.data;
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      port_seq <= captured.seq + 32'(capture.count);
      port_conn <= captured.conn;
    end
  end

  // skid queue, entry 0 is the head
  queued_beat_t queue [2];
  logic [1:0]   queue_count;
  logic         from_queue;
  logic         head_valid;
  queued_beat_t head;

  assign from_queue = queue_count != 2'd0;
  assign head_valid = from_queue || capture_valid;
  assign head = from_queue ? queue[0] : captured;

  // output and operation slot
  logic between;
  logic op_marked;
  logic [1:0] op_ahead;
  logic op_at_head;
  logic insert_op;
  logic pop;
  logic push;

  // The port's ready is registered, so one beat of the next segment is always taken before hold
  // can lower it. That beat waits in the queue: the output, not the port, stops at the boundary.
  logic stopped;

  assign stopped = hold && between;
  assign op_at_head = op_marked && op_ahead == 2'd0;
  assign insert_op = op_at_head && between && !stopped;
  assign out_valid = !stopped && (insert_op || head_valid);
  assign pop = out_ready && head_valid && !op_at_head && !stopped;
  assign op_ready = out_ready && insert_op;
  assign push = capture_valid && !(pop && !from_queue);

  always_comb begin
    out_beat = '0;
    if (insert_op) begin
      out_beat.kind = op_kind;
      out_beat.conn = op_conn;
      out_beat.seg_first = 1'b1;
      out_beat.seg_last = 1'b1;
      out_beat.data[127:0] = op_data;
    end else begin
      out_beat.kind = KIND_DATA;
      out_beat.conn = head.conn;
      out_beat.seg_first = between;
      out_beat.seg_last = head.last;
      out_beat.pause = head.pause;
      out_beat.seq = head.seq;
      out_beat.count = head.count;
      out_beat.data = head.data;
    end
  end

  logic [1:0] queue_count_next;
  logic [1:0] queue_left;

  assign queue_count_next = queue_count + 2'(push) - 2'(pop && from_queue);
  assign queue_left = queue_count - 2'(pop && from_queue);

  always_ff @(posedge clk) begin
    if (pop && from_queue) begin
      queue[0] <= queue[1];
    end
    if (push && queue_left == 2'd0) begin
      queue[0] <= captured;
    end
    if (push && queue_left != 2'd0) begin
      queue[1] <= captured;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      between <= 1'b1;
    end else begin
      queue_count <= queue_count_next;
      if (pop) begin
        between <= head.last;
      end
    end
  end

  // port side
  // The beat accepted in this cycle is only seen next cycle, so in_tready assumes it came and keeps
  // room for it and for one more beat accepted before the low level takes effect.
  logic port_between_next;
  logic room;

  assign port_between_next = capture_valid ? capture.last : port_between;
  assign room = (3'(queue_count_next) + 3'(in_tready)) <= 3'd1;

  // An operation is marked in the first cycle in which the port is between segments, with the count
  // of beats accepted before then that are still inside after this cycle's pop. Beats accepted from
  // then on wait behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      op_marked <= 1'b0;
      op_ahead <= 2'd0;
    end else begin
      if (op_ready) begin
        op_marked <= 1'b0;
      end else if (op_valid && !op_marked && port_between_next) begin
        op_marked <= 1'b1;
        op_ahead <= queue_count_next;
      end else if (op_marked && pop) begin
        op_ahead <= op_ahead - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_between <= 1'b1;
      in_tready <= 1'b0;
    end else begin
      port_between <= port_between_next;
      in_tready <= room && !(hold && port_between_next);
    end
  end

  assign idle = stopped;

endmodule
