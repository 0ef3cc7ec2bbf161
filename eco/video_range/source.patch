diff --git a/design.json b/design.json
index c5763fb..ced55de 100644
--- a/design.json
+++ b/design.json
@@ -19,6 +19,7 @@
     "rtl/cup_output.sv",
     "rtl/cup_ring.sv",
     "rtl/cup_config.sv",
+    "rtl/cup_range_clip.sv",
     "rtl/hyannis_cup.sv"
   ],
   "inc": [],
@@ -66,7 +67,9 @@
       "+test=malformed +in_idle=5 +seed=3 +status=f",
       "+test=resets +reset_stall=40 +seed=4 +status=0 +defaults",
       "+test=random +in_idle=10 +out_idle=10 +seed=5 +status=0",
-      "+test=random +out_idle=75 +seed=6 +status=0"
+      "+test=random +out_idle=75 +seed=6 +status=0",
+      "+test=range +in_idle=10 +out_idle=20 +seed=11 +status=0 +poweron=range_defaults +defaults=range_defaults",
+      "+test=range +out_idle=60 +reset_stall=40 +seed=12 +status=0"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/doc/integration.rst b/doc/integration.rst
index 3572626..a28aebb 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -110,6 +110,19 @@ rises may come at the fifth ``ring_clk`` edge. Where two copies share the
 ring reset, they may leave it a cycle apart, so the first shift then waits
 one ring cycle more.
 
+Configuration ring
+------------------
+
+From release 1.3 the chain of a copy is 174 bits, one more than in release
+1.2, because the field ``video_range`` takes bit 173. Two copies in series,
+as in the integration trial, form a ring of 348 bits, and each transfer
+shifts all 348. A host that still shifts 173 bits a copy, 346 in all, leaves
+every field of the copy that ``ring_in`` feeds one bit low, with
+``video_range`` taken from the top bit of its ``gain_cr`` (the interface
+specification, section Configuration fields). In the copy that drives the
+ring's output every field is two bits low, and ``video_range`` takes bit 171
+of the value sent for that copy.
+
 Scan
 ----
 
@@ -121,7 +134,9 @@ a chain's flops lie in the tree's regions rather than in a stripe of the
 block. The chains, their order and each flop's polarity are written with the
 layout (``scan_chains.txt``). From release 1.2 the chains also hold the
 120 spare flops (110 on ``clk`` and 10 on ``ring_clk``), which shift like any
-other flop and hold a constant in ``func``.
+other flop and hold a constant in ``func``. Release 1.3 adds two flops on
+``ring_clk`` and three on ``clk`` for ``video_range``. The chain lengths
+below are those of release 1.2's layout.
 
 =====  ============  ==============  ======  ==============================
 chain  clock         ports           flops   scan_out against scan_in
diff --git a/doc/interface.rst b/doc/interface.rst
index 05a7d1f..a70dc25 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -49,7 +49,8 @@ from an input port to an output port.
 Configuration fields
 --------------------
 
-The chain is 173 bits. A host shifts in bit 0 first, then commits.
+The chain is 174 bits. A host shifts in all 174 bits, bit 0 first, then
+commits.
 
 =========  ==================  ====  =======  ===========================================
 bits       field               bits  default  meaning
@@ -70,12 +71,20 @@ bits       field               bits  default  meaning
                                               1/64 steps
 172:141    ``gain_cr``         4x8   0        level q in bits 141 + 8q upward, signed,
                                               1/64 steps
+173        ``video_range``     1     0        1 clips the output Cb and Cr to 64 to 960,
+                                              0 leaves the full range of 0 to 1023
 =========  ==================  ====  =======  ===========================================
 
-The holding register and the core's configuration register hold bits 172
+The holding register and the core's configuration register hold bits 173
 to 4. After a core reset the core's register holds the defaults, and after a
 ring reset the chain does. The default width and height are 4,096 by 4,320.
 
+A host that still shifts 173 bits, as for release 1.2, leaves every bit it
+sends one place higher in the chain than it meant. Every field then takes
+the host's bits one place below its own (``width_words`` takes bits 12 to 3
+of the value sent), and ``video_range`` takes bit 172, the top bit of
+``gain_cr``, so a negative ``gain_cr`` of level 3 selects the narrow range.
+
 Status bits are set by the frame rules of the specification and cleared by
 a core reset and when the core takes a new configuration. They reach the
 ring domain through a two-stage synchronizer, so a bit shows in the chain
diff --git a/doc/spec.rst b/doc/spec.rst
index d2c1a8b..175b083 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -4,7 +4,8 @@ Hyannis-CUP specification
 Hyannis-CUP converts a 4:2:0 video stripe into 4:4:4 at two pixels a cycle.
 The chroma of every output pixel is interpolated along the local edge
 direction, which is found from the luma structure tensor, and luma
-high-frequency detail is added to it with a programmable gain. The block runs
+high-frequency detail is added to it with a programmable gain. The chroma can
+be held to the narrow video range of 64 to 960. The block runs
 on one core clock of 1.125 GHz and owns one vertical stripe of up to 4,096
 luma columns. It is hardened flat (``hyannis_cup``) in ASAP7 with eight SRAM
 macros. Ports and programmable fields are listed in the interface
@@ -305,6 +306,19 @@ Widths: ``steered_c`` fits 18 bits signed, ``iso_c`` 19 bits and ``mix_c``
 and ``d'`` need 12 bits signed. The detail term fits 26 bits, so every sum
 fits 28 bits signed.
 
