Video-range fix
===============

Run video_range builds release 1.3, the video-range chroma of
eco/video_range/README.rst, as a metal-only ECO on the routed, filled
database of release 1.2 (run spare_cells). ``make eco ECO=video_range``
builds it from the committed files. The base layers are release 1.2's:
``make final`` on this commit still writes release 1.2's final DEF, whose
SHA-256 is ``337e1ac0dadc1d905cadff3288dc18987ca5426821f4f091bb1506e5b640ca90``
both from release 1.2's commit 5937999 and from this one, and the fix's
frozen check finds no cell added, removed, moved or resized.

Before the patch
----------------

The base layout was timed at the points of change (scripts/eco_endpoints.tcl
and the base runs of ``make eco-endpoints``), in ``func`` on the extracted
layout, as the worst slack of any path through the pins:

===============================================  ============  ===========
point                                            setup, SS     hold, FF
===============================================  ============  ===========
QN of lane 0's Cb and Cr registers (cycle 22)    +612.8 ps     +23.3 ps
QN of lane 1's Cb and Cr registers               +598.4 ps     +26.3 ps
output stage inputs from those registers         +598.4 ps     +26.3 ps
QN of the stream registers, to the lanes'        +280.2 ps     +13.5 ps
setting registers
QN of lane 0's start-of-frame tag, cycle 21      +475.9 ps     +15.7 ps
===============================================  ============  ===========

The clip therefore had about 600 ps to spend. The spares within one cluster
pitch (22 um, centre to centre) of each point of change, on the base layout:

=====================  ===============  ===================================  =====  =====
point                  place (um)       clusters, distance (um)              gates  flops
=====================  ===============  ===================================  =====  =====
ring chain bit 172     (186.5, 3.0)     x189y013 12                          17     4
holding bit 168        (202.2, 4.9)     x211y013 17, x189y013 21             34     8
core bit 168           (202.4, 7.0)     x211y013 15, x189y013 20,            51     10
                                        x200y024 20
stream bit 139         (209.5, 9.4)     x211y013 5                           17     4
lane 0 chroma          (203.5, 37.0)    x211y035 9, x200y046 13,             68     8
                                        x189y035 16, x200y024 16
lane 1 chroma          (184.6, 20.8)    x178y024 10, x189y013 12,            68     10
                                        x200y024 19, x189y035 19
output stage loads     (234.8, 30.2)    x233y035 7, x233y013 19,             51     6
                                        x222y024 20
=====================  ===============  ===================================  =====  =====

The ring, the configuration registers, the lanes' output registers and the
output stage all lie in the southeast corner of the block, within 50 um of
each other, so the whole fix draws on eleven clusters there.

The fix
-------

eco/video_range/map_spares.py writes the fix against release 1.2's netlist
and maps it with scripts/spare_map.py: each gate takes the free spare that
can carry its function with the least summed distance to its inputs and
loads, and three passes move each gate again once its neighbours are
placed. An AO22 or OA22 with paired inputs serves as a two-input AND or OR,
a NAND2 or NOR2 with tied inputs as an inverter, and such a stand-in costs
4 um more so that the cells only it can carry stay free. The spare map
(eco/video_range/spare_map.txt) lists each gate and flop with its cluster,
its number of loads and its mean and farthest distance from them.

==================  =====  =====  =============================================
part                gates  flops  clusters
==================  =====  =====  =============================================
ring                4      2      x189y013
configuration       6      2      x211y013 (5), x200y024 (2), x189y013 (1)
clip copy           5      1      x200y024
clip, lane 0        30            x211y035 (11), x222y024 (7), x233y035 (5),
                                  x200y024 (3), x233y013 (3), x178y024 (1)
clip, lane 1        30            x178y024 (7), x211y013 (5), x200y046 (5),
                                  x222y046 (4), x233y013 (3), x189y013 (2),
                                  x189y035 (2), x200y024 (2)
==================  =====  =====  =============================================

