// Connection context store: four banks of two 256x64 macros
//
// A context word is 128 bits in bank conn[1:0], row conn[9:2], with bits 63:0 in the low macro of the
// bank and bits 127:64 in the high one. We serve one fill read and one write-back per cycle, in
// different banks, and the writer must leave a bank alone while bank_busy marks it. After reset we
// clear all 256 rows of every bank to zero, and on request we set the abort bit of every word with a
// read-modify-write pass over the high macros (two cycles a row).
module leduc_mrx_context_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_hold,

  input  logic         read_en,
  input  logic [9:0]   read_conn,
  output logic [127:0] read_data,

  input  logic         write_en,
  input  logic [9:0]   write_conn,
  input  logic [127:0] write_data,
  output logic [3:0]   bank_busy,

  input  logic         abort_sweep_start,
  output logic         abort_sweep_busy,
  output logic         init_busy
);

  // abort is context bit 120, bit 56 of the high macro
  localparam logic [63:0] ABORT_HIGH = 64'd1 << 56;

  logic [7:0]  sweep_row;
  logic        abort_write_phase;

  logic [3:0][127:0] bank_read;

  // sweep sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      abort_sweep_busy <= 1'b0;
      abort_write_phase <= 1'b0;
      sweep_row <= 8'd0;
    end else if (init_busy) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        init_busy <= 1'b0;
      end
    end else if (abort_sweep_busy) begin
      abort_write_phase <= ~abort_write_phase;
      if (abort_write_phase) begin
        sweep_row <= sweep_row + 8'd1;
        if (sweep_row == 8'd255) begin
          abort_sweep_busy <= 1'b0;
        end
      end
    end else if (abort_sweep_start) begin
      abort_sweep_busy <= 1'b1;
      abort_write_phase <= 1'b0;
      sweep_row <= 8'd0;
    end
  end

  // bank arbitration
  always_comb begin
    bank_busy = 4'd0;
    if (init_busy || abort_sweep_busy) begin
      bank_busy = 4'hF;
    end else if (read_en) begin
      bank_busy[read_conn[1:0]] = 1'b1;
    end
  end

  // The bank select of the read word is one-hot, with a copy for each 32-bit group of the word,
  // because the word fans out to every cache entry.
  logic [3:0][3:0] read_select;

  always_ff @(posedge clk) begin
    if (read_en) begin
      for (int group = 0; group < 4; group++) begin
        for (int bank = 0; bank < 4; bank++) begin
          read_select[group][bank] <= read_conn[1:0] == 2'(bank);
        end
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int group = 0; group < 4; group++) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_data[32 * group +: 32] = read_data[32 * group +: 32]
          | ({32{read_select[group][bank]}} & bank_read[bank][32 * group +: 32]);
      end
    end
  end

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         read_here;
    logic         write_here;
    logic [1:0]   ce;
    logic [1:0]   we;
    logic [7:0]   addr;
    logic [127:0] wd;

    assign read_here = read_en && (read_conn[1:0] == 2'(bank));
    assign write_here = write_en && (write_conn[1:0] == 2'(bank)) && !bank_busy[bank];

    always_comb begin
      if (init_busy) begin
        ce = 2'b11;
        we = 2'b11;
        addr = sweep_row;
        wd = 128'd0;
      end else if (abort_sweep_busy) begin
        ce = 2'b10;
        we = {abort_write_phase, 1'b0};
        addr = sweep_row;
        wd = {bank_read[bank][127:64] | ABORT_HIGH, 64'd0};
      end else begin
        ce = {2{read_here | write_here}};
        we = {2{write_here}};
        addr = read_here ? read_conn[9:2] : write_conn[9:2];
        wd = write_data;
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      leduc_mrx_context_sram sram (
        .clk       (clk),
        .test_hold (test_hold),
        .ce_in     (ce[half]),
        .we_in     (we[half]),
        .addr_in   (addr),
        .wd_in     (wd[64*half +: 64]),
        .rd_out    (bank_read[bank][64*half +: 64])
      );
    end
  end

endmodule
