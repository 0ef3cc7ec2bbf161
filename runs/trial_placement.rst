Trial netlist through placement (trial_n8, trial_n12)
=====================================================

The first complete RTL was synthesized and placed on the planned floorplan
at the real clock, with scan flops swapped in, clock gates kept, 5% OCV and
27 ps of setup uncertainty, and ideal clocks. The question was whether the
tap file's read path (class register, N:1 read mux, lane input register)
and the rest of the pipeline close at 0.888 ns at SS before any clock tree
exists, and which NUM_DIRECTIONS the cell count calls for.

The first run, trial_n8, placed the 29,523-cell netlist at N = 8. The core
came out at 228.3 x 142.6 um (54.05%, aspect 1.602), and placement met the
clock with +43.5 ps of worst setup slack and no negative slack. Shift mode
had +2,357 ps of setup and +25 ps of hold. The eight read ports closed with
margin, the narrowest on lane 1:

=====  ==========  ==========  ==========  ==========
lane   row 0 (ps)  row 1 (ps)  row 2 (ps)  row 3 (ps)
=====  ==========  ==========  ==========  ==========
0      +146.0      +141.9      +113.5      +115.9
1      +188.9      +111.0      +93.7       +96.8
=====  ==========  ==========  ==========  ==========

No legal N brings the block near the planned 50,000 cells, so N was set to
12, the nearest (specification, section Sizing). The second run, trial_n12,
placed the 31,413-cell netlist in CI's way from a fresh clone. The core grew
to 230.5 x 144.7 um (53.6%, aspect 1.593), and placement gave +48.9 ps of
worst setup slack, again with no negative slack. The floorplan check passed
all seven items and the placed netlist was proved equal to the RTL.

==========  =======  =========  ===========  ========  ======  ==========
run         N        cells      core (um)    util.     WNS     TNS
==========  =======  =========  ===========  ========  ======  ==========
trial_n8    8        29,523     228.3x142.6  54.05%    +43.5   0
trial_n12   12       31,413     230.5x144.7  53.63%    +48.9   0
==========  =======  =========  ===========  ========  ======  ==========

Not checked at this stage: hold (no clock tree), routing, and the read
ports of trial_n12, which were first measured on the routed database. The
line buffer later moved its registers into the macro channels, which brought
the netlist to about 37,700 cells (runs/README.rst).
