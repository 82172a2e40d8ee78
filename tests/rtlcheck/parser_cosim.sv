// Length parser RTL beside its synthesised netlist, on MPA traffic through the stripper and realigner
module parser_cosim;
  import leduc_mrx_pkg::*;

  localparam int ENTRIES = 4;
  localparam int RESET_CYCLES = 4;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // S1 output as the stripper sees it
  logic raw_valid = 1'b0;
  logic raw_ready;
  raw_beat_t raw_beat = '0;
  logic [INDEX_WIDTH-1:0] strip_index;
  stripper_fields_t strip_fields;

  logic stripper_valid;
  logic stripper_ready;
  stripped_beat_t stripper_beat;

  logic parser_valid;
  stripped_beat_t parser_beat;
  logic out_ready = 1'b1;
  parser_fields_t parse_rd_fields;
  logic [15:0] max_ulpdu = 16'hFFFF;

  // outputs of the two parsers
  logic rtl_in_ready;
  logic rtl_out_valid;
  emission_t rtl_out_beat;
  logic [INDEX_WIDTH-1:0] rtl_rd_index;
  logic rtl_wr_en;
  logic [INDEX_WIDTH-1:0] rtl_wr_index;
  parser_fields_t rtl_wr_fields;
  logic rtl_len_error;
  logic rtl_marker_error;
  logic rtl_unframed_drop;

  logic netlist_in_ready;
  logic netlist_out_valid;
  logic [$bits(emission_t)-1:0] netlist_out_beat;
  logic [INDEX_WIDTH-1:0] netlist_rd_index;
  logic netlist_wr_en;
  logic [INDEX_WIDTH-1:0] netlist_wr_index;
  logic [$bits(parser_fields_t)-1:0] netlist_wr_fields;
  logic netlist_len_error;
  logic netlist_marker_error;
  logic netlist_unframed_drop;

  leduc_mrx_marker_stripper stripper (
    .clk,
    .rst,
    .in_valid     (raw_valid),
    .in_ready     (raw_ready),
    .in_beat      (raw_beat),
    .out_valid    (stripper_valid),
    .out_ready    (stripper_ready),
    .out_beat     (stripper_beat),
    .strip_index,
    .strip_fields
  );

  leduc_mrx_realigner realigner (
    .clk,
    .rst,
    .in_valid  (stripper_valid),
    .in_ready  (stripper_ready),
    .in_beat   (stripper_beat),
    .out_valid (parser_valid),
    .out_ready (rtl_in_ready),
    .out_beat  (parser_beat)
  );

  leduc_mrx_length_parser rtl (
    .clk,
    .rst,
    .in_valid        (parser_valid),
    .in_ready        (rtl_in_ready),
    .in_beat         (parser_beat),
    .out_valid       (rtl_out_valid),
    .out_ready,
    .out_beat        (rtl_out_beat),
    .parse_rd_index  (rtl_rd_index),
    .parse_rd_fields,
    .parse_wr_en     (rtl_wr_en),
    .parse_wr_index  (rtl_wr_index),
    .parse_wr_fields (rtl_wr_fields),
    .max_ulpdu,
    .len_error       (rtl_len_error),
    .marker_error    (rtl_marker_error),
    .unframed_drop   (rtl_unframed_drop)
  );

  leduc_mrx_length_parser_netlist netlist (
    .clk,
    .rst,
    .in_valid        (parser_valid),
    .in_ready        (netlist_in_ready),
    .in_beat         (parser_beat),
    .out_valid       (netlist_out_valid),
    .out_ready,
    .out_beat        (netlist_out_beat),
    .parse_rd_index  (netlist_rd_index),
    .parse_rd_fields,
    .parse_wr_en     (netlist_wr_en),
    .parse_wr_index  (netlist_wr_index),
    .parse_wr_fields (netlist_wr_fields),
    .max_ulpdu,
    .len_error       (netlist_len_error),
    .marker_error    (netlist_marker_error),
    .unframed_drop   (netlist_unframed_drop)
  );

  // cache entries
  // The stripper's fields of an entry change as an operation beat leaves S1, and the parser's
  // fields a cycle after the RTL parser's write strobe, as in the cache.
  stripper_fields_t strip_table [ENTRIES];
  parser_fields_t parse_table [ENTRIES];

  assign strip_fields = (int'(strip_index) < ENTRIES) ? strip_table[strip_index] : '0;
  assign parse_rd_fields = (int'(rtl_rd_index) < ENTRIES) ? parse_table[rtl_rd_index] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        parse_table[entry] <= '0;
      end
    end else if (rtl_wr_en && int'(rtl_wr_index) < ENTRIES) begin
      parse_table[rtl_wr_index] <= rtl_wr_fields;
    end
  end

  // connection streams, one connection per entry
  typedef enum int {
    CLOSED,
    OPEN
  } entry_state_t;

  entry_state_t entry_state [ENTRIES];
  logic [CONN_WIDTH-1:0] entry_conn [ENTRIES];
  bit markers_on [ENTRIES];
  logic [8:0] marker_base [ENTRIES];
  logic [31:0] gen_seq [ENTRIES];
  logic [31:0] send_seq [ENTRIES];
  byte unsigned stream [ENTRIES][$];

  raw_beat_t beat_queue [$];
  bit operation_in_flight = 1'b0;

  // figures
  longint cycle = 0;
  longint mismatches = 0;
  longint headers = 0;
  longint fpdus_generated = 0;
  longint segments = 0;
  longint operations = 0;
  longint aborts = 0;
  longint resets = 0;
  longint length_errors = 0;
  longint marker_errors = 0;
  longint unframed_drops = 0;
  longint marker_holes = 0;
  longint split_headers = 0;
  longint long_headers = 0;
  longint lane23_headers = 0;
  longint lane23_next = 0;
  bit length_seen [65536];
  int lengths_distinct = 0;
  int length_low = 65536;
  int length_high = -1;

  function automatic byte unsigned random_byte();
    return byte'($urandom);
  endfunction

  function automatic int fpdu_size(int length);
    return 4 * ((length + 5) / 4) + 4;
  endfunction

  // ULPDU lengths, mostly short, with the edges of the size classes and of MAX_ULPDU and a few
  // long ones. The longest take 2,048 beats each, so they come once in about 2,000 FPDUs.
  function automatic int pick_length();
    int draw;
    draw = $urandom_range(0, 9999);
    if (draw < 5) begin
      case ($urandom_range(0, 3))
        0: return 65528;
        1: return 65535;
        default: return $urandom_range(65520, 65535);
      endcase
    end else if (draw < 15) begin
      return $urandom_range(9001, 65519);
    end else if (draw < 65) begin
      return $urandom_range(1501, 9000);
    end else if (draw < 1000) begin
      // MAX_ULPDU's edges only while it is set low
      case ($urandom_range(0, (max_ulpdu == 16'hFFFF) ? 3 : 7))
        0: return $urandom_range(22, 34);
        1: return $urandom_range(56, 66);
        2: return (draw < 500) ? $urandom_range(250, 262) : $urandom_range(500, 514);
        3: return $urandom_range(0, 8);
        4: return (int'(max_ulpdu) > 0) ? int'(max_ulpdu) - 1 : 0;
        5: return int'(max_ulpdu);
        6: return int'(max_ulpdu) + 1;
        default: return $urandom_range(0, 8);
      endcase
    end else if (draw < 2000) begin
      return $urandom_range(65, 1500);
    end
    return $urandom_range(0, 64);
  endfunction

  // One FPDU into the entry's raw stream, markers with their FPDUPTR included. A stream that
  // opens inside a marker starts with the marker's last bytes, and FPDUPTR is then 0.
  function automatic void gen_fpdu(int entry, int length, bit bad_pointer);
    int size;
    logic [31:0] header_seq;
    bit first_marker;
    size = fpdu_size(length);
    header_seq = gen_seq[entry];
    first_marker = 1'b1;
    fpdus_generated++;
    if (markers_on[entry] && 9'(gen_seq[entry][8:0] - marker_base[entry]) inside {[1:3]}) begin
      for (int i = 9'(gen_seq[entry][8:0] - marker_base[entry]); i < 4; i++) begin
        stream[entry].push_back((i < 2) ? random_byte() : 8'd0);
        gen_seq[entry] = gen_seq[entry] + 1;
      end
      header_seq = gen_seq[entry];
    end
    for (int k = 0; k < size; k++) begin
      if (markers_on[entry] && gen_seq[entry][8:0] == marker_base[entry]) begin
        logic [15:0] pointer;
        byte unsigned marker [4];
        pointer = (k == 0) ? 16'd0 : (gen_seq[entry][15:0] - header_seq[15:0]);
        marker[0] = random_byte();
        marker[1] = random_byte();
        marker[2] = pointer[15:8];
        marker[3] = pointer[7:0];
        if (bad_pointer && first_marker) begin
          int flipped;
          flipped = $urandom_range(2, 3);
          marker[flipped] = marker[flipped] ^ 8'(1 << $urandom_range(0, 7));
        end
        first_marker = 1'b0;
        for (int i = 0; i < 4; i++) begin
          stream[entry].push_back(marker[i]);
        end
        gen_seq[entry] = gen_seq[entry] + 4;
      end
      if (k == 0) begin
        header_seq = gen_seq[entry];
      end
      if (k == 0) begin
        stream[entry].push_back(byte'(length >> 8));
      end else if (k == 1) begin
        stream[entry].push_back(byte'(length));
      end else begin
        stream[entry].push_back(random_byte());
      end
      gen_seq[entry] = gen_seq[entry] + 1;
    end
  endfunction

  function automatic raw_beat_t operation_beat(kind_t kind, int entry, logic [127:0] word);
    raw_beat_t beat;
    beat = '0;
    beat.kind = kind;
    beat.index = INDEX_WIDTH'(entry);
    beat.conn = entry_conn[entry];
    beat.seg_first = 1'b1;
    beat.seg_last = 1'b1;
    beat.data[127:0] = word;
    return beat;
  endfunction

  // S1's own fields of the entry, as a context read carries them
  function automatic logic [127:0] own_word(int entry);
    context_t word;
    word = '0;
    word.valid = 1'b1;
    word.markers_on = markers_on[entry];
    word.marker_base = marker_base[entry];
    word.expected_seq = send_seq[entry];
    return word;
  endfunction

  // A fresh connection, written as software starts one: framed, and every parser field 0.
  function automatic void open_entry(int entry);
    context_t word;
    entry_conn[entry] = CONN_WIDTH'($urandom);
    markers_on[entry] = ($urandom_range(0, 3) != 0);
    marker_base[entry] = 9'($urandom);
    gen_seq[entry] = $urandom;
    if ($urandom_range(0, 7) == 0) begin
      gen_seq[entry] = {gen_seq[entry][31:9], 9'(marker_base[entry] + 9'($urandom_range(0, 4)))};
    end
    send_seq[entry] = gen_seq[entry];
    stream[entry].delete();
    word = '0;
    word.valid = 1'b1;
    word.framed = 1'b1;
    word.markers_on = markers_on[entry];
    word.marker_base = marker_base[entry];
    word.expected_seq = send_seq[entry];
    beat_queue.push_back(operation_beat(KIND_CTX_WRITE, entry, word));
    entry_state[entry] = OPEN;
    operation_in_flight = 1'b1;
    operations++;
  endfunction

  // A segment of whole beats or of beats of any count from 1 to 32, as the ingress takes them
  function automatic void queue_segment(int entry);
    int bytes;
    int draw;
    bit whole;
    int left;
    int piece;
    logic [31:0] seq;
    raw_beat_t beat;
    draw = $urandom_range(0, 99);
    if (draw < 45) begin
      bytes = $urandom_range(1, 64);
    end else if (draw < 80) begin
      bytes = $urandom_range(65, 600);
    end else if (draw < 97) begin
      bytes = $urandom_range(601, 4096);
    end else begin
      bytes = $urandom_range(4097, 20000);
    end
    while (stream[entry].size() < bytes) begin
      gen_fpdu(entry, pick_length(), $urandom_range(0, 299) == 0);
    end
    whole = ($urandom_range(0, 1) == 0);
    left = bytes;
    seq = send_seq[entry];
    while (left > 0) begin
      piece = whole ? 32 : $urandom_range(1, 32);
      if (piece > left) begin
        piece = left;
      end
      beat = '0;
      beat.kind = KIND_DATA;
      beat.index = INDEX_WIDTH'(entry);
      beat.conn = (left == bytes) ? entry_conn[entry] : CONN_WIDTH'($urandom);
      beat.seg_first = (left == bytes);
      beat.seg_last = (piece == left);
      beat.seq = seq;
      beat.count = 6'(piece);
      for (int lane = 0; lane < LANES; lane++) begin
        beat.data[8*lane +: 8] = (lane < piece) ? stream[entry].pop_front() : random_byte();
      end
      beat_queue.push_back(beat);
      seq = seq + 32'(piece);
      left = left - piece;
    end
    send_seq[entry] = seq;
    segments++;
  endfunction

  // A sequence gap turns the segment's first beat into an ABORT beat, and S1 drops the rest and
  // every later segment until the context is written again.
  function automatic void queue_abort(int entry);
    raw_beat_t beat;
    beat = '0;
    beat.kind = KIND_ABORT;
    beat.index = INDEX_WIDTH'(entry);
    beat.conn = entry_conn[entry];
    beat.seg_first = 1'b1;
    beat.seg_last = 1'b1;
    beat.seq = send_seq[entry] + 32'($urandom_range(1, 5000));
    beat.data = {8{$urandom}};
    beat_queue.push_back(beat);
    entry_state[entry] = CLOSED;
    aborts++;
  endfunction

  // next piece of traffic, taken when the beat queue runs dry
  function automatic void plan_traffic();
    int open_entries [$];
    int entry;
    int draw;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_state[e] == CLOSED && !operation_in_flight) begin
        open_entry(e);
        return;
      end
      if (entry_state[e] == OPEN) begin
        open_entries.push_back(e);
      end
    end
    if (open_entries.size() == 0) begin
      return;
    end
    entry = open_entries[$urandom_range(0, open_entries.size() - 1)];

    // an unframed connection is mostly written again soon, as software would after the error
    if (!parse_table[entry].framed && !operation_in_flight && $urandom_range(0, 3) == 0) begin
      open_entry(entry);
      return;
    end

    draw = $urandom_range(0, 999);
    if (draw < 10 && !operation_in_flight) begin
      beat_queue.push_back(operation_beat(KIND_CTX_READ, entry, own_word(entry)));
      operation_in_flight = 1'b1;
      operations++;
    end else if (draw < 18 && !operation_in_flight) begin
      open_entry(entry);
    end else if (draw < 22) begin
      queue_abort(entry);
    end else begin
      queue_segment(entry);
    end
  endfunction

  // A core reset empties the pipeline and clears every context, so each connection is
  // written again before it sends.
  function automatic void core_reset_traffic();
    beat_queue.delete();
    operation_in_flight = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_state[entry] = CLOSED;
      markers_on[entry] = 1'b0;
      marker_base[entry] = '0;
      strip_table[entry] = '0;
      stream[entry].delete();
    end
  endfunction

  // comparison
  // Registers without reset are random at start in both models. out_beat is compared from the
  // parser's first emission, and the field save from two cycles after S5 first loads, since it
  // loads every cycle from S5's registers.
  bit out_defined = 1'b0;
  int s5_loaded_cycles = 0;

  function automatic void report(string what, logic [511:0] rtl_value, logic [511:0] netlist_value);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("MISMATCH cycle %0d %s rtl %h netlist %h", cycle, what, rtl_value, netlist_value);
    end
  endfunction

  function automatic void compare_outputs();
    if (rtl_in_ready !== netlist_in_ready) report("in_ready", 512'(rtl_in_ready), 512'(netlist_in_ready));
    if (rtl_out_valid !== netlist_out_valid) report("out_valid", 512'(rtl_out_valid), 512'(netlist_out_valid));
    if (rtl_rd_index !== netlist_rd_index) report("parse_rd_index", 512'(rtl_rd_index), 512'(netlist_rd_index));
    if (rtl_wr_en !== netlist_wr_en) report("parse_wr_en", 512'(rtl_wr_en), 512'(netlist_wr_en));
    if (rtl_len_error !== netlist_len_error) report("len_error", 512'(rtl_len_error), 512'(netlist_len_error));
    if (rtl_marker_error !== netlist_marker_error) report("marker_error", 512'(rtl_marker_error), 512'(netlist_marker_error));
    if (rtl_unframed_drop !== netlist_unframed_drop) report("unframed_drop", 512'(rtl_unframed_drop), 512'(netlist_unframed_drop));
    if (out_defined && rtl_out_beat !== netlist_out_beat) report("out_beat", 512'(rtl_out_beat), 512'(netlist_out_beat));
    if (s5_loaded_cycles >= 2) begin
      if (rtl_wr_index !== netlist_wr_index) report("parse_wr_index", 512'(rtl_wr_index), 512'(netlist_wr_index));
      if (rtl_wr_fields !== netlist_wr_fields) report("parse_wr_fields", 512'(rtl_wr_fields), 512'(netlist_wr_fields));
    end
  endfunction

  // headers as the RTL parser takes them, with their lengths
  function automatic void note_length(int length);
    if (!length_seen[length]) begin
      length_seen[length] = 1'b1;
      lengths_distinct++;
    end
    if (length < length_low) length_low = length;
    if (length > length_high) length_high = length;
    if (length >= 65520) long_headers++;
  endfunction

  function automatic void count_events();
    if (rtl.fire && rtl.framed_data && rtl.has_header) begin
      headers++;
      if (rtl.split_header) begin
        split_headers++;
      end else begin
        note_length(int'(rtl.header_length));
      end
    end
    if (rtl.fire && rtl.framed_data && rtl.beat_start && rtl.state.split && rtl.has_bytes) begin
      note_length(int'(rtl.split_length));
    end
    // lane 23's table entry holds the register that synthesis turns into a constant
    if (rtl.fire && rtl.framed_data && rtl.full_header && rtl.lane_select[1][23]) begin
      lane23_headers++;
      if (rtl.found_more) lane23_next++;
    end
    if (rtl.fire && rtl.beat_start && rtl.s5_beat.hole.valid) marker_holes++;
    if (rtl_len_error) length_errors++;
    if (rtl_marker_error) marker_errors++;
    if (rtl_unframed_drop) unframed_drops++;
  endfunction

  // stimulus, changed at the falling edge
  int reset_left = RESET_CYCLES;
  int stall_left = 0;
  bit raw_taken = 1'b0;
  bit operation_leaves = 1'b0;

  initial begin
    longint cycles;
    int seed;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      strip_table[entry] = '0;
      entry_state[entry] = CLOSED;
    end

    while (cycle < cycles) begin
      @(negedge clk);
      cycle++;

      // outputs of the last rising edge
      compare_outputs();
      if (rtl_out_valid) out_defined = 1'b1;
      if (rtl.s5_valid && s5_loaded_cycles < 2) s5_loaded_cycles++;

      // what that edge took
      if (raw_taken) begin
        void'(beat_queue.pop_front());
        raw_valid = 1'b0;
      end
      if (operation_leaves) begin
        operation_in_flight = 1'b0;
      end

      // core reset, three times in a million cycles on average, for 1 to 8 cycles
      if (reset_left == 0 && $urandom_range(0, 333332) == 0) begin
        reset_left = $urandom_range(1, 8);
        resets++;
      end
      rst = (reset_left > 0);
      if (rst) begin
        reset_left--;
        core_reset_traffic();
        max_ulpdu = 16'hFFFF;
      end

      // MAX_ULPDU written now and then, mostly back to its reset value
      if ($urandom_range(0, 19999) == 0) begin
        max_ulpdu = ($urandom_range(0, 2) == 0) ? 16'($urandom_range(0, 4200)) : 16'hFFFF;
      end

      // ingress beats, with idle cycles inside and between segments
      if (!rst && !raw_valid) begin
        if (beat_queue.size() == 0) begin
          plan_traffic();
        end
        if (beat_queue.size() != 0 && $urandom_range(0, 9) != 0) begin
          raw_beat = beat_queue[0];
          raw_valid = 1'b1;
          if (raw_beat.kind == KIND_CTX_WRITE) begin
            strip_table[raw_beat.index] = {marker_base[raw_beat.index], markers_on[raw_beat.index]};
          end
        end
      end
      if (rst) begin
        raw_valid = 1'b0;
      end
      if (!raw_valid) begin
        raw_beat.data = {8{$urandom}};
        raw_beat.conn = CONN_WIDTH'($urandom);
      end

      // aligner back-pressure, mostly short
      if (stall_left > 0) begin
        stall_left--;
        out_ready = 1'b0;
      end else if ($urandom_range(0, 999) == 0) begin
        stall_left = $urandom_range(1, 60);
        out_ready = 1'b0;
      end else begin
        out_ready = ($urandom_range(0, 9) != 0);
      end

      #1;
      raw_taken = raw_valid && raw_ready && !rst;
      operation_leaves = rtl_out_valid && out_ready && !rst
        && (rtl_out_beat.kind == KIND_CTX_WRITE || rtl_out_beat.kind == KIND_CTX_READ);
      if (!rst) begin
        count_events();
      end
    end

    $display("COSIM %s seed %0d cycles %0d headers %0d split %0d lengths %0d distinct from %0d to %0d, %0d of 65520 and up, 0/65528/65535 seen %0d/%0d/%0d, mismatches %0d",
             (mismatches == 0) ? "PASS" : "FAIL", seed, cycle, headers, split_headers, lengths_distinct, length_low,
             length_high, long_headers, length_seen[0], length_seen[65528], length_seen[65535], mismatches);
    $display("COSIM traffic seed %0d fpdus %0d segments %0d operations %0d aborts %0d resets %0d marker_holes %0d len_errors %0d marker_errors %0d unframed_drops %0d lane23_headers %0d with_next %0d",
             seed, fpdus_generated, segments, operations, aborts, resets, marker_holes, length_errors, marker_errors,
             unframed_drops, lane23_headers, lane23_next);
    $finish;
  end

endmodule
