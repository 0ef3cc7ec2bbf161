Integration trial on the views of sram_branches
===============================================

The trial level ``cup_pair`` was laid out with two copies of the block, each
read from the committed LEF and Liberty views of run sram_branches and from
its GDS, netlist and parasitics as ``make views`` builds them. Its floorplan,
grid and clock tree are described in integration/layout.rst. The top holds
2,052 cells besides fill and taps (444 flops, 250 port buffers, 226 hold
buffers and 76 clock buffers), 1,361 of them from synthesis.

Stages
------

Slacks are the flow's own, setup at SS and hold at FF, on extracted wires at
the final stage. The last global route left one track of overflow, and
detailed routing ended without violations.

===============  ==========  =========
stage            setup (ps)  hold (ps)
===============  ==========  =========
placed           +80.8       (ideal)
clock tree       +43.8       +6.5
global route     +24.6       +7.1
final            +31.7       +6.3
===============  ==========  =========

Faults found on the way
-----------------------

* The block's LEF obstructs all of M9, and its M9 pins end 2.15 um inside
  its edges. The top's straps that cross that gap to reach the pins gave 88
  shorts in the router's check. The trial reads a copy of the abstract with
  M9 opened in the gaps, 1.0 um wider than each pin for the spacing of wide
  M9 (integration/scripts/block_lef.py). The script first checks in the
  block's GDS that its M9 is exactly the pins and that the gaps hold no M9,
  and ``make pair-lef-selftest`` shows it refusing a LEF whose pin the GDS
  does not draw. The view itself was left as it is: extending the block's
  M9 straps to its edges would let a top read it directly, and is listed
  for the next layout of the block.
* With a hold margin of zero or more the router padded every narrowly met
  hold path, which put about 1,500 buffers into this top. Hold is repaired
  to 6 ps at the ends that miss it alone.
* The register policy of the block's synthesis script gave 1,510 cells
  against the 1,500 that the trial's limits allow. The trial's synthesis
  leaves it out; every register keeps its name and polarity, and the
  equivalence and register checks pass.

Clock balance
-------------

The copies' clock pins see the clock 154.6 and 153.1 ps after the top's pin
at SS (1.5 ps apart, against at most 20 ps) and 101.8 and 99.6 ps at FF. The
slices are balanced to each copy's pin plus the middle of the views'
insertion range. The flat run measures against the block's own reference
register instead, and there the output slices come up to 18.3 ps early at SS
and 9.8 ps at FF, because the middle of the range lies below the block's
mean arrival. From the flat run (``make pair-flat``)::

    corner sink         arrival    offset
    SS   u_stripe0      375.2            (u_linebuf.u_bank[1].held_luma[101]$_DFFE_PP_/CLK)
    SS   u_input0       372.7      -2.6
    SS   u_output0      358.3     -16.9
    SS   u_stripe1      374.1            (u_linebuf.u_bank[1].held_luma[101]$_DFFE_PP_/CLK)
    SS   u_input1       370.0      -4.1
    SS   u_output1      355.8     -18.3

Flat timing
-----------

``make pair-flat`` times the trial twice in each mode, once with the copies
as their Liberty views and once flat, with each copy's final netlist and
parasitics under its instance, setup at SS and hold at FF each in a session
of its own. Both modes pass flat: +18.2 ps of setup and +8.0 ps of hold in
``func``. Every boundary between a slice and a copy agrees within 9 ps::

    func boundary              setup SS    Liberty    diff    hold FF    Liberty    diff
    u_input0 -> u_stripe0         479.5      471.4    +8.1       40.3       34.4    +5.9
    u_stripe0 -> u_input0         345.6      344.1    +1.5       81.0       89.0    -8.0
    u_output0 -> u_stripe0        453.4      453.8    -0.4       47.2       43.0    +4.2
    u_stripe0 -> u_output0        405.9      404.5    +1.4       33.5       40.6    -7.1
    u_input1 -> u_stripe1         478.1      470.2    +7.9       35.2       29.0    +6.2
    u_stripe1 -> u_input1         346.4      344.9    +1.5       80.8       89.1    -8.3
    u_output1 -> u_stripe1        451.7      452.3    -0.6       54.3       49.9    +4.4
    u_stripe1 -> u_output1        423.1      421.5    +1.6       35.1       42.4    -7.3

The Liberty views are optimistic by up to 8.3 ps on hold from a copy's
outputs, so a top should keep that much hold margin on the block's outputs.
``make pair-flat-selftest`` reads ``u_stripe1`` without its parasitics, and
the script fails::

    FAIL u_stripe1: 51731 drivers without parasitics
    FAIL hold slack -21.599874 ps at FF

In the shift mode the timer passes no clock edge through the copies' clock
gates with ``scan_en`` high, so the copies' gated registers are not timed
flat in that mode, and the clock balance is read in ``func`` alone.

Sign-off
--------

The full run of ``cup_pair`` with ``--record`` followed the block's run
with ``--release`` (SIGNOFF PASS, 30 checks) on the same GDS and RTL, on
commit 3e4454b. It ended open on the two checks that its locked limits stop
(excerpt of its report)::

    setup/func/SS   0.03401 ns (at least 0), s0_vout_ready to u_output0.skid[3]$_DFFE_PP_/D
    hold/func/FF    0.002175 ns (at least 0)
    port_skew/func/SS/clk 0.012318 ns (at most 0.0444); 0 of 428 port registers over
    mutants         28 of 30 caught (1 others proved equivalent); control 19 of 20 caught (2 set aside)
    PASS  levels       1 of 1 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed   (209 of the die's 1044 windows)
    OPEN  power        power.macro_mw: fakeram7_256x256 must be a macro of the layout, with a power above zero
    OPEN  ir           the same
    SIGNOFF OPEN cup_pair (not signed off): 26 passed; open: power, ir

The bench ran all eight runs of the trial, both stripes bit-exact against
the model, with the IT-6 ring test in each. Coverage at this level was 99.4 %
of lines and 98.1 % of branches. Three mutants survive at this level, and
each is a weakness of the trial's bench rather than of the block's:
``u_stripe1.u_reset_core.reset`` stuck at 0 (the trial's resets are shared
and no run resets one copy in mid-traffic), a constant bit in the chroma
clamp of ``u_stripe1.u_window`` and ``u_stripe0.u_linebuf.fetch_bank[3]``
stuck at 1 (the block's own bench catches both).

Not checked here
----------------

The trial's drop was not measured (signoff/pending). The flat timing rests
on the flow's extraction of each level, not on sign-off's. The grid stage's
own checks (straps on the copies' pins, nothing over the copies but M9
straps on pins) have not been seen failing on a bad input.
