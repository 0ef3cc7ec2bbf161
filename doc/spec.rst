Hyannis-CUP specification
=========================

Hyannis-CUP converts a 4:2:0 video stripe into 4:4:4 at two pixels a cycle.
The chroma of every output pixel is interpolated along the local edge
direction, which is found from the luma structure tensor, and luma
high-frequency detail is added to it with a programmable gain. The block runs
on one core clock of 1.125 GHz and owns one vertical stripe of up to 4,096
luma columns. It is hardened flat (``hyannis_cup``) in ASAP7 with eight SRAM
macros. Ports and programmable fields are listed in the interface
specification; this document defines the function, the pipeline, the clocks
and resets, and the floorplan.

Every arithmetic rule below is bit-exact. The reference model implements
this document and nothing else, and the testbench compares every output bit
with it.

Notation
--------

``floor(x)`` rounds toward minus infinity, and ``a >>> k`` is
``floor(a / 2**k)`` for signed ``a``. ``clamp(x, lo, hi)`` is
``min(max(x, lo), hi)``. Round half up means ``floor(x + 1/2)``.
``N`` is ``NUM_DIRECTIONS`` (package ``cup_pkg``), legal from 6 to 12.
``W`` and ``H`` are the frame width in luma columns and the height in luma
rows, taken from the configuration that applies to the frame.

Video format
------------

The input carries two 10-bit luma samples per beat (columns 2n and 2n + 1)
and one Cb/Cr pair (chroma column n). Chroma is present on even luma rows
only (row 0 carries chroma) and is ignored on odd rows. Chroma column m is
co-sited horizontally with luma column 2m. Chroma row q lies vertically
between luma rows 2q and 2q + 1. ``vin_sof`` marks the first beat of a frame
and ``vin_eol`` the last beat of each line.

The output carries two 30-bit pixels {Cr, Cb, Y} per beat, pixel 0 at the
even column 2n and pixel 1 at 2n + 1. Y is the input luma sample at that
place, unchanged. ``vout_sof`` marks the first beat of an output frame and
``vout_eol`` the last beat of each output line. Every output frame has
exactly the configured size, W / 2 beats a line and H lines.

Frame geometry
~~~~~~~~~~~~~~

W is a multiple of 4 from 8 to 4,096 and H is even from 8 to 8,192. The
configuration holds ``width_words`` (W / 4 - 1) and ``height_pairs``
(H / 2 - 1). A ``width_words`` of 0 is taken as 1 (W = 8) and a
``height_pairs`` below 3 as 3 (H = 8). The shortest line, 8 columns, is set
by the line buffer schedule (section Line buffer). The shortest frame,
8 by 8, lasts 32 beats, which is longer than the pipeline from the input
unit to the lanes, so a frame's settings always reach its last unit before
the next frame replaces them (section Configuration transfer).

Frame and line rules
--------------------

The input unit builds every frame at its configured size from the beats it
accepts. The rules below decide the content of the frame, and therefore the
output. How much time they take is stated in section Frame boundaries.

1. Outside a frame (after reset and after the last beat of a frame), a beat
   without ``vin_sof`` is dropped and sets status bit ``missing_sof``. A beat
   with ``vin_sof`` starts a frame. The configuration that applies to the new
   frame is fixed at that beat (section Configuration transfer).
2. Inside a frame, beats fill positions in raster order, beat b of row y
   (b from 0 to W / 2 - 1).
3. A beat with ``vin_eol`` at b < W / 2 - 1 ends the line early. The rest of
   the line is padded with copies of that beat (both luma samples and the
   chroma pair), and status bit ``short_line`` is set.
4. A beat at b = W / 2 - 1 without ``vin_eol`` is kept as the last beat of
   the line. The beats that follow are dropped up to and including the next
   beat with ``vin_eol``, and status bit ``long_line`` is set. A beat with
   ``vin_sof`` ends the dropping and is handled by rule 5 or rule 1.
5. A beat with ``vin_sof`` inside a frame is an early start of frame and sets
   status bit ``early_sof``. It is held and not yet consumed. The current
   line is padded as in rule 3 (if b > 0), and every remaining row of the
   frame repeats the last complete row: its luma is the luma of the last row,
   and on a chroma row its chroma is that of the last chroma row. The held
   beat then starts the next frame by rule 1.
6. After the last beat of row H - 1 the frame is complete, and the beats
   that follow are outside the frame (rule 1), except those that rule 4
   drops after a last beat without ``vin_eol``.

Each event sets exactly one status bit: an early start of frame sets only
``early_sof``, even when it pads a line, and the beats that rule 4 drops
never set ``missing_sof``. Status bits are sticky. They are cleared by a
core reset and when the core takes a new configuration (section
Configuration transfer). A bit set in the cycle of the clearing survives
it.

Edge rules
~~~~~~~~~~

Samples outside the frame are replicated from the nearest edge. For an
output row Y, a luma row index is clamped to [0, H - 1] and a chroma row
index to [0, H / 2 - 1] of the frame of Y. Luma columns are clamped to
[0, W - 1] and chroma columns to [0, W / 2 - 1]. The clamping always uses
the geometry of the frame that the output row belongs to, so the first rows
of the next frame never reach the last rows of the previous one.

Processing of one output pixel
------------------------------

The steps below define output pixel (X, Y) of a frame with luma P[row][col]
and chroma Cb[q][m], Cr[q][m], after the frame rules. The pair index is
n = X >> 1 and the lane is X & 1. All indices are clamped as in Edge rules.

Gradients
~~~~~~~~~

A gradient site (s, c) is the Sobel pair at luma row s and column c::

    gx = (P[s-1][c+1] + 2 P[s][c+1] + P[s+1][c+1])
       - (P[s-1][c-1] + 2 P[s][c-1] + P[s+1][c-1])
    gy = (P[s+1][c-1] + 2 P[s+1][c] + P[s+1][c+1])
       - (P[s-1][c-1] + 2 P[s-1][c] + P[s-1][c+1])

