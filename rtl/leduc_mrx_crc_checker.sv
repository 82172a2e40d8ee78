// CRC32c checker, S7-S8 beside the aligner.
// In S7 we lay the covered bytes of an emission (tail part, covered marker bytes, head part) into
// a 36-byte frame, right-aligned so that the last byte sits in the last position. In S8 one fixed
// 36-byte XOR matrix per part gives the CRC register, with the running register injected at the
// tail's first byte and the initial value's share taken from a table by the part's start. We
// compare against the residue (advanced by the head's length for a tail) one cycle later, off the
// register loop.
module leduc_mrx_crc_checker
  import leduc_mrx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // S7: the emission the aligner takes this cycle
  input  logic in_take,
  input  emission_t in_beat,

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

  // Entry s is what 0xFFFFFFFF placed at bytes s to s+3 of the frame adds to the register. Bytes
  // past the frame's end go straight into the register's low bytes.
  function automatic logic [64*32-1:0] initial_table();
    logic [64*32-1:0] table_value;
    logic [FRAME_BITS+31:0] frame;
    for (int s = 0; s < 64; s++) begin
      frame = '0;
      for (int p = s; p < s + 4 && p < FRAME + 4; p++) begin
        frame[8 * p +: 8] = 8'hFF;
      end
      table_value[32 * s +: 32] = frame_crc(frame[FRAME_BITS-1:0]) ^ frame[FRAME_BITS +: 32];
    end
    return table_value;
  endfunction

  // residue that a tail must leave, by the head's start (the head takes 36 - start bytes)
  function automatic logic [64*32-1:0] expected_table();
    logic [64*32-1:0] table_value;
    table_value = '0;
    for (int s = 0; s <= FRAME; s++) begin
      table_value[32 * s +: 32] = RESIDUE[32 * (FRAME - s) +: 32];
    end
    return table_value;
  endfunction

  localparam logic [64*32-1:0] INITIAL = initial_table();
  localparam logic [64*32-1:0] EXPECTED = expected_table();

  // Table reads are written as a mux tree on the index bits. A plain index lets synthesis turn the
  // table into a ROM and move the 6-bit start registers behind it as 32-bit data registers.
  function automatic logic [31:0] table_entry(input logic [64*32-1:0] table_value, input logic [5:0] index);
    logic [64*32-1:0] level;
    level = table_value;
    for (int b = 0; b < 6; b++) begin
      for (int k = 0; k < (32 >> b); k++) begin
        level[32 * k +: 32] = index[b] ? level[32 * (2 * k + 1) +: 32] : level[32 * 2 * k +: 32];
      end
    end
    return level[31:0];
  endfunction

  // S7 part decode; a segment's last beat can hold nothing but covered marker bytes, which the
  // parser marks with hole_covered on an invalid tail
  logic is_data;
  logic tail_lanes;
  logic tail_on;
  logic head_on;

  // the parser clears both parts, hole flags too, of anything but framed data
  assign is_data = in_beat.kind == KIND_DATA;
  assign tail_lanes = in_beat.tail.valid;
  assign head_on = in_beat.head.valid;
  assign tail_on = tail_lanes || (!head_on && in_beat.hole.valid && in_beat.tail.hole_covered);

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

  // Right-align the frame so that the last covered byte sits in position 35. The lanes from the
  // hole on move by 35 - last lane, the lanes before it by as much less the marker bytes that come
  // in between, and the marker bytes fill the gap below where lane hole.pos lands. Marker bytes
  // alone end at position 35, and the lanes are then not covered.
  logic [4:0] last_lane;
  logic [4:0] first_lane;
  logic has_lanes;
  logic [6:0] gap_end;
  logic [2:0] gap_size;
  logic [FRAME_BITS-1:0] upper;
  logic [FRAME_BITS-1:0] lower;
  logic [FRAME_BITS-1:0] aligned;

  assign last_lane = head_on ? in_beat.head.hi : in_beat.tail.hi;
  assign first_lane = tail_lanes ? 5'd0 : in_beat.head.lo;
  assign has_lanes = head_on || tail_lanes;
  assign gap_end = has_lanes ? {1'b0, in_beat.hole.pos} + 7'd4 + {2'b00, ~last_lane} : 7'(FRAME);
  assign gap_size = (!has_lanes || in_beat.hole.pos <= {1'b0, last_lane} + 6'd1) ? hole_size : 3'd0;

  // 35 - last lane is 4 more than the inverted lane, so the shift needs no adder
  assign upper = FRAME_BITS'({in_beat.data, 32'd0} << {~last_lane, 3'b000});
  assign lower = upper >> {gap_size, 3'b000};

  always_comb begin
    for (int r = 0; r < FRAME; r++) begin
      if (7'(r) >= gap_end) begin
        aligned[8 * r +: 8] = upper[8 * r +: 8];
      end else if (7'(r) + 7'(gap_size) >= gap_end) begin
        aligned[8 * r +: 8] = 8'(hole_run >> {7'(r) + 7'(gap_size) - gap_end, 3'b000});
      end else begin
        aligned[8 * r +: 8] = lower[8 * r +: 8];
      end
    end
  end

  // part starts including their marker bytes, and the byte masks that S8 applies
  logic [5:0] tail_start;
  logic [5:0] head_start;
  logic [FRAME-1:0] tail_mask;
  logic [FRAME-1:0] head_mask;
  logic [FRAME-1:0] tail_inject;

  // the covered lanes run from first_lane to last_lane, with the marker bytes among them; the
  // head's own marker bytes need no more than its flags
  logic [2:0] head_marker;

  assign head_marker = (in_beat.hole.valid && in_beat.head.hole_covered) ? hole_count : 3'd0;
  assign head_start = head_on ? 6'd35 - {1'b0, in_beat.head.hi} + {1'b0, in_beat.head.lo} - 6'(head_marker)
                              : 6'(FRAME);
  assign tail_start = has_lanes ? 6'd35 - {1'b0, last_lane} + {1'b0, first_lane} - 6'(hole_size)
                                : 6'(FRAME) - 6'(hole_size);

  // byte masks and the injection point
  always_comb begin
    for (int p = 0; p < FRAME; p++) begin
      tail_mask[p] = 6'(p) >= tail_start && 6'(p) < head_start;
      head_mask[p] = 6'(p) >= head_start;
      tail_inject[p] = tail_on && !in_beat.tail.fpdu_start && 6'(p) == tail_start;
    end
  end

  // Our own save reaches the cache a cycle late, so a load in that cycle takes it from the write
  // register.
  logic [31:0] loaded;

  assign crc_rd_index = in_beat.index;
  assign loaded = (crc_wr_en && crc_wr_index == in_beat.index) ? crc_wr_value : crc_rd_value;

  // S8 register; the result select is one-hot
  logic s8_take_written;
  logic s8_take_head;
  logic s8_take_tail;
  logic s8_take_base;
  logic s8_tail_end;
  logic s8_head_end;
  logic s8_save;
  logic [INDEX_WIDTH-1:0] s8_index;
  logic [31:0] s8_written;
  logic [FRAME_BITS-1:0] s8_aligned;
  logic [FRAME-1:0] s8_tail_mask;
  logic [FRAME-1:0] s8_head_mask;
  logic s8_tail_initial;
  logic s8_head_initial;
  logic [5:0] s8_tail_start;
  logic [5:0] s8_head_start;

  always_ff @(posedge clk) begin
    if (in_take) begin
      s8_take_written <= in_beat.kind == KIND_CTX_WRITE;
      s8_take_head <= head_on;
      s8_take_tail <= tail_on && !head_on;
      s8_take_base <= in_beat.kind != KIND_CTX_WRITE && !head_on && !tail_on;
      s8_tail_end <= tail_lanes && in_beat.tail.fpdu_end;
      s8_head_end <= head_on && in_beat.head.fpdu_end;
      s8_save <= in_beat.seg_last && (is_data || in_beat.kind == KIND_CTX_WRITE);
      s8_index <= in_beat.index;
      s8_written <= in_beat.data[119:88];
      s8_aligned <= aligned;
      s8_tail_mask <= tail_mask;
      s8_head_mask <= head_mask;
      s8_tail_initial <= tail_on && in_beat.tail.fpdu_start;
      s8_head_initial <= head_on && in_beat.head.fpdu_start;
      s8_tail_start <= tail_start;
      s8_head_start <= head_start;
    end
  end

  // S8 part frames and initial values
  logic [FRAME_BITS-1:0] s8_tail_frame;
  logic [FRAME_BITS-1:0] s8_head_frame;
  logic [31:0] s8_tail_start_value;
  logic [31:0] s8_head_start_value;

  always_comb begin
    for (int p = 0; p < FRAME; p++) begin
      s8_tail_frame[8 * p +: 8] = s8_aligned[8 * p +: 8] & {8{s8_tail_mask[p]}};
      s8_head_frame[8 * p +: 8] = s8_aligned[8 * p +: 8] & {8{s8_head_mask[p]}};
    end
  end

  assign s8_tail_start_value = s8_tail_initial ? table_entry(INITIAL, s8_tail_start) : 32'd0;
  assign s8_head_start_value = s8_head_initial ? table_entry(INITIAL, s8_head_start) : 32'd0;

  // S8 start value, injected at the tail's first byte
  // The register holds the value for the emission in S8: the running CRC, or the cache's at a
  // segment's start, chosen as the emission enters so that the CRC loop starts at a flop. The
  // running CRC also serves a segment's start when the emission taken last was of the same
  // connection, since it is what that emission saved. We keep our own copy of its index and
  // connection for that compare, apart from the aligner's.
  logic last_valid;
  logic [INDEX_WIDTH-1:0] last_index;
  logic [CONN_WIDTH-1:0] last_conn;
  logic reload;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else if (in_take) begin
      last_valid <= 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (in_take) begin
      last_index <= in_beat.index;
      last_conn <= in_beat.conn;
    end
  end

  assign reload = in_take && in_beat.seg_first
    && !(last_valid && last_index == in_beat.index && last_conn == in_beat.conn);

  logic [31:0] base;
  logic [FRAME_BITS+31:0] seed_frame;
  logic [31:0] tail_value;
  logic [31:0] head_value;
  logic [31:0] result;

  // one next value for the register and its copies, so that the selects meet 32 bits only
  logic [31:0] base_next;

  always_comb begin
    if (rst) begin
      base_next = 32'd0;
    end else if (reload) begin
      base_next = loaded;
    end else if (advance) begin
      base_next = result;
    end else begin
      base_next = base;
    end
  end

  always_ff @(posedge clk) begin
    base <= base_next;
  end

  // Every base bit would meet all 36 frame positions and every inject bit 32 bits of the base, so
  // both have copies, kept apart in synthesis: the base one per quarter of the frame and the
  // inject flags one per base byte.
  localparam int QUARTER = FRAME / 4;

  logic [4*32-1:0] base_copy;
  logic [4*FRAME-1:0] inject_copy;

  logic [FRAME-1:0] inject_next;

  assign inject_next = in_take ? tail_inject : inject_copy[FRAME-1:0];

  for (genvar copy = 0; copy < 4; copy++) begin : g_seed_copy
    (* keep *)
    always_ff @(posedge clk) begin
      base_copy[32*copy +: 32] <= base_next;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      inject_copy[FRAME*copy +: FRAME] <= inject_next;
    end
  end

  always_comb begin
    seed_frame = '0;
    for (int p = 0; p < FRAME; p++) begin
      for (int b = 0; b < 4; b++) begin
        if (inject_copy[FRAME * b + p]) begin
          seed_frame[8 * (p + b) +: 8] = seed_frame[8 * (p + b) +: 8] | base_copy[32 * (p / QUARTER) + 8 * b +: 8];
        end
      end
    end
  end

  // The seed joins the tail's bytes at the leaves of one XOR tree. The tail's bytes are ready a
  // level before the seed select, so the shared tree is no deeper than a tree of the seed alone.
  assign tail_value = frame_crc(s8_tail_frame ^ seed_frame[FRAME_BITS-1:0]) ^ seed_frame[FRAME_BITS +: 32]
    ^ s8_tail_start_value;
  assign head_value = frame_crc(s8_head_frame) ^ s8_head_start_value;

  assign result = ({32{s8_take_written}} & s8_written) | ({32{s8_take_head}} & head_value)
    | ({32{s8_take_tail}} & tail_value) | ({32{s8_take_base}} & base);

  assign context_crc = base;

  // context save at the segment's last emission, and op writes, registered
  always_ff @(posedge clk) begin
    if (rst) begin
      crc_wr_en <= 1'b0;
    end else begin
      crc_wr_en <= advance && s8_save;
    end
  end

  always_ff @(posedge clk) begin
    crc_wr_index <= s8_index;
    crc_wr_value <= result;
  end

  // residue checks in the next cycle
  logic [7:0] tail_difference;
  logic [7:0] head_difference;
  logic [31:0] tail_residue;
  logic [31:0] head_residue;
  logic tail_check;
  logic head_check;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_check <= 1'b0;
      head_check <= 1'b0;
      fpdu_ok <= 2'd0;
      crc_error <= 2'd0;
    end else begin
      tail_check <= advance && s8_tail_end;
      head_check <= advance && s8_head_end;
      fpdu_ok[0] <= tail_check && tail_ok;
      fpdu_ok[1] <= head_check && head_ok;
      crc_error[0] <= tail_check && !tail_ok;
      crc_error[1] <= head_check && !head_ok;
    end
  end

  // One level of the compare goes before the register, no deeper than the result select on the
  // base path, so that a nibble needs one flag.
  assign tail_residue = tail_value ^ table_entry(EXPECTED, s8_head_start);
  assign head_residue = head_value ^ RESIDUE[31:0];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      tail_difference[n] <= |tail_residue[4 * n +: 4];
      head_difference[n] <= |head_residue[4 * n +: 4];
    end
  end

  assign tail_ok = tail_difference == 8'd0;
  assign head_ok = head_difference == 8'd0;

endmodule