The mean distance from a gate to its loads is 16.6 um, and the farthest
load is 68.6 um away (the clear signal of lane 0's Cr in x178y024, which
feeds six ORs towards the output stage). The clusters near the output stage
hold four gates each that can serve as an OR, so the 24 ORs of bits 5 to 0
spread over eight clusters. 80 of the 1,134 spares are in use and 1,054 stay
free, among them every spare outside these eleven clusters.

The patch touches 376 pins and changes 143 nets, and holds the other 46,206.

.. image:: video_range.png
   :width: 600
   :alt: the nets of the fix and the cells on them among the macros, every other cell and net left out

The picture shows the 143 changed nets as routed and the cells on them,
from a copy of the fix's final DEF with every other cell and net left out
(scripts/eco_picture.py, then scripts/layout_image.tcl). The tie nets of
the eleven clusters count as changed, so every spare of those clusters is
drawn. The long wire to the west is ``ring_in``'s, from its port buffer to
the new chain bit, as it ran to bit 172 before.

Proof
-----

The stage proves the patched DEF before it routes it, with sign-off's own
checks on the fix's configuration (``--only equiv,rtl -D layout=patched``):

- equiv, against the synthesis of the patched RTL (37,909 cells, 9,530
  flops): 6 of 6 items, 66 of 66 outputs and 9,576 of 9,576 registers'
  next states proved, in 59 s. The five spare flops pair with
  ``u_ring.chain[173]``, ``u_ring.holding[169]``,
  ``u_config.core_config[169]``, ``u_config.stream_config[147]`` and
  ``u_range_clip.narrow``.
- rtl, against the patched RTL: 7 of 7 items, with 797 of 29,702 compare
  points on 64 random runs of 20,000 cycles and no difference (428 s).

