The 1.2 GHz speed grade
=======================

Run grade_branch_reach is the layout of release 1.4, the 1.2 GHz grade of
release 1.2's design. It is release 1.2's RTL, synthesized and laid out
with ``clk`` at 833 ps in ``func`` (constraints/func_1200.sdc), in release
1.2's die, core, macro places, signal pins and M8/M9 grid, which the
floorplan stages read from release 1.2's final DEF. The settings that
differ from the block's are in flow/grade_1200.tcl, and make builds the
grade into build/hyannis_cup_1200 (``make grade grade-views``). The block's
netlist, final DEF (SHA-256 337e1ac0...0ca90), SDC view and GDS rebuild
byte for byte from the same commit.

.. image:: speed_grade.png
   :width: 480

Synthesis and placement at 833 ps
---------------------------------

Synthesis timed at 833 ps gives 38,015 cells (release 1.2: 37,696) and
5,649.7 um2 of standard cells (5,617.5), 0.57% more, with 11.2% of them
SLVT (7.7%); its estimate meets the clock with 2 ps to spare. In the fixed
core the starting utilization is 54.15% by the floorplan check and 54.63%
by the cell check (release 1.2: 54.11% and 54.54%), within 54% plus or
minus 1 point. Every layout attempt below shares this placement (the placed
DEF has the same SHA-256 in each), because the changes are all in the clock
tree stage.

Setup by path class at SS (scripts/report_path_classes.tcl), in ps:

====================  =======  ==========  =========  =============
path class            placed   global      final      release 1.2
                               route                  final
====================  =======  ==========  =========  =============
window to tensor      +59.1    +22.5       +28.3      +30.0
classifier to lanes   +105.6   +77.5       +74.4      +66.3
SRAM read data        +403.7   +387.5      +431.6     +478.4
inputs to registers   +145.3   +87.0       +96.5      +130.3
registers to outputs  +178.9   +135.4      +200.8     +196.3
whole design          +52.9    +22.5       +28.3      +30.0
====================  =======  ==========  =========  =============

The placed column has ideal clocks and the others the built tree, all with
parasitics estimated but the final one. No endpoint fails at any stage.
The worst path of the grade is the same class as release 1.2's, the window
into the tensor's magnitude registers. The repair at placement changed
3,728 cells, 2,174 of them by a Vt swap, 833 to a larger size and 721 to a
smaller one (release 1.2: 1,541, 1,069 and 538), and the repair after the
tree 3,277 (1,968, 715 and 594), so the cell area as placed is 6,954.5 um2
against release 1.2's 6,989.9 um2. The SLVT share as placed
rises from 7.1% to 9.3% (3,953 of 42,427 cells), most in the tensor (22.0%),
the window (17.0%), the classifier (12.5%) and the lanes (10.1% and 9.7%).
These shares count the cells that carry a unit's name, which are the
registers, clock gates and named cells; 32,367 gates that synthesis named
by number count under the top, at 9.7%.

The clock tree
--------------

Three attempts were made on the tree; each was judged at global route and
then on the extracted layout with the own clock check (scripts/check_clocks.tcl).

============================  ========  =========  ===========  ============
attempt                       skew SS   least      insertion    clock slew
                              (ps)      lead FF    SS (ps)      TT (ps)
                                        (ps)
============================  ========  =========  ===========  ============
grade_first                   78.5      21.0       293.0        68.9 (fail)
grade_leaf_slew               78.6      23.2       293.3        not measured
grade_branch_reach            72.9      27.6       307.6        54.1
release 1.2 (spare_cells)     74.8      26.5       281.0        54.7
============================  ========  =========  ===========  ============

grade_first uses the block's settings. Sign-off's clocks check failed on
the clock slew at TT, 68.9 ps against 60 on 195 pins: eight interface
leaves, resized towards the latest register to give the SRAMs their lead,
had become ICGx2 cells driving 24 to 26 sinks. The own check found the
leads of bank 2's and bank 3's wide SRAMs at 21.0 and 24.5 ps. Bank 2's
earliest driving register, ``address[1]``, sat alone on a gate clone at the
north edge, 33 ps before the latest register, because no other clone of its
gate lay within 30 um. The rest of the run met every target: sign-off setup
+35.8 ps and hold +9.8 ps.

