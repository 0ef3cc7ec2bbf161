The full-width derivative
=========================

Run full_width is the layout of release 1.5, ``hyannis_cup_fw``, the derivative
that carries one copy across a whole 8K picture at 60 Hz. Its sources are
release 1.3's patched sources with full_width/rtl.patch and bench.patch, its
settings are flow/full_width.tcl, read after the block's, and make builds it
into build/hyannis_cup_fw (``make fw fw-views``). The block's netlist and
final DEF (SHA-256 337e1ac0...0ca90), release 1.3's (2b7daeff...) and the
1.2 GHz grade's (5e9bfad6...) rebuild byte for byte from the same commit.

.. image:: full_width.png
   :width: 480

Synthesis and outline
---------------------

Synthesis gives 47,048 cells (release 1.2: 37,696) with 12,153 flops
(9,525) and 6,990.8 um2 of standard cells (5,617.5). The difference is the
four more banks' interface registers, their clock gates and the wider merge
of eight banks' read words. After the scan swap the cells take 7,876.2 um2,
the taps 190.5 um2 and the sixteen macros 25,153.0 um2, so the floorplan
stage sizes a core of 313.902 x 196.560 um at 53.84% (aspect 1.597) and a
die of 318.222 x 200.880 um, 63,924.4 um2, against the ceiling of
66,000 um2. The floorplan check reads 54.14% on the placed layout and the
cell check 54.54% on the final one, both within 54% plus or minus 1 point.

Floorplan
---------

The sixteen macros are about 333 um wide side by side, more than the core,
so the eight banks stand in two rows of four, each the block's row of two
wide macros, a stack of two narrow ones and two more wide macros, with the
interface registers in the three pin channels of each row. Both rows are
flush with the east edge: banks 0 to 3 on the south edge, banks 4 to 7 on
the north edge. The logic (input, window, tensor, classifier, tap file,
lanes) takes the west, beside the video inputs, and a band about 24 um high
runs between the rows to the east edge, where the video outputs and the
output stage stand. The write data leave the input unit along the band to
every channel, and each bank's read word returns along it to the window, so
the channels open onto the band.

The far corner lies about 510 um from the clock pin by Manhattan distance,
where a register would arrive after the 350 ps limit. The north row is
therefore mirrored about the x axis, so that each macro's clock pin lies at
the south end of its pin edge, next to the band, and every standard-cell row
ends 425 um from the clock pin (the floorplan stage cuts 323 rows). The
macro bodies fill most of the corner beyond, and no register, clock gate or
macro clock pin can stand there. A mirrored macro is set 0.024 um inside the
north edge, which keeps its pins on the M4 tracks.

The channels are 1.4 times what their pins need at half density (25.974,
14.094 and 25.974 um), which leaves the logic a region about 90 um wide. The
core is utilized at 54%, so the logic does not fill it, and it gathers near
the band.

Setup by path class at SS (scripts/report_path_classes.tcl), in ps:

====================  =======  ==========  =========  =============
path class            placed   global      final      release 1.2
                               route                  final
====================  =======  ==========  =========  =============
window to tensor      +47.3    +3.2        +26.1      +30.0
classifier to lanes   +119.8   +81.0       +89.2      +66.3
SRAM read data        +408.3   +412.7      +468.6     +478.4
inputs to registers   +113.4   +35.5       +86.1      +130.3
registers to outputs  +163.7   +119.9      +164.0     +196.3
whole design          +47.3    -0.4        +26.1      +30.0
====================  =======  ==========  =========  =============

The placed column has ideal clocks and the others the built tree, all with
parasitics estimated but the final one. At global route one endpoint in lane
1 read 0.4 ps short, and repair after global route and extraction took it to
+26.1 ps. The worst path stays the block's, the window into the tensor's
magnitude registers. Bank 7's wide SRAM, in the far corner, is the farthest
from the window: its read data keep +508.9 ps to its capture registers, and
its words +165.8 ps on the way through the merge to the line buffer's output
registers (the least of any bank is bank 1's, +117.2 ps).

The clock tree
--------------

The tree was chosen by trials on the first placement, each built to global
route and judged there on the latest register clock at the slow corner
(global-route estimates, no derates) and on the hold buffers that the first
hold repair, after the tree, puts in:

===============================  ===========  ============  ============
tree                             latest       hold          of them at
                                 register     buffers       SRAM inputs
===============================  ===========  ============  ============
block's settings                 353.7 ps     1,109         613
SRAM buffers half way            369.1 ps     848           161
SRAM buffers at 3/4 (grade)      374.7 ps     745           40
BUFx16f and BUFx24 as well       341.4 ps     1,113         758
buffers at most 120 um apart     367.8 ps     1,023         461
both of the last two             377.5 ps     not counted   not counted
===============================  ===========  ============  ============

The grade's reach of the SRAM clock buffers takes most of the SRAM inputs'
hold buffers away here too, but it costs 15 to 21 ps of insertion, and the
block's settings already leave the latest register within about 20 ps of
the limit after extraction, so the buffers stay beside their tree nodes. The
two largest SLVT buffers shorten the long upper wires of a tree about 310 um
across, and the derivative takes them. A limit on the distance between tree
buffers gave more levels, not fewer. The interface leaves keep their sinks'
clock slew within 80 ps, as in the grade.

The first full layout met everything but the lead of bank 5's narrow SRAM,
23.7 ps at FF against 25 ps: its largest buffer in the block's list, a
BUFx12f, left 22.6 ps on global-route estimates. The SRAM clock buffers may
now also be BUFx12f and BUFx16f in SLVT, and it takes a BUFx12f in SLVT
(24.0 ps estimated, 25.2 ps extracted). That second layout is the run.

Results
-------

Figures of the final layout, from the project's own checks (``make
fw-own-checks``) and from the full sign-off run, beside release 1.2's:

