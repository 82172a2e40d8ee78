// Crossing FIFO read side, clk_fab.
// Each cycle we read one published row from all five macros at one address, register it, and walk
// its chunks, a descriptor's count giving the data granules behind it (they may run into later
// rows), to flag every granule for the DDP port and drop pad chunks. The macro output is registered
// before the walk because of its slow clock to output. After a core or fabric reset the first row
// handed on is a reset marker.
module leduc_mrx_fifo_read (
  input  logic clk,
  input  logic rst,

  // crossing from the core side
  input  logic [7:0] publish_gray,
  output logic [7:0] read_gray,
  input  logic core_active,
  input  logic core_echo,
  output logic fab_active,
  output logic fab_echo,

  // macro read ports, one address for all five
  output logic read_enable,
  output logic [6:0] read_address,
  input  logic [4:0][63:0] read_data,

  // rows to the DDP port
  output logic row_valid,
  input  logic row_ready,
  output logic [319:0] row_data,
  output logic [4:0] row_keep,
  output logic [4:0] row_desc,
  output logic [4:0] row_last,
  output logic row_discard
);

  // synchronised write pointer and core notices
  logic [7:0] publish_gray_sync;
  logic [1:0] notice_sync;
  logic core_active_sync;
  logic core_echo_sync;

  leduc_mrx_synchronizer #(.WIDTH(8)) publish_pointer_sync (
    .clk(clk),
    .d(publish_gray),
    .q(publish_gray_sync)
  );

  leduc_mrx_synchronizer #(.WIDTH(2)) notice_sync_cells (
    .clk(clk),
    .d({core_active, core_echo}),
    .q(notice_sync)
  );

  assign core_active_sync = notice_sync[1];
  assign core_echo_sync = notice_sync[0];

  // reset handshake: we announce our release only after the core side has seen our reset
  logic reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_active <= 1'b0;
      fab_echo <= 1'b0;
    end else begin
      if (!core_echo_sync) begin
        fab_active <= 1'b1;
      end
      fab_echo <= core_active_sync;
    end
  end

  assign reading = fab_active && core_active_sync && core_echo_sync;

  // Rows pass from the read (issue) through the macro output (fetched) to the row register (held),
  // which is handed on when the DDP port is ready. A fetched row that finds the row register full
  // is dropped and read again, so the read pointer only advances over rows handed on. Rows handed
  // on are counted in read_gray.
  logic [7:0] read_row;
  logic [7:0] read_row_gray;
  logic [7:0] read_row_next;
  logic fetched;
  logic [7:0] fetched_row;
  logic held;
  logic held_marker;
  logic [7:0] held_row;
  logic [4:0][63:0] held_data;
  logic marker_pending;
  logic [5:0] remaining;
  logic remaining_pad;

  logic hold_free;
  logic accept;
  logic issue;
  logic load_marker;
  logic [7:0] commit_next;

  assign hold_free = !held || row_ready;
  assign accept = held && row_ready;

  // the published pointer is compared in Gray code, so it needs no conversion
  assign issue = reading && !marker_pending && read_row_gray != publish_gray_sync && !(fetched && !hold_free);
  assign load_marker = reading && marker_pending && !held;
  assign read_enable = issue;
  assign read_address = read_row[6:0];
  assign row_discard = !core_active_sync;

  // Chunk walk, first part, on the fetched row: for each granule at which the row's first chunk
  // could start, the granules that then start chunks (position 5 is the first granule of the next
  // row) and those in pad chunks. The held row only picks one by the remaining count.
  logic [4:0][5:0] starts;
  logic [4:0][4:0] pads;
  logic [4:0][5:0] rest;
  logic [4:0][4:0] granules_are;

  for (genvar g = 0; g < 5; g++) begin : g_decode
    logic [8:0] count;
    logic [5:0] data_granules;
    logic partial;

    assign count = read_data[g][50:42];
    assign data_granules = 6'((count + 9'd7) >> 3);
    assign rest[g] = data_granules - 6'(4 - g);

    // the size compares take the whole granules and the partial one apart, without the sum
    assign partial = count[2:0] != 3'd0;
    assign granules_are[g][0] = count == 9'd0;

    for (genvar k = 1; k < 5; k++) begin : g_size
      assign granules_are[g][k] = partial ? count[8:3] == 6'(k - 1) : count[8:3] == 6'(k);
    end
  end

  always_comb begin
    for (int first = 0; first < 5; first++) begin
      for (int g = 0; g < 6; g++) begin
        starts[first][g] = g == first;
        for (int j = 0; j < 5; j++) begin
          if (j >= first && j < g && starts[first][j] && granules_are[j][(g - j + 4) % 5]) begin
            starts[first][g] = 1'b1;
          end
        end
      end
      // a pad chunk always runs to the end of its row, so a granule is in one when any chunk
      // started at or before it is
      for (int g = 0; g < 5; g++) begin
        pads[first][g] = 1'b0;
        for (int j = 0; j < 5; j++) begin
          if (j <= g) begin
            pads[first][g] = pads[first][g] | (starts[first][j] && read_data[j][56]);
          end
        end
      end
    end
  end

  logic [4:0][5:0] held_starts;
  logic [4:0][4:0] held_pads;
  logic [4:0][5:0] held_rest;

  always_ff @(posedge clk) begin
    if (rst || !core_active_sync) begin
      read_row <= 8'd0;
      read_row_gray <= 8'd0;
      fetched <= 1'b0;
      held <= 1'b0;
      held_marker <= 1'b0;
      marker_pending <= 1'b1;
      remaining <= 6'd0;
      remaining_pad <= 1'b0;
    end else begin
      if ((fetched && !hold_free) || issue) begin
        read_row <= read_row_next;
        read_row_gray <= read_row_next ^ (read_row_next >> 1);
      end
      fetched <= issue;
      if (hold_free) begin
        held <= fetched || load_marker;
        held_marker <= load_marker;
      end
      if (accept && held_marker) begin
        marker_pending <= 1'b0;
      end
      if (accept && !held_marker) begin
        remaining <= remaining_next;
        remaining_pad <= chunk_pad[4];
      end
    end
  end

  assign read_row_next = (fetched && !hold_free) ? fetched_row : read_row + 8'd1;

  // The Gray pointer keeps its value through a fabric reset and is cleared only once the core's echo
  // has fallen, which the write side lets happen after it has taken the rows read. So the count of
  // rows lost never sees the jump back to zero.
  logic gray_clear;
  logic [7:0] gray_next;
  logic [7:0] gray_change;

  assign gray_clear = !core_active_sync || !core_echo_sync;

  always_comb begin
    if (gray_clear) begin
      gray_next = 8'd0;
    end else if (!rst && accept && !held_marker) begin
      gray_next = commit_next ^ (commit_next >> 1);
    end else begin
      gray_next = read_gray;
    end
  end

  always_ff @(posedge clk) begin
    read_gray <= gray_next;
  end

  // one Gray bit per cycle, except the clears that the write side does not watch
  assign gray_change = gray_next ^ read_gray;

  always_ff @(posedge clk) begin
    if (!rst && !gray_clear) begin
      gray_single_step: assert ((gray_change & (gray_change - 8'd1)) == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetched_row <= read_row;
    end
  end

  // the marker row goes through the row register like a read row
  always_ff @(posedge clk) begin
    if (hold_free) begin
      held_row <= fetched_row;
      held_data <= fetched ? read_data : 320'(64'(1) << 57);
      held_starts <= starts;
      held_pads <= pads;
      held_rest <= rest;
    end
  end

  // chunk walk, second part, on the held row
  logic [4:0] first_at;
  logic beyond;
  logic [5:0] is_descriptor;
  logic [4:0] chunk_pad;
  logic [5:0] remaining_next;
  logic [4:0] keep;
  logic [4:0] last;

  always_comb begin
    for (int first = 0; first < 5; first++) begin
      first_at[first] = remaining == 6'(first);
    end
    beyond = remaining >= 6'd5;

    is_descriptor = {remaining == 6'd5, 5'd0};
    for (int first = 0; first < 5; first++) begin
      is_descriptor = is_descriptor | ({6{first_at[first]}} & held_starts[first]);
    end

    // a granule ahead of the row's first chunk start belongs to the chunk carried in
    for (int g = 0; g < 5; g++) begin
      chunk_pad[g] = remaining_pad && beyond;
      for (int first = 0; first < 5; first++) begin
        if (first > g) begin
          chunk_pad[g] = chunk_pad[g] | (remaining_pad && first_at[first]);
        end else begin
          chunk_pad[g] = chunk_pad[g] | (held_pads[first][g] && first_at[first]);
        end
      end
    end

    if (is_descriptor[4]) begin
      remaining_next = held_rest[4];
    end else if (is_descriptor[3]) begin
      remaining_next = held_rest[3];
    end else if (is_descriptor[2]) begin
      remaining_next = held_rest[2];
    end else if (is_descriptor[1]) begin
      remaining_next = held_rest[1];
    end else if (is_descriptor[0]) begin
      remaining_next = held_rest[0];
    end else begin
      remaining_next = remaining - 6'd5;
    end

    keep = ~chunk_pad;
    last = is_descriptor[5:1] & keep;
  end

  // a row of pad granules only is taken like any row, but never presented
  assign commit_next = held_row + 8'd1;
  assign row_valid = held && (held_marker || keep != 5'd0);
  assign row_data = held_data;
  assign row_keep = held_marker ? 5'b00001 : keep;
  assign row_desc = held_marker ? 5'b00001 : is_descriptor[4:0] & keep;
  assign row_last = held_marker ? 5'b00001 : last;

endmodule