grade_leaf_slew bounds the resized leaves' sink slew to 80 ps at SS on
placement estimates and lets the lone clone join its gate's nearest full
clone, 32 um away, with up to six sinks over the cluster size. Bank 2's
lead rose to 27.6 ps, but bank 3's wide SRAM fell to 23.2 ps. In the same
run without the join, bank 3's buffer came out a size larger and gave 26.5
ps at 79.8 ps of skew, while bank 2 kept 22.2 ps. Each wide SRAM's buffer
stood beside its tree node, 40 to 70 um from the SRAM's clock pin, and at
FF the wire it drives takes the lead that a larger size gives at SS, so no
size met both targets. Side trials did not help: clones of up to eight
sinks joined as small ones left 19 clones alone, the SRAM branches hung two
levels above the leaves gave bank 3's wide SRAM 12.4 ps, and other sizing
targets moved the choice of size, not the trade.

grade_branch_reach puts each SRAM's buffer three quarters of the way from
its tree node to the SRAM's pin, so the tree buffer above drives most of
the branch wire. At the pin the smallest buffer still gave 36 ps of lead
and over 80 ps of skew at global route, and at half way the leads were 25.2
to 30.4 ps. At three quarters every lead is 27.6 to 33.2 ps at FF and the
skew 72.9 ps at SS, and the insertion delay grows to 307.6 ps, within 350.
Useful skew was not tried: the skew over every sink leaves a few ps and the
register paths needed none.

Each attempt's final layout by path class at SS, with the SLVT share and
the insertion delay at the lanes' registers and the SRAM pins, early to
late (scripts/report_path_classes.tcl), in ps:

=======================  ===========  ===============  ==================
figure                   grade_first  grade_leaf_slew  grade_branch_reach
=======================  ===========  ===============  ==================
window to tensor         +33.2        +43.0            +28.3
classifier to lanes      +58.4        +86.6            +74.4
SRAM read data           +428.2       +424.2           +431.6
inputs to registers      +75.0        +95.9            +96.5
registers to outputs     +195.2       +173.0           +200.8
whole design             +30.5        +42.5            +28.3
SLVT share               9.2%         9.5%             9.3%
lanes' registers         249.3-276.4  250.2-276.9      254.7-281.7
SRAM clock pins          210.9-242.6  211.3-232.6      230.5-245.8
=======================  ===========  ===============  ==================

The worst path moves between the window, the tensor and lane 1's blend as
the tree changes, and none misses. The SRAM branches of grade_branch_reach
clock the SRAMs 10 to 30 ps later than the other two, nearer the registers,
which is where the skew over every sink falls.

==========================  ==========  ==========
SRAM                        lead at FF  release 1.2
==========================  ==========  ==========
bank 0 narrow               31.2 ps     33.7 ps
bank 0 wide                 30.3 ps     33.4 ps
bank 1 narrow               27.6 ps     37.3 ps
bank 1 wide                 31.8 ps     35.2 ps
bank 2 narrow               33.2 ps     29.0 ps
bank 2 wide                 31.0 ps     26.5 ps
bank 3 narrow               28.1 ps     31.0 ps
bank 3 wide                 27.9 ps     26.8 ps
==========================  ==========  ==========

Hold
----

The hold repair at FF runs as in release 1.1, with the LVT hold cells
allowed. The grade holds 595 hold buffers against release 1.2's 1,670
(scripts/count_hold_buffers.tcl): 18 at SRAM inputs (1,151), 444 at data
inputs of flops (371), 67 at scan inputs (59) and 66 at logic inputs (73).
The fall is at the SRAM inputs.

Where the SRAM inputs' hold buffers come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/count_hold_buffers.tcl on the stages of both layouts shows that
every hold buffer at an SRAM input is placed by the first hold repair,
after the clock tree; the count does not change after that stage:

=====================  ===================  ===================
stage                  release 1.2          grade
=====================  ===================  ===================
after the clock tree   1,151 of 1,385       18 of 328
after global routing   1,151 of 1,670       18 of 595
final                  1,151 of 1,670       18 of 595
=====================  ===================  ===================

