Design review
=============

The plan was reviewed against the requirements before any design work, by
readers who had no part in it and worked concrete cases through it. The
specification, which departs from the plan in places, was reviewed the same
way before the RTL was integrated. Every fault that a reviewer could show is
listed below with its fix and the bench run (``+test=NAME``) or layout run
that covers it. The bench runs are those of the top-level testbench, and
the layout runs are recorded in runs/.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP-1
     - A stall right after a line-buffer read lets the macro output change
       before the word is captured, and the wrong word is written back.
     - serious
     - The capture register loads in the cycle after every read whatever
       ``advance`` does, and the macros step only in ``advance`` cycles.
     - ``stalls``, ``random``
   * - OP-2
     - The first pair of a line takes gradient sites of the previous line.
     - serious
     - Site columns are clamped to [1, W - 2], so the first pair uses only
       sites formed in its own cycle.
     - ``frames``, ``widths``, ``random``
   * - OP-3
     - The kit's macro models OR each write into the old word.
     - serious
     - The project's own macro models overwrite, and are named as the
       macros' models.
     - every run; the SRAM bench for both read-during-write orders
   * - OP-4
     - Settings taken at the next frame's start change the old frame's last
       two rows.
     - serious
     - A marker travels with the data and each unit loads its fields when
       it arrives.
     - ``config``
   * - OP-5
     - A width of 4k + 2 puts a read and a write on one bank in one cycle.
     - serious
     - Widths are multiples of 4 from the configuration, and any other end
       of line is padded.
     - ``widths``, ``malformed``
   * - OP-6
     - A registered ``vout_ready`` takes every pixel twice.
     - minor
     - ``vout_ready`` goes only into the output skid buffer's head logic.
     - ``workload``, ``stalls``, ``random``
   * - OP-7
     - The low-pass luma of the outer file rows is not co-sited.
     - minor
     - None: the word has no room for stored low-pass luma, so the nearest
       window row is specified.
     - every run (bit-exact against the model)
   * - LM-1
     - Clock gates stay shut during a core reset, so gated registers are
       never reset.
     - serious
     - Every stage gate is held open while its domain's reset is asserted.
     - ``resets``
   * - LM-2
     - The last two rows of a frame wait for the next frame.
     - serious
     - The input unit runs the last rows out on its own, with flush beats
       until the last pixel has left.
     - ``frames``, ``malformed``, ``resets``
   * - LM-3
     - A reset of one domain breaks a toggle handshake.
     - serious
     - Four-phase handshake with level request and acknowledge, and a
       holding register without reset.
     - ``resets``, ``transfer``
   * - LM-4
     - One load at start of frame cannot serve overlapping frames.
     - serious
     - The core copies the holding register at the frame's first beat, and
       a stream configuration register serves the units behind the line
       buffer.
     - ``config``
   * - LM-5
     - Ports stay open for about two edges after a reset pin falls.
     - serious
     - Port flops are reset one edge before the domain and released one
       edge after it.
     - ``resets``
   * - LM-6
     - At a direct frame boundary the chroma rule takes a row of the next
       frame.
     - minor
     - Clamping uses the old frame's geometry, and heights are even.
     - ``frames``, ``malformed``
   * - BU-1
     - An early SRAM clock set at SS is too small at FF.
     - serious
     - The offset is stated at FF (at least 25 ps) and the registers' own
       skew target is 35 ps.
     - hold at FF at sign-off (+8.8 ps) and the own clock check (SRAM lead
       at FF at least 26.8 ps), run grid_and_stacks
   * - BU-2
     - The tree builder does not balance gated and free branches.
     - serious
     - Clock gates at one fixed level with matched buffers for free
       clusters.
     - the own clock check (70.3 ps over every sink at SS) and sign-off's
       register skew (21.6 ps), run grid_and_stacks
   * - BU-3
     - The cell estimate was 20% low and utilization was defined at two
       moments.
     - minor
     - The core is computed from the area after the scan swap.
     - floorplan check in CI