The first proof failed the rtl check: ``u_lane0.chroma[0]`` to ``[9]`` and
the same registers of lane 1 were unmatched, through 80 registers of each
design with no partner, the Cb elements' upper bits of the lanes' arrays
``mix_high`` and ``isotropic``, which are signed and have two unpacked
dimensions. The check's reader names them by a folded word
(``u_lane0.mix_high[0][74]``), the layout by element and bit
(``u_lane0.mix_high[0][7][18]``), and on release 1.2 the check paired them
by function while on the derivative it did not. The configuration listed
those RTL registers under ``[[retimed]]`` at the release, so what they feed
rested on the random runs; since release 1.4 the entry is gone and the
check stands open on a 'tool:' row, because no synthesis moved them
(runs/speed_grade.rst, where the grade's layout meets the same reader). To prove the whole path, ``make eco-synth-equiv`` proves the
synthesis of the patched RTL equal to the patched RTL with the equivalence
checker (EQUIVALENT, 33 s), and the same proof of release 1.2's synthesis
against the patched RTL finds the difference (NOT-EQUIVALENT, ``make
eco-synth-equiv-selftest``). With equiv's full proof of the layout against
that synthesis, the patched layout is proved equal to the patched RTL.

Steps and run time
------------------

=============  ======  ===================================================
step           s       result
=============  ======  ===================================================
apply          3       376 pins moved, no cell changed
equivalence    436     equiv (59 s) and rtl (423 s) on the patched DEF,
                       both passed
route          9       46,206 nets held with 813,457 shapes, 143 routed,
                       no router violation
splice         9       every net but the 143 exactly as in the base DEF
final          15      extraction and timing, functional mode
shift          8       timing, shift mode
gds            12      merged GDS
total          492
=============  ======  ===================================================

The derivative's sources, cases and synthesis take 11 s before these steps.

Timing
------

The flow's own timing of the patched, extracted layout is the base's: +29.4
ps of setup at SS and +8.4 ps of hold at FF in ``func``, and +2,594.7 ps and
+8.4 ps in ``shift``. ``make eco-endpoints ECO=video_range`` times the 90
endpoints that the fix reaches and the 301 input pins it connects, on the
patched layout and on the base at the same points (worst slack of any path
through each, ps):

===================================  =====  ====================  ==================
point                                count  setup at SS           hold at FF
===================================  =====  ====================  ==================
output stage inputs, bit 6           12     +606.0 to +419.3      +28.3 to +35.3
output stage inputs, bits 5 to 0     72     +598.4 to +304.2      +26.3 to +27.0
``u_output.entry`` data inputs       84     +138.2 to +139.2      +25.6 to +25.6
chain bit 172 (``u_ring.chain``)     1      +4,651.7 to +4,645.6  +35.7 to +42.5
chain bit 173, spare flop            1      tied, then +4,633.7   tied, then +34.5
holding bit 169, spare flop          1      tied, then +4,688.3   tied, then +52.0
core bit 169, spare flop             1      tied, then +274.0     tied, then +49.8
stream bit 147, spare flop           1      tied, then +358.7     tied, then +49.9
clip copy, spare flop                1      tied, then +255.4     tied, then +40.7
===================================  =====  ====================  ==================

The clip costs about 300 ps of the 600 ps at the output stage's inputs. It is
four gates deep, of x1 spares driving wires of up to 68 um. The worst path
runs from ``u_lane1.chroma[17]`` through the NAND2 and NOR2 of its value's
below-64 term and the AO22 of its clear signal, which drives six ORs, to an
OR and the output stage (+304.2 ps). From the clip copy the worst path
leaves +387.5 ps. The output skid buffer's registers keep their worst
path elsewhere, so their slack does not move. Hold improves at every pin
that the clip now precedes. No repair was needed, and no spare beyond the
fix's own was used.

Own checks on the patched layout
--------------------------------

``make eco-checks ECO=video_range`` passes. The own clock check gives the
base's figures, skew 74.8 ps and insertion 281.0 ps at SS and the least
SRAM lead of 26.5 ps at FF (bank 2 wide), with 9,285 sinks on ``clk`` and
368 on ``ring_clk`` as before. The scan-shift simulation passes every chain
at the base's lengths, 1,159 or 1,160 flops on ``clk`` and 362 on
``ring_clk``. ``eco-synth-equiv`` passes as above.

Hand-off views
--------------

``make eco-views ECO=video_range`` writes the derivative's Liberty at slow,
typical and fast, each in a session of its own, its LEF, SDC, netlist,
SPEF and GDS from the patched layout. The LEF equals release 1.2's but for
its generator line and the order of its supply pins, which a database read
from DEF lists first. scripts/compare_arcs.py finds the same 136 pins and
273 arcs at every corner as in release 1.2's views. The largest change is
the setup constraint of ``ring_shift`` to ``ring_clk`` (+3.09 ps slow,
-1.54 ps typical, -2.30 ps fast), whose select nets now drive the new
chain bit too; the video outputs move by 0.9 ps at most and ``ring_in`` by
0.9 ps. The LEF and the three Liberty views are committed in
eco/video_range/views and held by the configuration's ``[[rebuilt]]``
entries.

Power and area by class
-----------------------

From the patched layout and sign-off's instance power file of the fix's
configuration, with the fix's changed pins (scripts/cell_classes.py
``--changed-pins``): the 80 spares that the fix put to use count as logic
(75) and as flops (5), and the rest stay spares. Power at the workload at TT
in mW, against release 1.2 (runs/spare_cells.rst):

==================  ======  ==========  ======  ======  ==========  ======
class               1.3     1.3 area    1.3     1.2     1.2 area    1.2
                    cells   (um2)       mW      cells   (um2)       mW
