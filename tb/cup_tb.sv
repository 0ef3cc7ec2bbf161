`timescale 1ns / 1ps

// design review findings and the runs that cover them (runs named by +test)
//   OP-1  stalls (sink and source stalls at every beat position modulo 4 across banks 0 and 1), random
//   OP-2  frames, widths, random (strong edges in the first and last columns, lines back to back)
//   OP-3  every run, and the SRAM bench tb/cup_sram_tb.sv for both read-during-write orderings
//   OP-4  config (new settings on frames that follow directly)
//   OP-5  widths (8, 1,024 and 4,096 columns), malformed (end of line at a column of 4k + 2)
//   OP-6  workload (sink always ready), stalls and random (sink randomly ready), every beat counted once
//   OP-7  every run (bit-exact comparison with the model)
//   LM-1  resets (core resets with the sink stalled and the pipeline full)
//   LM-2  frames, malformed, resets (output drained at the end of every long pause), every run at its end
//   LM-3  resets, transfer (each reset alone in each phase of a transfer, a commit right after a core reset)
//   LM-4  config (a commit in the first rows of the frame that applied the previous one)
//   LM-5  resets (transfers offered as each reset falls and in the first cycle after it ends)
//   LM-6  frames (frames back to back with different chroma), malformed (an odd number of rows)
//   BU-1 to BU-3 are timing and floorplan findings and have no bench run
module cup_tb;

  localparam int CHAIN_BITS = 173;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int COMMIT_SETTLE_CYCLES = 16;
  localparam int SOF_SETTLE_BEATS = 4;
  localparam int LONG_PAUSE = 1000;
  localparam int QUIET_CYCLES = 400;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam string DEFAULTS_CASE = "defaults";

  typedef enum int {RECORD_BEAT, RECORD_CONFIG, RECORD_PAUSE, RECORD_CORE_RESET, RECORD_RING_RESET} record_kind_t;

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
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  hyannis_cup dut (
    .clk(clk),
    .rst_n(rst_n),
    .vin_valid(vin_valid),
    .vin_ready(vin_ready),
    .vin_luma(vin_luma),
    .vin_cb(vin_cb),
    .vin_cr(vin_cr),
    .vin_sof(vin_sof),
    .vin_eol(vin_eol),
    .vout_valid(vout_valid),
    .vout_ready(vout_ready),
    .vout_pixel(vout_pixel),
    .vout_sof(vout_sof),
    .vout_eol(vout_eol),
    .ring_clk(ring_clk),
    .rst_ring_n(rst_ring_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_commit(ring_commit),
    .ring_out(ring_out),
    .ring_pending(ring_pending),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  real period_ns = 0.888;
  int seed = 1;
  int in_idle = 0;
  int out_idle = 0;
  int reset_stall = 0;
  int slot_from = 500;
  bit slot_stalls = 1'b0;
  int min_pixels_per_kcycle = 0;
  bit check_status = 1'b0;
  bit defaults_test = 1'b0;
  logic [3:0] expected_status = '0;

  // case
  record_kind_t stimulus_kind[$];
  logic [CHAIN_BITS-1:0] stimulus_value[$];
  logic [61:0] expected_beat[$];
  int segment_start[$];
  int segment_end[$];
  int expected_frame[$];
  int expected_row[$];
  int expected_pair[$];

  // shared state, clk domain unless noted
  longint cycle = 0;
  bit started = 1'b0;
  bit failed = 1'b0;
  int stimulus_position = 0;
  int ring_position = 0;
  bit ring_finished = 1'b0;
  longint ring_settle_cycle = 0;
  longint last_commit_cycle = -1;
  longint last_sof_cycle = -1;
  bit sof_unsettled = 1'b0;
  int beats_since_sof = 0;
  bit core_reset_active = 1'b1;
  longint core_reset_fall = 0;
  longint core_reset_release = -100;
  int core_resets = 0;
  int segment = 0;
  bit sink_hold = 1'b0;
  longint last_progress = 0;
  logic [CHAIN_BITS-1:0] chain_expected;

  // output bookkeeping
  int sink_segment = 0;
  int output_index = 0;
  longint output_beats = 0;
  longint first_output_cycle = -1;
  longint last_output_cycle = -1;
  realtime first_output_time = 0;
  realtime last_output_time = 0;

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

  task automatic read_stimulus(input string path);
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
        "B": stimulus_kind.push_back(RECORD_BEAT);
        "C": stimulus_kind.push_back(RECORD_CONFIG);
        "P": stimulus_kind.push_back(RECORD_PAUSE);
        "X": stimulus_kind.push_back(RECORD_CORE_RESET);
        "Y": stimulus_kind.push_back(RECORD_RING_RESET);
        "E": ended = 1'b1;
        default: fail($sformatf("%s line %0d: unknown record %s", path, number, kind));
      endcase
      if (!ended) stimulus_value.push_back(value);
    end
    $fclose(file);
    if (!ended) fail($sformatf("%s has no E record", path));
  endtask

  task automatic read_expected(input string path);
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
    segment_start.push_back(expected_beat.size());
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
        expected_beat.push_back(value);
        expected_frame.push_back(frame);
        expected_row.push_back(row);
        expected_pair.push_back(pair);
        pair++;
        if (value[60]) begin
          row++;
          pair = 0;
        end
      end else if ((kind == "X" || kind == "E") && fields == 0) begin
        segment_end.push_back(expected_beat.size());
        if (kind == "X") segment_start.push_back(expected_beat.size());
        ended = kind == "E";
      end else begin
        fail($sformatf("%s line %0d: malformed record", path, number));
      end
    end
    $fclose(file);
    if (!ended) fail($sformatf("%s has no E record", path));
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(1.0 + 0.137 * (phase_seed % 53));
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // source
  int input_line = 0;
  int input_position = 0;

  task automatic source_idle();
    int idle = 0;
    while (in_idle > 0 && idle < 8 && $urandom_range(99) < in_idle) idle++;
    // slot stalls: every position modulo 4 across the bank boundary, one to three cycles
    if (slot_stalls && input_position >= slot_from && input_position < slot_from + 24
        && input_position % 4 == input_line % 4)
      idle += 1 + (input_line / 4) % 3;
    repeat (idle) begin
      @(negedge clk);
      last_progress = cycle;
    end
  endtask

  task automatic offer(input logic [41:0] beat);
    bit taken;
    {vin_sof, vin_eol, vin_cr, vin_cb, vin_luma} = beat;
    vin_valid = 1'b1;
    do begin
      taken = vin_ready === 1'b1;
      @(negedge clk);
    end while (!taken);
    vin_valid = 1'b0;
    last_progress = cycle;
  endtask

  task automatic wait_cycles(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic core_reset(input int index);
    logic [41:0] junk;
    int junk_cycles;

    // a configuration applied by a frame start must finish its handshake, or the ring may apply it again
    if (last_commit_cycle >= 0 && last_sof_cycle > last_commit_cycle)
      while (ring_pending !== 1'b0) @(negedge clk);

    core_resets++;
    if (reset_stall > 0 && core_resets % 2 == 1) begin
      sink_hold = 1'b1;
      repeat (reset_stall) @(negedge clk);
    end

    // junk starts a frame only while no commit can reach the core, because a frame start taken in the
    // first cycles of the reset would copy the holding register and could complete the transfer
    junk = {$urandom, $urandom};
    junk[41] = ring_pending === 1'b0 && ring_position > index
               && !(index + 1 < stimulus_kind.size() && stimulus_kind[index + 1] == RECORD_CONFIG);
    junk_cycles = 1 + core_resets % 4;

    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_fall = cycle;
    stimulus_position = index + 1;
    for (int step = 0; step < CORE_RESET_CYCLES; step++) begin
      if (step < junk_cycles) begin
        {vin_sof, vin_eol, vin_cr, vin_cb, vin_luma} = junk;
        vin_valid = 1'b1;
      end else begin
        vin_valid = 1'b0;
      end
      @(negedge clk);
    end
    vin_valid = 1'b0;
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_reset_release = cycle;
    segment++;
    sink_hold = 1'b0;
    sof_unsettled = 1'b0;
    last_progress = cycle;
  endtask

  // after a long pause the last frame must have left in full, so the output stands at a frame boundary
  task automatic check_drained();
    int boundary;
    if (core_reset_active || sink_segment != segment) return;
    boundary = output_index;
    if (boundary < segment_end[segment] && !expected_beat[boundary][61])
      fail($sformatf("output stopped inside a frame during a pause, at frame %0d row %0d pair %0d",
                     expected_frame[boundary], expected_row[boundary], expected_pair[boundary]));
  endtask

  task automatic drive_stimulus(input int first = 0);
    for (int index = first; index < stimulus_kind.size(); index++) begin
      case (stimulus_kind[index])
        RECORD_BEAT: begin
          logic [41:0] beat;
          beat = stimulus_value[index][41:0];
          if (beat[41]) begin
            wait (ring_position >= index);
            wait_cycles(ring_settle_cycle);
          end
          source_idle();
          offer(beat);
          if (beat[41]) begin
            last_sof_cycle = cycle;
            sof_unsettled = 1'b1;
            beats_since_sof = 0;
          end else if (sof_unsettled) begin
            beats_since_sof++;
            if (beats_since_sof >= SOF_SETTLE_BEATS) sof_unsettled = 1'b0;
          end
          if (beat[41]) begin
            input_position = 1;
          end else if (beat[40]) begin
            input_position = 0;
          end else begin
            input_position++;
          end
          if (beat[40]) input_line++;
        end
        RECORD_PAUSE: begin
          int length;
          length = int'(stimulus_value[index]);
          for (int step = 0; step < length; step++) begin
            @(negedge clk);
            last_progress = cycle;
          end
          if (length >= LONG_PAUSE) check_drained();
        end
        RECORD_CORE_RESET: core_reset(index);
        default: ;
      endcase
      stimulus_position = index + 1;
    end
  endtask

  // sink
  int output_line = 0;
  int output_position = 0;
  int sink_stall = 0;

  function automatic bit sink_ready();
    if (sink_hold) return 1'b0;
    if (sink_stall > 0) begin
      sink_stall--;
      return 1'b0;
    end
    return $urandom_range(99) >= out_idle;
  endfunction

  task automatic take_output(input logic [61:0] beat);
    logic [61:0] expected;
    if (output_index >= segment_end[sink_segment])
      fail($sformatf("output beat %0d of segment %0d is more than the model gives: %s", output_index,
                     sink_segment, beat_text(beat)));
    expected = expected_beat[output_index];
    if (beat !== expected) begin
      $display("mismatch at output beat %0d (frame %0d, row %0d, pair %0d, segment %0d)", output_index,
               expected_frame[output_index], expected_row[output_index], expected_pair[output_index],
               sink_segment);
      $display("  expected %s", beat_text(expected));
      $display("  received %s", beat_text(beat));
      fail("output differs from the model");
    end
    output_index++;
    output_beats++;
    if (first_output_cycle < 0) begin
      first_output_cycle = cycle;
      first_output_time = $realtime;
    end
    last_output_cycle = cycle;
    last_output_time = $realtime;
    last_progress = cycle;

    // slot stalls mirror the source side, after beats near the bank boundary
    if (slot_stalls && output_position >= slot_from && output_position < slot_from + 24
        && output_position % 4 == output_line % 4)
      sink_stall = 1 + (output_line / 4) % 3;
    if (beat[60]) begin
      output_line++;
      output_position = 0;
    end else begin
      output_position++;
    end
  endtask

  function automatic bit near_core_reset();
    return core_reset_active || cycle <= core_reset_fall + 3 || cycle <= core_reset_release + 3;
  endfunction

  initial begin : sink
    bit holding = 1'b0;
    logic [61:0] held;
    bit ready;
    wait (started);
    forever begin
      @(negedge clk);
      if (sink_segment != segment) begin
        sink_segment = segment;
        output_index = segment_start[segment];
      end
      if ($isunknown(vout_valid)) fail("vout_valid is unknown");
      if (holding && !near_core_reset()
          && (vout_valid !== 1'b1 || {vout_sof, vout_eol, vout_pixel} !== held))
        fail("vout_valid fell or the output beat changed while vout_ready was low");
      ready = sink_ready();
      vout_ready = ready;
      holding = 1'b0;
      if (vout_valid) begin
        if ($isunknown({vout_sof, vout_eol, vout_pixel})) fail("output beat is unknown while vout_valid is high");
        if (ready) begin
          take_output({vout_sof, vout_eol, vout_pixel});
        end else begin
          holding = 1'b1;
          held = {vout_sof, vout_eol, vout_pixel};
        end
      end
    end
  end

  // core port checks
  initial begin : core_ports
    forever begin
      @(negedge clk);
      if (cycle >= 3 && $isunknown(vin_ready)) fail("vin_ready is unknown");
      // a port may still take a transfer at the first three edges after the reset falls, while the
      // synchronizer passes the reset on
      if (core_reset_active && cycle >= core_reset_fall + 3 && (vin_ready !== 1'b0 || vout_valid !== 1'b0))
        fail("vin_ready or vout_valid is high during a core reset");
      if (!core_reset_active && cycle <= core_reset_release + 2 && (vin_ready !== 1'b0 || vout_valid !== 1'b0))
        fail("vin_ready or vout_valid is high in the first cycles after a core reset");
    end
  end

  // ring
  task automatic ring_shift_in(input logic [CHAIN_BITS-1:0] value, output logic [3:0] status);
    logic [CHAIN_BITS-1:0] seen;
    for (int position = 0; position < CHAIN_BITS; position++) begin
      seen[position] = ring_out;
      ring_in = value[position];
      ring_shift = 1'b1;
      @(negedge ring_clk);
      last_progress = cycle;
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    if ($isunknown(seen)) fail("ring_out is unknown during a shift");
    if (seen[CHAIN_BITS-1:4] !== chain_expected[CHAIN_BITS-1:4])
      fail($sformatf("chain read back %043h, expected %043h", seen[CHAIN_BITS-1:4], chain_expected[CHAIN_BITS-1:4]));
    status = seen[3:0];
    chain_expected = value;
  endtask

  task automatic ring_commit_now();
    ring_commit = 1'b1;
    @(negedge ring_clk);
    ring_commit = 1'b0;
    if (ring_pending !== 1'b1) fail("ring_commit with ring_pending low was not taken");
    last_commit_cycle = cycle;
    ring_settle_cycle = cycle + COMMIT_SETTLE_CYCLES;
    last_progress = cycle;
  endtask

  task automatic ring_reset();
    bit poke;
    int waited = 0;

    // commits and shifts are offered throughout, and must be ignored, unless a transfer is in flight;
    // they go on for the four edges after the pin rises, while the port flops are still held
    poke = ring_pending === 1'b0;
    rst_ring_n = 1'b0;
    for (int step = 0; step < RING_RESET_CYCLES + 4; step++) begin
      if (step == RING_RESET_CYCLES) rst_ring_n = 1'b1;
      ring_commit = poke;
      ring_shift = poke;
      ring_in = 1'b1;
      @(negedge ring_clk);
      if (poke && step >= 2 && ring_pending !== 1'b0) fail("ring_commit was taken during a ring reset");
    end
    ring_commit = 1'b0;
    ring_shift = 1'b0;
    ring_in = 1'b0;
    repeat (4) begin
      @(negedge ring_clk);
      if (poke && ring_pending !== 1'b0) fail("ring_commit was taken in the first cycles after a ring reset");
    end

    // an acknowledge in flight falls once the core sees the request low
    while (ring_pending !== 1'b0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 40) fail("ring_pending stays high after a ring reset");
    end
    chain_expected = default_chain();
    ring_settle_cycle = cycle + COMMIT_SETTLE_CYCLES;
    last_progress = cycle;
  endtask

  task automatic drive_ring();
    logic [3:0] status;
    for (int index = 0; index < stimulus_kind.size(); index++) begin
      ring_position = index;
      if (stimulus_kind[index] == RECORD_CONFIG) begin
        ring_shift_in(stimulus_value[index], status);
        while (!(stimulus_position > index && !sof_unsettled && ring_pending === 1'b0)) @(negedge ring_clk);
        ring_commit_now();
      end else if (stimulus_kind[index] == RECORD_RING_RESET) begin
        while (!(stimulus_position > index && !sof_unsettled)) @(negedge ring_clk);
        ring_reset();
      end
    end
    ring_position = stimulus_kind.size();
    ring_finished = 1'b1;
  endtask

  initial begin : ring_driver
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    rst_ring_n = 1'b1;
    wait (started);
    drive_ring();
  end

  initial begin : ring_ports
    wait (started);
    forever begin
      @(negedge ring_clk);
      if (rst_ring_n && $isunknown({ring_pending, ring_out})) fail("ring_pending or ring_out is unknown");
    end
  end

  // watchdog
  initial begin : watchdog
    wait (started);
    forever begin
      @(negedge clk);
      if (cycle - last_progress > WATCHDOG_CYCLES)
        fail($sformatf("no progress for %0d cycles (stimulus record %0d, ring record %0d, output beat %0d)",
                       WATCHDOG_CYCLES, stimulus_position, ring_position, output_index));
    end
  end

  // frame on the defaults
  // a core reset with no commit after it leaves the default configuration, whose frame of 4,320 rows is far
  // too long to finish, so the case stops a few rows in. every output line that the model closes must leave,
  // and the end of the last one may stay in the pipeline.
  task automatic run_on_defaults();
    int reset_index;
    int first;
    int closed;
    logic [3:0] status;

    // a reset that keeps the settings shows only after a case that committed some
    if (last_commit_cycle < 0) fail($sformatf("%s runs after a case that commits no configuration", DEFAULTS_CASE));

    reset_index = stimulus_kind.size();
    stimulus_kind.push_back(RECORD_CORE_RESET);
    stimulus_value.push_back('0);
    read_stimulus({"tests/cases/", DEFAULTS_CASE, ".in"});
    for (int index = reset_index + 1; index < stimulus_kind.size(); index++)
      if (stimulus_kind[index] != RECORD_BEAT && stimulus_kind[index] != RECORD_PAUSE)
        fail($sformatf("%s must run on the defaults, but holds a configuration or a reset", DEFAULTS_CASE));

    first = expected_beat.size();
    read_expected({"tests/cases/", DEFAULTS_CASE, ".out"});
    if (segment_start.size() != segment + 2 || segment_end.size() != segment + 2)
      fail($sformatf("%s.out must hold exactly one segment", DEFAULTS_CASE));
    closed = first;
    for (int index = first; index < expected_beat.size(); index++)
      if (expected_beat[index][60]) closed = index + 1;
    if (closed == first) fail($sformatf("the model closes no output line of %s", DEFAULTS_CASE));

    ring_position = stimulus_kind.size();
    drive_stimulus(reset_index);
    while (!(sink_segment == segment && output_index >= closed)) @(negedge clk);
    repeat (QUIET_CYCLES) @(negedge clk);

    // the reset cleared the status, and the frame raised nothing
    repeat (8) @(negedge ring_clk);
    ring_shift_in(chain_expected, status);
    if (status !== 4'h0) fail($sformatf("status %h on the defaults after a core reset, expected 0", status));
    $display("%s: %0d of %0d output beats before the cut, %0d required", DEFAULTS_CASE, output_index - first,
             expected_beat.size() - first, closed - first);
  endtask

  // main sequence
  initial begin : main
    string status_text;
    logic [3:0] status;
    longint start_cycle;
    longint pixels_per_kcycle = 0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("in_idle=%d", in_idle));
    void'($value$plusargs("out_idle=%d", out_idle));
    void'($value$plusargs("reset_stall=%d", reset_stall));
    void'($value$plusargs("slot_from=%d", slot_from));
    void'($value$plusargs("min_pixels_per_kcycle=%d", min_pixels_per_kcycle));
    slot_stalls = $test$plusargs("slot_stalls");
    defaults_test = $test$plusargs("defaults");
    if ($value$plusargs("status=%s", status_text)) begin
      check_status = 1'b1;
      expected_status = status_text.atohex();
    end
    void'($urandom(seed));

    read_stimulus({"tests/cases/", test_name, ".in"});
    read_expected({"tests/cases/", test_name, ".out"});
    begin
      int resets = 0;
      foreach (stimulus_kind[index]) if (stimulus_kind[index] == RECORD_CORE_RESET) resets++;
      if (resets != segment_start.size() - 1)
        fail($sformatf("%0d core resets in the stimulus, %0d in the expected output", resets, segment_start.size() - 1));
    end
    chain_expected = default_chain();

    // both resets at their minimum length
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_reset_release = cycle;
    wait (rst_ring_n);
    repeat (8) @(negedge ring_clk);
    @(negedge clk);
    start_cycle = cycle;
    last_progress = cycle;
    started = 1'b1;

    drive_stimulus();
    wait (ring_finished);

    // drain: every expected beat, then nothing more
    while (!(segment == segment_end.size() - 1 && sink_segment == segment && output_index == segment_end[segment]))
      @(negedge clk);
    repeat (QUIET_CYCLES) @(negedge clk);

    // read back the chain and the status
    repeat (8) @(negedge ring_clk);
    ring_shift_in(chain_expected, status);
    if ($isunknown(status)) fail("status is unknown");
    if (check_status && status !== expected_status)
      fail($sformatf("status %h, expected %h", status, expected_status));

    $display("FIGURE cycles %0d", cycle - start_cycle);
    if (last_output_cycle > first_output_cycle)
      pixels_per_kcycle = 2 * output_beats * 1000 / (last_output_cycle - first_output_cycle + 1);
    if (test_name == "workload") begin
      $display("FIGURE pixels_per_kcycle %0d", pixels_per_kcycle);
      $display("FIGURE first_output_ns %0d", longint'(first_output_time));
      $display("FIGURE last_output_ns %0d", longint'(last_output_time));
    end
    // frames that follow directly must leave at two pixels a cycle
    if (pixels_per_kcycle < min_pixels_per_kcycle)
      fail($sformatf("%0d pixels per 1,000 cycles, expected at least %0d", pixels_per_kcycle, min_pixels_per_kcycle));

    if (defaults_test) run_on_defaults();
    $display("%0d output beats checked, %0d core resets, status %h", output_beats, core_resets, status);
    $display("BENCH PASS");
    $finish;
  end

endmodule
