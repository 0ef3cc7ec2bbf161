Video-range chroma
==================

This fix is release 1.3 of ``hyannis_cup``, made in metal only on the base
layers of release 1.2. Its patch and its sources carry the mend of the
ring's commit rule (eco/ring_commit/README.rst) ahead of its own change.

It adds the configuration field ``video_range``, bit
173 of a chain that grows to 174 bits. With the field at 0 every output is
exactly that of release 1.2. With it at 1 the Cb and Cr of every output
pixel, after the rounding and the clip to 0 to 1023, are clipped again to
64 to 960, and luma passes unchanged. The field is committed through the
ring, taken by the core at a start of frame and loaded into the stream
configuration with the frame's first output row, like every other field.
One copy of it serves both lanes and is loaded with the stage enable as lane
0's start-of-frame tag enters cycle 21, so that the first pair of a frame
reaches the lanes' cycle-22 registers at the edge at which the copy
changes.

A host must shift 174 bits a copy, 348 through two copies in series. One
that still shifts 173 bits leaves every field a bit low and takes the top
bit of ``gain_cr`` for the new field (the derivative's interface
specification, section Configuration fields).

Files
-----

=====================  =========================================================
File                   Contents
=====================  =========================================================
``source.patch``       The derivative's RTL (``rtl/cup_range_clip.sv``, the new
                       field in ``cup_pkg``, lane 0's cycle-21 tag), its
                       testbench, case generators, model and documents, applied
                       to a copy by ``make eco ECO=video_range``.
``map_spares.py``      Writes ``patch.txt`` and ``spare_map.txt`` from the
                       release 1.2 layout with scripts/spare_map.py.
``patch.txt``          The connection changes, generated.
``spare_map.txt``      Each gate and flop of the fix with its spare, cluster and
                       distance from its loads, generated.
``views/``             The derivative's LEF and Liberty views at slow, typical
                       and fast, from ``make eco-views-commit ECO=video_range``.
=====================  =========================================================

The sign-off configuration is signoff/hyannis_cup_eco_video_range.toml.
Its netlist is the synthesis of the patched RTL and its design the patched
copy, and it lists the spare flop that holds holding bit 169 under the
ring's qualified crossing.

The fix
-------

The fix is written against release 1.2's netlist at the point of change.
The ring's bit 172 takes its shift input from the new bit in place of
``ring_in``, and the output stage's loads of bits 6 to 0 of each lane's Cb
and Cr registers move to the clip's outputs. Only the difference is built
from spares.

================  ==============================  =====  =====
Part              Spares                          gates  flops
================  ==============================  =====  =====
ring              chain bit 173, holding bit 169  4      2
configuration     core bit 169, stream bit 147    6      2
clip copy         ``narrow``                      5      1
clip, lane 0      Cb and Cr                       30
clip, lane 1      Cb and Cr                       30
================  ==============================  =====  =====

Each new bit copies the select nets of its neighbour of default 0, so the
chain bit and the two core-side bits clear on their resets as the others
do, and the holding bit keeps no reset. The spare flops have only QN, so
each takes an inverter for its true output, and each stands for an enabled
register with a hold select in front of it. The clip works on the
registers' QN and drives the output stage in the same polarity. For each
value, bit 6 is set when the top four bits are all 0 and the field is set,
and bits 5 to 0 clear when the top four bits are all 0 or all 1 and the
field is set. Bits 9 to 7 need no change.

The derivative's bench runs every case of release 1.2 with the field at 0,
and two runs of its own: the clip at 0, 63, 64, 65, 959, 960, 961 and 1023
before the clip in both lanes and channels with the field at 0 and at 1, a
change of the field between back-to-back frames, the field across a ring
reset and a core reset in the middle of a transfer, a frame on the power-on
defaults, and the 174-bit chain read back. The run record is
runs/video_range.rst.
