Packed site arrays and a tighter tree
=====================================

Run packed_arrays is the layout of the RTL in which the tensor's site arrays
and the classifier's products are declared with one unpacked dimension
(runs/rtl_changes.rst, section Arrays with two unpacked dimensions). That
change took the tensor out of the register check's exception list, and it
changed the synthesized netlist from 37,736 to 37,753 standard cells, so the
block was laid out and signed off again. It is the database of release 1.0.

The clock on the new netlist
----------------------------

The flow of joined_leaves, unchanged, missed two clock figures on the new
netlist (own clock check on the extracted layout)::

    PASS insertion delay 285.9 ps (limit 350) at u_linebuf.u_bank[1].held_luma[0]$_DFFE_PP_/CLK, earliest 205.8 ps at u_linebuf.u_bank[2].u_narrow.u_ram/clk
    FAIL skew 80.0 ps (limit 80)
    FAIL u_linebuf.u_bank[0].u_narrow.u_ram clocked at 146.4 ps, 45 driving registers, the earliest 19.7 ps later (at least 25)
    FAIL u_linebuf.u_bank[2].u_narrow.u_ram clocked at 141.9 ps, 45 driving registers, the earliest 24.2 ps later (at least 25)

joined_leaves had met both with 0.1 ps and 1.1 ps to spare, so a new
netlist was enough to lose them. A listing of the 727 leaf cells at SS
showed where the 30 ps of register skew came from. The tree builder had
balanced the leaf cells' inputs only within its bound of 35 ps (230 to
258 ps), and the leaf cells add their own spread behind the inputs: a clone
with one sink takes 18.7 ps, one with 24 sinks 38.5 ps. The skew over every
sink is the latest register less the earliest SRAM clock, and each SRAM's
lead at FF costs about 1.7 times as much at SS, so whatever the registers
spread beyond the SRAMs' interface registers comes off the lead.

Fix
---

The tree builder's skew bound at the leaf inputs is 15 ps instead of 35 ps
(``clock_max_skew`` in flow/settings.tcl, with the reason). The SRAM clock
pins are now hung after the small gate clones have joined full ones, so that
each SRAM's branch is found from the leaves its interface registers end on.
The SRAM buffers are sized after global routing as before.

Trials that were not kept
-------------------------

- A buffer (BUFx2, SLVT) in front of every leaf cell of an SRAM's interface
  registers that was more than 8 ps before the latest register, one a pass,
  taken away again where the leaf then passed that register. On the netlist
  with only the tensor's signs changed it gave 77.4 ps of skew and 28.6 ps
  of lead. On the final netlist one buffer added 16 to 18 ps, far more than
  most leaves lacked, and 153 buffers in chains of two left
  ``u_linebuf.u_bank[3].u_narrow.u_ram`` with 64.8 ps of lead and 95.9 ps
  of skew on the slowest SRAM buffer at global route.
- The same with the SRAM branches hung after the delays. The tree has only
  three levels above the leaves, so every SRAM then hung on the trunk, and
  the skew at global route reached 81.4 ps.
- These trials named the inserted buffer and its output net alike, and the
  extraction's reader then lost the net's parasitics (``pin
  clock_leaf_delay_140:1 not found``). The kept flow inserts no such cell.

Results
-------

Clock figures from the own clock check and the clock report on the
extracted final layout, without the constraints' derates, in ``func``
(``shift`` gives the same at SS). Setup and hold are those of the full
sign-off run.

==============  ============  ===========  ==========  ===========  ========  ========  =======  ======  =======
run             insertion SS  skew, all    skew,       lead FF      lead SS   setup SS  hold FF  SLVT    hold
                max (ps)      sinks SS     registers   min - max    min (ps)  (ps)      (ps)     (%)     buffers
                              (ps)         SS (ps)     (ps)
==============  ============  ===========  ==========  ===========  ========  ========  =======  ======  =======
joined_leaves   275.0         79.9         27.4        26.1 - 40.0  37.0      +33.5     +7.0     6.07    7,501
packed_arrays   288.3         72.7         23.7        26.3 - 37.1  38.2      +38.9     +7.4     8.01    4,944
==============  ============  ===========  ==========  ===========  ========  ========  =======  ======  =======

::

    PASS insertion delay 288.3 ps (limit 350) at u_linebuf.out_beat[7]$_DFF_P_/CLK, earliest 215.6 ps at u_linebuf.u_bank[3].u_wide.u_ram/clk
    PASS skew 72.7 ps (limit 80)
    PASS u_linebuf.u_bank[2].u_narrow.u_ram clocked at 144.1 ps, 45 driving registers, the earliest 26.3 ps later (at least 25)
    PASS u_linebuf.u_bank[0].u_narrow.u_ram clocked at 143.9 ps, 45 driving registers, the earliest 26.5 ps later (at least 25)
    PASS u_linebuf.u_bank[2].u_wide.u_ram clocked at 142.2 ps, 302 driving registers, the earliest 26.5 ps later (at least 25)

The skew now keeps 7.3 ps to its limit and the SRAM lead 1.3 ps. The
tighter tree also cut the hold repair: 4,944 hold buffers in 2,437 chains
(1,968 at SRAM inputs, 1,343 at scan inputs, 1,277 at logic inputs, 297 at
flop data inputs and 59 before several sinks) against 7,501, and 45,156
cells as placed against 47,626. The SLVT share rose from 6.07% to 8.01%
with the tree's extra buffers.

Sign-off
--------

The full sign-off run on commit 6b2bdd4 with ``--record`` ended::

    PASS  slack        36 of 36 items passed, 232 s
    PASS  rtl          7 of 7 items passed, 626 s
            note: not a full proof: 779 of 29881 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 779 s
    PASS  mutants      2 of 2 items passed, 929 s
    SIGNOFF PASS hyannis_cup: 29 passed; not applicable: frozen, antenna, levels, faults, record

The same run with ``--release`` on commit 13c6ab4, which adds only the
records of these runs, ended ``SIGNOFF PASS hyannis_cup: 30 passed`` with
the same figures.

=============================  ===================================
figure                         packed_arrays
=============================  ===================================
setup at SS, hold at FF        +38.9 ps, +7.4 ps
skew of the port registers     8.0 ps
static IR drop                 1.74% VDD, 1.57% VSS, both worst at
                               ``u_linebuf.u_bank[0].u_narrow.u_ram``
power, workload at TT          66.22 mW, of which the macros 39.83 mW
                               (an estimate)
cells as placed, cell area     45,156, 7,118.2 um2
coverage, lines and branches   99.7%, 98.9%
mutants                        30 of 30, 18 of 20 in control logic
DRC, LVS                       0 markers outside the stock rules in
                               80 of 400 windows, clean
=============================  ===================================

The project's own checks passed on the same database (``make own-checks``):
scan shift through all nine chains, the four-state run, the clock check
above, SLVT 8.01% of 45,156 cells, starting utilization 54.17%, and all
eight read ports closed, setup +108.1 to +173.7 ps at SS and hold at least
+31.2 ps at FF. The global route ended with 4 tracks over on 4 edges of
the adjusted capacity and none over the real track count, and the router
left no DRC marker. Only the default draw of the kit's deck was run on this
layout.
