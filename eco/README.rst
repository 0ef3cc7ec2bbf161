Metal-only ECO
==============

A fix to the signed-off layout of ``hyannis_cup`` changes connections only.
It reconnects pins of placed cells, most often of the spare cells (instances
named ``spare_*``), and reroutes the nets that it touches. No cell is added,
moved, resized or removed, filler cells included, so the base layers of the
layout stay exactly as they were and only the wiring of the changed nets
differs.

Each fix has a folder ``eco/NAME/`` with its patch and, for a change of
function, a patch of the RTL, and a sign-off configuration
``signoff/hyannis_cup_eco_NAME.toml``. ``eco/trial`` holds the
function-neutral patch that proves the stage on each release
(runs/eco_trial.rst).

Patch
-----

``eco/NAME/patch.txt`` lists connection changes, one a line, applied in
order. A ``#`` starts a comment.

==================================  ============================================
Line                                Effect
==================================  ============================================
``connect INST PIN NET``            Pin ``INST/PIN`` leaves its net, if it has
                                    one, and joins ``NET``.
``disconnect INST PIN``             Pin ``INST/PIN`` leaves its net.
==================================  ============================================

``NET`` is one of these:

- the name of a net of the base layout,
- a new name, which creates a net (letters, digits and ``_`` only),
- ``@INST/PIN``, the net that the pin is on in the base layout, before any
  line of the patch.

Instance and net names are those of the database. The forms that the
netlist writes are taken as well, with a leading backslash or with escaped
brackets (``\u_tapfile.entry[969]$_DFF_P_`` and
``u_tapfile.entry\[969\]$_DFF_P_`` name the same flop). The names are read
as plain words, never through Tcl, so no further quoting is needed.

A spare input is taken off its tie net simply by connecting it elsewhere.
Its tie net then counts as changed and is rerouted. The spare gates and
their tie nets are dont_touch, which the stage lifts for each edit and sets
again after it.

The stage fails when a patch

- names an instance or pin that the base layout lacks, or a supply pin,
- connects a pin to a supply or special net,
- leaves a pin of a cell that is no spare on no net,
- gives a net a second driver, or leaves loads of a net with no driver,
- changes anything of an instance but its connections.

A net that gains or loses a pin counts as changed, also when a pin is
disconnected and connected back to the same net.

A fix that changes the function also has ``eco/NAME/source.patch``, a patch
in the form of ``git diff`` from the repository's root of the RTL, the
testbench, the case generators, the model and the documents. It is applied
to a copy of ``rtl/``, ``tb/``, ``tests/``, ``model/``, ``doc/``,
``design.json`` and the tables generator, taken from the work tree or, when
``ECO_RTL_REVISION`` is set, from that revision. The copy's cases are then
written again by its own generators, and scripts/eco_design.py writes the
copy's design description with every path from the project's root, each
bench run pointed at the copy's cases. The copy is synthesized with the
release's synthesis script and constraints, and that netlist is the
configuration's netlist. Without a source patch the copy is the release as
it is, and the configuration's netlist is the release's own synthesis.

The base bench, RTL, scripts and cases stay as they are, so ``make`` still
rebuilds the release's layout.

Running
-------

``make eco ECO=NAME`` builds the fix into ``build/hyannis_cup/eco/NAME/``
and ``make eco-equiv ECO=NAME`` runs its proof alone. Every step is keyed
on the content of its inputs, as the stages of the flow are, and every
router session and the proof run with 4 threads. The base layout is hashed
into the stamps but is no prerequisite, so the flow is never rebuilt under
a fix.

=====================  ==================================  ==================================
Variable               Default                             Meaning
=====================  ==================================  ==================================
``ECO``                none                                Name of the fix, ``eco/ECO/``.
``ECO_BASE_DIR``       ``build/hyannis_cup/flow``          Folder of the base ``14_final``
                                                           database, DEF and netlist.