``make sram-hold`` and ``make grade-sram-hold``
(scripts/report_sram_hold.tcl) open the database after the clock tree in
the router's session as the flow opens it (slow and fast corners,
parasitics estimated from placement), take out the hold buffers of that
stage again (1,352 and 294) and read the SRAM inputs' hold before repair.
"lead" is the earliest clock arrival at the registers that drive the SRAM
less the SRAM's own, so a negative lead is an SRAM clocked after its
registers; the last columns count the inputs below 0 ps and below the
flow's hold margin of 10 ps:

==============  ==============================  ==============================
SRAM            release 1.2: lead, < 0, < 10    grade: lead, < 0, < 10
==============  ==============================  ==============================
bank 0 wide     +20.4 ps, 0, 1                  +34.0 ps, 0, 0
bank 1 wide     +32.2 ps, 0, 0                  +35.2 ps, 0, 0
bank 2 wide     -30.5 ps, 255, 256              +31.3 ps, 0, 0
bank 3 wide     -35.1 ps, 255, 257              +22.9 ps, 0, 0
bank 0 narrow   -0.4 ps, 9, 16                  +26.6 ps, 0, 0
bank 1 narrow   +12.3 ps, 10, 31                +20.7 ps, 0, 11
bank 2 narrow   -17.0 ps, 40, 40                +27.1 ps, 0, 0
bank 3 narrow   -4.4 ps, 32, 39                 +21.2 ps, 0, 0
all eight       601 below 0, 640 below 10       0 below 0, 11 below 10
==============  ==============================  ==============================

The worst input of release 1.2's bank 2 wide SRAM, ``wd_in[14]`` from
``u_linebuf.u_bank[2].pending_luma[18]``, is launched at 180.1 ps and
arrives at 233.8 ps (38.7 ps clock to output, 15.0 ps of data path), while
the SRAM is clocked at 203.2 ps and needs 73.1 ps of hold and uncertainty
after it: -42.5 ps. In release 1.2 the SRAM clock buffer stands beside its
tree node after the clock tree, and the long wire from it to the macro
clocks banks 2 and 3 late; the sizing of the SRAM clock buffers at global
routing (flow/sram_clock.tcl) then moves every SRAM ahead of its registers
(the sign-off leads of 26.5 ps and more above), but the 1,151 hold buffers
that the first repair put in stay, now with margin to spare. In the grade
the SRAM clock buffer stands three quarters of the way from its node to
the macro from the start (``sram_clock_buffer_reach``, run
grade_branch_reach), every SRAM is already ahead of its registers when the
first repair runs, and only bank 1's narrow SRAM has inputs inside the
margin, which 18 buffers mend. The buffers of release 1.2 are therefore an
artefact of the order of the flow's steps, not of the block's hold: a
release of the base that placed its SRAM clock buffers as the grade does
could leave out most of them, which this release does not try, since
release 1.2's layout stays as it is. The report is a trace, with no bar
of its own; it stops with a FAIL line if it finds fewer than eight SRAMs,
an SRAM input without timing or a hold buffer it cannot take out.

Sign-off and the own checks
---------------------------

The full sign-off run with ``--record`` ends SIGNOFF OPEN: 30 checks pass
and ``rtl`` fails on a listed 'tool:' row. Its reader folds the inner
unpacked dimension of the lanes' signed arrays ``mix_high`` and
``isotropic`` into one word, so it pairs their elements by function, and on
this layout it leaves 80 upper bits unpaired on each side, all repeating a
sign bit, and then reads 20 chroma registers as different::

    fail registers: 20 of 9505 registers' next states differ from the RTL: u_lane0.chroma[10], ...
    note: 80 registers of the RTL have no partner: u_lane1.mix_high[1][74], ...
    note: 80 registers of the final netlist have no partner: u_lane0.isotropic[1][2][13], ...

On grade_first the same check paired them and passed. Sign-off's equiv
check proves the grade's layout equal to its synthesis, and ``make
grade-synth-equiv`` proves that synthesis equal to the RTL (EQUIVALENT,
exit 0), so the chain is proved in full.

