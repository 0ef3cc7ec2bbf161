Integration trial on the views
==============================

The trial level ``cup_pair`` was laid out with two copies of the block, each
read from the committed LEF and Liberty views of run joined_leaves and from
its GDS, netlist and parasitics as ``make views`` builds them. Its floorplan,
grid and clock tree are described in integration/layout.rst. The top holds
2,043 cells besides fill and taps (444 flops, 250 port buffers, 237 hold
buffers and 57 clock buffers), 1,359 of them from synthesis.

Stages
------

Slacks are the flow's own, setup at SS and hold at FF, on extracted wires at
the final stage. The first global route left 19 tracks over on 17 gcell
edges, and detailed routing ended without violations.

===============  ==========  =========
stage            setup (ps)  hold (ps)
===============  ==========  =========
placed           +65.3       (ideal)
clock tree       +38.8       +8.2
global route     +34.6       +7.0
final            +42.3       +6.7
===============  ==========  =========

Faults found on the way
-----------------------

* The first trial, on the views of sram_branches, found the block's M9 pins
  ending 2.15 um inside its edges under an obstruction of all of M9. The
  top's straps that crossed that gap to reach the pins gave 88 shorts in the
  router's check, and that trial read a copy of the abstract with M9 opened
  in the gaps. The block's M9 straps now run to its edges
  (flow/power_grid.tcl), the LEF's pins with them, and the trial reads the
  committed LEF. Its grid stage merges the two end pieces that the abstract
  gives each pin and carries 88 straps across the copies, and the router's
  check and sign-off's routing and LVS checks find no short.
* The first flat timing of the trial showed the Liberty views up to 8.3 ps
  optimistic on hold from a copy's outputs. The fault was in the flat
  script, which loaded both corners in one session, so that the fast corner
  took the slow libraries' pin capacitances and the copies' clock tree came
  about 8 ps early. On the block alone the minimum path from ``clk`` to
  ``vout_pixel[38]`` at FF read 203.5 ps with the fast corner alone and
  196.7 ps with both loaded. The script now loads one corner a session.
* With a hold margin of zero or more the router padded every narrowly met
  hold path, which put about 1,500 buffers into this top. Hold is repaired
  to 6 ps at the ends that miss it alone.
* The register policy of the block's synthesis script gave 1,510 cells
  against the 1,500 that the trial's limits allow. The trial's synthesis
  leaves it out; every register keeps its name and polarity, and the
  equivalence and register checks pass.

Clock balance
-------------

The copies' clock pins see the clock 161.5 and 161.6 ps after the top's pin
at SS (0.1 ps apart) and 101.3 and 102.6 ps at FF. The slices are balanced to
each copy's pin plus the middle of the views' insertion range. The flat run
measures against the block's own reference register instead, and there the
slices come 2.3 to 5.7 ps early at SS and 10.6 to 16.8 ps at FF, because the
middle of the range lies below the block's mean arrival. From the flat run
(``make pair-flat``)::

    corner sink         arrival    offset
    SS   u_stripe0      390.3            (u_linebuf.chroma[0]$_DFF_P_/CLK)
    SS   u_input0       386.1      -4.2
    SS   u_output0      388.0      -2.3
    SS   u_stripe1      389.8            (u_linebuf.chroma[0]$_DFF_P_/CLK)
    SS   u_input1       384.1      -5.7
    SS   u_output1      385.6      -4.2
    FF   u_stripe0      255.3            (u_linebuf.chroma[0]$_DFF_P_/CLK)
    FF   u_input0       244.7     -10.6
    FF   u_output0      242.5     -12.8
    FF   u_stripe1      256.4            (u_linebuf.chroma[0]$_DFF_P_/CLK)
    FF   u_input1       243.8     -12.6
    FF   u_output1      239.6     -16.8

Flat timing
-----------

