`timescale 1ns / 1ps

module cup_pair_tb;

  localparam int STRIPES = 2;
  localparam int CHAIN_BITS = 173;
  localparam int RING_BITS = STRIPES * CHAIN_BITS;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  // the specification's earliest shift is the fifth ring_clk edge after rst_ring_n rises, and the two
  // copies may leave the ring reset a cycle apart, so the first shift waits for the sixth
  localparam int FIRST_SHIFT_EDGE = 6;
  localparam int COMMIT_SETTLE_CYCLES = 16;
  // the input slice holds two more beats in front of the block's own skid
  localparam int SOF_SETTLE_BEATS = 8;
  localparam int LONG_PAUSE = 1000;
  localparam int QUIET_CYCLES = 400;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam string DEFAULTS_CASE = "defaults";

  typedef enum int {RECORD_BEAT, RECORD_CONFIG, RECORD_PAUSE} record_kind_t;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_en = 1'b0;
  logic [STRIPES-1:0] vin_valid = '0;
  wire  [STRIPES-1:0] vin_ready;
  logic [STRIPES-1:0][41:0] vin_beat = '0;
  wire  [STRIPES-1:0] vout_valid;
  logic [STRIPES-1:0] vout_ready = '0;
  wire  [STRIPES-1:0][61:0] vout_beat;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_commit = 1'b0;
  wire  ring_out;
  wire  ring_pending;
  logic [18:0] scan_in = '0;
  wire  [18:0] scan_out;

  cup_pair dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .scan_en(scan_en),
    .s0_vin_valid(vin_valid[0]),
    .s0_vin_ready(vin_ready[0]),
    .s0_vin_luma(vin_beat[0][19:0]),
    .s0_vin_cb(vin_beat[0][29:20]),
    .s0_vin_cr(vin_beat[0][39:30]),
    .s0_vin_sof(vin_beat[0][41]),
    .s0_vin_eol(vin_beat[0][40]),
    .s0_vout_valid(vout_valid[0]),
    .s0_vout_ready(vout_ready[0]),
    .s0_vout_pixel(vout_beat[0][59:0]),
    .s0_vout_sof(vout_beat[0][61]),
    .s0_vout_eol(vout_beat[0][60]),
    .s1_vin_valid(vin_valid[1]),
    .s1_vin_ready(vin_ready[1]),
    .s1_vin_luma(vin_beat[1][19:0]),
    .s1_vin_cb(vin_beat[1][29:20]),
    .s1_vin_cr(vin_beat[1][39:30]),
    .s1_vin_sof(vin_beat[1][41]),
    .s1_vin_eol(vin_beat[1][40]),
    .s1_vout_valid(vout_valid[1]),
    .s1_vout_ready(vout_ready[1]),
    .s1_vout_pixel(vout_beat[1][59:0]),
    .s1_vout_sof(vout_beat[1][61]),
    .s1_vout_eol(vout_beat[1][60]),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_commit(ring_commit),
    .ring_out(ring_out),
    .ring_pending(ring_pending),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name [STRIPES] = '{"workload", "stalls"};
  real period_ns = 0.888;
  int seed = 1;
  int in_idle = 0;
  int out_idle = 0;
  int min_pixels_per_kcycle [STRIPES] = '{0, 0};
  bit check_status [STRIPES] = '{1'b0, 1'b0};
  logic [3:0] expected_status [STRIPES];
  bit ring_reset_test = 1'b0;
  bit core_reset_test = 1'b0;

  // cases
  record_kind_t stimulus_kind [STRIPES][$];
  logic [CHAIN_BITS-1:0] stimulus_value [STRIPES][$];
  logic [61:0] expected_beat [STRIPES][$];
  int expected_frame [STRIPES][$];
  int expected_row [STRIPES][$];
  int expected_pair [STRIPES][$];

  // shared state
  longint cycle = 0;
  bit started = 1'b0;
  bit failed = 1'b0;
  longint last_progress = 0;
  longint ring_settle_cycle = 0;
  int stimulus_position [STRIPES] = '{0, 0};
  bit source_finished [STRIPES] = '{1'b0, 1'b0};
  bit sof_unsettled [STRIPES] = '{1'b0, 1'b0};
  int beats_since_sof [STRIPES] = '{0, 0};
  int next_config [STRIPES] = '{0, 0};
  logic [CHAIN_BITS-1:0] chain_expected [STRIPES];
  bit ring_finished = 1'b0;
  int commits = 0;
  bit commit_open = 1'b0;
  int frame_starts [STRIPES] = '{0, 0};
  int frame_starts_at_commit [STRIPES] = '{0, 0};

  // output bookkeeping
  int output_index [STRIPES] = '{0, 0};
  longint first_output_cycle [STRIPES] = '{-1, -1};
  longint last_output_cycle [STRIPES] = '{-1, -1};

  function automatic logic [CHAIN_BITS-1:0] default_chain();
    logic [CHAIN_BITS-1:0] chain = '0;
    chain[13:4] = 10'd1023;
    chain[25:14] = 12'd2159;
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
    return chain;
  endfunction

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
    // $finish takes effect at the end of the time step, so the caller must not go on
    wait (1'b0);
  endtask

  function automatic string pixel_text(input logic [29:0] pixel);
    return $sformatf("Y %0d Cb %0d Cr %0d", pixel[9:0], pixel[19:10], pixel[29:20]);
  endfunction

  function automatic string beat_text(input logic [61:0] beat);
    return $sformatf("sof %0b eol %0b pixel %015h (%s | %s)", beat[61], beat[60], beat[59:0],
                     pixel_text(beat[29:0]), pixel_text(beat[59:30]));
  endfunction

  // case files
  // a record is one letter, then a field after one space
  function automatic int split_record(input string line, output string kind, output string field);
    int length = line.len();
    while (length > 0 && (line[length - 1] == "\n" || line[length - 1] == "\r" || line[length - 1] == " ")) length--;
    if (length == 0) return -1;
    kind = line.substr(0, 0);
    if (length == 1) return 0;
    if (line[1] != " " || length < 3) return -1;
    field = line.substr(2, length - 1);
    return 1;
  endfunction

  // core and ring resets are left to the block's own bench, because a reset of one copy would end a
  // transfer that the other copy shares
  task automatic read_stimulus(input int stripe, input string path, input bit configured = 1'b1);
    int file;
    string line;
    string kind;
    string field;
    logic [CHAIN_BITS-1:0] value;
    int fields;
    int number = 0;
    bit ended = 1'b0;

    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    while (!ended && $fgets(line, file) != 0) begin
      number++;
      value = '0;
      fields = split_record(line, kind, field);
      if (fields == 1 && kind == "P") fields = $sscanf(field, "%d", value);
      else if (fields == 1) fields = $sscanf(field, "%h", value);
      if (fields < 0 || (kind == "B" || kind == "C" || kind == "P") != (fields == 1))
        fail($sformatf("%s line %0d: malformed record", path, number));
      case (kind)
        "B": stimulus_kind[stripe].push_back(RECORD_BEAT);
        "C": stimulus_kind[stripe].push_back(RECORD_CONFIG);
        "P": stimulus_kind[stripe].push_back(RECORD_PAUSE);
        "X", "Y": fail($sformatf("%s line %0d: the pair bench runs no case with resets", path, number));
        "E": ended = 1'b1;
        default: fail($sformatf("%s line %0d: unknown record %s", path, number, kind));
      endcase
      if (!ended) stimulus_value[stripe].push_back(value);
    end
    $fclose(file);
    if (!ended) fail($sformatf("%s has no E record", path));
    if (stimulus_kind[stripe].size() == 0)
      fail($sformatf("%s has no records", path));
    if (configured && stimulus_kind[stripe][0] != RECORD_CONFIG)
      fail($sformatf("%s does not start with a configuration", path));
    if (!configured && stimulus_kind[stripe].size() != config_after(stripe, -1))
      fail($sformatf("%s must run on the defaults, but holds a configuration", path));
  endtask

  task automatic read_expected(input int stripe, input string path);
    int file;
    string line;
    string kind;
    string field;
    logic [61:0] value;
    int fields;
    int number = 0;
    bit ended = 1'b0;
    int frame = -1;
    int row = 0;
    int pair = 0;

    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    while (!ended && $fgets(line, file) != 0) begin
      number++;
      fields = split_record(line, kind, field);
      if (fields == 1) fields = $sscanf(field, "%h", value);
      if (kind == "O" && fields == 1) begin
        if (value[61]) begin
          frame++;
          row = 0;
          pair = 0;
        end
        expected_beat[stripe].push_back(value);
        expected_frame[stripe].push_back(frame);
        expected_row[stripe].push_back(row);
        expected_pair[stripe].push_back(pair);
        pair++;
        if (value[60]) begin
          row++;
          pair = 0;
        end
      end else if (kind == "E" && fields == 0) begin
        ended = 1'b1;
      end else begin
        fail($sformatf("%s line %0d: malformed record", path, number));
      end
    end
    $fclose(file);
    if (!ended) fail($sformatf("%s has no E record", path));
  endtask

  function automatic int config_after(input int stripe, input int index);
    for (int next = index + 1; next < stimulus_kind[stripe].size(); next++)
      if (stimulus_kind[stripe][next] == RECORD_CONFIG) return next;
    return stimulus_kind[stripe].size();
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(1.0 + 0.137 * (phase_seed % 53));
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // the core reset at its minimum length
  initial begin : core_reset_release
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  // source
  task automatic source_idle(input int stripe);
    int idle = 0;
    while (in_idle > 0 && idle < 8 && $urandom_range(99) < in_idle) idle++;
    repeat (idle) begin
      @(negedge clk);
      last_progress = cycle;
    end
  endtask

  task automatic offer(input int stripe, input logic [41:0] beat);
    bit taken;
    vin_beat[stripe] = beat;
    vin_valid[stripe] = 1'b1;
    do begin
      taken = vin_ready[stripe] === 1'b1;
      @(negedge clk);
    end while (!taken);
    vin_valid[stripe] = 1'b0;
    last_progress = cycle;
  endtask

  task automatic wait_cycles(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // after a long pause the last frame must have left in full, so the output stands at a frame boundary
  task automatic check_drained(input int stripe);
    int boundary = output_index[stripe];
    if (boundary < expected_beat[stripe].size() && !expected_beat[stripe][boundary][61])
      fail($sformatf("stripe %0d stopped inside a frame during a pause, at frame %0d row %0d pair %0d", stripe,
                     expected_frame[stripe][boundary], expected_row[stripe][boundary],
                     expected_pair[stripe][boundary]));
  endtask

  task automatic drive_stimulus(input int stripe);
    for (int index = 0; index < stimulus_kind[stripe].size(); index++) begin
      case (stimulus_kind[stripe][index])
        RECORD_BEAT: begin
          logic [41:0] beat;
          beat = stimulus_value[stripe][index][41:0];
          if (beat[41]) begin
            while (next_config[stripe] < index) @(negedge clk);
            wait_cycles(ring_settle_cycle);
          end
          source_idle(stripe);
          offer(stripe, beat);
          if (beat[41]) begin
            frame_starts[stripe]++;
            sof_unsettled[stripe] = 1'b1;
            beats_since_sof[stripe] = 0;
          end else if (sof_unsettled[stripe]) begin
            beats_since_sof[stripe]++;
            if (beats_since_sof[stripe] >= SOF_SETTLE_BEATS) sof_unsettled[stripe] = 1'b0;
          end
        end
        RECORD_PAUSE: begin
          int length;
          length = int'(stimulus_value[stripe][index]);
          for (int step = 0; step < length; step++) begin
            @(negedge clk);
            last_progress = cycle;
          end
          if (length >= LONG_PAUSE) check_drained(stripe);
        end
        default: ;
      endcase
      stimulus_position[stripe] = index + 1;
    end
    source_finished[stripe] = 1'b1;
  endtask

  // sink
  task automatic take_output(input int stripe, input logic [61:0] beat);
    int index = output_index[stripe];
    logic [61:0] expected;
    if (index >= expected_beat[stripe].size())
      fail($sformatf("stripe %0d output beat %0d is more than the model gives: %s", stripe, index, beat_text(beat)));
    expected = expected_beat[stripe][index];
    if (beat !== expected) begin
      $display("stripe %0d mismatch at output beat %0d (frame %0d, row %0d, pair %0d)", stripe, index,
               expected_frame[stripe][index], expected_row[stripe][index], expected_pair[stripe][index]);
      $display("  expected %s", beat_text(expected));
      $display("  received %s", beat_text(beat));
      fail("output differs from the model");
    end
    output_index[stripe]++;
    if (first_output_cycle[stripe] < 0) first_output_cycle[stripe] = cycle;
    last_output_cycle[stripe] = cycle;
    last_progress = cycle;
  endtask

  task automatic sink(input int stripe);
    bit holding = 1'b0;
    logic [61:0] held;
    bit ready;
    forever begin
      @(negedge clk);
      if ($isunknown(vout_valid[stripe])) fail($sformatf("s%0d_vout_valid is unknown", stripe));
      if ($isunknown(vin_ready[stripe])) fail($sformatf("s%0d_vin_ready is unknown", stripe));
      if (holding && (vout_valid[stripe] !== 1'b1 || vout_beat[stripe] !== held))
        fail($sformatf("s%0d_vout_valid fell or the output beat changed while s%0d_vout_ready was low",
                       stripe, stripe));
      ready = $urandom_range(99) >= out_idle;
      vout_ready[stripe] = ready;
      holding = 1'b0;
      if (vout_valid[stripe]) begin
        if ($isunknown(vout_beat[stripe]))
          fail($sformatf("stripe %0d output beat is unknown while s%0d_vout_valid is high", stripe, stripe));
        if (ready) begin
          take_output(stripe, vout_beat[stripe]);
        end else begin
          holding = 1'b1;
          held = vout_beat[stripe];
        end
      end
    end
  endtask

  // ring
  // the chain of u_stripe1 leaves first, so every transfer sends stripe 1's value before stripe 0's
  task automatic ring_shift_in(input logic [CHAIN_BITS-1:0] value [STRIPES], output logic [3:0] status [STRIPES]);
    logic [RING_BITS-1:0] sent;
    logic [RING_BITS-1:0] seen;
    sent = {value[0], value[1]};
    for (int position = 0; position < RING_BITS; position++) begin
      seen[position] = ring_out;
      ring_in = sent[position];
      ring_shift = 1'b1;
      @(negedge ring_clk);
      last_progress = cycle;
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    if ($isunknown(seen)) fail("ring_out is unknown during a shift");
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      logic [CHAIN_BITS-1:0] chain;
      chain = seen[(STRIPES - 1 - stripe) * CHAIN_BITS +: CHAIN_BITS];
      if (chain[CHAIN_BITS-1:4] !== chain_expected[stripe][CHAIN_BITS-1:4])
        fail($sformatf("chain of u_stripe%0d read back %043h, expected %043h", stripe, chain[CHAIN_BITS-1:4],
                       chain_expected[stripe][CHAIN_BITS-1:4]));
      status[stripe] = chain[3:0];
      chain_expected[stripe] = value[stripe];
    end
  endtask

  task automatic ring_commit_now();
    ring_commit = 1'b1;
    @(negedge ring_clk);
    ring_commit = 1'b0;
    if (ring_pending !== 1'b1) fail("ring_commit with ring_pending low was not taken");
    commit_open = 1'b1;
    frame_starts_at_commit = frame_starts;
    commits++;
    ring_settle_cycle = cycle + COMMIT_SETTLE_CYCLES;
    last_progress = cycle;
  endtask

  // the pin rises between two falling edges, so the next rising edge is the first after it
  task automatic ring_reset_release();
    rst_ring_n = 1'b1;
    repeat (FIRST_SHIFT_EDGE - 1) @(negedge ring_clk);
  endtask

  function automatic bit config_due(input int stripe);
    return next_config[stripe] < stimulus_kind[stripe].size() && stimulus_position[stripe] > next_config[stripe];
  endfunction

  // the stripe's next frame start waits for a configuration that no commit has carried yet
  function automatic bit holds_frame_start(input int stripe);
    int next_start = stimulus_kind[stripe].size();
    for (int index = stimulus_position[stripe]; index < stimulus_kind[stripe].size(); index++) begin
      if (stimulus_kind[stripe][index] == RECORD_BEAT && stimulus_value[stripe][index][41]) begin
        next_start = index;
        break;
      end
    end
    return next_config[stripe] < next_start;
  endfunction

  // a commit reaches both copies and completes only when both have started a frame after it, so a
  // stripe whose next frame start waits for its own new configuration must be in the same commit
  task automatic drive_ring();
    logic [CHAIN_BITS-1:0] value [STRIPES];
    logic [3:0] status [STRIPES];
    bit included [STRIPES];
    forever begin
      while (!(config_due(0) || config_due(1) || (source_finished[0] && source_finished[1])))
        @(negedge ring_clk);
      if (!config_due(0) && !config_due(1)) break;
      while ((!config_due(0) && holds_frame_start(0)) || (!config_due(1) && holds_frame_start(1)))
        @(negedge ring_clk);
      for (int stripe = 0; stripe < STRIPES; stripe++) begin
        included[stripe] = config_due(stripe);
        value[stripe] = included[stripe] ? stimulus_value[stripe][next_config[stripe]] : chain_expected[stripe];
      end
      ring_shift_in(value, status);
      while (!(ring_pending === 1'b0 && !(included[0] && sof_unsettled[0]) && !(included[1] && sof_unsettled[1])))
        @(negedge ring_clk);
      // a stripe left out may have reached its next configuration during the shift
      if ((!included[0] && holds_frame_start(0)) || (!included[1] && holds_frame_start(1))) continue;
      ring_commit_now();
      for (int stripe = 0; stripe < STRIPES; stripe++)
        if (included[stripe]) next_config[stripe] = config_after(stripe, next_config[stripe]);
    end
    ring_finished = 1'b1;
  endtask

  // the slices close the video ports at the block's own edges, the third after rst_n falls, and
  // reopen them at the fifth after it rises
  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= CORE_RESET_CYCLES; edge_count++) begin
      @(negedge clk);
      if (edge_count >= 3 && (vin_ready !== '0 || vout_valid !== '0))
        fail($sformatf("a video port is open at edge %0d of a core reset", edge_count));
    end
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 5; edge_count++) begin
      @(negedge clk);
      if (edge_count < 5 && (vin_ready !== '0 || vout_valid !== '0))
        fail($sformatf("a video port is open at edge %0d after a core reset", edge_count));
      if (edge_count == 5 && vin_ready !== '1)
        fail("the video inputs did not reopen at the fifth edge after a core reset");
    end
    last_progress = cycle;
  endtask

  // frame on the defaults
  // a core reset leaves both copies on the default configuration, whose frame of 4,320 rows is far too
  // long to finish, so the case stops a few rows in. every output line that the model closes must leave
  // in full, and the end of its last line may stay in the pipeline until the reset that cuts the frame.
  task automatic run_on_defaults();
    int first [STRIPES];
    int closed [STRIPES];
    logic [3:0] status [STRIPES];

    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      stimulus_kind[stripe].delete();
      stimulus_value[stripe].delete();
      read_stimulus(stripe, {"tests/cases/", DEFAULTS_CASE, ".in"}, 1'b0);
      first[stripe] = expected_beat[stripe].size();
      read_expected(stripe, {"tests/cases/", DEFAULTS_CASE, ".out"});
      closed[stripe] = first[stripe];
      for (int index = first[stripe]; index < expected_beat[stripe].size(); index++)
        if (expected_beat[stripe][index][60]) closed[stripe] = index + 1;
      if (closed[stripe] == first[stripe]) fail($sformatf("the model closes no output line of %s", DEFAULTS_CASE));
      next_config[stripe] = stimulus_kind[stripe].size();
      stimulus_position[stripe] = 0;
      source_finished[stripe] = 1'b0;
    end

    fork
      drive_stimulus(0);
      drive_stimulus(1);
    join
    while (!(output_index[0] >= closed[0] && output_index[1] >= closed[1])) @(negedge clk);
    repeat (QUIET_CYCLES) @(negedge clk);

    // the reset cleared both status fields, and the frame raised nothing
    repeat (8) @(negedge ring_clk);
    ring_shift_in(chain_expected, status);
    for (int stripe = 0; stripe < STRIPES; stripe++)
      if (status[stripe] !== 4'h0)
        fail($sformatf("status of u_stripe%0d %h on the defaults after a core reset, expected 0", stripe,
                       status[stripe]));

    for (int stripe = 0; stripe < STRIPES; stripe++)
      $display("stripe %0d (%s): %0d of %0d output beats before the cut, %0d required", stripe, DEFAULTS_CASE,
               output_index[stripe] - first[stripe], expected_beat[stripe].size() - first[stripe],
               closed[stripe] - first[stripe]);
    core_reset_pulse();
  endtask

  // first shift after each ring reset, at exactly the earliest edge
  int ring_edges_since_rise = 0;
  bit ring_shift_seen = 1'b0;
  int first_shifts = 0;

  always @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      ring_edges_since_rise = 0;
      ring_shift_seen = 1'b0;
    end else begin
      ring_edges_since_rise++;
      if (ring_shift && !ring_shift_seen) begin
        ring_shift_seen = 1'b1;
        first_shifts++;
        if (ring_edges_since_rise != FIRST_SHIFT_EDGE)
          fail($sformatf("first shift after the ring reset at edge %0d, expected %0d", ring_edges_since_rise,
                         FIRST_SHIFT_EDGE));
      end
    end
  end

  initial begin : ring_ports
    wait (started);
    forever begin
      @(negedge ring_clk);
      if (rst_ring_n && $isunknown({ring_pending, ring_out})) fail("ring_pending or ring_out is unknown");
      // each copy acknowledges a commit at its next frame start, and ring_pending must wait for both
      if (commit_open && ring_pending === 1'b0) begin
        for (int stripe = 0; stripe < STRIPES; stripe++)
          if (frame_starts[stripe] == frame_starts_at_commit[stripe])
            fail($sformatf("ring_pending fell before u_stripe%0d took a frame start", stripe));
        commit_open = 1'b0;
      end
    end
  end

  // watchdog
  initial begin : watchdog
    wait (started);
    forever begin
      @(negedge clk);
      if (cycle - last_progress > WATCHDOG_CYCLES)
        fail($sformatf("no progress for %0d cycles (stimulus records %0d and %0d, output beats %0d and %0d)",
                       WATCHDOG_CYCLES, stimulus_position[0], stimulus_position[1], output_index[0],
                       output_index[1]));
    end
  end

  // main sequence
  initial begin : main
    string text;
    logic [CHAIN_BITS-1:0] value [STRIPES];
    logic [3:0] status [STRIPES];
    logic [3:0] final_status [STRIPES];
    longint start_cycle;
    longint total_beats;

    total_beats = 0;
    void'($value$plusargs("test0=%s", test_name[0]));
    void'($value$plusargs("test1=%s", test_name[1]));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("in_idle=%d", in_idle));
    void'($value$plusargs("out_idle=%d", out_idle));
    void'($value$plusargs("min_pixels0=%d", min_pixels_per_kcycle[0]));
    void'($value$plusargs("min_pixels1=%d", min_pixels_per_kcycle[1]));
    if ($value$plusargs("status0=%s", text)) begin
      check_status[0] = 1'b1;
      expected_status[0] = text.atohex();
    end
    if ($value$plusargs("status1=%s", text)) begin
      check_status[1] = 1'b1;
      expected_status[1] = text.atohex();
    end
    ring_reset_test = $test$plusargs("ring_reset");
    core_reset_test = $test$plusargs("core_reset");
    void'($urandom(seed));

    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      read_stimulus(stripe, {"tests/cases/", test_name[stripe], ".in"});
      read_expected(stripe, {"tests/cases/", test_name[stripe], ".out"});
      chain_expected[stripe] = default_chain();
    end

    // the ring reset at its minimum length, then both copies' first configuration at the earliest edge
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_reset_release();
    for (int stripe = 0; stripe < STRIPES; stripe++) value[stripe] = stimulus_value[stripe][0];
    ring_shift_in(value, status);
    ring_commit_now();
    for (int stripe = 0; stripe < STRIPES; stripe++) next_config[stripe] = config_after(stripe, 0);
    wait (rst_n);
    @(negedge clk);
    start_cycle = cycle;
    last_progress = cycle;
    started = 1'b1;

    fork
      drive_stimulus(0);
      drive_stimulus(1);
      drive_ring();
    join_none
    fork
      sink(0);
      sink(1);
    join_none

    // drain: every expected beat of both stripes, then nothing more
    wait (ring_finished && source_finished[0] && source_finished[1]);
    while (!(output_index[0] == expected_beat[0].size() && output_index[1] == expected_beat[1].size()))
      @(negedge clk);
    repeat (QUIET_CYCLES) @(negedge clk);

    // read back both chains and both status fields
    repeat (8) @(negedge ring_clk);
    ring_shift_in(chain_expected, final_status);
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      if ($isunknown(final_status[stripe])) fail($sformatf("status of u_stripe%0d is unknown", stripe));
      if (check_status[stripe] && final_status[stripe] !== expected_status[stripe])
        fail($sformatf("status of u_stripe%0d %h, expected %h", stripe, final_status[stripe],
                       expected_status[stripe]));
    end

    // a ring reset returns both chains to the defaults, and both take every bit from the earliest edge on
    if (ring_reset_test) begin
      commit_open = 1'b0;
      rst_ring_n = 1'b0;
      repeat (RING_RESET_CYCLES) @(negedge ring_clk);
      ring_reset_release();
      for (int stripe = 0; stripe < STRIPES; stripe++) begin
        chain_expected[stripe] = default_chain();
        value[stripe] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom} << 4;
      end
      ring_shift_in(value, status);
      repeat (3) @(negedge ring_clk);
      ring_shift_in(value, status);
      $display("ring read back after the ring reset: %043h %043h", chain_expected[0][CHAIN_BITS-1:4],
               chain_expected[1][CHAIN_BITS-1:4]);
    end

    if (first_shifts != (ring_reset_test ? 2 : 1)) fail($sformatf("%0d first shifts seen", first_shifts));
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      longint pixels_per_kcycle;
      pixels_per_kcycle = 0;
      if (last_output_cycle[stripe] > first_output_cycle[stripe])
        pixels_per_kcycle = 2 * longint'(output_index[stripe]) * 1000
                            / (last_output_cycle[stripe] - first_output_cycle[stripe] + 1);
      $display("stripe %0d (%s): %0d output beats checked, %0d pixels per 1,000 cycles, status %h", stripe,
               test_name[stripe], output_index[stripe], pixels_per_kcycle, final_status[stripe]);
      if (pixels_per_kcycle < min_pixels_per_kcycle[stripe])
        fail($sformatf("stripe %0d: %0d pixels per 1,000 cycles, expected at least %0d", stripe, pixels_per_kcycle,
                       min_pixels_per_kcycle[stripe]));
      total_beats += output_index[stripe];
    end

    if (core_reset_test) begin
      core_reset_pulse();
      run_on_defaults();
    end

    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("%0d output beats checked, %0d commits", total_beats, commits);
    $display("BENCH PASS");
    $finish;
  end

endmodule
