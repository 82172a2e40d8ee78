// S1: context cache, segment checks and the context store behind it
//
// The cache holds CACHE_ENTRIES contexts, fully associative with LRU replacement. A beat is compared
// with every tag as it enters, and the registered hit vector is kept current across fills, so the
// first beat of a segment either finds its entry at once or holds S1 for 3 cycles (store read, install
// with the victim moving to the victim register, hit). Here we also check the first beat of each
// segment against the entry's valid bit and expected sequence, drop failing segments, and turn a
// sequence gap into an ABORT beat. Each later stage reads and writes its own fields of the entry
// through its own port, and an entry stays pinned from a segment's first beat until the aligner
// releases it.
module leduc_mrx_context_cache
  import leduc_mrx_pkg::*;
#(
  parameter int CACHE_ENTRIES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_hold,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  raw_beat_t              in_beat,
  input  logic                   upstream_idle,

  output logic                   out_valid,
  input  logic                   out_ready,
  output raw_beat_t              out_beat,

  input  logic [INDEX_WIDTH-1:0] strip_index,
  output stripper_fields_t       strip_fields,

  input  logic [INDEX_WIDTH-1:0] parse_rd_index,
  output parser_fields_t         parse_rd_fields,
  input  logic                   parse_wr_en,
  input  logic [INDEX_WIDTH-1:0] parse_wr_index,
  input  parser_fields_t         parse_wr_fields,

  input  logic [INDEX_WIDTH-1:0] crc_rd_index,
  output logic [31:0]            crc_rd_value,
  input  logic                   crc_wr_en,
  input  logic [INDEX_WIDTH-1:0] crc_wr_index,
  input  logic [31:0]            crc_wr_value,

  input  logic [INDEX_WIDTH-1:0] align_rd_index,
  output aligner_fields_t        align_rd_fields,
  input  logic                   align_wr_en,
  input  logic [INDEX_WIDTH-1:0] align_wr_index,
  input  aligner_fields_t        align_wr_fields,

  input  logic                   release_valid,
  input  logic [INDEX_WIDTH-1:0] release_index,

  input  logic                   abort_sweep_start,
  output logic                   abort_sweep_busy,
  output logic                   init_busy,

  output logic                   cache_miss,
  output logic                   seq_gap,
  output logic                   uninit_drop
);

  localparam int N = CACHE_ENTRIES;
  localparam int PAIRS = N * (N - 1) / 2;

  typedef logic [N-1:0] entry_set_t;

  // entries
  logic [N-1:0]  tag_valid;
  logic [9:0]    tag [N];
  context_t      entry [N];
  logic [4:0]    pin_count [N];
  entry_set_t    pinned;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      pinned[i] = pin_count[i] != 5'd0;
    end
  end

  // LRU order: older[pair(i,j)] for i < j is set when entry i was used before entry j
  logic [PAIRS-1:0] older;

  function automatic int pair(input int i, input int j);
    return i * N - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  function automatic logic is_older(input logic [PAIRS-1:0] order, input int i, input int j);
    if (i < j) begin
      return order[pair(i, j)];
    end
    return !order[pair(j, i)];
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] encode(input entry_set_t set);
    logic [INDEX_WIDTH-1:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (set[i]) begin
        index = index | INDEX_WIDTH'(i);
      end
    end
    return index;
  endfunction

  function automatic entry_set_t decode(input logic [INDEX_WIDTH-1:0] index);
    entry_set_t set;
    for (int i = 0; i < N; i++) begin
      set[i] = index == INDEX_WIDTH'(i);
    end
    return set;
  endfunction

  // stage register and its skid
  logic       stage_valid;
  raw_beat_t  stage_beat;
  entry_set_t stage_hits;
  logic       stage_hit;
  logic       skid_valid;
  raw_beat_t  skid_beat;
  entry_set_t skid_hits;
  logic       accept;
  logic       stage_load;
  logic       advance;

  // store and victim register
  logic          install;
  logic          fill_start;
  logic [9:0]    fill_conn;
  entry_set_t    fill_entry;
  logic [127:0]  store_read_data;
  logic [3:0]    bank_busy;
  logic          store_abort_start;
  logic          store_abort_busy;
  logic          victim_load;
  logic [9:0]    victim_conn;
  logic [127:0]  victim_data;
  logic          victim_abort_set;
  logic          write_back_en;
  logic [9:0]    write_back_conn;
  logic [127:0]  write_back_data;

  leduc_mrx_context_store store (
    .clk               (clk),
    .rst               (rst),
    .test_hold         (test_hold),
    .read_en           (fill_start),
    .read_conn         (stage_beat.conn),
    .read_data         (store_read_data),
    .write_en          (write_back_en),
    .write_conn        (write_back_conn),
    .write_data        (write_back_data),
    .bank_busy         (bank_busy),
    .abort_sweep_start (store_abort_start),
    .abort_sweep_busy  (store_abort_busy),
    .init_busy         (init_busy)
  );

  leduc_mrx_victim_register victim (
    .clk        (clk),
    .rst        (rst),
    .load       (victim_load),
    .load_conn  (victim_conn),
    .load_data  (victim_data),
    .abort_set  (victim_abort_set),
    .bank_busy  (bank_busy),
    .write_en   (write_back_en),
    .write_conn (write_back_conn),
    .write_data (write_back_data)
  );

  // victim leaves as the new word is installed
  always_comb begin
    victim_conn = '0;
    victim_data = '0;
    for (int i = 0; i < N; i++) begin
      if (fill_entry[i]) begin
        victim_conn = victim_conn | tag[i];
        victim_data = victim_data | entry[i];
      end
    end
  end

  assign victim_load = install && |(fill_entry & tag_valid);

  // tag compare, with the entry being installed in this cycle already counted
  function automatic entry_set_t lookup(input logic [9:0] conn, input entry_set_t current, input logic fresh);
    entry_set_t hits;
    for (int i = 0; i < N; i++) begin
      if (install && fill_entry[i]) begin
        hits[i] = conn == fill_conn;
      end else if (fresh) begin
        hits[i] = tag_valid[i] && (tag[i] == conn);
      end else begin
        hits[i] = current[i];
      end
    end
    return hits;
  endfunction

  // stage loading
  assign accept = in_valid && in_ready;
  assign stage_load = !stage_valid || advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || accept;
    end
  end

  entry_set_t stage_hits_next;

  always_comb begin
    if (stage_load && skid_valid) begin
      stage_hits_next = lookup(skid_beat.conn, skid_hits, 1'b0);
    end else if (stage_load) begin
      stage_hits_next = lookup(in_beat.conn, '0, 1'b1);
    end else begin
      stage_hits_next = lookup(stage_beat.conn, stage_hits, 1'b0);
    end
  end

  // the hit flag is kept beside the vector to take an OR tree off the stall path
  always_ff @(posedge clk) begin
    stage_hits <= stage_hits_next;
    stage_hit <= |stage_hits_next;
  end

  always_ff @(posedge clk) begin
    if (stage_load && skid_valid) begin
      stage_beat <= skid_beat;
    end else if (stage_load && accept) begin
      stage_beat <= in_beat;
    end else if (!stage_load) begin
      if (accept) begin
        skid_beat <= in_beat;
        skid_hits <= lookup(in_beat.conn, '0, 1'b1);
      end else begin
        skid_hits <= lookup(skid_beat.conn, skid_hits, 1'b0);
      end
    end
  end

  // segment checks
  logic                   first;
  logic                   hit;
  logic [INDEX_WIDTH-1:0] hit_index;
  context_t               hit_entry;
  logic                   is_data;
  logic                   seq_match;
  logic                   out_free;

  assign first = stage_beat.seg_first;
  assign hit = stage_hit;
  assign hit_index = encode(stage_hits);
  assign is_data = stage_beat.kind == KIND_DATA;
  assign out_free = !out_valid || out_ready;

  always_comb begin
    hit_entry = '0;
    for (int i = 0; i < N; i++) begin
      if (stage_hits[i]) begin
        hit_entry = hit_entry | entry[i];
      end
    end
  end

  // Every entry is compared with the beat, and the hit picks the result, so the wide compare does
  // not wait for the entry select.
  entry_set_t seq_matches;
  entry_set_t entry_valid;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      seq_matches[i] = entry[i].expected_seq == stage_beat.seq;
      entry_valid[i] = entry[i].valid;
    end
  end

  assign seq_match = |(stage_hits & seq_matches);

  logic                   segment_drop;
  logic [INDEX_WIDTH-1:0] segment_index;
  entry_set_t             segment_entry;

  logic miss;
  logic drop_uninit;
  logic drop_rest;
  logic emit;
  logic gap;

  // A beat that hits leaves once the output is free, passed on, dropped or as an ABORT beat, so the
  // entry checks stay out of advance, which fans out to the whole stage register. A dropped beat
  // waits for a free output too, which costs nothing while the output moves.
  assign miss = stage_valid && first && !hit;
  assign drop_uninit = first && is_data && !(|(stage_hits & entry_valid));
  assign drop_rest = !first && segment_drop;
  assign advance = stage_valid && !miss && out_free;
  assign emit = advance && !drop_uninit && !drop_rest;
  assign gap = first && is_data && !seq_match;

  // own fields and the next expected sequence, which a gap leaves as it is
  logic [31:0] seq_sum;
  assign seq_sum = stage_beat.seq + 32'(stage_beat.count);

  entry_set_t write_entry;
  entry_set_t write_seq;
  logic       passes;
  logic       write_valid;
  logic       write_context;

  // valid, markers_on, marker_base, expected_seq and the reserved bits
  localparam logic [127:0] OWN_FIELDS = {5'h1F, 79'd0, 32'hFFFF_FFFF, 9'h1FF, 1'b1, 1'b0, 1'b1};
  assign write_entry = first ? stage_hits : segment_entry;

  // The entry writes take out_free last, apart from the advance net that loads the stage register.
  // A first beat updates expected_seq only in the entry whose own compare matched, which is the
  // hit entry without a gap.
  assign passes = stage_valid && !miss && !drop_uninit && !drop_rest;
  assign write_seq = {N{out_free && passes && is_data}} & (first ? stage_hits & seq_matches : segment_entry);
  assign write_valid = out_free && passes && is_data && first;
  assign write_context = out_free && passes && stage_beat.kind == KIND_CTX_WRITE;

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_drop <= 1'b0;
    end else if (advance) begin
      segment_drop <= (drop_uninit || gap || drop_rest) && !stage_beat.seg_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && first) begin
      segment_index <= hit_index;
      segment_entry <= stage_hits;
    end
  end

  // output register
  // An ABORT beat keeps the data of the beat it replaces; only its kind, flags and count change.
  raw_beat_t next_beat;

  always_comb begin
    next_beat = stage_beat;
    next_beat.index = first ? hit_index : segment_index;
    if (stage_beat.kind == KIND_CTX_READ) begin
      next_beat.data = {128'd0, hit_entry & OWN_FIELDS};
    end
    if (gap) begin
      next_beat.kind = KIND_ABORT;
      next_beat.seg_last = 1'b1;
      next_beat.count = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && stage_valid) begin
      out_beat <= next_beat;
    end
  end

  // fill
  entry_set_t candidates;
  entry_set_t victim_entry;

  assign candidates = ~pinned;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic oldest;
      oldest = candidates[i];
      for (int j = 0; j < N; j++) begin
        if (j != i) begin
          oldest = oldest && (!candidates[j] || is_older(older, i, j));
        end
      end
      victim_entry[i] = oldest;
    end
  end

  // the store read goes out in the miss cycle and its word is installed in the next
  assign fill_start = miss && !install && (|candidates);

  always_ff @(posedge clk) begin
    if (rst) begin
      install <= 1'b0;
    end else begin
      install <= fill_start;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_conn <= stage_beat.conn;
      fill_entry <= victim_entry;
    end
  end

  // recency
  entry_set_t touch;
  assign touch = install ? fill_entry : ((advance && first) ? stage_hits : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      older <= '1;
    end else begin
      for (int i = 0; i < N; i++) begin
        for (int j = 0; j < N; j++) begin
          if (j > i && touch[i]) begin
            older[pair(i, j)] <= 1'b0;
          end else if (j > i && touch[j]) begin
            older[pair(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // pins
  entry_set_t pin_add;
  entry_set_t pin_drop;
  assign pin_add = (emit && first) ? stage_hits : '0;
  assign pin_drop = release_valid ? decode(release_index) : '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (rst) begin
        pin_count[i] <= 5'd0;
      end else if (pin_add[i] && !pin_drop[i]) begin
        pin_count[i] <= pin_count[i] + 5'd1;
      end else if (pin_drop[i] && !pin_add[i]) begin
        pin_count[i] <= pin_count[i] - 5'd1;
      end
    end
  end

  // fabric-reset abort sweep
  typedef enum logic [1:0] {
    ABORT_IDLE,
    ABORT_DRAIN,
    ABORT_SWEEP
  } abort_state_t;

  abort_state_t abort_state;
  logic         drained;
  logic         sweep_go;

  assign drained = upstream_idle && !in_valid && !stage_valid && !skid_valid && !out_valid
                   && !(|pinned) && !install && !init_busy;
  assign sweep_go = abort_state == ABORT_DRAIN && drained;
  assign victim_abort_set = sweep_go;
  assign abort_sweep_busy = abort_state != ABORT_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_state <= ABORT_IDLE;
      store_abort_start <= 1'b0;
    end else begin
      store_abort_start <= sweep_go;
      case (abort_state)
        ABORT_IDLE: begin
          if (abort_sweep_start) begin
            abort_state <= ABORT_DRAIN;
          end
        end
        ABORT_DRAIN: begin
          if (drained) begin
            abort_state <= ABORT_SWEEP;
          end
        end
        default: begin
          if (!store_abort_start && !store_abort_busy) begin
            abort_state <= ABORT_IDLE;
          end
        end
      endcase
    end
  end

  // in_ready is low through both sweeps
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !(stage_load ? 1'b0 : (skid_valid || accept)) && !init_busy && !sweep_go
                  && abort_state != ABORT_SWEEP;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (rst) begin
        tag_valid[i] <= 1'b0;
      end else if (install && fill_entry[i]) begin
        tag_valid[i] <= 1'b1;
      end
      if (install && fill_entry[i]) begin
        tag[i] <= fill_conn;
      end
    end
  end

  // The aligner's save is registered here and reaches the entry a cycle later, which keeps the
  // fan-out to the entries off the aligner's paths. A read of the entry in that cycle takes the
  // registered value instead. The parser and the CRC checker register their saves themselves.
  logic                   align_save;
  logic [INDEX_WIDTH-1:0] align_save_index;
  aligner_fields_t        align_save_fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_save <= 1'b0;
    end else begin
      align_save <= align_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    align_save_index <= align_wr_index;
    align_save_fields <= align_wr_fields;
  end

  stripper_fields_t strip_group [N];
  parser_fields_t   parse_group [N];
  logic [31:0]      crc_group [N];
  aligner_fields_t  align_group [N];

  for (genvar i = 0; i < N; i++) begin : g_entry
    context_t         word;
    stripper_fields_t strip_own;
    parser_fields_t   parse_own;
    aligner_fields_t  align_own;

    assign entry[i] = word;

    always_comb begin
      strip_own.markers_on = word.markers_on;
      strip_own.marker_base = word.marker_base;
      parse_own.framed = word.framed;
      parse_own.to_header = word.to_header;
      parse_own.pad = word.pad;
      parse_own.len_split = word.len_split;
      parse_own.len_byte = word.len_byte;
      parse_own.header_seq = word.header_seq;
      align_own.abort = word.abort;
      align_own.ulpdu_open = word.ulpdu_open;
      align_own.verdict_pending = word.verdict_pending;
    end

    assign strip_group[i] = strip_own;
    assign parse_group[i] = parse_own;
    assign crc_group[i] = word.crc;
    assign align_group[i] = align_own;

    always_ff @(posedge clk) begin
      if (install && fill_entry[i]) begin
        word <= context_t'(store_read_data);
      end else begin
        if (write_context && write_entry[i]) begin
          word <= (word & ~OWN_FIELDS) | (stage_beat.data[127:0] & OWN_FIELDS);
        end
        if (write_seq[i]) begin
          word.expected_seq <= seq_sum;
        end
        if (write_valid && write_entry[i]) begin
          word.valid <= !gap;
        end
        if (parse_wr_en && parse_wr_index == INDEX_WIDTH'(i)) begin
          word.framed <= parse_wr_fields.framed;
          word.to_header <= parse_wr_fields.to_header;
          word.pad <= parse_wr_fields.pad;
          word.len_split <= parse_wr_fields.len_split;
          word.len_byte <= parse_wr_fields.len_byte;
          word.header_seq <= parse_wr_fields.header_seq;
        end
        if (crc_wr_en && crc_wr_index == INDEX_WIDTH'(i)) begin
          word.crc <= crc_wr_value;
        end
        if (align_save && align_save_index == INDEX_WIDTH'(i)) begin
          word.abort <= align_save_fields.abort;
          word.ulpdu_open <= align_save_fields.ulpdu_open;
          word.verdict_pending <= align_save_fields.verdict_pending;
        end
        if (sweep_go) begin
          word.abort <= 1'b1;
        end
      end
    end
  end

  // field reads
  always_comb begin
    strip_fields = '0;
    parse_rd_fields = '0;
    crc_rd_value = '0;
    align_rd_fields = '0;
    for (int i = 0; i < N; i++) begin
      if (strip_index == INDEX_WIDTH'(i)) begin
        strip_fields = strip_group[i];
      end
      if (parse_rd_index == INDEX_WIDTH'(i)) begin
        parse_rd_fields = parse_group[i];
      end
      if (crc_rd_index == INDEX_WIDTH'(i)) begin
        crc_rd_value = crc_group[i];
      end
      if (align_rd_index == INDEX_WIDTH'(i)) begin
        align_rd_fields = align_group[i];
      end
    end
    if (align_save && align_save_index == align_rd_index) begin
      align_rd_fields = align_save_fields;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      cache_miss <= 1'b0;
      seq_gap <= 1'b0;
      uninit_drop <= 1'b0;
    end else begin
      cache_miss <= fill_start;
      seq_gap <= emit && gap;
      uninit_drop <= advance && drop_uninit;
    end
  end

endmodule