``make pair-flat`` times the trial twice in each mode and corner, once with
the copies as their Liberty views and once flat, with each copy's final
netlist and parasitics under its instance. Each session loads one corner
only, setup is judged at SS and hold at FF. Both modes pass flat: +28.4 ps
of setup and +8.4 ps of hold in ``func`` (+44.7 ps and +8.4 ps with the
Liberty views). Every boundary between a slice and a copy agrees within
1.5 ps of setup and 1.2 ps of hold::

    func boundary              setup SS    Liberty    diff    hold FF    Liberty    diff
    u_input0 -> u_stripe0         483.7      484.5    -0.8       42.4       41.4    +1.0
    u_stripe0 -> u_input0         366.8      365.4    +1.4       81.9       82.8    -0.9
    u_output0 -> u_stripe0        447.3      448.1    -0.8       60.2       59.0    +1.2
    u_stripe0 -> u_output0        402.7      401.2    +1.5       28.8       29.8    -1.0
    u_input1 -> u_stripe1         487.1      487.7    -0.6       37.2       36.4    +0.8
    u_stripe1 -> u_input1         333.9      332.6    +1.3       80.9       81.6    -0.7
    u_output1 -> u_stripe1        438.4      439.1    -0.7       60.0       59.1    +0.9
    u_stripe1 -> u_output1        399.2      397.8    +1.4       29.9       30.7    -0.8

The flat worst setup path lies inside a copy, which the Liberty run does not
time, so the two worst figures differ while every boundary agrees.
``make pair-flat-selftest`` reads ``u_stripe1`` without its parasitics, and
the script fails at both corners, for example at FF::

    FAIL top: 262 drivers without parasitics
    FAIL u_stripe1: 51642 drivers without parasitics
    FAIL hold slack -23.926624 ps at FF
    FLAT TIMING FAIL flat func FF: 3 failures

In the shift mode the timer passes no clock edge through the copies' clock
gates with ``scan_en`` high, so the copies' gated registers are not timed
flat in that mode, and the clock balance is read in ``func`` alone.

Sign-off
--------

The full run of ``cup_pair`` with ``--record`` followed the block's run
with ``--record`` (SIGNOFF PASS, 29 checks passed) on the same GDS and RTL,
and was made on commit 2799271. It ended open on the two checks that its locked limits stop
(excerpt of its report)::

    setup/func/SS   0.048654 ns (at least 0), s1_vin_valid to u_input1.head[23]$_DFFE_PP_/D
    hold/func/FF    0.004607 ns (at least 0), ring_shift to u_stripe1/ring_shift
    port_skew/func/SS/clk 0.0077263 ns (at most 0.0444); 0 of 428 port registers over
    mutants         29 of 30 caught (1 others proved equivalent); control 19 of 20 caught (2 set aside)
    PASS  levels       1 of 1 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed   (209 of the die's 1044 windows)
    OPEN  power        power.macro_mw: fakeram7_256x256 must be a macro of the layout, with a power above zero
    OPEN  ir           the same
    SIGNOFF OPEN cup_pair (not signed off): 26 passed; open: power, ir

The bench ran all eight runs of the trial, both stripes bit-exact against
the model, with the IT-6 ring test in each and, in the two runs with a core
reset, a frame on the default configuration after it. Coverage at this level
was 99.4 % of lines and 98.1 % of branches. The frame on the defaults
catches the mutant that the first trial let through
(``u_stripe1.u_reset_core.reset`` stuck at 0 as the condition of the core
configuration's reset). Two mutants survive, and neither changes an output:

* 4, bit 0 of the constant in the chroma clamp's comparison of
  ``u_stripe1.u_window`` inverted (``source > 2 - b`` for ``source > 3 - b``).
  The two differ only where ``source`` already equals ``3 - b``, and the
  clamp then assigns the value it already holds. A formal equivalence check
  of the two versions of the module proves them equal, and fails when the
  assignment is mutated instead. Stripe 1 reaches both clamp cases some
  4,600 times each in the widths run.
* 104, ``u_stripe0.u_linebuf.fetch_bank[3]`` stuck at 1. Bank 3 then fetches
  in every beat, but its held word is visible only while bank 3 owns the
  word, and each time it takes ownership the beat pair before has already
  fetched that word. This rests on reading the RTL and on runs of the trial
  and the block bench with added stalls at the bank boundaries; no proof was
  made.

Sign-off did not prove either of them equivalent, so it counts both as
survivors.

Not checked here
----------------

The trial's drop was not measured (signoff/pending). No own check stands in
for it: the router's drop analysis takes each copy as one current at its
centre, which is no model of a block fed through its M9 pins (a trial of it
read 6.1% at the centre of ``u_stripe0`` and 4.8% in the south margin, where
the block alone reads 1.74%). The flat timing rests
on the flow's extraction of each level, not on sign-off's. The grid stage's
own checks (straps on the copies' pins, nothing over the copies but M9
straps on pins) have not been seen failing on a bad input.
