module cup_window
  import cup_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     stage_enable,
  input  logic                     scan_en,
  input  window_beat_t             beat,
  output logic [4:0][3:0][9:0]     window_luma,
  output logic                     window_first,
  output logic                     window_last,
  output logic                     window_marker,
  output logic [3:0][2:0][9:0]     file_column,
  output logic [3:0]               edge_left,
  output logic [3:0]               edge_right,
  output logic                     edge_odd,
  output logic [1:0][9:0]          pair_luma,
  output logic                     pair_odd,
  output logic                     pair_valid,
  output logic                     pair_sof,
  output logic                     pair_eol
);

  // pair tags leave at n + 2 (tensor), n + 8 (tap file) and n + 9 (lanes)
  localparam int EDGE_STAGES = 8;
  localparam int TAG_STAGES = 9;
  localparam int LUMA_STAGES = 7;

  logic gated_clock;

  cup_clock_gate u_clock_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // beat rows from the top of the window (Y - 2) down
  logic [4:0][1:0][9:0] luma_rows;
  logic [4:0][1:0][9:0] luma_clamped;

  assign luma_rows[0] = beat.luma_old[3];
  assign luma_rows[1] = beat.luma_old[2];
  assign luma_rows[2] = beat.luma_old[1];
  assign luma_rows[3] = beat.luma_old[0];
  assign luma_rows[4] = beat.luma_new;

  // luma row replication
  always_comb begin
    for (int row = 0; row < 5; row++) begin
      int source;
      source = row;
      if (source < int'(beat.tags.luma_top)) begin
        source = int'(beat.tags.luma_top);
      end
      if (source > 4 - int'(beat.tags.luma_bottom)) begin
        source = 4 - int'(beat.tags.luma_bottom);
      end
      luma_clamped[row] = luma_rows[source];
    end
  end

  // chroma rows of the file, oldest first
  logic [3:0][1:0][9:0] chroma_rows;
  logic [3:0][1:0][9:0] chroma_clamped;

  assign chroma_rows[0] = beat.chroma_old[2];
  assign chroma_rows[1] = beat.chroma_old[1];
  assign chroma_rows[2] = beat.chroma_old[0];
  assign chroma_rows[3] = beat.tags.row_odd ? beat.chroma_old[0] : beat.chroma_new;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      int source;
      source = row;
      if (source < int'(beat.tags.chroma_top)) begin
        source = int'(beat.tags.chroma_top);
      end
      if (source > 3 - int'(beat.tags.chroma_bottom)) begin
        source = 3 - int'(beat.tags.chroma_bottom);
      end
      chroma_clamped[row] = chroma_rows[source];
    end
  end

  // window columns, newest beat on the right
  logic [4:0][1:0][9:0] luma_now;
  logic [4:0][1:0][9:0] luma_last;

  always_ff @(posedge gated_clock) begin
    luma_now <= luma_clamped;
    luma_last <= luma_now;
  end

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      window_luma[row][0] = luma_last[row][0];
      window_luma[row][1] = luma_last[row][1];
      window_luma[row][2] = luma_now[row][0];
      window_luma[row][3] = luma_now[row][1];
    end
  end

  // horizontal low-pass at the chroma column, left column from the last beat
  // the sums use the raw rows and the row replication picks among them one stage later, which keeps the
  // row tags off the adders. the last beat's stored columns equal its raw rows at every row that can be picked.
  logic [4:0][11:0] horizontal;
  logic [3:0][1:0][9:0] file_chroma;
  logic file_odd;
  logic [1:0] file_top;
  logic [1:0] file_bottom;

  always_ff @(posedge gated_clock) begin
    for (int row = 0; row < 5; row++) begin
      logic [9:0] left_sample;
      left_sample = beat.tags.line_first ? luma_rows[row][0] : luma_now[row][1];
      horizontal[row] <= 12'(left_sample) + {1'b0, luma_rows[row][0], 1'b0} + 12'(luma_rows[row][1]);
    end
    file_chroma <= chroma_clamped;
    file_odd <= beat.tags.row_odd;
    file_top <= beat.tags.luma_top;
    file_bottom <= beat.tags.luma_bottom;
  end

  // low-pass luma of the file rows
  logic [4:0][11:0] horizontal_clamped;
  logic [3:0][9:0] file_luma;

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      int source;
      source = row;
      if (source < int'(file_top)) begin
        source = int'(file_top);
      end
      if (source > 4 - int'(file_bottom)) begin
        source = 4 - int'(file_bottom);
      end
      horizontal_clamped[row] = horizontal[source];
    end
  end

  always_comb begin
    logic [12:0] upper_pair;
    logic [12:0] lower_pair;
    upper_pair = file_odd ? 13'(horizontal_clamped[1]) + 13'(horizontal_clamped[2]) : 13'(horizontal_clamped[0]) + 13'(horizontal_clamped[1]);
    lower_pair = file_odd ? 13'(horizontal_clamped[3]) + 13'(horizontal_clamped[4]) : 13'(horizontal_clamped[2]) + 13'(horizontal_clamped[3]);
    file_luma[0] = 10'((horizontal_clamped[0] + 12'd2) >> 2);
    file_luma[1] = 10'((upper_pair + 13'd4) >> 3);
    file_luma[2] = 10'((lower_pair + 13'd4) >> 3);
    file_luma[3] = file_odd ? file_luma[2] : 10'((horizontal_clamped[4] + 12'd2) >> 2);
  end

  always_ff @(posedge gated_clock) begin
    for (int row = 0; row < 4; row++) begin
      file_column[row][0] <= file_chroma[row][0];
      file_column[row][1] <= file_chroma[row][1];
      file_column[row][2] <= file_luma[row];
    end
  end

  // pair tags and markers
  logic [2:1] first_delay;
  logic [TAG_STAGES:1] last_delay;
  logic [TAG_STAGES:1] odd_delay;
  logic [EDGE_STAGES:1][3:0] left_delay;
  logic [EDGE_STAGES:1][3:0] right_delay;
  logic [TAG_STAGES:1] valid_delay;
  logic [TAG_STAGES:1] sof_delay;

  always_ff @(posedge gated_clock) begin
    first_delay <= {first_delay[1], beat.tags.line_first};
    last_delay <= {last_delay[TAG_STAGES-1:1], beat.tags.line_last};
    odd_delay <= {odd_delay[TAG_STAGES-1:1], beat.tags.row_odd};
    left_delay <= {left_delay[EDGE_STAGES-1:1], beat.tags.left_distance};
    right_delay <= {right_delay[EDGE_STAGES-1:1], beat.tags.right_distance};
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      valid_delay <= '0;
      sof_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[TAG_STAGES-1:1], beat.tags.output_en};
      sof_delay <= {sof_delay[TAG_STAGES-1:1], beat.tags.out_frame_start};
    end
  end

  assign window_first = first_delay[2];
  assign window_last = last_delay[2];
  assign window_marker = sof_delay[2];

  assign edge_left = left_delay[EDGE_STAGES];
  assign edge_right = right_delay[EDGE_STAGES];
  assign edge_odd = odd_delay[EDGE_STAGES];

  assign pair_odd = odd_delay[TAG_STAGES];
  assign pair_eol = last_delay[TAG_STAGES];
  assign pair_valid = valid_delay[TAG_STAGES];
  assign pair_sof = sof_delay[TAG_STAGES];

  // pixel luma of the pair, centre row
  logic [LUMA_STAGES:1][1:0][9:0] luma_delay;

  always_ff @(posedge gated_clock) begin
    luma_delay[1] <= luma_last[2];
    for (int stage = 2; stage <= LUMA_STAGES; stage++) begin
      luma_delay[stage] <= luma_delay[stage - 1];
    end
  end

  assign pair_luma = luma_delay[LUMA_STAGES];

endmodule