Second plan review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - Frames of different widths that follow directly cannot share the
       row period, so the old frame's last two rows lose columns or the
       rows slip.
     - serious
     - A width change holds the new frame's first beat and runs the old
       frame out at its own width.
     - ``widths`` (4,096 to 2,048 and back, first beat offered at once)
   * - PR-2
     - Units loading the shared holding register rows apart can apply a
       configuration in part when a commit or a ring reset falls between
       their loads.
     - serious
     - The core copies the whole holding register in one cycle at the
       frame's first beat, and later units load from that copy through the
       stream configuration register.
     - ``config``, ``transfer``

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - At W = 16 a stall after the read of word 3 lets the capture take
       word 3 while beat 5 still needs word 2.
     - serious
     - A second register holds the word of the next two beats, loaded from
       the read data or the capture at the end of the odd beat.
     - ``stalls`` (stall at every beat position modulo 4)
   * - SR-2
     - A core reset after the copy clears the acknowledge, the ring accepts
       a new commit, and a late acknowledge then cancels it.
     - serious
     - The acknowledge is not reset and falls only when the request is seen
       low.
     - ``resets``, ``transfer``
   * - SR-3
     - Both resets from a random state: the core leaves reset first and
       copies a holding register that nobody committed.
     - serious
     - The request is ANDed with the ``rst_ring_n`` pin ahead of the core's
       synchronizer.
     - ``resets``; gate-level runs from random starts at sign-off
   * - SR-4
     - The low-pass luma reaches -96 and 1119, so an 11-bit detail wraps.
     - serious
     - The low-pass, the detail and the cored detail are 12 bits.
     - ``random`` (bit-exact against the model)
   * - SR-5
     - Floor rounding makes mirrored gradients differ, so a smooth ramp
       reads as a coherent edge.
     - serious
     - The gradients and their cross product truncate toward zero.
     - every run (bit-exact against the model)
   * - SR-6
     - On odd rows file row 3 repeats row 2 but its tap was placed one row
       further, across a diagonal edge.
     - minor
     - For odd rows the offset of file row 3 equals that of row 2.
     - every run (bit-exact against the model)
   * - SR-7
     - Lane 1 on a vertical edge takes every tap from column n + 1.
     - minor
     - None: one tap per file row is kept, the choice is stated, and the
       blend weights limit its effect.
     - every run (bit-exact against the model)
   * - SR-8
     - Flush beats were not among the beats that raise ``advance``.
     - minor
     - Stated.
     - ``frames`` (output drained after a pause)
   * - SR-9
     - Which status bit an event sets was open in three cases.
     - minor
     - Each event sets one bit, and a bit set in the clearing cycle
       survives.
     - ``malformed`` (status read through the ring)

The specification review also judged each departure from the plan: read
ports of N entries (one file row each), run-out beats written to the line
buffer, the copy at the frame's first beat with a stream configuration
register, the 8 by 8 shortest frame and the run-out on a width change. It
found each sound.

Closure review
--------------