gx and gy lie in [-4092, 4092] (13 bits signed). Each is reduced to 8 bits
by truncation toward zero::

    ax = sign(gx) * min(|gx| >> 5, 127)
    ay = sign(gy) * min(|gy| >> 5, 127)

and the products are truncated toward zero to 8 bits::

    pxx = (ax * ax) >> 7                          0 to 126
    pyy = (ay * ay) >> 7                          0 to 126
    pxy = sign(ax * ay) * (|ax * ay| >> 7)        -126 to 126

Truncation toward zero keeps the reduction symmetric, so a gradient and its
mirror image give the same tensor magnitude, and pxy is 0 whenever pxx and
pyy are both 0.

Structure tensor
~~~~~~~~~~~~~~~~

For pixel (X, Y) the tensor sums the products of the nine sites at rows
Y - 1, Y, Y + 1 and columns ``clamp(X + d, 1, W - 2)`` for d = -1, 0, 1::

    Sxx = sum pxx    0 to 1134
    Syy = sum pyy    0 to 1134
    Sxy = sum pxy    -1134 to 1134

Site rows are not clamped beyond the clamping of P itself. Site columns are
clamped to [1, W - 2], so the first pair of a line uses only sites 1 and 2,
and the last pair only sites W - 3 and W - 2. This lets the tensor form six
new sites a cycle (two columns of three rows) with no site taken from another
line.

Direction classifier
~~~~~~~~~~~~~~~~~~~~

The doubled-angle vector of the tensor is u = Sxx - Syy (12 bits signed) and
v = 2 Sxy (13 bits signed). Its angle is twice the angle of the dominant
gradient. The classifier compares it with N fixed boundary directions at
angles (k + 1/2) 360 / N degrees, k = 0 to N - 1. Each boundary has constants
C_k and S_k, the cosine and sine of its angle times 64, rounded to the
nearest integer (halves away from zero). The test bits are::

    t_k = (C_k * v - S_k * u) > 0

The direction class j is the lowest j in 0 to N - 1 for which
t_{(j-1) mod N} = 1 and t_j = 0. If there is none (u = v = 0), j = 0.
Class j holds doubled angles around j 360 / N degrees, so the gradient lies
near j 180 / N degrees and the edge runs at 90 + j 180 / N degrees, measured
from the positive column axis toward increasing rows. Class 0 is a vertical
edge.

Coherence level
~~~~~~~~~~~~~~~

The magnitude of (u, v) is estimated as
``m = max(|u|, |v|) + (min(|u|, |v|) >> 1)`` and the tensor trace is
``s = Sxx + Syy``. The coherence level is

    q = [64 m > T_0 s] + [64 m > T_1 s] + [64 m > T_2 s]

with the thresholds T_i (``coh_threshold``, 7 bits unsigned, in 1/64 steps)
from the configuration. q runs from 0 (flat or isotropic) to 3 (one clear
edge).

Tap file content
~~~~~~~~~~~~~~~~

For output row Y the chroma interpolation uses four chroma rows, the file
rows f = 0 to 3. With Y = 2r (even) they are chroma rows r - 2, r - 1, r,
r + 1. With Y = 2r + 1 (odd) they are r - 1, r, r + 1, r + 1: the row r + 2
has not arrived, so the newest row is repeated. Each chroma row index is
clamped to [0, H / 2 - 1].

Every file entry (f, m) holds Cb, Cr and a co-sited low-pass luma L. L is
computed from the window rows of the output row, not from the chroma row's
own luma rows, because the line buffer word has no room for stored low-pass
luma. With the horizontal sum ``h(row, m) = P[row][2m-1] + 2 P[row][2m] +
P[row][2m+1]`` (columns clamped)::

    single row:  L = (h(a, m) + 2) >> 2
    two rows:    L = (h(a, m) + h(b, m) + 4) >> 3

=========  =======================  =======================
file row   Y even                   Y odd
=========  =======================  =======================
0          single, a = Y - 2        single, a = Y - 2
1          a = Y - 2, b = Y - 1     a = Y - 1, b = Y
2          a = Y, b = Y + 1         a = Y + 1, b = Y + 2
3          single, a = Y + 2        as file row 2
=========  =======================  =======================

Row indices are clamped to [0, H - 1]. For the two inner rows this is the
exact co-sited average. For the outer rows the nearest window row stands in.

Steered filter
~~~~~~~~~~~~~~

Each lane reads one tap from each file row. The tap of file row f lies in
chroma column n + e_f, where e_f is the column offset of the direction line
through the pixel::

    e_f = clamp(floor(x0 + (f - y0) * slope_j + 1/2), L_N, R_N)

with x0 = 0 for lane 0 and 1/2 for lane 1, y0 = 7/4 for even Y and 5/4 for
odd Y (the pixel's place among the file rows), and slope_j = -tan(j 180 / N
degrees). For odd Y, file row 3 repeats file row 2, so e_3 = e_2. For j 180 / N = 90 degrees the slope is infinite, and e_f = L_N
for f < y0 and R_N for f > y0. The file spans the columns L_N = -floor((N -
1) / 2) to R_N = L_N + N - 1 around n (-3 to 4 for N = 8). The offsets are
precomputed for every N by scripts/gen_tables.py, which writes the table
package of the RTL. At a line edge the offset is clamped again to the line::

    e'_f = clamp(e_f, -n, W / 2 - 1 - n)

The four taps take the vertical weights of the pixel's phase, in 1/64 steps:

===========  =========================
row parity   weights w_0, w_1, w_2, w_3
===========  =========================
even Y       -2, 15, 55, -4
odd Y        -4, 55, 15, -2
===========  =========================

