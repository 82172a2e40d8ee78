// Length parser, stages S5 and S6
//
// S5 works out, for every lane that could hold an FPDU header, where that FPDU would end, from the
// two length bytes there (size 4*ceil((L+2)/4)+4, 17 bits) and relative to the end of the beat, so
// that S6 resolves a header by picking one precomputed entry. S6 walks the headers of a beat, one
// per cycle, and emits for each the tail of the FPDU already open and the head of the FPDU that
// starts there, with ULPDU lanes, hole coverage and the FPDUPTR check. A length cut by the end of a
// beat or segment is kept as a split byte and finished from the next beat's lane 0, also in S5.
module leduc_mrx_length_parser
  import leduc_mrx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  output logic in_ready,
  input  stripped_beat_t in_beat,

  output logic out_valid,
  input  logic out_ready,
  output emission_t out_beat,

  output logic [INDEX_WIDTH-1:0] parse_rd_index,
  input  parser_fields_t parse_rd_fields,
  output logic parse_wr_en,
  output logic [INDEX_WIDTH-1:0] parse_wr_index,
  output parser_fields_t parse_wr_fields,

  input  logic [15:0] max_ulpdu,

  output logic len_error,
  output logic marker_error,
  output logic unframed_drop
);

  // lanes whose two length bytes are both in the beat
  localparam int HEADS = LANES - 1;

  // framing state, as kept between beats
  typedef struct packed {
    logic [16:0] offset;
    logic split;
    logic [7:0] split_byte;
    logic [1:0] pad;
    logic [15:0] header_seq;
    logic framed;
    logic payload_pending;
  } state_t;

  // A length field that ends a segment leaves its ULPDU unstarted, which to_header cannot show, so
  // payload_pending travels in len_byte[0] while len_split is clear.
  function automatic state_t from_fields(parser_fields_t fields);
    state_t state;
    state.offset = fields.to_header;
    state.split = fields.len_split;
    state.split_byte = fields.len_byte;
    state.pad = fields.pad;
    state.header_seq = fields.header_seq;
    state.framed = fields.framed;
    state.payload_pending = ~fields.len_split & fields.len_byte[0];
    return state;
  endfunction

  function automatic parser_fields_t to_fields(state_t state);
    parser_fields_t fields;
    fields.header_seq = state.header_seq;
    fields.len_byte = state.split ? state.split_byte : {7'd0, state.payload_pending};
    fields.len_split = state.split;
    fields.pad = state.pad;
    fields.to_header = state.offset;
    fields.framed = state.framed;
    return fields;
  endfunction

  function automatic parser_fields_t written_fields(logic [127:0] data);
    context_t word;
    parser_fields_t fields;
    word = data;
    fields.header_seq = word.header_seq;
    fields.len_byte = word.len_byte;
    fields.len_split = word.len_split;
    fields.pad = word.pad;
    fields.to_header = word.to_header;
    fields.framed = word.framed;
    return fields;
  endfunction

  // FPDU end, 4 * floor((L + 1) / 4) + bias, with bit 17 the sign
  // Only L[15:2] takes part in the add, and bits 1:0 are the bias's own. The rounding carry from
  // L[1:0] enters as an extra low bit of both operands. The high byte is taken as it is or
  // stepped by one from the low sum's carry or borrow.
  function automatic logic [17:0] end_offset(logic [15:0] length, logic [6:0] bias);
    logic [8:0] sum;
    logic [7:0] low;
    logic [8:0] high;
    sum = {2'b00, length[7:2], &length[1:0]} + {{3{bias[6]}}, bias[6:2], &length[1:0]};
    low = sum[8:1];
    case (low[7:6])
      2'b01: high = {1'b0, length[15:8]} + 9'd1;
      2'b11: high = {1'b0, length[15:8]} - 9'd1;
      default: high = {1'b0, length[15:8]};
    endcase
    return {high[8] & (low[7:6] == 2'b11), high, low[5:0], bias[1:0]};
  endfunction

  function automatic logic [1:0] pad_of(logic [1:0] length_low);
    return 2'd2 - length_low;
  endfunction

  // lanes kept of a part cut short at a lane boundary
  function automatic part_t cut_part(part_t part, logic [5:0] at, logic [5:0] length_lane);
    part_t result;
    result = part;
    result.valid = part.valid & ({1'b0, part.lo} < at);
    result.hi = ({1'b0, part.hi} < at) ? part.hi : 5'(at - 6'd1);
    result.fpdu_end = part.fpdu_end & ({1'b0, part.hi} < at);
    result.hole_covered = 1'b0;
    result.payload_valid = part.payload_valid & ({1'b0, part.payload_lo} < at);
    result.payload_hi = ({1'b0, part.payload_hi} < at) ? part.payload_hi : 5'(at - 6'd1);
    result.ulpdu_first = part.ulpdu_first & ({1'b0, part.payload_lo} < at);
    result.ulpdu_last = part.ulpdu_last & ({1'b0, part.payload_hi} < at);
    result.ulpdu_empty = part.ulpdu_empty & (length_lane < at);
    return result;
  endfunction

  // FPDUPTR is marker bytes 2 (high) and 3, checked as far as they are present
  function automatic logic pointer_mismatch(logic [1:0] present, logic [15:0] bytes23, logic [15:0] expected);
    logic high_bad;
    logic low_bad;
    high_bad = present[0] & (bytes23[7:0] != expected[15:8]);
    low_bad = present[1] & (bytes23[15:8] != expected[7:0]);
    return high_bad | low_bad;
  endfunction

  // S5 input skid
  // The skid select steers every bit of the beat, so we keep one copy of it for the control
  // fields and one for each group of four data lanes, with keep so that synthesis leaves them.
  localparam int GROUPS = LANES / 4;

  logic skid_valid;
  stripped_beat_t skid_beat;
  logic arrival_valid;
  stripped_beat_t arrival;
  logic load;
  logic skid_valid_next;
  logic s5_valid;
  logic finish;
  logic [GROUPS:0] skid_select;

  assign arrival_valid = skid_valid | (in_valid & in_ready);
  assign load = arrival_valid & (~s5_valid | finish);
  assign skid_valid_next = skid_valid ? ~load : (in_valid & in_ready & ~load);
  assign parse_rd_index = arrival.index;

  logic [255:0] skid_data;
  logic [255:0] in_data;
  logic [255:0] arrival_data;

  assign skid_data = skid_beat.data;
  assign in_data = in_beat.data;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      arrival_data[32*group +: 32] = skid_select[group] ? skid_data[32*group +: 32] : in_data[32*group +: 32];
    end
    arrival = skid_select[GROUPS] ? skid_beat : in_beat;
    arrival.data = arrival_data;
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

  // S5: FPDU end for a header at each lane
  logic [HEADS-1:0][16:0] next_offset;
  logic [HEADS-1:0][4:0] next_lane;
  logic [HEADS-1:0] more;
  logic [15:0] lane_length [HEADS];
  logic [17:0] lane_relative [HEADS];

  // The end is lane + S less the count, and lane + S is 4 * floor((L + 1) / 4) + 8 + lane. A
  // negative end means the next header lies in this beat, and then the offset is not used.
  always_comb begin
    for (int lane = 0; lane < HEADS; lane++) begin
      lane_length[lane] = {arrival_data[8*lane +: 8], arrival_data[8*(lane+1) +: 8]};
      lane_relative[lane] = end_offset(lane_length[lane], 7'(8 + lane) - {1'b0, arrival.count});
      next_offset[lane] = lane_relative[lane][16:0];
      next_lane[lane] = {lane_length[lane][4:2] + 3'(lane / 4 + 2) + {2'd0, &lane_length[lane][1:0]}, 2'(lane)};
      more[lane] = lane_relative[lane][17];
    end
  end

  // S5: the same for a length whose first byte came before lane 0
  // A segment's first beat, or a context read, takes its fields from the cache as it enters S5.
  // When the beat leaving S6 in that cycle writes the same entry the cache is still stale, so we
  // take S6's new state instead, and for a split length the byte that beat ended on.
  logic [7:0] last_byte;
  logic [INDEX_WIDTH-1:0] last_index;
  logic last_writer;
  logic opens;
  logic writer_ahead;
  logic [7:0] split_guess;
  logic [15:0] split_guess_length;
  logic [4:0] split_lane;
  logic [17:0] split_relative;
  logic [4:0] arrival_last_lane;
  logic [7:0] arrival_last;

  // Our own field write reaches the cache a cycle late, so a load in that cycle takes it from the
  // write register.
  parser_fields_t loaded_fields;

  assign opens = (arrival.kind == KIND_CTX_READ) | ((arrival.kind == KIND_DATA) & arrival.seg_first);
  assign writer_ahead = s5_valid & last_writer & (last_index == arrival.index);
  assign loaded_fields = (parse_wr_en & (parse_wr_index == arrival.index)) ? parse_wr_fields : parse_rd_fields;
  assign split_guess = (opens & ~writer_ahead) ? loaded_fields.len_byte : last_byte;
  assign split_guess_length = {split_guess, arrival_data[7:0]};
  assign split_lane = {split_guess_length[4:2] + 3'd1 + {2'd0, &split_guess_length[1:0]}, 2'b11};
  assign split_relative = end_offset(split_guess_length, 7'd7 - {1'b0, arrival.count});
  assign arrival_last_lane = 5'(arrival.count - 6'd1);
  assign arrival_last = arrival_data[8*arrival_last_lane +: 8];

  // A header's FPDUPTR must be the marker's distance from it, hole.seq - seq0 less the header lane.
  // We check it per byte: the low byte matches when s5_pointer_lane is the header lane, and the
  // high byte is expect_high less the borrow of the low difference, less one more when the lane
  // borrows from the low byte. Each borrow picks one of three compares, so that no 16-bit
  // subtract comes before them.
  logic [7:0] expect_low;
  logic expect_borrow;
  logic [7:0] expect_high;
  logic [2:0] pointer_high_match;

  assign expect_low = arrival.hole.seq[7:0] - arrival.seq0[7:0];
  assign expect_borrow = arrival.hole.seq[7:0] < arrival.seq0[7:0];
  assign expect_high = arrival.hole.seq[15:8] - arrival.seq0[15:8];

  always_comb begin
    for (int less = 0; less < 3; less++) begin
      pointer_high_match[less] = arrival.hole.bytes[23:16] + 8'(less) == expect_high;
    end
  end

  logic [HEADS-1:0][16:2] s5_next_offset;
  logic [HEADS-1:0][4:2] s5_next_lane;
  logic [HEADS-1:0] s5_more;
  logic [15:0] s5_max_ulpdu;
  stripped_beat_t s5_beat;
  logic [16:0] s5_split_next_offset;
  logic [4:2] s5_split_lane;
  logic s5_split_more;
  logic s5_split_too_long;
  logic [7:0] s5_expect_low;
  logic [7:0] s5_pointer_lane;
  logic s5_pointer_high;
  logic s5_pointer_high_less;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else if (load) begin
      s5_valid <= 1'b1;
    end else if (finish) begin
      s5_valid <= 1'b0;
    end
  end

  // S5 loads as S6 finishes its beat, late in the cycle, so each group of S5 registers has its own
  // copy of s5_valid and its own load term, and so have S6's state, its header lane and each copy
  // of the lane select. The copies carry keep.
  localparam int TABLE_GROUPS = 8;
  localparam int GROUP_LANES = 4;
  localparam int DATA_GROUPS = 4;
  localparam int DATA_GROUP = TABLE_GROUPS;
  localparam int BEAT_GROUP = DATA_GROUP + DATA_GROUPS;
  localparam int STATE_GROUP = BEAT_GROUP + 1;
  localparam int LANE_GROUP = STATE_GROUP + 1;
  localparam int SELECT_COPIES = 5;
  localparam int TEST_GROUP = LANE_GROUP + SELECT_COPIES + 1;
  localparam int COPIES = TEST_GROUP + 1;

  logic [COPIES-1:0] s5_valid_copy;
  logic [COPIES-1:0] beat_done;
  logic [COPIES-1:0] fire_copy;
  logic [COPIES-1:0] load_copy;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_s5_valid
    assign fire_copy[copy] = s5_valid_copy[copy] & (~out_valid | out_ready);
    assign load_copy[copy] = arrival_valid & (~s5_valid_copy[copy] | (fire_copy[copy] & beat_done[copy]));

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        s5_valid_copy[copy] <= 1'b0;
      end else if (load_copy[copy]) begin
        s5_valid_copy[copy] <= 1'b1;
      end else if (fire_copy[copy] & beat_done[copy]) begin
        s5_valid_copy[copy] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < HEADS; lane++) begin
      if (load_copy[lane / GROUP_LANES]) begin
        s5_next_offset[lane] <= next_offset[lane][16:2];
        s5_next_lane[lane] <= next_lane[lane][4:2];
        // a header on the last lane is split, so it never has a next header in the beat
        s5_more[lane] <= more[lane] & (6'(lane + 1) < arrival.count);
      end
    end
  end

  logic [255:0] s5_data;
  logic [255:0] s5_data_next;

  assign s5_data = s5_beat.data;

  always_comb begin
    for (int group = 0; group < DATA_GROUPS; group++) begin
      s5_data_next[64*group +: 64] = load_copy[DATA_GROUP + group] ? arrival_data[64*group +: 64] : s5_data[64*group +: 64];
    end
  end

  always_ff @(posedge clk) begin
    s5_beat.data <= s5_data_next;
    if (load_copy[BEAT_GROUP]) begin
      s5_beat.kind <= arrival.kind;
      s5_beat.index <= arrival.index;
      s5_beat.conn <= arrival.conn;
      s5_beat.seg_first <= arrival.seg_first;
      s5_beat.seg_last <= arrival.seg_last;
      s5_beat.pause <= arrival.pause;
      s5_beat.seq0 <= arrival.seq0;
      s5_beat.count <= arrival.count;
      s5_beat.hole <= arrival.hole;
      s5_split_next_offset <= split_relative[16:0];
      // bits 1:0 are always 3, and a register loading a constant trips the rtl check
      s5_split_lane <= split_lane[4:2];
      s5_split_more <= split_relative[17];
      s5_split_too_long <= split_guess_length > max_ulpdu;
      s5_max_ulpdu <= max_ulpdu;
      s5_expect_low <= expect_low;
      s5_pointer_lane <= expect_low - arrival.hole.bytes[31:24];
      s5_pointer_high <= expect_borrow ? pointer_high_match[1] : pointer_high_match[0];
      s5_pointer_high_less <= expect_borrow ? pointer_high_match[2] : pointer_high_match[1];
      last_index <= arrival.index;
      last_writer <= (arrival.kind == KIND_DATA) | (arrival.kind == KIND_CTX_WRITE);
      if (arrival.kind == KIND_CTX_WRITE) begin
        last_byte <= arrival_data[71:64];
      end else if ((arrival.kind == KIND_DATA) & (arrival.count != 6'd0)) begin
        last_byte <= arrival_last;
      end else begin
        last_byte <= split_guess;
      end
    end
  end

  // S6: one header per cycle
  state_t state;
  logic beat_start;
  logic fire;
  logic advance;
  logic data_beat;
  logic framed_data;
  logic [5:0] count;
  logic has_bytes;

  assign fire = s5_valid & (~out_valid | out_ready);
  assign finish = fire & advance;
  assign data_beat = s5_beat.kind == KIND_DATA;
  assign framed_data = data_beat & state.framed;
  assign count = s5_beat.count;
  assign has_bytes = count != 6'd0;

  // header of this emission
  // The header lane is registered, in binary for the arithmetic and one-hot for the table and
  // byte selects, so that no wide select hangs on the framing state. The one-hot select has a
  // copy for the offsets, one for the other table fields, one for each length byte and one for
  // the S5 load decision.
  logic [4:0] header_lane;
  logic [SELECT_COPIES-1:0][LANES-1:0] lane_select;
  logic has_header;
  logic split_header;
  logic full_header;
  logic has_tail;
  logic [LANES-1:0][16:2] offset_table;
  logic [LANES-1:0][4:0] lane_table;
  logic [LANES-1:0] more_table;
  logic [16:0] found_offset;
  logic [4:0] found_lane;
  logic found_more;
  logic found_too_long;
  logic [15:0] header_length;
  logic [15:0] split_length;
  logic [255:0] beat_data;

  assign beat_data = s5_data;

  logic [16:0] test_offset;
  logic [5:0] test_count;

  assign has_header = (test_count != 6'd0) & (state.split ? s5_split_more : (test_offset < 17'(test_count)));
  assign split_header = has_header & (header_lane == 5'(count - 6'd1));
  assign full_header = has_header & ~split_header;
  assign has_tail = beat_start & has_bytes & (state.split | (state.offset != 17'd0));

  assign offset_table = {15'd0, s5_next_offset};
  // An FPDU is a multiple of four bytes long, so the next header keeps this lane's low two bits.
  always_comb begin
    lane_table = '0;
    for (int lane = 0; lane < HEADS; lane++) begin
      lane_table[lane] = {s5_next_lane[lane], 2'(lane)};
    end
  end
  assign more_table = {1'b0, s5_more};
  always_comb begin
    found_offset = 17'd0;
    found_lane = 5'd0;
    found_more = 1'b0;
    header_length = 16'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      found_offset[16:2] = found_offset[16:2] | (offset_table[lane] & {15{lane_select[0][lane]}});
      found_lane = found_lane | (lane_table[lane] & {5{lane_select[1][lane]}});
      found_more = found_more | (more_table[lane] & lane_select[1][lane]);
      header_length[15:8] = header_length[15:8] | (beat_data[8*lane +: 8] & {8{lane_select[2][lane]}});
      header_length[7:0] = header_length[7:0] | (beat_data[8*((lane+1)%LANES) +: 8] & {8{lane_select[3][lane]}});
    end
    // Every FPDU is a multiple of four bytes, so an offset's low bits are those of lane - count.
    // Lane 31 has no table entry and gives 0.
    found_offset[1:0] = (header_lane[1:0] - count[1:0]) & {2{~lane_select[0][LANES-1]}};
  end

  // One compare after the select serves every lane. The limit is sampled as the beat loads S5,
  // so a MAX_ULPDU write takes effect at the same beat as with a compare per lane.
  assign found_too_long = ~lane_select[1][LANES-1] & (header_length > s5_max_ulpdu);

  assign split_length = {state.split_byte, beat_data[7:0]};

  // tail: the FPDU open at lane 0
  part_t tail;
  logic tail_ends_here;
  logic tail_payload_ends;

  assign tail_ends_here = state.split
    ? (~s5_split_more & (s5_split_next_offset == 17'd0))
    : (state.offset == 17'(count));
  // The ULPDU ends offset - 4 - pad bytes on, compared against the count as offset <= count + 4 + pad
  // so that no wide subtract comes first.
  logic [6:0] tail_reach;
  logic [2:0] tail_trailer;

  assign tail_trailer = 3'd4 + {1'b0, state.pad};
  assign tail_reach = {1'b0, count} + {4'd0, tail_trailer};
  assign tail_payload_ends = state.split
    ? ({1'b0, split_length} < 17'(count))
    : ((state.offset[16:6] == 11'd0) & ({1'b0, state.offset[5:0]} <= tail_reach));

  always_comb begin
    tail.valid = has_tail;
    tail.lo = 5'd0;
    tail.hi = has_header ? (header_lane - 5'd1) : 5'(count - 6'd1);
    tail.fpdu_start = 1'b0;
    tail.fpdu_end = has_header | tail_ends_here;
    tail.hole_covered = 1'b0;
    if (state.split) begin
      tail.payload_valid = has_tail & (split_length != 16'd0) & (count > 6'd1);
    end else begin
      tail.payload_valid = has_tail & (state.offset > 17'(tail_trailer));
    end
    tail.payload_lo = state.split ? 5'd1 : 5'd0;
    if (~tail_payload_ends) begin
      tail.payload_hi = 5'(count - 6'd1);
    end else if (state.split) begin
      tail.payload_hi = split_length[4:0];
    end else begin
      tail.payload_hi = state.offset[4:0] - 5'(tail_trailer) - 5'd1;
    end
    tail.ulpdu_first = tail.payload_valid & (state.split | state.payload_pending);
    tail.ulpdu_last = tail.payload_valid & tail_payload_ends;
    tail.ulpdu_empty = has_tail & state.split & (split_length == 16'd0);
  end

  // head: the FPDU starting at the header
  part_t head;
  logic signed [6:0] head_room;
  logic head_payload_ends;

  assign head_room = $signed({1'b0, count}) - 7'sd2 - $signed({2'b00, header_lane});
  assign head_payload_ends = (header_length[15:6] == 10'd0) & ($signed({1'b0, header_length[5:0]}) <= head_room);

  always_comb begin
    head.valid = has_header;
    head.lo = header_lane;
    if (split_header) begin
      head.hi = header_lane;
    end else if (found_more) begin
      head.hi = found_lane - 5'd1;
    end else begin
      head.hi = 5'(count - 6'd1);
    end
    head.fpdu_start = 1'b1;
    head.fpdu_end = full_header & (found_more | (found_offset == 17'd0));
    head.hole_covered = 1'b0;
    head.payload_valid = full_header & (header_length != 16'd0) & (head_room > 7'sd0);
    head.payload_lo = header_lane + 5'd2;
    head.payload_hi = head_payload_ends ? (header_lane + 5'd1 + header_length[4:0]) : 5'(count - 6'd1);
    head.ulpdu_first = head.payload_valid;
    head.ulpdu_last = head.payload_valid & head_payload_ends;
    head.ulpdu_empty = full_header & (header_length == 16'd0);
  end

  // raw seq of the header byte
  hole_t hole;
  logic [2:0] hole_size;
  logic hole_ahead;
  logic [15:0] header_seq_here;

  assign hole = s5_beat.hole;
  assign hole_size = 3'(hole.mask[0]) + 3'(hole.mask[1]) + 3'(hole.mask[2]) + 3'(hole.mask[3]);
  assign hole_ahead = hole.valid & (hole.pos != 6'd0) & (hole.pos <= {1'b0, header_lane});
  // the lane and marker bytes make at most 35, so only the low byte is added
  logic [7:0] header_offset;
  logic [8:0] header_low;

  assign header_offset = {3'd0, header_lane} + (hole_ahead ? {5'd0, hole_size} : 8'd0);
  assign header_low = {1'b0, s5_beat.seq0[7:0]} + {1'b0, header_offset};
  assign header_seq_here = {header_low[8] ? s5_beat.seq0[15:8] + 8'd1 : s5_beat.seq0[15:8], header_low[7:0]};

  // which FPDU the marker belongs to
  logic [5:0] hole_pos;
  logic in_region;
  logic head_owned;
  logic tail_owned;
  logic head_before;
  logic head_at_next;
  logic tail_at_next;
  logic signed [7:0] cover_limit;
  logic head_cover;
  logic tail_cover;
  logic head_zero;
  logic head_borrow;
  logic head_pointer_bad;
  logic [15:0] tail_expect;

  assign hole_pos = hole.pos;
  assign in_region = hole.valid
    & (beat_start | (hole_pos >= {1'b0, header_lane}))
    & ~(full_header & found_more & (hole_pos >= {1'b0, found_lane}));
  assign head_owned = in_region & has_header & (hole_pos >= {1'b0, header_lane});
  assign tail_owned = in_region & ~head_owned;
  assign cover_limit = $signed({2'b00, hole_pos}) + 8'sd4 - $signed({2'b00, count});

  assign head_before = hole_pos == {1'b0, header_lane};
  assign head_at_next = full_header & ~found_more & (hole_pos == count) & (found_offset == 17'd0);
  assign head_zero = head_before | head_at_next;
  assign head_borrow = {3'd0, header_lane} > s5_expect_low;
  assign head_pointer_bad = head_zero
    ? pointer_mismatch(hole.mask[3:2], hole.bytes[31:16], 16'd0)
    : ((hole.mask[2] & ~(head_borrow ? s5_pointer_high_less : s5_pointer_high))
       | (hole.mask[3] & (s5_pointer_lane != {3'd0, header_lane})));

  always_comb begin
    if (head_before | head_at_next) begin
      head_cover = 1'b0;
    end else if (split_header) begin
      head_cover = 1'b1;
    end else if (found_more) begin
      head_cover = (7'(hole_pos) + 7'd4) <= 7'(found_lane);
    end else begin
      head_cover = (cover_limit <= 8'sd0) | (found_offset >= 17'(cover_limit));
    end
  end

  assign tail_at_next = (hole_pos == count) & tail_ends_here & ~(state.split & ~has_bytes);
  assign tail_expect = tail_at_next ? 16'd0 : (hole.seq[15:0] - state.header_seq);

  always_comb begin
    if (tail_at_next) begin
      tail_cover = 1'b0;
    end else if (~state.split) begin
      tail_cover = (17'(hole_pos) + 17'd4) <= state.offset;
    end else if (~has_bytes) begin
      tail_cover = 1'b1;
    end else if (s5_split_more) begin
      tail_cover = (7'(hole_pos) + 7'd4) <= {2'd0, s5_split_lane, 2'b11};
    end else begin
      tail_cover = (cover_limit <= 8'sd0) | (s5_split_next_offset >= 17'(cover_limit));
    end
  end

  // errors, first in stream order wins
  // The head's length compare comes late, after its length select, so we work out the errors
  // and parts for both of its outcomes and let found_too_long pick one at the end.
  logic tail_length_bad;
  logic tail_marker_bad;
  logic head_marker_base;
  logic head_marker_late;
  logic [1:0] marker_case;
  logic [1:0] length_case;
  part_t tail_case [2];
  part_t head_case [2];

  assign tail_length_bad = state.split & has_bytes & s5_split_too_long;
  assign tail_marker_bad = tail_owned
    & pointer_mismatch(hole.mask[3:2], hole.bytes[31:16], tail_expect)
    & ~(tail_length_bad & (hole_pos != 6'd0));
  assign head_marker_base = head_owned & head_pointer_bad & ~tail_length_bad;
  assign head_marker_late = hole_pos > ({1'b0, header_lane} + 6'd1);

  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      logic head_length_bad;
      logic marker_bad_here;
      logic length_bad_here;
      head_length_bad = full_header & outcome[0];
      marker_bad_here = framed_data
        & (tail_marker_bad | (head_marker_base & ~(head_length_bad & head_marker_late)));
      length_bad_here = framed_data & (tail_length_bad | head_length_bad) & ~marker_bad_here;
      marker_case[outcome] = marker_bad_here;
      length_case[outcome] = length_bad_here;

      // parts as emitted
      if (~framed_data) begin
        tail_case[outcome] = '0;
      end else if (marker_bad_here) begin
        tail_case[outcome] = cut_part(tail, hole_pos, 6'd0);
      end else if (length_bad_here & tail_length_bad) begin
        tail_case[outcome] = '0;
      end else begin
        tail_case[outcome] = tail;
        tail_case[outcome].hole_covered = tail_owned & tail_cover;
      end

      if (~framed_data | length_bad_here) begin
        head_case[outcome] = '0;
      end else if (marker_bad_here) begin
        head_case[outcome] = cut_part(head, hole_pos, {1'b0, 5'(header_lane + 5'd1)});
      end else begin
        head_case[outcome] = head;
        head_case[outcome].hole_covered = head_owned & head_cover;
      end
    end
  end

  logic marker_bad;
  logic length_bad;
  part_t tail_out;
  part_t head_out;

  assign marker_bad = marker_case[found_too_long];
  assign length_bad = length_case[found_too_long];
  assign tail_out = tail_case[found_too_long];
  assign head_out = head_case[found_too_long];

  // state after this emission
  state_t next;

  always_comb begin
    next = state;
    if (s5_beat.kind == KIND_CTX_WRITE) begin
      next = from_fields(written_fields(beat_data[127:0]));
    end else if (framed_data & has_bytes & has_header) begin
      next.header_seq = header_seq_here;
      if (split_header) begin
        next.offset = 17'd0;
        next.split = 1'b1;
        next.split_byte = last_byte;
        next.payload_pending = 1'b0;
      end else begin
        next.offset = found_more ? 17'(found_lane) : found_offset;
        next.split = 1'b0;
        next.pad = pad_of(header_length[1:0]);
        next.payload_pending = (header_length != 16'd0) & (header_lane == 5'(count - 6'd2));
      end
    end else if (framed_data & has_bytes) begin
      next.offset = state.split ? s5_split_next_offset : (state.offset - 17'(count));
      next.split = 1'b0;
      next.pad = state.split ? pad_of(split_length[1:0]) : state.pad;
      if (state.split) begin
        next.payload_pending = (split_length != 16'd0) & (count == 6'd1);
      end else begin
        next.payload_pending = state.payload_pending & ~tail.payload_valid;
      end
    end
    if (framed_data) begin
      next.framed = ~marker_bad & ~length_bad;
    end
  end

  assign advance = ~framed_data | ~has_header | ~found_more;

  // The S5 loads take the same decision from a lane select copy of their own.
  logic found_more_load;
  logic advance_load;

  always_comb begin
    found_more_load = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      found_more_load = found_more_load | (more_table[lane] & lane_select[4][lane]);
    end
  end

  assign advance_load = ~framed_data | ~has_header | ~found_more_load;
  assign beat_done = {{(COPIES-STATE_GROUP){advance}}, {STATE_GROUP{advance_load}}};

  // state and header lane for the next cycle
  // The lane is either the next header of this beat or the first of a new beat. Each is decoded
  // on its own, so that the late advance and load terms only meet the last select.
  state_t state_next;
  state_t fresh;
  logic [4:0] fresh_lane;

  always_comb begin
    if (load_copy[STATE_GROUP] & opens) begin
      state_next = writer_ahead ? next : from_fields(loaded_fields);
    end else if (fire_copy[STATE_GROUP]) begin
      state_next = next;
    end else begin
      state_next = state;
    end
  end

  // The header test has its own copies of the offset and count, away from their many other loads.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      test_offset <= 17'd0;
    end else begin
      test_offset <= state_next.offset;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (load_copy[TEST_GROUP]) begin
      test_count <= arrival.count;
    end
  end

  assign fresh = (opens & ~writer_ahead) ? from_fields(loaded_fields) : (s5_valid ? next : state);
  assign fresh_lane = fresh.split ? split_lane : fresh.offset[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
      beat_start <= 1'b1;
      header_lane <= 5'd0;
    end else begin
      state <= state_next;
      if (fire_copy[LANE_GROUP] & ~advance) begin
        header_lane <= found_lane;
      end else if (load_copy[LANE_GROUP]) begin
        header_lane <= fresh_lane;
      end
      if (fire) begin
        beat_start <= advance;
      end
    end
  end

  // one-hot lane decodes
  logic [LANES-1:0] found_select;
  logic [LANES-1:0] fresh_select;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      found_select[lane] = found_lane == 5'(lane);
      fresh_select[lane] = fresh_lane == 5'(lane);
    end
  end

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_lane_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_select[copy] <= LANES'(1);
      end else if (fire_copy[LANE_GROUP + 1 + copy] & ~advance) begin
        lane_select[copy] <= found_select;
      end else if (load_copy[LANE_GROUP + 1 + copy]) begin
        lane_select[copy] <= fresh_select;
      end
    end
  end

  // The save goes to the cache a cycle after the emission, to keep the cache's write decode off
  // this stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      parse_wr_en <= 1'b0;
    end else begin
      parse_wr_en <= fire & ((data_beat & s5_beat.seg_last & advance) | (s5_beat.kind == KIND_CTX_WRITE));
    end
  end

  always_ff @(posedge clk) begin
    parse_wr_index <= s5_beat.index;
    parse_wr_fields <= to_fields(next);
  end

  // emission
  emission_t emission;
  context_t read_word;

  always_comb begin
    read_word = beat_data[127:0];
    read_word.framed = state.framed;
    read_word.to_header = state.offset;
    read_word.pad = state.pad;
    read_word.len_split = state.split;
    read_word.len_byte = state.split ? state.split_byte : {7'd0, state.payload_pending};
    read_word.header_seq = state.header_seq;
  end

  always_comb begin
    emission.kind = s5_beat.kind;
    emission.index = s5_beat.index;
    emission.conn = s5_beat.conn;
    emission.seg_first = s5_beat.seg_first & beat_start;
    emission.seg_last = s5_beat.seg_last & advance;
    emission.pause = s5_beat.pause;
    emission.chunk_end = (s5_beat.seg_last | s5_beat.pause) & advance;
    emission.discard = data_beat & ~state.framed;
    emission.marker_error = marker_bad;
    emission.seq0 = s5_beat.seq0;
    emission.hole = s5_beat.hole;
    emission.tail = tail_out;
    emission.head = head_out;
    emission.data = (s5_beat.kind == KIND_CTX_READ) ? {beat_data[255:128], read_word} : beat_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (fire) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      out_beat <= emission;
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      len_error <= 1'b0;
      marker_error <= 1'b0;
      unframed_drop <= 1'b0;
    end else begin
      len_error <= fire & length_bad;
      marker_error <= fire & marker_bad;
      unframed_drop <= fire & data_beat & ~state.framed & s5_beat.seg_first & beat_start;
    end
  end

endmodule
