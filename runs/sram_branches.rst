SRAM clock branches and insertion delay
=======================================

The database of grid_and_stacks passed the sign-off command, but the
project's clock check measured 371.6 ps of insertion delay at SS against the
specification's 350 ps. The SRAM lead was then asked of the tree builder as a
negative latency on each SRAM clock pin, and the builder met it by making
every other path longer: the SRAMs came at about 340 ps on placement
estimates and the registers behind them up to 60 ps later. The clock path of
the worst sink, a register of ``u_linebuf.u_bank[3]``, passed six tree
buffers of 45 to 55 ps each and an ICGx4, and the wire from the ``clk`` pin to
the root buffer alone took 52 ps.

Every figure below is from the project's clock check and clock report on the
extracted final layout of the run, without the constraints' derates, in
``func``. Setup is the flow's worst slack at SS and hold its worst slack at
FF. The SRAM lead is the clock arrival of the earliest register that drives
the SRAM's inputs less the SRAM's own arrival.

Attempts
--------

a. The SRAM clock pins leave the clock net while the tree is built, so the
   tree balances the gate and buffer inputs of the registers alone. After the
   tree each SRAM clock pin hangs on a buffer of its own, driven from the tree
   node a fixed number of levels above the leaf cells of its interface
   registers (the node most of them share). One level up with a BUFx4
   (``registers_only``) kept the registers at 278 to 301 ps with 22.6 ps of
   skew, but gave no lead. Two levels up, with the buffer sized after global
   routing (``branch_level2``), the lead at FF came to 22.8 to 29.5 ps with
   78.3 ps of skew at SS.
b. The tree's buffers, root buffer, gate clones and matched buffers are SLVT,
   with the SRAM branches in LVT (``slvt_tree``). The insertion delay fell to
   270 ps, and the slower LVT branch cell widens the lead at FF for a given
   skew at SS. Two levels up the strongest branch buffer still left four
   SRAMs under 25 ps; three levels up (``sram_branches``, the current
   database) every SRAM lies within 0.3 ps of both limits.
c. Floorplan changes near the latest clusters were not tried.

=================  =============  =========  ==========  ===========  ===========  ========  =======  ======
run                insertion SS   skew, all  skew,       lead FF      lead SS      setup SS  hold FF  SLVT
                   (ps)           sinks SS   registers   min - max    min          (ps)      (ps)     (%)
                                  (ps)       SS (ps)     (ps)         (ps)
=================  =============  =========  ==========  ===========  ===========  ========  =======  ======
grid_and_stacks    301.3 - 371.6  70.3       24.6        26.8 - 34.0  47.0         +26.7     +6.7     4.36
registers_only     278.2 - 300.8  22.6       22.6        -4.7 - 2.8   -12.5        +29.8     +8.8     not
                                                                                                      read
branch_level2      228.0 - 306.3  78.3       not read    22.8 - 29.5  44.7         +31.4     +8.8     not
                                                                                                      read
slvt_tree          200.5 - 269.5  69.0       not read    11.2 - 32.5  36.6         +24.1     +9.0     not
                                                                                                      read
sram_branches      194.1 - 274.2  80.1       24.6        24.7 - 40.2  47.3         +24.5     +8.7     5.19
=================  =============  =========  ==========  ===========  ===========  ========  =======  ======

Trials that made the tree worse and were not kept, each on the placement of
the runs above: sizing the leaf cells by their sink count (skew 114.9 ps),
asking the builder for a latency on each leaf input that offsets the leaf's
own delay (insertion 371.0 ps), a buffer of its own ahead of each small leaf,
before the tree (skew 119.4 ps) or after global routing (skew 90.6 ps), a
tree skew target of 20 ps instead of 35 (insertion 321.8 ps), clusters of 12
sinks (skew 92.9 ps), and an ECO on the routed layout that gave the latest
leaves an ICGx8DC (skew 86.1 ps). Each change of the sinks moved the
builder's own balance at the leaf inputs by more than it gained.

What limits the lead
--------------------

The lead is made of cell delay, about three tree levels less one branch
buffer, and the fast corner keeps only half of it: 25 ps at FF costs about
50 ps at SS. The skew over every sink at SS is then that lead plus the span
from the SRAM's earliest interface register to the latest register of the
block. The earliest interface registers sit on small leaves (one to three
sinks behind a gate clone), whose own delay is 18 to 24 ps at SS against 35
to 41 ps for a full leaf of 24 sinks, and the tree builder does not see that
difference behind the leaf inputs. For ``u_linebuf.u_bank[3].u_wide.u_ram``
the span is 55.2 ps, so no branch buffer can meet both limits: the balance
that the sizing after global routing found misses the skew limit by 0.1 ps
and the lead limit by 0.1 ps there, and by 0.3 ps at
``u_linebuf.u_bank[2].u_narrow.u_ram``.

