// Crossing FIFO write side, S9-S10.
// The aligner's granules (up to eight in allocation order, plus one descriptor for an older slot)
// are registered in S9 and go into a short queue per macro, and each queue writes its head in S10,
// so a descriptor and data for one macro never collide. A row is published through the Gray row pointer once all five
// of its granules are written, one row per cycle at most. After a fabric reset we discard and count
// chunks until both sides are out of reset, the abort sweep has run and each side has seen the other.
module leduc_mrx_fifo_write
  import leduc_mrx_pkg::*;
#(
  parameter int LIST = 8,
  parameter int DEPTH = 6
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

  // The ring's lanes repeat every three slots, so DEPTH must be a multiple of three.
  if (DEPTH % 3 != 0) begin : g_depth_check
    $error("leduc_mrx_fifo_write: DEPTH must be a multiple of 3");
  end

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
  logic [1:0] rows_due;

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
      // the echo of a fabric reset waits until the rows lost are taken
      core_echo <= fab_active_sync || mode_open || rows_due[0];
    end
  end

  assign fifo_open = mode_open;
  assign fifo_drain = mode_drain;
  assign fabric_reset_seen = mode_drain;

  // S9 list register: the aligner's list lands here as it is, with the entries of each macro queue
  // and their rows worked out on the way in, and the queues take it in the next cycle. A queue
  // that is empty writes its first entry straight from this register, so a granule reaches its
  // macro in the same cycle as it would through the queue. The verdicts come with this cycle too
  // and go in last, on bit 54 only.
  logic [LIST-1:0][63:0] list_granule;
  logic [LIST-1:0] list_tail_verdict;
  logic [LIST-1:0] list_head_verdict;
  logic [6:0] list_descriptor_row;
  logic [63:0] list_descriptor;
  logic list_descriptor_verdict;
  logic [4:0] list_first;
  logic [4:0] list_second;
  logic [4:0] list_descriptor_here;
  logic [4:0][6:0] list_first_row;
  logic [4:0][6:0] list_second_row;
  logic [4:0][1:0][4:0] list_first_is;

  // entries of the arriving list for each macro: its first granule in the list, the one five
  // positions later, and the descriptor
  logic [4:0] take_first;
  logic [4:0] take_second;
  logic [4:0] take_descriptor;
  logic [4:0][6:0] first_row;

  for (genvar m = 0; m < 5; m++) begin : g_take
    logic first_listed;
    logic second_listed;

    always_comb begin
      first_listed = 1'b0;
      second_listed = 1'b0;
      for (int p = 0; p < 5; p++) begin
        first_listed = first_listed | (in_column == 3'((m + 5 - p) % 5) && 4'(p) < in_count && in_write[p]);
        if (p + 5 < LIST) begin
          second_listed = second_listed
            | (in_column == 3'((m + 5 - p) % 5) && 4'(p + 5) < in_count && in_write[(p + 5) % LIST]);
        end
      end
    end

    assign take_first[m] = in_valid && mode_open && first_listed;
    assign take_second[m] = in_valid && mode_open && second_listed;
    assign take_descriptor[m] = in_valid && mode_open && in_descriptor_valid && in_descriptor_column == 3'(m);

    // the first granule lies in the next row when the list starts right of this macro
    assign first_row[m] = in_row[6:0] + {6'd0, in_column > 3'(m)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_first <= '0;
      list_second <= '0;
      list_descriptor_here <= '0;
    end else begin
      list_first <= take_first;
      list_second <= take_second;
      list_descriptor_here <= take_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    list_granule <= in_granule;
    list_tail_verdict <= in_tail_verdict;
    list_head_verdict <= in_head_verdict;
    list_descriptor_row <= in_descriptor_row;
    list_descriptor <= in_descriptor;
    list_descriptor_verdict <= in_descriptor_verdict;
    for (int m = 0; m < 5; m++) begin
      list_first_row[m] <= first_row[m];
      list_second_row[m] <= first_row[m] + 7'd1;
    end
  end

  // Where each macro's first granule sits in the list, one-hot, in two copies per macro: each
  // copy steers the selects of one half of the granule bits. The list's valid flag has a copy per
  // macro too, for the slot loads of that queue. The copies carry keep, since synthesis would
  // merge them back into one flop.
  logic [4:0] list_here;

  for (genvar m = 0; m < 5; m++) begin : g_position
    for (genvar half = 0; half < 2; half++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        for (int p = 0; p < 5; p++) begin
          list_first_is[m][half][p] <= in_column == 3'((m + 5 - p) % 5);
        end
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        list_here[m] <= 1'b0;
      end else begin
        list_here[m] <= in_valid && mode_open;
      end
    end
  end

  // Copies of the open flag, one per macro queue, each loaded from the same next state. A copy
  // steers its own queue only.
  logic [4:0] open_copy;

  // one queue per macro: a ring of DEPTH slots with one-hot write and read slots, DEPTH a
  // multiple of three for the lanes
  logic [4:0] queue_fit;
  logic [4:0] row_written;
  logic [7:0] publish_row;
  logic [WINDOW-1:0] publish_slot;
  logic publish;

  for (genvar m = 0; m < 5; m++) begin : g_queue
    logic [6:0] row [DEPTH];
    logic [63:0] data [DEPTH];
    logic [DEPTH-1:0] write_slot;
    logic [DEPTH-1:0] read_slot;
    logic [DEPTH-1:0] write_slot_next;
    logic [2:0] count;
    logic [2:0] count_next;

    // first and second granule of this macro, with their verdict flags (tail, head)
    logic [63:0] first_granule;
    logic [63:0] second_granule;
    logic [1:0] first_flags;
    logic [1:0] second_flags;
    logic has_first;
    logic has_second;
    logic has_descriptor;
    logic [1:0] entries;

    assign has_first = list_first[m];
    assign has_second = list_second[m];
    assign has_descriptor = list_descriptor_here[m];

    always_comb begin
      first_granule = '0;
      second_granule = '0;
      first_flags = '0;
      second_flags = '0;
      for (int p = 0; p < 5; p++) begin
        for (int half = 0; half < 2; half++) begin
          first_granule[32 * half +: 32] = first_granule[32 * half +: 32]
            | ({32{list_first_is[m][half][p]}} & list_granule[p][32 * half +: 32]);
          if (p + 5 < LIST) begin
            second_granule[32 * half +: 32] = second_granule[32 * half +: 32]
              | ({32{list_first_is[m][half][p]}} & list_granule[(p + 5) % LIST][32 * half +: 32]);
          end
        end
        first_flags = first_flags
          | ({2{list_first_is[m][1][p]}} & {list_head_verdict[p], list_tail_verdict[p]});
        if (p + 5 < LIST) begin
          second_flags = second_flags | ({2{list_first_is[m][1][p]}}
            & {list_head_verdict[(p + 5) % LIST], list_tail_verdict[(p + 5) % LIST]});
        end
      end
    end

    assign entries = 2'(has_first) + 2'(has_second) + 2'(has_descriptor);

    // first listed entry, which an empty queue writes straight to its macro
    logic straight_first;
    logic straight_second;
    logic straight_descriptor;
    logic [1:0] straight_flags;
    logic straight_verdict;

    assign straight_first = has_first;
    assign straight_second = !has_first && has_second;
    assign straight_descriptor = !has_first && !has_second;
    assign straight_flags = ({2{straight_first}} & first_flags) | ({2{straight_second}} & second_flags)
      | {1'b0, straight_descriptor && list_descriptor_verdict};

    always_comb begin
      straight_verdict = list_descriptor[54];
      if (straight_first) begin
        straight_verdict = first_granule[54];
      end else if (straight_second) begin
        straight_verdict = second_granule[54];
      end
      if (straight_flags[0]) begin
        straight_verdict = in_tail_ok;
      end
      if (straight_flags[1]) begin
        straight_verdict = in_head_ok;
      end
    end

    // Ring lanes. The entries of a list go into the ring from the write slot on, at most three
    // slots, and three slots in a row always fall in three different lanes (slot i is in lane
    // i mod 3). So we rotate the entries into the lanes once, and every slot loads from its own
    // lane only. An empty queue writes its first entry straight, which moves the rest up by one.
    logic empty;
    logic [1:0] pushed;
    logic [2:0] write_lane;
    logic [2:0] lane_first;
    logic [2:0] lane_second;
    logic [2:0] lane_descriptor;
    logic [2:0][63:0] lane_data;
    logic [2:0][6:0] lane_row;
    logic [DEPTH-1:0] slot_load;

    assign pushed = (empty && entries != 2'd0) ? entries - 2'd1 : entries;

    always_comb begin
      write_lane = '0;
      for (int i = 0; i < DEPTH; i++) begin
        write_lane[i % 3] = write_lane[i % 3] | write_slot[i];
      end
    end

    for (genvar j = 0; j < 3; j++) begin : g_lane
      logic [1:0] flags;

      // lane j holds the write slot's entry, or the next one when the lane follows the write slot
      assign lane_first[j] = has_first && !empty && write_lane[j];
      assign lane_second[j] = has_second
        && (has_first ? (empty ? write_lane[j] : write_lane[(j + 2) % 3]) : (!empty && write_lane[j]));
      assign lane_descriptor[j] = !lane_first[j] && !lane_second[j];

      always_comb begin
        lane_data[j] = ({64{lane_first[j]}} & first_granule)
          | ({64{lane_second[j]}} & second_granule)
          | ({64{lane_descriptor[j]}} & list_descriptor);
        lane_row[j] = ({7{lane_first[j]}} & list_first_row[m])
          | ({7{lane_second[j]}} & list_second_row[m])
          | ({7{lane_descriptor[j]}} & list_descriptor_row);
        flags = ({2{lane_first[j]}} & first_flags)
          | ({2{lane_second[j]}} & second_flags)
          | {1'b0, lane_descriptor[j] && list_descriptor_verdict};
        if (flags[0]) begin
          lane_data[j][54] = in_tail_ok;
        end
        if (flags[1]) begin
          lane_data[j][54] = in_head_ok;
        end
      end
    end

    // A list only comes with three free slots, so the slots load whenever a list is in and only
    // the count decides which of them hold entries. An empty queue loads only two.
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        slot_load[i] = list_here[m] && (write_slot[i] || write_slot[(i + DEPTH - 1) % DEPTH]
          || (!empty && write_slot[(i + DEPTH - 2) % DEPTH]));
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (slot_load[i]) begin
          row[i] <= lane_row[i % 3];
          data[i] <= lane_data[i % 3];
        end
      end
    end

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        write_slot_next[i] = write_slot[(i + DEPTH - int'(pushed)) % DEPTH];
      end
    end

    assign count_next = open_copy[m] ? count - {2'd0, !empty} + {1'b0, pushed} : 3'd0;

    always_ff @(posedge clk) begin
      if (rst || !open_copy[m]) begin
        count <= 3'd0;
        empty <= 1'b1;
        write_slot <= DEPTH'(1);
        read_slot <= DEPTH'(1);
      end else begin
        count <= count_next;
        empty <= count_next == 3'd0;
        write_slot <= write_slot_next;
        if (!empty) begin
          read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
        end
      end
    end

    // the ring head, or the first listed entry when the ring is empty, to the macro
    logic [DEPTH-1:0] head_slot;
    logic [6:0] head_row;
    logic [63:0] head_data;

    assign head_slot = empty ? '0 : read_slot;

    always_comb begin
      head_row = ({7{empty && straight_first}} & list_first_row[m])
        | ({7{empty && straight_second}} & list_second_row[m])
        | ({7{empty && straight_descriptor}} & list_descriptor_row);
      head_data = ({64{empty && straight_first}} & first_granule)
        | ({64{empty && straight_second}} & second_granule)
        | ({64{empty && straight_descriptor}} & list_descriptor);
      for (int i = 0; i < DEPTH; i++) begin
        head_row = head_row | ({7{head_slot[i]}} & row[i]);
        head_data = head_data | ({64{head_slot[i]}} & data[i]);
      end
      if (empty) begin
        head_data[54] = straight_verdict;
      end
    end

    assign macro_write[m] = !empty || entries != 2'd0;
    assign macro_address[m] = head_row;
    assign macro_data[m] = head_data;

    // A list is taken only while this queue, with the list in the register, holds at most DEPTH - 3
    // entries. That leaves room for the list arriving now and the next one, three entries each,
    // so in_ready does not wait for the arriving list.
    assign queue_fit[m] = {1'b0, count} + {2'd0, entries} <= 4'(DEPTH - 3);

    // granules of the rows ahead of the published pointer that are written
    logic [WINDOW-1:0] written;

    always_ff @(posedge clk) begin
      if (rst || !open_copy[m]) begin
        written <= '0;
      end else begin
        if (publish) begin
          written <= written & ~publish_slot;
        end
        if (macro_write[m]) begin
          written[head_row[3:0]] <= 1'b1;
        end
      end
    end

    assign row_written[m] = |(written & publish_slot);
  end

  assign publish = mode_open && row_written == 5'b11111;

  // the published row's place in the written window, one-hot
  always_ff @(posedge clk) begin
    if (rst || !mode_open) begin
      publish_row <= 8'd0;
      publish_slot <= WINDOW'(1);
    end else if (publish) begin
      publish_row <= publish_row + 8'd1;
      publish_slot <= {publish_slot[WINDOW-2:0], publish_slot[WINDOW-1]};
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
      open_copy <= '0;
    end else begin
      in_ready <= in_ready_next;
      open_copy <= {5{next_open}};
    end
  end

  // Losses at a fabric reset: rows not yet read back, then every chunk closed while draining. They
  // add up in one count, and a second count follows it by one each cycle, giving one event per
  // loss. The chunks are registered first, which only delays the events.
  // The rows allocated are taken a cycle after the reset notice, so they include the list taken in
  // the last open cycle. The read side's last step before its reset can cross a cycle after the
  // notice, so we take the rows read two cycles after it, from a read_row that then holds every row
  // read before the reset. The echo falls only then, and the read side keeps read_gray until it sees
  // the echo low, so its clear cannot reach that read_row.
  logic [7:0] rows_end;
  logic [7:0] rows_lost_q;
  logic [2:0] chunks_lost_q;
  logic [9:0] losses;
  logic [9:0] losses_counted;
  logic loss_due;

  assign loss_due = losses_counted != losses;

  always_ff @(posedge clk) begin
    if (rows_due[0]) begin
      rows_end <= in_row + {7'd0, in_column != 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_due <= 2'd0;
      rows_lost_q <= 8'd0;
      chunks_lost_q <= 3'd0;
      losses <= 10'd0;
      losses_counted <= 10'd0;
      fab_reset_loss <= 1'b0;
    end else begin
      rows_due <= {rows_due[0], mode_open && !fab_active_sync};
      rows_lost_q <= rows_due[1] ? rows_end - read_row : 8'd0;
      chunks_lost_q <= (mode_drain && in_valid) ? in_closed : 3'd0;
      losses <= losses + {2'd0, rows_lost_q} + {7'd0, chunks_lost_q};
      losses_counted <= losses_counted + {9'd0, loss_due};
      fab_reset_loss <= loss_due;
    end
  end

endmodule
