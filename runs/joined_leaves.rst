Small gate clones joined in front of the SRAMs
==============================================

After run sram_branches the own clock check still missed two figures: the
skew over every sink was 80.1 ps at SS against 80, and the SRAM lead at FF
was 24.7 ps at ``u_linebuf.u_bank[2].u_narrow.u_ram`` and 24.9 ps at
``u_linebuf.u_bank[3].u_wide.u_ram`` against 25. Run joined_leaves is the
third attempt on these two figures, and it meets both.

Cause
-----

The lead of an SRAM is set by its earliest interface register alone. On the
layout of sram_branches the registers that set it were few and all sat on
gate clones with one to three sinks, whose own delay is 15 to 20 ps shorter
at SS than that of a full clone. The next registers in line were 3 ps later
at FF. A listing of the driving registers by clock arrival at FF, relative to
the SRAM's own clock, showed it::

    u_linebuf.u_bank[2].u_narrow.u_ram
      24.7   1 sink    u_linebuf.u_bank[2].owner                (u_icg_leaf4)
      27.4  14 sinks   u_input.advance                          (clock_leaf_buffer_42)
      28.2   2 sinks   u_linebuf.u_bank[2].held_luma[11]        (u_icg_leaf27)
    u_linebuf.u_bank[3].u_wide.u_ram
      24.8   1 sink    u_linebuf.u_bank[3].luma[18]             (u_icg_leaf17)
      25.0   3 sinks   u_linebuf.u_bank[3].held_luma[69]        (u_icg_leaf15)
      25.2   1 sink    u_linebuf.u_bank[3].held_luma[72]        (u_icg_leaf16)
      27.9   6 sinks   u_linebuf.u_bank[3].held_luma[8]         (u_icg_leaf14)

The small clones come from the clustering of each gate's registers by place,
which leaves a remainder of one to three sinks at the edges of a bank's
channel. The tree builder sees only the clone's input and balances it like
any other.

Fix
---

After the tree is built and the SRAM branches are hung, every gate clone
with three sinks or fewer that clocks an SRAM's interface registers gives its
sinks to the nearest clone of the same gate (the same enable and test
enable) that has room under the cluster size of 24, within 20 um, and is
removed (flow/clock_tree.tcl, settings ``small_leaf_size`` and
``small_leaf_distance``). The registers keep the same gated clock. On this
run 61 clones were joined and 11 kept their sinks for want of a clone with
room nearby. The SRAM branch buffers are then sized after global routing as
before.

Results
-------

Figures from the own clock check and clock report on the extracted final
layout, without the constraints' derates, in ``func`` (``shift`` gives the
same insertion and skew at SS). Setup and hold are from the full sign-off
run below.

==============  =============  =========  ==========  ===========  =========  ========  =======  ======
run             insertion SS   skew, all  skew,       lead FF      lead SS    setup SS  hold FF  SLVT
                (ps)           sinks SS   registers   min - max    min (ps)   (ps)      (ps)     (%)
                               (ps)       SS (ps)     (ps)
==============  =============  =========  ==========  ===========  =========  ========  =======  ======
sram_branches   194.1 - 274.2  80.1       24.6        24.7 - 40.2  47.3       +28.6     +8.1     5.19
joined_leaves   195.0 - 275.0  79.9       27.4        26.1 - 40.0  37.0       +33.5     +7.0     6.07
==============  =============  =========  ==========  ===========  =========  ========  =======  ======

::

    PASS insertion delay 275.0 ps (limit 350) at u_linebuf.u_bank[1].luma[0]$_DFF_P_/CLK, earliest 195.0 ps at u_linebuf.u_bank[3].u_wide.u_ram/clk
    PASS skew 79.9 ps (limit 80)
    PASS u_linebuf.u_bank[0].u_wide.u_ram clocked at 137.5 ps, 302 driving registers, the earliest 26.1 ps later (at least 25)
    PASS u_linebuf.u_bank[2].u_narrow.u_ram clocked at 136.5 ps, 45 driving registers, the earliest 26.2 ps later (at least 25)
    PASS u_linebuf.u_bank[3].u_wide.u_ram clocked at 134.0 ps, 302 driving registers, the earliest 27.1 ps later (at least 25)

