Clock tree structure and SRAM lead
==================================

After the first routed database the tree was rebuilt to the specification's
structure. Every clock gate is cloned once for each leaf cluster, every
cluster of registers on the free clock gets one matched buffer, and the tree
builder then balances to the gate and buffer inputs, with the leaf nets behind
them left as placed. The trunk from the ``clk`` pin to the first branch of the
tree carries a double-width, double-spacing rule and is held to M6 and M7.
The SRAM clock pins stay on the register tree and are given a negative
latency before the tree is built, which the builder turns into an early
branch and then takes off the constraints again.

Clock figures below come from the final clock report, which times the tree
without the derates of the constraints. The lead of an SRAM is the mean clock
arrival at the registers that drive its inputs or capture its outputs, less
the arrival at its own clock pin.

Fixes on the way
----------------

* With the RTL's ICGx2 driving 24 sinks, the worst register clock pin had
  176 ps of slew at the slow corner. Clusters are now halved across their
  longer side until they hold at most 24 sinks within 14 um, and the gates
  and their clones are ICGx4 with BUFx6f as the matched buffer. The worst
  clock pin slew fell to 58 ps, and the gated and free leaves arrive within
  2 ps of each other on average.
* Each clone also loads ``scan_en``, which the functional mode holds by case
  analysis, and repair leaves such nets alone. The final report found 199 SE
  pins at up to 584 ps of slew against a limit of 320 ps. The post-tree repair
  now buffers case-analysis port nets as well.
* The matched buffers and their nets had the same names, which the gate-level
  netlist cannot hold (sign-off's gate simulation and drop analysis stopped on
  ``clock_leaf_0``). The buffers are now named ``clock_leaf_buffer_N``.
* The tree stage and the post-tree repair run as one stage, because the tree
  alone leaves the enable nets of the clones over their limits, and a stage
  must end with its checks met.

SRAM lead
---------

The builder does not hit the asked lead exactly, and the fast corner keeps a
little over half of what the slow corner gets. The lead was therefore set by
trial on the 37,969-cell netlist, one value for each macro size:

=============  =============  =========  =========  ===========  ===========  =======  =======
lead asked     insertion SS   skew, all  skew,      FF lead      SS lead      setup    hold
wide / narrow  (ps)           sinks SS   registers  (ps)         (ps)         SS (ps)  FF (ps)
(ps)                          (ps)       SS (ps)
=============  =============  =========  =========  ===========  ===========  =======  =======
40 / 40        270.5 - 320.3  49.8       20.9       15.4 - 25.6  32.0 - 43.7  +27.9    +8.5
55 / 50        243.6 - 304.2  60.6       26.0       23.7 - 27.3  43.0 - 49.9  +27.0    +8.7
62 / 58        275.7 - 347.4  71.7       24.3       26.7 - 35.1  48.2 - 61.0  +19.6    +8.4
58 / 55        242.1 - 315.6  73.5       26.4       28.3 - 35.1  49.8 - 62.1  +24.4    +9.1
=============  =============  =========  =========  ===========  ===========  =======  =======

The lead of 58 ps for the 256x256 and 55 ps for the 256x32 is kept. It is the
only setting tried that clocks every SRAM at least 25 ps ahead at the fast
corner while the skew over every sink stays within 80 ps and the insertion
delay within 350 ps. Hold at the SRAM inputs is then at least 22.7 ps at the
fast corner, with the macros' 50 ps requirement included, so no SRAM pin
needed a delay cell. On the earlier
31,413-cell netlist a lead of 40 ps gave 18.6 to 33.8 ps at the fast corner
and an insertion delay of 216.6 to 286.1 ps.

The early SRAM clocks do not cost hold on their read paths. Most hold buffers
still go on scan inputs, where one flop's QN feeds the next SI directly. With
the lead of 40 ps the post-tree repair added 2,681 of them and the repair
after global routing another 1,007, at the 10 ps hold margin.

Current database
----------------

The same settings were then run on the 37,744-cell netlist that followed the
change to the output entries. The figures moved by up to 22 ps with the new
placement, and every target but the aim of the insertion delay still holds:

====================================  ================  =====================
figure                                measured          target
====================================  ================  =====================
insertion delay at SS (ps)            273.3 - 337.4     at most 350 (aim 300)
skew over every sink at SS (ps)       64.2              at most 80
skew over the registers at SS (ps)    23.8              at most 35
SRAM lead at FF (ps)                  26.2 - 31.4       at least 25
SRAM lead at SS (ps)                  44.7 - 53.3       about 45
hold at the SRAM inputs at FF (ps)    22.6              at least 0
worst register clock slew at SS (ps)  56.1              at most 60 at TT
gate clones                           549
matched buffers                       186
hold buffers after the tree           2,162
hold buffers after global routing     1,391
trunk nets on M6 and M7               3 (about 400 um)
SLVT share of cells                   6.2 %             at most 25 %
====================================  ================  =====================

The insertion delay misses the aim by 37 ps and stays 13 ps inside the limit.
The lead comes from the tree making the registers later rather than the SRAMs
earlier, so the insertion delay is the figure that pays for it. Hanging each
SRAM clock pin on a higher node of the tree would keep the registers where the
plain tree had them (233 to 250 ps), and is the next step if the limit comes
under pressure.

Sign-off
--------

Both databases with the kept lead went through a full sign-off run. On the
37,969-cell netlist setup was +28.1 ps and hold +8.9 ps. On the current one::

    setup/func/SS   setup_slack_ns=0.055429
    hold/func/FF    hold_slack_ns=0.008923
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  equiv        6 of 6 items passed
    fail drop/VDD: 6.344 % (at most 3), 44.4 mV at u_lane1.u_clock_gate.u_icg_leaf6 (140.805, 14.31)
    fail drop/VSS: 5.5946 % (at most 3), 39.2 mV at u_linebuf.u_clock_gate.u_icg_leaf15 (107.109, 62.1)
    fail rule/M6.W.2: 170 of 'Max. vertical width of M6 : 640nm'
    fail rule/V7.M7.EN.1: 36 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    fail registers: 32 of 9549 registers' next states differ from the RTL
    SIGNOFF OPEN hyannis_cup (not signed off)

The gate clones pass equivalence and the gate-level runs of the testbench.
Three open items are those of the first routed database (the two M4 markers
at the 256x32 stacks, the drop, and the grid's via stacks). The fourth is the
registers that synthesis merges, which the first run could not check. The rule of the trunk was not checked by sign-off, which
holds nets with a non-default rule to the LEF's spacing only.

Not checked here
----------------

The clock figures come from the flow's extraction of the final routing, not
from sign-off's, and the SRAM timing rests on typical-only views, so the leads
and hold slacks at the macros are estimates. The router's two M4 markers at
the 256x32 stacks remain in every run of this record.