The run's lines, from ``signoff run signoff/hyannis_cup_1200.toml -j 8
--record`` on commit 6e62e87 (20 min)::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    OPEN  rtl          5 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN hyannis_cup_1200 (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record
    figures: ... cell_area_um2=6954.5 power_mw=69.698 period_ns=0.833 setup_slack_ns=0.034153 hold_slack_ns=0.008753

==============================  ==================  ==================
figure                          release 1.2         grade
==============================  ==================  ==================
setup at SS, hold at FF         +37.3 ps, +9.0 ps   +34.2 ps, +8.8 ps
register skew (sign-off)        28.8 ps             44.6 ps
port register skew              12.4 ps             27.9 ps
clock slew at TT, worst         54.7 ps             54.1 ps
static drop, VDD and VSS        1.75%, 1.57%        1.83%, 1.64%
power at TT                     66.38 mW            69.70 mW
workload                        19.06 us            18.12 us
cells as placed                 42,950              42,427
coverage, lines and branches    99.7%, 98.9%        99.7%, 98.5%
==============================  ==================  ==================

The register skew misses the plan's 35 ps, which no requirement sets: the
interface leaves of the line buffer are resized to clock their registers
just ahead of the latest register, for the SRAM leads, and the SRAM
branches' wire on the tree node above the line buffer delays its half of
the tree. The registers of the line buffer's banks come 263.9 to 307.6 ps
after the pin at SS, every other unit's within 259.7 to 295.5 ps (the own
clock report). The port registers' 27.9 ps stays within sign-off's bar of
30 ps for ASAP7.

Every own check passes on the layout (``make grade-own-checks``): scan
shift through all nine chains, the four-state check, the clock check in
both modes at SS, TT and FF, SLVT 9.32% and utilization 54.64%, spares
within a pitch of every unit (at least 153 gates and 10 flops), and all
eight read ports at SS (worst setup +74.4 ps, worst hold +33.1 ps).

The goal on the period was seen to fail on the block's constraints
(``-D func_sdc=constraints/func.sdc``, checks slack, placement and goals)::

    fail period_ns: 0.888 (at most 0.833)

LEF and Liberty
---------------

