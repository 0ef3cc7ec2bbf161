Ring commit rule
================

Run ring_commit mends the ring's commit rule of eco/ring_commit/README.rst
in every release, as a metal-only ECO on each release's frozen layout. The
base layers are those that make builds from the committed sources: release
1.2's final DEF (SHA-256 ``337e1ac0...0ca90``), the 1.2 GHz grade's
(``5e9bfad6...7b58a``) and the derivative's (``ce59a4b4...61ae6``), whose
Liberty and LEF views were rebuilt byte for byte against the committed
ones. Release 1.3 is made on release 1.2's base layers and takes the mend
with its own fix.

The fault
---------

The interface specification, section Where requests meet, says that
``ring_commit`` while ``ring_pending`` is high is ignored. The frozen
``cup_ring`` takes a commit while the request and the synchronized
acknowledge are low, and ``ring_pending`` is a register loaded with
``(request_next & ~port_reset) | acknowledge_seen``, so the pin shows the
synchronized acknowledge one ring edge after the commit condition sees it
fall. Counted at the end of a handshake, with configuration X taken by a
frame and configuration Y in the chain:

==========  ==========================  =======  ================  ======  ================================
ring edge   synchronized acknowledge    request  ``ring_pending``  commit  frozen RTL
            after the edge                       before the edge
==========  ==========================  =======  ================  ======  ================================
A           rises                       1        1                 0
A+1         1                           falls    1                 0
B           falls                       0        1                 0
B+1         0                           rises    1                 1       Y copied, a new request raised
==========  ==========================  =======  ================  ======  ================================

The mended rule also requires the registered ``ring_pending`` to be low,
so the commit at B+1 is ignored, the holding register keeps X and
``ring_pending`` reads low from B+2.

The ring bench
--------------

The patched copy's ring bench presents one commit at each ring edge across
the end of a handshake, one at each edge after a ring reset of the minimum
length that met a transfer, and one commit held high across the end of a
handshake. On the frozen RTL (``make ring-commit-selftest``) it fails:

::

    FAIL at 38260000: commit at edge 6 of a handshake's end ignored while ring_pending reads high
    FAIL at 38310000: no request after the commit at edge 6 of a handshake's end
    FAIL at 38310984: no copy after the commit at edge 6 of a handshake's end
    FAIL at 66670000: held commit taken first at edge 6, where ring_pending reads low
    88 passed, 4 failed

Edges 0 to 6 read ``ring_pending`` high and edge 6 is B+1. With the mend it
passes with 92 checks, and with 94 in the copies of release 1.3 and of the
derivative, whose chains are 174 and 175 bits long. After a ring reset of
the minimum length the core's acknowledge has fallen before the ring's
ports open, so no edge there reads ``ring_pending`` high and that branch of
the bench is not reached. A probe that held the core in reset across the
ring reset's end found the acknowledge falling during the core reset as
well, because the acknowledge register is not reset and follows the
request, so the bench's clocks cannot reach that case.

The fix in metal
----------------

``ring_commit`` enters the commit logic alone, so one spare AND2x2 gates
the buffered port with the inverted output of the ``ring_pending`` flop and
drives every gate that the port drove. The patch changes four pins and four
nets on each layout (the port buffer's net, the flop's QN net, the spare's
tie net and the new net) and holds every other net as routed:

===================  =========================  ===============  =====  ============  ========
release              spare                      load             nets   nets held     stage
                                                                                      time
===================  =========================  ===============  =====  ============  ========
1.2                  spare_x101y013_and2x2_0    ``remap3140``    4      46,271        335 s
1.2 GHz grade        spare_x101y013_and2x2_0    two gates        4      45,626        264 s
derivative           spare_x035y079_and2x2_0    ``_072630_``     4      58,930        386 s
===================  =========================  ===============  =====  ============  ========

The spare stands 9.0, 9.4 and 4.2 um from the gate that it feeds. Most of
each stage's time is the proof of the patched layout (225 to 335 s).

.. image:: ring_commit.png
   :width: 600
   :alt: release 1.2's four changed nets along the south edge, between the ring_commit port buffer and the commit gate

The picture shows release 1.2's four changed nets as routed with the cells
on them, from a copy of the final DEF with every other cell and net left
out (scripts/eco_picture.py, then scripts/layout_image.tcl): the port
buffer at x 47 um, the spare and the commit gate near x 104 um on the south
edge.

Release 1.3
-----------

Release 1.3's patch is the mend's lines of eco/ring_commit/patch.txt
followed by its own, on release 1.2's base layers, and its copy takes both
source patches. The first proof of that layout failed. Sign-off's equiv
check against a fresh synthesis of the mended sources left 20 registers
undecided:

::

    equiv error: 20 of 9576 registers' next states are undecided: u_lane0.blended[1][10],
    u_lane0.blended[1][11], u_lane0.blended[1][12], u_lane0.blended[1][13], u_lane0.blended[1][14] and 15 more

