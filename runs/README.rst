Layout runs
===========

Each run takes the placed database through the clock tree, global and
detailed routing, fill and the final extraction. Slacks are the flow's own
figures on the extracted final layout, setup at the slow corner and hold at
the fast one, with the uncertainties of the constraints. Where a sign-off run
was made, its figures follow in brackets. Overflow is the count of global
routing edges over the adjusted capacity after the last repair, none of
which was over the real track count. DRC counts the router's markers, and in
brackets the markers of the kit's deck that stock blocks do not have. Area
is the design area with macros and taps, without fill.

==================  ======  ==========  ========  =======  ==========  ========  =========  ========
run                 cells   stage       WNS (ps)  TNS      hold (ps)   overflow  DRC        area
                                                  (ps)                                      (um2)
==================  ======  ==========  ========  =======  ==========  ========  =========  ========
plain_tree          31,413  GDS         +54.4     0        +6.2        20        2 (165)    18,217
                                        (+60.3)            (+6.2)
gate_clones         31,413  GDS         +25.5     0        +9.6        18        2          18,345
bank_registers      37,969  GDS         +27.9     0        +8.5        3         2          not kept
lead_55_50          37,969  GDS         +27.0     0        +8.7        1         2          19,722
lead_62_58          37,969  GDS         +19.6     0        +8.4        14        2          19,694
lead_58_55          37,969  GDS         +24.4     0        +9.1        10        2 (220)    19,662
                                        (+28.1)            (+8.9)
output_entries      37,744  GDS         +48.3     0        +9.1        1         2 (206)    19,712
                                        (+55.4)            (+8.9)
grid_and_stacks     37,744  GDS         +26.7     0        +6.7        2         0 (0)      19,779
                                        (+38.2)            (+8.8)
sram_branches       37,736  GDS         +24.5     0        +8.7        1         0 (0)      20,031
                                        (+28.6)            (+8.1)
joined_leaves       37,736  GDS         +28.3     0        +8.5        2         0 (0)      20,011
                                        (+33.5)            (+7.0)
packed_arrays       37,753  GDS         +26.8     0        +6.9        4         0 (0)      19,805
                                        (+38.9)            (+7.4)
hold_recovery       37,753  GDS         +33.9     0        +9.9        5         0 (0)      19,524
                                        (+44.6)            (+10.1)
spare_cells         37,696  GDS         +29.4     0        +8.4        7         0 (0)      19,677
                                        (+37.3)            (+9.0)
eco_trial           37,696  ECO         +29.4     0        +8.4        none      0 (0)      19,677
                                        (+37.3)            (+9.0)
video_range         37,901  ECO         +29.4     0        +8.4        none      0 (0)      19,677
                                        (+37.3)            (+9.0)
grade_first         38,015  GDS         +28.6     0        +9.5        not kept  0 (0)      19,721
                                        (+35.8)            (+9.8)
grade_leaf_slew     38,015  GDS         +42.5     0        +9.3        2         0          not kept
grade_branch_reach  38,015  GDS         +28.2     0        +9.1        1         0 (0)      19,641
                                        (+34.2)            (+8.8)
full_width          47,048  GDS         +26.0     0        +9.6        0         0 (0)      34,141
                                        (+32.2)            (+9.1)
ring_commit         37,854  ECO         +29.4     0        +8.4        none      0 (0)      19,677
                                        (+37.3)            (+9.0)
ring_commit_vr      37,902  ECO         +29.4     0        +8.4        none      0 (0)      19,677
                                        (+37.3)            (+9.1)
ring_commit_1200    38,033  ECO         +28.2     0        +9.1        none      0 (0)      19,641
                                        (+34.2)            (+8.8)
ring_commit_fw      47,114  ECO         +26.1     0        +9.6        none      0 (0)      34,141
                                        (+32.2)            (+9.1)
==================  ======  ==========  ========  =======  ==========  ========  =========  ========

The three grade runs are the 1.2 GHz grade of release 1.2's design with
``clk`` at 833 ps, and their slacks are against that period
(runs/speed_grade.rst). grade_first failed sign-off's clock slew at TT and
the own SRAM lead check, grade_leaf_slew the lead check, and
grade_branch_reach is the layout of release 1.4. full_width is the layout of
release 1.5, the full-width derivative with sixteen SRAMs in an outline of
its own (runs/full_width.rst); its first layout, which missed one SRAM lead,
was not kept. The four ring_commit rows are the ring's commit rule mended in
metal on the layouts of spare_cells, video_range, grade_branch_reach and
full_width (runs/ring_commit.rst), each the layout of its release now; their
cell counts are those of the netlist that sign-off's equiv check compares
with.

