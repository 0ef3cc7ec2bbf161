Spare cells
===========

Run spare_cells is the database of release 1.2. It lays out the RTL whose
classifier registers only the threshold products' bits 18 to 6
(runs/rtl_changes.rst), with the flow of release 1.1 and one new stage,
7_spares, between global placement and the scan stitch
(flow/spares.tcl). The stage puts 55 clusters of spare cells on a 22 um grid
over the standard-cell rows, ten of them on a second grid over the lanes and
the output stage, and every later stage runs with them. The specification's
section Spare cells gives the mix and its reasons.

======================  =====  ===================================================
spare cells             count  placed
======================  =====  ===================================================
gates                   935    17 in each cluster, inputs on the cluster's TIELOx1
hold cells              24     HB1xp67 and HB2xp67 in the 12 bank-channel clusters
scan flops              120    110 on ``clk`` (24 on interface leaves), 10 on
                               ``ring_clk``
tie cells               55     one a cluster, with its net held by dont_touch
======================  =====  ===================================================

.. image:: spare_cells.png
   :width: 600
   :alt: the spare clusters of spare_cells among the macros, every other cell left out

The picture shows the clusters as placed, from a copy of the final DEF with
every cell but the spares and the macros left out (scripts/spare_picture.py,
then scripts/layout_image.tcl).

The spare gates and tie cells kept their masters through every repair
(1,014 held cells), and the flops became sinks of the tree like any other:
the scan stitch took them into the chains, which are now 1,159 or 1,160
flops long on ``clk`` and 362 on ``ring_clk`` (doc/integration.rst). ``make
spare-check`` counts at least 188 spare gates and 10 spare flops of the
unit's own clock within one pitch of every unit (the classifier and the
ring are the tightest), against the 100 gates and 8 flops that a fix may
need.

What failed on the way
----------------------

The first layout named each cluster's tie cell and its net alike
(``spare_x013y013_tie``). The router and the timer took that, but the
netlist reader of sign-off stopped on it, and so its equiv, rtl,
structure, crossings, gate-level, power and drop checks failed with::

    ERROR: Cannot add cell `\spare_x013y013_tie' because a signal with the same name was already created

and its parasitics check found the 55 tie nets without parasitics. The tie
nets are now named ``spare_<point>_low``. A run of the parasitics check on a
copy of that DEF with the nets renamed passed, and so did the full run
that followed.

The floorplan check then failed on chain 4, because the placement repair
had sized that chain's end inverter up to a CKINVDCx20, which the check's
walk along the chain did not pass. The check now follows clock inverters
too, and passes (9 chains hold all 9,637 scan flops).

Sign-off
--------

The first full run on commit 0b2fa55 with ``--record`` ended SIGNOFF PASS
(29 checks passed, five not applicable), and so did every later run, with
the same figures. On commit 5937999, the release commit, the block's full
runs with ``--record`` and with ``--release`` (30 checks passed) ended
SIGNOFF PASS, and so did those of the trial and of the ECO trial's
configuration (runs/eco_trial.rst, runs/pair_trial.rst)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS hyannis_cup: 30 passed; not applicable: frozen, antenna, levels, faults

``make own-checks`` and ``make own-checks-selftest`` passed on the same
database.

=================================  =========================  =========================
figure                             hold_recovery (1.1)        spare_cells (1.2)
=================================  =========================  =========================
setup slack, SS                    +44.6 ps                   +37.3 ps
hold slack, FF                     +10.1 ps                   +9.0 ps
insertion delay, SS (own)          288.3 ps                   281.0 ps
skew over every sink, SS (own)     73.9 ps                    74.8 ps
register skew, SS                  24.6 ps                    28.8 ps
port register skew                 9.1 ps                     12.4 ps
SRAM lead at FF, least (own)       27.6 ps, bank 0 narrow     26.5 ps, bank 2 wide
IR drop, VDD and VSS               1.73%, 1.56%               1.75%, 1.57%
power, workload at TT              65.82 mW                   66.38 mW
placed cells                       41,830                     42,950 (41,816 without
                                                              the spares)
hold buffers                       1,668                      1,670
SLVT share (own)                   8.63%                      7.15%
utilization (own)                  54.16%                     54.54%
=================================  =========================  =========================

The runs of release 1.1 repeated their figures exactly (``--record`` and
``--release`` on the same database), so every change here is the layout's
own. The setup slack fell by 7.3 ps. The worst path now runs from the
window to the tensor (``u_window.luma_now[41]`` to
``u_tensor.magnitude_y[0][6]``), under three clusters at (79, 35), (101, 35)
and (79, 57) um. The run did not separate how much of the loss comes from
the spares' rows and how much from the new netlist, which moves the
placement everywhere. The leaves of the SRAMs' interface registers in the
east channel took spare flops, and there the SRAM buffer sizing found no
size that met both its targets on the estimates (bank 2 wide: 26.3 ps of
lead at 79.6 ps of skew, against 30 and 78), so the least lead fell from
27.6 to 26.5 ps at FF. The specification's 25 ps is met, the aim of 28 ps
is not, as in release 1.1. The register skew and the port registers' skew
grew by 4.2 and 3.3 ps with the extra sinks, within their limits of 35 ps
and 5% of the period.

Power and area by class
-----------------------

From the final DEF and sign-off's instance power file
(scripts/cell_classes.py), power at the workload at TT in mW:

=====================  ======  ========  ======  ======  =========  =======
class                  cells   area      power   inter-  switching  leakage
                               (um2)             nal
=====================  ======  ========  ======  ======  =========  =======
logic                  27,677  2,808.7   3.517   1.412   2.072      0.033
flops                  9,525   3,476.7   14.241  12.877  1.331      0.032
clock tree             902     220.9     7.439   3.101   4.310      0.028
hold buffers           1,670   130.7     0.156   0.054   0.100      0.001
other repair buffers   2,042   208.1     1.038   0.175   0.856      0.007
taps                   3,779   110.2     0.000   0.000   0.000      0.000
spares                 1,134   144.8     0.152   0.151   0.000      0.001
standard cells         46,729  7,100.1   26.542  17.770  8.670      0.102
without spares         45,595  6,955.3   26.390  17.619  8.670      0.101
=====================  ======  ========  ======  ======  =========  =======

The spares' power is the clock power of their 120 flops (0.151 mW internal)
and 1 uW of leakage, 0.23% of the block's 66.38 mW. The macros add 39.84 mW,
an estimate from the specification's figures. Against release 1.1
(runs/hold_recovery.rst), the standard cells without the spares number 14
fewer (45,595 against 45,609) in 7.7 um2 more: the logic has 278 cells fewer
with the narrower threshold products, the repairs placed 208 more buffers
(2,042 against 1,834), and the clock tree has 54 more cells for the extra
sinks.

Not checked
-----------

The kit's DRC deck saw 80 of the 400 windows of this layout (one draw).
