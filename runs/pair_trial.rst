Integration trial on the views
==============================

The trial level ``cup_pair`` was laid out with two copies of the block, each
read from the committed LEF and Liberty views of run packed_arrays and from
its GDS, netlist and parasitics as ``make views`` builds them. Its floorplan,
grid and clock tree are described in integration/layout.rst. The top holds
2,081 cells besides fill and taps, 1,359 of them from synthesis and 444 of
them flops.

Stages
------

Slacks are the flow's own, setup at SS and hold at FF, on extracted wires at
the final stage. The first global route left 7 tracks over on 7 gcell
edges and the last 2, and detailed routing ended without violations.

===============  ==========  =========
stage            setup (ps)  hold (ps)
===============  ==========  =========
clock tree       +57.5       +6.1
global route     +100.7      +6.1
final            +92.9       +6.1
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

The slices are balanced to each copy's pin plus the middle of the views'
insertion range. The flat run measures against the block's own reference
register instead, and there the slices come 12.2 to 17.7 ps early at SS and
12.0 to 16.4 ps at FF, because the middle of the range (the SRAM clocks at
its low end) lies below the block's mean register arrival. Every boundary
still meets setup and hold (below). From the flat run (``make pair-flat``)::

    corner sink         arrival    offset
    SS   u_stripe0      367.5            (u_linebuf.u_bank[3].held_chroma[16]$_DFFE_PP_/CLK)
    SS   u_input0       355.4     -12.2
    SS   u_output0      351.0     -16.5
    SS   u_stripe1      368.9            (u_linebuf.u_bank[3].held_chroma[16]$_DFFE_PP_/CLK)
    SS   u_input1       355.3     -13.7
    SS   u_output1      351.3     -17.7
    FF   u_stripe0      239.6            (u_linebuf.u_bank[3].held_chroma[16]$_DFFE_PP_/CLK)
    FF   u_input0       227.4     -12.2
    FF   u_output0      227.6     -12.0
    FF   u_stripe1      241.0            (u_linebuf.u_bank[3].held_chroma[16]$_DFFE_PP_/CLK)
    FF   u_input1       226.7     -14.4
    FF   u_output1      224.6     -16.4

Flat timing
-----------

``make pair-flat`` times the trial twice in each mode and corner, once with
the copies as their Liberty views and once flat, with each copy's final
netlist and parasitics under its instance. Each session loads one corner
only, setup is judged at SS and hold at FF. Both modes pass flat: +27.0 ps
of setup and +6.1 ps of hold in ``func``. Every boundary between a slice and
a copy agrees within 1.5 ps of setup and 1.0 ps of hold::

    func boundary              setup SS    Liberty    diff    hold FF    Liberty    diff
    u_input0 -> u_stripe0         454.4      454.9    -0.5       38.6       37.9    +0.7
    u_stripe0 -> u_input0         293.7      292.2    +1.5      110.6      111.3    -0.7
    u_output0 -> u_stripe0        402.7      403.4    -0.7       56.1       55.1    +1.0
    u_stripe0 -> u_output0        460.2      458.7    +1.5       39.2       40.0    -0.8
    u_input1 -> u_stripe1         458.0      458.6    -0.6       36.1       35.3    +0.8
    u_stripe1 -> u_input1         321.3      319.9    +1.4      114.8      115.5    -0.7
    u_output1 -> u_stripe1        408.1      408.7    -0.6       50.2       49.2    +1.0
    u_stripe1 -> u_output1        441.8      440.4    +1.4       41.5       42.2    -0.7

The flat worst setup path lies inside a copy, which the Liberty run does not
time, so the two worst figures differ while every boundary agrees.
``make pair-flat-selftest`` reads ``u_stripe1`` without its parasitics, and
the script fails at both corners, for example at FF::

    FAIL top: 222 drivers without parasitics
    FAIL u_stripe1: 49206 drivers without parasitics
    FAIL hold slack -32.058578 ps at FF
    FLAT TIMING FAIL flat func FF: 3 failures

In the shift mode the timer passes no clock edge through the copies' clock
gates with ``scan_en`` high, so the copies' gated registers are not timed
flat in that mode, and the clock balance is read in ``func`` alone.

Sign-off
--------

