module ring_tb
  import cup_pkg::*;
;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_commit = 1'b0;
  logic ring_out;
  logic ring_pending;
  logic frame_start = 1'b0;
  logic [STATUS_BITS-1:0] status_event = '0;

  logic reset;
  logic port_reset;
  logic ring_reset;
  logic ring_port_reset;
  logic request;
  logic acknowledge;
  config_t holding;
  logic [9:0] frame_width_words;
  logic [11:0] frame_height_pairs;
  logic same_width;
  logic [STATUS_BITS-1:0] status;
  stream_config_t stream_config;

  int failures = 0;
  int checks = 0;

  always #0.444ns clk = ~clk;
  always #5ns ring_clk = ~ring_clk;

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

  cup_ring u_ring (
    .ring_clk     (ring_clk),
    .reset_n      (rst_ring_n),
    .reset        (ring_reset),
    .port_reset   (ring_port_reset),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_commit  (ring_commit),
    .ring_out     (ring_out),
    .ring_pending (ring_pending),
    .masked_request (request),
    .holding      (holding),
    .acknowledge  (acknowledge),
    .status       (status)
  );

  cup_config u_config (
    .clk           (clk),
    .reset         (reset),
    .request       (request),
    .holding       (holding),
    .acknowledge   (acknowledge),
    .frame_start   (frame_start),
    .width_words   (10'd1023),
    .frame_width_words  (frame_width_words),
    .frame_height_pairs (frame_height_pairs),
    .same_width    (same_width),
    .status_event  (status_event),
    .status        (status),
    .stream_load   (1'b0),
    .stream_config (stream_config)
  );

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // host side, driven away from the ring clock edge
  task automatic shift_chain(input logic [CHAIN_BITS-1:0] value, output logic [CHAIN_BITS-1:0] seen);
    for (int i = 0; i < CHAIN_BITS; i++) begin
      @(negedge ring_clk);
      seen[i] = ring_out;
      ring_in = value[i];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  task automatic commit_chain();
    @(negedge ring_clk);
    ring_commit = 1'b1;
    @(negedge ring_clk);
    ring_commit = 1'b0;
  endtask

  task automatic pulse_frame_start();
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  task automatic wait_pending_low();
    int cycles = 0;
    while (ring_pending) begin
      @(negedge ring_clk);
      cycles++;
      if (cycles > 50) begin
        check(1'b0, "ring_pending never fell");
        break;
      end
    end
  endtask

  function automatic logic [CHAIN_BITS-1:0] chain_of(config_t value);
    return {value, STATUS_BITS'(0)};
  endfunction

  config_t first;
  config_t second;
  logic [CHAIN_BITS-1:0] seen;

  initial begin
    first = CONFIG_DEFAULT;
    first.width_words = 10'd511;
    first.mode = 2'd2;
    first.gain_cb = '{8'h11, 8'h22, 8'h33, 8'h44};
    second = first;
    second.height_pairs = 12'd99;
    second.coring = '{8'd1, 8'd2, 8'd3, 8'd4};

    repeat (8) @(negedge ring_clk);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // defaults after reset, status first
    shift_chain(chain_of(first), seen);
    check(seen == chain_of(CONFIG_DEFAULT), "chain holds its defaults after a ring reset");
    check(!ring_pending, "nothing pending after reset");
    check(u_config.core_config == CONFIG_DEFAULT, "core register holds its defaults");

    // full transfer
    commit_chain();
    check(ring_pending, "ring_pending rises with the commit");
    check(holding == first, "commit copies the chain");
    repeat (3) @(negedge ring_clk);
    check(frame_width_words == first.width_words && frame_height_pairs == first.height_pairs, "frame geometry offered from the holding register");
    check(u_config.core_config == CONFIG_DEFAULT, "nothing applied before a start of frame");
    pulse_frame_start();
    check(u_config.core_config == first, "start of frame applies the holding register");
    check(acknowledge, "acknowledge raised by the copy");
    wait_pending_low();
    check(!request && !acknowledge, "handshake returned to idle");

    // a commit while pending is ignored
    shift_chain(chain_of(second), seen);
    commit_chain();
    check(holding == second, "second commit accepted while idle");
    shift_chain(chain_of(first), seen);
    commit_chain();
    check(holding == second, "commit while pending is ignored");
    pulse_frame_start();
    check(u_config.core_config == second, "second configuration applied");
    wait_pending_low();

    // commit and shift together commit the chain before the shift
    shift_chain(chain_of(second), seen);
    @(negedge ring_clk);
    ring_in = 1'b1;
    ring_shift = 1'b1;
    ring_commit = 1'b1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_commit = 1'b0;
    check(holding == second, "shift and commit together take the chain before the shift");
    pulse_frame_start();
    wait_pending_low();

    // status reaches the chain and is cleared by the next copy
    @(negedge clk);
    status_event = 4'b1010;
    @(negedge clk);
    status_event = '0;
    repeat (4) @(negedge ring_clk);
    shift_chain(chain_of(first), seen);
    check(seen[STATUS_BITS-1:0] == 4'b1010, "status shows in chain bits 3 to 0");
    commit_chain();
    repeat (3) @(negedge ring_clk);
    pulse_frame_start();
    check(status == '0, "status cleared by the copy");
    wait_pending_low();

    // ring reset during a transfer lowers the request and keeps the holding register
    shift_chain(chain_of(second), seen);
    commit_chain();
    @(negedge ring_clk);
    rst_ring_n = 1'b0;
    @(negedge ring_clk);
    ring_commit = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_commit = 1'b0;
    rst_ring_n = 1'b1;
    check(holding == second, "ring reset keeps the holding register");
    check(!request, "ring reset lowers the request");
    repeat (4) @(negedge ring_clk);
    check(!request && !ring_pending, "commit during the ring reset ignored");
    pulse_frame_start();
    check(u_config.core_config == first, "cancelled transfer never applied");

    // core reset after the copy returns the defaults and ends the transfer
    shift_chain(chain_of(second), seen);
    commit_chain();
    repeat (3) @(negedge ring_clk);
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check(u_config.core_config == CONFIG_DEFAULT, "core reset restores the defaults");
    check(acknowledge, "acknowledge survives the core reset");
    pulse_frame_start();
    check(u_config.core_config == CONFIG_DEFAULT, "no second copy after a core reset");
    wait_pending_low();
    check(!request && !acknowledge, "transfer ended after the core reset");

    // core reset before the copy leaves the request for the next start of frame
    shift_chain(chain_of(first), seen);
    commit_chain();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    check(ring_pending, "transfer still pending across a core reset");
    pulse_frame_start();
    check(u_config.core_config == first, "first start after the core reset applies the commit");
    wait_pending_low();

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "ring_tb failed");
    end
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "ring_tb timed out");
  end

endmodule
