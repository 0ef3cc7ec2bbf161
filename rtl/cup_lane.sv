module cup_lane
  import cup_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     stage_enable,
  input  logic                     scan_en,
  input  logic [1:0]               mode,
  input  logic [3:0][6:0]          blend_weight,
  input  logic [3:0][7:0]          coring,
  input  logic [3:0][7:0]          gain_cb,
  input  logic [3:0][7:0]          gain_cr,
  input  logic [3:0][2:0][9:0]     tap,
  input  logic [3:0][2:0][10:0]    iso,
  input  logic [1:0]               level,
  input  logic [9:0]               luma,
  input  logic                     pair_odd,
  input  logic                     pair_valid,
  input  logic                     pair_sof,
  input  logic                     pair_eol,
  output logic [29:0]              pixel,
  output logic                     pixel_valid,
  output logic                     pixel_sof,
  output logic                     pixel_eol
);

  localparam int STAGES = 8;

  logic gated_clock;

  cup_clock_gate u_clock_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // input registers, the end of the tap read path
  logic [3:0][2:0][9:0] tap_sample;
  logic [3:0][2:0][10:0] iso_sample;

  always_ff @(posedge gated_clock) begin
    tap_sample <= tap;
    iso_sample <= iso;
  end

  // pair tags and level, stage 0 is the input register
  logic [STAGES:0] valid_delay;
  logic [STAGES:0] sof_delay;
  logic [STAGES:0] eol_delay;
  logic [5:0][1:0] level_delay;
  logic [STAGES:0][9:0] luma_delay;
  logic odd_sample;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      valid_delay <= '0;
      sof_delay <= '0;
      eol_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[STAGES-1:0], pair_valid};
      sof_delay <= {sof_delay[STAGES-1:0], pair_sof};
      eol_delay <= {eol_delay[STAGES-1:0], pair_eol};
    end
  end

  always_ff @(posedge gated_clock) begin
    level_delay <= {level_delay[4:0], level};
    luma_delay <= {luma_delay[STAGES-1:0], luma};
    odd_sample <= pair_odd;
  end

  // blend weight, settings loaded as the marker pair enters the input register
  logic [3:0][6:0] blend_setting;
  logic [1:0] blend_mode;
  logic [6:0] blend;

  always_ff @(posedge gated_clock) begin
    if (pair_sof) begin
      blend_setting <= blend_weight;
      blend_mode <= mode;
    end
  end

  always_ff @(posedge gated_clock) begin
    logic [6:0] weight;
    weight = blend_setting[level_delay[0]];
    if (blend_mode == 2'd1) begin
      weight = 7'd0;
    end else if (blend_mode == 2'd2 || weight > 7'd64) begin
      weight = 7'd64;
    end
    blend <= weight;
  end

  // vertical taps with weights -2, 15, 55, -4, the rows taken bottom up on odd rows
  logic signed [2:0][16:0] steered_upper;
  logic signed [2:0][16:0] steered_lower;
  logic signed [2:0][17:0] iso_upper;
  logic signed [2:0][17:0] iso_lower;

  always_ff @(posedge gated_clock) begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [3:0][9:0] steered_rows;
      logic [3:0][10:0] iso_rows;
      for (int row = 0; row < 4; row++) begin
        steered_rows[row] = tap_sample[odd_sample ? 3 - row : row][channel];
        iso_rows[row] = iso_sample[odd_sample ? 3 - row : row][channel];
      end
      steered_upper[channel] <= 17'({steered_rows[1], 4'd0}) - 17'(steered_rows[1]) - 17'({steered_rows[0], 1'b0});
      steered_lower[channel] <= 17'({steered_rows[2], 6'd0}) - 17'({steered_rows[2], 3'd0}) - 17'(steered_rows[2]) - 17'({steered_rows[3], 2'd0});
      iso_upper[channel] <= 18'({iso_rows[1], 4'd0}) - 18'(iso_rows[1]) - 18'({iso_rows[0], 1'b0});
      iso_lower[channel] <= 18'({iso_rows[2], 6'd0}) - 18'({iso_rows[2], 3'd0}) - 18'(iso_rows[2]) - 18'({iso_rows[3], 2'd0});
    end
  end

  // one multiplier a channel, because mix = 64 iso + b (2 steered - iso)
  logic signed [19:0] contrast [3];
  logic signed [18:0] isotropic [3][2:3];
  logic [6:0] blend_sample;

  always_ff @(posedge gated_clock) begin
    for (int channel = 0; channel < 3; channel++) begin
      logic signed [19:0] steered;
      logic signed [19:0] flat;
      steered = 20'($signed(steered_upper[channel])) + 20'($signed(steered_lower[channel]));
      flat = 20'($signed(iso_upper[channel])) + 20'($signed(iso_lower[channel]));
      contrast[channel] <= (steered <<< 1) - flat;
      isotropic[channel][2] <= 19'(flat);
    end
    blend_sample <= blend;
  end

  logic signed [25:0] blended [3];

  always_ff @(posedge gated_clock) begin
    for (int channel = 0; channel < 3; channel++) begin
      blended[channel] <= 26'(contrast[channel] * $signed({1'b0, blend_sample}));
      isotropic[channel][3] <= isotropic[channel][2];
    end
  end

  // the rounding of the outputs needs only mix >>> 7, so the chroma keeps 19 bits
  logic signed [18:0] mix_high [2][4:7];
  logic signed [12:0] lowpass;

  always_ff @(posedge gated_clock) begin
    logic signed [26:0] mix_luma;
    for (int channel = 0; channel < 2; channel++) begin
      logic signed [25:0] mix;
      mix = (26'(isotropic[channel][3]) <<< 6) + blended[channel];
      mix_high[channel][4] <= 19'(mix >>> 7);
    end
    mix_luma = (27'(isotropic[2][3]) <<< 6) + 27'(blended[2]) + 27'sd4096;
    lowpass <= 13'(mix_luma >>> 13);
    for (int channel = 0; channel < 2; channel++) begin
      for (int stage = 5; stage <= 7; stage++) begin
        mix_high[channel][stage] <= mix_high[channel][stage - 1];
      end
    end
  end

  // detail and coring, settings loaded as the marker pair enters stage 4
  logic [3:0][7:0] coring_setting;
  logic signed [12:0] detail;
  logic [7:0] coring_threshold;

  always_ff @(posedge gated_clock) begin
    if (sof_delay[3]) begin
      coring_setting <= coring;
    end
  end

  always_ff @(posedge gated_clock) begin
    detail <= $signed({3'b000, luma_delay[4]}) - lowpass;
    coring_threshold <= coring_setting[level_delay[4]];
  end

  // gains, settings loaded as the marker pair enters stage 5
  logic [3:0][7:0] gain_cb_setting;
  logic [3:0][7:0] gain_cr_setting;
  logic [1:0] gain_mode;
  logic signed [12:0] cored;
  logic signed [1:0][7:0] gain;

  always_ff @(posedge gated_clock) begin
    if (sof_delay[4]) begin
      gain_cb_setting <= gain_cb;
      gain_cr_setting <= gain_cr;
      gain_mode <= mode;
    end
  end

  always_ff @(posedge gated_clock) begin
    logic signed [13:0] above;
    logic signed [13:0] below;
    above = 14'(detail) - 14'($signed({1'b0, coring_threshold}));
    below = 14'(detail) + 14'($signed({1'b0, coring_threshold}));
    if (above > 0) begin
      cored <= 13'(above);
    end else if (below < 0) begin
      cored <= 13'(below);
    end else begin
      cored <= '0;
    end
    if (gain_mode == 2'd3) begin
      gain <= '0;
    end else begin
      gain[0] <= gain_cb_setting[level_delay[5]];
      gain[1] <= gain_cr_setting[level_delay[5]];
    end
  end

  logic signed [20:0] gained [2];

  always_ff @(posedge gated_clock) begin
    for (int channel = 0; channel < 2; channel++) begin
      gained[channel] <= 21'($signed(gain[channel]) * cored);
    end
  end

  // round half up and clip
  logic [1:0][9:0] chroma;

  always_ff @(posedge gated_clock) begin
    for (int channel = 0; channel < 2; channel++) begin
      logic signed [21:0] total;
      logic signed [15:0] rounded;
      total = 22'(mix_high[channel][7]) + 22'(gained[channel]) + 22'sd32;
      rounded = 16'(total >>> 6);
      if (rounded < 0) begin
        chroma[channel] <= 10'd0;
      end else if (rounded > 16'sd1023) begin
        chroma[channel] <= 10'd1023;
      end else begin
        chroma[channel] <= rounded[9:0];
      end
    end
  end

  assign pixel = {chroma[1], chroma[0], luma_delay[STAGES]};
  assign pixel_valid = valid_delay[STAGES];
  assign pixel_sof = sof_delay[STAGES];
  assign pixel_eol = eol_delay[STAGES];

endmodule
