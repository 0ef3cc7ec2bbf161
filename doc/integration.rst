Integration notes
=================

Hyannis-CUP is delivered as one flat hard block, ``hyannis_cup``, for the
chip's picture-quality processor, which places two copies, one for each
vertical stripe. This page lists what the top level needs to place, clock,
power and time the block. Ports and the programmable fields are in the
interface specification.

Views
-----

``make views`` builds the hand-off views from the routed database under
build/hyannis_cup/flow/views.

==========================  ===============================================
view                        content
==========================  ===============================================
``hyannis_cup.gds``         layout, cells and macros merged
``hyannis_cup.lef``         abstract with pins, obstructions and M9 supplies
``hyannis_cup_slow.lib``    timing model at SS (0.63 V, 100 C)
``hyannis_cup_fast.lib``    timing model at FF
``hyannis_cup.v``           final netlist with scan
``hyannis_cup.spef``        parasitics of the final layout
``hyannis_cup.sdc``         the functional-mode constraints
==========================  ===============================================

The views have been built but not yet read by a consumer. Only the
clock-to-output of the fast model was compared with the slow one (smaller,
as it must be). The block is not signed off (README), so the views are
those of the best routed database.

Each timing model is written in a session with only its own corner loaded,
because a session with several corners gives the fast view the slow clock
to output and hides hold misses at the top. The models are written from a
constraint file without the port driving cells, so the driver is not
counted into every arc.

Power figures that rest on the SRAM macros are estimates: the macros have
only a typical view, and the analysis adds 3.0 mW for each 256x256 and
0.6 mW for each 256x32.

Placement and pins
------------------

The block is a rectangle of about 1.6:1 with the long side east-west. The
``clk`` pin sits at the southwest corner, where the chip's display clock
spine ends. Video enters on the west edge and leaves on the east edge, so
the two copies and their neighbours abut along the data flow. The ring and
scan pins are on the south edge next to the corner. Signal pins are on M4
to M7. M8 and M9 carry power only, and the block's VDD and VSS pins are M9
straps.

Clock and timing
----------------

The block is timed with its clock latency propagated from the ``clk`` pin.
The insertion delay is at most 350 ps at SS, so that the block balances with
the neighbouring stages, and the port budgets count from the mean clock
arrival at the registers. The budgets are 400 ps of input delay on
``vin_*`` and ``vout_ready``, 355 ps of output delay on ``vout_*`` and
``vin_ready``, and 5 ns on the ring ports against ``ring_clk``. The ring
clock is asynchronous to the core clock. The reset pins are asynchronous and
must be held low for at least 8 ``clk`` cycles and 4 ``ring_clk`` cycles,
with both asserted at power-up.

In scan shift both clocks run at 200 MHz and ``scan_en`` is high. Chains 0
to 7 are on ``clk`` and chain 8 on ``ring_clk``. The SDFH scan flops have
only an inverted output, so a chain may invert its data. The chain lengths
and polarities are written with the layout (``scan_chains.txt``).

Power
-----

The static drop budget of the block is 3% per rail at the workload's power.
In a hierarchy the drops of the levels add, so the chip's grid must leave
the block that share of the supply.