``ECO_DIR``            ``build/hyannis_cup/eco/ECO``       Folder of the results.
``ECO_RTL_REVISION``   none, the work tree                 Revision of the reference RTL.
``ECO_REFERENCE``      none, the work tree                 A patched copy whose sources the
                                                           fix patches, with its stamp in
                                                           ``ECO_REFERENCE_STAMP``.
``ECO_PATCHES``        the carried fixes' ``patch.txt``,   Connection changes, applied in
                       then ``eco/ECO/patch.txt``          order.
``ECO_CONFIG``         ``signoff/TOP_eco_ECO.toml``        The fix's sign-off configuration.
``ECO_DESIGN_PERIOD``  none                                ``clk`` period of a speed grade's
                                                           design description.
``ECO_BASE_VIEWS``     ``views``                           Committed views of the base.
=====================  ==================================  ==================================

A fix that is made on the base layers together with an earlier one carries
it: release 1.3 carries ``ring_commit``, whose patch and source patch come
first. Its netlist for the equiv check is then the synthesis of its sources
without the carried fix, with each carried fix's ``netlist.py`` making the
same change in it, and ``eco-synth-equiv`` proves it against the copy with
every fix. The ring's mend on the grade and on the derivative runs through
``make grade-ring-commit`` and ``make fw-ring-commit``, which set these
variables for their layouts.

Further targets read the fix once ``make eco`` has built it.

==============================  ================================================
Target                          Work
==============================  ================================================
``make eco-checks ECO=NAME``    Every own check of ``make own-checks`` on the
                                patched layout with the copy's RTL and benches,
                                and for a fix of the function
                                ``eco-synth-equiv`` and ``eco-unit``.
``make eco-unit``               The patched copy's model self-test, unit
                                benches and four-state check.
``make eco-synth-equiv``        Proves the synthesis of the patched RTL equal
                                to that RTL with the equivalence checker, so
                                that the layout's proof against the synthesis
                                reaches the RTL in full.
``make eco-endpoints``          Slack at SS and FF at every endpoint that the
                                fix reaches and through every pin it connects,
                                on the patched layout and on the base at the
                                same points (``endpoints/table.txt``).
``make eco-views``              The fix's Liberty at slow, typical and fast,
                                each in a session of its own, its LEF, SDC,
                                netlist, SPEF and GDS, a check that its LEF is
                                the release's, and each corner's arcs against
                                the release's views (scripts/compare_arcs.py).
``make eco-views-commit``       Copies the fix's LEF and Liberty views to
                                ``eco/NAME/views/``.
``make eco-selftest``           The patch checks on five faulty patches, the
                                route step's check on a violation report and
                                on a route that leaves one, and the layout
                                guard on two faulty copies of the fix's final
                                DEF. It fails unless each of them fails with
                                its own message.
==============================  ================================================

``make eco-synth-equiv-selftest`` proves the release's own synthesis against
the fix's RTL and fails unless the equivalence checker finds the difference,
and ``make eco-views-selftest`` runs the LEF check and the strict arc
comparison on faulty copies of the committed views.

Steps
-----

=============  ==========================  =============================================
Step           Session                     Work
=============  ==========================  =============================================
source         shell, Python               Copies and patches the sources of the fix,
                                           writes its cases and its design description,
                                           and synthesizes its RTL.
apply          router, base database       Applies and checks the patch, destroys the
                                           wires of the changed nets, writes the patched
                                           database, DEF and netlist.
equivalence    sign-off command            Runs the fix's sign-off configuration on the
                                           patched DEF with ``--only equiv,rtl``: the
                                           patched netlist against the configuration's
                                           netlist and against its RTL.
route          router, patched DEF         Routes the changed nets with every other net
                                           held, checks the route.
splice         Python                      Puts the new wiring into the patched DEF and
                                           checks it against the base DEF.
final          router, spliced DEF         Checks placement, writes the database, DEF
                                           and netlist, extracts and times the layout.
shift          router, final DEF, SPEF     Times the layout with ``constraints/shift.sdc``.
gds            KLayout                     Merges the GDS.
=============  ==========================  =============================================

The route step runs only after the proof has passed.

Holding the other nets
----------------------

