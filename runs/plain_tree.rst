First routed database (plain_tree)
==================================

The placed 31,413-cell netlist was taken to GDS with the tree builder's own
structure: BUFx24 at the root, BUFx4 to BUFx12 in the tree, clusters of 24
sinks, a skew limit of 35 ps, and no SRAM offset. The seven clock gates stayed
near the root and the SRAM clock pins had a branch of their own. Repair ran
after the tree at both corners with a hold margin of 10 ps, and the router
was left at its defaults apart from a layer adjustment of 0.25.

Results
-------

The tree met its own skew and insertion targets, but the SRAMs were clocked
with their registers instead of ahead of them. The tree builder put the
latency at 220.5 to 232.8 ps with 12.2 ps of skew and at most 42.3 ps of
clock slew at a register, and the final clock report read::

    slow insertion delay  233.2 to  250.0 ps
    slow skew over every sink   16.8 ps
    fast u_linebuf.u_bank\[2\].u_wide.u_ram lead   -6.1 ps over  584 registers

The post-tree repair inserted 1,597 hold buffers. Almost all of them went on
scan inputs (QN straight into the next SI), not on SRAM pins. The full sign-
off run gave::

    setup/func/SS   0.060256 ns   u_classifier.sine_product[1][1][0] to u_classifier.direction[5]
    hold/func/FF    0.006202 ns   u_window.luma_delay[131] to u_lane1.steered_upper[29]/SI
    fail rules/Metal_Spacing/M4: 2   _07451_ and inst:u_linebuf.u_bank[1].u_narrow.u_ram at 108.760 104.904 um
    fail drop/VDD: 6.7011 % (at most 3), 46.9 mV at clkbuf_3_3__f_clk (111.24, 83.43)
    fail drop/VSS: 5.8953 % (at most 3), 41.3 mV at clkbuf_3_3__f_clk (111.24, 83.7)
    fail rule/M6.W.2: 157 of 'Max. vertical width of M6 : 640nm'
    fail rule/V7.M7.EN.1: 8 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Timing, clocks, electrical rules, placement, LVS and equivalence passed. The
RTL check and the mutants could not run, because the RTL did not parse at
that moment. The flow's own final report read setup 6 ps under sign-off and
hold equal to it, once its worst-slack search was made to sort over every
path group.

Causes
------

The two M4 markers are not routing faults. The upper macro of each 256x32
stack has ``rd_out[0]`` 0.048 um above its lower edge, and the lower macro
abuts it, so the pin stands 0.048 um from the M4 obstruction of its
neighbour, where the wide-metal rule asks for 0.072 um. The router lists them
as faults among cells and cannot clear them. The stacks need a gap of at least
one row between their two macros.

The M6 and V7 markers are in the power grid. The M5 to M8 connection builds a
via stack whose M6 pads take the full 1.536 um height of the M8 strap, over
the 0.64 um limit, and some V7 cuts lack their M7 enclosure near the macro
row. Both belong to the grid stage, and the deck ran on 72 of the 360 windows,
so the real counts are larger.

The drop was measured with each rail fed at 18 points on every other M9 strap,
about 43 um apart, which stands for the chip's bumps. The worst point lies
between the 256x32 stacks, where the channel registers and the tree's middle
branch draw the most current. With these feed points the grid as built
cannot hold 3%.

What followed
-------------

The tree was rebuilt with cloned gates, matched buffers, the trunk rule and
an SRAM lead (see the record Clock tree structure and SRAM lead). The macro gap and the grid's via stacks
and strap widths are open items of the floorplan and grid stages, listed in
the pending file of the sign-off configuration.