The skew over every sink keeps only 0.1 ps to its limit. The sizing after
global routing read smaller margins than the extracted layout gives (lead
23.4 ps at ``u_linebuf.u_bank[0].u_wide.u_ram`` and skew 83.1 ps at
``u_linebuf.u_bank[1].u_narrow.u_ram`` on its estimates), so the estimates
of that step are within about 3 ps, not the 2 ps that sram_branches saw.
The flow repeats exactly at its thread count (two builds in separate
folders gave byte-identical final layouts), so the figure is reproducible,
but any later change of the database can move it by a few ps either way.

The repairs added 7,501 hold buffers in 3,392 chains
(scripts/count_hold_buffers.tcl), 2,989 of them at SRAM inputs, 2,009 at
scan inputs, 1,838 at logic inputs, 509 at data inputs of flops and 156
before several sinks, against 7,531 in sram_branches.

Trials that were not kept
-------------------------

Each was judged on the global-route estimates of the layout of
sram_branches, in a scratch folder:

- RVT buffers for the SRAM branches, whose delay grows more from FF to SS
  than that of LVT cells. At three levels above the leaves the fastest RVT
  buffer still gave ``u_linebuf.u_bank[3].u_wide.u_ram`` only 21.3 ps of
  lead at FF (68.3 ps of skew), against 23.5 ps (81.0 ps) with the LVT
  BUFx16f, because the branch's wire delay, equal at both corners, takes
  most of the FF budget.
- The leaf cells of the interface registers resized one by one after global
  routing, each to the slowest gate or buffer that kept its sinks under the
  latest register. The small clones gained only 2 ps at FF, the loads on the
  tree changed, and the latest register moved from 284.6 to 290.1 ps.
- Every small clone of every gate joined to a full one after global routing,
  without routing the moved pins again. The estimates of the unrouted pins
  were meaningless (latest register 328.9 ps), so this trial decided
  nothing, and the join was moved before global routing, where the run above
  makes it.

The floorplan change that the closure plan named as the third attempt was not
made: the latest registers of the block sit in ``u_linebuf.u_bank[0]`` and
``u_linebuf.u_bank[1]``, in the west half of the die near the clock pin, so
the distance from the pin does not set the skew.

Sign-off
--------

The full run on the committed sources of joined_leaves, with ``--record``,
made on commit 1bb6894 (later commits add records and documents only), ended
as below (excerpt of its report)::

    setup/func/SS   0.033544 ns (at least 0), u_classifier.magnitude_v[0][1]$_DFF_P_/QN to u_classifier.strength[0][11]$_DFF_P_/D
    hold/func/FF    0.006991 ns (at least 0), scan_in[0] to u_input.slot[0][31]$_DFFE_PP_/SI
    port_skew/func/SS/clk 0.012068 ns (at most 0.0444); 0 of 292 port registers over
    drop/VDD        1.7419 % (at most 3), 12.2 mV at u_linebuf.u_bank[0].u_narrow.u_ram (107.346, 130.368)
    drop/VSS        1.5667 % (at most 3), 11 mV at u_linebuf.u_bank[0].u_narrow.u_ram (107.346, 129.984)
    total           66.22 mW on the run test=workload,status=0,min_pixels_per_kcycle=2000, mode func, corner TT
    coverage        lines 99.713 %, branches 98.851 %
    mutants         30 of 30 caught; control 18 of 20 caught
    PASS  rebuilt      4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS hyannis_cup: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make own-checks`` on the same database passes every check: scan shift
through all nine chains (1,145 or 1,146 flops on ``clk`` in each of eight
chains, 352 on ``ring_clk``), the four-state run, the clock check in both
modes at SS, TT and FF, SLVT 6.07 % of 47,626 cells, utilization 54.15 %,
and the eight read ports closed at SS (runs/joined_leaves_reports.rst).

Not checked here
----------------

The SRAM timing rests on typical-only views with doubled derates, so the
leads and the hold at the macros are estimates. The trials that were not
kept were judged on global-route estimates only. The kit's deck checked 80
of the die's 400 windows in the run above. Two more runs of the drc check
alone, with ``--seed 2`` and ``--seed 3`` and their own output folders,
found no marker outside the stock rules (33,528 and 32,585 markers in the 14
stock rules). The three draws checked 159 different windows together (30 to
33 were drawn twice between pairs of runs, told apart by the merged shapes
of each window's layout), so the deck has not seen 241 of the 400.
