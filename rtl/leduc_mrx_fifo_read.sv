// Crossing FIFO read side, clk_fab.
// Each cycle we read one published row from all five macros at one address and walk its chunks, a
// descriptor's count giving the data granules behind it (they may run into later rows), to flag
// every granule for the DDP port and drop pad chunks. A row that the DDP port cannot take is read
// again, so the read pointer only advances over rows handed on. After a core or fabric reset the
// first row handed on is a reset marker.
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
  output logic [4:0] row_last
);

  // synchronised write pointer and core notices
  logic [7:0] publish_gray_sync;
  logic [1:0] notice_sync;
  logic core_active_sync;
  logic core_echo_sync;
  logic [7:0] publish_row;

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

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      publish_row[i] = ^(publish_gray_sync >> i);
    end
  end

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

  // read pointer (next row to read); rows handed on are counted in read_gray
  logic [7:0] read_row;
  logic inflight;
  logic [7:0] inflight_row;
  logic marker_pending;
  logic [5:0] remaining;
  logic remaining_pad;

  logic issue;
  logic accept;
  logic marker;
  logic [7:0] commit_next;

  assign marker = reading && marker_pending;
  assign issue = reading && !marker_pending && read_row != publish_row;
  assign read_enable = issue;
  assign read_address = read_row[6:0];

  // chunk walk over the row read last cycle: granule g's count as data granules, and whether that
  // is exactly k (bit 5g+k)
  logic [5:0] is_descriptor;
  logic [4:0] chunk_pad;
  logic [4:0] pad_bit;
  logic [29:0] data_granules;
  logic [24:0] granules_are;
  logic [5:0] remaining_next;
  logic [4:0] keep;
  logic [4:0] last;

  for (genvar g = 0; g < 5; g++) begin : g_decode
    logic [8:0] count;
    logic [8:0] count_less;

    assign count = read_data[g][50:42];
    assign count_less = count - 9'd1;
    assign data_granules[6 * g +: 6] = 6'((count + 9'd7) >> 3);
    assign granules_are[5 * g] = count == 9'd0;
    assign pad_bit[g] = read_data[g][56];

    for (genvar k = 1; k < 5; k++) begin : g_size
      assign granules_are[5 * g + k] = count != 9'd0 && count_less[8:3] == 6'(k - 1);
    end
  end

  always_comb begin
    // granule g starts a chunk when the chunk before it ends just ahead of g; position 5 is the
    // first granule of the next row
    for (int g = 0; g < 6; g++) begin
      is_descriptor[g] = remaining == 6'(g);
      for (int j = 0; j < 5; j++) begin
        if (j < g && is_descriptor[j] && granules_are[(5 * j + g - j - 1) % 25]) begin
          is_descriptor[g] = 1'b1;
        end
      end
    end

    if (is_descriptor[4]) begin
      remaining_next = data_granules[29:24];
    end else if (is_descriptor[3]) begin
      remaining_next = data_granules[23:18] - 6'd1;
    end else if (is_descriptor[2]) begin
      remaining_next = data_granules[17:12] - 6'd2;
    end else if (is_descriptor[1]) begin
      remaining_next = data_granules[11:6] - 6'd3;
    end else if (is_descriptor[0]) begin
      remaining_next = data_granules[5:0] - 6'd4;
    end else begin
      remaining_next = remaining - 6'd5;
    end

    for (int g = 0; g < 5; g++) begin
      if (is_descriptor[g]) begin
        chunk_pad[g] = pad_bit[g];
      end else if (g == 0) begin
        chunk_pad[g] = remaining_pad;
      end else begin
        chunk_pad[g] = chunk_pad[(g + 4) % 5];
      end
    end

    keep = ~chunk_pad;
    last = is_descriptor[5:1] & keep;
  end

  // a row of pad granules only is taken like any row, but never presented
  assign accept = inflight && row_ready;
  assign commit_next = inflight_row + 8'd1;

  assign row_valid = marker || (inflight && keep != 5'd0);
  assign row_data = marker ? 320'(64'(1) << 57) : read_data;
  assign row_keep = marker ? 5'b00001 : keep;
  assign row_desc = marker ? 5'b00001 : is_descriptor[4:0] & keep;
  assign row_last = marker ? 5'b00001 : last;

  always_ff @(posedge clk) begin
    if (rst || !core_active_sync) begin
      read_row <= 8'd0;
      inflight <= 1'b0;
      marker_pending <= 1'b1;
      remaining <= 6'd0;
      remaining_pad <= 1'b0;
      read_gray <= 8'd0;
    end else begin
      if (marker && row_ready) begin
        marker_pending <= 1'b0;
      end
      // a row not taken is read again, and the read issued behind it is dropped
      if (inflight && !accept) begin
        read_row <= inflight_row;
        inflight <= 1'b0;
      end else begin
        if (issue) begin
          read_row <= read_row + 8'd1;
        end
        inflight <= issue;
      end
      // ddp_tready reaches these registers only as a load enable
      if (accept) begin
        read_gray <= commit_next ^ (commit_next >> 1);
        remaining <= remaining_next;
        remaining_pad <= chunk_pad[4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      inflight_row <= read_row;
    end
  end

endmodule
