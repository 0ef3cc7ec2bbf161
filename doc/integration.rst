Integration notes
=================

Hyannis-CUP is delivered as one flat hard block, ``hyannis_cup``, for the
chip's picture-quality processor, which places two copies, one for each
vertical stripe. This page gives what the top level needs to place, clock,
power and time the block. Ports and the programmable fields are in the
interface specification. Figures are those of the run spare_cells, the
database of release 1.2 (runs/README.rst), unless a row names another.

Outline and pins
----------------

The block is 241.812 um wide and 153.36 um tall (37,084.3 um2, 1.58:1), with
its origin at the southwest corner. It is placed R0. Signal pins lie on the
die edge, 0.108 um apart within a group.

=========================  =====  =====  ==================================
pins                       edge   layer  position along the edge (um)
=========================  =====  =====  ==================================
``vin_cb[9:0]``            west   M4     y 58.86 to 59.72
``vin_cr[9:0]``            west   M4     y 59.82 to 60.68
``vin_eol``                west   M4     y 60.78
``vin_luma[19:0]``         west   M4     y 60.88 to 62.70
``vin_ready``              west   M4     y 62.80
``vin_sof``                west   M4     y 62.89
``vin_valid``              west   M4     y 62.99
``vout_eol``               east   M4     y 27.66
``vout_pixel[59:0]``       east   M4     y 27.76 to 33.42
``vout_ready``             east   M4     y 33.52
``vout_sof``               east   M4     y 33.61
``vout_valid``             east   M4     y 33.71
``clk``                    south  M5     x 2.70
``rst_n``                  south  M5     x 3.80
``ring_clk``               south  M5     x 4.86
``rst_ring_n``             south  M5     x 5.96
``ring_in``                south  M5     x 7.02
``ring_shift``             south  M5     x 8.12
``ring_commit``            south  M5     x 9.18
``ring_out``               south  M5     x 10.28
``ring_pending``           south  M5     x 11.34
``scan_en``                south  M5     x 12.44
``scan_in[8:0]``           south  M5     x 13.50 to 22.14
``scan_out[8:0]``          south  M5     x 23.24 to 31.88
=========================  =====  =====  ==================================

Signals of the block use M1 to M7. M8 and M9 carry power only, and the
abstract obstructs all of M8 and M9 over the block apart from its supply
pins.

Power
-----

``VDD`` and ``VSS`` are pins on M9, 22 straps of each net 1.8 um wide,
running north-south from the south edge to the north edge on a pitch of
10.8 um. A top's
M9 straps must lie exactly on these pins, so a copy is placed on the top's
M9 pitch, and the top's M8 must stay off the block.

The grid was sized for the chip's bumps, about 43 um apart on every fourth
M9 strap of each rail. The drop analysis feeds each rail at 18 points where
such a strap crosses an M8 strap of the block:

=====  ============================================  ==========================
rail   x of the fed straps (um)                      y of the feed points (um)
=====  ============================================  ==========================
VDD    7.76, 50.96, 94.16, 137.36, 180.56, 223.76    29.36, 72.56, 115.76
VSS    4.16, 47.36, 90.56, 133.76, 176.96, 220.16    36.56, 79.76, 122.96
=====  ============================================  ==========================

With these points the static drop at the workload's power is 1.75% on VDD
and 1.57% on VSS, against the specification's 3% per rail. In a hierarchy
the drops of the levels add, so the chip's grid must leave the block that
share of the supply (a bound: the flat analysis of the trial in section
Drop across both levels gives less). The power at the workload at TT is 66.38 mW, of which
39.84 mW are the SRAM macros. Every power figure that rests on the macros is
an estimate: they have only a typical view, and the analysis adds 3.0 mW
for each 256x256 and 0.6 mW for each 256x32.

Clocks and timing
-----------------