The branch buffers are sized on global-route parasitics, which put the SRAM
arrivals within 2 ps of the extracted layout (against 30 ps off on placement
estimates). Each buffer of the list is tried and the one that leaves the most
margin to the nearer of the two limits stays::

    sram clock: latest register clock at the slow corner 284.6 ps
    sram clock: u_linebuf.u_bank\[2\].u_narrow.u_ram through BUFx6f_ASAP7_75t_L, lead 25.5 ps at the fast corner, skew 73.7 ps at the slow one
    sram clock: u_linebuf.u_bank\[3\].u_wide.u_ram through BUFx16f_ASAP7_75t_L, lead 23.5 ps at the fast corner, skew 81.0 ps at the slow one

From the clock check on the extracted layout::

    PASS insertion delay 274.2 ps (limit 350) at u_linebuf.u_bank[0].held_luma[73]$_DFFE_PP_/CLK, earliest 194.1 ps at u_linebuf.u_bank[3].u_wide.u_ram/clk
    FAIL skew 80.1 ps (limit 80)
    FAIL u_linebuf.u_bank[2].u_narrow.u_ram clocked at 135.4 ps, 45 driving registers, the earliest 24.7 ps later (at least 25)
    FAIL u_linebuf.u_bank[3].u_wide.u_ram clocked at 133.6 ps, 302 driving registers, the earliest 24.9 ps later (at least 25)

The insertion delay now meets the specification's limit and its aim of 300
ps, with 75.8 ps to spare at the slowest register. The skew and the lead
stay in signoff/pending with these figures. What would remove the conflict
at its cause is a tree that balances the leaf cells' own delays, so that the
small leaves in the bank channels are not clocked 15 to 20 ps before the
full ones; the tree builder offers no way to give it those delays that did
not also lengthen the whole tree.

Hold buffers
------------

The post-tree and post-route repairs of this database added 7,531 hold
buffers in 3,429 chains (scripts/count_hold_buffers.tcl on the final DEF),
against about 3,500 in grid_and_stacks. Each chain is counted under the pin
at its end:

=========================  =======
sink                       buffers
=========================  =======
SRAM input                 2,942
scan input of a flop       2,015
logic input                1,863
data input of a flop       535
several sinks              176
=========================  =======

The SRAM inputs need the macros' 50 ps of hold, 8 ps of uncertainty and the
flow's 10 ps margin, and a lead of 25 ps at FF covers only part of it. Since
the SRAM branches now leave the tree three levels above the registers, the
5% derates also fall on a longer unshared clock path than when the SRAMs hung
on the register tree. A lead of about 35 ps at FF would remove most of them,
which the 80 ps skew limit bars at SS while the small leaves stay early. The
scan buffers sit where one flop's QN drives the next flop's SI directly
across two leaves; stitching each chain within a leaf cluster, where the
clock skew between neighbours is a few ps, would remove most of them at
their cause. The logic and data inputs are mostly the read-modify-write
paths in the bank channels, whose registers share the SRAMs' early leaves.

Sign-off
--------

The full run on the committed sources of sram_branches, with ``--record``,
ended as below (excerpt of its report)::

    setup/func/SS   0.028633 ns (at least 0), u_lane1.gain[2]$_DFF_P_/QN to u_lane1.gained[0][19]$_DFF_P_/D
    hold/func/FF    0.008122 ns (at least 0), u_tensor.product_xx[0][1][2]$_DFF_P_/QN to u_tensor.product_xx[1][1][6]$_DFF_P_/SI
    drop/VDD        1.7199 % (at most 3), 12 mV at u_linebuf.u_bank[0].u_narrow.u_ram (107.346, 130.368)
    drop/VSS        1.5581 % (at most 3), 10.9 mV at u_linebuf.u_bank[0].u_narrow.u_ram (107.346, 129.984)
    total           66.44 mW on the run test=workload,status=0,min_pixels_per_kcycle=2000, mode func, corner TT
    mutants         30 of 30 caught; control 18 of 20 caught
    PASS  rebuilt      4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS hyannis_cup: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks on the same database: scan shift through all nine
chains passes (8 of 1,145 or 1,146 flops on ``clk``, 352 on ``ring_clk``),
the four-state run passes, SLVT is 5.19 % of 47,715 cells, the utilization
54.18 %, and the eight read ports close at SS. The clock check fails on the
two figures above.

DRC coverage
------------

The kit's deck checks 80 of the die's 400 windows in a run. On this
database the drc check was run twice more alone, with ``--seed 2`` and
``--seed 3``, each with its own output folder::

    PASS  drc          3 of 3 items passed, 794 s
            note: 33588 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 786 s
            note: 32971 markers lie in 14 rules that stock blocks break too, and are not judged

The three draws checked 160 different windows together, 40 % of the die
(31, 33 and 29 windows were drawn twice between pairs of runs). The windows
were told apart by the centre of their clipped metal shapes. No draw found a
marker outside the stock rules.

Not checked here
----------------

The SRAM timing rests on typical-only views with doubled derates, so the
leads and the hold at the macros are estimates. The trials that were not
kept were judged by the clock check on their extracted layouts only, without
a sign-off run. The deck has still not seen 240 of the die's 400 windows.
