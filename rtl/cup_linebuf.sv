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
  logic             even;
  logic [9:0]       word;
  logic [9:0]       read_word;
  logic [7:0]       address;
  logic [BANKS-1:0] fetch_bank;
  logic [BANKS-1:0] owner_bank;

  assign even = ~in_beat.tags.beat[0];
  assign word = in_beat.tags.beat[10:1];
  assign read_word = in_beat.tags.word_last ? 10'd0 : word + 10'd1;
  assign address = even ? read_word[7:0] : word[7:0];

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      fetch_bank[i] = (read_word[9:8] == 2'(i));
      owner_bank[i] = (word[9:8] == 2'(i));
    end
  end

  // banks
  // An instance array keeps the macro paths u_bank[i].u_wide.u_ram and
  // u_bank[i].u_narrow.u_ram that the layout uses. Bank 0 takes the lowest
  // slice of each bus.
  logic [BANKS-1:0][3:0][1:0][9:0] bank_luma;
  logic [BANKS-1:0][2:0][1:0][9:0] bank_chroma;

  cup_linebuf_bank u_bank [BANKS-1:0] (
    .clk           (clk),
    .reset         (reset),
    .stage_enable  (stage_enable),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_address    (address),
    .in_fetch      (fetch_bank),
    .in_owner      (owner_bank),
    .in_odd        (~even),
    .in_repeat     (in_beat.tags.row_repeat),
    .in_chroma_row (in_beat.tags.chroma_row),
    .in_luma       (in_beat.luma),
    .in_chroma     (in_beat.chroma),
    .luma_old      (bank_luma),
    .chroma_old    (bank_chroma)
  );

  // beat beside the banks
  beat_tags_t      tags;
  logic [1:0][9:0] luma;
  logic [1:0][9:0] chroma;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      tags <= '0;
    end else begin
      tags <= in_beat.tags;
    end
  end

  always_ff @(posedge gated_clock) begin
    luma <= in_beat.luma;
    chroma <= in_beat.chroma;
  end

  // slots of the bank that holds the word
  logic [3:0][1:0][9:0] luma_old;
  logic [2:0][1:0][9:0] chroma_old;

  always_comb begin
    luma_old = '0;
    chroma_old = '0;
    for (int i = 0; i < BANKS; i++) begin
      luma_old = luma_old | bank_luma[i];
      chroma_old = chroma_old | bank_chroma[i];
    end
  end

  // repeated rows take slot 0 instead of the beat
  logic [1:0][9:0] luma_new;
  logic [1:0][9:0] chroma_new;

  assign luma_new = tags.row_repeat ? luma_old[0] : luma;
  assign chroma_new = tags.row_repeat ? chroma_old[0] : chroma;

  // window beat
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      out_beat.tags <= '0;
    end else begin
      out_beat.tags <= tags;
    end
  end

  always_ff @(posedge gated_clock) begin
    out_beat.luma_old <= luma_old;
    out_beat.chroma_old <= chroma_old;
    out_beat.luma_new <= luma_new;
    out_beat.chroma_new <= chroma_new;
  end

endmodule