The fresh synthesis differs from release 1.3's own in 58,714 lines of the
netlist, with numbered names masked, because synthesis is timing-driven
over the whole block and the mend moves its choices, and lane 0's blend
came out in a structure that the check's solver does not relate to the
layout's. The layout keeps its base synthesis, so release 1.3's netlist for
the equiv check is now its own synthesis without the mend, with the mend
made in it as the same gate (eco/ring_commit/netlist.py), and the
equivalence checker proves that netlist equal to the mended RTL of release
1.3 (``make eco-synth-equiv ECO=video_range``: EQUIVALENT). Sign-off's equiv
check then passes on the patched layout, 6 of 6 items. The rtl check stays
open on its 'tool:' row, as before the mend.

Timing and views
----------------

Flow timing of the final layouts, setup at SS and hold at FF in ``func``,
before and after the mend:

===================  =====================  =====================
release              frozen layout          with the mend
===================  =====================  =====================
1.2                  +29.4 ps, +8.4 ps      +29.4 ps, +8.4 ps
1.2 GHz grade        +28.2 ps, +9.1 ps      +28.2 ps, +9.1 ps
derivative           +26.0 ps, +9.6 ps      +26.1 ps, +9.6 ps
===================  =====================  =====================

The mend sits in the ring's domain at 100 MHz, far from any critical path.
Every own clock figure is unchanged: insertion 281.0, 307.6 and 323.7 ps,
skew 74.8, 72.9 and 69.8 ps at SS, least SRAM lead 26.5, 27.6 and 25.2 ps
at FF. Each release's views keep its LEF beyond the generator line and its
pins and arcs. The largest arc changes, against the frozen layout's views:

===================  ============================================  =========
release              arc                                           slow
===================  ============================================  =========
1.2                  ``ring_commit`` setup to ``ring_clk``         +32.3 ps
1.2 GHz grade        ``ring_pending`` clock to output, early       +39.0 ps
derivative           ``ring_commit`` setup to ``ring_clk``         +29.8 ps
===================  ============================================  =========

Both lie inside the ring's budgets of 5 ns.

Sign-off
--------

Each mended release ran the full sign-off command with ``--record`` on the
mended layout, its own configuration and the block's locked limits:

====================================  ===========================  =========  ========  =========  =============
configuration                         verdict                      setup, SS  hold, FF  power, TT  drop VDD, VSS
====================================  ===========================  =========  ========  =========  =============
hyannis_cup_eco_ring_commit (1.2)     SIGNOFF PASS, 30 passed      +37.3 ps   +9.0 ps   66.38 mW   1.75%, 1.57%
hyannis_cup_eco_video_range (1.3)     SIGNOFF OPEN, 29 passed,     +37.3 ps   +9.1 ps   66.38 mW   1.75%, 1.57%
                                      rtl open on its tool row
hyannis_cup_1200_eco_ring_commit      SIGNOFF OPEN, 29 passed,     +34.2 ps   +8.8 ps   69.70 mW   1.83%, 1.64%
(1.4)                                 rtl open on its tool row
hyannis_cup_fw_eco_ring_commit (1.5)  SIGNOFF PASS, 30 passed      +32.2 ps   +9.1 ps   117.33 mW  1.94%, 1.78%
====================================  ===========================  =========  ========  =========  =============