For every channel c of Cb, Cr and L::

    steered_c = sum_f w_f * F_c[f][n + e'_f]                   scale 64

For N = 8 the offsets e_f (file rows 0 to 3) are:

=====  =====================  =====================  =====================  =====================
class  lane 0, even Y          lane 0, odd Y          lane 1, even Y          lane 1, odd Y
=====  =====================  =====================  =====================  =====================
0      0, 0, 0, 0             0, 0, 0, 0             1, 1, 1, 1             1, 1, 1, 1
1      1, 0, 0, -1            1, 0, 0, 0             1, 1, 0, 0             1, 1, 0, 0
2      2, 1, 0, -1            1, 0, -1, -1           2, 1, 0, -1            2, 1, 0, 0
3      4, 2, -1, -3           3, 1, -2, -2           4, 2, 0, -3            4, 1, -1, -1
4      -3, -3, 4, 4           -3, -3, 4, 4           -3, -3, 4, 4           -3, -3, 4, 4
5      -3, -2, 1, 3           -3, -1, 2, 2           -3, -1, 1, 4           -3, 0, 2, 2
6      -2, -1, 0, 1           -1, 0, 1, 1            -1, 0, 1, 2            -1, 0, 1, 1
7      -1, 0, 0, 1            -1, 0, 0, 0            0, 0, 1, 1             0, 0, 1, 1
=====  =====================  =====================  =====================  =====================

Note that lane 1 in class 0 takes every tap from column n + 1, because the
half-column position rounds up. The steered result of lane 1 on a vertical
edge therefore follows the right-hand chroma column, and the blend weights
decide how much of it is used.

Isotropic filter
~~~~~~~~~~~~~~~~

The isotropic result is the vertical filter at the pixel's column. Lane 0
is co-sited, and lane 1 averages columns n and n + 1 (n + 1 clamped to the
line)::

    lane 0: iso_c = 2 * sum_f w_f * F_c[f][n]                       scale 128
    lane 1: iso_c = sum_f w_f * (F_c[f][n] + F_c[f][min(n + 1, W/2 - 1)])  scale 128

Blend, detail and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~

The blend weight b is ``blend_weight[q]`` from the configuration (7 bits,
values above 64 taken as 64). The mode field overrides it: mode 1 sets
b = 0 (isotropic only) and mode 2 sets b = 64 (steered only). For each
channel::

    mix_c = b * 2 * steered_c + (64 - b) * iso_c                   scale 8192

The low-pass luma at the pixel and the detail are::

    lowpass = (mix_L + 4096) >>> 13
    d = Y - lowpass                        Y is P[Y][X]

Coring with threshold T = ``coring[q]`` (8 bits) gives::

    d' = d - T  if d > T
    d' = d + T  if d < -T
    d' = 0      otherwise

The gains ``gain_cb[q]`` and ``gain_cr[q]`` are signed 8-bit values in 1/64
steps. Mode 3 sets both to 0. The outputs round half up and clip::

    Cb_out = clamp((mix_Cb + 128 * gain_cb[q] * d' + 4096) >>> 13, 0, 1023)
    Cr_out = clamp((mix_Cr + 128 * gain_cr[q] * d' + 4096) >>> 13, 0, 1023)

Widths: ``steered_c`` fits 18 bits signed, ``iso_c`` 19 bits and ``mix_c``
26 bits. The low-pass luma ranges from -96 to 1119, so ``lowpass``, ``d``
and ``d'`` need 12 bits signed. The detail term fits 26 bits, so every sum
fits 28 bits signed.

Pipeline
--------

The block is one pipeline that advances on a single registered signal,
``advance``. In a cycle with ``advance`` high every stage takes the next
beat, and in a cycle with it low every stage holds. ``advance`` is computed
from the registered occupancy of the input and output skid buffers: it is
high when the input unit has a beat to issue (an accepted beat, a padding,
repeated, run-out or flush beat) and the output skid buffer has room for
every pixel that can still arrive. There are no bubbles at line or frame
boundaries.

Stage clocks are gated by ``advance``. Every stage clock gate is an ICG whose
test enable is ``scan_en``, and its enable is ``advance`` or the domain's
synchronized reset, so that a synchronous reset reaches every register even
while the pipeline is stalled.

The input unit issues one internal beat per ``advance`` cycle, carrying the
two luma samples, the chroma pair, and tags: row y and beat b in the frame,
the clamp state of the output row y - 2, first and last beat of the line,
whether the beat produces output, the start-of-frame marker and whether the
beat is a repeated row. A frame's output row Y leaves while its input row
Y + 2 is issued. Beats of input rows 0 and 1 of a frame produce the last two
output rows of the previous frame if that frame is still open, and no output
otherwise.

=====  ==================  ========================================================
cycle  module              registers that hold beat n or pair n
=====  ==================  ========================================================
0      ``cup_input``       none, the beat is accepted at ``vin_*``
1      ``cup_input``       input skid buffer entry (two entries)
2      ``cup_input``       issue register, after the frame rules and the beat tags
3      ``cup_linebuf``     bank registers and the middle copy of the beat, macro
                           read or write-back
4      ``cup_linebuf``     window beat, with the slots of the bank that holds the
                           word and the repeat substitution
5      ``cup_window``      row-clamped columns, horizontal sums and chroma rows
6      ``cup_window``      luma window for pair n, file column m = n
7      ``cup_tensor``      Sobel magnitude and sign of six sites
7      ``cup_tapfile``     file column enters the shift register, whose first
                           6 - R_N places delay it
8      ``cup_tensor``      products
9      ``cup_tensor``      column sums
10     ``cup_tensor``      u, v and s
11     ``cup_classifier``  boundary products, abs(u) and abs(v)
12     ``cup_classifier``  class, strength and T s
12     ``cup_window``      edge distances and row parity
13     ``cup_classifier``  coherence level
13     ``cup_tapfile``     class copy at each read port, edge state
13     ``cup_window``      luma and tags of pair n
14     ``cup_lane``        input registers, at the end of the tap read
15     ``cup_lane``        partial tap sums
16     ``cup_lane``        steered and isotropic sums
17     ``cup_lane``        blend product
18     ``cup_lane``        mix and low-pass luma
19     ``cup_lane``        detail
20     ``cup_lane``        coring
21     ``cup_lane``        gain product
22     ``cup_lane``        rounded and clipped pixel
23     ``cup_output``      output skid buffer head, on ``vout_*``
=====  ==================  ========================================================

Cycles are counted from the cycle in which beat n is accepted at ``vin_*``
(cycle 0), with ``advance`` high in every cycle and both skid buffers empty
ahead of the beat. The tags of beat n describe pair n of output row y - 2,
which also needs beat n + 1, one cycle later. A stall delays every later
stage by its length. The macro access in cycle 3 follows the schedule of
section Line buffer, so the word that beat n sees was read at an earlier even
beat.

Frame boundaries
~~~~~~~~~~~~~~~~

When the first beat of the next frame is at the head of the input skid
buffer by the ``advance`` cycle after the last beat of a frame, and the new
frame has the same width, the next frame follows directly: its rows 0 and 1
enter while the old frame's last two output rows leave. At full rate, the
next frame's first beat must be accepted in the cycle right after the old
frame's last beat. One idle cycle between them runs the old frame out. When
the next frame does not follow directly, the old frame runs out on its own:
the input unit issues two rows of run-out beats and then flush beats up to
the end of the row in which the 20th of them falls, which carry the old
frame's last pixel out of the pipeline, with ``vin_ready`` low. The
start-of-frame beat is held meanwhile. It starts its frame, and takes a
configuration whose request has reached the core, when the run-out ends.
Run-out and flush beats are written to the line buffer like any other beat;
their rows are never used, because the next frame's first rows are clamped.
A frame whose width differs from the previous one therefore never overlaps
it, and every frame leaves at its own size. The width compared is the one
that the frame will use, taken from the same sample of the synchronized
request that decides the copy in that cycle.

Sustained throughput is one beat (two pixels) per cycle while frames follow
directly: 2.25 Gpixel/s at 1.125 GHz, against the 2.12 Gpixel/s of an 8K
stripe at 120 Hz.

Line buffer
-----------

The line buffer holds 1,024 words of 288 bits in four banks. Bank i is one
``fakeram7_256x256`` and one ``fakeram7_256x32`` side by side in the word,
behind the wrappers ``cup_sram_256x256`` and ``cup_sram_256x32``. The word
address k is the luma column divided by 4, and the bank is ``k[9:8]``.

Word layout
~~~~~~~~~~~

A word holds four luma columns of the four stored luma rows (slot 0 is row
y - 1, slot 3 is row y - 4) and two chroma columns of the three stored
chroma rows (slot 0 is the newest).

=======  ====================================  ============================================
macro    bits                                  content
=======  ====================================  ============================================
256x256  ``[8*(4*r + c) +: 8]``                luma bits 9:2 of slot r, column 4k + c
256x256  ``[128 + 10*(4*q + 2*j + p) +: 10]``  chroma slot q, column 2k + j, p = 0 Cb, 1 Cr
256x256  ``[255:248]``                         unused, written 0
256x32   ``[2*(4*r + c) +: 2]``                luma bits 1:0 of slot r, column 4k + c
=======  ====================================  ============================================

Each field moves within its own macro at the write-back, so neither macro
needs the other's data.

Schedule
~~~~~~~~

One word covers two beats. The active bank is read in one ``advance`` cycle
and written in the next. At beat b = 2k (even) the buffer reads word
k + 1, or word 0 at the last word of the line, for the next line. At beat
b = 2k + 1 it writes word k back. The read data is captured in the cycle
after every read, whatever ``advance`` does, so a stall never loses a word,
because the macro output is not trusted while ``ce_in`` is low. The word of
beats 2k + 2 and 2k + 3 is then held in a second register, loaded at the
``advance`` edge that ends beat 2k + 1, from the read data when that beat
came in the cycle right after the read, or from the capture register when
a stall came between. This word serves the window at beats 2k + 2 and
2k + 3 and the write-back at beat 2k + 3, while the capture register is
already free for the next read.

The write-back shifts the luma slots by one row (slot 0 takes the input row
y), and on chroma rows also shifts the chroma slots (slot 0 takes the input
chroma). On a repeated row (frame rule 5) the input luma is the captured
slot 0 and the input chroma the captured chroma slot 0.

A word is never read and written in the same cycle, and the macros step only
in ``advance`` cycles. The next line's read of word k comes after this line's
write of word k when the line has at least two words, which sets the
shortest line to 8 columns. The testbench runs lines of exactly 8 columns.

Read during write
~~~~~~~~~~~~~~~~~

Each macro is single-ported. A read returns the stored word one cycle after
the read cycle, and the output holds while ``ce_in`` is low. A write stores
the whole word (plain overwrite) and puts the old word on ``rd_out``. A read
in the cycle after a write to the same address returns the new word, and a
write in the cycle after a read of the same address leaves the read data
unchanged (the old word). The block never uses the data of a write cycle.
The kit's behavioral models OR each write into the old word, so the project
names its own models (``rtl/models``) as the macros' models in simulation.

``ce_in`` of every macro is gated with ``scan_en``, so scan shift never
writes an array.

Tap file
--------

The file holds N chroma columns of the four file rows, 4 N entries of
30 bits ({L, Cr, Cb}). It is a shift register: in every ``advance`` cycle
each column moves by one place and a new column, the four entries of one
chroma column, is written through the four write ports. Read addresses
therefore depend only on the direction, the phase and the distance to the
line edges, never on a pointer.

Each lane has four read ports, one for each file row, so a port selects one
of the N entries of its row. The port's select is decoded from the pixel's
direction class, the row parity and a registered edge state (the distance of
n to both line edges, saturated at N). The direction class is registered once
for each read port beside that port's mux, so no select net crosses the
file. The path from these registers through the read mux to the lane input
registers must close in one cycle, because a pipeline stage there would
need a second copy of the window.

A read in the cycle of a shift returns the contents before the shift.

Configuration
-------------

The configuration is a chain of 173 bits shifted in on ``ring_clk``. Bits 3
to 0 are the status, captured in the chain while ``ring_shift`` is low, and
bits 172 to 4 are the configuration, copied to the holding register by a
commit. The fields are listed in the interface specification.

Ring
~~~~

While ``ring_shift`` is high the chain shifts by one bit each ``ring_clk``
cycle: ``ring_in`` enters at bit 172 and bit 0 leaves on ``ring_out``. A
full configuration therefore takes 173 shifts with bit 0 sent first. While
``ring_shift`` is low, bits 3 to 0 load the synchronized status each cycle,
so the first four bits shifted out are the status.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The ring hands a configuration to the core by a four-phase handshake with a
level request (ring domain) and a level acknowledge (core domain).

1. ``ring_commit`` is accepted only while ``ring_pending`` reads low and
   the request and the synchronized acknowledge are both low. It copies
   chain bits 172 to 4 into the holding register and raises the
   request. A commit at any other time is ignored.
   A commit and a shift in the same cycle commit the chain as it was before
   the shift.
2. At the beat that starts a frame (frame rule 1), if the synchronized
   request is high and the acknowledge is low, the core copies the whole
   holding register into its own configuration register in that cycle,
   clears the status bits and raises the acknowledge. The new frame uses the
   new configuration.
3. The ring lowers the request when it sees the acknowledge high. The core
   lowers the acknowledge when it sees the request low.

``ring_pending`` is the OR of the request and the synchronized acknowledge.
A host commits when ``ring_pending`` is low and waits for it to fall before
the next commit. The holding register has no reset and changes only while
the request and the acknowledge are both low.

The input unit takes the width and the height from the core's register at
the beat that starts the frame. The units behind the line buffer work on
output rows, which lag the input by two rows, so the core keeps a second
register of their fields (the stream configuration). It is loaded from the
core's register when the input unit issues the first beat of the frame's
output row 0, and every unit behind the line buffer loads its own copy when
that marker reaches it. Each register therefore changes once a frame, every
unit of a frame loads the same configuration, and the last rows of a frame
keep that frame's settings while the next frame enters.

Resets
------

``rst_n`` resets the core domain and ``rst_ring_n`` the ring domain. Both
are active low and asynchronous to the clocks. Each is sampled by a
two-stage synchronizer (``cup_sync``) in its own domain and used
synchronously by every other register, because no ASAP7 scan flop has an
asynchronous reset. The flops that take transfers at the domain's ports are
reset one clock edge before the rest of the domain and released one edge
after it, so a port is closed whenever any logic behind it is in reset.

===============  ==========================  =============================================
reset            minimum length              effect
===============  ==========================  =============================================
``rst_n``        8 ``clk`` cycles            input and output empty, ``vin_ready`` and
                                             ``vout_valid`` low, frame state outside a frame,
                                             configuration registers to their defaults,
                                             status cleared
``rst_ring_n``   4 ``ring_clk`` cycles       chain to its defaults, request low,
                                             ``ring_shift`` and ``ring_commit`` ignored,
                                             holding register unchanged
===============  ==========================  =============================================

The line buffer and the tap file are not reset: their contents are never
used before a frame has written them. The acknowledge register is not reset
(it follows the request), and the synchronizers of the request, the
acknowledge and the status bits are not reset either. They follow their
inputs at all times, so a reset of the other domain never shows a stale
level across the crossing.

A reset of one domain alone ends or completes a transfer cleanly.

* A core reset before the core has copied the holding register leaves the
  request high, so the first start of frame after the reset applies the
  committed configuration. A core reset after the copy returns the core to
  the defaults and ends the transfer: the acknowledge is not reset, so the
  ring sees it, lowers the request, and the acknowledge falls only once the
  lowered request has reached the core. No second copy and no lost commit
  can follow.
* A ring reset lowers the request. If the core copies the holding register
  in the cycles before the lowered request reaches it, it applies the
  configuration that was committed. The holding register keeps its value,
  so no configuration that nobody committed is ever applied. After the
  reset the ring accepts a commit only once the acknowledge has fallen.
* The request is ANDed with the ``rst_ring_n`` pin ahead of the core's
  synchronizer, so while the ring is in reset the core never sees a request.
  When both resets start together from an unknown state, the core cannot
  copy a holding register that was never committed, whatever the two reset
  lengths. At power-up both resets must be asserted.

Clocks and modes
----------------

=====  ====================  ============  ===============
mode   ``clk``               ``ring_clk``  case analysis
=====  ====================  ============  ===============
func   0.888 ns (1.126 GHz)  10 ns         ``scan_en`` = 0
shift  5 ns                  5 ns          ``scan_en`` = 1
=====  ====================  ============  ===============

The 1.2 GHz grade (section Speed grades) runs ``clk`` at 0.833 ns in
``func`` and is otherwise timed alike.

The two clocks are asynchronous. The crossings are the request and
status bits into the core side, the acknowledge into the ring side (each
through ``cup_sync``), and the holding register, read by the core only while
the synchronized request is high and the acknowledge low. ``ring_clk`` may
stop in ``func`` at any time, also during a transfer, which then completes
when it runs again.

Scan is full. Every flop but the synchronizers' first stages is a scan
flop, eight chains run on ``clk`` and one on ``ring_clk``, and there is no
test-mode pin. The chains are stitched along the clock tree once it is
built: the walk goes from the latest branch to the earliest and joins the
flops of one leaf cell nearest first, so that almost every link stays
inside a leaf or runs to an earlier one and needs no hold delay in shift.

Sizing
------

N sets the file's entries (4 N), each read port's mux (N inputs), the
classifier's boundary tests and the offset tables. Throughput does not
depend on it.

The plan set N to 8 and expected about 50,000 cells, with N to be moved
within 6 to 12 to come nearest that figure as placed. The first synthesis
of the complete RTL gave far fewer:

===  =======  =====  ===========================
N    cells    flops  standard cell area (um2)
===  =======  =====  ===========================
8    29,911   7,118  4,443
12   31,413   7,450  4,664
===  =======  =====  ===========================

No value in the legal range comes near 50,000, because the datapath holds
far fewer multipliers than the plan assumed (one tap per file row, constant
vertical weights). N is therefore set to 12, the legal value nearest the
planned count. The line buffer then took its own address, capture, word and
write-back registers in each bank's channel, as the floorplan requires, which
brought the synthesized block to 37,775 cells and 9,525 flops (5,618 um2 of
standard cells), and 37,696 once the classifier registered only the bits of
its threshold products that it reads. The planned size is corrected to about 40,000 standard
cells as synthesized. The requirements count cells as placed, and placement,
the clock tree and the repairs add several thousand more (41,816 as placed
in release 1.2 without its 1,134 spare cells, of which 1,670 are hold
buffers, 41,830 in release 1.1 and 45,156 with 4,944 hold buffers in
release 1.0), so the block lands below the requirements' 50,000
as placed without any cell added to reach it. Nothing
is added or removed to reach a size. The floorplan follows from the
synthesized count (section Floorplan).

Floorplan
---------

The core is sized from the area that placement starts with: standard
cells after the scan flops are swapped in, tap cells and macros, before
placement adds buffers. The macros take 12,576 um2 (four 33.25 x 84.0 um
and four 8.36 x 42.0 um). The plan's estimate of the cells is 6,400 um2, so
at 54% the core is about 35,100 um2, or 237 x 148 um at 1.6:1 with the long
side east-west. The floorplan script computes the core from the synthesized
netlist each time, so the figures in the run records are the ones that
count.

The macros stand in one row flush with the north edge of the core. Their
pins are on one side edge (M4), so they face each other in pairs across pin
channels. From west to east:

=====================  ===========  ==============================
macro                  orientation  pins face
=====================  ===========  ==============================
bank 0, 256x256        MY           east, into channel A
bank 1, 256x256        R0           west, into channel A
banks 0 and 1, 256x32  MY           east, into channel B (stacked)
banks 2 and 3, 256x32  R0           west, into channel B (stacked)
bank 2, 256x256        MY           east, into channel C
bank 3, 256x256        R0           west, into channel C
=====================  ===========  ==============================

Each channel holds its macros' address, capture and write-back registers, so
the read-modify-write stays inside it. Only the incoming row is broadcast to
the channels, and only the active bank's word comes down to the window.

The logic sits in the band south of the macros in data-flow order from west
to east: the input unit at the west edge, the window and tensor under the
middle channel where the read words meet, the classifier, the tap file, and
the two lanes with the output skid buffer at the east edge. The file's read
bus runs east into the lanes, and the line buffer's read words come down
west of the file, so the two dense buses do not share a region. The ring and
its synchronizers stand near the ring pins in the southwest.

======================  ==============================================
edge                    pins
======================  ==============================================
south, west corner      ``clk``, ``rst_n``, then ``ring_*`` and
                        ``rst_ring_n``, then ``scan_*``
west                    ``vin_*``
east                    ``vout_*``
======================  ==============================================

Signal routing uses M1 to M7. M8 and M9 carry power only, and the block's
supply pins are on M9. The grid has M1 and M2 rails, M5 straps (also over
each SRAM, reaching its M4 supply pins), and M8 and M9 straps, sized for a
static drop of at most 3% per rail at the workload's power with 3.0 mW for
each 256x256 and 0.6 mW for each 256x32. Power figures that rest on these
macro values are estimates.

Clocking
--------

The clock tree starts at the ``clk`` pin in the southwest corner and reaches
the far northeast macros and the lanes. A buffered trunk on M6 and M7 with a
double-width, double-spacing rule carries the clock to the middle of the
block, where the tree fans out. The target is 300 ps of insertion delay at
SS against the limit of 350 ps, and 80 ps of skew over every sink, the SRAM
clock pins included. The registers' own skew target is 35 ps. The tree is
balanced to the leaf cells' inputs within 15 ps, because the leaf cells add
some 20 ps of spread behind their inputs (a clone with one sink is about
20 ps faster than one with 24) and the SRAM lead takes about 45 ps of the
80 ps at SS.

The SRAMs need 50 ps of hold at every corner and have only a typical view.
They are clocked at least 25 ps before their interface registers at FF
(about 45 ps at SS). The SRAM clock pins are left out of the tree while it
is built, so the tree balances the registers alone. Each SRAM clock pin then
hangs on a buffer of its own, driven from the tree node three levels above
the leaf cells of its interface registers, and that buffer is chosen after
global routing as the one that leaves the most margin to both the lead at
FF and the skew over every sink at SS. The kit's LVT hold cells mend the
SRAM input pins that still miss hold.

Clock gates sit at one fixed level of the tree, cloned so that each gate
drives one leaf cluster. Each free cluster (skid buffers, ``advance``,
synchronizers, capture registers) gets a matched clock buffer at the same
level, and the tree is balanced to the gate and buffer inputs, so gated and
free branches are equal by construction. A clone with one to three sinks is
clocked 15 to 20 ps before a full one, which the tree does not see behind
the clone's input, so after the tree every such clone in front of an SRAM
gives its sinks to the nearest clone of the same gate with room, within
30 um, which may then hold up to 27 sinks. Each leaf cell of the SRAMs'
interface registers is then sized (ICGx1 to ICGx5, or BUFx2 to BUFx6f) to
bring its earliest sink nearest 3 ps before the latest register, because
every picosecond that those registers come before the latest one is taken
from the SRAM lead at SS. The SRAM clock pins are hung after this, so that
each SRAM's branch is found from the leaves that its interface registers end
on. The SRAM buffers are sized for 28 ps of lead and 75 ps of skew on the
extracted layout.

The trunk, tree buffers, clone gates and matched buffers are SLVT, and each
SRAM clock buffer is the LVT or SLVT size that the sizing takes. Flops are
LVT.
SLVT is used only where a path or the clock needs it, at most 25% of the
cells.

Spare cells
-----------

Once the base layers of a release are fixed, a functional fix can only be
made in the metal and via layers. The block therefore carries spare cells in
its base layers from release 1.2 on. They stand in clusters on a square grid
of 22 um over the standard-cell rows, with a second grid offset by half a
pitch over the lanes and the output stage, where most of the arithmetic is.
A point is used only where the cluster's rows are at least 3 um clear of
every macro and its halo, so the bank channels take one column of clusters
each. Every cell of the logic then has a full cluster within about one
pitch.

A cluster holds one tie cell and the cells that small fixes use, all LVT:

======================  ======  ==============================================
cell                    count   use
======================  ======  ==============================================
INVx1                   2       inverters, inverter pairs, select inversion
INVx3, BUFx2, BUFx4     1 each  a second drive, and buffers for longer nets
NAND2x1                 2       the commonest gate of a patch
NOR2x1, AND2x2, OR2x2   1 each  two-input functions of either polarity
AOI21x1, OAI21x1        1 each  and-or and or-and terms
AO22x1                  2       a 2:1 select with an inverter (the kit has no
                                2:1 mux), and a hold select in front of a flop
OA22x2                  1       or-and terms of four inputs
XOR2x1, XNOR2x1         1 each  comparators, parity and adders
SDFHx1                  2       flops of the chains' own kind
TIELOx1                 1       holds every input of the cluster's spares low
HB1xp67, HB2xp67        1 each  only in the bank channels, for the 50 ps of
                                hold that an SRAM input needs
======================  ======  ==============================================

Clusters whose point lies over the ring registers hold two more SDFHx1 on
``ring_clk``. A fix of about 100 gates and 8 flops inside one unit draws on
the clusters within one pitch of it, which hold at least 188 gates and 10
flops of the unit's own clock for every unit (``make spare-check`` counts
them on the layout). Release 1.2 holds 55 clusters (45 on the grid and 10
over the lanes and output stage) and 1,134 spare cells, 2.6% of the placed
cells (run spare_cells).

Spare gates are placed after global placement and before the clock tree.
Each input is tied to the cluster's tie cell, each output is left open, and
the gates, the tie cell and its net are held by dont_touch through every
later repair. Spare flops are live, because a tied clock would leave them
unclocked for the scan stitch, the tree and the own checks. Each is clocked
from a free leaf of its domain, or, in a bank channel, from the clock of the
bank's nearest interface register, so that a flop that comes to drive an
SRAM input keeps the SRAM's clock lead. Each is stitched into a scan chain
like any other flop, with its data input tied low, so it holds a constant in
``func`` and shifts in ``shift``. A fix then changes only a spare flop's data
input and output, and the tree's sinks, the chains and their parity stay as
built. A fix that stands for a gated register puts a hold select in front of
the flop (its output fed back through an AO22 under the enable). The spare
flops are not held by dont_touch, because the tree builder refuses a sink
that is held.

Every spare's name starts with ``spare_``, followed by its cluster's point
in um. They count as a class of their own in every cell count, area and
power figure and never toward the size of the design.

Metal-only fixes
----------------

A fix is written against the base netlist at the point of change. The
base's cones stay, and only the difference is built from spare cells near
its loads, because a fresh synthesis of the new RTL matches the base by
register names alone. The patch lists the connections that change. The
ECO stage applies it to the routed and filled database of the release
without adding, moving or removing a cell, proves the patched netlist equal
to the fix's netlist and RTL with the sign-off command's equivalence
checks, routes the changed nets with every other net held as it is, and
extracts and times the result at every corner. A repair inside the
stage may only take more spares or change metal. The released RTL and
scripts stay as they are, so make still rebuilds the base database, and the
fix's RTL and test changes are a patch in eco/ that make applies to a copy.
Each fix has its own sign-off configuration with the block's limits and a
frozen table that keeps the base layers, the placement, the clock tree, the
pins and their order, the outline and the ports.

Release 1.3 is such a fix of release 1.2. It adds the field ``video_range``
at bit 173 of a 174-bit chain, which clips the output chroma to 64 to 960,
and its own specification, interface tables and integration notes are part
of its patch (eco/video_range). This document describes release 1.2.

Speed grades
------------

Release 1.2 is the 1.125 GHz grade. The 1.2 GHz grade (release 1.4) is
release 1.2's RTL, function, ports and spare cells, synthesized and laid
out again with ``clk`` at 833 ps in ``func``. It is a drop-in for the same
slot: its floorplan takes release 1.2's die and core, macro places, signal
pins and M8/M9 grid from release 1.2's final DEF, so its LEF is release
1.2's and a chip takes either grade on the same floorplan and bumps. The
constraints hold the period as a variable, 888 ps unless the grade's
constraints set 833 ps before reading them, and the ring-to-core crossing
and the core reset keep their bound of one core period.

Every other figure holds in absolute terms: the uncertainties, the port
budgets of 400 and 355 ps and the ring's 5 ns, scan shift at 200 MHz, the
insertion delay within 350 ps and the skew within 80 ps at SS, the SRAM
clock lead of at least 25 ps at FF, at most 25% SLVT, signal routing on M1
to M7 and a drop within 3% per rail. The port budgets are the neighbours',
so the block's own share of a port path falls by the full 55 ps. The
grade's starting utilization on its own netlist must stay within 54% plus
or minus 1 point, which leaves about 2.4% of cell area for a synthesis
timed at 833 ps, so the repair prefers Vt swaps to upsizing.

Full-width derivative
---------------------

Release 1.5 is the full-width derivative ``hyannis_cup_fw``. It carries lines
of up to 8,192 luma columns, overlap included, so one copy of the block takes
a whole 8K picture at 60 Hz (8,192 by 4,320 at 60 Hz is 2.12 Gpixel/s against
the block's 2.25 Gpixel/s). Its function is that of release 1.3, whose
``video_range`` clip (release 1.3's specification, section Narrow range) is
part of the derivative's RTL rather than a metal fix. The top has the base's
ports, pin for pin in name and width, and ``clk`` stays at 888 ps with two
pixels a cycle. Only the sizes below change. The units behind the line
buffer are the base's at full size.

Frame geometry
~~~~~~~~~~~~~~

W is a multiple of 4 from 8 to 8,192. ``width_words`` (W / 4 - 1) is 11 bits
wide, a value of 0 is taken as 1 (W = 8), and its power-on default is 2047
(W = 8,192). A line holds up to 4,096 beats, so the beat index of the input
unit and the beat tag that travels with each beat are 12 bits. H and
``height_pairs`` are as in the base.

The line-length status follows frame rules 3 and 4 at the new limit. A beat
with ``vin_eol`` at b < W / 2 - 1 sets ``short_line``, and a beat at
b = W / 2 - 1 without ``vin_eol`` sets ``long_line``. At the default width a
line of exactly 4,096 beats sets neither bit, a ``vin_eol`` on any earlier
beat sets ``short_line``, and a line that runs on past beat 4,095 sets
``long_line``.

Line buffer
~~~~~~~~~~~

The line buffer holds 2,048 words of 288 bits (280 used) in eight banks.
Bank i is one ``fakeram7_256x256`` and one ``fakeram7_256x32``, so the block
has sixteen macros, each behind the base's wrapper. The word address k is
the luma column divided by 4 and is 11 bits wide. The bank is ``k[10:8]``
and the macro address ``k[7:0]``.

==============  =================  =================
item            base               derivative
==============  =================  =================
words           1,024              2,048
banks           4                  8
macros          8                  16
word address    ``k[9:0]``         ``k[10:0]``
bank            ``k[9:8]``         ``k[10:8]``
==============  =================  =================

The word layout, the schedule and the read capture are the base's. In every
``advance`` cycle exactly one bank is accessed: the bank of word k + 1 (or
word 0 at the last word of the line) is read at beat 2k, and the bank of
word k is written at beat 2k + 1. Read during write holds for every macro in
both orders as in the base. A read in the cycle after a write to the same
address returns the new word, and a write in the cycle after a read of the
same address leaves the read data at the old word. The macro instances keep
the paths ``u_linebuf.u_bank[i].u_wide.u_ram`` and
``u_linebuf.u_bank[i].u_narrow.u_ram`` for i from 0 to 7.

Configuration chain
~~~~~~~~~~~~~~~~~~~

The chain is 175 bits, with the status in bits 3 to 0 and the configuration
in bits 174 to 4. ``ring_in`` enters at bit 174, a full configuration takes
175 shifts with bit 0 sent first, and the holding register and the core's
register hold bits 174 to 4. The new top bit of ``width_words`` is bit 14,
next to its other bits, so every field above it lies one bit higher than in
release 1.3 and ``video_range`` takes bit 174.

=========  ==================  ====  =======  ===========================================
bits       field               bits  default  meaning
=========  ==================  ====  =======  ===========================================
3:0        status              4     0        read only: ``short_line`` (0), ``long_line``
                                              (1), ``early_sof`` (2), ``missing_sof`` (3)
14:4       ``width_words``     11    2047     W = 4 (value + 1), 0 taken as 1
26:15      ``height_pairs``    12    2159     H = 2 (value + 1), below 3 taken as 3
28:27      ``mode``            2     0        0 blend, 1 isotropic only, 2 steered only,
                                              3 blend without detail
49:29      ``coh_threshold``   3x7   16, 32,  T_0 in 35:29, T_1 in 42:36, T_2 in 49:43
                                     48
77:50      ``blend_weight``    4x7   0, 24,   level q in bits 50 + 7q upward
                                     44, 64
109:78     ``coring``          4x8   8, 6,    level q in bits 78 + 8q upward
                                     4, 2
141:110    ``gain_cb``         4x8   0        level q in bits 110 + 8q upward
173:142    ``gain_cr``         4x8   0        level q in bits 142 + 8q upward
174        ``video_range``     1     0        1 clips the output Cb and Cr to 64 to 960
=========  ==================  ====  =======  ===========================================

The fields mean what they mean in the base and in release 1.3, and the
default frame is 8,192 by 4,320. A host written for release 1.3 cannot be
used unchanged, because the chain is one bit longer and every field above
``width_words`` has moved.

RTL freeze
----------

The RTL is frozen at the commit that made the output entries load only on
a push (72e86d3). On it the last full sign-off run (run output_entries of the run records)
passed every bench run, coverage (99.7% of lines and 98.5% of branches) and
the mutant bars (30 of 30 mutants caught overall and 18 of 20 in control
logic), and the unit benches pass. From here on an RTL change needs a reason
from a report, a review or a failing test, and the change and its reason
are recorded in the run records.