The routed database of grid_and_stacks was reviewed against the targets
once more before closure, by reading its sign-off reports and the project's
own checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-1
     - The insertion delay at SS was 371.6 ps at the registers of
       ``u_linebuf.u_bank[3]``, because the tree made the SRAM lead by
       delaying every register behind the SRAM clocks.
     - serious
     - The tree is built to the registers alone in SLVT, and each SRAM
       clock hangs on its own branch above its interface registers, sized
       after global routing. Gate clones of one to three sinks in front of
       the SRAMs join a full clone of their gate after the tree, and the
       tree is balanced to the leaf inputs within 15 ps. Insertion delay
       288.3 ps, skew over every sink 72.7 ps, SRAM lead at FF at least
       26.3 ps.
     - own clock check, runs joined_leaves and packed_arrays
   * - CL-2
     - No full sign-off run had seen the committed sources with the outline
       goal.
     - serious
     - A full run with ``--record`` on the committed sources.
     - sign-off runs of joined_leaves and packed_arrays (runs/README.rst)
   * - CL-3
     - The exception on merged registers listed the tensor and the
       classifier whole.
     - minor
     - The classifier's entry names only the 36 threshold-product bits that
       synthesis removes as unread. The tensor's entry is gone (CL-7).
     - sign-off check ``rtl``
   * - CL-4
     - At NUM_DIRECTIONS = 12 a class code of 12 to 15 would index past the
       tap file's columns, and the equivalence check takes that read as
       free.
     - minor
     - An assertion on every registered class code, with no change to the
       netlist.
     - every bench run; a patched classifier makes it fire
   * - CL-5
     - The kit's deck checked 80 of the die's 400 windows.
     - minor
     - The drc check is run again with two more seeds.
     - runs/sram_branches.rst and runs/joined_leaves.rst (DRC coverage)
   * - CL-6
     - Compiled byte code of the unit benches was committed.
     - minor
     - Removed, and ignored.
     - .gitignore
   * - CL-7
     - With the tensor's entry taken out, the register check reported the
       next states of the six cross signs ``u_tensor.negative_xy`` and of
       bits 1 to 9 of ``u_tensor.column_cross[2]`` and ``[3]`` as
       different, while the netlist forms each sign as the RTL does. The
       signs were declared ``logic name [3][2]``, and the check's reader
       numbers the inner unpacked dimension from the other end, so its
       ``negative_xy[0][0]`` is the netlist's ``negative_xy[0][1]``, and
       the two signs of a row cannot be told apart by function.
     - serious
     - The tensor's site arrays and the classifier's products are declared
       with one unpacked dimension and the rest packed, which every tool
       numbers alike. The new RTL is proved equal to the frozen RTL both
       ways, and the tensor is no longer listed as retimed.
     - sign-off check ``rtl`` and ``make frozen-equiv``, run packed_arrays
       (runs/rtl_changes.rst)

Integration trial review
------------------------

The section Integration trial of the plan and the trial's limits were
reviewed by reading, with the sign-off command's help on levels, blocks and
timing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IT-1
     - With no registers of its own the trial's port budgets counted from
       the ideal edge at its ``clk`` pin, while each copy's Liberty arcs
       count from its own pin with about 300 ps of insertion, so every video
       input would miss hold at FF.
     - serious
     - Register slices at the margins on a clock branch balanced to the
       copies' registers.
     - the trial's sign-off timing at SS and FF, and its flat timing
   * - IT-2
     - The trial's limits bound no budget on its video ports.
     - serious
     - The block's 400 ps and 355 ps stand on ``s0_vin_*``, ``s1_vin_*``,
       ``s0_vout_*`` and ``s1_vout_*`` in ``func``.
     - the trial's sdc and port checks
   * - IT-3
     - The trial's drop was judged at the command's default of 5%, while
       the levels' drops add.
     - serious
     - The trial is fed in the block's bump pattern and held to 3% per
       rail.
     - the trial's drop check (1.84% VDD, 1.74% VSS, run hold_recovery;
       1.83% and 1.81%, run packed_arrays; runs/pair_trial.rst)
   * - IT-4
     - A top grid on M8 and M9 cannot join the copies, whose own straps
       fill those layers.
     - serious
     - The copies stand on the top's M9 pitch, the top's M9 straps lie on
       their M9 pins, and the top's M8 stays in the channel and margins.
     - the trial's grid, routing and LVS checks
   * - IT-5
     - The block's cell setting of 100,000 was said to be twice the
       requirement.
     - rejected
     - None: it is a ceiling, and the outline goal comes from the frozen
       netlist.
     -
   * - IT-6
     - The two copies may leave ring reset a cycle apart, so a shift in that
       cycle slips the chained ring by a bit.
     - minor
     - The first shift after ``rst_ring_n`` waits the specification's time
       plus one ring cycle.
     - the trial's bench (first shift at the sixth ring edge, both
       configurations read back)
   * - IT-7
     - The trial's limits gave the SRAM masters a macro power, but at the
       trial's level the SRAMs lie inside the copies, so the power and
       drop checks stopped with an error before they measured.
     - serious
     - The entries are gone from the trial's limits, and each copy counts
       with its own sign-off run's power (66.22 mW, of which 39.83 mW rest
       on the SRAM estimates).
     - the trial's power and drop checks, with where each copy's current
       enters the top's grid read from the drop analysis's current file
       (runs/pair_trial.rst)