A detailed route on a routed design also moves wires of nets that it was
not asked to route, clock wires among them, and neither the FIXED wire type
nor dont_touch keeps them in place. The route step therefore opens the
patched DEF in a session of its own and makes every net other than the
changed ones special, with each shape of its wiring (segments, vias and
patches, at their drawn widths, non-default rules included) copied as a
special wire. The router then sees those nets as fixed obstructions. Global
and detailed routing in that session route only the changed nets, whose
wires the apply step destroyed. The router must end with no violation in
its DRC report and no antenna violation.

The session's own DEF is never used as a layout. The splice step takes from
it the blocks of the changed nets alone and puts them into the patched DEF
in place of their unrouted blocks. It then compares the result with the
base DEF. Every section but ``NETS`` (cells, pins, supply nets, vias, rows)
must be identical, and so must the text of every net that is not changed.
Each changed net with two or more pins must have wiring. The same
comparison runs again on the DEF that the final session writes.

The final session reads the spliced DEF, which is the only form of the
layout with the new wiring. DEF carries no dont_touch, so the apply step
lists the dont_touch cells and nets and the final session sets them again.

Results
-------

====================  ========================================================
File                  Contents
====================  ========================================================
``changed_pins.txt``  Each pin that the patch touches, with its net before and
                      after.
``changed_nets.txt``  Every net that gained or lost a pin, new nets included.
``final.def``         The layout, with ``final.odb``, ``final.v``,
                      ``final.spef`` and ``final.gds``.
``timing.txt``        Worst setup and hold slack at the slow and fast corners,
                      the total negative slack, clock latency and skew, in
                      functional and shift mode.
``route_drc.rpt``     The router's violations after the route, empty when
                      clean.
``run_times.txt``     Wall time of each step of the last run, in seconds.
====================  ========================================================

Limits
------

The equivalence checker gave no answer within its budget of 1,200 s when it
compared the final netlist of release 1.1, or of the first layout with
spare cells, with the RTL, with the synthesis stages as hints or without
them. The placed netlist of the same layout proves equal to the RTL in
16 s. The final netlist differs from it by the clock tree's gate clones
(about 500 ICG cells where the RTL has 11) and the hold cells, and on it the
checker finds no relation between the registers, also with gate clones of
paired registers allowed and clock gates read as enables (the trial's
patched netlist, 1,200 s). A proof of the patched
netlist against the base netlist, register by register, passed in 3 s on a
two-inverter patch and found the difference of a one-inverter patch in
2 s, but a spare flop that a patch makes a clone of a register has a
different next state from the tied spare of the same name in the base, and
the proof with free registers ended without an answer. The stage therefore
proves the patched layout with the sign-off command's equiv and rtl
checks, which compare it with the netlist of the configuration and with the
RTL.

For a fix of the function, the configuration names the synthesis of the
patched RTL as its netlist and the patched copy as its design. The first
such fix, ``eco/video_range``, was proved so (runs/video_range.rst). On it
sign-off's rtl check pairs the Cb elements of the lanes' two signed arrays
with two unpacked dimensions neither by name nor by function, because its
reader folds their inner dimension into one word while the layout keeps the
release's names. No synthesis moved them, so the item stands as an open
'tool:' row in signoff/pending rather than under ``[[retimed]]``, and the
derivative's full run ends SIGNOFF OPEN on it. The equiv check proves the
patched layout against the synthesis in full, and ``eco-synth-equiv``
proves that synthesis against the patched RTL.

The route step's check of the router's DRC report is seen to fail twice in
the selftest. Once a second report named by ``ECO_ROUTE_DRC`` holds a
violation. Once the route runs on a copy of the patched DEF in which a pin
of the first changed net is walled in by VSS shapes on M2 and M3
(scripts/eco_blocked_pin.py), so that the router's own report holds a
short on that net. A VSS shape over the pin itself does not serve, because
the router then stops before routing with no access point. The walls also
cross some held wires, which the report lists as well, so the selftest
looks for the changed net's own violation rather than for any line. The kit
has no antenna rules, so the antenna count cannot fail.