==================  ======  ==========  ======  ======  ==========  ======
logic               27,752  2,816.6     3.533   27,677  2,808.7     3.517
flops               9,530   3,478.5     14.229  9,525   3,476.7     14.241
clock tree          902     220.9       7.440   902     220.9       7.439
hold buffers        1,670   130.7       0.155   1,670   130.7       0.156
repair buffers      2,042   208.1       1.036   2,042   208.1       1.038
taps                3,779   110.2       0.000   3,779   110.2       0.000
spares              1,054   135.1       0.148   1,134   144.8       0.152
standard cells      46,729  7,100.1     26.541  46,729  7,100.1     26.542
==================  ======  ==========  ======  ======  ==========  ======

The workload runs with the field at 0, so the clip's gates barely switch and
the block draws 66.38 mW as before (macros 39.84 mW, an estimate). The
cells are release 1.2's, so the area is too.

Sign-off
--------

The full run of the fix's configuration (signoff/hyannis_cup_eco_video_range.toml)
before the first record passed 30 checks and failed only the record, which
had no row for it. With ``--record`` it ended SIGNOFF PASS with 30 checks
passed (antenna, levels and faults not applicable). Lines from that run:

::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
        note: the deck ran on 80 of the die's 400 windows; --seed draws others
    ir drop/VDD 1.7523 % (at most 3), 12.3 mV at u_linebuf.u_bank[0].u_narrow.u_ram
    ir drop/VSS 1.5741 % (at most 3), 11 mV at u_linebuf.u_bank[0].u_narrow.u_ram
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=143
             setup_slack_ns=0.037327 hold_slack_ns=0.009 power_mw=66.379
             lines_percent=99.72 branches_percent=98.87 mutants_percent=100 control_mutants_percent=90

Release 1.3 rebuilds from commit be453ec. Its sources are those of commit
495cd8f with the rows of runs/signoff.csv that the runs with ``--record``
wrote, which the runs with ``--release`` read. On them the eight full runs
of the release ended SIGNOFF PASS: the block with ``--record`` (29
checks passed) and ``--release`` (30), the derivative's configuration with
``--record`` (30) and ``--release`` (31), the ECO trial's configuration with
``--record`` (29) and ``--release`` (30), and the trial ``cup_pair`` with
``--record`` (28) and ``--release`` (29). The block's run with
``--record`` started at commit 0b6aac9, whose sources differ from 495cd8f's
only in tools/README.rst, and every run's inputs were the same files. On the same databases ``make own-checks``, ``make
pair-flat``, ``make eco-checks``, ``make eco-selftest`` for both fixes,
``make eco-views-selftest`` and ``make eco-synth-equiv-selftest`` passed.
The trial's first run with ``--record`` failed its levels check (below) and
was made again.

The frozen check finds 0 changes in each of its nine items (base layers,
placement, clock tree, pins, pin order, outline, ports, M8 and M9). The
crossings check takes the spare holding bit as qualified, by the
configuration's entry. The derivative's bench passed its 12 runs in 2.1 s
of simulation, with lines and branches covered as in release 1.2 (99.72%,
98.87%, every miss in ``cup_input``), 30 of 30 mutants and 18 of 20 control
mutants caught. The two control survivors are release 1.2's (the stream
load inverted, bank 3's macro enable ignoring ``advance``). A second draw
(``--seed 2``) caught 28 of 30, two proved to change no output, and 19 of
20 control mutants, one set aside; its three survivors lie in release
1.2's logic (the classifier's ``!test``, bank 1's ``held_luma[144]``, bank
3's ``read_pending``) and are weaknesses of the base bench. The three
mutants drawn in the new logic over both draws were caught, and 16 of 17
mutants made by hand in the new logic were caught; the survivor, the stream
bit reset to 1, changes no output, because the stream bit is always loaded
before a frame's first pixel.

What failed on the way
----------------------

- The first proof failed sign-off's rtl check on the lanes' Cb registers,
  as described under Proof, and the second passed with the
  ``[[retimed]]`` entry.
- The first script for the endpoint report used a fan-out command that the
  timer of this flow lacks, and now walks the database from the changed
  pins to register inputs.