+Narrow range
+~~~~~~~~~~~~
+
+With ``video_range`` at 1 the rounded and clipped chroma is clipped again to
+the narrow range::
+
+    Cb_out' = clamp(Cb_out, 64, 960)
+    Cr_out' = clamp(Cr_out, 64, 960)
+
+Y is not changed. With ``video_range`` at 0 the output chroma is ``Cb_out``
+and ``Cr_out``, the same as in release 1.2. The clip follows the frame's
+configuration like every other field (section Configuration transfer).
+
 Pipeline
 --------
 
@@ -364,7 +378,8 @@ cycle  module              registers that hold beat n or pair n
 20     ``cup_lane``        coring
 21     ``cup_lane``        gain product
 22     ``cup_lane``        rounded and clipped pixel
-23     ``cup_output``      output skid buffer head, on ``vout_*``
+23     ``cup_output``      output skid buffer head, on ``vout_*``, after the
+                           narrow-range clip
 =====  ==================  ========================================================
 
 Cycles are counted from the cycle in which beat n is accepted at ``vin_*``
@@ -493,17 +508,17 @@ A read in the cycle of a shift returns the contents before the shift.
 Configuration
 -------------
 
-The configuration is a chain of 173 bits shifted in on ``ring_clk``. Bits 3
+The configuration is a chain of 174 bits shifted in on ``ring_clk``. Bits 3
 to 0 are the status, captured in the chain while ``ring_shift`` is low, and
-bits 172 to 4 are the configuration, copied to the holding register by a
+bits 173 to 4 are the configuration, copied to the holding register by a
 commit. The fields are listed in the interface specification.
 
 Ring
 ~~~~
 
 While ``ring_shift`` is high the chain shifts by one bit each ``ring_clk``
-cycle: ``ring_in`` enters at bit 172 and bit 0 leaves on ``ring_out``. A
-full configuration therefore takes 173 shifts with bit 0 sent first. While
+cycle: ``ring_in`` enters at bit 173 and bit 0 leaves on ``ring_out``. A
+full configuration therefore takes 174 shifts with bit 0 sent first. While
 ``ring_shift`` is low, bits 3 to 0 load the synchronized status each cycle,
 so the first four bits shifted out are the status.
 
@@ -515,7 +530,7 @@ level request (ring domain) and a level acknowledge (core domain).
 
 1. ``ring_commit`` is accepted only while ``ring_pending`` reads low and
    the request and the synchronized acknowledge are both low. It copies
-   chain bits 172 to 4 into the holding register and raises the
+   chain bits 173 to 4 into the holding register and raises the
    request. A commit at any other time is ignored.
    A commit and a shift in the same cycle commit the chain as it was before
    the shift.
@@ -542,6 +557,14 @@ that marker reaches it. Each register therefore changes once a frame, every
 unit of a frame loads the same configuration, and the last rows of a frame
 keep that frame's settings while the next frame enters.
 
+The narrow-range clip (``cup_range_clip``) stands after the lanes' rounded
+and clipped registers and ahead of the output skid buffer, and has no
+register on the pixel path. One copy of ``video_range`` serves both lanes.
+It is loaded from the stream configuration when lane 0's start-of-frame tag
+enters the lanes' output registers, in the same ``advance`` cycle as the
+frame's first pair, so the last pair of one frame and the first pair of the
+next are each clipped by their own frame's setting, also under stalls.
+
 Resets
 ------
 
diff --git a/model/cup_model.py b/model/cup_model.py
index 8a4ada7..ae3cadc 100644
--- a/model/cup_model.py
+++ b/model/cup_model.py
@@ -14,7 +14,7 @@ import numpy as np  # noqa: E402
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
 import gen_tables  # noqa: E402
 
-CHAIN_BITS = 173
+CHAIN_BITS = 174
 WEIGHTS = ((-2, 15, 55, -4), (-4, 55, 15, -2))
 
 # name, lowest bit, width, levels
@@ -27,6 +27,7 @@ FIELDS = (
     ("coring", 77, 8, 4),
     ("gain_cb", 109, 8, 4),
     ("gain_cr", 141, 8, 4),
+    ("video_range", 173, 1, 1),
 )
 SIGNED_FIELDS = ("gain_cb", "gain_cr")
 
@@ -41,6 +42,7 @@ class Config:
     coring: tuple = (8, 6, 4, 2)
     gain_cb: tuple = (0, 0, 0, 0)
     gain_cr: tuple = (0, 0, 0, 0)
+    video_range: int = 0
 
     @property
     def width(self):
@@ -52,7 +54,7 @@ class Config:
 
     @classmethod
     def from_chain(cls, value):
-        """Decode a 173-bit chain value. Bits 3:0 (status) are ignored."""
+        """Decode a 174-bit chain value. Bits 3:0 (status) are ignored."""
         if not 0 <= value < 1 << CHAIN_BITS:
             raise ValueError(f"chain value {value:x} is wider than {CHAIN_BITS} bits")
         fields = {}
@@ -280,6 +282,9 @@ def _band(luma, cb, cr, rows, config, table):
         gain_cr = np.array(config.gain_cr, dtype=np.int64)[level]
     out_cb = np.clip((mix_cb + 128 * gain_cb * cored + 4096) >> 13, 0, 1023)
     out_cr = np.clip((mix_cr + 128 * gain_cr * cored + 4096) >> 13, 0, 1023)