===============================  ===================  ===================
figure                           release 1.2          derivative
===============================  ===================  ===================
setup slack at SS (sign-off)     +37.3 ps             +32.2 ps
hold slack at FF (sign-off)      +9.0 ps              +9.1 ps
flow's own slack, SS and FF      +29.4 ps, +8.4 ps    +26.0 ps, +9.6 ps
insertion delay, SS (own)        281.0 ps             323.7 ps
skew over every sink, SS (own)   74.8 ps              69.8 ps
skew of the registers, SS (own)  32.9 ps              30.9 ps
skew of the port registers       12.4 ps              9.0 ps
farthest sink (own)              not measured         424.7 um, 317.0 ps
least SRAM lead at FF (own)      26.5 ps              25.2 ps (bank 5
                                                      narrow)
SLVT share (own)                 7.15%                8.70%
utilization at the start         54.54%               54.54%
die                              241.812 x 153.36 um  318.222 x 200.88 um
static drop, VDD and VSS         1.75%, 1.57%         1.94%, 1.78%
router DRC markers               0                    0
cells as placed (with spares)    42,950               54,419
===============================  ===================  ===================

The full sign-off run with ``--record`` ends SIGNOFF PASS with 29 checks
passed (frozen, antenna, levels and faults not applicable), and its figures
are in runs/signoff.csv. The kit's DRC deck ran on 135 of the die's 672
windows, and the 56,820 markers it found lie in the 14 rules that stock
blocks break too.

The one-copy trial ``cup_fw_trial`` reads the committed views and this run's
report, and its full runs end SIGNOFF PASS with ``--record`` (28 checks) and
``--release`` (29), with flat timing passing in both modes
(integration/layout.rst). The derivative's own run ends SIGNOFF PASS with
``--release`` too (30 checks). ``make fw-own-checks-selftest`` sees the
clock check fail on a register moved to the far corner (477.8 um against
425) and the floorplan check fail on a row run past the reach.

The farthest sink is an interface register of bank 7 in the north row's
east channel, 424.7 um from the clock pin, and it arrives at 317.0 ps at
SS. The latest sink is an interface register of bank 4, at 323.7 ps, and
the earliest is bank 0's wide SRAM at 253.9 ps. The worst drop on VDD is at
a clock leaf buffer beside bank 7 and on VSS at bank 0's narrow SRAM. The
sign-off run's lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 862 s
   PASS  clocks       16 of 16 items passed, 1485 s
   PASS  ir           2 of 2 items passed, 1929 s
   PASS  rtl          7 of 7 items passed, 1144 s
           note: not a full proof: 768 of 39071 compare points rest on 20000 random cycles
   drop/VDD  1.9414 % (at most 3), 13.6 mV at clkbuf_leaf_90_clk (204.984, 183.33)
   drop/VSS  1.7764 % (at most 3), 12.4 mV at u_linebuf.u_bank[0].u_narrow.u_ram (196.932, 22.944)
   SIGNOFF PASS hyannis_cup_fw: 29 passed; not applicable: frozen, antenna, levels, faults, record

Hold buffers by class, counted on the final layouts
(scripts/count_hold_buffers.tcl):

======================  ============  ============  ============
class                   release 1.2   grade         derivative
======================  ============  ============  ============
SRAM input              1,151         18            792
data input of a flop    371           444           675
logic input             73            66            137
scan input of a flop    59            67            80
several sinks           16            0             0
total                   1,670         595           1,684
======================  ============  ============  ============

Power at the workload at TT by class, from each sign-off run's per-instance
power (scripts/cell_classes.py), in mW:

======================  ============  ============
class                   release 1.2   derivative
======================  ============  ============
flops                   14.24         19.88
clock tree              7.44          11.31
logic                   3.52          4.39
other repair buffers    1.04          1.66
hold buffers            0.16          0.21
spares                  0.15          0.19
SRAM macros (estimate)  39.84         79.68
total                   66.38         117.33
======================  ============  ============

The derivative's workload is two full-width frames. The macros count the
specification's 3.0 and 0.6 mW for each macro on top of their views' own
figures, so their share is an estimate. Cells by class, as placed:

======================  ============  ============
class                   release 1.2   derivative
======================  ============  ============
logic                   27,677        34,692
flops                   9,525         12,153
clock tree              902           1,232
hold buffers            1,670         1,684
other repair buffers    2,042         3,278
spares                  1,134         1,380
taps                    3,779         6,636
======================  ============  ============

What failed or was not checked
------------------------------

The first full layout missed the SRAM lead on bank 5's narrow SRAM (23.7 ps
against 25 ps), which the second layout mends with larger SLVT buffers; its
lead of 25.2 ps leaves 0.2 ps. The insertion delay of 323.7 ps is 3.7 ps over
the aim of 320 ps and within the limit. A first sign-off run of the second
layout failed gatesim on two runs and the record check, because the copy's
cases were written again by make while the run was reading them; the run
was repeated on unchanged inputs. A second attempt was stopped by the host's
memory while three sign-off runs shared it. CI (.ci/run) passed on a fresh
clone of commit e56b820 with an empty HOME in 8 min 53 s, the derivative's
checks running beside the block's.

The derivative's bench covers read during write in both orderings on one
macro only in the SRAM unit bench, which sign-off does not run; in the block
the schedule never reads and writes one address of one macro back to back,
except on lines of 8 columns in bank 0, so the bench meets every bank
boundary with reads and writes of neighbouring banks and stalls in every
position. Its random case keeps to frames of at most 96 columns, in bank 0.
The frame on the power-on defaults runs its first four rows and 64 beats,
at power-on and after a core reset. Three mutants of the default draw
survive, each judged by reasoning, not proved, to change no output.