The block is timed with its clock latency propagated from the ``clk`` pin.
From the extracted layout, without derates, the registers see the clock
248.2 to 281.0 ps after the pin at SS and 162.2 to 183.1 ps at FF, with a
mean of 265.8 ps at SS and 172.1 ps at FF (sign-off's clock figures). The
SRAM clock pins come 206.2 to 222.0 ps after the pin at SS and 132.7 to
143.5 ps at FF. The Liberty views carry the insertion delay that a top balances
to as the ``clk`` pin's ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs. The neighbouring stages of the chip should be clocked at the block's
mean register arrival, because the block's port budgets count from there.

=========================  =======  =============  ==============
ports                      mode     input delay    output delay
=========================  =======  =============  ==============
``vin_*``, ``vout_ready``  func     400 ps
``vout_*``, ``vin_ready``  func                    355 ps
``ring_*``                 func     5 ns           5 ns
every port                 shift    2 ns           2 ns
=========================  =======  =============  ==============

Every video output is driven straight from a flop, and every video input
but ``vout_ready`` goes straight into a flop. The ring clock is asynchronous
to the core clock.

The reset pins are asynchronous. ``rst_n`` must be held low for at least 8
``clk`` cycles and ``rst_ring_n`` for at least 4 ``ring_clk`` cycles, with
both asserted at power-up. The first ``ring_shift`` after ``rst_ring_n``
rises may come at the fifth ``ring_clk`` edge. Where two copies share the
ring reset, they may leave it a cycle apart, so the first shift then waits
one ring cycle more.

Scan
----

In scan shift both clocks run at 200 MHz and ``scan_en`` is high. The
SDFH scan flops have only an inverted output, so a chain inverts its data
at every stage, and the chain ends with an inverter where it would
otherwise invert overall. The chains are stitched along the clock tree, so
a chain's flops lie in the tree's regions rather than in a stripe of the
block. The chains, their order and each flop's polarity are written with the
layout (``scan_chains.txt``). From release 1.2 the chains also hold the
120 spare flops (110 on ``clk`` and 10 on ``ring_clk``), which shift like any
other flop and hold a constant in ``func``.

=====  ============  ==============  ======  ==============================
chain  clock         ports           flops   scan_out against scan_in
=====  ============  ==============  ======  ==============================
0      ``clk``       bit 0           1,159   true
1      ``clk``       bit 1           1,159   true
2      ``clk``       bit 2           1,160   true
3      ``clk``       bit 3           1,159   true
4      ``clk``       bit 4           1,159   true
5      ``clk``       bit 5           1,160   true
6      ``clk``       bit 6           1,159   true
7      ``clk``       bit 7           1,160   true
8      ``ring_clk``  bit 8           362     true
=====  ============  ==============  ======  ==============================

Views
-----

The hand-off views are those of release 1.2 with the ring's commit rule
mended in metal (eco/ring_commit/README.rst). ``make eco-views
ECO=ring_commit`` builds them from the mended layout under
build/hyannis_cup/eco/ring_commit/views. The LEF and the three Liberty files
are committed under eco/ring_commit/views as well, and the sign-off run
holds the committed files to the ones built again (its check ``rebuilt``).
The views of the frozen layout, from ``make views``, stand under views/.
The mended LEF is theirs beyond its generator line, and the mended Liberty
has their pins and arcs, with ``ring_commit``'s setup constraint 32.3 ps
longer and its hold constraint 24.8 ps shorter at SS. Every other arc moves
by less than 2 ps.

============================  ===============================================
view                          content
============================  ===============================================
``hyannis_cup.gds``           layout, cells and macros merged
``hyannis_cup.lef``           abstract with pins, obstructions and M9 supplies
``hyannis_cup_slow.lib``      timing model at SS (0.63 V, 100 C)
``hyannis_cup_typical.lib``   timing model at TT
``hyannis_cup_fast.lib``      timing model at FF
``hyannis_cup.v``             final netlist with scan
``hyannis_cup.spef``          parasitics of the final layout
``hyannis_cup.sdc``           the functional-mode constraints
============================  ===============================================

Each timing model is written in a session with only its own corner loaded,
because a session with several corners gives the fast view the slow clock
to output and hides hold misses at the top. The models are written from the
functional constraints without the port driving cells, so the driver is not
counted into every arc. Each Liberty header marks the block's power figures
as resting on estimated SRAM power.

Integration trial
-----------------

The views were read by a trial chip level, ``cup_pair`` (integration/),
which places two copies as the chip will and times them as its integrator
would. The copies stand R0 one above the other on the top's M9 pitch, 172.8
um apart (four bump rows), with register slices of the neighbouring stages
at the west and east margins. The top's M9 straps lie on the copies' M9
pins and its grid is fed in the block's bump pattern. The record is
runs/pair_trial.rst and the trial's own description integration/layout.rst.

What the trial showed:

* The first trial found the LEF's M9 pins ending 2.15 um inside the block's
  edges, under an obstruction of all of M9, so a top strap that crossed the
  edge to reach a pin was a short. The block's M9 straps now run to its
  edges, the pins with them, and the trial reads the committed LEF as it
  stands.
* The Liberty views time the boundary paths as the flat netlists do: the
  slack of every path between a slice and a copy agrees within 2.1 ps of
  setup at SS and 1.9 ps of hold at FF on release 1.1's views, and within
  1.9 and 1.2 ps on release 1.2's, and within 1.9 and 1.0 ps on release
  1.2's views with the ring's mend (flat timing with each copy's final
  netlist and parasitics, one corner a session). An earlier reading of up to
  8.3 ps came from the flat timing itself, which had loaded both corners in
  one session, so the fast corner took the slow libraries' pin
  capacitances.
* The insertion delay in the views is a range. With the slices balanced to
  its middle, they were clocked 4.4 to 9.1 ps after the block's reference
  register at SS and 2.2 to 9.5 ps before it at FF on release 1.1's views,
  7.5 to 17.8 ps before it at SS and 12.4 to 19.4 ps before it at FF on
  release 1.2's, and 1.2 to 7.0 ps after it at SS and 5.1 to 7.5 ps before
  it at FF on the mended views. A chip should balance
  its neighbouring stages to the block's mean register arrival given above.
* With each copy counted at its own run's 66.38 mW, the trial on the
  mended views draws 134.21 mW, and its drop is 1.82% on VDD and 1.72% on
  VSS, worst at the top's own cells (a clock buffer in the west margin and
  a register of the east slice). Its drop analysis takes each copy's current at the nodes of
  the copy's M9 pin shapes (the middle and the ends of each pin), not
  through the block's own grid, so the drop inside a copy is the block's
  own figure above.

