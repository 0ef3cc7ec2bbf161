Hold buffers recovered and clock margin
=======================================

Run hold_recovery is the database of release 1.1. It starts from the
database of release 1.0 (run packed_arrays), with the same RTL and netlist,
and takes out the hold buffers at their causes and gives the clock more
margin. Release 1.0 carried 4,944 hold buffers in 2,437 chains; the release
candidate before it (joined_leaves) carried 7,501.

Causes and fixes
----------------

Each class of hold buffer of release 1.0 was read from its chains
(scripts/count_hold_buffers.tcl) and its worst endpoints.

- Scan inputs, 1,343 buffers. The chains were stitched by location after
  the first global placement, before the tree existed, so consecutive flops
  often sat on different leaves of the tree. Of 5,346 links inside one leaf
  cell only 3 needed a buffer, of 4,162 links between leaves 1,128 did. The
  chains are now stitched again in the clock-tree stage, once the tree is
  built and before the repairs (flow/scan_order.tcl): the walk goes from the
  latest branch of the tree to the earliest, branches within 1 ps of the
  latest are taken nearest first, and the flops of one leaf cell are joined
  nearest first and untangled. The eight ``clk`` chains keep their lengths
  of 1,145 and 1,146 flops, the ``ring_clk`` chain its 352, and each chain
  its end inverter. 725 links now run between leaves, and 51 buffers remain
  at scan inputs. The chains are 2.2% longer in wire.
- SRAM inputs, 1,968 buffers. The SRAM views ask for 50 ps of hold, and the
  repair met it with BUFx2 and BUFx4 cells of about 14 ps each at FF, in
  chains of 4.4 cells, because the don't-use list barred every ``xp`` cell
  and with it the kit's hold cells. The hold repair alone may now use the
  LVT hold cells HB1xp67 to HB4xp67, which give 15 to 36 ps at FF and drive
  at most 23 fF. Every other step keeps them barred, because port buffering
  and rebuffering otherwise take HB1 as the smallest buffer. The SLVT hold
  cells stay barred: they give 12 to 15% less delay for the same area, leak
  more and count against the SLVT share. A hold cell on the address net
  shared by two SRAMs missed the slew limit at SS, which the repair judges
  at FF only, so ``repair_design`` follows the first hold pass and a second
  pass with plain buffers makes up what it takes away. 1,124 buffers in 787
  chains remain, 1.4 cells a chain.
- Logic inputs, 1,277 buffers, mostly on the read-modify-write paths of the
  bank channels. Their chains led to SRAM inputs further on: they were the
  upstream part of the SRAM inputs' hold delay, placed where one buffer
  served several SRAM pins. With hold cells at the SRAM pins, 85 remain.
- Data inputs of flops (297, now 385) and several sinks (59, now 23) were
  read but not changed.