Each figure equals the frozen layout's to the digits given, apart from
release 1.3's hold slack, which was +9.0 ps. The frozen check passes on
every layout with no cell added, removed, moved or resized and 4 nets
rerouted (147 on release 1.3, the video-range fix's 143 among them). The
mutants (30 of 30 and 18 of 20 caught, 17 of 20 on the derivative) and the
coverage (99.7% of lines, 98.9% of branches, 98.5% on the grade) are the
frozen layouts' figures too. From release 1.2's run:

::

    PASS  frozen       9 of 9 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  rtl          7 of 7 items passed, 801 s
    PASS  bench        14 of 14 items passed, 642 s
    PASS  ir           2 of 2 items passed, 1038 s
    PASS  drc          3 of 3 items passed, 1104 s
    SIGNOFF PASS hyannis_cup_eco_ring_commit: 30 passed; not applicable: antenna, levels, faults, record

The rtl check of release 1.3 and of the grade was tried again with the
installed sign-off command (1.6d) on the mended layouts: it again leaves 80
registers of the lanes' ``mix_high`` arrays unpaired on each side and reads
20 chroma registers as different, as on the frozen layouts, and stays open
on the 'tool:' rows of signoff/pending. Equivalence of each mended layout
with its netlist and of that netlist with the mended RTL (the equivalence
checker, EQUIVALENT on all four) stands in.

With the release bars (``--release``), on the layouts, RTL, constraints and
configurations of commit e1f6a4c, release 1.2 and the derivative end
SIGNOFF PASS with 31 checks passed each, the record check comparing every
figure with the rows that the runs with ``--record`` wrote. Release 1.3 and
the grade end SIGNOFF FAIL with 30 checks passed each and the rtl check
failing on its open 'tool:' row alone, as the release bars allow no open
row:

::

    SIGNOFF PASS hyannis_cup_eco_ring_commit: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hyannis_cup_fw_eco_ring_commit: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF FAIL hyannis_cup_eco_video_range (not signed off): 30 passed; failed: rtl; not applicable: antenna, levels, faults
    SIGNOFF FAIL hyannis_cup_1200_eco_ring_commit (not signed off): 30 passed; failed: rtl; not applicable: antenna, levels, faults

Every own check passes on the four mended layouts (``make eco-checks
ECO=ring_commit``, ``make eco-checks ECO=video_range``, ``make
grade-ring-commit``, ``make fw-ring-commit``): scan shift through every
chain, the four-state run, the clock check, the cell check, the spare check,
the read-port check and both reports, and the patched copies' unit benches.

The trials
----------

The three trials read the mended views, the mended RTL and the mended
blocks' sign-off reports, so each was laid out again. On the grade's views
``cup_pair_1200`` first stopped at its clock-tree stage:

::

    [INFO LPN-0116] The worst path runs from scan_in[10] to u_stripe1/scan_in[1], with slack -2.553.
    [INFO RSZ-9930] The repair is taken back (WNS -9.324, TNS -14.3, area -0.5%): timed in full, it ended worse than it began.
    Check setup: fail, 1 end(s) miss setup on estimates from placement; the worst slack is -2.5529 ps

The path runs 129 um from the port at the south corner to the upper copy's
scan input, through the port's BUFx3. Every port buffer is held by
dont_touch, so that no repair hangs a copy's pin on the port's net, and
that also kept every repair from sizing it: a trial repair with sizing
alone, and one that valued period over area, were both taken back, and
sizing the buffer by hand was refused on dont_touch. The trial's placement
now gives a port whose buffer reaches more than 100 um a BUFx12f before
dont_touch is set. That takes ``rst_ring_n`` in ``cup_pair`` and
``cup_fw_trial``'s ``scan_in[9]``, and ``rst_ring_n``, ``scan_in[10]`` and
``scan_in[18]`` in ``cup_pair_1200``, whose clock-tree stage then ends at
+11.8 ps.

=================  ==============================  ===================  ===================  ==============
trial              verdict with ``--record``       setup SS, hold FF    power, TT            drop VDD, VSS
=================  ==============================  ===================  ===================  ==============
``cup_pair``       SIGNOFF PASS, 28 passed         +44.2 ps, +4.5 ps    134.21 mW            1.82%, 1.72%
``cup_pair_1200``  SIGNOFF OPEN, 28 passed,        +62.8 ps, +7.4 ps    140.97 mW            1.99%, 1.88%
                   levels open on the grade's run
``cup_fw_trial``   SIGNOFF PASS, 28 passed         +124.6 ps, +5.7 ps   118.15 mW            1.10%, 2.08%
=================  ==============================  ===================  ===================  ==============

With ``--release`` ``cup_pair`` and ``cup_fw_trial`` end SIGNOFF PASS with 29
checks passed each, and ``cup_pair_1200`` SIGNOFF FAIL with 29 passed and
its levels check failing alone, because the grade's run does not pass.

Before the mend the same trials gave +52.7 and +6.9 ps (134.23 mW), +35.5
and +5.3 ps (140.93 mW) and +102.4 and +6.6 ps (118.14 mW). Flat timing
with each copy's final netlist and parasitics passes in both modes on every
trial, the Liberty views within 1.9 ps of it at every boundary of
``cup_pair``, 2.6 ps of ``cup_pair_1200`` and 4.6 ps of ``cup_fw_trial``.
The project's drop analysis of both levels at once (``make pair-flat-ir``)
on the new ``cup_pair`` layout gives 1.465% on VDD and 1.440% on VSS at bank
0's narrow SRAM of the north copy, as before the mend, and at most 0.99% at
the top's own cells (1.13% before). Its variants with the block alone and
with M8 and M9 at 0.401 ohm per square were not run again.

Rebuild
-------

A fresh clone of commit 8cc7937, in an empty build folder, ran ``make
final``, ``make eco ECO=ring_commit``, ``make eco ECO=video_range``, ``make
grade grade-ring-commit`` and ``make fw fw-ring-commit``. It wrote the
frozen final DEFs (``337e1ac0...``, ``5e9bfad6...``, ``ce59a4b4...``) and
the mended ones (``044172b6...``, ``194b71af...``, ``972aa574...``,
``519e05ca...``) byte for byte, the grade's and the derivative's mended LEF
and Liberty equal the committed ones, and every own check passed on those
two layouts again. The sign-off runs were not repeated in that clone.
