# Settings of the full-width derivative, read after settings.tcl; each changes one of the block's with its reason.

# macros
# The sixteen macros are about 333 um wide side by side, more than the core, so the eight banks stand in two
# rows flush with the east edge, banks 0 to 3 on the south edge and 4 to 7 on the north edge, with the logic to
# the west and a band between the rows. The north row is mirrored about the x axis, so every clock pin lies at
# the end of its pin edge nearest the band and the clock pin.
set macro_rows {
    {south {wide 0 MY} {channel} {wide 1 R0} {stack {0 1} MY} {channel} {stack {2 3} R0} {wide 2 MY} {channel} {wide 3 R0}}
    {north {wide 4 R180} {channel} {wide 5 MX} {stack {4 5} R180} {channel} {stack {6 7} MX} {wide 6 R180} {channel} {wide 7 MX}}
}
set macro_row_span east
set channel_scale 1.4

# clock reach
# The far corner lies about 510 um from the clock pin, where a sink would arrive after the 350 ps limit, so no
# standard cell stands beyond 425 um of it by Manhattan distance. The macro bodies fill most of that corner.
set clock_reach 425.0
set clock_reach_step 5.4

# own checks
set sram_count 16

# clock tree
# The tree spans a core of about 314 x 197 um. Beside the block's buffers, the two largest give its long upper
# wires fewer levels, and on the first placement they took the latest register from 353.7 to 341.4 ps at the
# slow corner on global-route estimates.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# The interface leaves that are resized towards the latest register keep their sinks' clock slew in bounds, as
# in the 1.2 GHz grade.
set leaf_resize_max_slew 80
# Each SRAM's clock buffer may also take the two largest SLVT sizes. With the block's list, the narrow SRAM of bank
# 5 kept 22.6 ps of lead at FF on global-route estimates with a BUFx12f, and 23.7 ps on the extracted layout.
lappend sram_clock_buffers BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
