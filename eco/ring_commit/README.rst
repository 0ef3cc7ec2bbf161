Ring commit rule
================

This fix mends the ring's commit rule in every release, in metal only on
each release's frozen layout. The interface specification, section Where
requests meet, gives the rule: ``ring_commit`` while ``ring_pending`` is
high is ignored and the holding register is unchanged. The frozen RTL takes
a commit while the request and the synchronized acknowledge are low, but
``ring_pending`` is a register that shows the acknowledge one ring edge
later, so at the end of each handshake there is one ring edge at which
``ring_pending`` reads high and a commit is still taken. The mended RTL also
requires the registered ``ring_pending`` to be low. Nothing else changes.

Files
-----

=====================  =========================================================
File                   Contents
=====================  =========================================================
``source.patch``       The mend of ``rtl/cup_ring.sv`` and the ring bench's
                       checks of it, applied to a copy of each release's
                       sources by make.
``patch.txt``          The connection changes on release 1.2's layout.
``patch_1200.txt``     The same change on the 1.2 GHz grade's layout.
``patch_fw.txt``       The same change on the full-width derivative's layout.
``netlist.py``         The same change in a synthesized netlist, for release
                       1.3's proof.
``views/``             LEF and Liberty at slow, typical and fast of release 1.2
                       with the mend (``make eco-views-commit ECO=ring_commit``).
``views_1200/``        The same of the grade (``make grade-ring-commit-views-commit``).
``views_fw/``          The same of the derivative (``make fw-ring-commit-views-commit``).
=====================  =========================================================

Release 1.3 is made on release 1.2's base layers, so its patch and its
sources carry this fix ahead of its own (eco/video_range/README.rst). Its
netlist for sign-off's equiv check is its own synthesis without the mend,
with the mend then made in it as the same gate by ``netlist.py``, because a
fresh synthesis of the mended sources restructures logic that the layout
keeps. The equivalence checker proves that netlist equal to the mended RTL.

========================  ==================================  ========================================
Release                   Build                               Sign-off configuration
========================  ==================================  ========================================
1.2                       ``make eco ECO=ring_commit``        signoff/hyannis_cup_eco_ring_commit.toml
1.3                       ``make eco ECO=video_range``        signoff/hyannis_cup_eco_video_range.toml
1.4, the 1.2 GHz grade    ``make grade-ring-commit``          signoff/hyannis_cup_1200_eco_ring_commit.toml
1.5, the derivative       ``make fw-ring-commit``             signoff/hyannis_cup_fw_eco_ring_commit.toml
========================  ==================================  ========================================

The fix
-------

``ring_commit`` enters the ring's commit logic only, so the buffered port
is gated before all of its loads: one spare AND2x2 near the commit gate
takes the input buffer's output and the inverted output of the
``ring_pending`` flop, and drives the gates that the port drove. Its output
is the mended commit term with every other term unchanged. No flop, chain
or clock changes. The spare is ``spare_x101y013_and2x2_0`` on release 1.2
and the grade, and ``spare_x035y079_and2x2_0`` on the derivative, each within
10 um of the gate that it feeds.

The ring bench of the patched copy presents a single commit at every ring
edge across the end of a handshake and after a ring reset that met a
transfer, and one commit held high across the end of a handshake. It checks
that no commit is taken at an edge where ``ring_pending`` reads high, that
the holding register keeps its value there, and that the first commit taken
is at the first edge where ``ring_pending`` reads low. ``make
ring-commit-selftest`` runs the same bench on the frozen RTL, where it must
fail at the edge after the acknowledge falls and with the commit held high.
After a ring reset of the minimum length the core's acknowledge has fallen
before the ring's ports open, so the bench never reaches an edge there at
which ``ring_pending`` reads high, and that branch of its checks is not
exercised.
