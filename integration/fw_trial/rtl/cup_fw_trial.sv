module cup_fw_trial (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        rst_ring_n,
  input  logic        scan_en,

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

  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_commit,
  output logic        ring_out,
  output logic        ring_pending,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]  scan_out
);

  localparam int BEAT_BITS = 42;
  localparam int OUTPUT_BITS = 62;

  logic                   block_vin_valid;
  logic                   block_vin_ready;
  logic [BEAT_BITS-1:0]   block_vin_beat;
  logic                   block_vout_valid;
  logic                   block_vout_ready;
  logic [OUTPUT_BITS-1:0] block_vout_beat;

  // input stage, west
  cup_pair_slice #(
    .WIDTH (BEAT_BITS)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (vin_valid),
    .in_ready  (vin_ready),
    .in_data   ({vin_sof, vin_eol, vin_cr, vin_cb, vin_luma}),
    .out_valid (block_vin_valid),
    .out_ready (block_vin_ready),
    .out_data  (block_vin_beat)
  );

  hyannis_cup_fw u_cup (
    .clk          (clk),
    .rst_n        (rst_n),
    .vin_valid    (block_vin_valid),
    .vin_ready    (block_vin_ready),
    .vin_luma     (block_vin_beat[19:0]),
    .vin_cb       (block_vin_beat[29:20]),
    .vin_cr       (block_vin_beat[39:30]),
    .vin_sof      (block_vin_beat[41]),
    .vin_eol      (block_vin_beat[40]),
    .vout_valid   (block_vout_valid),
    .vout_ready   (block_vout_ready),
    .vout_pixel   (block_vout_beat[59:0]),
    .vout_sof     (block_vout_beat[61]),
    .vout_eol     (block_vout_beat[60]),
    .ring_clk     (ring_clk),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_commit  (ring_commit),
    .ring_out     (ring_out),
    .ring_pending (ring_pending),
    .scan_en      (scan_en),
    .scan_in      (scan_in[8:0]),
    .scan_out     (scan_out[8:0])
  );

  // output stage, east
  cup_pair_slice #(
    .WIDTH (OUTPUT_BITS)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (block_vout_valid),
    .in_ready  (block_vout_ready),
    .in_data   (block_vout_beat),
    .out_valid (vout_valid),
    .out_ready (vout_ready),
    .out_data  ({vout_sof, vout_eol, vout_pixel})
  );

  // chain 9 holds the slice flops on clk, stitched in the layout flow like the block's chains
  assign scan_out[9] = 1'b0;

endmodule
