// LEDUC-MRX, MPA receive deframer
//
// The core domain runs the pipeline from the ingress register through the context cache, marker
// stripper, realigner, length parser and aligner to the write side of the crossing FIFO. The fabric
// domain reads the FIFO and drives the DDP port, and the cfg domain runs the register port. Each fast
// clock enters through its own on-chip clock controller and each reset through its own synchroniser.
module leduc_mrx
  import leduc_mrx_pkg::*;
#(
  parameter int CACHE_ENTRIES = 4
) (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         clk_cfg,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         rst_cfg_n,

  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [255:0] in_tdata,
  input  logic         in_tlast,
  input  logic [9:0]   in_conn,
  input  logic [31:0]  in_seq,
  input  logic [5:0]   in_count,

  output logic         ddp_tvalid,
  input  logic         ddp_tready,
  output logic [319:0] ddp_tdata,
  output logic [4:0]   ddp_tkeep,
  output logic [4:0]   ddp_tdesc,
  output logic [4:0]   ddp_tlast,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         scan_occ_sel,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched by the flow
  logic [15:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  assign scan_out = 16'd0;

  // clocks
  logic core_clk;
  logic fab_clk;
  logic cfg_clk;

  leduc_mrx_occ occ_core (
    .pll_clk        (clk_core),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .capture_select (!scan_occ_sel),
    .domain_clk     (core_clk)
  );

  leduc_mrx_occ occ_fab (
    .pll_clk        (clk_fab),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .capture_select (scan_occ_sel),
    .domain_clk     (fab_clk)
  );

  leduc_mrx_cfg_clock_mux cfg_clock_mux (
    .clk_cfg   (clk_cfg),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (cfg_clk)
  );

  // resets
  logic core_rst;
  logic fab_rst;
  logic cfg_rst;

  leduc_mrx_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  leduc_mrx_reset_sync fab_reset_sync (
    .clk       (fab_clk),
    .rst_n     (rst_fab_n),
    .scan_mode (scan_mode),
    .rst       (fab_rst)
  );

  leduc_mrx_reset_sync cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n     (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst       (cfg_rst)
  );

  // abort sweep after a fabric reset
  logic fabric_reset_seen;
  logic fabric_reset_seen_q;
  logic abort_sweep_start;
  logic abort_sweep_busy;
  logic init_busy;
  logic hold;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fabric_reset_seen_q <= 1'b0;
    end else begin
      fabric_reset_seen_q <= fabric_reset_seen;
    end
  end

  assign abort_sweep_start = fabric_reset_seen && !fabric_reset_seen_q;
  assign hold = init_busy || abort_sweep_busy || fabric_reset_seen;

  // S0 ingress
  logic         op_valid;
  logic         op_ready;
  kind_t        op_kind;
  logic [9:0]   op_conn;
  logic [127:0] op_data;
  logic         ingress_valid;
  logic         ingress_ready;
  raw_beat_t    ingress_beat;
  logic         ingress_idle;
  logic         beat_in;

  leduc_mrx_ingress ingress (
    .clk       (core_clk),
    .rst       (core_rst),
    .hold      (hold),
    .in_tvalid (in_tvalid),
    .in_tready (in_tready),
    .in_tdata  (in_tdata),
    .in_tlast  (in_tlast),
    .in_conn   (in_conn),
    .in_seq    (in_seq),
    .in_count  (in_count),
    .op_valid  (op_valid),
    .op_ready  (op_ready),
    .op_kind   (op_kind),
    .op_conn   (op_conn),
    .op_data   (op_data),
    .out_valid (ingress_valid),
    .out_ready (ingress_ready),
    .out_beat  (ingress_beat),
    .idle      (ingress_idle),
    .beat_in   (beat_in)
  );

  // S1 context cache
  logic                   cache_valid;
  logic                   cache_ready;
  raw_beat_t              cache_beat;
  logic [INDEX_WIDTH-1:0] strip_index;
  stripper_fields_t       strip_fields;
  logic [INDEX_WIDTH-1:0] parse_rd_index;
  parser_fields_t         parse_rd_fields;
  logic                   parse_wr_en;
  logic [INDEX_WIDTH-1:0] parse_wr_index;
  parser_fields_t         parse_wr_fields;
  logic [INDEX_WIDTH-1:0] crc_rd_index;
  logic [31:0]            crc_rd_value;
  logic                   crc_wr_en;
  logic [INDEX_WIDTH-1:0] crc_wr_index;
  logic [31:0]            crc_wr_value;
  logic [INDEX_WIDTH-1:0] align_rd_index;
  aligner_fields_t        align_rd_fields;
  logic                   align_wr_en;
  logic [INDEX_WIDTH-1:0] align_wr_index;
  aligner_fields_t        align_wr_fields;
  logic                   release_valid;
  logic [INDEX_WIDTH-1:0] release_index;
  logic                   cache_miss;
  logic                   seq_gap;
  logic                   uninit_drop;

  leduc_mrx_context_cache #(
    .CACHE_ENTRIES(CACHE_ENTRIES)
  ) cache (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_hold         (scan_en),
    .in_valid          (ingress_valid),
    .in_ready          (ingress_ready),
    .in_beat           (ingress_beat),
    .upstream_idle     (ingress_idle),
    .out_valid         (cache_valid),
    .out_ready         (cache_ready),
    .out_beat          (cache_beat),
    .strip_index       (strip_index),
    .strip_fields      (strip_fields),
    .parse_rd_index    (parse_rd_index),
    .parse_rd_fields   (parse_rd_fields),
    .parse_wr_en       (parse_wr_en),
    .parse_wr_index    (parse_wr_index),
    .parse_wr_fields   (parse_wr_fields),
    .crc_rd_index      (crc_rd_index),
    .crc_rd_value      (crc_rd_value),
    .crc_wr_en         (crc_wr_en),
    .crc_wr_index      (crc_wr_index),
    .crc_wr_value      (crc_wr_value),
    .align_rd_index    (align_rd_index),
    .align_rd_fields   (align_rd_fields),
    .align_wr_en       (align_wr_en),
    .align_wr_index    (align_wr_index),
    .align_wr_fields   (align_wr_fields),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .abort_sweep_start (abort_sweep_start),
    .abort_sweep_busy  (abort_sweep_busy),
    .init_busy         (init_busy),
    .cache_miss        (cache_miss),
    .seq_gap           (seq_gap),
    .uninit_drop       (uninit_drop)
  );

  // S2 marker stripper
  logic           stripper_valid;
  logic           stripper_ready;
  stripped_beat_t stripper_beat;

  leduc_mrx_marker_stripper stripper (
    .clk          (core_clk),
    .rst          (core_rst),
    .in_valid     (cache_valid),
    .in_ready     (cache_ready),
    .in_beat      (cache_beat),
    .out_valid    (stripper_valid),
    .out_ready    (stripper_ready),
    .out_beat     (stripper_beat),
    .strip_index  (strip_index),
    .strip_fields (strip_fields)
  );

  // S3-S4 realigner
  logic           realigner_valid;
  logic           realigner_ready;
  stripped_beat_t realigner_beat;

  leduc_mrx_realigner realigner (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (stripper_valid),
    .in_ready  (stripper_ready),
    .in_beat   (stripper_beat),
    .out_valid (realigner_valid),
    .out_ready (realigner_ready),
    .out_beat  (realigner_beat)
  );

  // S5-S6 length parser
  logic        parser_valid;
  logic        parser_ready;
  emission_t   parser_beat;
  logic [15:0] max_ulpdu;
  logic        len_error;
  logic        marker_error;
  logic        unframed_drop;

  leduc_mrx_length_parser parser (
    .clk             (core_clk),
    .rst             (core_rst),
    .in_valid        (realigner_valid),
    .in_ready        (realigner_ready),
    .in_beat         (realigner_beat),
    .out_valid       (parser_valid),
    .out_ready       (parser_ready),
    .out_beat        (parser_beat),
    .parse_rd_index  (parse_rd_index),
    .parse_rd_fields (parse_rd_fields),
    .parse_wr_en     (parse_wr_en),
    .parse_wr_index  (parse_wr_index),
    .parse_wr_fields (parse_wr_fields),
    .max_ulpdu       (max_ulpdu),
    .len_error       (len_error),
    .marker_error    (marker_error),
    .unframed_drop   (unframed_drop)
  );

  // S7-S8 aligner with the CRC checker
  localparam int LIST = 8;

  logic                  op_done_valid;
  kind_t                 op_done_kind;
  logic [127:0]          op_done_data;
  logic [1:0]            fpdu_ok;
  logic [1:0]            crc_error;
  logic                  abort_chunk;
  logic                  fifo_open;
  logic                  fifo_drain;
  logic                  granules_valid;
  logic                  granules_ready;
  logic                  granules_ready_next;
  logic [7:0]            granules_row;
  logic [2:0]            granules_column;
  logic [3:0]            granules_count;
  logic [LIST-1:0]       granules_write;
  logic [LIST-1:0][63:0] granules;
  logic [LIST-1:0]       tail_verdict;
  logic [LIST-1:0]       head_verdict;
  logic                  descriptor_valid;
  logic [6:0]            descriptor_row;
  logic [2:0]            descriptor_column;
  logic [63:0]           descriptor;
  logic                  descriptor_verdict;
  logic                  tail_ok;
  logic                  head_ok;
  logic [2:0]            chunks_closed;

  leduc_mrx_aligner #(
    .LIST(LIST)
  ) aligner (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .in_valid               (parser_valid),
    .in_ready               (parser_ready),
    .in_beat                (parser_beat),
    .crc_rd_index           (crc_rd_index),
    .crc_rd_value           (crc_rd_value),
    .crc_wr_en              (crc_wr_en),
    .crc_wr_index           (crc_wr_index),
    .crc_wr_value           (crc_wr_value),
    .align_rd_index         (align_rd_index),
    .align_rd_fields        (align_rd_fields),
    .align_wr_en            (align_wr_en),
    .align_wr_index         (align_wr_index),
    .align_wr_fields        (align_wr_fields),
    .release_valid          (release_valid),
    .release_index          (release_index),
    .op_done_valid          (op_done_valid),
    .op_done_kind           (op_done_kind),
    .op_done_data           (op_done_data),
    .fpdu_ok                (fpdu_ok),
    .crc_error              (crc_error),
    .abort_chunk            (abort_chunk),
    .fifo_open              (fifo_open),
    .fifo_drain             (fifo_drain),
    .out_ready              (granules_ready),
    .out_ready_next         (granules_ready_next),
    .out_valid              (granules_valid),
    .out_row                (granules_row),
    .out_column             (granules_column),
    .out_count              (granules_count),
    .out_write              (granules_write),
    .out_granule            (granules),
    .out_tail_verdict       (tail_verdict),
    .out_head_verdict       (head_verdict),
    .out_descriptor_valid   (descriptor_valid),
    .out_descriptor_row     (descriptor_row),
    .out_descriptor_column  (descriptor_column),
    .out_descriptor         (descriptor),
    .out_descriptor_verdict (descriptor_verdict),
    .out_tail_ok            (tail_ok),
    .out_head_ok            (head_ok),
    .out_closed             (chunks_closed)
  );

  // S9-S10 FIFO write side
  logic [4:0]       macro_write;
  logic [4:0][6:0]  macro_address;
  logic [4:0][63:0] macro_data;
  logic [7:0]       publish_gray;
  logic [7:0]       read_gray;
  logic             core_active;
  logic             core_echo;
  logic             fab_active;
  logic             fab_echo;
  logic             fab_reset_loss;

  leduc_mrx_fifo_write #(
    .LIST(LIST)
  ) fifo_write (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .in_valid              (granules_valid),
    .in_ready              (granules_ready),
    .in_ready_next         (granules_ready_next),
    .in_row                (granules_row),
    .in_column             (granules_column),
    .in_count              (granules_count),
    .in_write              (granules_write),
    .in_granule            (granules),
    .in_tail_verdict       (tail_verdict),
    .in_head_verdict       (head_verdict),
    .in_descriptor_valid   (descriptor_valid),
    .in_descriptor_row     (descriptor_row),
    .in_descriptor_column  (descriptor_column),
    .in_descriptor         (descriptor),
    .in_descriptor_verdict (descriptor_verdict),
    .in_tail_ok            (tail_ok),
    .in_head_ok            (head_ok),
    .in_closed             (chunks_closed),
    .fifo_open             (fifo_open),
    .fifo_drain            (fifo_drain),
    .macro_write           (macro_write),
    .macro_address         (macro_address),
    .macro_data            (macro_data),
    .publish_gray          (publish_gray),
    .read_gray             (read_gray),
    .core_active           (core_active),
    .core_echo             (core_echo),
    .fab_active            (fab_active),
    .fab_echo              (fab_echo),
    .fabric_reset_seen     (fabric_reset_seen),
    .abort_sweep_busy      (abort_sweep_busy),
    .fab_reset_loss        (fab_reset_loss)
  );

  // crossing FIFO macros, one per granule column
  logic             read_enable;
  logic [6:0]       read_address;
  logic [4:0][63:0] read_data;

  for (genvar g = 0; g < 5; g++) begin : g_fifo
    leduc_mrx_regfile_sram sram (
      .write_clk     (core_clk),
      .read_clk      (fab_clk),
      .test_hold     (scan_en),
      .write_enable  (macro_write[g]),
      .write_address (macro_address[g]),
      .write_data    (macro_data[g]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[g])
    );
  end

  // fabric side
  logic         row_valid;
  logic         row_ready;
  logic [319:0] row_data;
  logic [4:0]   row_keep;
  logic [4:0]   row_desc;
  logic [4:0]   row_last;
  logic         row_discard;

  leduc_mrx_fifo_read fifo_read (
    .clk          (fab_clk),
    .rst          (fab_rst),
    .publish_gray (publish_gray),
    .read_gray    (read_gray),
    .core_active  (core_active),
    .core_echo    (core_echo),
    .fab_active   (fab_active),
    .fab_echo     (fab_echo),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_data     (row_data),
    .row_keep     (row_keep),
    .row_desc     (row_desc),
    .row_last     (row_last),
    .row_discard  (row_discard)
  );

  leduc_mrx_ddp_port ddp_port (
    .clk         (fab_clk),
    .rst         (fab_rst),
    .row_valid   (row_valid),
    .row_ready   (row_ready),
    .row_data    (row_data),
    .row_keep    (row_keep),
    .row_desc    (row_desc),
    .row_last    (row_last),
    .row_discard (row_discard),
    .ddp_tvalid  (ddp_tvalid),
    .ddp_tready  (ddp_tready),
    .ddp_tdata   (ddp_tdata),
    .ddp_tkeep   (ddp_tkeep),
    .ddp_tdesc   (ddp_tdesc),
    .ddp_tlast   (ddp_tlast)
  );

  // register port
  events_t     events;
  logic        request_level;
  logic        request_tag;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge_level;
  logic        acknowledge_tag;
  logic [31:0] acknowledge_rdata;

  always_comb begin
    events = '0;
    events.cache_miss = cache_miss;
    events.beat_in = beat_in;
    events.fab_reset_loss = fab_reset_loss;
    events.abort_chunk = abort_chunk;
    events.unframed_drop = unframed_drop;
    events.uninit_drop = uninit_drop;
    events.seq_gap = seq_gap;
    events.marker_error = marker_error;
    events.len_error = len_error;
    events.crc_error = crc_error;
    events.fpdu_ok = fpdu_ok;
  end

  leduc_mrx_register_file register_file (
    .clk               (core_clk),
    .rst               (core_rst),
    .request_level     (request_level),
    .request_tag       (request_tag),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .acknowledge_tag   (acknowledge_tag),
    .acknowledge_rdata (acknowledge_rdata),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_kind           (op_kind),
    .op_conn           (op_conn),
    .op_data           (op_data),
    .op_done_valid     (op_done_valid),
    .op_done_kind      (op_done_kind),
    .op_done_data      (op_done_data),
    .events            (events),
    .status_init_busy  (init_busy),
    .status_fifo_open  (fifo_open),
    .status_abort_busy (abort_sweep_busy),
    .max_ulpdu         (max_ulpdu)
  );

  leduc_mrx_cfg_port cfg_port (
    .clk               (cfg_clk),
    .rst               (cfg_rst),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .request_level     (request_level),
    .request_tag       (request_tag),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .acknowledge_tag   (acknowledge_tag),
    .acknowledge_rdata (acknowledge_rdata)
  );

endmodule
