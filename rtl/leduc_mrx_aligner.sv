// Aligner, S7-S8: turns emissions into chunks of granules for the crossing FIFO.
// In S7 we rotate the tail's ULPDU piece behind the partial granule (carry) of the open chunk and the
// head's piece to byte 0 of a fresh chunk, build the descriptors and count the granules, keeping the
// chunk and ULPDU state there so that nothing waits for S8. S8 lays the granules out in allocation
// order (descriptor slots, data granules, descriptor-only chunks), numbers them from the allocation
// pointer and hands them to the FIFO write side, with the CRC verdicts following a cycle later.
module leduc_mrx_aligner
  import leduc_mrx_pkg::*;
#(
  parameter int LIST = 8
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  output logic in_ready,
  input  emission_t in_beat,

  // cache entry fields
  output logic [INDEX_WIDTH-1:0] crc_rd_index,
  input  logic [31:0] crc_rd_value,
  output logic crc_wr_en,
  output logic [INDEX_WIDTH-1:0] crc_wr_index,
  output logic [31:0] crc_wr_value,
  output logic [INDEX_WIDTH-1:0] align_rd_index,
  input  aligner_fields_t align_rd_fields,
  output logic align_wr_en,
  output logic [INDEX_WIDTH-1:0] align_wr_index,
  output aligner_fields_t align_wr_fields,

  output logic release_valid,
  output logic [INDEX_WIDTH-1:0] release_index,

  output logic op_done_valid,
  output kind_t op_done_kind,
  output logic [127:0] op_done_data,

  output logic [1:0] fpdu_ok,
  output logic [1:0] crc_error,
  output logic abort_chunk,

  // FIFO write side
  input  logic fifo_open,
  input  logic fifo_drain,
  input  logic out_ready,
  input  logic out_ready_next,
  output logic out_valid,
  output logic [7:0] out_row,
  output logic [2:0] out_column,
  output logic [3:0] out_count,
  output logic [LIST-1:0] out_write,
  output logic [LIST-1:0][63:0] out_granule,
  output logic [LIST-1:0] out_tail_verdict,
  output logic [LIST-1:0] out_head_verdict,
  output logic out_descriptor_valid,
  output logic [6:0] out_descriptor_row,
  output logic [2:0] out_descriptor_column,
  output logic [63:0] out_descriptor,
  output logic out_descriptor_verdict,
  output logic out_tail_ok,
  output logic out_head_ok,
  output logic [2:0] out_closed
);

  function automatic logic [63:0] descriptor(
    input logic [31:0] seq,
    input logic [CONN_WIDTH-1:0] conn,
    input logic [8:0] count,
    input logic first,
    input logic last,
    input logic crc_valid,
    input logic abort
  );
    descriptor_t value;
    value = '0;
    value.seq = seq;
    value.conn = conn;
    value.count = count;
    value.first = first;
    value.last = last;
    value.crc_valid = crc_valid;
    value.abort = abort;
    return value;
  endfunction

  function automatic logic [2:0] granules(input logic [5:0] bytes, input logic round_up);
    return round_up ? 3'((bytes + 6'd7) >> 3) : 3'(bytes >> 3);
  endfunction

  // S7 shadow of the chunk and ULPDU state after the last beat taken
  aligner_fields_t flags_q;
  logic chunk_open_q;
  logic [8:0] chunk_count_q;
  logic chunk_first_q;
  logic chunk_last_q;
  logic [31:0] chunk_seq_q;
  logic [4:0] carry_merged_q;
  logic [3:0] carry_stream_q;
  logic chunk_near_full_q;
  logic [5:0] chunk_room_q;
  logic [2:0] chunk_full_granules_q;

  // S8 register
  logic s8_valid;
  kind_t s8_kind;
  logic [INDEX_WIDTH-1:0] s8_index;
  logic [CONN_WIDTH-1:0] s8_conn;
  logic s8_seg_last;
  logic [3:0] s8_count;
  logic [3:0] s8_tail_count;
  logic [2:0] s8_head_count;
  logic [319:0] s8_merged;
  // head_stream bytes 30 and 31 are not kept, because a head's payload starts behind its two
  // length bytes and leaves them zero.
  logic [239:0] s8_head_stream;
  logic [63:0] s8_descriptor_a;
  logic [63:0] s8_descriptor_b;
  logic [63:0] s8_descriptor_h;
  logic [2:0] s8_granules_a;
  logic s8_verdict_only;
  logic s8_slot_a;
  logic s8_split;
  logic s8_verdict_a;
  logic s8_tail_end;
  logic s8_head_end;
  logic s8_head_bytes;
  logic s8_abort_here;
  logic s8_abort_t;
  logic s8_open_new;
  logic [2:0] s8_open_position;
  logic s8_old_valid;
  logic s8_old_verdict;
  logic [63:0] s8_old_granule;
  aligner_fields_t s8_flags;
  logic [4:0] s8_closed_flags;
  logic [4:0] s8_aborted_flags;
  logic [2:0] s8_closed;
  logic [2:0] s8_aborted;
  logic s8_needs_out;
  logic s8_hold_a;
  logic s8_hold_b;
  logic s8_hold_h;
  logic [LIST-1:0][63:0] merged_granule;
  logic [4:0][63:0] stream_granule;

  assign merged_granule = {192'd0, s8_merged};
  assign stream_granule = {80'd0, s8_head_stream};

  logic take;
  logic advance;
  logic in_ready_q;

  assign in_ready = in_ready_q;
  assign take = in_valid && in_ready_q;

  // part decode
  emission_t beat;
  logic is_data;
  logic tail_on;
  logic head_on;
  logic tail_payload;
  logic head_payload;
  logic tail_empty;
  logic head_empty;
  logic tail_bytes;
  logic head_bytes;
  logic tail_end;
  logic head_end;
  logic [5:0] tail_length;
  logic [5:0] head_length;
  logic tail_new;
  logic head_new;
  logic tail_last;
  logic head_last;
  logic is_op;

  assign beat = in_beat;
  assign is_data = beat.kind == KIND_DATA;
  assign is_op = beat.kind == KIND_CTX_WRITE || beat.kind == KIND_CTX_READ;
  // The parser clears both parts of anything but framed data, so a valid part needs no kind check.
  assign tail_on = beat.tail.valid;
  assign head_on = beat.head.valid;
  assign tail_payload = tail_on && beat.tail.payload_valid;
  assign head_payload = head_on && beat.head.payload_valid;
  assign tail_empty = tail_on && !beat.tail.payload_valid && beat.tail.ulpdu_empty;
  assign head_empty = head_on && !beat.head.payload_valid && beat.head.ulpdu_empty;
  assign tail_bytes = tail_payload || tail_empty;
  assign head_bytes = head_payload || head_empty;
  assign tail_end = tail_on && beat.tail.fpdu_end;
  assign head_end = head_on && beat.head.fpdu_end;
  assign tail_length = tail_payload ? {1'b0, beat.tail.payload_hi} + {5'd0, !beat.tail.payload_lo[0]} : 6'd0;
  assign head_length = head_payload ? {1'b0, beat.head.payload_hi} - {1'b0, beat.head.payload_lo} + 6'd1 : 6'd0;
  assign tail_new = tail_bytes && (beat.tail.ulpdu_first || tail_empty);
  assign head_new = head_bytes && (beat.head.ulpdu_first || head_empty);
  assign tail_last = tail_bytes && (beat.tail.ulpdu_last || tail_empty);
  assign head_last = head_bytes && (beat.head.ulpdu_last || head_empty);

  // context fields: from the cache at a segment's start, unless S8 still holds this connection
  logic bypass;
  aligner_fields_t context_in;

  assign bypass = s8_valid && s8_index == beat.index && s8_conn == beat.conn;
  assign context_in = (beat.seg_first && !bypass) ? align_rd_fields : flags_q;
  assign align_rd_index = beat.index;

  // raw sequence number of a lane; marker bytes at hole.pos 0 are already behind seq0
  logic [2:0] hole_count;
  logic [31:0] tail_seq;
  logic [31:0] split_seq;
  logic [31:0] head_seq;

  // The offset is below 64, so only the low byte is added and the high bytes step by the carry.
  function automatic logic [31:0] lane_seq(input emission_t value, input logic [2:0] skip, input logic [5:0] lane);
    logic [7:0] offset;
    logic [8:0] low;
    offset = {2'd0, lane};
    if (value.hole.valid && value.hole.pos != 6'd0 && lane >= value.hole.pos) begin
      offset = offset + {5'd0, skip};
    end
    low = {1'b0, value.seq0[7:0]} + {1'b0, offset};
    return {low[8] ? value.seq0[31:8] + 24'd1 : value.seq0[31:8], low[7:0]};
  endfunction

  assign hole_count = 3'(beat.hole.mask[0]) + 3'(beat.hole.mask[1]) + 3'(beat.hole.mask[2]) + 3'(beat.hole.mask[3]);

  // first chunk of the tail: the open one, or a new one; near 256 bytes it may fill up and split
  logic chunk_open;
  logic [8:0] count_before;
  logic [2:0] carry_before;
  logic near_full;
  logic split;
  logic fills;
  logic [5:0] rest;
  logic [8:0] count_a;
  logic slot_a;
  logic active_a;
  logic full_close;
  logic last_a;
  logic final_close;
  logic closes_a;
  logic verdict_a;
  logic closes_b;
  logic verdict_only;
  logic closes_h;

  // A chunk is left open only inside a segment, so the next emission always continues it, and the
  // count reads 0 while no chunk is open.
  assign chunk_open = chunk_open_q;
  assign count_before = chunk_count_q;
  assign carry_before = chunk_count_q[2:0];
  assign near_full = chunk_open && chunk_near_full_q;
  assign split = near_full && tail_length > chunk_room_q;
  assign fills = near_full && tail_length >= chunk_room_q;
  assign rest = tail_length - chunk_room_q;
  assign count_a = split ? 9'd256 : count_before + {3'd0, tail_length};
  assign slot_a = tail_bytes && !chunk_open;
  assign active_a = chunk_open || tail_bytes;
  assign full_close = tail_bytes && fills && !(tail_last && !split);
  assign last_a = (chunk_open && chunk_last_q) || (tail_last && !split);
  assign final_close = is_data && (beat.chunk_end || beat.marker_error);
  assign verdict_a = active_a && !split && !full_close && tail_end;
  assign closes_a = active_a && (full_close || (!split && (tail_end || final_close)));
  assign closes_b = split && (tail_end || final_close);
  assign verdict_only = tail_end && !active_a && context_in.verdict_pending;
  assign closes_h = head_bytes && (head_end || final_close);

  // ULPDU state through the tail and the head
  logic open_t;
  logic pending_t;
  logic abort_t;
  logic open_h;
  logic pending_h;
  logic abort_h;
  logic abort_chunk_here;
  aligner_fields_t flags_next;

  always_comb begin
    open_t = context_in.ulpdu_open;
    pending_t = context_in.verdict_pending;
    if (tail_bytes) begin
      open_t = !tail_last;
      pending_t = tail_last;
    end
    if (tail_end) begin
      open_t = 1'b0;
      pending_t = 1'b0;
    end
    abort_t = tail_new ? 1'b0 : context_in.abort;

    open_h = open_t;
    pending_h = pending_t;
    if (head_bytes) begin
      open_h = !head_last;
      pending_h = head_last;
    end
    if (head_end) begin
      open_h = 1'b0;
      pending_h = 1'b0;
    end
    abort_h = head_new ? 1'b0 : abort_t;

    abort_chunk_here = (is_data && beat.marker_error && (open_h || pending_h))
      || (beat.kind == KIND_ABORT && (context_in.ulpdu_open || context_in.verdict_pending));

    flags_next = context_in;
    case (beat.kind)
      KIND_DATA: begin
        flags_next.abort = abort_h;
        flags_next.ulpdu_open = open_h && !beat.marker_error;
        flags_next.verdict_pending = pending_h && !beat.marker_error;
      end
      KIND_ABORT: begin
        flags_next.ulpdu_open = 1'b0;
        flags_next.verdict_pending = 1'b0;
      end
      KIND_CTX_WRITE: begin
        flags_next = beat.data[122:120];
      end
      default: begin
        flags_next = context_in;
      end
    endcase
  end

  // We select the open chunk's partial granule from S8 rather than keep a copy of it, because S8
  // loads on the same take as the chunk state. Its bytes past the carry count are zero and the
  // select is clear while no chunk is open, which makes a byte mask unnecessary.
  logic [55:0] carry;

  always_comb begin
    carry = '0;
    for (int g = 0; g < 5; g++) begin
      carry = carry | ({56{carry_merged_q[g]}} & merged_granule[g][55:0]);
    end
    for (int g = 0; g < 4; g++) begin
      carry = carry | ({56{carry_stream_q[g]}} & stream_granule[g][55:0]);
    end
  end

  // tail piece behind the carry: merged byte p is carry byte p below carry_before, then payload
  // The tail's payload starts at lane 0 or 1, so we clear the lanes past its end, move it down by
  // one lane at most and then up behind the carry, by copies of the carry count kept for the shift.
  localparam int SHIFT_COPIES = 5;

  logic [255:0] tail_kept;
  logic [255:0] tail_low;
  logic [319:0] tail_wide;
  logic [319:0] merged;
  logic [5:0] merged_bytes;
  logic [SHIFT_COPIES-1:0][2:0] carry_shift;

  assign merged_bytes = {3'd0, carry_before} + tail_length;

  logic [255:0] beat_data;

  assign beat_data = beat.data;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      tail_kept[8 * p +: 8] = (tail_payload && 5'(p) <= beat.tail.payload_hi) ? beat_data[8 * p +: 8] : 8'd0;
    end
  end

  assign tail_low = beat.tail.payload_lo[0] ? (tail_kept >> 8) : tail_kept;
  assign tail_wide = {64'd0, tail_low};

  always_comb begin
    for (int group = 0; group < SHIFT_COPIES; group++) begin
      merged[64 * group +: 64] = 64'((tail_wide << {carry_shift[group], 3'b000}) >> (64 * group));
    end
    merged[55:0] = merged[55:0] | carry;
  end

  // head piece at byte 0, lanes past its end cleared first
  logic [255:0] head_kept;
  logic [255:0] head_stream;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      head_kept[8 * p +: 8] = (head_payload && 5'(p) <= beat.head.payload_hi) ? beat_data[8 * p +: 8] : 8'd0;
    end
  end

  assign head_stream = head_kept >> {beat.head.payload_lo, 3'b000};

  // sequence numbers of the first bytes of new chunks
  assign tail_seq = tail_payload ? lane_seq(beat, hole_count, {1'b0, beat.tail.payload_lo}) : 32'd0;
  // a split takes exactly the room left in the open chunk
  assign split_seq = lane_seq(beat, hole_count, {1'b0, beat.tail.payload_lo} + chunk_room_q);
  assign head_seq = head_payload ? lane_seq(beat, hole_count, {1'b0, beat.head.payload_lo}) : 32'd0;

  // descriptors that may be written in this emission
  logic [31:0] seq_a;
  logic first_a;
  logic [63:0] descriptor_a;
  logic [63:0] descriptor_b;
  logic [63:0] descriptor_h;

  assign seq_a = chunk_open ? chunk_seq_q : tail_seq;
  assign first_a = chunk_open ? chunk_first_q : tail_new;
  assign descriptor_a = descriptor(seq_a, beat.conn, count_a, first_a, last_a, verdict_a, abort_t);
  assign descriptor_b = descriptor(split_seq, beat.conn, {3'd0, rest}, 1'b0, tail_last, tail_end, abort_t);
  assign descriptor_h = descriptor(head_seq, beat.conn, {3'd0, head_length}, head_new, head_last, head_end, abort_h);

  // granule counts: the tail region (a new chunk's slot, the merged granules with a split's slot
  // among them, or a verdict-only chunk) and the head region (the head chunk's slot and granules,
  // and an abort chunk), which S8 places behind it
  logic [2:0] granules_a;
  logic round_a;
  logic tail_extra;
  logic head_round;
  logic [3:0] tail_count;
  logic [2:0] head_count;
  logic [3:0] list_count;

  // Each region has the whole granules of its bytes, one more for a partial granule of a chunk
  // that closes, and the tail region one for a slot (a new chunk, a split's second chunk or a
  // verdict-only chunk). A split's first chunk ends on a granule boundary, so the merged bytes
  // give its granules and those of the second chunk together. The list sums these terms at once.
  assign granules_a = split ? chunk_full_granules_q : granules(merged_bytes, closes_a);
  assign round_a = (split ? closes_b : closes_a) && merged_bytes[2:0] != 3'd0;
  assign tail_extra = slot_a || split || verdict_only;
  assign head_round = closes_h && head_length[2:0] != 3'd0;
  assign tail_count = {1'b0, merged_bytes[5:3]} + 4'(round_a) + 4'(tail_extra);
  assign head_count = head_bytes ? head_length[5:3] + 3'(head_round) + 3'd1 : 3'd0;
  assign list_count = {1'b0, merged_bytes[5:3]} + (head_bytes ? {1'b0, head_length[5:3]} : 4'd0)
    + 4'(round_a) + 4'(tail_extra) + 4'(head_bytes && head_round) + 4'(head_bytes) + 4'(abort_chunk_here);

  // op beats carry their context word in the first two merged granules
  logic [63:0] op_upper;
  logic [319:0] merged_or_op;

  always_comb begin
    op_upper = beat.data[127:64];
    if (beat.kind == KIND_CTX_READ) begin
      op_upper[58:56] = context_in;
    end
    merged_or_op = merged;
    if (is_op) begin
      merged_or_op[127:0] = {op_upper, beat.data[63:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && take) begin
      list_fits: assert (list_count <= 4'(LIST));
      parts_framed: assert (!(beat.tail.valid || beat.head.valid) || (is_data && !beat.discard));
      tail_from_lane_1: assert (!tail_payload || beat.tail.payload_lo <= 5'd1);
      head_behind_length: assert (!head_payload || beat.head.payload_lo >= 5'd2);
      chunk_continues: assert (!chunk_open_q || (is_data && !beat.seg_first));
    end
  end

  // chunk left open at the end of the emission, and its carry
  logic open_h_chunk;
  logic open_b_chunk;
  logic open_a_chunk;
  logic open_new;
  logic [2:0] open_position;
  logic chunk_open_next;
  logic [8:0] chunk_count_next;
  logic chunk_first_next;
  logic chunk_last_next;
  logic [31:0] chunk_seq_next;

  assign open_h_chunk = head_bytes && !closes_h;
  assign open_b_chunk = split && !closes_b;
  assign open_a_chunk = active_a && !closes_a && !split;
  assign open_new = open_h_chunk || open_b_chunk || (open_a_chunk && slot_a);
  assign open_position = open_h_chunk ? tail_count[2:0] : open_b_chunk ? granules_a : 3'd0;
  assign chunk_open_next = open_h_chunk || open_b_chunk || open_a_chunk;

  always_comb begin
    if (open_h_chunk) begin
      chunk_count_next = {3'd0, head_length};
      chunk_first_next = head_new;
      chunk_last_next = head_last;
      chunk_seq_next = head_seq;
    end else if (open_b_chunk) begin
      chunk_count_next = {3'd0, rest};
      chunk_first_next = 1'b0;
      chunk_last_next = tail_last;
      chunk_seq_next = split_seq;
    end else begin
      chunk_count_next = count_a;
      chunk_first_next = first_a;
      chunk_last_next = last_a;
      chunk_seq_next = seq_a;
    end
  end

  // The partial granule of a chunk left open follows its whole granules, also behind a split's
  // first chunk, so its place comes from the byte count alone.
  logic [4:0] carry_merged_next;
  logic [3:0] carry_stream_next;

  always_comb begin
    carry_merged_next = '0;
    carry_stream_next = '0;
    if (open_h_chunk) begin
      carry_stream_next[head_length[4:3]] = 1'b1;
    end else begin
      carry_merged_next[merged_bytes[5:3]] = 1'b1;
    end
  end

  // chunks closed here, all and with abort set, counted in S8
  logic [4:0] closed_flags;
  logic [4:0] aborted_flags;

  assign closed_flags = is_op ? 5'd0 : {closes_a, closes_b, verdict_only, closes_h, abort_chunk_here};
  assign aborted_flags = is_op ? 5'd0 : {closes_a && abort_t, closes_b && abort_t, verdict_only && abort_t,
    closes_h && abort_h, abort_chunk_here};

  // S7 to S8
  logic s8_valid_next;
  logic keep_open;

  assign keep_open = is_data && !final_close && chunk_open_next;

  assign s8_valid_next = take || (s8_valid && !advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
      in_ready_q <= 1'b0;
      flags_q <= '0;
      chunk_open_q <= 1'b0;
      chunk_count_q <= 9'd0;
      chunk_near_full_q <= 1'b0;
      chunk_room_q <= 6'd0;
      chunk_full_granules_q <= 3'd0;
      carry_merged_q <= '0;
      carry_stream_q <= '0;
    end else begin
      s8_valid <= s8_valid_next;
      in_ready_q <= !s8_valid_next || out_ready_next;
      if (take) begin
        flags_q <= flags_next;
        chunk_open_q <= keep_open;
        chunk_count_q <= keep_open ? chunk_count_next : 9'd0;
        chunk_near_full_q <= keep_open && chunk_count_next > 9'd224;
        chunk_room_q <= 6'(9'd256 - chunk_count_next);
        chunk_full_granules_q <= 3'(6'd32 - chunk_count_next[8:3]);
        carry_merged_q <= keep_open ? carry_merged_next : 5'd0;
        carry_stream_q <= keep_open ? carry_stream_next : 4'd0;
      end
      // a fabric reset loses the open chunk and aborts every open ULPDU
      if (fifo_drain) begin
        flags_q.abort <= 1'b1;
        chunk_open_q <= 1'b0;
        chunk_count_q <= 9'd0;
        chunk_near_full_q <= 1'b0;
        carry_merged_q <= '0;
        carry_stream_q <= '0;
      end
    end
  end

  // The carry count steers the merge shift of every tail byte, so the shift has copies of its own,
  // kept apart in synthesis. A split's second chunk starts on a granule boundary, so the bytes in
  // the partial granule are those of the merged bytes, or of the head's.
  logic [2:0] carry_fill;

  assign carry_fill = open_h_chunk ? head_length[2:0] : merged_bytes[2:0];

  for (genvar copy = 0; copy < SHIFT_COPIES; copy++) begin : g_carry_shift
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || fifo_drain) begin
        carry_shift[copy] <= 3'd0;
      end else if (take) begin
        carry_shift[copy] <= keep_open ? carry_fill : 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      chunk_first_q <= chunk_first_next;
      chunk_last_q <= chunk_last_next;
      chunk_seq_q <= chunk_seq_next;
      s8_kind <= beat.kind;
      s8_index <= beat.index;
      s8_conn <= beat.conn;
      s8_seg_last <= beat.seg_last;
      s8_count <= is_op ? 4'd0 : list_count;
      s8_tail_count <= is_op ? 4'd2 : tail_count;
      s8_head_count <= head_count;
      s8_merged <= merged_or_op;
      s8_head_stream <= head_stream[239:0];
      s8_descriptor_a <= descriptor_a;
      s8_descriptor_b <= descriptor_b;
      s8_descriptor_h <= descriptor_h;
      s8_granules_a <= granules_a;
      s8_verdict_only <= verdict_only;
      s8_slot_a <= slot_a;
      s8_split <= split;
      s8_hold_a <= slot_a && !closes_a;
      s8_hold_b <= split && !closes_b;
      s8_hold_h <= head_bytes && !closes_h;
      s8_verdict_a <= verdict_a;
      s8_tail_end <= tail_end;
      s8_head_end <= head_end;
      s8_head_bytes <= head_bytes;
      s8_abort_here <= abort_chunk_here;
      s8_abort_t <= abort_t;
      s8_open_new <= is_data && open_new;
      s8_open_position <= open_position;
      s8_old_valid <= chunk_open && closes_a;
      s8_needs_out <= (!is_op && list_count != 4'd0) || (chunk_open && closes_a);
      s8_old_verdict <= verdict_a;
      s8_old_granule <= descriptor_a;
      s8_flags <= flags_next;
      s8_closed_flags <= closed_flags;
      s8_aborted_flags <= aborted_flags;
    end
  end

  // CRC checker beside S7-S8
  logic tail_ok;
  logic head_ok;
  logic [31:0] context_crc;

  leduc_mrx_crc_checker crc (
    .clk(clk),
    .rst(rst),
    .in_take(take),
    .in_beat(beat),
    .advance(advance),
    .crc_rd_index(crc_rd_index),
    .crc_rd_value(crc_rd_value),
    .crc_wr_en(crc_wr_en),
    .crc_wr_index(crc_wr_index),
    .crc_wr_value(crc_wr_value),
    .tail_ok(tail_ok),
    .head_ok(head_ok),
    .context_crc(context_crc),
    .fpdu_ok(fpdu_ok),
    .crc_error(crc_error)
  );

  assign s8_closed = 3'(s8_closed_flags[0]) + 3'(s8_closed_flags[1]) + 3'(s8_closed_flags[2])
    + 3'(s8_closed_flags[3]) + 3'(s8_closed_flags[4]);
  assign s8_aborted = 3'(s8_aborted_flags[0]) + 3'(s8_aborted_flags[1]) + 3'(s8_aborted_flags[2])
    + 3'(s8_aborted_flags[3]) + 3'(s8_aborted_flags[4]);

  // S8: granule numbering, pad chunk when idle
  logic [7:0] alloc_row;
  logic [2:0] alloc_column;
  logic [6:0] open_row;
  logic [2:0] open_column;
  logic [1:0] idle_count;
  logic pad_ready;
  logic pad;
  logic [2:0] pad_granules;

  // A pad chunk goes out when S8 has nothing for the write side, nothing but quiet emissions came
  // for two cycles (one after an emission with the pause tag), no chunk is open and the row is
  // partly filled. All of that is known a cycle ahead and kept in pad_ready, so only the write
  // side's own flags meet it here.
  assign advance = s8_valid && (out_ready || !s8_needs_out);
  assign pad = pad_ready && fifo_open && out_ready;
  assign pad_granules = 3'd4 - alloc_column;

  // S8 lays out the tail region and, behind it, the head region from the registered pieces.
  // Each tail position picks its granule by a one-hot select decoded from the S8 flops. The head's
  // data granules are shifted behind the tail in three granule stages instead, which takes fewer
  // cells than a select at every position and is no slower to the write side.
  logic [63:0] descriptor_v;
  logic [63:0] descriptor_x;
  logic [LIST-1:0][63:0] s8_granule;
  logic [LIST-1:0] s8_write;
  logic [LIST-1:0] s8_tail_flags;
  logic [LIST-1:0] s8_head_flags;

  assign descriptor_v = descriptor(32'd0, s8_conn, 9'd0, 1'b0, 1'b0, 1'b1, s8_abort_t);
  assign descriptor_x = descriptor(32'd0, s8_conn, 9'd0, 1'b0, 1'b1, 1'b0, 1'b1);

  // head data granules behind the head descriptor
  logic [3:0][63:0] head_data;
  logic [LIST-1:0][63:0] head_placed;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      head_data[j] = (s8_head_bytes && 3'(j + 1) < s8_head_count) ? stream_granule[j] : 64'd0;
    end
  end

  assign head_placed = {192'd0, head_data, 64'd0} << {s8_tail_count, 6'd0};

  always_comb begin
    for (int p = 0; p < LIST; p++) begin
      logic in_tail;
      logic pick_v;
      logic pick_a;
      logic pick_b;
      logic pick_same;
      logic pick_previous;
      logic pick_h;
      logic pick_x;

      // tail region
      in_tail = 4'(p) < s8_tail_count;
      pick_v = s8_verdict_only && p == 0;
      pick_a = s8_slot_a && p == 0;
      pick_b = s8_split && 3'(p) == s8_granules_a;
      pick_previous = in_tail && ((s8_slot_a && p != 0) || (s8_split && 3'(p) > s8_granules_a));
      pick_same = in_tail && !s8_verdict_only && !s8_slot_a && !(s8_split && 3'(p) >= s8_granules_a);

      // head region: its descriptor, data granules, and an abort chunk at the end of the list
      pick_h = s8_head_bytes && 4'(p) == s8_tail_count;
      pick_x = s8_abort_here && 4'(p + 1) == s8_count;

      s8_granule[p] = ({64{pick_v}} & descriptor_v)
        | ({64{pick_a}} & s8_descriptor_a)
        | ({64{pick_b}} & s8_descriptor_b)
        | ({64{pick_same}} & merged_granule[p])
        | ({64{pick_previous && p != 0}} & merged_granule[(p + LIST - 1) % LIST])
        | ({64{pick_h}} & s8_descriptor_h)
        | ({64{pick_x}} & descriptor_x);
      s8_granule[p] = s8_granule[p] | head_placed[p];

      // every listed granule is written but a reserved descriptor slot of a chunk left open
      s8_write[p] = 4'(p) < s8_count && !(p == 0 && s8_hold_a) && !(s8_hold_b && 3'(p) == s8_granules_a)
        && !(s8_hold_h && 4'(p) == s8_tail_count);
      s8_tail_flags[p] = pick_v || (pick_a && s8_verdict_a) || (pick_b && s8_tail_end);
      s8_head_flags[p] = pick_h && s8_head_end;
    end
  end

  // The CRC verdicts come a cycle after S8, so the granules go out without them, tagged, and the
  // FIFO write side puts the verdict in before the granule can reach its macro.
  assign out_tail_ok = tail_ok;
  assign out_head_ok = head_ok;

  always_comb begin
    out_valid = (advance && s8_needs_out) || pad;
    out_row = alloc_row;
    out_column = alloc_column;
    out_descriptor_valid = advance && s8_old_valid;
    out_descriptor_row = open_row;
    out_descriptor_column = open_column;
    out_descriptor = s8_old_granule;
    out_descriptor_verdict = s8_old_verdict;
    // the data granules of a pad chunk are never kept, so they go out as they are
    out_granule = s8_granule;
    if (pad) begin
      out_count = {1'b0, pad_granules} + 4'd1;
      out_closed = 3'd0;
      out_tail_verdict = '0;
      out_head_verdict = '0;
      out_write = '1;
      out_granule[0] = 64'(1) << 56;
      out_granule[0][50:42] = {3'd0, pad_granules, 3'd0};
    end else begin
      out_count = s8_count;
      out_closed = s8_closed;
      out_tail_verdict = s8_tail_flags;
      out_head_verdict = s8_head_flags;
      out_write = s8_write;
    end
  end

  // allocation pointer: row with wrap bit, and column
  logic [3:0] column_sum;
  logic [3:0] open_sum;
  logic [1:0] row_step;
  logic [1:0] open_step;

  assign column_sum = {1'b0, alloc_column} + out_count;
  assign row_step = column_sum >= 4'd10 ? 2'd2 : column_sum >= 4'd5 ? 2'd1 : 2'd0;
  assign open_sum = {1'b0, alloc_column} + {1'b0, s8_open_position};
  assign open_step = open_sum >= 4'd10 ? 2'd2 : open_sum >= 4'd5 ? 2'd1 : 2'd0;

  logic [7:0] alloc_row_next;
  logic [2:0] alloc_column_next;

  always_comb begin
    if (rst || !fifo_open) begin
      alloc_row_next = 8'd0;
      alloc_column_next = 3'd0;
    end else if (out_valid) begin
      alloc_row_next = alloc_row + {6'd0, row_step};
      alloc_column_next = 3'(column_sum - 4'd5 * {2'd0, row_step});
    end else begin
      alloc_row_next = alloc_row;
      alloc_column_next = alloc_column;
    end
  end

  always_ff @(posedge clk) begin
    alloc_row <= alloc_row_next;
    alloc_column <= alloc_column_next;
  end

  always_ff @(posedge clk) begin
    if (advance && s8_open_new) begin
      open_row <= alloc_row[6:0] + {5'd0, open_step};
      open_column <= 3'(open_sum - 4'd5 * {2'd0, open_step});
    end
  end

  // An emission with no part, no abort chunk and no chunk open (a discarded segment's, or an
  // operation beat) gives the write side nothing, so we count it as idle and let it share S8 with a
  // pad. Otherwise a long discarded segment holds back a row that a chunk left part-filled.
  // An emission with the pause tag starts the count at one, since the port took no beat behind it.
  // The pad then takes the first cycle that S8 has free, and the row does not wait for input that
  // may be long in coming.
  logic quiet;
  logic s8_busy_next;
  logic [1:0] idle_count_next;
  logic chunk_open_after;

  assign quiet = beat.kind != KIND_ABORT && !beat.marker_error && !tail_on && !head_on && !chunk_open_q;
  assign s8_busy_next = (take && !quiet) || (s8_valid && !advance);
  assign idle_count_next = rst ? 2'd0
    : (in_valid && !quiet) ? {1'b0, beat.pause}
    : ((idle_count != 2'd2) ? idle_count + 2'd1 : idle_count);
  assign chunk_open_after = !fifo_drain && (take ? keep_open : chunk_open_q);

  always_ff @(posedge clk) begin
    idle_count <= idle_count_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pad_ready <= 1'b0;
    end else begin
      pad_ready <= !s8_busy_next && idle_count_next == 2'd2 && !chunk_open_after && alloc_column_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      pad_alone: assert (!(pad && advance && s8_needs_out));
    end
  end

  // context saves, release, op completion
  assign align_wr_en = advance && ((s8_seg_last && (s8_kind == KIND_DATA || s8_kind == KIND_ABORT))
    || s8_kind == KIND_CTX_WRITE);
  assign align_wr_index = s8_index;
  assign align_wr_fields = s8_flags;

  // Chunks that leave S8 while the FIFO drains are discarded by the write side and counted there as
  // lost, so they do not count as written with abort.
  logic [3:0] abort_pending;
  logic abort_written;

  assign abort_written = advance && !fifo_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      op_done_valid <= 1'b0;
      abort_pending <= 4'd0;
    end else begin
      release_valid <= advance && s8_seg_last;
      op_done_valid <= advance && (s8_kind == KIND_CTX_WRITE || s8_kind == KIND_CTX_READ);
      abort_pending <= abort_pending + (abort_written ? {1'b0, s8_aborted} : 4'd0) - {3'd0, abort_pending != 4'd0};
    end
  end

  assign abort_chunk = abort_pending != 4'd0;

  always_ff @(posedge clk) begin
    if (advance) begin
      release_index <= s8_index;
      op_done_kind <= s8_kind;
      op_done_data <= s8_merged[127:0];
      if (s8_kind == KIND_CTX_READ) begin
        op_done_data[119:88] <= context_crc;
      end
    end
  end

endmodule