The grade's LEF equals release 1.2's byte for byte, obstructions included,
so a chip takes either grade on the same floorplan. Its Liberty views have
the same 136 pins and 273 arcs at every corner (scripts/compare_arcs.py
``--strict``). The largest changes are the scan outputs' clock-to-output
arcs (up to 69.4 ps either way at SS, from the chains' new order), the
setup of ``vin_valid`` at SS (98.5 to 43.3 ps) and the minimum period of
``clk`` (858.6 to 804.8 ps).

The trial of the grade
----------------------

``cup_pair_1200`` lays out the trial again on the grade's views with the
top's clock at 833 ps (``make pair-1200-final pair-1200-flat``), and its
configuration names the grade's block report for the levels check. The
full run with ``--record`` on commit 6e62e87 ends SIGNOFF OPEN with 28
checks passed and ``levels`` open, because the grade's own run is open on
its 'tool:' row::

    OPEN  levels       0 of 1 items passed
            fail hyannis_cup: build/signoff/hyannis_cup_1200/report.json says OPEN [open: listed at the block's level]
    PASS  power        4 of 4 items passed
            note: each hyannis_cup counts with the 69.7 mW of its own run

=========================  ==================  ==================
figure                     cup_pair            cup_pair_1200
=========================  ==================  ==================
setup at SS, hold at FF    +52.7 ps, +6.9 ps   +35.5 ps, +5.3 ps
power at TT                134.23 mW           140.93 mW
static drop, VDD           1.88%               1.99%
flat, func                 +30.0 ps, +8.4 ps   +28.3 ps, +6.0 ps
flat, shift                +2,266.2, +8.4 ps   +2,272.4, +6.3 ps
=========================  ==================  ==================

The flat rows are the project's own timing of both copies with their final
netlists and parasitics, setup at SS and hold at FF; the slack of every
path between a slice and a copy agrees with the Liberty views within 2.0 ps.

Release runs on one commit
--------------------------

A clean clone of commit 500aca6 in a new build folder ran ``make signoff``,
which built every layout of the release and ran the project's own checks
on each: the block's (``make own-checks``), both fixes' (``make eco-checks``),
the grade's (``make grade-own-checks``) and the flat timing of both trials
in both modes. No step failed. The sign-off runs inside it stopped at once,
because the command refuses ``--record`` and ``--release`` in one run, so
each configuration was then run twice on the databases that this build
made, with ``-j 7`` and two runs side by side, first with ``--record`` and
then with ``--release``. Each layout came out byte for byte as in the
working build folder:

===========================  ================================
layout                       final DEF, SHA-256
===========================  ================================
release 1.2 (block)          337e1ac0...0ca90
ECO trial                    1376a461...aad3f
release 1.3 (derivative)     2b7daeff...6ce4f
1.2 GHz grade                5e9bfad6...7b58a
cup_pair                     1a267449...42c59
cup_pair_1200                b625dd53...956d0
===========================  ================================

==============================  =====================================  =====================================
configuration                   ``--record``                           ``--release``
==============================  =====================================  =====================================
hyannis_cup                     PASS, 28 passed                        PASS, 29 passed
hyannis_cup_eco_trial           PASS, 28 passed                        PASS, 29 passed
cup_pair                        PASS, 27 passed                        PASS, 28 passed
hyannis_cup_eco_video_range     OPEN, 28 passed, rtl open              FAIL, 29 passed, rtl on its row
hyannis_cup_1200                OPEN, 28 passed, rtl open              FAIL, 29 passed, rtl on its row
cup_pair_1200                   OPEN, 27 passed, levels open           FAIL, 28 passed, levels
==============================  =====================================  =====================================

The record check is not applicable in a run that writes the record, so
each ``--record`` run counts one check fewer. The ``--record`` runs left
runs/signoff.csv unchanged, so every recorded figure repeated exactly, and
each ``--release`` run's record check passed. The release bars turn every
open item into a failure: the derivative and the grade fail on their
'tool:' rows of the rtl check alone, and cup_pair_1200 fails on the levels
check alone, because the grade's report that it reads says FAIL::

    FAIL  rtl          5 of 6 items passed, 1201 s
            fail registers: 20 of 9505 registers' next states differ from the RTL: u_lane0.chroma[10], ... [open: tool: ...]
    SIGNOFF FAIL hyannis_cup_1200 (not signed off): 29 passed; failed: rtl; not applicable: lock, antenna, levels, faults

    FAIL  levels       0 of 1 items passed, 0 s
            fail hyannis_cup: build/signoff/hyannis_cup_1200/report.json says FAIL
    SIGNOFF FAIL cup_pair_1200 (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare outside the project's workspace and
is not applicable in the clone. The figures of the runs:

=============================  ==========  ==========  =========  =========  ===========
configuration                  setup, SS   hold, FF    power      drop, VDD  placed cells
=============================  ==========  ==========  =========  =========  ===========
hyannis_cup                    +37.3 ps    +9.0 ps     66.38 mW   1.75%      42,950
hyannis_cup_eco_trial          +37.3 ps    +9.0 ps     66.38 mW   1.75%      42,950
hyannis_cup_eco_video_range    +37.3 ps    +9.0 ps     66.38 mW   1.75%      42,950
hyannis_cup_1200               +34.2 ps    +8.8 ps     69.70 mW   1.83%      42,427
cup_pair                       +52.7 ps    +6.9 ps     134.23 mW  1.88%      2,061
cup_pair_1200                  +35.5 ps    +5.3 ps     140.93 mW  1.99%      2,163
=============================  ==========  ==========  =========  =========  ===========

Each run took 18 to 31 minutes with two side by side, and no process of
a run held more than 10.3 GB.

The kit's DRC deck ran on two more draws of 80 windows of the grade's
layout (``--only drc --seed 2`` and ``--seed 3``, runs grade_drc_seed2 and
grade_drc_seed3), with no marker outside the stock rules (1,322 s and
1,331 s at 3 cores each)::

    PASS  drc          3 of 3 items passed, 1322 s
            note: the deck ran on 80 of the die's 400 windows; --seed draws others
            note: 33185 markers lie in 14 rules that stock blocks break too, and are not judged

Both 'tool:' rows were also run again alone (``--only rtl``) on the grade's
and the derivative's layouts with the installed command, and both again
left 80 registers of each side unpaired.
