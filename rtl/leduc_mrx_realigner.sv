// Realigner, stages S3 and S4
//
// S3 rotates each stripped beat to the accumulator's fill level, and S4 merges it with the bytes
// already waiting there, sending out a full 32-byte beat whenever one is complete and flushing the
// rest at the segment's last beat and at a beat after which the segment pauses. A flushed beat can
// complete two output beats at once, so S4 keeps a two-beat output queue and the input never stalls
// for it. The hole rides with the output beat
// whose lanes it sits between, and a hole on a beat boundary stays with the earlier beat.
module leduc_mrx_realigner
  import leduc_mrx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  output logic in_ready,
  input  stripped_beat_t in_beat,

  output logic out_valid,
  input  logic out_ready,
  output stripped_beat_t out_beat
);

  // input skid
  // The skid select steers every bit of the beat, so we keep one copy of it for the control
  // fields and one for each group of four data lanes, with keep so that synthesis leaves them.
  localparam int GROUPS = LANES / 4;

  logic skid_valid;
  stripped_beat_t skid_beat;
  logic beat_valid;
  stripped_beat_t beat;
  logic take;
  logic skid_valid_next;
  logic [GROUPS:0] skid_select;

  assign beat_valid = skid_valid | (in_valid & in_ready);
  assign skid_valid_next = skid_valid ? ~take : (in_valid & in_ready & ~take);

  logic [255:0] skid_data;
  logic [255:0] in_data;
  logic [255:0] arrival_data;

  assign skid_data = skid_beat.data;
  assign in_data = in_beat.data;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      arrival_data[32*group +: 32] = skid_select[group] ? skid_data[32*group +: 32] : in_data[32*group +: 32];
    end
    beat = skid_select[GROUPS] ? skid_beat : in_beat;
    beat.data = arrival_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  for (genvar copy = 0; copy <= GROUPS; copy++) begin : g_skid_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        skid_select[copy] <= 1'b0;
      end else begin
        skid_select[copy] <= skid_valid_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_beat <= in_beat;
    end
  end

  // S3: rotate to the fill level
  logic [4:0] fill;
  logic [5:0] total;
  logic [255:0] rotated;
  logic [5:0] hole_at;
  logic [2:0] hole_size;
  logic [5:0] split_lane;
  logic hole_before_split;
  logic [31:0] seq_after;
  logic [1:0] outputs;
  logic [4:0] source [LANES];

  logic [255:0] beat_data;

  assign beat_data = beat.data;
  assign total = {1'b0, fill} + beat.count;
  assign hole_at = {1'b0, fill} + beat.hole.pos;
  assign hole_size = 3'(beat.hole.mask[0]) + 3'(beat.hole.mask[1]) + 3'(beat.hole.mask[2]) + 3'(beat.hole.mask[3]);
  // raw seq of the input lane that lands on accumulator lane 32
  assign split_lane = 6'd32 - {1'b0, fill};
  assign hole_before_split = beat.hole.valid & (beat.hole.pos != 6'd0) & (beat.hole.pos <= split_lane);
  // the lane and marker bytes make at most 36, so only the low byte is added
  // Both sums are formed at once, and the late hole compare only picks one.
  logic [8:0] split_low_bare;
  logic [8:0] split_low_hole;
  logic [8:0] split_low;

  assign split_low_bare = {1'b0, beat.seq0[7:0]} + {3'd0, split_lane};
  assign split_low_hole = {1'b0, beat.seq0[7:0]} + {3'd0, split_lane} + {6'd0, hole_size};
  assign split_low = hole_before_split ? split_low_hole : split_low_bare;
  assign seq_after = {split_low[8] ? beat.seq0[31:8] + 24'd1 : beat.seq0[31:8], split_low[7:0]};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane] = 5'(lane) - fill;
      rotated[8*lane +: 8] = beat_data[8*source[lane] +: 8];
    end
  end

  always_comb begin
    if (beat.kind != KIND_DATA) begin
      outputs = 2'd1;
    end else if (beat.seg_last || beat.pause) begin
      outputs = (total > 6'd32) ? 2'd2 : 2'd1;
    end else begin
      outputs = (total >= 6'd32) ? 2'd1 : 2'd0;
    end
  end

  logic s3_valid;
  stripped_beat_t s3_beat;
  logic [4:0] s3_fill;
  logic [5:0] s3_total;
  logic [31:0] s3_seq_after;
  logic [1:0] s3_outputs;
  logic s3_consume;
  stripped_beat_t staged;

  assign take = beat_valid & (~s3_valid | s3_consume);

  always_comb begin
    staged = beat;
    staged.data = rotated;
    staged.hole.pos = hole_at;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 5'd0;
    end else if (take & (beat.kind == KIND_DATA)) begin
      fill <= (beat.seg_last || beat.pause) ? 5'd0 : total[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (take) begin
      s3_valid <= 1'b1;
    end else if (s3_consume) begin
      s3_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s3_beat <= staged;
      s3_fill <= fill;
      s3_total <= total;
      s3_seq_after <= seq_after;
      s3_outputs <= outputs;
    end
  end

  // S4: accumulator and output queue
  logic [255:0] accumulator;
  logic [31:0] accumulator_seq0;
  hole_t pending;
  logic first_pending;
  logic [1:0] queue_valid;
  stripped_beat_t queue [2];

  logic drain;
  logic [1:0] queued;
  logic [1:0] kept;
  logic [1:0] produced;

  assign out_valid = queue_valid[0];
  assign out_beat = queue[0];
  assign drain = queue_valid[0] & out_ready;
  assign queued = 2'(queue_valid[0]) + 2'(queue_valid[1]);
  assign kept = queued - 2'(drain);
  assign s3_consume = s3_valid & ({1'b0, kept} + {1'b0, s3_outputs} <= 3'd2);
  assign produced = s3_consume ? s3_outputs : 2'd0;

  // merge with the waiting bytes
  logic [255:0] low;
  logic [255:0] high;
  logic [255:0] s3_data;

  assign s3_data = s3_beat.data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      low[8*lane +: 8] = (5'(lane) < s3_fill) ? accumulator[8*lane +: 8] : s3_data[8*lane +: 8];
    end
  end

  assign high = s3_data;

  // a marker split over two input beats lands twice on one position
  hole_t merged;
  logic merged_high;

  always_comb begin
    merged.valid = pending.valid | s3_beat.hole.valid;
    merged.pos = pending.valid ? pending.pos : s3_beat.hole.pos;
    merged.mask = (pending.valid ? pending.mask : 4'd0) | (s3_beat.hole.valid ? s3_beat.hole.mask : 4'd0);
    merged.bytes = (pending.valid ? pending.bytes : 32'd0) | (s3_beat.hole.valid ? s3_beat.hole.bytes : 32'd0);
    merged.seq = pending.valid ? pending.seq : s3_beat.hole.seq;
  end

  assign merged_high = merged.pos > 6'd32;

  // the beats produced
  stripped_beat_t first;
  stripped_beat_t second;
  logic emits;
  logic wraps;

  assign emits = s3_outputs != 2'd0;
  assign wraps = s3_total >= 6'd32;

  always_comb begin
    first = s3_beat;
    first.seg_first = s3_beat.seg_first | first_pending;
    first.seg_last = s3_beat.seg_last & (s3_total <= 6'd32);
    first.pause = s3_beat.pause & (s3_total <= 6'd32);
    first.seq0 = (s3_fill == 5'd0) ? s3_beat.seq0 : accumulator_seq0;
    first.count = wraps ? 6'd32 : s3_total;
    first.hole = merged;
    first.hole.valid = merged.valid & ~merged_high;
    first.data = low;
  end

  always_comb begin
    second = s3_beat;
    second.seg_first = 1'b0;
    second.seg_last = s3_beat.seg_last;
    second.pause = s3_beat.pause;
    second.seq0 = s3_seq_after;
    second.count = s3_total - 6'd32;
    second.hole = merged;
    second.hole.valid = merged.valid & merged_high;
    second.hole.pos = merged.pos - 6'd32;
    second.data = high;
  end

  // a hole past lane 32 waits for the next output beat
  hole_t carried;

  always_comb begin
    carried = merged;
    if (emits) begin
      carried.valid = merged.valid & merged_high;
      carried.pos = merged.pos - 6'd32;
    end
    if (s3_beat.seg_last || s3_beat.pause) begin
      carried.valid = 1'b0;
    end
  end

  // waiting bytes and hole
  always_ff @(posedge clk) begin
    if (s3_consume) begin
      accumulator <= wraps ? high : low;
      if (wraps) begin
        accumulator_seq0 <= s3_seq_after;
      end else if (s3_fill == 5'd0) begin
        accumulator_seq0 <= s3_beat.seq0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      first_pending <= 1'b0;
    end else if (s3_consume & (s3_beat.kind == KIND_DATA)) begin
      pending <= carried;
      first_pending <= ~emits & (s3_beat.seg_first | first_pending);
    end
  end

  // output queue, entry 0 is the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
    end else begin
      queue_valid[0] <= (kept + produced) >= 2'd1;
      queue_valid[1] <= ({1'b0, kept} + {1'b0, produced}) >= 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (kept == 2'd0) begin
      queue[0] <= first;
    end else if (drain) begin
      queue[0] <= queue[1];
    end
    if (kept == 2'd0) begin
      queue[1] <= second;
    end else if (kept == 2'd1) begin
      queue[1] <= first;
    end
  end

endmodule