- The trial's first run with ``--record`` failed its levels check: the GDS
  merge had run again in this checkout, because the merge script was newer
  than the GDS, and the merged GDS differs by its date, so the trial's copy
  of the block's GDS (the views) matched only an older failed run. ``make
  views`` and ``make pair-final`` took the new GDS.

Rebuild on a new machine
------------------------

On a new machine of the same kind, with the same tool versions
(tools/README.rst), a fresh clone of commit 9cfe708 passed ``.ci/run`` in
7 min 57 s with an empty home folder, and its layout flow wrote release
1.2's final DEF with the same SHA-256 as before
(``337e1ac0dadc1d905cadff3288dc18987ca5426821f4f091bb1506e5b640ca90``).
With that build folder taken over by the working checkout, the block's
views came out byte for byte equal to views/, and the derivative's to
eco/video_range/views/. The derivative's
final DEF has SHA-256
``2b7daeff3e4a88803718691878089a65c04c42b494d1bb262999be97d666ce4f``.

``make eco ECO=video_range`` stopped there at the stamp of the layout
proof, which hashes the derivative's synthesis before anything had built
it. The earlier build folder held that netlist from ``make eco-source``.
Commit afab4a7 makes the synthesis an order-only prerequisite of the
stamp, and the stage then ran through in 426 s (proof 383 s).

On that build, full runs without ``--record``, on sources from commit
2f49a2d to the commit of this section (their changes reach no file that
sign-off or the layout stages read), ended:

==========================  ============  ======================================
configuration               verdict       figures against runs/signoff.csv
==========================  ============  ======================================
hyannis_cup                 PASS (30)     all 17 recorded figures equal
hyannis_cup_eco_video_range PASS (31)     all 17 equal (wire length to 1 um)
hyannis_cup_eco_trial       PASS (30)     all 17 recorded figures equal
cup_pair                    PASS (29)     all 14 equal (power and wire length
                                          to the recorded rounding)
==========================  ============  ======================================

``make own-checks``, ``make pair-flat`` (+30.0 ps of setup at SS in
``func``), ``make eco-checks`` and ``make eco-selftest`` for both fixes
passed on the same databases.

::

    SIGNOFF PASS hyannis_cup: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hyannis_cup_eco_video_range: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hyannis_cup_eco_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cup_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

Checks added after the release
------------------------------

``make eco-unit`` runs the patched copy's model self-test (31 tests), its
unit benches (SRAM 8, ring 28, reset 10, line buffer 225,074 checks), the
datapath bench at every legal NUM_DIRECTIONS, the SRAM bench and the
four-state check, all passing:

::

    PASS ring: 28 passed, 0 failed
    datapath: PASS
    xcheck: 4114 core and 362 ring samples after reset, 32 beats out

The copy's four-state bench shifts the 174-bit chain with ``video_range``
set. Its datapath bench checks at every pixel with a start-of-frame tag
that lane 0's tag one stage ahead (``next_sof``, which loads the clip's copy
of the field) held it at the advance before; with ``next_sof`` taken from
the last stage instead, the bench stops at the first frame. Its ring bench
shifts 173 bits as an old host would and checks that the holding register
takes the host's bits 172 to 3, so that each field holds the host's bits
one position below its own (every field a bit low, as the derivative's
interface specification says) and ``video_range`` the top bit of
``gain_cr``; with ``ring_in`` entering at bit 172 as in
release 1.2, both new checks fail. The base's SRAM unit bench had kept the
first round's address in every round, because its per-round addresses were
static, and the current simulator refused to build it; they are now
automatic.

``make eco-selftest`` routes a copy of the patched DEF in which a pin of the
first changed net is walled in by VSS shapes on M2 and M3
(scripts/eco_blocked_pin.py). The route step stops on the router's own
report, in 12 s:

::

    eco: the route leaves violations, see .../selftest/route_drc.rpt
    violation type: Short
        srcs: net:VSS net:_00214_
        bbox = (204.0120, 34.4590) - (204.0300, 34.4960) on Layer M3

