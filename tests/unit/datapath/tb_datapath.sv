module tb_datapath;
  import cup_pkg::*;

  logic clk;
  logic reset = 1'b1;
  logic stage_enable = 1'b1;
  logic scan_en = 1'b0;
  window_beat_t beat = '0;
  stream_config_t stream_config = '0;

  logic [4:0][3:0][9:0] window_luma;
  logic window_first;
  logic window_last;
  logic window_marker;
  logic [3:0][2:0][9:0] file_column;
  logic [3:0] edge_left;
  logic [3:0] edge_right;
  logic edge_odd;
  logic [1:0][9:0] pair_luma;
  logic pair_odd;
  logic pair_valid;
  logic pair_sof;
  logic pair_eol;
  logic signed [1:0][11:0] tensor_u;
  logic signed [1:0][12:0] tensor_v;
  logic [1:0][11:0] tensor_s;
  logic tensor_marker;
  logic [1:0][DIRECTION_BITS-1:0] direction;
  logic [1:0][1:0] level;
  logic [1:0][3:0][2:0][9:0] tap;
  logic [1:0][3:0][2:0][10:0] iso;
  logic [1:0][29:0] pixel;
  logic [1:0] pixel_valid;
  logic [1:0] pixel_sof;
  logic [1:0] pixel_eol;

  cup_window u_window (
    .clk(clk),
    .reset(reset),
    .stage_enable(stage_enable),
    .scan_en(scan_en),
    .beat(beat),
    .window_luma(window_luma),
    .window_first(window_first),
    .window_last(window_last),
    .window_marker(window_marker),
    .file_column(file_column),
    .edge_left(edge_left),
    .edge_right(edge_right),
    .edge_odd(edge_odd),
    .pair_luma(pair_luma),
    .pair_odd(pair_odd),
    .pair_valid(pair_valid),
    .pair_sof(pair_sof),
    .pair_eol(pair_eol)
  );

  cup_tensor u_tensor (
    .clk(clk),
    .reset(reset),
    .stage_enable(stage_enable),
    .scan_en(scan_en),
    .window_luma(window_luma),
    .window_first(window_first),
    .window_last(window_last),
    .window_marker(window_marker),
    .tensor_u(tensor_u),
    .tensor_v(tensor_v),
    .tensor_s(tensor_s),
    .tensor_marker(tensor_marker)
  );

  cup_classifier u_classifier (
    .clk(clk),
    .reset_n(1'b1),
    .stage_enable(stage_enable),
    .scan_en(scan_en),
    .coh_threshold(stream_config.coh_threshold),
    .tensor_u(tensor_u),
    .tensor_v(tensor_v),
    .tensor_s(tensor_s),
    .tensor_marker(tensor_marker),
    .direction(direction),
    .level(level)
  );

  cup_tapfile u_tapfile (
    .clk(clk),
    .reset_n(1'b1),
    .stage_enable(stage_enable),
    .scan_en(scan_en),
    .file_column(file_column),
    .direction(direction),
    .edge_left(edge_left),
    .edge_right(edge_right),
    .edge_odd(edge_odd),
    .tap(tap),
    .iso(iso)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    cup_lane u_lane (
      .clk(clk),
      .reset(reset),
      .stage_enable(stage_enable),
      .scan_en(scan_en),
      .mode(stream_config.mode),
      .blend_weight(stream_config.blend_weight),
      .coring(stream_config.coring),
      .gain_cb(stream_config.gain_cb),
      .gain_cr(stream_config.gain_cr),
      .tap(tap[lane]),
      .iso(iso[lane]),
      .level(level[lane]),
      .luma(pair_luma[lane]),
      .pair_odd(pair_odd),
      .pair_valid(pair_valid),
      .pair_sof(pair_sof),
      .pair_eol(pair_eol),
      .pixel(pixel[lane]),
      .pixel_valid(pixel_valid[lane]),
      .pixel_sof(pixel_sof[lane]),
      .pixel_eol(pixel_eol[lane])
    );
  end

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // beats advance on every enabled edge, stalls drop the stage enable
  initial begin
    int input_file;
    int output_file;
    int stall_percent;
    int seed;
    int count;
    int pairs;
    string beats_name;
    string pixels_name;
    logic [215:0] beat_word;
    logic [146:0] config_word;

    if (!$value$plusargs("beats=%s", beats_name)) $fatal(1, "no +beats");
    if (!$value$plusargs("pixels=%s", pixels_name)) $fatal(1, "no +pixels");
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    input_file = $fopen(beats_name, "r");
    output_file = $fopen(pixels_name, "w");
    if (input_file == 0 || output_file == 0) $fatal(1, "cannot open the beat or pixel file");

    repeat (12) @(negedge clk);
    reset = 1'b0;
    pairs = 0;

    forever begin
      @(negedge clk);
      if (stage_enable && pixel_valid[0]) begin
        if (pixel_valid[1] !== 1'b1 || pixel_sof[1] !== pixel_sof[0] || pixel_eol[1] !== pixel_eol[0]) begin
          $fatal(1, "lane tags differ");
        end
        $fwrite(output_file, "%0d %0d %015h\n", pixel_sof[0], pixel_eol[0], {pixel[1], pixel[0]});
        pairs++;
      end
      if (($urandom % 100) < stall_percent) begin
        stage_enable = 1'b0;
        beat = beat ^ window_beat_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      end else begin
        stage_enable = 1'b1;
        count = $fscanf(input_file, "%h %h\n", beat_word, config_word);
        if (count != 2) begin
          break;
        end
        beat = window_beat_t'(beat_word);
        stream_config = stream_config_t'(config_word);
      end
    end

    $fclose(input_file);
    $fclose(output_file);
    $display("pairs %0d", pairs);
    $finish;
  end

endmodule
