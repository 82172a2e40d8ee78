// Marker stripper, stage S2
//
// Markers start wherever the raw sequence number matches the connection's marker base, 512 bytes
// apart, so a beat holds at most one marker or a piece of one. We find it from the beat's own
// sequence number, cut its bytes out and shift the later lanes down over the gap. The cut bytes
// go on as the hole sideband, placed between the stripped lanes where they sat.
module leduc_mrx_marker_stripper
  import leduc_mrx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  output logic in_ready,
  input  raw_beat_t in_beat,

  output logic out_valid,
  input  logic out_ready,
  output stripped_beat_t out_beat,

  output logic [INDEX_WIDTH-1:0] strip_index,
  input  stripper_fields_t strip_fields
);

  // input skid
  // The skid select steers every bit of the beat, so we keep one copy of it for each group of four
  // data lanes, one for the sequence number, one for the cache fields and one for the rest. The
  // copies carry keep, since synthesis would merge them back into one flop.
  localparam int GROUPS = LANES / 4;
  localparam int SEQ_COPY = GROUPS + 1;
  localparam int FIELD_COPY = GROUPS + 2;

  logic skid_valid;
  raw_beat_t skid_beat;
  stripper_fields_t skid_fields;
  logic beat_valid;
  raw_beat_t beat;
  stripper_fields_t fields;
  logic take;
  logic skid_valid_next;
  logic [FIELD_COPY:0] skid_select;

  assign beat_valid = skid_valid | (in_valid & in_ready);
  assign take = beat_valid & (~out_valid | out_ready);
  assign skid_valid_next = skid_valid ? ~take : (in_valid & in_ready & ~take);

  // The cache is read for the beat as it arrives, straight from its output register, and a beat
  // that waits in the skid keeps the fields it arrived with.
  assign strip_index = in_beat.index;
  assign fields = skid_select[FIELD_COPY] ? skid_fields : strip_fields;

  logic [255:0] skid_data;
  logic [255:0] in_data;
  logic [255:0] beat_data;

  assign skid_data = skid_beat.data;
  assign in_data = in_beat.data;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      beat_data[32*group +: 32] = skid_select[group] ? skid_data[32*group +: 32] : in_data[32*group +: 32];
    end
    beat = skid_select[GROUPS] ? skid_beat : in_beat;
    beat.seq = skid_select[SEQ_COPY] ? skid_beat.seq : in_beat.seq;
    beat.data = beat_data;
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

  for (genvar copy = 0; copy <= FIELD_COPY; copy++) begin : g_skid_select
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
      skid_fields <= strip_fields;
    end
  end

  // marker start, one-hot over lanes -3 to 31
  // The base arrives late from the cache, so every candidate lane's sequence number is formed
  // from seq alone and the base only meets equality compares.
  localparam int STARTS = LANES + 3;

  logic [STARTS-1:0] start_hit;
  logic searching;

  logic [255:0] data;

  assign data = beat.data;
  assign searching = fields.markers_on & (beat.kind == KIND_DATA);

  // With s + 1 = 4q + r, the candidate's low two bits depend on r alone and its upper seven are
  // seq[8:2] + q - 1 plus the low carry, so 10 upper compares serve all 35 starts.
  logic [6:0] upper_sum [10];
  logic [9:0] upper_equal;
  logic [3:0] low_equal;
  logic [3:0] low_carry;

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      upper_sum[m] = beat.seq[8:2] + 7'(m) - 7'd1;
      upper_equal[m] = upper_sum[m] == fields.marker_base[8:2];
    end
    for (int r = 0; r < 4; r++) begin
      logic [2:0] low_sum;
      low_sum = {1'b0, beat.seq[1:0]} + 3'(r);
      low_equal[r] = low_sum[1:0] == fields.marker_base[1:0];
      low_carry[r] = low_sum[2];
    end
    for (int s = 0; s < STARTS; s++) begin
      start_hit[s] = searching & low_equal[(s + 1) % 4]
                     & (low_carry[(s + 1) % 4] ? upper_equal[(s + 1) / 4 + 1] : upper_equal[(s + 1) / 4]);
    end
  end

  // marker bytes inside the beat
  logic [LANES+6:0] lane_used;
  logic [3:0] marker_mask;
  logic [2:0] removed;

  always_comb begin
    lane_used = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_used[lane + 3] = 6'(lane) < beat.count;
    end
    for (int j = 0; j < 4; j++) begin
      marker_mask[j] = |(start_hit & lane_used[j +: STARTS]);
    end
  end

  assign removed = 3'(marker_mask[0]) + 3'(marker_mask[1]) + 3'(marker_mask[2]) + 3'(marker_mask[3]);

  // lanes ahead of the marker stay put, the rest close up
  // A marker starting inside the beat always moves the later lanes by 4, since lanes cut off by
  // the count lie past the new count anyway, so the shift comes straight from the start lane.
  logic [STARTS-1:0] started;
  logic [LANES-1:0] keep;
  logic [4:0] hole_lane;
  logic [255:0] stripped;
  logic [287:0] padded;

  assign padded = {32'd0, data};

  // log-depth prefix OR
  function automatic logic [STARTS-1:0] prefix_or(logic [STARTS-1:0] hits);
    logic [STARTS-1:0] result;
    result = hits;
    for (int span = 1; span < STARTS; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  assign started = prefix_or(start_hit);

  // at most one start hits, so the lane is an OR of the hits
  always_comb begin
    hole_lane = 5'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      keep[lane] = ~started[lane + 3];
      hole_lane = hole_lane | (start_hit[lane + 3] ? 5'(lane) : 5'd0);
    end
  end

  // A marker that began in the last beat shifts every lane, so each lane group tests for one with
  // its own copy of the compare, fed from the sequence number behind its own skid select.
  logic [3*GROUPS-1:0] early_hit;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [8:0] group_seq;
      logic [6:0] group_upper;
      logic [2:0] group_low;
      logic [1:0] group_upper_equal;
      group_seq = skid_select[group] ? skid_beat.seq[8:0] : in_beat.seq[8:0];
      group_upper = group_seq[8:2] - 7'd1;
      group_upper_equal[0] = group_upper == fields.marker_base[8:2];
      group_upper_equal[1] = group_seq[8:2] == fields.marker_base[8:2];
      for (int s = 0; s < 3; s++) begin
        group_low = {1'b0, group_seq[1:0]} + 3'(s + 1);
        early_hit[3*group + s] = searching & (group_low[1:0] == fields.marker_base[1:0])
                                 & group_upper_equal[group_low[2]];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (keep[lane]) begin
        stripped[8*lane +: 8] = data[8*lane +: 8];
      end else if (early_hit[3*(lane / 4) + 0]) begin
        stripped[8*lane +: 8] = padded[8*(lane+1) +: 8];
      end else if (early_hit[3*(lane / 4) + 1]) begin
        stripped[8*lane +: 8] = padded[8*(lane+2) +: 8];
      end else if (early_hit[3*(lane / 4) + 2]) begin
        stripped[8*lane +: 8] = padded[8*(lane+3) +: 8];
      end else begin
        stripped[8*lane +: 8] = padded[8*(lane+4) +: 8];
      end
    end
  end

  // hole sideband
  hole_t hole;
  logic [7:0] marker_byte [4];
  logic [31:0] hole_bytes;
  logic [22:0] seq_high_next;
  logic [22:0] seq_high_previous;

  // The four marker bytes sit in consecutive lanes, one in each lane class mod 4. Each class picks
  // its byte out of 8 lanes, and a rotation by the start lane mod 4 puts the classes in byte order.
  logic [LANES-1:0] in_marker;
  logic [7:0] class_byte [4];
  logic [3:0] start_phase;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_marker[lane] = |start_hit[lane +: 4];
    end
    for (int r = 0; r < 4; r++) begin
      class_byte[r] = 8'd0;
      for (int k = 0; k < LANES / 4; k++) begin
        class_byte[r] = class_byte[r] | (in_marker[4*k + r] ? data[8*(4*k + r) +: 8] : 8'd0);
      end
      start_phase[r] = 1'b0;
      for (int s = 0; s < STARTS; s++) begin
        if ((s + 1) % 4 == r) begin
          start_phase[r] = start_phase[r] | start_hit[s];
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      marker_byte[j] = 8'd0;
      for (int p = 0; p < 4; p++) begin
        marker_byte[j] = marker_byte[j] | (start_phase[p] ? class_byte[(p + j) % 4] : 8'd0);
      end
    end
  end

  assign seq_high_next = beat.seq[31:9] + 23'd1;
  assign seq_high_previous = beat.seq[31:9] - 23'd1;

  // A start at or after lane 0 that matched a base below the beat's own low seq bits crossed into
  // the next 512-byte block, and one before lane 0 that matched a higher base came from the last.
  logic base_below;
  logic base_above;

  assign base_below = fields.marker_base < beat.seq[8:0];
  assign base_above = fields.marker_base > beat.seq[8:0];

  always_comb begin
    hole.valid = |marker_mask;
    hole.pos = {1'b0, hole_lane};
    hole.mask = marker_mask;
    if ((|start_hit[STARTS-1:3]) & base_below) begin
      hole.seq = {seq_high_next, fields.marker_base};
    end else if ((|start_hit[2:0]) & base_above) begin
      hole.seq = {seq_high_previous, fields.marker_base};
    end else begin
      hole.seq = {beat.seq[31:9], fields.marker_base};
    end
    hole.bytes = hole_bytes;
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      hole_bytes[8*j +: 8] = marker_mask[j] ? marker_byte[j] : 8'd0;
    end
  end

  // lane 0 moves past the marker bytes it lost
  // The four sums share one upper incrementer, and each low sum picks it with its own carry.
  logic [3:0] seq_low_after [1:4];
  logic [28:0] seq_upper_next;
  logic [31:0] seq0;
  logic marker_at_lane0;

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      seq_low_after[k] = {1'b0, beat.seq[2:0]} + 4'(k);
    end
  end

  assign seq_upper_next = beat.seq[31:3] + 29'd1;
  assign marker_at_lane0 = |start_hit[3:0];

  always_comb begin
    seq0 = beat.seq;
    if (marker_at_lane0 & (removed != 3'd0)) begin
      seq0[2:0] = seq_low_after[removed][2:0];
      if (seq_low_after[removed][3]) begin
        seq0[31:3] = seq_upper_next;
      end
    end
  end

  // output register
  stripped_beat_t result;

  always_comb begin
    result.kind = beat.kind;
    result.index = beat.index;
    result.conn = beat.conn;
    result.seg_first = beat.seg_first;
    result.seg_last = beat.seg_last;
    result.pause = beat.pause;
    result.seq0 = seq0;
    result.count = beat.count - 6'(removed);
    result.hole = hole;
    result.data = stripped;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_beat <= result;
    end
  end

endmodule