The full run of ``cup_pair`` with ``--record`` followed the block's run
with ``--record`` (SIGNOFF PASS, 29 checks passed) on the same GDS and RTL,
and was made on commit 6b2bdd4. It ended SIGNOFF PASS (excerpt of its
report)::

    setup/func/SS   0.12176 ns (at least 0), s1_vout_ready to u_output1.skid[39]$_DFFE_PP_/D
    hold/func/FF    0.006513 ns (at least 0), u_input1.skid[23]$_DFFE_PP_/QN to u_input1.head[22]$_DFFE_PP_/SI
    port_skew/func/SS/clk 0.0071802 ns (at most 0.0444); 0 of 428 port registers over
    mutants         29 of 30 caught; control 19 of 20 caught (2 set aside)
    PASS  levels       1 of 1 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed   (209 of the die's 1044 windows)
    SIGNOFF PASS cup_pair: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

After the block's run with ``--release`` on commit 13c6ab4, the trial's run
with ``--release`` on the same commit ended ``SIGNOFF PASS cup_pair: 29
passed`` with the same figures.

Power and drop
--------------

The power check counts each copy with the power of its own sign-off run and
times the top's own cells on the trial's workload at TT. The SRAM part of
each copy's figure rests on 3.0 mW for each 256x256 and 0.6 mW for each
256x32 and on typical-only views, so it is an estimate.

=======================  ==========  ==============================
part                     power (mW)  of which
=======================  ==========  ==============================
``u_stripe0``            66.22       SRAMs 39.83 (an estimate)
``u_stripe1``            66.22       SRAMs 39.83 (an estimate)
top's own cells          1.42        clock 0.55, sequential 0.68,
                                     combinational 0.19, leakage
                                     0.005
total                    133.87
=======================  ==========  ==============================

The drop is judged at 3% per rail with the bumps of the block's pattern as
ideal sources (48 points on each rail). The worst node of each rail lies in
the east margin, in the output slice of ``u_stripe0``, 38 um east of the
last bump column:

====  =========  ==============================================
rail  drop       worst node
====  =========  ==============================================
VDD   1.83%      12.8 mV at ``u_output0.head[55]``, (285.3, 45.6)
VSS   1.81%      12.7 mV at ``output242``, (286.8, 39.4)
====  =========  ==============================================

The analysis takes a copy as a cell with its supply pins, not as the
block's own grid. The voltage file holds one terminal for each copy and
rail, at the copy's centre, and the current file shows where the copy's
current leaves the top's M9 straps: at the nodes where the analysis joins
each of the copy's M9 pin shapes, that is at the middle of each full-height
pin and at its two ends. Along a strap over a copy the current does not
change between those nodes. The largest part enters at the middle row and
only on the six straps of each rail that carry a bump, for example 9.98 mA
from the bump 4.1 um south of ``u_stripe0``'s middle row and 1.07 mA from
the next bump north, on the strap at x = 31.52 um. The rest enters at the
ends of the pins, where the top's M8 in the margins and the channel joins
the straps. The table gives the current on the strap segments that end at
those nodes, summed over the rail's straps, and how many straps carry more
than a microampere there (integration/scripts/grid_entry.py on the ir
check's files). At the middle row both segments carry current into the
node. At an end, a strap between a bump and the M8 also carries current
past the node, so the end rows overstate what enters there::

    copy       rail      terminal (um) row y (um) current (mA) straps
    u_stripe0  VDD     (144.92, 89.64)      12.98         9.10     22
    u_stripe0  VDD     (144.92, 89.64)      89.64        66.28      6
    u_stripe0  VDD     (144.92, 89.64)     166.30        20.01     22
    u_stripe1  VDD    (144.92, 262.44)     185.78        15.21     22
    u_stripe1  VDD    (144.92, 262.44)     262.44        58.67      6
    u_stripe1  VDD    (144.92, 262.44)     339.10        21.20     22
    u_stripe0  VSS     (141.32, 89.64)      12.98        27.06      6
    u_stripe0  VSS     (141.32, 89.64)      89.64        64.07      6
    u_stripe0  VSS     (141.32, 89.64)     166.30         6.51     22
    u_stripe1  VSS    (141.32, 262.44)     185.78        26.78      6
    u_stripe1  VSS    (141.32, 262.44)     262.44        63.39      6
    u_stripe1  VSS    (141.32, 262.44)     339.10         5.45     22

Each copy draws 94.6 mA from each rail at 0.7 V, of which 66.3 mA of
``u_stripe0``'s VDD current enters at its middle row. At the copies'
terminals the analysis reads 9.2 and 8.1 mV (1.31% and 1.16%) on VDD and
5.6 mV (0.80%) on VSS. Nearly all of it lies on the 4.1 um of strap between
the nearest bumps and the middle-row nodes, which carry each copy's current
in six points. In the chip those bumps feed the copy's own grid directly,
and the copy's own run (1.74% VDD, 1.57% VSS) already holds that path, so
the two figures do not add. That rests on this reading of the files, not on
one analysis of both levels.

Not checked here
----------------

No analysis covers both levels at once: the drop inside a copy is its own
run's, and the trial's analysis joins each copy only at its pin shapes'
nodes (above). The flat timing rests on the flow's extraction of each
level, not on sign-off's. The grid stage's own checks (straps on the copies'
pins, nothing over the copies but M9 straps on pins) have not been seen
failing on a bad input. Only the default draw of the kit's deck (209 of the
die's 1,044 windows) was run on this layout.