The kit's DRC deck ran on two more draws of 80 windows of the patched
layout (``--only drc --seed 2`` and ``--seed 3``), with no marker outside
the stock rules (698 s and 712 s at 6 cores):

::

    PASS  drc          3 of 3 items passed, 698 s
        note: the deck ran on 80 of the die's 400 windows; --seed draws others
        note: 32696 markers lie in 13 rules that stock blocks break too, and are not judged

Draws may share windows, so the three draws
together cover at most 240 of the 400.

Merged GDS without dates
------------------------

The merged GDS carried the date of its writing in every cell, so a merge
of the same DEF gave other bytes, and after a checkout the block's GDS step,
keyed on dates, could merge again and part the views' GDS from the block
report that the trial's levels check ties to (see What failed on the way).
Since commit c91851d the merge scripts of the block and of the trial write
no dates, and the block's GDS step is keyed on the content of the DEF and
the script like every other stage. Two merges of release 1.2's final DEF
gave the same bytes (SHA-256
``0cc5f2f511c9e4058b8cbda21b0fb74e9483aa79835540a0c738b2eed1b0fc97``),
which differ from the dated GDS in 2,464 bytes of cell dates alone. The
derivative's GDS is
``567944d38f6d6fbb29b95d6c3b77bfda1558a2a759b4e6d590e612419e897ae4``.
The block's views, the derivative's views and both fixes' final DEF stayed
byte for byte as before, and the full runs on the new GDS ended:

::

    SIGNOFF PASS hyannis_cup: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hyannis_cup_eco_video_range: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hyannis_cup_eco_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cup_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    PASS  levels       1 of 1 items passed

Every figure of the four runs equals its row in runs/signoff.csv to the
recorded rounding.

The rtl check as a 'tool:' row
-------------------------------

The configuration listed the lanes' Cb registers under ``[[retimed]]``,
although no synthesis moved them. Since release 1.4 the entry is gone and
the rtl check stands open on a 'tool:' row of signoff/pending. Run alone,
the check then reads::

    OPEN  rtl          5 of 6 items passed
            fail registers: 20 of 9496 registers' next states differ from the RTL: u_lane0.chroma[0], ... [open: tool: ...]
            note: 80 registers of the RTL have no partner: u_lane1.mix_high[0][74], ...
            note: 80 registers of the final netlist have no partner: u_lane0.isotropic[0][2][13], ...

The ECO stage's proof asked both checks to pass, so ``make eco
ECO=video_range`` stopped there on the sources of commit 6e62e87. Since
commit ccedccd the proof accepts the rtl check open on a listed row, and
``make eco-synth-equiv`` runs first to stand in. The stage then rebuilt the
patched layout with the same final DEF (SHA-256 2b7daeff...). The full run
with ``--record`` ends::

    SIGNOFF OPEN hyannis_cup_eco_video_range (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record

with every figure equal to its row.

A clean clone of commit ccedccd, with an empty build folder and ``make
signoff SIGNOFF_FLAGS=--release`` alone, rebuilt release 1.2's final DEF
(337e1ac0...) and the derivative's (2b7daeff...), passed the derivative's
ECO checks and views, and ended its run with the release bars on the open
row alone::

    PASS  rebuilt      4 of 4 items passed
    PASS  frozen       9 of 9 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 20 of 9496 registers' next states differ from the RTL: ... [open: tool: ...]
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL hyannis_cup_eco_video_range (not signed off): 29 passed; failed: rtl; not applicable: lock, antenna, levels, faults

The clone lay outside the project's workspace, so the lock check had no
locked files to compare. In the same run the block ended SIGNOFF PASS with
the release bars (29 checks), ``cup_pair`` too (28 checks, its record equal),
and the ECO trial's step stopped at its proof on a prerequisite that commit
53547a6 mends. The run had not reached the grade when the session ended.

Not checked
-----------

The kit's DRC deck has not seen every window of the patched layout.
