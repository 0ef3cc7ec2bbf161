RTL changes after the first layout
==================================

Three changes were made to the RTL after the first placed and routed
databases, each called for by a report. The RTL was then frozen.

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
