// Shared widths, context layout and pipeline beat formats
package leduc_mrx_pkg;

  localparam int LANES = 32;
  localparam int CONN_WIDTH = 10;
  localparam int INDEX_WIDTH = 4;
  localparam int CONTEXT_WIDTH = 128;

  // beat kinds
  typedef enum logic [1:0] {
    KIND_DATA = 2'd0,
    KIND_ABORT = 2'd1,
    KIND_CTX_WRITE = 2'd2,
    KIND_CTX_READ = 2'd3
  } kind_t;

  // context word, bit 0 first
  typedef struct packed {
    logic [4:0] reserved;
    logic verdict_pending;
    logic ulpdu_open;
    logic abort;
    logic [31:0] crc;
    logic [15:0] header_seq;
    logic [7:0] len_byte;
    logic len_split;
    logic [1:0] pad;
    logic [16:0] to_header;
    logic [31:0] expected_seq;
    logic [8:0] marker_base;
    logic markers_on;
    logic framed;
    logic valid;
  } context_t;

  // field groups kept by each stage
  typedef struct packed {
    logic [31:0] expected_seq;
    logic valid;
  } ingress_fields_t;

  typedef struct packed {
    logic [8:0] marker_base;
    logic markers_on;
  } stripper_fields_t;

  typedef struct packed {
    logic [15:0] header_seq;
    logic [7:0] len_byte;
    logic len_split;
    logic [1:0] pad;
    logic [16:0] to_header;
    logic framed;
  } parser_fields_t;

  typedef struct packed {
    logic verdict_pending;
    logic ulpdu_open;
    logic abort;
  } aligner_fields_t;

  // S1 to S2: a raw beat with its cache entry
  // pause: in_tvalid was low in the cycle after this beat; inside a segment the open chunk closes
  typedef struct packed {
    kind_t kind;
    logic [INDEX_WIDTH-1:0] index;
    logic [CONN_WIDTH-1:0] conn;
    logic seg_first;
    logic seg_last;
    logic pause;
    logic [31:0] seq;
    logic [5:0] count;
    logic [255:0] data;
  } raw_beat_t;

  // removed marker bytes, placed between stripped lanes
  typedef struct packed {
    logic valid;
    logic [5:0] pos;     // bytes sit before stripped lane pos, 0 to 32 (32: after lane 31)
    logic [3:0] mask;    // marker bytes 0 to 3 present in this beat
    logic [31:0] bytes;  // marker byte j in bits 8j+7:8j, zero where mask is clear
    logic [31:0] seq;    // raw seq of marker byte 0, also when that byte came earlier
  } hole_t;

  // S2 to S3 and S4 to S5: stripped beat, count bytes from lane 0, seq0 is lane 0's raw seq
  // (marker bytes at hole.pos 0 lie before it; with count 0, the raw seq after the beat's markers)
  typedef struct packed {
    kind_t kind;
    logic [INDEX_WIDTH-1:0] index;
    logic [CONN_WIDTH-1:0] conn;
    logic seg_first;
    logic seg_last;
    logic pause;
    logic [31:0] seq0;
    logic [5:0] count;
    hole_t hole;
    logic [255:0] data;
  } stripped_beat_t;

  // one FPDU's lanes within an emission, lo to hi inclusive
  typedef struct packed {
    logic valid;
    logic [4:0] lo;
    logic [4:0] hi;
    logic fpdu_start;      // lo holds the first ULPDU_Length byte
    logic fpdu_end;        // hi holds the last CRC byte
    logic hole_covered;    // hole bytes go into this FPDU's CRC before lane hole.pos; also set on
                           // an invalid tail when the beat has no bytes, for the FPDU in progress
    logic payload_valid;   // ULPDU bytes in payload_lo to payload_hi
    logic [4:0] payload_lo;
    logic [4:0] payload_hi;
    logic ulpdu_first;     // payload_lo is the ULPDU's first byte
    logic ulpdu_last;      // payload_hi is the ULPDU's last byte
    logic ulpdu_empty;     // this part completes the length field and ULPDU_Length is 0
  } part_t;

  // S6 to S7: at most one header per emission; tail continues an earlier FPDU, head starts at head.lo
  // A beat gives one emission per header (one if it has none), each with the beat's seq0, hole and
  // data; only the first can have a tail. Operation beats carry the context word in data[127:0].
  typedef struct packed {
    kind_t kind;
    logic [INDEX_WIDTH-1:0] index;
    logic [CONN_WIDTH-1:0] conn;
    logic seg_first;     // first emission of the segment
    logic seg_last;      // last emission of the segment
    logic pause;         // the beat has the pause tag
    logic chunk_end;     // last emission of the segment or of a beat with the pause tag
    logic discard;       // nothing to deliver (not framed, or after an error); seg flags still count
    logic marker_error;  // FPDUPTR mismatch at hole.pos: parts end before it, abort the open ULPDU
    logic [31:0] seq0;
    hole_t hole;
    part_t tail;
    part_t head;
    logic [255:0] data;
  } emission_t;

  // S8 to S9: granules for the crossing FIFO, in allocation order
  typedef struct packed {
    logic [4:0] valid;
    logic [9:0] index0;
    logic [4:0][63:0] granule;
  } granule_write_t;

  typedef struct packed {
    logic valid;
    logic [9:0] index;
    logic [63:0] granule;
  } descriptor_write_t;

  // descriptor granule
  typedef struct packed {
    logic [5:0] zero;
    logic reset_marker;
    logic pad;
    logic abort;
    logic crc_ok;
    logic crc_valid;
    logic last;
    logic first;
    logic [8:0] count;
    logic [CONN_WIDTH-1:0] conn;
    logic [31:0] seq;
  } descriptor_t;

  // counter events of one cycle; two FPDUs can end in one emission
  typedef struct packed {
    logic cache_miss;
    logic beat_in;
    logic fab_reset_loss;
    logic abort_chunk;
    logic unframed_drop;
    logic uninit_drop;
    logic seq_gap;
    logic marker_error;
    logic len_error;
    logic [1:0] crc_error;
    logic [1:0] fpdu_ok;
  } events_t;

endpackage