+    if config.video_range:
+        out_cb = np.clip(out_cb, 64, 960)
+        out_cr = np.clip(out_cr, 64, 960)
 
     pixel = centre | (out_cb << 10) | (out_cr << 20)
     words = pixel[:, 0::2] | (pixel[:, 1::2] << 30)
diff --git a/rtl/cup_lane.sv b/rtl/cup_lane.sv
index 720fb74..3d4d6cb 100644
--- a/rtl/cup_lane.sv
+++ b/rtl/cup_lane.sv
@@ -21,6 +21,7 @@ module cup_lane
   output logic [29:0]              pixel,
   output logic                     pixel_valid,
   output logic                     pixel_sof,
+  output logic                     next_sof,
   output logic                     pixel_eol
 );
 
@@ -241,6 +242,7 @@ module cup_lane
   assign pixel = {chroma[1], chroma[0], luma_delay[STAGES]};
   assign pixel_valid = valid_delay[STAGES];
   assign pixel_sof = sof_delay[STAGES];
+  assign next_sof = sof_delay[STAGES-1];
   assign pixel_eol = eol_delay[STAGES];
 
 endmodule
diff --git a/rtl/cup_pkg.sv b/rtl/cup_pkg.sv
index 2caf6a3..761d885 100644
--- a/rtl/cup_pkg.sv
+++ b/rtl/cup_pkg.sv
@@ -7,12 +7,13 @@ package cup_pkg;
   localparam int FILE_RIGHT = FILE_LEFT + NUM_DIRECTIONS - 1;
   localparam int DIRECTION_BITS = $clog2(NUM_DIRECTIONS);
 
-  localparam int CHAIN_BITS = 173;
+  localparam int CHAIN_BITS = 174;
   localparam int STATUS_BITS = 4;
   localparam int CONFIG_BITS = CHAIN_BITS - STATUS_BITS;
 