Release 1.1 review
------------------

Release 1.1 was read once more against the requirements after it was
signed off, for what a fix after tape-out would need and for cells that
serve no function.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RL-1
     - The base layers hold no spare cells, so a functional fix found
       after tape-out would need new base layers.
     - serious
     - Spare clusters on a grid in the base layers and a metal-only ECO
       stage, proved on a function-neutral patch (sections Spare cells and
       Metal-only fixes of the specification).
     - run spare_cells (spare check) and the ECO trial (runs/eco_trial.rst)
   * - RL-2
     - The classifier registers six low bits of each threshold product that
       no comparison reads, and sign-off lists them under retimed.
     - minor
     - Only bits 18 to 6 of each product are registered and compared with
       the strength, and the retimed entry is gone.
     - ``make frozen-equiv``, the rtl check (runs/rtl_changes.rst)

Spare cells and metal-only fixes review
---------------------------------------

The plan's section on spare cells and metal-only fixes was read once when
it was added, against the landed flow, the own checks and the sign-off
command's help on ECOs, frozen and equivalence.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - A spare flop with its clock tied is unclocked for the scan stitch,
       the placement repair's clock check, the scan order, the own clock
       check and the scan check, and the cell classes count it as a
       working flop.
     - serious
     - Spare flops are live (clocked from a free leaf, in a chain, data
       input tied), and every spare carries the prefix ``spare_``, by which
       the cell classes count it apart.
     - run spare_cells through every stage, the own checks and a full
       sign-off run
   * - SP-2
     - A patch cannot be found by comparing a fresh synthesis with the
       base, because only register names match.
     - serious
     - A fix is written against the base netlist at the point of change,
       and the patched netlist is proved equal to the patched RTL before
       it is routed.
     - the ECO trial's equivalence proof
   * - SP-3
     - A new flop on a gated leaf loses words after a stall, one on a free
       leaf loads during a stall, and one that drives an SRAM input from an
       earlier leaf takes the lead below 25 ps.
     - serious
     - Spare flops are live on free leaves, a gated register is built with
       a hold select in front of the flop, and spare flops in a bank
       channel hang on that bank's interface-register leaves.
     - the own clock check and equivalence on the patched layout
   * - SP-4
     - The kit's scan flop has only an inverted output, so a flop stitched
       in by a fix flips the chain's polarity, and a non-scan flop breaks
       full scan.
     - serious
     - Spare flops are in the chains from the start, so a fix changes no
       chain.
     - the scan-shift simulation on the patched layout
   * - SP-5
     - An incremental detailed route also moves neighbours and clock
       wires, and the SRAM lead has no metal-only repair if it falls.
     - serious
     - The changed nets are routed with every other net held as special
       wiring, and their wiring is spliced into the patched layout.
     - the ECO trial's frozen check and the own clock check
   * - SP-6
     - The clusters held no hold cells and named a mux that the kit lacks.
     - minor
     - Clusters in the bank channels hold HB1 and HB2, and a select is an
       AO22 with an inverter.
     - the spare mix in the specification
   * - SP-7
     - A spare flop held by dont_touch stops the tree builder.
     - minor
     - Only spare gates and tie cells are held by dont_touch.
     - run spare_cells (clock-tree stage)
   * - SP-8
     - A trial that feeds a spare flop's constant into logic fails
       equivalence, because the flop starts from an unknown state.
     - minor
     - The trial makes the spare flop a clone of a free-running register.
     - the ECO trial's equivalence proof

Release 1.3 review
------------------

