ECO trial
=========

Run eco_trial proves the metal-only ECO stage (eco/README.rst) on the
routed, filled database of release 1.2 (run spare_cells). Its patch,
eco/trial/patch.txt, changes no function: three nets in units far apart
each pass through the two INVx1 of a nearby cluster on their way to a
register, and a live spare flop becomes a clone of a free-running register
and takes over two of its loads. ``make eco ECO=trial`` builds it from the
committed files, and its own sign-off configuration
(signoff/hyannis_cup_eco_trial.toml) holds the block's locked limits, a
frozen table of the base layers, the placement, the clock tree, the pins,
the pin order, the outline, the ports and the grid on M8 and M9, and goals of
no cell added, removed, moved or resized. The patched layout is not the
release layout.

The points were picked with scripts/eco_trial_points.tcl on the base layout
at SS: for each unit, the register data input nearest a cluster's two
inverters among those with more than 150 ps of setup slack and 20 ps of
hold slack, and for the clone a register on a free leaf of ``clk`` with four
loads or more nearest a spare flop on a free leaf.

==========================  ==============================  ========================================
change                      cells                           pins
==========================  ==============================  ========================================
lane 1, east                spare_x178y024_invx1_0 and _1   D of u_lane1.mix_high[1][4][10]
classifier, south middle    spare_x101y013_invx1_0 and _1   D of u_classifier.threshold[14]
input unit, west            spare_x035y057_invx1_0 and _1   D of u_input.slot[0][4]
clone                       spare_x101y035_flop_clk_1       D from the net of
                                                            u_input.flush_left[0]/D, QN to _63138_/B
                                                            and _68526_/A1
==========================  ==============================  ========================================

The patch touches 18 pins and changes 16 nets: the three nets cut at a
register input, six new nets between the inverters, the four tie nets that
lost the spares' inputs, the register's data net, which gained the clone,
and its output net and the clone's chain link, which traded two loads. The
other 46,264 nets are held.

Steps and run time
------------------

=============  ======  ===================================================
step           s       result
=============  ======  ===================================================
apply          3       18 pins moved, no cell changed
equivalence    384     sign-off's equiv (64 s) and rtl checks on the
                       patched DEF, both passed
route          9       46,264 nets held with 818,466 shapes, 16 routed,
                       no router violation, no antenna violation
splice         7       every net but the 16 exactly as in the base DEF
final          14      extraction and timing, functional mode
shift          7       timing, shift mode
gds            8       merged GDS
total          432
=============  ======  ===================================================

The flow's own timing on the extracted layout is the base's: +29.4 ps of
setup at SS and +8.4 ps of hold at FF in ``func``. At the changed pins, from
the base to the patched layout:

==================================  ==================  ==================
pin                                 setup at SS (ps)    hold at FF (ps)
==================================  ==================  ==================
D of u_lane1.mix_high[1][4][10]     +298.6 to +276.7    +31.6 to +40.2
D of u_classifier.threshold[14]     +609.2 to +589.4    +30.3 to +38.1
D of u_input.slot[0][4]             +205.8 to +181.3    +25.5 to +35.5
D of the clone                      tied, then +358.8   tied, then +42.3
through _63138_                     +440.0 to +444.2    +54.3 to +50.1
through _68526_                     +400.7 to +400.9    +45.6 to +43.0
==================================  ==================  ==================

Each inverter pair costs about 20 to 25 ps of setup and gives 8 to 10 ps of
hold.

Sign-off
--------

The full run of the trial's configuration on commit e5c32c4 passed all 29
checks it ran but the record, which had no row for the configuration yet
(``runs/signoff.csv has no row for hyannis_cup_eco_trial``). Its frozen
check found nothing changed but the 16 nets::

    PASS  frozen       9 of 9 items passed
          base_layers 0 changes, placement 0 changes, clock_tree 0 changes, pins 0 changes,
          pin_order 0 changes, outline 0 changes, ports 0 changes, layer/M8 0 changes, layer/M9 0 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 16

Setup (+37.3 ps at SS) and hold (+9.0 ps at FF) are the base's, and so are
the drop, DRC (0, 33,693 markers in the stock rules against 33,692) and
LVS. ``make eco-checks ECO=trial`` passed on the patched layout: the clock
check (skew 74.8 ps at SS, least SRAM lead 26.5 ps at FF, as the base) and
the scan-shift simulation through all nine chains, the clone's among them.
``make eco-selftest ECO=trial`` saw each of the stage's checks fail on its
faulty input (five bad patches, a moved cell and a moved wire).

The next run, with ``--record`` on commit ed83906, ended SIGNOFF PASS (29
checks passed), and on the release commit 5937999 the runs with
``--record`` and with ``--release`` ended SIGNOFF PASS (30 checks passed
with ``--release``), each with the same figures::

    PASS  frozen       9 of 9 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS hyannis_cup_eco_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults

What failed on the way
----------------------

The stage first proved the patched netlist with the equivalence checker,
as ``make equiv`` does. Against the RTL it gave no answer within 1,200 s on
the final netlists of release 1.1, of the first layout with spares and of
this patch, also with gate clones allowed and clock gates read as enables:
the final netlist holds some 500 gate clones of the tree where the RTL has
11 clock gates. Against the base netlist, register by register, it passed a
two-inverter patch in 3 s, but the clone has another next state than the
tied spare of the same name in the base, and with free registers it ended
without an answer (40 to 94 s, with the spare renamed or not). The stage
therefore proves the patched DEF with sign-off's own equiv and rtl checks.
For a fix of the function, the fix's configuration would name the
resynthesized RTL as its netlist; that case has not been run.

The route step's check of the router's DRC report has not been seen to fail
on a faulty input.