-  // chain bits 172 to 4, first member highest
+  // chain bits 173 to 4, first member highest
   typedef struct packed {
+    logic            video_range;
     logic [3:0][7:0] gain_cr;
     logic [3:0][7:0] gain_cb;
     logic [3:0][7:0] coring;
@@ -25,6 +26,7 @@ package cup_pkg;
 
   // fields loaded by the units behind the window
   typedef struct packed {
+    logic            video_range;
     logic [3:0][7:0] gain_cr;
     logic [3:0][7:0] gain_cb;
     logic [3:0][7:0] coring;
@@ -34,6 +36,7 @@ package cup_pkg;
   } stream_config_t;
 
   localparam config_t CONFIG_DEFAULT = '{
+    video_range: 1'b0,
     gain_cr: '{8'd0, 8'd0, 8'd0, 8'd0},
     gain_cb: '{8'd0, 8'd0, 8'd0, 8'd0},
     coring: '{8'd2, 8'd4, 8'd6, 8'd8},
@@ -95,6 +98,7 @@ package cup_pkg;
 
   function automatic stream_config_t stream_fields(config_t value);
     stream_config_t fields;
+    fields.video_range = value.video_range;
     fields.gain_cr = value.gain_cr;
     fields.gain_cb = value.gain_cb;
     fields.coring = value.coring;
diff --git a/rtl/cup_range_clip.sv b/rtl/cup_range_clip.sv
new file mode 100644
index 0000000..d12161d
--- /dev/null
+++ b/rtl/cup_range_clip.sv
@@ -0,0 +1,39 @@
+module cup_range_clip (
+  input  logic             clk,
+  input  logic             stage_enable,
+  input  logic             next_sof,
+  input  logic             video_range,
+  input  logic [1:0][29:0] pixel_in,
+  output logic [1:0][29:0] pixel_out
+);
+
+  // One copy serves both lanes. It loads with the frame's first pair as that pair enters the lanes' output
+  // registers, so the last pair of one frame and the first of the next are each clipped by their own setting.
+  logic narrow;
+
+  always_ff @(posedge clk) begin
+    if (stage_enable & next_sof) begin
+      narrow <= video_range;
+    end
+  end
+
+  function automatic logic [9:0] clip(logic [9:0] value, logic enable);
+    if (enable && value < 10'd64) begin
+      return 10'd64;
+    end
+    if (enable && value > 10'd960) begin
+      return 10'd960;
+    end
+    return value;
+  endfunction
+
+  // luma passes, chroma to the narrow range
+  always_comb begin
+    for (int lane = 0; lane < 2; lane++) begin
+      pixel_out[lane][9:0] = pixel_in[lane][9:0];
+      pixel_out[lane][19:10] = clip(pixel_in[lane][19:10], narrow);
+      pixel_out[lane][29:20] = clip(pixel_in[lane][29:20], narrow);
+    end
+  end
+
+endmodule
diff --git a/rtl/hyannis_cup.sv b/rtl/hyannis_cup.sv
index 2f92aaf..513c3cf 100644
--- a/rtl/hyannis_cup.sv
+++ b/rtl/hyannis_cup.sv
@@ -175,6 +175,8 @@ module hyannis_cup
   logic                              pixel_valid;
   logic                              pixel_sof;
   logic                              pixel_eol;
+  logic                              next_sof;
+  logic [1:0][29:0]                  ranged_pixel;
 
   cup_window u_window (
     .clk           (clk),
@@ -261,6 +263,7 @@ module hyannis_cup
     .pixel        (pixel[0]),
     .pixel_valid  (pixel_valid),
     .pixel_sof    (pixel_sof),
+    .next_sof     (next_sof),
     .pixel_eol    (pixel_eol)
   );
 
@@ -286,10 +289,21 @@ module hyannis_cup
     // verilator lint_off PINCONNECTEMPTY
     .pixel_valid  (),
     .pixel_sof    (),
+    .next_sof     (),
     .pixel_eol    ()
     // verilator lint_on PINCONNECTEMPTY
   );
 
+  // narrow range of the chroma, set by lane 0's tag for both lanes
+  cup_range_clip u_range_clip (
+    .clk          (clk),
+    .stage_enable (stage_enable),
+    .next_sof     (next_sof),
+    .video_range  (stream_config.video_range),
+    .pixel_in     (pixel),
+    .pixel_out    (ranged_pixel)
+  );
+
   // output
   output_beat_t output_beat;
 
@@ -297,7 +311,7 @@ module hyannis_cup
   assign output_beat.valid = pixel_valid;
   assign output_beat.sof = pixel_sof;
   assign output_beat.eol = pixel_eol;
-  assign output_beat.pixel = {pixel[1], pixel[0]};
+  assign output_beat.pixel = {ranged_pixel[1], ranged_pixel[0]};
 
   cup_output u_output (
     .clk        (clk),
diff --git a/tb/cup_tb.sv b/tb/cup_tb.sv
index 4f40377..bbc8745 100644
--- a/tb/cup_tb.sv
+++ b/tb/cup_tb.sv
@@ -17,7 +17,7 @@
 //   BU-1 to BU-3 are timing and floorplan findings and have no bench run
 module cup_tb;
 
-  localparam int CHAIN_BITS = 173;
+  localparam int CHAIN_BITS = 174;
   localparam int CORE_RESET_CYCLES = 8;
   localparam int RING_RESET_CYCLES = 4;
   localparam int COMMIT_SETTLE_CYCLES = 16;
@@ -25,7 +25,6 @@ module cup_tb;
   localparam int LONG_PAUSE = 1000;
   localparam int QUIET_CYCLES = 400;
   localparam int WATCHDOG_CYCLES = 40000;
-  localparam string DEFAULTS_CASE = "defaults";
 
   typedef enum int {RECORD_BEAT, RECORD_CONFIG, RECORD_PAUSE, RECORD_CORE_RESET, RECORD_RING_RESET} record_kind_t;
 
@@ -93,6 +92,10 @@ module cup_tb;
   int min_pixels_per_kcycle = 0;
   bit check_status = 1'b0;
   bit defaults_test = 1'b0;
+  string defaults_case = "defaults";
+  bit poweron_test = 1'b0;
+  string poweron_case = "defaults";
+  string cases = "tests/cases/";
   logic [3:0] expected_status = '0;
 
   // case
@@ -112,6 +115,7 @@ module cup_tb;
   int stimulus_position = 0;
   int ring_position = 0;
   bit ring_finished = 1'b0;
+  bit ring_open = 1'b0;
   longint ring_settle_cycle = 0;
   longint last_commit_cycle = -1;
   longint last_sof_cycle = -1;
@@ -369,8 +373,9 @@ module cup_tb;
                      expected_frame[boundary], expected_row[boundary], expected_pair[boundary]));
   endtask
 
-  task automatic drive_stimulus(input int first = 0);
-    for (int index = first; index < stimulus_kind.size(); index++) begin
+  task automatic drive_stimulus(input int first = 0, input int last = -1);
+    if (last < 0) last = stimulus_kind.size();
+    for (int index = first; index < last; index++) begin
       case (stimulus_kind[index])
         RECORD_BEAT: begin
           logic [41:0] beat;
@@ -596,7 +601,7 @@ module cup_tb;
   initial begin : ring_driver
     repeat (RING_RESET_CYCLES) @(negedge ring_clk);
     rst_ring_n = 1'b1;
-    wait (started);
+    wait (started && ring_open);
     drive_ring();
   end
 
@@ -619,10 +624,36 @@ module cup_tb;
     end
   end
 
-  // frame on the defaults
-  // a core reset with no commit after it leaves the default configuration, whose frame of 4,320 rows is far
-  // too long to finish, so the case stops a few rows in. every output line that the model closes must leave,
-  // and the end of the last one may stay in the pipeline.
+  // frames on the defaults
+  // the default frame of 4,320 rows is far too long to finish, so such a case stops a few rows in. every
+  // output line that the model closes must leave, and the end of the last one may stay in the pipeline.
+  task automatic read_cut_case(input string name, output int first, output int closed);
+    int first_record;
+    int segments;
+
+    first_record = stimulus_kind.size();
+    read_stimulus({cases, name, ".in"});
+    for (int index = first_record; index < stimulus_kind.size(); index++)
+      if (stimulus_kind[index] != RECORD_BEAT && stimulus_kind[index] != RECORD_PAUSE)
+        fail($sformatf("%s must run on the defaults, but holds a configuration or a reset", name));
+
+    first = expected_beat.size();
+    segments = segment_end.size();
+    read_expected({cases, name, ".out"});
+    if (segment_start.size() != segments + 1 || segment_end.size() != segments + 1)
+      fail($sformatf("%s.out must hold exactly one segment", name));
+    closed = first;
+    for (int index = first; index < expected_beat.size(); index++)
+      if (expected_beat[index][60]) closed = index + 1;
+    if (closed == first) fail($sformatf("the model closes no output line of %s", name));
+  endtask
+
+  task automatic report_cut(input string name, input string phase, input int first, input int last, input int closed);
+    $display("%s %s: %0d of %0d output beats before the cut, %0d required", name, phase, output_index - first,
+             last - first, closed - first);
+  endtask
+
+  // a core reset with no commit after it leaves the default configuration
   task automatic run_on_defaults();
     int reset_index;
     int first;
@@ -630,24 +661,12 @@ module cup_tb;
     logic [3:0] status;
 
     // a reset that keeps the settings shows only after a case that committed some
-    if (last_commit_cycle < 0) fail($sformatf("%s runs after a case that commits no configuration", DEFAULTS_CASE));
+    if (last_commit_cycle < 0) fail($sformatf("%s runs after a case that commits no configuration", defaults_case));
 
     reset_index = stimulus_kind.size();
     stimulus_kind.push_back(RECORD_CORE_RESET);
     stimulus_value.push_back('0);
-    read_stimulus({"tests/cases/", DEFAULTS_CASE, ".in"});
-    for (int index = reset_index + 1; index < stimulus_kind.size(); index++)
-      if (stimulus_kind[index] != RECORD_BEAT && stimulus_kind[index] != RECORD_PAUSE)
-        fail($sformatf("%s must run on the defaults, but holds a configuration or a reset", DEFAULTS_CASE));
-
-    first = expected_beat.size();
-    read_expected({"tests/cases/", DEFAULTS_CASE, ".out"});
-    if (segment_start.size() != segment + 2 || segment_end.size() != segment + 2)
-      fail($sformatf("%s.out must hold exactly one segment", DEFAULTS_CASE));
-    closed = first;
-    for (int index = first; index < expected_beat.size(); index++)
-      if (expected_beat[index][60]) closed = index + 1;
-    if (closed == first) fail($sformatf("the model closes no output line of %s", DEFAULTS_CASE));
+    read_cut_case(defaults_case, first, closed);
 
     ring_position = stimulus_kind.size();
     drive_stimulus(reset_index);
@@ -658,8 +677,7 @@ module cup_tb;
     repeat (8) @(negedge ring_clk);
     ring_shift_in(chain_expected, status);
     if (status !== 4'h0) fail($sformatf("status %h on the defaults after a core reset, expected 0", status));
-    $display("%s: %0d of %0d output beats before the cut, %0d required", DEFAULTS_CASE, output_index - first,
-             expected_beat.size() - first, closed - first);
+    report_cut(defaults_case, "after a core reset", first, expected_beat.size(), closed);
   endtask
 
   // main sequence
@@ -668,6 +686,9 @@ module cup_tb;
     logic [3:0] status;
     longint start_cycle;
     longint pixels_per_kcycle = 0;
+    int poweron_first = 0;
+    int poweron_closed = 0;
+    int poweron_reset = -1;
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -678,14 +699,26 @@ module cup_tb;
     void'($value$plusargs("min_pixels_per_kcycle=%d", min_pixels_per_kcycle));
     slot_stalls = $test$plusargs("slot_stalls");
     defaults_test = $test$plusargs("defaults");
+    void'($value$plusargs("defaults=%s", defaults_case));
+    poweron_test = $test$plusargs("poweron");
+    void'($value$plusargs("poweron=%s", poweron_case));
+    void'($value$plusargs("cases=%s", cases));
+    if (cases.len() > 0 && cases[cases.len() - 1] != "/") cases = {cases, "/"};
     if ($value$plusargs("status=%s", status_text)) begin
       check_status = 1'b1;
       expected_status = status_text.atohex();
     end
     void'($urandom(seed));
 
-    read_stimulus({"tests/cases/", test_name, ".in"});
-    read_expected({"tests/cases/", test_name, ".out"});
+    // the power-on frame is the first segment, and a core reset after it starts the test's own
+    if (poweron_test) begin
+      read_cut_case(poweron_case, poweron_first, poweron_closed);
+      poweron_reset = stimulus_kind.size();
+      stimulus_kind.push_back(RECORD_CORE_RESET);
+      stimulus_value.push_back('0);
+    end
+    read_stimulus({cases, test_name, ".in"});
+    read_expected({cases, test_name, ".out"});
     begin
       int resets = 0;
       foreach (stimulus_kind[index]) if (stimulus_kind[index] == RECORD_CORE_RESET) resets++;
@@ -706,7 +739,18 @@ module cup_tb;
     last_progress = cycle;
     started = 1'b1;
 
-    drive_stimulus();
+    // nothing is shifted into the ring until the power-on frame has left
+    if (poweron_test) begin
+      drive_stimulus(0, poweron_reset);
+      while (!(sink_segment == 0 && output_index >= poweron_closed)) @(negedge clk);
+      repeat (QUIET_CYCLES) @(negedge clk);
+      report_cut(poweron_case, "at power-on", poweron_first, segment_end[0], poweron_closed);
+      drive_stimulus(poweron_reset, poweron_reset + 1);
+      // a shift must start on a falling edge of ring_clk, or its first bit is lost
+      @(negedge ring_clk);
+    end
+    ring_open = 1'b1;
+    drive_stimulus(poweron_reset + 1);
     wait (ring_finished);
 
     // drain: every expected beat, then nothing more
diff --git a/tb/cup_xcheck_tb.sv b/tb/cup_xcheck_tb.sv
index bb46fec..2dd9fd3 100644
--- a/tb/cup_xcheck_tb.sv
+++ b/tb/cup_xcheck_tb.sv
@@ -6,7 +6,7 @@ module cup_xcheck_tb;
   localparam real RING_PERIOD_NS = 10.0;
   localparam int CORE_RESET_CYCLES = 8;
   localparam int RING_RESET_CYCLES = 4;
-  localparam int CHAIN_BITS = 173;
+  localparam int CHAIN_BITS = 174;
   localparam int WIDTH_BEATS = 4;
   localparam int HEIGHT_ROWS = 8;
   localparam int FRAME_BEATS = WIDTH_BEATS * HEIGHT_ROWS;
@@ -140,6 +140,7 @@ module cup_xcheck_tb;
     chain[108:101] = 8'd2;
     chain[116:109] = 8'd20;
     chain[148:141] = 8'd236;
+    chain[173] = 1'b1;
     return chain;
   endfunction
 
diff --git a/tests/cases/README b/tests/cases/README
index 1445ca6..aff7479 100644
--- a/tests/cases/README
+++ b/tests/cases/README
@@ -1,4 +1,4 @@
 The case files are written with the reference model, so run their generator again instead of editing them.
-tests/gen_cases.py writes every NAME.in and NAME.out here, except defaults.in and defaults.out, which
+tests/gen_cases.py writes every NAME.in and NAME.out here, except those of defaults and range_defaults, which
 tests/gen_defaults.py writes.
 
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 02a8194..6512aae 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -456,6 +456,89 @@ def random_frames():
     return stimulus
 
 
+# chroma codes on both sides of each edge of the narrow range
+RANGE_CODES = (0, 63, 64, 65, 959, 960, 961, 1023)
+
+
+def range_picture(width, height, rotation):
+    """Flat luma, with chroma constant down each column and a new code every two columns.
+
+    On flat luma the interpolated chroma equals the input, so lane 0 shows every code and lane 1 every
+    code and the means of neighbouring ones. Cr runs the codes rotated against Cb.
+    """
+    codes = RANGE_CODES + RANGE_CODES[::-1]
+    cb_row = [codes[(column // 2) % len(codes)] for column in range(width // 2)]
+    cr_row = [codes[(column // 2 + rotation) % len(codes)] for column in range(width // 2)]
+    luma = [[512] * width for _ in range(height)]
+    return Picture(width, height, luma, [list(cb_row) for _ in range(height // 2)],
+                   [list(cr_row) for _ in range(height // 2)])
+
+
+def flat_picture(width, height, cb, cr):
+    return Picture(width, height, [[512] * width for _ in range(height)],
+                   [[cb] * (width // 2) for _ in range(height // 2)], [[cr] * (width // 2) for _ in range(height // 2)])
+
+
+def video_range():
+    stimulus = Stimulus(11)
+    # frames of 2,048 beats, which outlast a shift of the chain, so that frames with a commit follow directly
+    width, height = 256, 16
+    names = iter(range(1100, 1200))
+
+    def image(pattern):
+        return picture(width, height, pattern, next(names))
+
+    def commit(narrow, frame_width=width, **fields):
+        return lambda: stimulus.config(config(frame_width, height, video_range=narrow, **fields))
+
+    codes = range_picture(width, height, 3)
+    high = flat_picture(width, height, 1000, 20)
+
+    # every code at both settings, in both lanes and both channels
+    stimulus.config(config(width, height))
+    stimulus.frame(codes, {8: [commit(1)]})
+    stimulus.frame(codes, {8: [commit(0)]})
+
+    # the setting changes both ways between frames that follow directly, with Cb 1000 and Cr 20 throughout
+    stimulus.frame(high, {8: [commit(1)]})
+    stimulus.frame(high, {8: [commit(0)]})
+    stimulus.frame(high, {8: [commit(1)]})
+
+    # the rounded and clipped chroma of pictures with detail, clipped again
+    stimulus.frame(high, {8: [commit(1, **settings(60))]})
+    stimulus.frame(image("noise"), {8: [commit(0, **settings(61))]})
+    stimulus.frame(image("edges"), {8: [commit(1, frame_width=128, **settings(62))]})
+
+    # width changes, so each old frame runs out alone
+    stimulus.frame(range_picture(128, height, 5), {8: [commit(0)]})
+    stimulus.frame(codes, {8: [commit(1)]})
+    stimulus.frame(codes)
+
+    # a ring reset alone in mid-frame: the core keeps the setting, and the chain reads back its defaults
+    stimulus.frame(high, {60: [stimulus.ring_reset]})
+    stimulus.frame(codes)
+
+    # a ring reset between a commit and the next frame start, so the setting is never applied
+    stimulus.frame(high, {8: [commit(0)], 14: [stimulus.ring_reset]})
+    stimulus.frame(codes)
+
+    # a ring reset after the frame start has taken the setting, which still applies
+    stimulus.frame(high, {8: [commit(0)]})
+    stimulus.frame(codes, {5: [stimulus.ring_reset]})
+
+    # a core reset in mid-frame with a commit waiting, which the first frame after the reset takes
+    values = stimulus.frame_beats(high)
+    stimulus.beats(values[:8])
+    stimulus.config(config(width, height, video_range=1))
+    stimulus.beats(values[8:40])
+    stimulus.core_reset()
+    stimulus.frame(codes)
+    stimulus.frame(high)
+    stimulus.pause(LONG_PAUSE)
+    stimulus.end()
+    return stimulus
+
+
 CASE_BUILDERS = {
     "workload": workload,
     "stalls": stalls,
@@ -466,6 +549,7 @@ CASE_BUILDERS = {
     "malformed": malformed,
     "resets": resets,
     "random": random_frames,
+    "range": video_range,
 }
 
 
diff --git a/tests/gen_defaults.py b/tests/gen_defaults.py
index a53bcf7..64bc657 100755
--- a/tests/gen_defaults.py
+++ b/tests/gen_defaults.py
@@ -7,6 +7,14 @@ ROWS = 4
 EXTRA_BEATS = 64
 
 
+def cut_frame(seed, image):
+    stimulus = gen_cases.Stimulus(seed)
+    values = stimulus.frame_beats(image)
+    stimulus.beats(values[:ROWS * WIDTH // 2 + EXTRA_BEATS])
+    stimulus.end()
+    return stimulus
+
+
 def defaults():
     """A frame on the configuration that a core reset leaves, cut after its first output rows.
 
@@ -15,21 +23,29 @@ def defaults():
     nine million cycles. The model lists every output line whose input was accepted, and the last
     one only in part.
     """
-    stimulus = gen_cases.Stimulus(10)
-    values = stimulus.frame_beats(gen_cases.picture(WIDTH, 8, "natural", 1000))
-    stimulus.beats(values[:ROWS * WIDTH // 2 + EXTRA_BEATS])
-    stimulus.end()
-    return stimulus
+    return cut_frame(10, gen_cases.picture(WIDTH, 8, "natural", 1000))
+
+
+def range_defaults():
+    """The same cut frame with chroma codes outside the narrow range, which the defaults leave unclipped."""
+    return cut_frame(12, gen_cases.range_picture(WIDTH, 8, 3))
+
+
+CASE_BUILDERS = {
+    "defaults": defaults,
+    "range_defaults": range_defaults,
+}
 
 
 def main():
-    records = defaults().records
-    gen_cases.check_rules(records)
-    expected = gen_cases.cup_model.process(records, gen_cases.package_directions())
-    (gen_cases.CASES / "defaults.in").write_text("\n".join(records) + "\n")
-    (gen_cases.CASES / "defaults.out").write_text("\n".join(expected) + "\n")
-    beats = sum(record[0] == "O" for record in expected)
-    print(f"defaults: {len(records)} stimulus records, {beats} output beats")
+    for name, builder in CASE_BUILDERS.items():
+        records = builder().records
+        gen_cases.check_rules(records)
+        expected = gen_cases.cup_model.process(records, gen_cases.package_directions())
+        (gen_cases.CASES / f"{name}.in").write_text("\n".join(records) + "\n")
+        (gen_cases.CASES / f"{name}.out").write_text("\n".join(expected) + "\n")
+        beats = sum(record[0] == "O" for record in expected)
+        print(f"{name}: {len(records)} stimulus records, {beats} output beats")
 
 
 if __name__ == "__main__":
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index f202bf4..8eeead4 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -60,6 +60,14 @@ class FieldTest(unittest.TestCase):
         self.assertEqual(value >> 165, 0x80)
         self.assertEqual(cup_model.Config.from_chain(value).gain_cr, (-1, 0, 0, -128))
 
+    def test_video_range_bit(self):
+        self.assertEqual(cup_model.CHAIN_BITS, 174)
+        self.assertEqual(cup_model.config_value(video_range=1), cup_model.config_value() | 1 << 173)
+        self.assertEqual(cup_model.Config.from_chain(cup_model.config_value()).video_range, 0)
+        self.assertEqual(cup_model.Config.from_chain(1 << 173).video_range, 1)
+        with self.assertRaises(ValueError):
+            cup_model.Config.from_chain(1 << 174)
+
     def test_geometry_floor(self):
         config = cup_model.Config.from_chain(cup_model.config_value(width_words=0, height_pairs=1))
         self.assertEqual((config.width, config.height), (8, 8))
@@ -162,6 +170,18 @@ class PixelTest(unittest.TestCase):
         self.assertEqual(result[2], (0, 0, 0))
         self.assertEqual(result[3], (1023, 1023, 1023))
 
+    def test_narrow_range(self):
+        luma = [[512] * 8 for _ in range(8)]
+        cb = [[0, 63, 64, 65]] * 4
+        cr = [[959, 960, 961, 1023]] * 4
+        full = pixels(cup_model.frame_output(luma, cb, cr))
+        narrow = pixels(cup_model.frame_output(luma, cb, cr, {"video_range": 1}))
+        self.assertEqual([pixel[1:] for pixel in full[:8]],
+                         [(0, 959), (32, 960), (63, 960), (64, 961), (64, 961), (65, 992), (65, 1023), (65, 1023)])
+        self.assertEqual([pixel[1:] for pixel in narrow[:8]],
+                         [(64, 959), (64, 960), (64, 960), (64, 960), (64, 960), (65, 960), (65, 960), (65, 960)])
+        self.assertEqual([pixel[0] for pixel in narrow], [512] * 64)
+
 
 class StreamTest(unittest.TestCase):
 
@@ -227,6 +247,19 @@ class StreamTest(unittest.TestCase):
         result = cup_model.process(stimulus)
         self.assertEqual(result, expected(luma, cb, cr, wide) + expected(self.luma, self.cb, self.cr) + ["E"])
 
+    def test_video_range_applies_per_frame(self):
+        narrow = cup_model.config_value(width_words=1, height_pairs=3, video_range=1)
+        luma = [[512] * 8 for _ in range(8)]
+        cb = flat_chroma(1000)
+        cr = flat_chroma(20)
+        frame = records(beats(luma, cb, cr))
+        stimulus = [f"C {SMALL:x}"] + frame[:3] + [f"C {narrow:x}"] + frame[3:] + frame + ["E"]
+        result = cup_model.process(stimulus)
+        self.assertEqual(result, expected(luma, cb, cr) + expected(luma, cb, cr, narrow) + ["E"])
+        words = [int(line[2:], 16) for line in result[:64]]
+        chroma = [{pixel[1:] for pixel in pixels(frame_words)} for frame_words in (words[:32], words[32:])]
+        self.assertEqual(chroma, [{(1000, 20)}, {(960, 64)}])
+
     def test_core_reset_lists_accepted_pairs(self):
         wide = cup_model.config_value(width_words=3, height_pairs=3)
         luma = [[(row * 16 + column * 5) % 1024 for column in range(16)] for row in range(8)]
diff --git a/tests/unit/datapath/tb_datapath.sv b/tests/unit/datapath/tb_datapath.sv
index 37e533d..538c613 100644
--- a/tests/unit/datapath/tb_datapath.sv
+++ b/tests/unit/datapath/tb_datapath.sv
@@ -8,6 +8,10 @@ module tb_datapath;
   window_beat_t beat = '0;
   stream_config_t stream_config = '0;
 
+  // the range clip stands after the lanes, so this bench leaves its field unread
+  logic unused_video_range;
+  assign unused_video_range = stream_config.video_range;
+
   logic [4:0][3:0][9:0] window_luma;
   logic window_first;
   logic window_last;
@@ -32,6 +36,8 @@ module tb_datapath;
   logic [1:0][29:0] pixel;
   logic [1:0] pixel_valid;
   logic [1:0] pixel_sof;
+  logic [1:0] next_sof;
+  logic [1:0] sof_ahead;
   logic [1:0] pixel_eol;
 
   cup_window u_window (
@@ -120,10 +126,26 @@ module tb_datapath;
       .pixel(pixel[lane]),
       .pixel_valid(pixel_valid[lane]),
       .pixel_sof(pixel_sof[lane]),
+      .next_sof(next_sof[lane]),
       .pixel_eol(pixel_eol[lane])
     );
   end
 
+  // the tag one stage ahead, which loads the clip's copy of the field, reaches the pixel at the next advance
+  always @(posedge clk) begin
+    if (reset) begin
+      sof_ahead <= '0;
+    end else if (stage_enable) begin
+      sof_ahead <= next_sof;
+    end
+  end
+
+  always @(negedge clk) begin
+    if (!reset && pixel_valid[0] && pixel_sof !== sof_ahead) begin
+      $fatal(1, "start-of-frame tag one stage ahead %b, at the pixel %b", sof_ahead, pixel_sof);
+    end
+  end
+
   initial begin
     clk = 1'b0;
     forever #0.5 clk = ~clk;
diff --git a/tests/unit/ring_tb.sv b/tests/unit/ring_tb.sv
index 5de0ef9..a5c1a67 100644
--- a/tests/unit/ring_tb.sv
+++ b/tests/unit/ring_tb.sv
@@ -100,6 +100,16 @@ module ring_tb
     ring_shift = 1'b0;
   endtask
 
+  task automatic shift_legacy_chain(input logic [CHAIN_BITS-2:0] value);
+    for (int i = 0; i < CHAIN_BITS - 1; i++) begin
+      @(negedge ring_clk);
+      ring_in = value[i];
+      ring_shift = 1'b1;
+    end
+    @(negedge ring_clk);
+    ring_shift = 1'b0;
+  endtask
+
   task automatic commit_chain();
     @(negedge ring_clk);
     ring_commit = 1'b1;
@@ -133,6 +143,8 @@ module ring_tb
   config_t first;
   config_t second;
   logic [CHAIN_BITS-1:0] seen;
+  config_t legacy;
+  logic [CHAIN_BITS-1:0] legacy_chain;
 
   initial begin
     first = CONFIG_DEFAULT;
@@ -254,6 +266,19 @@ module ring_tb
     check(u_config.core_config == first, "first start after the core reset applies the commit");
     wait_pending_low();
 
+    // a host that still shifts 173 bits gives each field the host bits one position below its own, and video_range the
+    // top bit of gain_cr
+    legacy = first;
+    legacy.video_range = 1'b0;
+    legacy.gain_cr = '{8'h81, 8'h00, 8'h00, 8'h00};
+    legacy_chain = chain_of(legacy);
+    shift_legacy_chain(legacy_chain[CHAIN_BITS-2:0]);
+    commit_chain();
+    check(holding == config_t'(legacy_chain[CHAIN_BITS-2:STATUS_BITS-1]), "173 bits shifted give each field the bits one below its own");
+    check(holding.video_range == legacy.gain_cr[3][7], "top bit of gain_cr taken as video_range");
+    pulse_frame_start();
+    wait_pending_low();
+
     $display("%0d passed, %0d failed", checks - failures, failures);
     if (failures != 0) begin
       $fatal(1, "ring_tb failed");
