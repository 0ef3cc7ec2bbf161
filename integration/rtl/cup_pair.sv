module cup_pair (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        rst_ring_n,
  input  logic        scan_en,

  input  logic        s0_vin_valid,
  output logic        s0_vin_ready,
  input  logic [19:0] s0_vin_luma,
  input  logic [9:0]  s0_vin_cb,
  input  logic [9:0]  s0_vin_cr,
  input  logic        s0_vin_sof,
  input  logic        s0_vin_eol,
  output logic        s0_vout_valid,
  input  logic        s0_vout_ready,
  output logic [59:0] s0_vout_pixel,
  output logic        s0_vout_sof,
  output logic        s0_vout_eol,

  input  logic        s1_vin_valid,
  output logic        s1_vin_ready,
  input  logic [19:0] s1_vin_luma,
  input  logic [9:0]  s1_vin_cb,
  input  logic [9:0]  s1_vin_cr,
  input  logic        s1_vin_sof,
  input  logic        s1_vin_eol,
  output logic        s1_vout_valid,
  input  logic        s1_vout_ready,
  output logic [59:0] s1_vout_pixel,
  output logic        s1_vout_sof,
  output logic        s1_vout_eol,

  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_commit,
  output logic        ring_out,
  output logic        ring_pending,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [18:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [18:0] scan_out
);

  localparam int BEAT_BITS = 42;
  localparam int OUTPUT_BITS = 62;

  // stripe 0, south
  logic                   stripe0_vin_valid;
  logic                   stripe0_vin_ready;
  logic [BEAT_BITS-1:0]   stripe0_vin_beat;
  logic                   stripe0_vout_valid;
  logic                   stripe0_vout_ready;
  logic [OUTPUT_BITS-1:0] stripe0_vout_beat;
  logic                   stripe0_ring_out;
  logic                   stripe0_ring_pending;

  cup_pair_slice #(
    .WIDTH (BEAT_BITS)
  ) u_input0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s0_vin_valid),
    .in_ready  (s0_vin_ready),
    .in_data   ({s0_vin_sof, s0_vin_eol, s0_vin_cr, s0_vin_cb, s0_vin_luma}),
    .out_valid (stripe0_vin_valid),
    .out_ready (stripe0_vin_ready),
    .out_data  (stripe0_vin_beat)
  );

  hyannis_cup u_stripe0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .vin_valid    (stripe0_vin_valid),
    .vin_ready    (stripe0_vin_ready),
    .vin_luma     (stripe0_vin_beat[19:0]),
    .vin_cb       (stripe0_vin_beat[29:20]),
    .vin_cr       (stripe0_vin_beat[39:30]),
    .vin_sof      (stripe0_vin_beat[41]),
    .vin_eol      (stripe0_vin_beat[40]),
    .vout_valid   (stripe0_vout_valid),
    .vout_ready   (stripe0_vout_ready),
    .vout_pixel   (stripe0_vout_beat[59:0]),
    .vout_sof     (stripe0_vout_beat[61]),
    .vout_eol     (stripe0_vout_beat[60]),
    .ring_clk     (ring_clk),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_commit  (ring_commit),
    .ring_out     (stripe0_ring_out),
    .ring_pending (stripe0_ring_pending),
    .scan_en      (scan_en),
    .scan_in      (scan_in[8:0]),
    .scan_out     (scan_out[8:0])
  );

  cup_pair_slice #(
    .WIDTH (OUTPUT_BITS)
  ) u_output0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stripe0_vout_valid),
    .in_ready  (stripe0_vout_ready),
    .in_data   (stripe0_vout_beat),
    .out_valid (s0_vout_valid),
    .out_ready (s0_vout_ready),
    .out_data  ({s0_vout_sof, s0_vout_eol, s0_vout_pixel})
  );

  // stripe 1, north
  logic                   stripe1_vin_valid;
  logic                   stripe1_vin_ready;
  logic [BEAT_BITS-1:0]   stripe1_vin_beat;
  logic                   stripe1_vout_valid;
  logic                   stripe1_vout_ready;
  logic [OUTPUT_BITS-1:0] stripe1_vout_beat;
  logic                   stripe1_ring_pending;

  cup_pair_slice #(
    .WIDTH (BEAT_BITS)
  ) u_input1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s1_vin_valid),
    .in_ready  (s1_vin_ready),
    .in_data   ({s1_vin_sof, s1_vin_eol, s1_vin_cr, s1_vin_cb, s1_vin_luma}),
    .out_valid (stripe1_vin_valid),
    .out_ready (stripe1_vin_ready),
    .out_data  (stripe1_vin_beat)
  );

  hyannis_cup u_stripe1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .vin_valid    (stripe1_vin_valid),
    .vin_ready    (stripe1_vin_ready),
    .vin_luma     (stripe1_vin_beat[19:0]),
    .vin_cb       (stripe1_vin_beat[29:20]),
    .vin_cr       (stripe1_vin_beat[39:30]),
    .vin_sof      (stripe1_vin_beat[41]),
    .vin_eol      (stripe1_vin_beat[40]),
    .vout_valid   (stripe1_vout_valid),
    .vout_ready   (stripe1_vout_ready),
    .vout_pixel   (stripe1_vout_beat[59:0]),
    .vout_sof     (stripe1_vout_beat[61]),
    .vout_eol     (stripe1_vout_beat[60]),
    .ring_clk     (ring_clk),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (stripe0_ring_out),
    .ring_shift   (ring_shift),
    .ring_commit  (ring_commit),
    .ring_out     (ring_out),
    .ring_pending (stripe1_ring_pending),
    .scan_en      (scan_en),
    .scan_in      (scan_in[17:9]),
    .scan_out     (scan_out[17:9])
  );

  cup_pair_slice #(
    .WIDTH (OUTPUT_BITS)
  ) u_output1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stripe1_vout_valid),
    .in_ready  (stripe1_vout_ready),
    .in_data   (stripe1_vout_beat),
    .out_valid (s1_vout_valid),
    .out_ready (s1_vout_ready),
    .out_data  ({s1_vout_sof, s1_vout_eol, s1_vout_pixel})
  );

  // the ring passes through both copies with the block's own timing, and ring_pending is left
  // unregistered because a pending flag that rose a cycle after the commit would let a host
  // commit again into a ring that ignores it
  assign ring_pending = stripe0_ring_pending | stripe1_ring_pending;

  // chain 18 holds the slice flops on clk, stitched in the layout flow like the block's chains
  assign scan_out[18] = 1'b0;

endmodule
