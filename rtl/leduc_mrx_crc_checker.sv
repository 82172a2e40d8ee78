// CRC32c checker, S7-S8 beside the aligner.
// In S7 we lay the covered bytes of an emission (tail part, covered marker bytes, head part) into
// a 36-byte frame, right-aligned so that the last byte sits in the last position. In S8 one fixed
// 36-byte XOR matrix per part gives the CRC register, the tail starting from the running register
// injected at its first byte and the head from the initial value, and we compare against the
// residue (advanced by the head's length for a tail) one cycle later, off the register loop.
module leduc_mrx_crc_checker
  import leduc_mrx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // S7: the emission the aligner takes this cycle
  input  logic in_take,
  input  emission_t in_beat,
  input  logic in_bypass,

  // S8 leaves this cycle
  input  logic advance,

  output logic [INDEX_WIDTH-1:0] crc_rd_index,
  input  logic [31:0] crc_rd_value,
  output logic crc_wr_en,
  output logic [INDEX_WIDTH-1:0] crc_wr_index,
  output logic [31:0] crc_wr_value,

  // verdicts of the emission that left S8 last cycle, and the register value for a context read
  output logic tail_ok,
  output logic head_ok,
  output logic [31:0] context_crc,

  output logic [1:0] fpdu_ok,
  output logic [1:0] crc_error
);

  localparam int FRAME = 36;
  localparam int FRAME_BITS = FRAME * 8;
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // byte step of the reflected CRC32c register
  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] value;
    value = state ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? ((value >> 1) ^ POLYNOMIAL) : (value >> 1);
    end
    return value;
  endfunction

  // row j (bits j*FRAME_BITS and up) selects the frame bits that feed bit j of the register after
  // the 36-byte frame
  function automatic logic [32*FRAME_BITS-1:0] frame_matrix();
    logic [32*FRAME_BITS-1:0] rows;
    logic [31:0] column;
    for (int b = 0; b < 8; b++) begin
      column = crc_byte(32'd0, 8'(1 << b));
      for (int p = FRAME - 1; p >= 0; p--) begin
        for (int j = 0; j < 32; j++) begin
          rows[j * FRAME_BITS + 8 * p + b] = column[j];
        end
        column = crc_byte(column, 8'd0);
      end
    end
    return rows;
  endfunction

  // residue after the CRC field, advanced by k further zero bytes (entry k in bits 32k and up)
  function automatic logic [32*(FRAME+1)-1:0] residue_table();
    logic [32*(FRAME+1)-1:0] table_value;
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < 4; i++) begin
      state = crc_byte(state, 8'd0);
    end
    for (int k = 0; k <= FRAME; k++) begin
      table_value[32 * k +: 32] = state;
      state = crc_byte(state, 8'd0);
    end
    return table_value;
  endfunction

  localparam logic [32*FRAME_BITS-1:0] MATRIX = frame_matrix();
  localparam logic [32*(FRAME+1)-1:0] RESIDUE = residue_table();

  function automatic logic [31:0] frame_crc(input logic [FRAME_BITS-1:0] frame);
    logic [31:0] value;
    for (int j = 0; j < 32; j++) begin
      value[j] = ^(frame & MATRIX[j * FRAME_BITS +: FRAME_BITS]);
    end
    return value;
  endfunction

  // S7 part decode; a segment's last beat can hold nothing but covered marker bytes, which the
  // parser marks with hole_covered on an invalid tail
  logic is_data;
  logic tail_lanes;
  logic tail_on;
  logic head_on;
  logic [5:0] tail_bytes;
  logic [5:0] head_bytes;

  assign is_data = in_beat.kind == KIND_DATA;
  assign tail_lanes = is_data && !in_beat.discard && in_beat.tail.valid;
  assign head_on = is_data && !in_beat.discard && in_beat.head.valid;
  assign tail_on = tail_lanes
    || (is_data && !in_beat.discard && !head_on && in_beat.hole.valid && in_beat.tail.hole_covered);
  assign tail_bytes = tail_lanes ? {1'b0, in_beat.tail.hi} - {1'b0, in_beat.tail.lo} + 6'd1 : 6'd0;
  assign head_bytes = {1'b0, in_beat.head.hi} - {1'b0, in_beat.head.lo} + 6'd1;

  // marker bytes, in stream order from the first one present
  logic [2:0] hole_count;
  logic [1:0] hole_first;
  logic [31:0] hole_run;
  logic hole_in;
  logic [2:0] hole_size;

  assign hole_count = 3'(in_beat.hole.mask[0]) + 3'(in_beat.hole.mask[1])
    + 3'(in_beat.hole.mask[2]) + 3'(in_beat.hole.mask[3]);
  assign hole_first = in_beat.hole.mask[0] ? 2'd0 : in_beat.hole.mask[1] ? 2'd1 : in_beat.hole.mask[2] ? 2'd2 : 2'd3;
  assign hole_run = in_beat.hole.bytes >> {hole_first, 3'b000};
  assign hole_in = in_beat.hole.valid
    && ((tail_on && in_beat.tail.hole_covered) || (head_on && in_beat.head.hole_covered));
  assign hole_size = hole_in ? hole_count : 3'd0;

  // frame with the covered marker bytes folded in before lane hole.pos
  logic [FRAME_BITS-1:0] frame;

  always_comb begin
    for (int q = 0; q < FRAME; q++) begin
      if (6'(q) < in_beat.hole.pos) begin
        frame[8 * q +: 8] = 8'(in_beat.data >> (8 * q));
      end else if (6'(q) < in_beat.hole.pos + 6'(hole_size)) begin
        frame[8 * q +: 8] = 8'(hole_run >> {6'(q) - in_beat.hole.pos, 3'b000});
      end else begin
        frame[8 * q +: 8] = 8'(in_beat.data >> {6'(q) - 6'(hole_size), 3'b000});
      end
    end
  end

  // right-align the last covered byte to position 35: first by the lane (31 - last lane, or 32 - pos
  // for marker bytes alone), then by the marker bytes behind it, which are known later
  logic [4:0] last_lane;
  logic has_lanes;
  logic [5:0] lane_shift;
  logic [2:0] marker_shift;
  logic [FRAME_BITS-1:0] lane_aligned;
  logic [FRAME_BITS-1:0] aligned;

  assign last_lane = head_on ? in_beat.head.hi : in_beat.tail.hi;
  assign has_lanes = head_on || tail_lanes;
  assign lane_shift = has_lanes ? {1'b0, ~last_lane} : 6'd32 - in_beat.hole.pos;

  always_comb begin
    if (!has_lanes) begin
      marker_shift = 3'd4 - hole_size;
    end else if (hole_in && in_beat.hole.pos <= {1'b0, last_lane} + 6'd1) begin
      marker_shift = 3'd4 - hole_size;
    end else begin
      marker_shift = 3'd4;
    end
  end

  assign lane_aligned = frame << {lane_shift, 3'b000};
  assign aligned = lane_aligned << {marker_shift, 3'b000};

  // part lengths including their marker bytes, and the byte masks that S8 applies
  logic [5:0] tail_length;
  logic [5:0] head_length;
  logic [5:0] tail_start;
  logic [5:0] head_start;
  logic [FRAME-1:0] tail_mask;
  logic [FRAME-1:0] head_mask;
  logic [FRAME+3:0] tail_initial;
  logic [FRAME+3:0] head_initial;
  logic [FRAME-1:0] tail_inject;

  assign tail_length = tail_on ? tail_bytes + (in_beat.tail.hole_covered ? 6'(hole_size) : 6'd0) : 6'd0;
  assign head_length = head_on ? head_bytes + (in_beat.head.hole_covered ? 6'(hole_size) : 6'd0) : 6'd0;
  assign head_start = 6'(FRAME) - head_length;
  assign tail_start = head_start - tail_length;

  // an initial value goes into the frame; the running register is injected in S8
  always_comb begin
    for (int p = 0; p < FRAME; p++) begin
      tail_mask[p] = 6'(p) >= tail_start && 6'(p) < head_start;
      head_mask[p] = 6'(p) >= head_start;
      tail_inject[p] = tail_on && !in_beat.tail.fpdu_start && 6'(p) == tail_start;
    end
    for (int p = 0; p < FRAME + 4; p++) begin
      tail_initial[p] = tail_on && in_beat.tail.fpdu_start && 6'(p) >= tail_start && 7'(p) < {1'b0, tail_start} + 7'd4;
      head_initial[p] = head_on && in_beat.head.fpdu_start && 6'(p) >= head_start && 7'(p) < {1'b0, head_start} + 7'd4;
    end
  end

  assign crc_rd_index = in_beat.index;

  // S8 register; the result select is one-hot
  logic s8_take_written;
  logic s8_take_head;
  logic s8_take_tail;
  logic s8_take_base;
  logic s8_tail_end;
  logic s8_head_end;
  logic s8_use_loaded;
  logic s8_save;
  logic [INDEX_WIDTH-1:0] s8_index;
  logic [31:0] s8_loaded;
  logic [31:0] s8_written;
  logic [31:0] s8_expected;
  logic [FRAME_BITS-1:0] s8_aligned;
  logic [FRAME-1:0] s8_tail_mask;
  logic [FRAME-1:0] s8_head_mask;
  logic [FRAME+3:0] s8_tail_initial;
  logic [FRAME+3:0] s8_head_initial;
  logic [FRAME-1:0] s8_tail_inject;
  logic [31:0] running;

  always_ff @(posedge clk) begin
    if (in_take) begin
      s8_take_written <= in_beat.kind == KIND_CTX_WRITE;
      s8_take_head <= head_on;
      s8_take_tail <= tail_on && !head_on;
      s8_take_base <= in_beat.kind != KIND_CTX_WRITE && !head_on && !tail_on;
      s8_tail_end <= tail_lanes && in_beat.tail.fpdu_end;
      s8_head_end <= head_on && in_beat.head.fpdu_end;
      s8_use_loaded <= in_beat.seg_first && !in_bypass;
      s8_save <= in_beat.seg_last && (is_data || in_beat.kind == KIND_CTX_WRITE);
      s8_index <= in_beat.index;
      s8_loaded <= crc_rd_value;
      s8_written <= in_beat.data[119:88];
      s8_expected <= RESIDUE[32 * head_length +: 32];
      s8_aligned <= aligned;
      s8_tail_mask <= tail_mask;
      s8_head_mask <= head_mask;
      s8_tail_initial <= tail_initial;
      s8_head_initial <= head_initial;
      s8_tail_inject <= tail_inject;
    end
  end

  // S8 part frames
  logic [FRAME_BITS+31:0] s8_tail_frame;
  logic [FRAME_BITS+31:0] s8_head_frame;
  logic [FRAME_BITS+31:0] s8_aligned_wide;
  logic [FRAME+3:0] s8_tail_keep;
  logic [FRAME+3:0] s8_head_keep;

  assign s8_aligned_wide = {32'd0, s8_aligned};
  assign s8_tail_keep = {4'd0, s8_tail_mask};
  assign s8_head_keep = {4'd0, s8_head_mask};

  always_comb begin
    for (int p = 0; p < FRAME + 4; p++) begin
      s8_tail_frame[8 * p +: 8] = {8{s8_tail_initial[p]}} ^ (s8_aligned_wide[8 * p +: 8] & {8{s8_tail_keep[p]}});
      s8_head_frame[8 * p +: 8] = {8{s8_head_initial[p]}} ^ (s8_aligned_wide[8 * p +: 8] & {8{s8_head_keep[p]}});
    end
  end

  // S8 start value, injected at the tail's first byte
  logic [31:0] base;
  logic [FRAME_BITS+31:0] seed_frame;
  logic [FRAME_BITS+31:0] tail_vector;
  logic [31:0] tail_value;
  logic [31:0] head_value;
  logic [31:0] result;

  assign base = s8_use_loaded ? s8_loaded : running;

  always_comb begin
    seed_frame = '0;
    for (int p = 0; p < FRAME; p++) begin
      for (int b = 0; b < 4; b++) begin
        if (s8_tail_inject[p]) begin
          seed_frame[8 * (p + b) +: 8] = seed_frame[8 * (p + b) +: 8] | base[8 * b +: 8];
        end
      end
    end
  end

  assign tail_vector = s8_tail_frame ^ seed_frame;
  assign tail_value = frame_crc(tail_vector[FRAME_BITS-1:0]) ^ tail_vector[FRAME_BITS +: 32];
  assign head_value = frame_crc(s8_head_frame[FRAME_BITS-1:0]) ^ s8_head_frame[FRAME_BITS +: 32];

  assign result = ({32{s8_take_written}} & s8_written) | ({32{s8_take_head}} & head_value)
    | ({32{s8_take_tail}} & tail_value) | ({32{s8_take_base}} & base);

  assign context_crc = base;

  // context save at the segment's last emission, and op writes
  assign crc_wr_en = advance && s8_save;
  assign crc_wr_index = s8_index;
  assign crc_wr_value = result;

  // residue checks in the next cycle
  logic [31:0] tail_difference;
  logic [31:0] head_difference;
  logic tail_check;
  logic head_check;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 32'd0;
      tail_check <= 1'b0;
      head_check <= 1'b0;
      fpdu_ok <= 2'd0;
      crc_error <= 2'd0;
    end else begin
      if (advance) begin
        running <= result;
      end
      tail_check <= advance && s8_tail_end;
      head_check <= advance && s8_head_end;
      fpdu_ok[0] <= tail_check && tail_ok;
      fpdu_ok[1] <= head_check && head_ok;
      crc_error[0] <= tail_check && !tail_ok;
      crc_error[1] <= head_check && !head_ok;
    end
  end

  always_ff @(posedge clk) begin
    tail_difference <= tail_value ^ s8_expected;
    head_difference <= head_value ^ RESIDUE[31:0];
  end

  assign tail_ok = tail_difference == 32'd0;
  assign head_ok = head_difference == 32'd0;

endmodule
