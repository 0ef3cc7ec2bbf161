SRAM stack gap and power grid (grid_and_stacks)
===============================================

The 37,744-cell netlist of output_entries was taken to GDS again with three
changes to the floorplan and grid stages. They clear the router's two M4
markers, the two grid rules of the kit's deck and the static drop, which had
stood open since the first routed database. The clock tree, repair and router
settings are those of the record Clock tree structure and SRAM lead.

SRAM stacks
-----------

The upper 256x32 macro of each stack has ``rd_out[0]`` 0.048 um above its
lower edge. With the lower macro abutting it, that pin stood 0.048 um from
the lower macro's M4 obstruction, where the router's wide-metal spacing asks
for 0.072 um. The lower macro of each stack now sits 2.16 um lower, and the
upper one stays flush with the north core edge, with both orientations kept.
A gap of one row (0.27 um) was tried first. It moved the lower macro's M4
pins off the 0.048 um M4 tracks, and detailed routing stopped because 150 pins
had no access point. The gap of 2.16 um is the smallest step that keeps both
the row grid and the M4 tracks.

Via stacks
----------

The M5 to M8 connection built its M6 pads to the full height of the 1.6 um
M8 strap (1.536 um), and the deck allows M6 no taller than 0.64 um. The
connection is now limited to eight rows of cuts at the 0.078 um pitch, for
pads of 0.60 um, in the core grid and in the SRAM grids. With the V6 and V7
arrays the same size, every V7 cut also lies inside the M7 shape of the V6
array. Before, the V7 array had one row more than the V6 array, and its end
cuts had no M7 enclosure along the strap edge (V7.M7.EN.1).

Strap density
-------------

The segment currents of the last full sign-off run's drop report, weighed
with each layer's sheet resistance and strap width, put most of the VDD
grid's resistive loss in M9 (2.4 mW, against 0.4 mW in M8 and less in every
other layer). From each feed point the current ran along one 1.6 um M9 strap for up to
10.8 um before it met an M8 strap of its rail. The deck limits M8 and M9 to
2.0 um of width, so the straps were made denser rather than wider. M8 and M9
straps are now 1.8 um wide at a pitch of 10.8 um for each rail, twice as
dense as before. The 18 feed points of each rail still stand 43.2 um apart
on every fourth M9 strap of the rail. Each moved by at most 4.2 um from its
old place, to where its strap crosses an M8 strap of the same rail, which a
bump of that size covers anyway. M5 and the M1 and M2 rails are unchanged.
Weighed the same way after the change, the loss in M9 is 0.17 mW and in M8
0.23 mW.

Results
-------

The flow's own final report read::

    slow   setup     26.7 ps  hold     24.5 ps
    fast   setup    268.5 ps  hold      6.7 ps
    total negative setup slack 0.0 ps

The sign-off run of routing, drop and the deck read::

    drop/VDD pass 1.7191 % (at most 3), 12 mV at u_linebuf.u_bank[0].u_narrow.u_ram (107.346, 130.368)
    drop/VSS pass 1.5584 % (at most 3), 10.9 mV at u_linebuf.u_bank[0].u_narrow.u_ram (107.346, 129.984)
    routing rules pass 0 violations
    note: the deck ran on 80 of the die's 400 windows; --seed draws others
    note: 34736 markers lie in 14 rules that stock blocks break too, and are not judged

==========================  ====================  ====================
figure                      output_entries        grid_and_stacks
==========================  ====================  ====================
rules/Metal_Spacing/M4      2                     0
rule/M6.W.2                 170                   0
rule/V7.M7.EN.1             36                    0
drop, VDD                   6.34 % (44.4 mV)      1.72 % (12.0 mV)
drop, VSS                   5.59 % (39.2 mV)      1.56 % (10.9 mV)
setup at SS, flow (ps)      +48.3                 +26.7
hold at FF, flow (ps)       +9.1                  +6.7
setup at SS, sign-off (ps)  +55.4                 +38.2
hold at FF, sign-off (ps)   +8.9                  +8.8
global routing overflow     1                     2
design area (um2)           19,712                19,779
==========================  ====================  ====================

The full sign-off run then read::

    setup/func/SS   0.038193 ns   u_window.luma_now[41] to u_tensor.magnitude_y[0][0][6]
    hold/func/FF    0.008774 ns   u_lane0.blended[1][13] to u_lane1.isotropic[2][3][5]/SI
    rtl registers   8819 of 9593 registers' next states proved equal to the RTL
    SIGNOFF FAIL hyannis_cup (not signed off): 27 passed; failed: rtl

Its one failure was the pending row of the merged registers, which no longer
fail, so that row was taken out as well.

Because the settings changed, every layout stage ran again, placement
included. With the new placement setup lost 21.6 ps and hold 2.4 ps in the
flow's figures, and 17.2 ps and 0.1 ps at sign-off. Both stay positive. The worst drop point of both rails is now the 256x32
macro of bank 0, north of the highest row of feed points.

Stage checks
------------

The clock-tree, global-route and final stages now end with setup, hold and
limit checks, and the routed stages with the router's violation count. On
a copy of this run's placed database every stage passed them except detailed
routing and fill, which time the design on no wires. There, 95 endpoints
missed hold by up to 11.5 ps, so those two stages check the routing only,
and slack is judged on global-route estimates before them and on extracted
wires after.

Not checked here
----------------

The deck ran on 80 of the 400 windows, a sample as in the earlier runs, so
grid markers elsewhere on the die would not be seen. The drop is static, with
each bump taken as one point on its strap. The full sign-off run was made
with the pending rows of the three fixed items already removed, and the
register row was removed after it. A run of the RTL check alone then passed
with the empty pending file, but no full run has seen it yet. That check
rests 774 of its 30,029 compare points on 20,000 random cycles rather than
a proof.