Drop across both levels
~~~~~~~~~~~~~~~~~~~~~~~

``make pair-flat-ir`` analyses the trial's grid and both copies' grids and
cells as one layout, fed only at the top's 48 bump points of each rail
(integration/scripts/flat_power_grid.py writes the flat DEF, with each
copy's cells and supply shapes moved to its place, and
integration/scripts/flat_power_grid.tcl runs the static analysis). Every
cell takes its power from the last sign-off runs of the trial and of the
block, the SRAMs their estimates of 3.0 and 0.6 mW on top, so the layout
carries the trial's 134.21 mW (the trial on the mended views, run
ring_commit). M1 to M7 and the vias take the platform's
RC settings at minimum width, and M8 and M9, which those leave out, the
extraction rules' (0.338 and 0.356 ohm per square). ``make
pair-flat-ir-block`` runs the same analysis on the block alone at its own
18 bumps as a calibration.

=====================================  ===============  ===============
worst static drop                      VDD              VSS
=====================================  ===============  ===============
block alone, sign-off                  1.75%            1.57%
block alone, own analysis              1.62%            1.46%
block alone, M8 and M9 at 0.401        1.753%           1.574%
trial, sign-off (one level)            1.82%            1.72%
trial flat, both levels                1.465%           1.440%
trial flat, M8 and M9 at 0.401         1.579%           1.549%
=====================================  ===============  ===============

With M8 and M9 at M7's 0.401 ohm per square, the own analysis of the block
gives the sign-off figures to within 0.01 mV, so the two analyses differ
only in those two layers. From the bumps down to a cell inside a copy, the
drop is at most 1.58% on either rail, worst at bank 0's narrow SRAM of the
north copy, and the top's own cells see at most 0.99% in the margins. The
rows of the block alone and those with M8 and M9 at 0.401 ohm per square
were analysed on the trial before the mend, whose copies and their powers
the mend leaves as they were; the flat run of both levels was repeated on
the mended trial and gave the same 1.465% and 1.440%.
Both levels together therefore drop less than either one-level analysis
gives, because in the flat layout each copy's current spreads through its
own grid to every bump above it rather than entering at the nodes of its
pin shapes. The statement above that the levels' drops add is a bound,
not the chip's figure. The flat run takes about 17 minutes at four
threads and 8 GB; it stops with a FAIL line on a missing input, a power
entry that matches no instance, an instance without power, a power total
off the sign-off's, a bump off its strap or a rail without a result (seen
on an instance power file cut short: ``FAIL ... line 296395 is not an
instance power``).