- The repair margin. The hold slack at FF of every endpoint was compared
  between the repair's estimates at global route and the extracted layout.
  Register ends under 30 ps move by -0.1 ps on average, and those that the
  repair leaves within 5 ps of its margin lose at most 3.9 ps. The ends
  behind the scan and video input ports lose up to 13 ps, because the
  estimates give their long nets more capacitance than extraction finds
  (16.9 fF against 11.7 fF behind ``scan_in[3]``'s buffer). Router detours
  and coupling do not explain it, and no stage after the repair changes a
  cell. The margin therefore stays at 10 ps, with the reason in
  flow/settings.tcl. A trial with 8 ps and no padding of narrow ends gave
  -2.5 ps of extracted hold on scan-input paths.

The clock
---------

In release 1.0 the skew kept 7.3 ps and the SRAM lead 1.3 ps to their
limits. The aim here is at most 75 ps of skew at SS and at least 28 ps of
lead at FF. The earliest interface registers of each SRAM still sat on leaf
cells that the tree clocked well before its latest register, and on
clones of one to three sinks that had found no full clone with room.

- Each leaf cell of the SRAMs' interface registers is now sized, before the
  SRAM branches are hung, to the candidate (ICGx1 to ICGx5, BUFx2 to
  BUFx6f) that brings its earliest sink nearest 3 ps before the plain
  tree's latest register without its latest sink passing that register.
  Every candidate is timed on all such leaves at once, because a gate's
  delay does not fall with its size on a light load: on one to seven sinks
  ICGx1 is the fastest of them. 103 of 105 leaves took another size.
- Small clones in front of the SRAMs may join a clone up to 30 um away that
  then holds up to 27 sinks, so 41 joined and 2 kept their sinks.
- The SRAM buffer sizing after global routing routed each candidate's net
  again before timing it. A new master can move the buffer's output pin out
  of the route's first gcell, and the stale route had timed a BUFx3 18 ps
  late at FF.
- The sizing aims at 30 ps of lead and 78 ps of skew on the routing
  estimates, because in five runs these put the skew 3 to 5 ps above the
  extracted figure and the leads within 2 ps of it either way. It may take
  the SLVT buffer sizes between the LVT ones.

The lead of ``u_linebuf.u_bank[0].u_narrow.u_ram`` still ends at 27.6 ps at
FF. Its earliest interface registers sit on a 6-sink clone of the line
buffer's own gate (``u_linebuf.u_clock_gate.u_icg_leaf49``) 12.6 ps before
the latest register at SS, and every buffer of the list that gives it more
lead puts the skew at SS over 78 ps on the estimates, because this SRAM's
lead costs about twice as much at SS as at FF. Three attempts on this figure
were made and judged on the extracted layout (runs packed_arrays,
hold_recovery and the leaf trials below), and the best is 27.6 ps.

Trials that were not kept, each judged on the extracted layout of a full
run:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - trial
     - skew SS (ps)
     - lead FF min (ps)
     - hold buffers
   * - scan order alone, leaf cells slowed one size a step from ICGx4 to
       ICGx2 (4 threads)
     - 73.6
     - 25.9
     - not counted
   * - scan order, hold cells, leaf cells slowed one size a step to ICGx1,
       sizing aimed at 28 and 75 ps
     - 73.4
     - 25.9
     - 1,687
   * - candidate sizes, joins within 30 um and 27 sinks, sizing aimed at 28
       and 75 ps
     - 72.2
     - 26.9
     - 1,665
   * - as the last, sizing aimed at 30 and 78 ps, LVT sizes only
     - 73.3
     - 27.0
     - not counted

Results
-------

Clock figures from the own clock check and the clock report on the
extracted final layout, without derates, in ``func`` (``shift`` gives the
same at SS). Setup and hold are those of the full sign-off runs.

==============  ============  ===========  ==========  ===========  ========  ========  ===========  ======
run             insertion SS  skew, all    skew,       lead FF      setup SS  hold FF   skew, port   SLVT
                max (ps)      sinks SS     registers   min - max    (ps)      (ps)      registers    (%)
                              (ps)         SS (ps)     (ps)                             (ps)
==============  ============  ===========  ==========  ===========  ========  ========  ===========  ======
packed_arrays   288.3         72.7         23.7        26.3 - 37.1  +38.9     +7.4      8.0          8.01
hold_recovery   288.3         73.9         24.6        27.6 - 39.0  +44.6     +10.1     9.1          8.63
==============  ============  ===========  ==========  ===========  ========  ========  ===========  ======

::

    PASS insertion delay 288.3 ps (limit 350) at u_linebuf.out_beat[7]$_DFF_P_/CLK, earliest 214.4 ps at u_linebuf.u_bank[3].u_wide.u_ram/clk
    PASS skew 73.9 ps (limit 80)
    PASS u_linebuf.u_bank[0].u_narrow.u_ram clocked at 143.1 ps, 45 driving registers, the earliest 27.6 ps later (at least 25)
    PASS u_linebuf.u_bank[2].u_narrow.u_ram clocked at 142.2 ps, 45 driving registers, the earliest 28.5 ps later (at least 25)
    PASS u_linebuf.u_bank[3].u_wide.u_ram clocked at 141.7 ps, 302 driving registers, the earliest 29.3 ps later (at least 25)

Hold buffers by class (scripts/count_hold_buffers.tcl on the final layout;
the count now includes every hold cell, also the port buffers that the
repair resized to one):

====================  =====================  =====================
class                 release 1.0            release 1.1
====================  =====================  =====================
SRAM input            1,968 in 452 chains    1,124 in 787 chains
scan input of a flop  1,343 in 1,249 chains  51 in 47 chains
logic input           1,277 in 427 chains    85 in 50 chains
data input of a flop  297 in 278 chains      385 in 306 chains
several sinks         59 in 31 chains        23 in 13 chains
total                 4,944 in 2,437 chains  1,668 in 1,203 chains
====================  =====================  =====================

The 1,668 hold buffers are 22% of the 7,501 of joined_leaves and 34% of
release 1.0's.

Power and area
--------------

Placed cells, their area and their power on the workload at TT, by class
(scripts/cell_classes.py on each release's final layout and on the
instance power file of its own sign-off run). Taps are counted here and
not in sign-off's placed cells. The macros' power is sign-off's, which
counts each SRAM at the specification's 3.0 or 0.6 mW, so it and every
total that holds it are estimates.

=====================  ===============================  ===============================
class                  release 1.0 (packed_arrays)      release 1.1 (hold_recovery)
                       cells, um2, mW                   cells, um2, mW
=====================  ===============================  ===============================
logic                  27,952    2,827.9    3.590       27,955    2,828.1    3.549
flops                  9,525     3,476.5    14.181      9,525     3,476.5    14.242
clock tree             854       214.7      7.072       848       209.8      7.001
hold buffers           4,944     401.7      0.542       1,668     127.9      0.206
other repair buffers   1,881     197.5      1.007       1,834     195.1      0.987
taps                   3,779     110.2      0.000       3,779     110.2      0.000
standard cells         48,935    7,228.4    26.392      45,609    6,947.6    25.985
macros (estimate)      8         12,576.5   39.831      8         12,576.5   39.830
=====================  ===============================  ===============================

================================  ============  ============
sign-off figure                   release 1.0   release 1.1
================================  ============  ============
placed cells (taps aside)         45,156        41,830
cell_area_um2                     7,118.2       6,837.4
power, total (estimate)           66.22 mW      65.82 mW
clock                             7.07 mW       7.00 mW
sequential                        14.18 mW      14.24 mW
combinational                     5.14 mW       4.74 mW
leakage                           1.14 mW       1.14 mW
macros (estimate)                 39.83 mW      39.83 mW
hold buffers' share of the total  0.82%         0.31%
static IR drop, VDD and VSS       1.74%, 1.57%  1.73%, 1.56%
================================  ============  ============

The hold buffers took 401.7 um2 and 0.54 mW in release 1.0 and take
127.9 um2 and 0.21 mW now. Nothing was removed from the function or the
checks: the netlist from synthesis is the same, and every bench run,
coverage and mutant figure is unchanged.

Sign-off
--------

The full sign-off run on commit 05ae26f with ``--record`` ended::

    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS hyannis_cup: 29 passed; not applicable: frozen, antenna, levels, faults, record

The same run with ``--release`` on commit bc92859, which adds only the
records of these runs, ended ``SIGNOFF PASS hyannis_cup: 30 passed`` with
the same figures.

The project's own checks passed on the same database (``make own-checks``):
scan shift through all nine chains in their new order, the four-state run,
the clock check above, SLVT 8.63% of 41,830 cells, starting utilization
54.16%, and all eight read ports closed, setup +105.8 to +160.4 ps at SS and
hold at least +33.9 ps at FF (runs/hold_recovery_reports.rst). The global
route ended with 5 tracks over on 5 edges of the adjusted capacity and none
over the real track count, and the router left no DRC marker. Two more
draws of the kit's deck (``signoff run --only drc --seed 2`` and ``--seed
3``) found no marker outside the stock rules, and the three draws together
checked 160 of the die's 400 windows.

Not checked
-----------

The hold repair worked with the functional constraints alone, which time
the scan paths with the same uncertainty and margin as shift does; sign-off's
slack check then judged hold at FF in both modes. The scan-shift simulation
runs without delays, so it shows the chains' order and polarity, not their
timing. The floorplan check in CI
reads the placed layout, whose chains are still those of the first
stitching.
