`timescale 1ns / 1ps

module cup_xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.888;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CHAIN_BITS = 173;
  localparam int WIDTH_BEATS = 4;
  localparam int HEIGHT_ROWS = 8;
  localparam int FRAME_BEATS = WIDTH_BEATS * HEIGHT_ROWS;
  localparam int DRAIN_CYCLES = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic vin_valid = 1'b0;
  logic vin_ready;
  logic [19:0] vin_luma = '0;
  logic [9:0] vin_cb = '0;
  logic [9:0] vin_cr = '0;
  logic vin_sof = 1'b0;
  logic vin_eol = 1'b0;
  logic vout_valid;
  logic vout_ready = 1'b0;
  logic [59:0] vout_pixel;
  logic vout_sof;
  logic vout_eol;
  logic ring_clk = 1'b0;
  logic rst_ring_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_commit = 1'b0;
  logic ring_out;
  logic ring_pending;
  logic [8:0] scan_out;

  hyannis_cup dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .vin_valid    (vin_valid),
    .vin_ready    (vin_ready),
    .vin_luma     (vin_luma),
    .vin_cb       (vin_cb),
    .vin_cr       (vin_cr),
    .vin_sof      (vin_sof),
    .vin_eol      (vin_eol),
    .vout_valid   (vout_valid),
    .vout_ready   (vout_ready),
    .vout_pixel   (vout_pixel),
    .vout_sof     (vout_sof),
    .vout_eol     (vout_eol),
    .ring_clk     (ring_clk),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_commit  (ring_commit),
    .ring_out     (ring_out),
    .ring_pending (ring_pending),
    .scan_en      (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  initial forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  initial forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  int errors = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int beats_out = 0;
  int sof_out = 0;
  int eol_out = 0;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;

  task automatic complain(input string message);
    errors++;
    if (errors <= 20) $display("%0.3f ns: XCHECK FAIL %s", $realtime, message);
  endtask

  // both resets together at their minimum lengths, as at power-up
  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    rst_ring_n = 1'b1;
    ring_released = 1'b1;
  end

  // control outputs, sampled mid-cycle once each reset has ended
  always @(negedge clk) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown({vin_ready, vout_valid, vout_sof, vout_eol}))
        complain($sformatf("vin_ready %b vout_valid %b vout_sof %b vout_eol %b", vin_ready, vout_valid, vout_sof,
                           vout_eol));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      ring_samples++;
      if ($isunknown({ring_out, ring_pending}))
        complain($sformatf("ring_out %b ring_pending %b", ring_out, ring_pending));
    end
  end

  // sink, stalled one cycle in five at random
  always @(negedge clk) begin
    vout_ready <= core_released && ($urandom_range(4) != 0);
  end

  always @(posedge clk) begin
    if (vout_valid === 1'b1 && vout_ready === 1'b1) begin
      beats_out++;
      sof_out += int'(vout_sof === 1'b1);
      eol_out += int'(vout_eol === 1'b1);
    end
  end

  // an 8 x 8 frame, the smallest that the configuration allows
  function automatic logic [CHAIN_BITS-1:0] small_frame_chain();
    logic [CHAIN_BITS-1:0] chain = '0;
    chain[13:4] = 10'd1;
    chain[25:14] = 12'd3;
    chain[34:28] = 7'd16;
    chain[41:35] = 7'd32;
    chain[48:42] = 7'd48;
    chain[62:56] = 7'd24;
    chain[69:63] = 7'd44;
    chain[76:70] = 7'd64;
    chain[84:77] = 8'd8;
    chain[92:85] = 8'd6;
    chain[100:93] = 8'd4;
    chain[108:101] = 8'd2;
    chain[116:109] = 8'd20;
    chain[148:141] = 8'd236;
    return chain;
  endfunction

  task automatic configure();
    logic [CHAIN_BITS-1:0] chain = small_frame_chain();
    @(negedge ring_clk);
    for (int position = 0; position < CHAIN_BITS; position++) begin
      ring_in = chain[position];
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_commit = 1'b1;
    @(negedge ring_clk);
    ring_commit = 1'b0;
    if (ring_pending !== 1'b1) complain("ring_commit was not taken");
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic send_frame();
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      @(negedge clk);
      vin_valid = 1'b1;
      vin_luma = 20'($urandom);
      vin_cb = 10'($urandom);
      vin_cr = 10'($urandom);
      vin_sof = beat == 0;
      vin_eol = beat % WIDTH_BEATS == WIDTH_BEATS - 1;
      @(posedge clk);
      while (vin_ready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    vin_valid = 1'b0;
    vin_sof = 1'b0;
    vin_eol = 1'b0;
  endtask

  initial begin
    wait (core_released && ring_released);
    configure();
    send_frame();

    for (int cycle = 0; cycle < DRAIN_CYCLES && beats_out < FRAME_BEATS; cycle++) @(negedge clk);
    if (beats_out != FRAME_BEATS || sof_out != 1 || eol_out != HEIGHT_ROWS)
      complain($sformatf("%0d beats out with %0d starts of frame and %0d ends of line, expected %0d, 1 and %0d",
                         beats_out, sof_out, eol_out, FRAME_BEATS, HEIGHT_ROWS));
    for (int cycle = 0; cycle < 40 && ring_pending !== 1'b0; cycle++) @(negedge ring_clk);
    if (ring_pending !== 1'b0) complain("ring_pending stays high after the frame took the configuration");

    // read the chain back, so ring_out carries the status and the chain bits
    for (int position = 0; position < CHAIN_BITS; position++) begin
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    repeat (4) @(negedge ring_clk);

    $display("xcheck: %0d core and %0d ring samples after reset, %0d beats out", core_samples, ring_samples, beats_out);
    if (errors) begin
      $error("xcheck: %0d faults", errors);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #(100us);
    $error("xcheck: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
