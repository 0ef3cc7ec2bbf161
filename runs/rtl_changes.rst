RTL changes after the first layout
==================================

Three changes were made to the RTL after the first placed and routed
databases, each called for by a report. The RTL was then frozen. After the
freeze an assertion was added that changes no logic.

Line-buffer registers in the macro channels
-------------------------------------------

In the first placement (trial_n8) the pin channel of banks 0 and 1 held 276
cells and that of banks 2 and 3 held 43, none of them flops, while the
middle channel held 413 flops. The picture of trial_n12 showed the same.
That is against the floorplan of the specification. The RTL captured the read words once, after a four-way bank
multiplexer, so all four banks' read data crossed to the middle of the
block. Each bank now has its own address, capture, held-word and write-back
registers, and only the active bank's word comes down to the window. The
line buffer takes one more cycle, the flush length follows, and the netlist
grew from 31,413 to 37,775 cells (9,525 flops). Every bench run and the
unit benches passed, and the routed database bank_registers met setup with
+27.9 ps.

Output entries
--------------

The project's four-state run reported::

    FAIL: vout_eol is x for two cycles (1821.3 and 1822.2 ns) while vout_valid is 0

An empty output entry followed the tags of the stage behind it, which had
no reset, so ``vout_eol`` was unknown while no beat was offered. An entry now
loads only on a push, and its start and end flags are cleared by the reset.
The four-state run then passed (4,080 core and 359 ring samples after reset,
32 beats out), and so did every bench run.

Offset table
------------

At N = 12 the reference written for the equivalence check read two
unknown values, because a 4-bit class code of 12 to 15 indexed past the end
of the offset table of the tap file. The classifier never produces such a
code, but the table is now laid out in groups of sixteen codes, so no code
reads past it. The read of the file's twelve columns by such a code remains
outside the range and is listed in the README.

Class code assertion
--------------------

At N = 12 a class code is 4 bits wide, and a code of 12 to 15 would select
past the twelve columns of the tap file. The classifier never produces one,
but neither the bench nor the equivalence check would notice if it did,
because the equivalence check treats the out-of-range read as free. Every
registered class code, the two direction registers of the classifier and
the eight copies beside the read ports of the tap file, now carries an
assertion that it is below NUM_DIRECTIONS, so every bench run checks it.
The assertion is generated only where the code width allows larger values,
and it passes over unknown codes before the first load, which the
four-state run covers.

The assertion changes no logic. Synthesis of the new RTL gave the same
netlist byte for byte:

=======  ======  =========  ========================
RTL      cells   registers  netlist SHA-256, start
=======  ======  =========  ========================
before   37,744  9,525      3772d1d3a581
after    37,744  9,525      3772d1d3a581
=======  ======  =========  ========================

The design and bench checks of the sign-off command passed, and so did the
four-state run and the datapath unit benches at every N they build. A copy
of the classifier in which the case without an edge gives code 12 instead
of 0 made all ten assertions fail in Verilator and in the simulator::

    [4000] %Error: cup_classifier.sv:198: Assertion failed in cup_tb.dut.u_classifier.g_direction_range.g_pixel[0].direction_in_range: 'assert' failed.

In the simulator, which runs on after a failed assertion, the bench's own
output comparison still passed on that copy, because a flat region gives
the same result in every direction. Only the assertion catches such a code.

The trial level's gate-level runs, which start the RTL of both copies from
a random state, then failed on these assertions before the first load: the
direction registers have no reset and may hold any code at power-up. Each
assertion now starts when the ``rst_n`` pin is released. The registers load
through open stage gates throughout a core reset, from logic that gives no
code of NUM_DIRECTIONS or more, so every code checked after the release is
one that the classifier made. The classifier and the tap file take the pin
as an input that only the assertions read. Synthesis again gave the same
netlist byte for byte (SHA-256 starting 3772d1d3a581), and the same copy of
the classifier that gives code 12 made the bench fail in Verilator::

    [8000] %Error: cup_tapfile.sv:85: Assertion failed in cup_tb.dut.u_tapfile.g_lane[0].g_row[0].g_direction_range.direction_in_range: 'assert' failed.

Arrays with two unpacked dimensions
-----------------------------------

The sign-off command's rtl check found the next states of the tensor's six
cross-product signs (``negative_xy``) and of bits 1 to 9 of its two new
cross sums (``column_cross[2]`` and ``column_cross[3]``) different from the
netlist, although synthesis kept every register by name. The tensor was
therefore listed whole as retimed. The check's points file read, for one
sign register::

    differs registers u_tensor.negative_xy[0][0]

