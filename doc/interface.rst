Hyannis-CUP interface
=====================

The block has a video input on the west edge, a video output on the east
edge, a configuration ring on the south edge, and scan. Everything on the
video ports is synchronous to ``clk`` and everything on the ring ports to
``ring_clk``. The function behind the ports is defined in the
specification.

Ports
-----

================  ===  ====  ============  =========================================================
port              dir  bits  clock         function
================  ===  ====  ============  =========================================================
``clk``           in   1                   core clock
``rst_n``         in   1     async         core reset, active low
``vin_valid``     in   1     ``clk``       input beat offered
``vin_ready``     out  1     ``clk``       input beat accepted when both are high
``vin_luma``      in   20    ``clk``       luma of columns 2n (bits 9:0) and 2n + 1 (19:10)
``vin_cb``        in   10    ``clk``       Cb of chroma column n, read on even rows
``vin_cr``        in   10    ``clk``       Cr of chroma column n, read on even rows
``vin_sof``       in   1     ``clk``       first beat of a frame
``vin_eol``       in   1     ``clk``       last beat of a line
``vout_valid``    out  1     ``clk``       output beat offered
``vout_ready``    in   1     ``clk``       output beat taken when both are high
``vout_pixel``    out  60    ``clk``       pixel 0 in bits 29:0, pixel 1 in 59:30, each {Cr, Cb, Y}
``vout_sof``      out  1     ``clk``       first beat of an output frame
``vout_eol``      out  1     ``clk``       last beat of an output line
``ring_clk``      in   1                   ring clock
``rst_ring_n``    in   1     async         ring reset, active low
``ring_in``       in   1     ``ring_clk``  serial data into the chain
``ring_shift``    in   1     ``ring_clk``  shift the chain by one bit
``ring_commit``   in   1     ``ring_clk``  copy the chain into the holding register
``ring_out``      out  1     ``ring_clk``  chain bit 0
``ring_pending``  out  1     ``ring_clk``  a configuration transfer is in progress
``scan_en``       in   1                   scan shift enable, 0 in functional mode
``scan_in``       in   9                   chain inputs, chains 0 to 7 on ``clk``, 8 on ``ring_clk``
``scan_out``      out  9                   chain outputs
================  ===  ====  ============  =========================================================

A transfer on a valid/ready interface happens in a cycle in which both are
high. ``vin_valid`` and the data must hold until the transfer. The block
never lowers ``vout_valid`` or changes ``vout_pixel`` before the transfer.
Every video output comes straight from a flop, and every video input but
``vout_ready`` goes straight into a register. No combinational path runs
from an input port to an output port.

Configuration fields
--------------------

The chain is 173 bits. A host shifts in bit 0 first, then commits.

=========  ==================  ====  =======  ===========================================
bits       field               bits  default  meaning
=========  ==================  ====  =======  ===========================================
3:0        status              4     0        read only: ``short_line`` (0), ``long_line``
                                              (1), ``early_sof`` (2), ``missing_sof`` (3)
13:4       ``width_words``     10    1023     W = 4 (value + 1), 0 taken as 1
25:14      ``height_pairs``    12    2159     H = 2 (value + 1), below 3 taken as 3
27:26      ``mode``            2     0        0 blend, 1 isotropic only, 2 steered only,
                                              3 blend without detail
48:28      ``coh_threshold``   3x7   16, 32,  T_0 in 34:28, T_1 in 41:35, T_2 in 48:42,
                                     48       unsigned, 1/64 steps
76:49      ``blend_weight``    4x7   0, 24,   level q in bits 49 + 7q upward, 0 to 64,
                                     44, 64   above 64 taken as 64
108:77     ``coring``          4x8   8, 6,    level q in bits 77 + 8q upward, luma codes
                                     4, 2
140:109    ``gain_cb``         4x8   0        level q in bits 109 + 8q upward, signed,
                                              1/64 steps
172:141    ``gain_cr``         4x8   0        level q in bits 141 + 8q upward, signed,
                                              1/64 steps
=========  ==================  ====  =======  ===========================================

The holding register and the core's configuration register hold bits 172
to 4. After a core reset the core's register holds the defaults, and after a
ring reset the chain does. The default width and height are 4,096 by 4,320.

Status bits are set by the frame rules of the specification and cleared by
a core reset and when the core takes a new configuration. They reach the
ring domain through a two-stage synchronizer, so a bit shows in the chain
about three ``ring_clk`` cycles after it is set.

Where requests meet
-------------------

==============================================  ===============================================
case                                            outcome
==============================================  ===============================================
``ring_commit`` while ``ring_pending`` is high  ignored; the holding register is unchanged
``ring_commit`` and ``ring_shift`` together     the chain before the shift is committed
commit before a start of frame                  applied at the first start of frame after the
                                                request reaches the core (three ``clk``
                                                cycles after the commit edge at the most, plus
                                                synchronizer uncertainty)
core reset before the core's copy               completed at the first start of frame after
                                                the reset
core reset after the core's copy                ended, the core runs on the defaults
ring reset during a transfer                    ended, or completed with the committed value
``vin_sof`` inside a frame                      frame completed by repeating its last row,
                                                then the new frame starts
width change between frames                     the old frame runs out before the new one
                                                starts; ``vin_ready`` is low meanwhile
SRAM read in the cycle after a write, same      returns the new word
address
SRAM write in the cycle after a read, same      the read returns the old word
address
SRAM read and write in one cycle                never issued (single port); a write cycle
                                                puts the old word on the read data
tap file read in the cycle of a shift           returns the contents before the shift
==============================================  ===============================================

Resets
------

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``rst_ring_n``
for at least 4 ``ring_clk`` cycles, with the clock running, and both must
be asserted at power-up. Each pin is sampled by a two-stage synchronizer,
so a domain is in reset from the third edge of its clock after the pin falls
to the third edge after it rises. Its ports are closed one edge earlier and
one edge longer. A transfer can still complete at the first two edges after
the pin falls on the ring ports and at the first three on the video ports,
whose ``vin_ready`` and ``vout_valid`` come from the port flops, and none
completes before the fifth edge after the pin rises. ``vin_ready`` and
``vout_valid`` are low from the fourth edge after the pin falls until the
video ports open. While the ring's ports are closed ``ring_shift`` and
``ring_commit`` are ignored and the request is low, so ``ring_pending``
shows only the acknowledge. After reset the core waits for a beat with
``vin_sof``.
