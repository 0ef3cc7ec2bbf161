Integration trial on the views
==============================

The trial level ``cup_pair`` was laid out with two copies of the block, each
read from the committed LEF and Liberty views of run hold_recovery (release
1.1) and from its GDS, netlist and parasitics as ``make views`` builds them.
Its floorplan, grid and clock tree are described in integration/layout.rst.
The top holds 2,089 cells besides fill and taps, 1,359 of them from
synthesis and 444 of them flops. The figures below are those of release
1.1; the trial on the views of release 1.0 (run packed_arrays) is summed up
at the end.

Release 1.2
-----------

On the views of release 1.2 (run spare_cells) the trial was laid out again
with the same flow but for one change. On the release commit 5937999 its
full runs with ``--record`` (28 checks passed) and with ``--release`` (29
passed) ended SIGNOFF PASS after the block's passing runs, with the same
figures as its first passing run::

    PASS  levels       ... hyannis_cup build/signoff/hyannis_cup/report.json says PASS
    PASS  ir           drop/VDD 1.8821 % (at most 3), 13.2 mV at clkbuf_leaf_23_clk (284.31, 35.91)
                       drop/VSS 1.7743 % (at most 3), 12.4 mV at _1418_ (286.119, 39.96)
    SIGNOFF PASS cup_pair: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

The first run failed sign-off's port-buffer check (``1 ports meet logic with
no buffer or pad between: rst_n``). ``buffer_ports`` gave ``rst_n`` no
buffer, the placement repair hung two buffers on its net, and the hold repair
after the tree removed one of them and put ``u_stripe0``'s reset pin on the
port's net. Every input port now gets a buffer of its own, by hand where
``buffer_ports`` gives none, held by dont_touch (integration/flow/
repair_place.tcl). The flow's own slacks were then +28.3, +37.4 and +44.5 ps
of setup at SS and +6.9, +6.3 and +8.4 ps of hold at FF after the tree, at
global route and on the final layout.

==========================  =================  =================
figure                      release 1.1        release 1.2
==========================  =================  =================
setup slack, SS             +92.2 ps           +52.7 ps
hold slack, FF              +5.9 ps            +6.9 ps
power                       132.99 mW          134.23 mW
each copy                   65.82 mW           66.38 mW
top's own cells             1.36 mW            1.47 mW
drop, VDD and VSS           1.84%, 1.74%       1.88%, 1.77%
flat, setup and hold        +34.4 ps, +6.2 ps  +30.0 ps, +8.4 ps
boundaries against flat     within 2.1 ps      within 1.9 ps
==========================  =================  =================

The worst setup path is now the top's own input ``s1_vout_ready`` into the
skid registers of its output slice (+52.7 ps), through the port buffer and
two hold buffers behind it; the run did not compare it path by path with
release 1.1. Flat timing (``make pair-flat``) passed in both modes, +2,266.2
ps of setup and +8.4 ps of hold in ``shift``. The sections below give the
trial's figures of release 1.1 unless they say otherwise.

Stages
------

Slacks are the flow's own, setup at SS and hold at FF, on extracted wires at
the final stage. The first global route left 277 tracks over on 277 gcell
edges, 276 of them short of tracks, and the router's own rerouting ended
with none over. Detailed routing ended without violations.

===============  ==========  =========
stage            setup (ps)  hold (ps)
===============  ==========  =========
clock tree       +52.5       +6.5
global route     +81.8       +7.8
final            +88.5       +6.2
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
register instead, and there the slices come 4.4 to 9.1 ps late at SS and
2.2 to 9.5 ps early at FF: the views' range (the SRAM clocks at its low end)
moves with the corner differently from the block's mean register arrival.
Every boundary still meets setup and hold (below). From the flat run
(``make pair-flat``)::

    corner sink         arrival    offset
    SS   u_stripe0      374.3            (u_classifier.threshold[10]$_DFFE_PP_/CLK)
    SS   u_input0       378.7      +4.4
    SS   u_output0      383.0      +8.7
    SS   u_stripe1      372.5            (u_classifier.threshold[10]$_DFFE_PP_/CLK)
    SS   u_input1       381.6      +9.1
    SS   u_output1      379.5      +7.0
    FF   u_stripe0      239.3            (u_classifier.threshold[10]$_DFFE_PP_/CLK)
    FF   u_input0       232.9      -6.5
    FF   u_output0      237.1      -2.2
    FF   u_stripe1      243.0            (u_classifier.threshold[10]$_DFFE_PP_/CLK)
    FF   u_input1       235.8      -7.2
    FF   u_output1      233.5      -9.5

