module hyannis_cup
  import cup_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vin_valid,
  output logic        vin_ready,
  input  logic [19:0] vin_luma,
  input  logic [9:0]  vin_cb,
  input  logic [9:0]  vin_cr,
  input  logic        vin_sof,
  input  logic        vin_eol,

  output logic        vout_valid,
  input  logic        vout_ready,
  output logic [59:0] vout_pixel,
  output logic        vout_sof,
  output logic        vout_eol,

  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_commit,
  output logic        ring_out,
  output logic        ring_pending,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  // advance cycles that the flush beats must cover, from the input register to the lane outputs
  localparam int LINEBUF_LATENCY = 2;
  localparam int DATAPATH_LATENCY = 18;
  localparam int FLUSH_BEATS = LINEBUF_LATENCY + DATAPATH_LATENCY;

  // resets
  logic reset;
  logic port_reset;
  logic ring_reset;
  logic ring_port_reset;

  cup_reset u_reset_core (
    .clk        (clk),
    .reset_n    (rst_n),
    .reset      (reset),
    .port_reset (port_reset)
  );

  cup_reset u_reset_ring (
    .clk        (ring_clk),
    .reset_n    (rst_ring_n),
    .reset      (ring_reset),
    .port_reset (ring_port_reset)
  );

  // configuration
  logic                   request;
  logic                   acknowledge;
  config_t                holding;
  logic [9:0]             frame_width_words;
  logic [11:0]            frame_height_pairs;
  logic                   same_width;
  logic [9:0]             width_words;
  logic                   frame_start;
  logic [STATUS_BITS-1:0] status_event;
  logic [STATUS_BITS-1:0] status;
  logic                   stream_load;
  stream_config_t         stream_config;

  cup_ring u_ring (
    .ring_clk       (ring_clk),
    .reset_n        (rst_ring_n),
    .reset          (ring_reset),
    .port_reset     (ring_port_reset),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_commit    (ring_commit),
    .ring_out       (ring_out),
    .ring_pending   (ring_pending),
    .masked_request (request),
    .holding        (holding),
    .acknowledge    (acknowledge),
    .status         (status)
  );

  cup_config u_config (
    .clk                (clk),
    .reset              (reset),
    .request            (request),
    .holding            (holding),
    .acknowledge        (acknowledge),
    .frame_start        (frame_start),
    .width_words        (width_words),
    .frame_width_words  (frame_width_words),
    .frame_height_pairs (frame_height_pairs),
    .same_width         (same_width),
    .status_event       (status_event),
    .status             (status),
    .stream_load        (stream_load),
    .stream_config      (stream_config)
  );

  // input and line buffer
  logic         advance;
  logic         stage_enable;
  logic         output_room;
  input_beat_t  input_beat;
  window_beat_t window_beat;

  assign stage_enable = advance | reset;
  assign stream_load = advance & input_beat.tags.out_frame_start;

  cup_input #(
    .FLUSH_BEATS (FLUSH_BEATS)
  ) u_input (
    .clk                (clk),
    .reset              (reset),
    .port_reset         (port_reset),
    .vin_valid          (vin_valid),
    .vin_ready          (vin_ready),
    .vin_luma           (vin_luma),
    .vin_cb             (vin_cb),
    .vin_cr             (vin_cr),
    .vin_sof            (vin_sof),
    .vin_eol            (vin_eol),
    .frame_width_words  (frame_width_words),
    .frame_height_pairs (frame_height_pairs),
    .same_width         (same_width),
    .width_words        (width_words),
    .frame_start        (frame_start),
    .status_event       (status_event),
    .output_room        (output_room),
    .advance            (advance),
    .beat               (input_beat)
  );

  cup_linebuf u_linebuf (
    .clk          (clk),
    .reset        (reset),
    .stage_enable (stage_enable),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_beat      (input_beat),
    .out_beat     (window_beat)
  );

  // datapath
  logic [4:0][3:0][9:0]              window_luma;
  logic                              window_first;
  logic                              window_last;
  logic                              window_marker;
  logic [3:0][2:0][9:0]              file_column;
  logic [3:0]                        edge_left;
  logic [3:0]                        edge_right;
  logic                              edge_odd;
  logic [1:0][9:0]                   pair_luma;
  logic                              pair_odd;
  logic                              pair_valid;
  logic                              pair_sof;
  logic                              pair_eol;
  logic signed [1:0][11:0]           tensor_u;
  logic signed [1:0][12:0]           tensor_v;
  logic [1:0][11:0]                  tensor_s;
  logic                              tensor_marker;
  logic [1:0][DIRECTION_BITS-1:0]    direction;
  logic [1:0][1:0]                   level;
  logic [1:0][3:0][2:0][9:0]         tap;
  logic [1:0][3:0][2:0][10:0]        iso;
  logic [1:0][29:0]                  pixel;
  logic                              pixel_valid;
  logic                              pixel_sof;
  logic                              pixel_eol;

  cup_window u_window (
    .clk           (clk),
    .reset         (reset),
    .stage_enable  (stage_enable),
    .scan_en       (scan_en),
    .beat          (window_beat),
    .window_luma   (window_luma),
    .window_first  (window_first),
    .window_last   (window_last),
    .window_marker (window_marker),
    .file_column   (file_column),
    .edge_left     (edge_left),
    .edge_right    (edge_right),
    .edge_odd      (edge_odd),
    .pair_luma     (pair_luma),
    .pair_odd      (pair_odd),
    .pair_valid    (pair_valid),
    .pair_sof      (pair_sof),
    .pair_eol      (pair_eol)
  );

  cup_tensor u_tensor (
    .clk           (clk),
    .reset         (reset),
    .stage_enable  (stage_enable),
    .scan_en       (scan_en),
    .window_luma   (window_luma),
    .window_first  (window_first),
    .window_last   (window_last),
    .window_marker (window_marker),
    .tensor_u      (tensor_u),
    .tensor_v      (tensor_v),
    .tensor_s      (tensor_s),
    .tensor_marker (tensor_marker)
  );

  cup_classifier u_classifier (
    .clk           (clk),
    .reset_n       (rst_n),
    .stage_enable  (stage_enable),
    .scan_en       (scan_en),
    .coh_threshold (stream_config.coh_threshold),
    .tensor_u      (tensor_u),
    .tensor_v      (tensor_v),
    .tensor_s      (tensor_s),
    .tensor_marker (tensor_marker),
    .direction     (direction),
    .level         (level)
  );

  cup_tapfile u_tapfile (
    .clk          (clk),
    .reset_n      (rst_n),
    .stage_enable (stage_enable),
    .scan_en      (scan_en),
    .file_column  (file_column),
    .direction    (direction),
    .edge_left    (edge_left),
    .edge_right   (edge_right),
    .edge_odd     (edge_odd),
    .tap          (tap),
    .iso          (iso)
  );

  cup_lane u_lane0 (
    .clk          (clk),
    .reset        (reset),
    .stage_enable (stage_enable),
    .scan_en      (scan_en),
    .mode         (stream_config.mode),
    .blend_weight (stream_config.blend_weight),
    .coring       (stream_config.coring),
    .gain_cb      (stream_config.gain_cb),
    .gain_cr      (stream_config.gain_cr),
    .tap          (tap[0]),
    .iso          (iso[0]),
    .level        (level[0]),
    .luma         (pair_luma[0]),
    .pair_odd     (pair_odd),
    .pair_valid   (pair_valid),
    .pair_sof     (pair_sof),
    .pair_eol     (pair_eol),
    .pixel        (pixel[0]),
    .pixel_valid  (pixel_valid),
    .pixel_sof    (pixel_sof),
    .pixel_eol    (pixel_eol)
  );

  cup_lane u_lane1 (
    .clk          (clk),
    .reset        (reset),
    .stage_enable (stage_enable),
    .scan_en      (scan_en),
    .mode         (stream_config.mode),
    .blend_weight (stream_config.blend_weight),
    .coring       (stream_config.coring),
    .gain_cb      (stream_config.gain_cb),
    .gain_cr      (stream_config.gain_cr),
    .tap          (tap[1]),
    .iso          (iso[1]),
    .level        (level[1]),
    .luma         (pair_luma[1]),
    .pair_odd     (pair_odd),
    .pair_valid   (pair_valid),
    .pair_sof     (pair_sof),
    .pair_eol     (pair_eol),
    .pixel        (pixel[1]),
    // verilator lint_off PINCONNECTEMPTY
    .pixel_valid  (),
    .pixel_sof    (),
    .pixel_eol    ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // output
  output_beat_t output_beat;

  // both lanes carry the same pair tags, so lane 1's are left open
  assign output_beat.valid = pixel_valid;
  assign output_beat.sof = pixel_sof;
  assign output_beat.eol = pixel_eol;
  assign output_beat.pixel = {pixel[1], pixel[0]};

  cup_output u_output (
    .clk        (clk),
    .port_reset (port_reset),
    .advance    (advance),
    .beat       (output_beat),
    .room       (output_room),
    .vout_valid (vout_valid),
    .vout_ready (vout_ready),
    .vout_pixel (vout_pixel),
    .vout_sof   (vout_sof),
    .vout_eol   (vout_eol)
  );

  // the scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
