module linebuf_tb
  import cup_pkg::*;
;

  localparam int ROWS = 7;
  localparam int MAX_ROWS = 4 * ROWS;
  localparam int MAX_COLUMNS = 4096;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         advance = 1'b0;
  input_beat_t  in_beat;
  window_beat_t out_beat;

  cup_linebuf u_linebuf (
    .clk          (clk),
    .reset        (reset),
    .stage_enable (advance | reset),
    .scan_en      (1'b0),
    .advance      (advance),
    .in_beat      (in_beat),
    .out_beat     (out_beat)
  );

  always #5 clk = ~clk;

  // rows as the line buffer must store them, after repeat substitution
  logic [9:0] luma [MAX_ROWS][MAX_COLUMNS];
  logic [9:0] cb [MAX_ROWS][MAX_COLUMNS / 2];
  logic [9:0] cr [MAX_ROWS][MAX_COLUMNS / 2];

  int row = 0;
  int failures = 0;
  int checks = 0;
  int stalls = 0;

  task automatic expect_equal(input logic [9:0] seen, input logic [9:0] wanted, input string what, input int row, input int beat_index);
    checks++;
    if (seen !== wanted) begin
      failures++;
      if (failures < 20) begin
        $display("FAIL row %0d beat %0d %s: %h, expected %h", row, beat_index, what, seen, wanted);
      end
    end
  endtask

  // newest chroma row before the given row, within the current width
  function automatic int chroma_source(int row, int first_row, int age);
    int found = 0;
    for (int r = row - 1; r >= first_row; r--) begin
      if (r % 2 == 0) begin
        if (found == age) begin
          return r;
        end
        found++;
      end
    end
    return -1;
  endfunction

  task automatic check_beat(input int row, input int first_row, input int beat_index, input beat_tags_t tags);
    int source;
    checks++;
    if (out_beat.tags !== tags) begin
      failures++;
      $display("FAIL row %0d beat %0d: tags %h, expected %h", row, beat_index, out_beat.tags, tags);
    end
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 4; s++) begin
        if (row - 1 - s >= first_row) begin
          expect_equal(out_beat.luma_old[s][p], luma[row - 1 - s][2 * beat_index + p], $sformatf("luma slot %0d", s), row, beat_index);
        end
      end
      expect_equal(out_beat.luma_new[p], luma[row][2 * beat_index + p], "luma new", row, beat_index);
    end
    for (int q = 0; q < 3; q++) begin
      source = chroma_source(row, first_row, q);
      if (source >= 0) begin
        expect_equal(out_beat.chroma_old[q][0], cb[source][beat_index], $sformatf("cb slot %0d", q), row, beat_index);
        expect_equal(out_beat.chroma_old[q][1], cr[source][beat_index], $sformatf("cr slot %0d", q), row, beat_index);
      end
    end
    if (row % 2 == 0) begin
      expect_equal(out_beat.chroma_new[0], cb[row][beat_index], "cb new", row, beat_index);
      expect_equal(out_beat.chroma_new[1], cr[row][beat_index], "cr new", row, beat_index);
    end
  endtask

  // beat issued at the last advance, seen at the window one advance later
  logic       last_valid = 1'b0;
  int         last_row;
  int         last_first_row;
  int         last_beat;
  beat_tags_t last_tags;

  // one advance, with a random stall of up to three cycles first
  task automatic step();
    int wait_cycles;
    wait_cycles = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0;
    stalls += wait_cycles;
    repeat (wait_cycles) begin
      advance = 1'b0;
      @(negedge clk);
    end
    advance = 1'b1;
    @(negedge clk);
    advance = 1'b0;
    if (last_valid) begin
      check_beat(last_row, last_first_row, last_beat, last_tags);
    end else begin
      checks++;
      if (out_beat.tags !== '0) begin
        failures++;
        $display("FAIL first beat after reset: tags %h, expected 0", out_beat.tags);
      end
    end
  endtask

  task automatic issue(input int row, input int first_row, input int beat_index, input int width, input logic repeat_row, input logic [1:0][9:0] luma_in, input logic [1:0][9:0] chroma_in);
    beat_tags_t tags;
    tags = '0;
    tags.row_repeat = repeat_row;
    tags.chroma_row = (row % 2 == 0);
    tags.row_odd = row[0];
    tags.line_first = (beat_index == 0);
    tags.line_last = (beat_index == width / 2 - 1);
    tags.word_last = (beat_index / 2 == width / 4 - 1);
    tags.beat = 11'(beat_index);
    in_beat.tags = tags;
    in_beat.luma = luma_in;
    in_beat.chroma = chroma_in;
    step();
    last_valid = 1'b1;
    last_row = row;
    last_first_row = first_row;
    last_beat = beat_index;
    last_tags = tags;
  endtask

  task automatic run_frame(input int width);
    int              first_row;
    logic            repeat_row;
    logic [1:0][9:0] luma_in;
    logic [1:0][9:0] chroma_in;
    int              source;
    first_row = row;
    for (int y = 0; y < ROWS; y++) begin
      repeat_row = (y >= 2) && ($urandom_range(0, 3) == 0);
      for (int b = 0; b < width / 2; b++) begin
        luma_in = {10'($urandom), 10'($urandom)};
        chroma_in = {10'($urandom), 10'($urandom)};
        for (int p = 0; p < 2; p++) begin
          luma[row][2 * b + p] = repeat_row ? luma[row - 1][2 * b + p] : luma_in[p];
        end
        source = chroma_source(row, first_row, 0);
        cb[row][b] = (repeat_row && source >= 0) ? cb[source][b] : chroma_in[0];
        cr[row][b] = (repeat_row && source >= 0) ? cr[source][b] : chroma_in[1];
        issue(row, first_row, b, width, repeat_row, luma_in, chroma_in);
      end
      row++;
    end
  endtask

  // every bank is crossed at the full width
  int widths [3] = '{8, 1040, 4096};

  initial begin
    in_beat = '0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    foreach (widths[w]) begin
      run_frame(widths[w]);
    end
    step();

    // a reset between lines, then a frame that starts from nothing stored
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    last_valid = 1'b0;
    run_frame(8);
    step();

    $display("%0d stall cycles", stalls);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "linebuf_tb failed");
    end
    $finish;
  end

endmodule