The plan's section on release 1.3 (video-range chroma, made in metal only)
was read once when it was added, against the landed RTL of the ring, the
configuration, the lanes and the output stage, the specification's pipeline
and spare cells, and the sign-off command's help on equivalence, frozen and
crossings. Ordinary operation, resets of either domain, stalls, the crossing
and the spare budget were worked through, and one serious fault was found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - VR-1
     - With frame A at 0 and frame B at 1 back to back, B's first pair (Cb
       of 1000 before the clip) enters the lanes' cycle-22 registers at the
       edge at which the clip's copy must change. A copy loaded by the
       output stage's start-of-frame flag changes one edge late and lets
       1000 out where 960 is due. Lane 1's tags are unread in release 1.2
       and removed by synthesis, so a copy keyed on them needs three more
       flops and registers that the layout lacks.
     - serious
     - One copy for both lanes, loaded by lane 0's cycle-21 start-of-frame
       tag with the lanes' stage enable, and the patched RTL written the
       same way.
     - the derivative's back-to-back case, and equivalence of the patched
       layout with a synthesis of the patched RTL (run video_range)
   * - VR-2
     - A host that still shifts 173 bits puts every field a bit low and
       takes the top bit of gain_cr for the new field.
     - minor
     - The derivative's interface tables and integration notes give the
       174-bit chain (348 bits through two copies in series).
     - the derivative's chain read-back case
   * - VR-3
     - A select on every result bit would use more AO22 cells than the
       nearby clusters hold.
     - minor
     - Bits 9 to 7 need no change and bit 6 is an OR, so the clip takes
       15 gates a value, most of them two-input ORs on the registers'
       inverted outputs.
     - the spare map of run video_range

Release 1.4 review
------------------

The plan's section on the 1.2 GHz speed grade was read once when it was
added, against the landed floorplan, constraints, design description,
sign-off configurations and run records, and the sign-off command's help
on timing, levels, power and configuration. The port budgets, the crossing
bound, the reset lengths, scan shift and the block's rebuild byte for byte
were worked through without a fault. Four serious faults and two minor ones
were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The floorplan sizes the core from the synthesized cell area at 54%
       and snaps its height to 2.16 um steps. A synthesis timed at 833 ps
       with about 1.3% more cell area moves the outline past the 37,250 um2
       goal, and with it the pins and the M9 straps under the bumps.
     - serious
     - The grade reads release 1.2's die, core, macro places and signal
       pins from release 1.2's final DEF (flow/fixed_floorplan.tcl) and
       builds the same grid on them. Its starting utilization on its own
       netlist must stay within 54% plus or minus 1 point, so the repair
       prefers Vt swaps to upsizing.
     - the grade's frozen comparison with release 1.2 (ports, pins, pin
       order, outline, M8 and M9) and its cell and floorplan checks (run
       grade_branch_reach)
   * - SG-2
     - The bench takes its period from the design description's first
       clock, and the power check runs the workload at the SDC's period
       within 1%, so with the block's description it fails at 833 ps and
       every power figure is the 1.125 GHz one.
     - serious
     - The grade and its trial have descriptions of their own, written by
       make from the block's and the trial's with ``clk`` at 0.833 ns.
     - the grade's full sign-off run, bench, power and drop among it (run
       grade_branch_reach)
   * - SG-3
     - Included files add up and cannot override one another, so a ``func``
       mode at 833 ps added beside the shared settings' one gives two modes
       or leaves 888 ps first, and the goal on the period fails on the
       grade.
     - serious
     - The modes moved out of the shared settings into each configuration
       (block, both ECOs, grade). The grade's goal holds the period figure
       to 0.833 ns.
     - the goal failing on the base's constraints (0.888 ns, at most 0.833)
       and passing on the grade's (run grade_branch_reach)
   * - SG-4
     - The trial's levels check finds the block's report by the macro's
       name, which is ``hyannis_cup`` for both grades, so ``cup_pair_1200``
       would compare against the base's GDS and take the base's power for
       each copy.
     - serious
     - The trial's macro entry names the grade's report, and make signoff
       runs the grade's block sign-off before the trial's.
     - ``cup_pair_1200``'s full sign-off run
   * - SG-5
     - An own drop analysis with the macros' figures scaled by the clock
       ratio would copy a sign-off check.
     - minor
     - The scaled drop is an estimate worked out from the recorded drop and
       power.
     - the record of run grade_branch_reach
   * - SG-6
     - The skew over every sink is 74.8 ps against 80, so useful skew has
       about 5 ps of room and cannot cover an 18 ps shortfall; the paths to
       repair are those with less than 55 ps of slack at 888 ps.
     - minor
     - Useful skew is not a lever. Synthesis and placement are timed at
       833 ps from the first run, and the repair prefers Vt swaps.
     - the record of run grade_branch_reach