Flat timing
-----------

``make pair-flat`` times the trial twice in each mode and corner, once with
the copies as their Liberty views and once flat, with each copy's final
netlist and parasitics under its instance. Each session loads one corner
only, setup is judged at SS and hold at FF. Both modes pass flat: +34.4 ps
of setup and +6.2 ps of hold in ``func``. Every boundary between a slice and
a copy agrees within 2.1 ps of setup and 1.9 ps of hold::

    func boundary              setup SS    Liberty    diff    hold FF    Liberty    diff
    u_input0 -> u_stripe0         448.0      449.0    -1.0       47.9       46.1    +1.8
    u_stripe0 -> u_input0         304.0      302.0    +2.0      105.8      107.3    -1.5
    u_output0 -> u_stripe0        389.2      390.2    -1.0       64.7       62.8    +1.9
    u_stripe0 -> u_output0        425.6      423.5    +2.1       24.7       26.2    -1.5
    u_input1 -> u_stripe1         442.7      443.4    -0.7       46.6       45.7    +0.9
    u_stripe1 -> u_input1         304.8      303.1    +1.7      104.2      105.0    -0.8
    u_output1 -> u_stripe1        389.8      390.5    -0.7       57.6       56.4    +1.2
    u_stripe1 -> u_output1        435.1      433.6    +1.5       30.8       31.7    -0.9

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
and was made on commit 05ae26f. It ended SIGNOFF PASS (excerpt of its
report)::

    setup/func/SS   0.092229 ns (at least 0), scan_in[16] to u_stripe1/scan_in[7]
    hold/func/FF    0.005899 ns (at least 0), u_output1.skid[25]$_DFFE_PP_/QN to u_output1.head[27]$_DFFE_PP_/SI
    port_skew/func/SS/clk 0.0059622 ns (at most 0.0444); 0 of 428 port registers over
    mutants         29 of 30 caught; control 19 of 20 caught (2 set aside)
    PASS  levels       1 of 1 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed   (209 of the die's 1044 windows)
    SIGNOFF PASS cup_pair: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

After the block's run with ``--release`` on commit bc92859, the trial's run
with ``--release`` on the same commit ended ``SIGNOFF PASS cup_pair: 29
passed`` with the same figures.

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

Power and drop
--------------

The power check counts each copy with the power of its own sign-off run and
times the top's own cells on the trial's workload at TT. The SRAM part of
each copy's figure rests on 3.0 mW for each 256x256 and 0.6 mW for each
256x32 and on typical-only views, so it is an estimate.

=======================  ==========  ==============================
part                     power (mW)  of which
=======================  ==========  ==============================
``u_stripe0``            65.82       SRAMs 39.83 (an estimate)
``u_stripe1``            65.82       SRAMs 39.83 (an estimate)
top's own cells          1.36        clock 0.49, sequential 0.68,
                                     combinational 0.19, leakage
                                     0.004
total                    132.99
=======================  ==========  ==============================

The drop is judged at 3% per rail with the bumps of the block's pattern as
ideal sources (48 points on each rail). The worst node of each rail lies in
the east margin, by the output slice of ``u_stripe0``, 28 to 38 um east of
the last bump column:

====  =========  ==============================================
rail  drop       worst node
====  =========  ==============================================
VDD   1.84%      12.9 mV at ``clkbuf_leaf_20_clk``, (275.1, 45.1)
VSS   1.74%      12.2 mV at ``u_output0.head[4]``, (285.8, 41.0)
====  =========  ==============================================

The analysis takes a copy as a cell with its supply pins, not as the
block's own grid. The voltage file holds one terminal for each copy and
rail, at the copy's centre, and the current file shows where the copy's
current leaves the top's M9 straps: at the nodes where the analysis joins
each of the copy's M9 pin shapes, that is at the middle of each full-height
pin and at its two ends. Along a strap over a copy the current does not
change between those nodes. The largest part enters at the middle row and
only on the six straps of each rail that carry a bump, for example about
10 mA from the bump 4.1 um south of ``u_stripe0``'s middle row and 1 mA
from the next bump north, on the strap at x = 31.52 um. The rest enters at
the ends of the pins, where the top's M8 in the margins and the channel
joins the straps. The table gives the current on the strap segments that
end at those nodes, summed over the rail's straps, and how many straps
carry more than a microampere there (integration/scripts/grid_entry.py on
the ir check's files). At the middle row both segments carry current into
the node. At an end, a strap between a bump and the M8 also carries current
past the node, so the end rows overstate what enters there::

    copy       rail      terminal (um) row y (um) current (mA) straps
    u_stripe0  VDD     (144.92, 89.64)      12.98         9.04     22
    u_stripe0  VDD     (144.92, 89.64)      89.64        65.85      6
    u_stripe0  VDD     (144.92, 89.64)     166.30        19.91     22
    u_stripe1  VDD    (144.92, 262.44)     185.78        15.13     22
    u_stripe1  VDD    (144.92, 262.44)     262.44        58.28      6
    u_stripe1  VDD    (144.92, 262.44)     339.10        21.08     22
    u_stripe0  VSS     (141.32, 89.64)      12.98        26.89      6
    u_stripe0  VSS     (141.32, 89.64)      89.64        63.63      6
    u_stripe0  VSS     (141.32, 89.64)     166.30         6.41     22
    u_stripe1  VSS    (141.32, 262.44)     185.78        26.61      6
    u_stripe1  VSS    (141.32, 262.44)     262.44        62.98      6
    u_stripe1  VSS    (141.32, 262.44)     339.10         5.39     22

Each copy draws 94.0 mA from each rail at 0.7 V, of which 65.9 mA of
``u_stripe0``'s VDD current enters at its middle row. At the copies'
terminals the analysis reads 9.1 and 8.1 mV (1.30% and 1.15%) on VDD and
5.6 and 5.5 mV (0.80% and 0.79%) on VSS. Nearly all of it lies on the 4.1 um
of strap between the nearest bumps and the middle-row nodes, which carry
each copy's current in six points. In the chip those bumps feed the copy's
own grid directly, and the copy's own run (1.73% VDD, 1.56% VSS) already
holds that path, so the two figures do not add. That rests on this reading
of the files, not on one analysis of both levels.

Release 1.0
-----------

On the views of release 1.0 (run packed_arrays) the trial's full runs
with ``--record`` on commit 6b2bdd4 and with ``--release`` on commit
13c6ab4 ended SIGNOFF PASS (28 and 29 checks passed): setup +121.8 ps at
SS, hold +6.5 ps at FF, 133.87 mW with each copy at 66.22 mW and 1.42 mW in
the top's own cells, a drop of 1.83% on VDD and 1.81% on VSS, worst at
``u_output0.head[55]`` and ``output242`` in the east margin, and the same
picture of where the copies' current enters. Flat timing passed with
+27.0 ps of setup and +6.1 ps of hold in ``func``, every boundary within
1.5 ps of setup and 1.0 ps of hold of the Liberty views, and the slices
12.2 to 17.7 ps before the block's reference register at SS.

Not checked here
----------------

The sign-off's drop analysis of the trial joins each copy only at its pin
shapes' nodes (above), and the drop inside a copy is its own run's. Since
release 1.4 the project's own flat analysis covers both levels at once
(doc/integration.rst, section Drop across both levels), with at most 1.58%
from the bumps to a cell inside a copy; it is no sign-off check. The flat timing rests on the flow's extraction of each
level, not on sign-off's. The grid stage's own checks (straps on the copies'
pins, nothing over the copies but M9 straps on pins) have not been seen
failing on a bad input. Only the default draw of the kit's deck (209 of the
die's 1,044 windows) was run on this layout.