The trial placements before any of these runs (trial_n8 and trial_n12) are
in their own record: +43.5 and +48.9 ps of setup slack at placement with
ideal clocks, and no negative slack. The full sign-off run on
grid_and_stacks ended SIGNOFF PASS, but the project's own clock check then
measured 371.6 ps of insertion delay at SS against the limit of 350 ps. The
run sram_branches rebuilt the clock tree to meet it (274.2 ps), but missed
the skew over every sink by 0.1 ps and the SRAM lead at FF by 0.3 ps. The
run joined_leaves joins the small gate clones in front of the SRAMs to full
ones after the tree and meets both (79.9 ps and 26.1 ps), with 275.0 ps of
insertion delay. It also runs the block's M9 straps out to the die edge,
which changes no placement or route. Its full sign-off run on the committed
sources, with ``--record``, ended SIGNOFF PASS. The run packed_arrays lays
out the RTL whose tensor and classifier arrays are declared with one
unpacked dimension. The flow of joined_leaves missed the clock on that
netlist (skew 80.0 ps, SRAM lead 19.7 ps), and the tree builder's skew
bound at the leaf inputs went from 35 to 15 ps, which gives 72.7 ps of skew,
26.3 ps of lead and 288.3 ps of insertion delay, and 4,944 hold buffers
against 7,501. Its full sign-off run with ``--record`` ended SIGNOFF PASS,
and it is the database of release 1.0. The run hold_recovery stitches the
scan chains along the tree, lets the hold repair use the kit's hold cells
and sizes the leaf cells of the SRAMs' interface registers: 1,668 hold
buffers, 73.9 ps of skew and at least 27.6 ps of SRAM lead. It is the
database of release 1.1. The run spare_cells lays out the RTL with the
narrower threshold products and places 1,134 spare cells after global
placement: 74.8 ps of skew, at least 26.5 ps of SRAM lead and 1,670 hold
buffers. It is the database of release 1.2 and the current one. The run
eco_trial is the function-neutral patch of that database by the metal-only
ECO stage, which routed 16 nets with all others held; its own sign-off run
passed with no cell added, removed, moved or resized. The run video_range is
release 1.3, the video-range fix made of 80 spares on that database, with
143 nets routed and the same frozen result. Its cell count is the synthesis
of the patched RTL, which its proof compares with, while its layout holds
release 1.2's cells.

The cell counts are those of synthesis. The first two runs used the netlist
before each line-buffer bank got its own registers in its macro channel, and
output_entries the netlist after the output entries were changed to load only
on a push. The runs bank_registers, lead_58_55, output_entries,
grid_and_stacks, joined_leaves, packed_arrays, hold_recovery, spare_cells, eco_trial and video_range were made through make in the project's
build folder, plain_tree in that folder one stage at a time, and the others in a scratch
folder with the same scripts. The clock figures of the earlier runs are in
the record of the clock tree.

Eighteen records go with the table. Trial netlist through placement covers
trial_n8 and trial_n12, and RTL changes after the first layout gives the
reasons for the RTL changes. First routed database covers plain_tree
and its sign-off run. Clock tree structure and SRAM lead covers the runs up to
output_entries. SRAM stack gap and power grid covers grid_and_stacks, and SRAM clock
branches and insertion delay covers sram_branches and the clock-tree
attempts before it. Small gate clones joined in front of the SRAMs covers
joined_leaves and the trials that were not kept. Packed site arrays and a
tighter tree covers packed_arrays, and Hold buffers recovered and clock
margin covers hold_recovery with the power and area of both releases. The
read-port and clock reports of hold_recovery hold the two reports that the
requirements ask for (those of sram_branches, joined_leaves and
packed_arrays are kept beside them). Spare cells covers spare_cells with the power and area of releases 1.1 and
1.2, and its reports are beside it. ECO trial covers eco_trial, and Video-range fix covers video_range. Integration
trial on the views covers the trial level ``cup_pair``. Ring commit rule covers the
four ring_commit rows and the sign-off runs of every release and trial on them.

.. image:: final_layout.png
   :alt: routed spare_cells layout, macros along the north edge