and the netlist forms that register exactly as the RTL does, as the
exclusive or of ``negative_x[0][0]`` and ``negative_y[0][0]``, both fed
from window columns 0 and 2 (site column 1).

The difference is in the names, not in the logic. The signs were declared
as ``logic negative_xy [3][2]``. The check's RTL reader folds the inner
unpacked dimension into a two-bit word with element 0 as its upper bit, so
its register ``negative_xy[0][0]`` is the sign of site column 2, while
synthesis and the simulator call that register ``negative_xy[0][1]``. The
check pairs the sign flops by name, and the two signs of a row have the
same next-state function in terms of their inputs, so it cannot pair them
by function as it does the magnitudes. A module of three such arrays shows
the same: the register that takes input bit ``a[0][0]`` is ``nx[0][0]``
in the synthesized netlist and ``nx[0][1]`` in the check's reading. In
the forms ``logic [1:0] nx [3]`` and ``logic [1:0][6:0] m [3]`` (one
unpacked dimension, the rest packed) the check's reader and synthesis give
every register the same name.

The tensor's site arrays (magnitudes, signs and products) and the
classifier's boundary products and threshold products are now declared
with one unpacked dimension and the rest packed. The classifier's products
are signed, so each is read into a signed wire, as before, before it is
compared. The lanes keep two signed arrays of the old form
(``isotropic`` and ``mix_high``), whose elements are sign-extended where
they are read. Their registers have distinct next-state functions, which
the check pairs, so they were left as they are.

Synthesis of the new RTL gives 37,753 standard cells against 37,736, because the
netlist is built from the new reading. The new RTL was proved equal to the
frozen RTL both ways with the equivalence checker (``make frozen-equiv``):
the new RTL against the netlist synthesized from the frozen RTL, and the
frozen RTL against the netlist synthesized from the new RTL. Both proofs
ended equivalent. Every bench run passed (design and bench checks), and the
rtl check passed with the tensor no longer listed as retimed.

Threshold products
------------------

The classifier registered each product of a coherence threshold and the
tensor's trace in full (19 bits), and compared it with the strength times
64. The comparison never depends on the product's six low bits, so
synthesis removed those 36 registers and sign-off listed them under
retimed. A register that the RTL writes and nothing reads belongs out of
the RTL rather than in an exception. The classifier now registers only
bits 18 to 6 of each product, as ``scaled_threshold``, and compares it with
the strength itself: for integers, 64 s > t holds exactly when s is greater
than t shifted right by six. The retimed entry is gone. The new register
has its own name, because under the old one the equivalence checker paired
its bits by name with the old product's bits of the same index.

Synthesis now gives 37,696 standard cells (37,753 before) with the same
9,525 flops. The new RTL was proved equal to the frozen RTL both ways with
``make frozen-equiv``, which now proves each step separately (next
section). The rtl check passed on the layout of run spare_cells with no
retimed entry.

Proofs against the frozen RTL
-----------------------------

On this machine the proof of the whole block between the frozen RTL and
any RTL with the tensor's new array declarations found no relation between
the registers, in both directions and with the released RTL of 1.1 as well
as the new one. The checker ended inconclusive after about 180 s, with
the tensor's renamed magnitude registers among its unpaired ones::

    diagnosis: registers without partner (none found): golden _2545_[7], golden _2546_[7], ...
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Naming the resets did not help (the search used up its 1,151 s share), nor
did the settled mode. The earlier record of both proofs passing (section
Arrays with two unpacked dimensions) could therefore not be repeated here.
``make frozen-equiv`` now proves the chain of changes instead, each step both
ways, every proof against the netlist synthesized from the other side:

========================================  ======================  ==================
step                                      proved on               seconds, each way
========================================  ======================  ==================
frozen RTL to the assertions (f48c14d^)   the whole block         13 and 16
new array declarations (f48c14d)          cup_tensor              67 and 66
                                          cup_classifier          33 and 40
threshold products (working RTL)          the whole block         263 and 365
========================================  ======================  ==================

Every proof ended equivalent (the checker's verdict, with its certificate
accepted). Between f48c14d^ and f48c14d only the tensor's and the
classifier's files changed, which the target checks before it proves
anything (with only the tensor named it stops: ``frozen-equiv: f48c14d
changes more than cup_tensor``), and both modules kept their ports, so the module proofs carry over
to the block.
