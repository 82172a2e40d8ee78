// Crossing FIFO write side, S9-S10.
// The aligner's granules (up to eight in allocation order, plus one descriptor for an older slot)
// go into a short queue per macro in S9, and each queue writes its head in S10, so a descriptor and
// data for one macro never collide. A row is published through the Gray row pointer once all five
// of its granules are written, one row per cycle at most. After a fabric reset we discard and count
// chunks until both sides are out of reset, the abort sweep has run and each side has seen the other.
module leduc_mrx_fifo_write
  import leduc_mrx_pkg::*;
#(
  parameter int LIST = 8,
  parameter int DEPTH = 5
) (
  input  logic clk,
  input  logic rst,

  // granules from the aligner
  input  logic in_valid,
  output logic in_ready,
  output logic in_ready_next,
  input  logic [7:0] in_row,
  input  logic [2:0] in_column,
  input  logic [3:0] in_count,
  input  logic [LIST-1:0] in_write,
  input  logic [LIST-1:0][63:0] in_granule,
  input  logic [LIST-1:0] in_tail_verdict,
  input  logic [LIST-1:0] in_head_verdict,
  input  logic in_descriptor_valid,
  input  logic [6:0] in_descriptor_row,
  input  logic [2:0] in_descriptor_column,
  input  logic [63:0] in_descriptor,
  input  logic in_descriptor_verdict,
  input  logic in_tail_ok,
  input  logic in_head_ok,
  input  logic [2:0] in_closed,
  output logic fifo_open,
  output logic fifo_drain,

  // macro write ports
  output logic [4:0] macro_write,
  output logic [4:0][6:0] macro_address,
  output logic [4:0][63:0] macro_data,

  // crossing to the fabric side
  output logic [7:0] publish_gray,
  input  logic [7:0] read_gray,
  output logic core_active,
  output logic core_echo,
  input  logic fab_active,
  input  logic fab_echo,

  output logic fabric_reset_seen,
  input  logic abort_sweep_busy,
  output logic fab_reset_loss
);

  localparam int WINDOW = 16;

  // synchronised read pointer and fabric notices
  logic [7:0] read_gray_sync;
  logic [1:0] notice_sync;
  logic fab_active_sync;
  logic fab_echo_sync;
  logic [7:0] read_row;

  leduc_mrx_synchronizer #(.WIDTH(8)) read_pointer_sync (
    .clk(clk),
    .d(read_gray),
    .q(read_gray_sync)
  );

  leduc_mrx_synchronizer #(.WIDTH(2)) notice_sync_cells (
    .clk(clk),
    .d({fab_active, fab_echo}),
    .q(notice_sync)
  );

  assign fab_active_sync = notice_sync[1];
  assign fab_echo_sync = notice_sync[0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      read_row[i] <= !rst && ^(read_gray_sync >> i);
    end
  end

  // write side state: after a core reset we wait for the read side to see it, clear the Gray
  // pointer, hold it a few cycles, and only then announce our release
  logic mode_reset;
  logic mode_clear;
  logic mode_wait;
  logic mode_open;
  logic mode_drain;
  logic [1:0] clear_count;
  logic sweep_seen;

  logic next_reset;
  logic next_clear;
  logic next_wait;
  logic next_open;
  logic next_drain;

  always_comb begin
    next_reset = mode_reset && fab_echo_sync;
    next_clear = (mode_reset && !fab_echo_sync) || (mode_clear && clear_count != 2'd3);
    next_wait = (mode_clear && clear_count == 2'd3) || (mode_wait && !(fab_active_sync && fab_echo_sync));
    next_open = (mode_wait && fab_active_sync && fab_echo_sync)
      || (mode_open && fab_active_sync)
      || (mode_drain && sweep_seen && !abort_sweep_busy && fab_active_sync && fab_echo_sync);
    next_drain = (mode_open && !fab_active_sync)
      || (mode_drain && !(sweep_seen && !abort_sweep_busy && fab_active_sync && fab_echo_sync));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_reset <= 1'b1;
      mode_clear <= 1'b0;
      mode_wait <= 1'b0;
      mode_open <= 1'b0;
      mode_drain <= 1'b0;
      clear_count <= 2'd0;
      sweep_seen <= 1'b0;
      core_active <= 1'b0;
      core_echo <= 1'b0;
    end else begin
      mode_reset <= next_reset;
      mode_clear <= next_clear;
      mode_wait <= next_wait;
      mode_open <= next_open;
      mode_drain <= next_drain;
      clear_count <= mode_clear ? clear_count + 2'd1 : 2'd0;
      sweep_seen <= mode_drain && (sweep_seen || abort_sweep_busy);
      if (mode_clear && clear_count == 2'd3) begin
        core_active <= 1'b1;
      end
      core_echo <= fab_active_sync;
    end
  end

  assign fifo_open = mode_open;
  assign fifo_drain = mode_drain;
  assign fabric_reset_seen = mode_drain;

  // entries for macro m: list positions j and j+5, and the descriptor
  function automatic logic [2:0] macro_entries(
    input int m,
    input logic valid,
    input logic [2:0] column,
    input logic [3:0] count,
    input logic [LIST-1:0] write,
    input logic descriptor_valid,
    input logic [2:0] descriptor_column
  );
    logic [2:0] first;
    logic [2:0] entries;
    first = 3'((m + 5 - int'(column)) % 5);
    entries[0] = valid && {1'b0, first} < count && write[first];
    entries[1] = valid && int'(first) + 5 < LIST && {1'b0, first} + 4'd5 < count && write[(int'(first) + 5) % LIST];
    entries[2] = valid && descriptor_valid && descriptor_column == 3'(m);
    return entries;
  endfunction

  // one queue per macro, head in entry 0
  logic [4:0] pop;
  logic [4:0] queue_fit;
  logic [4:0] row_written;
  logic [7:0] publish_row;
  logic publish;

  for (genvar m = 0; m < 5; m++) begin : g_queue
    logic [6:0] row [DEPTH];
    logic [63:0] data [DEPTH];
    logic [1:0] tag [DEPTH];
    logic [2:0] count;
    logic [6:0] row_next [DEPTH];
    logic [63:0] data_next [DEPTH];
    logic [1:0] tag_next [DEPTH];
    logic [63:0] data_checked [DEPTH];
    logic [2:0] count_next;
    logic [2:0] entries;
    logic [2:0] first;
    logic [$clog2(LIST)-1:0] second;
    logic [6:0] row_base;
    logic [2:0] base;
    logic [2:0] pushed;
    logic [WINDOW-1:0] written;

    assign entries = macro_entries(m, in_valid && mode_open, in_column, in_count, in_write, in_descriptor_valid,
      in_descriptor_column);
    assign first = 3'((m + 5 - int'(in_column)) % 5);
    assign second = $clog2(LIST)'(first + 3'd5);
    assign row_base = in_row[6:0] + (({1'b0, in_column} + {1'b0, first} >= 4'd5) ? 7'd1 : 7'd0);
    assign pop[m] = count != 3'd0;
    assign base = count - {2'd0, pop[m]};
    assign pushed = 3'(entries[0]) + 3'(entries[1]) + 3'(entries[2]);
    assign count_next = mode_open ? base + pushed : 3'd0;

    // granules pushed last cycle take their verdict now, which comes with the next list
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        data_checked[i] = data[i];
        if (tag[i][0]) begin
          data_checked[i][54] = in_tail_ok;
        end
        if (tag[i][1]) begin
          data_checked[i][54] = in_head_ok;
        end
      end
    end

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop[m] && i + 1 < DEPTH) begin
          row_next[i] = row[(i + 1) % DEPTH];
          data_next[i] = data_checked[(i + 1) % DEPTH];
        end else begin
          row_next[i] = row[i];
          data_next[i] = data_checked[i];
        end
        tag_next[i] = 2'd0;
        if (entries[0] && 3'(i) == base) begin
          row_next[i] = row_base;
          data_next[i] = in_granule[first];
          tag_next[i] = {in_head_verdict[first], in_tail_verdict[first]};
        end
        if (entries[1] && 3'(i) == base + 3'(entries[0])) begin
          row_next[i] = row_base + 7'd1;
          data_next[i] = in_granule[second];
          tag_next[i] = {in_head_verdict[second], in_tail_verdict[second]};
        end
        if (entries[2] && 3'(i) == base + 3'(entries[0]) + 3'(entries[1])) begin
          row_next[i] = in_descriptor_row;
          data_next[i] = in_descriptor;
          tag_next[i] = {1'b0, in_descriptor_verdict};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 3'd0;
      end else begin
        count <= count_next;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        row[i] <= row_next[i];
        data[i] <= data_next[i];
        tag[i] <= tag_next[i];
      end
    end

    assign macro_write[m] = pop[m];
    assign macro_address[m] = row[0];
    assign macro_data[m] = data_checked[0];

    // room next cycle for a list of up to three entries per macro
    assign queue_fit[m] = count_next == 3'd0 || {1'b0, count_next} + 4'd2 <= 4'(DEPTH);

    // granules of the rows ahead of the published pointer that are written
    always_ff @(posedge clk) begin
      if (rst || !mode_open) begin
        written <= '0;
      end else begin
        if (publish) begin
          written[publish_row[3:0]] <= 1'b0;
        end
        if (pop[m]) begin
          written[row[0][3:0]] <= 1'b1;
        end
      end
    end

    assign row_written[m] = written[publish_row[3:0]];
  end

  assign publish = mode_open && row_written == 5'b11111;

  always_ff @(posedge clk) begin
    if (rst || !mode_open) begin
      publish_row <= 8'd0;
    end else if (publish) begin
      publish_row <= publish_row + 8'd1;
    end
  end

  // The Gray pointer keeps its value through a core reset and is cleared only once the read side
  // has stopped reading, so the read side never samples the jump back to zero.
  logic [7:0] publish_next;
  logic gray_clear;
  logic [7:0] gray_next;
  logic [7:0] gray_change;

  assign publish_next = publish_row + 8'd1;
  assign gray_clear = (mode_reset && !fab_echo_sync) || (mode_open && !fab_active_sync);

  always_comb begin
    if (gray_clear) begin
      gray_next = 8'd0;
    end else if (publish) begin
      gray_next = publish_next ^ (publish_next >> 1);
    end else begin
      gray_next = publish_gray;
    end
  end

  always_ff @(posedge clk) begin
    publish_gray <= gray_next;
  end

  // one Gray bit per cycle, except the clears that the read side does not watch
  assign gray_change = gray_next ^ publish_gray;

  always_ff @(posedge clk) begin
    if (!rst && !gray_clear) begin
      gray_single_step: assert ((gray_change & (gray_change - 8'd1)) == 8'd0);
    end
  end

  // space in the ring and in the written window, with room for two more lists; read_row is a cycle
  // old, which only makes the ring look fuller
  logic [7:0] rows_used;
  logic [7:0] rows_ahead;
  logic space_ok;

  assign rows_used = in_row - read_row;
  assign rows_ahead = in_row - publish_row;
  assign space_ok = rows_used <= 8'd123 && rows_ahead <= 8'(WINDOW - 5);

  assign in_ready_next = next_drain || (next_open && mode_open && space_ok && &queue_fit);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= in_ready_next;
    end
  end

  // losses at a fabric reset: rows not yet read back, then every chunk closed while draining
  logic [9:0] loss_pending;
  logic [7:0] rows_lost;

  assign rows_lost = in_row + {7'd0, in_column != 3'd0} - read_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      loss_pending <= 10'd0;
    end else begin
      loss_pending <= loss_pending
        + ((mode_open && !fab_active_sync) ? {2'd0, rows_lost} : 10'd0)
        + ((mode_drain && in_valid) ? {7'd0, in_closed} : 10'd0)
        - {9'd0, loss_pending != 10'd0};
    end
  end

  assign fab_reset_loss = loss_pending != 10'd0;

endmodule
