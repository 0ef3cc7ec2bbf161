module cup_linebuf
  import cup_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         stage_enable,
  input  logic         scan_en,
  input  logic         advance,
  input  input_beat_t  in_beat,
  output window_beat_t out_beat
);

  localparam int BANKS = 4;

  logic gated_clock;

  cup_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // schedule
  logic       even;
  logic [9:0] word;
  logic [9:0] read_word;
  logic [9:0] access_word;
  logic [1:0] bank;

  assign even = ~in_beat.tags.beat[0];
  assign word = in_beat.tags.beat[10:1];
  assign read_word = in_beat.tags.word_last ? 10'd0 : word + 10'd1;
  assign access_word = even ? read_word : word;
  assign bank = access_word[9:8];

  // macros
  logic [255:0] wide_write;
  logic [31:0]  narrow_write;
  logic [255:0] wide_read [BANKS];
  logic [31:0]  narrow_read [BANKS];

  for (genvar i = 0; i < BANKS; i++) begin : u_bank
    cup_sram_256x256 u_wide (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (advance && bank == 2'(i)),
      .write      (~even),
      .address    (access_word[7:0]),
      .write_data (wide_write),
      .read_data  (wide_read[i])
    );

    cup_sram_256x32 u_narrow (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (advance && bank == 2'(i)),
      .write      (~even),
      .address    (access_word[7:0]),
      .write_data (narrow_write),
      .read_data  (narrow_read[i])
    );
  end

  // read capture, free running so that a stall after a read keeps the word
  logic         read_pending;
  logic [1:0]   read_bank;
  logic [255:0] read_wide;
  logic [31:0]  read_narrow;
  logic [255:0] capture_wide;
  logic [31:0]  capture_narrow;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= advance & even;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= bank;
  end

  assign read_wide = wide_read[read_bank];
  assign read_narrow = narrow_read[read_bank];

  always_ff @(posedge clk) begin
    if (read_pending) begin
      capture_wide <= read_wide;
      capture_narrow <= read_narrow;
    end
  end

  // word of the next two beats, taken at the end of the odd beat so that the
  // capture is free for the next read
  logic [255:0]    held_wide;
  logic [31:0]     held_narrow;
  logic [1:0][9:0] pending_luma;
  logic [1:0][9:0] pending_chroma;

  always_ff @(posedge gated_clock) begin
    if (!even) begin
      held_wide <= read_pending ? read_wide : capture_wide;
      held_narrow <= read_pending ? read_narrow : capture_narrow;
    end
  end

  // stored slots for the beat's own columns
  logic [3:0][1:0][9:0] luma_old;
  logic [2:0][1:0][9:0] chroma_old;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int p = 0; p < 2; p++) begin
        if (even) begin
          luma_old[r][p] = {held_wide[8 * (4 * r + p) +: 8], held_narrow[2 * (4 * r + p) +: 2]};
        end else begin
          luma_old[r][p] = {held_wide[8 * (4 * r + 2 + p) +: 8], held_narrow[2 * (4 * r + 2 + p) +: 2]};
        end
      end
    end
    for (int q = 0; q < 3; q++) begin
      for (int p = 0; p < 2; p++) begin
        if (even) begin
          chroma_old[q][p] = held_wide[128 + 10 * (4 * q + p) +: 10];
        end else begin
          chroma_old[q][p] = held_wide[128 + 10 * (4 * q + 2 + p) +: 10];
        end
      end
    end
  end

  // repeated rows take slot 0 instead of the beat
  logic [1:0][9:0] luma_new;
  logic [1:0][9:0] chroma_new;

  assign luma_new = in_beat.tags.row_repeat ? luma_old[0] : in_beat.luma;
  assign chroma_new = in_beat.tags.row_repeat ? chroma_old[0] : in_beat.chroma;

  // write-back of the held word at the odd beat
  always_comb begin
    wide_write = '0;
    narrow_write = '0;
    for (int c = 0; c < 4; c++) begin
      for (int r = 1; r < 4; r++) begin
        wide_write[8 * (4 * r + c) +: 8] = held_wide[8 * (4 * (r - 1) + c) +: 8];
        narrow_write[2 * (4 * r + c) +: 2] = held_narrow[2 * (4 * (r - 1) + c) +: 2];
      end
    end
    for (int p = 0; p < 2; p++) begin
      wide_write[8 * p +: 8] = pending_luma[p][9:2];
      narrow_write[2 * p +: 2] = pending_luma[p][1:0];
      wide_write[8 * (2 + p) +: 8] = luma_new[p][9:2];
      narrow_write[2 * (2 + p) +: 2] = luma_new[p][1:0];
    end
    if (in_beat.tags.chroma_row) begin
      wide_write[128 + 40 +: 80] = held_wide[128 +: 80];
      for (int p = 0; p < 2; p++) begin
        wide_write[128 + 10 * p +: 10] = pending_chroma[p];
        wide_write[128 + 10 * (2 + p) +: 10] = chroma_new[p];
      end
    end else begin
      wide_write[128 +: 120] = held_wide[128 +: 120];
    end
  end

  // stage registers
  always_ff @(posedge gated_clock) begin
    if (even) begin
      pending_luma <= luma_new;
      pending_chroma <= chroma_new;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      out_beat.tags <= '0;
    end else begin
      out_beat.tags <= in_beat.tags;
    end
  end

  always_ff @(posedge gated_clock) begin
    out_beat.luma_old <= luma_old;
    out_beat.chroma_old <= chroma_old;
    out_beat.luma_new <= luma_new;
    out_beat.chroma_new <= chroma_new;
  end

endmodule
