package cup_pkg;

  parameter int NUM_DIRECTIONS = 12;

  // file columns around the pair, left to right
  localparam int FILE_LEFT = -((NUM_DIRECTIONS - 1) / 2);
  localparam int FILE_RIGHT = FILE_LEFT + NUM_DIRECTIONS - 1;
  localparam int DIRECTION_BITS = $clog2(NUM_DIRECTIONS);

  localparam int CHAIN_BITS = 173;
  localparam int STATUS_BITS = 4;
  localparam int CONFIG_BITS = CHAIN_BITS - STATUS_BITS;

  // chain bits 172 to 4, first member highest
  typedef struct packed {
    logic [3:0][7:0] gain_cr;
    logic [3:0][7:0] gain_cb;
    logic [3:0][7:0] coring;
    logic [3:0][6:0] blend_weight;
    logic [2:0][6:0] coh_threshold;
    logic [1:0]      mode;
    logic [11:0]     height_pairs;
    logic [9:0]      width_words;
  } config_t;

  // fields loaded by the units behind the window
  typedef struct packed {
    logic [3:0][7:0] gain_cr;
    logic [3:0][7:0] gain_cb;
    logic [3:0][7:0] coring;
    logic [3:0][6:0] blend_weight;
    logic [2:0][6:0] coh_threshold;
    logic [1:0]      mode;
  } stream_config_t;

  localparam config_t CONFIG_DEFAULT = '{
    gain_cr: '{8'd0, 8'd0, 8'd0, 8'd0},
    gain_cb: '{8'd0, 8'd0, 8'd0, 8'd0},
    coring: '{8'd2, 8'd4, 8'd6, 8'd8},
    blend_weight: '{7'd64, 7'd44, 7'd24, 7'd0},
    coh_threshold: '{7'd48, 7'd32, 7'd16},
    mode: 2'd0,
    height_pairs: 12'd2159,
    width_words: 10'd1023
  };

  // status bits
  localparam int STATUS_SHORT_LINE = 0;
  localparam int STATUS_LONG_LINE = 1;
  localparam int STATUS_EARLY_SOF = 2;
  localparam int STATUS_MISSING_SOF = 3;

  typedef struct packed {
    logic        frame_start;
    logic        row_repeat;
    logic        chroma_row;
    logic        output_en;
    logic        out_frame_start;
    logic        row_odd;
    logic [1:0]  luma_top;
    logic [1:0]  luma_bottom;
    logic [1:0]  chroma_top;
    logic [1:0]  chroma_bottom;
    logic        line_first;
    logic        line_last;
    logic        word_last;
    logic [10:0] beat;
    logic [3:0]  left_distance;
    logic [3:0]  right_distance;
  } beat_tags_t;

  // issued by the input unit in every advance cycle
  typedef struct packed {
    beat_tags_t      tags;
    logic [1:0][9:0] chroma;
    logic [1:0][9:0] luma;
  } input_beat_t;

  // line buffer to window, one beat
  typedef struct packed {
    beat_tags_t           tags;
    logic [2:0][1:0][9:0] chroma_old;
    logic [1:0][9:0]      chroma_new;
    logic [3:0][1:0][9:0] luma_old;
    logic [1:0][9:0]      luma_new;
  } window_beat_t;

  // lanes to output, one beat
  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        eol;
    logic [59:0] pixel;
  } output_beat_t;

  function automatic stream_config_t stream_fields(config_t value);
    stream_config_t fields;
    fields.gain_cr = value.gain_cr;
    fields.gain_cb = value.gain_cb;
    fields.coring = value.coring;
    fields.blend_weight = value.blend_weight;
    fields.coh_threshold = value.coh_threshold;
    fields.mode = value.mode;
    return fields;
  endfunction

endpackage