Release 1.5 review
------------------

The plan's section on the full-width derivative was read once when it was
added, against the requirements and the whole plan. The doubled line buffer
was worked through at every width from 8 to 8,192 columns, across bank
boundaries and at the wrap to word 0, without a fault. Three serious faults
and three minor ones were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FW-1
     - The far corner lies about 510 um from the clock pin, against about
       395 um in the block, whose insertion delay is 281 ps, so a sink there
       would arrive near 360 ps against 350. The banks' interface
       registers are clocked late for the SRAM lead, so they are the latest
       sinks by design, and the first plan put them with the macros in the
       far half. The grade's reach of the SRAM clock buffers had cost 14.6
       ps on eight branches.
     - serious
     - Every clock sink, the interface registers and the macros' clock
       pins included, stays within about 430 um of the clock pin. The
       macro bodies take the far corner, mirrored so that each clock pin
       lies at the near end of its pin edge. The insertion delay aims at
       320 ps, and the reach of the SRAM clock buffers is chosen by a tree
       trial judged on insertion as well as on hold buffers.
     - the own clock check on the derivative's layout, with the farthest
       sink's distance and arrival, and the tree trials (run full_width)
   * - FW-2
     - The plan dropped the trial because the derivative is carried once,
       but the trial proves the views, and the block's first trial found
       M9 pins inside an obstruction that sign-off had passed. The
       derivative's LEF and Liberty are new.
     - serious
     - A one-copy trial ``cup_fw_trial`` with its own limits, the
       neighbouring-stage slices and the project's flat timing in both
       modes.
     - ``cup_fw_trial``'s full sign-off run and its flat timing
   * - FW-3
     - The chain length, ``width_words``, the beat tag and the bank count
       are fixed in the package and the line buffer, a package takes no
       parameters, and release 1.3's source patch removes the exact
       chain-length line. Editing the shared sources would break ``make eco
       ECO=video_range`` and leave release 1.2's final DEF to synthesis
       naming.
     - serious
     - The derivative is two patches in full_width/, applied by make to a
       copy of release 1.3's patched sources, with the top renamed
       ``hyannis_cup_fw``.
     - the byte-for-byte rebuild of release 1.2's, release 1.3's and the
       grade's final DEFs from the release commit
   * - FW-4
     - The macro power was given as the added figure only. Sign-off adds
       3.0 and 0.6 mW to each macro's own Liberty power, so the sixteen
       macros come to about 80 mW and the block to about 110 mW.
     - minor
     - The plan states both, as estimates.
     - the derivative's power by class (run full_width)
   * - FW-5
     - The area estimate left out four banks' interface registers. With
       them the cells and taps are about 7,700 um2 and the die about
       63,000 um2, 1.5% under the first ceiling, which the band's low end
       would break.
     - minor
     - The ceiling is 66,000 um2, and the floorplan check's band of 54%
       plus or minus 1 point sets the outline.
     - the floorplan check and the outline goal (run full_width)
   * - FW-6
     - CI lacked the derivative's floorplan check and its equivalence
       proof, and its time was assumed.
     - minor
     - Both join CI with the early checks of the derivative and its trial,
       and the CI time is measured.
     - CI (.ci/run) on a fresh clone
