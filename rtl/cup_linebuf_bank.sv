module cup_linebuf_bank (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 stage_enable,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic [7:0]           in_address,
  input  logic                 in_fetch,
  input  logic                 in_owner,
  input  logic                 in_odd,
  input  logic                 in_repeat,
  input  logic                 in_chroma_row,
  input  logic [1:0][9:0]      in_luma,
  input  logic [1:0][9:0]      in_chroma,
  output logic [3:0][1:0][9:0] luma_old,
  output logic [2:0][1:0][9:0] chroma_old
);

  logic gated_clock;

  cup_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // beat at the macros
  logic [7:0]      address;
  logic            fetch;
  logic            owner;
  logic            odd;
  logic            row_repeat;
  logic            chroma_row;
  logic [1:0][9:0] luma;
  logic [1:0][9:0] chroma;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      fetch <= 1'b0;
      owner <= 1'b0;
    end else begin
      fetch <= in_fetch;
      owner <= in_owner;
    end
  end

  always_ff @(posedge gated_clock) begin
    address <= in_address;
    odd <= in_odd;
    row_repeat <= in_repeat;
    chroma_row <= in_chroma_row;
    luma <= in_luma;
    chroma <= in_chroma;
  end

  // even beats read the next word, odd beats write their own word back
  logic         selected;
  logic [255:0] wide_write;
  logic [31:0]  narrow_write;
  logic [255:0] wide_read;
  logic [31:0]  narrow_read;

  assign selected = odd ? owner : fetch;

  cup_sram_256x256 u_wide (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (advance & selected),
    .write      (odd),
    .address    (address),
    .write_data (wide_write),
    .read_data  (wide_read)
  );

  cup_sram_256x32 u_narrow (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (advance & selected),
    .write      (odd),
    .address    (address),
    .write_data (narrow_write),
    .read_data  (narrow_read)
  );

  // read word by slot and column
  logic [3:0][3:0][9:0]      read_luma;
  logic [2:0][1:0][1:0][9:0] read_chroma;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        read_luma[r][c] = {wide_read[8 * (4 * r + c) +: 8], narrow_read[2 * (4 * r + c) +: 2]};
      end
    end
  end

  assign read_chroma = wide_read[247:128];

  // read capture
  // The capture runs on the free clock, because the macro output is not
  // trusted after a stall has left ce_in low.
  logic                      read_pending;
  logic [3:0][3:0][9:0]      capture_luma;
  logic [2:0][1:0][1:0][9:0] capture_chroma;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= advance & selected & ~odd;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      capture_luma <= read_luma;
      capture_chroma <= read_chroma;
    end
  end

  // held word for the next two beats
  logic [3:0][3:0][9:0]      held_luma;
  logic [2:0][1:0][1:0][9:0] held_chroma;

  always_ff @(posedge gated_clock) begin
    if (odd && fetch) begin
      held_luma <= read_pending ? read_luma : capture_luma;
      held_chroma <= read_pending ? read_chroma : capture_chroma;
    end
  end

  // even beat of the pair
  logic [1:0][9:0] pending_luma;
  logic [1:0][9:0] pending_chroma;

  always_ff @(posedge gated_clock) begin
    if (!odd) begin
      pending_luma <= luma;
      pending_chroma <= chroma;
    end
  end

  // write-back merge
  // Both beats of a pair lie in one row, so the repeat of slot 0 is decided
  // once for the whole word.
  logic [3:0][9:0]           new_luma;
  logic [1:0][1:0][9:0]      new_chroma;
  logic [3:0][3:0][9:0]      write_luma;
  logic [2:0][1:0][1:0][9:0] write_chroma;

  assign new_luma = row_repeat ? held_luma[0] : {luma, pending_luma};
  assign new_chroma = row_repeat ? held_chroma[0] : {chroma, pending_chroma};
  assign write_luma = {held_luma[2:0], new_luma};
  assign write_chroma = chroma_row ? {held_chroma[1:0], new_chroma} : held_chroma;

  always_comb begin
    wide_write = '0;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        wide_write[8 * (4 * r + c) +: 8] = write_luma[r][c][9:2];
        narrow_write[2 * (4 * r + c) +: 2] = write_luma[r][c][1:0];
      end
    end
    wide_write[247:128] = write_chroma;
  end

  // stored slots for the beat's columns, zero unless this bank holds its word
  always_comb begin
    luma_old = '0;
    chroma_old = '0;
    if (owner) begin
      for (int r = 0; r < 4; r++) begin
        luma_old[r] = odd ? held_luma[r][3:2] : held_luma[r][1:0];
      end
      for (int q = 0; q < 3; q++) begin
        chroma_old[q] = held_chroma[q][odd];
      end
    end
  end

endmodule