No acceptance beyond the trial is claimed: the views have not been read by
the chip's own flow.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade (release 1.4) has release 1.2's ports, pins, outline,
M9 supply pins and LEF, byte for byte, so it takes release 1.2's slot and
bumps. Its views with the ring's mend are in eco/ring_commit/views_1200 and
are built by ``make grade-ring-commit``, those of its frozen layout in
views/hyannis_cup_1200 by ``make grade-views``. Its Liberty has the same
pins and arcs as release 1.2's. The
top runs ``clk`` at 833 ps, the port budgets stay as given above, and the
neighbouring stages should be balanced to the grade's own mean register
arrival, which its views give.

From the grade's extracted layout, the SRAM clock pins come 230.5 to 245.8
ps after the ``clk`` pin at SS and the registers 250.7 to 307.6 ps, and
every SRAM leads its earliest driving register by at least 27.6 ps at FF.

The trial was repeated on the mended grade's views as ``cup_pair_1200``,
with the top's clock at 833 ps (``make pair-1200-final pair-1200-flat``).
Flat timing of the two copies with their final netlists and parasitics
passes in both modes: setup +28.3 ps at SS and hold +9.1 ps at FF in
``func``, and +2,268.9 and +9.6 ps in ``shift``. The slack of every path
between a slice and a copy agrees with the Liberty views within 2.6 ps. The
slices are clocked 2.4 to 20.7 ps after the copies' reference register at
SS and 10.1 ps before to 5.1 ps after it at FF.

The full-width derivative
-------------------------

``hyannis_cup_fw`` (release 1.5) carries one copy across a whole 8K picture
at 60 Hz. It has the base's ports pin for pin and the base's edges, but an
outline, pin places, M9 supply pins and views of its own. Its views with
the ring's mend are in eco/ring_commit/views_fw (``make fw-ring-commit``),
those of its frozen layout in views/hyannis_cup_fw (``make fw-views``).
Figures are those of run full_width, which the mend leaves as they were
(run ring_commit).

The block is 318.222 um wide and 200.88 um tall (63,924.4 um2, 1.58:1), with
its origin at the southwest corner, and is placed R0. Signal pins lie on the
die edge, 0.108 um apart within a group, and the video pins stand in the
band between the two macro rows.

=========================  =====  =====  ==================================
pins                       edge   layer  position along the edge (um)
=========================  =====  =====  ==================================
``vin_cb[9:0]``            west   M4     y 106.38 to 107.24
``vin_cr[9:0]``            west   M4     y 107.34 to 108.20
``vin_eol``                west   M4     y 108.30
``vin_luma[19:0]``         west   M4     y 108.40 to 110.22
``vin_ready``              west   M4     y 110.32
``vin_sof``                west   M4     y 110.41
``vin_valid``              west   M4     y 110.51
``vout_eol``               east   M4     y 100.24
``vout_pixel[59:0]``       east   M4     y 100.33 to 106.00
``vout_ready``             east   M4     y 106.09
``vout_sof``               east   M4     y 106.19
``vout_valid``             east   M4     y 106.28
south pins                 south  M5     as the base's, ``clk`` at x 2.70
=========================  =====  =====  ==================================

The configuration chain is 175 bits, one copy a chip. ``width_words`` takes
bits 14 to 4 (11 bits, power-on default 2047), every field above it moves
up one bit from release 1.3's, and ``video_range`` is bit 174. A host that
shifts release 1.3's 174 bits leaves every field above ``width_words`` a
bit low. The fields and their defaults are in the specification's section
Full-width derivative.

The grid is the base's, with M9 straps of 1.8 um on a 10.8 um pitch out to
the die edge, and the chip's bumps on every fourth strap of a rail, 43.2 um
apart: VDD at x 7.76 + 43.2 k and y 29.36 + 43.2 j, VSS at x 4.16 + 43.2 k
and y 36.56 + 43.2 j (k from 0 to 7, j from 0 to 3). On the workload at TT
the block draws 117.33 mW, of which the sixteen SRAMs' 79.68 mW rest on the
specification's estimates, and the static drop from those bumps is 1.94% on
VDD and 1.78% on VSS.

Clock timing and budgets are the base's. From the extracted layout, the
SRAM clock pins come 253.9 to 274.5 ps after the ``clk`` pin at SS and the
registers up to 323.7 ps, and the mean register arrival, to which the
neighbouring stages are balanced, is 307.2 ps at SS, 242.1 ps at TT and
207.6 ps at FF (the Liberty views carry it). Every sink lies within 425 um
of the ``clk`` pin.
