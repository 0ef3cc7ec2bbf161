# Settings of the 1.2 GHz speed grade, read after settings.tcl; each changes one of the block's with its reason.

# clock tree
# The interface leaves that are resized towards the latest register keep their sinks' rising clock slew within
# 80 ps at the slow corner on placement estimates, about 53 ps at TT once extracted, against the kit's 60 ps.
# Without the bound, eight ICGx2 leaves of 24 to 26 sinks reached 68.9 ps at TT.
set leaf_resize_max_slew 80

# A gate clone of one sink at the north edge of bank 2 had no other clone of its gate within 30 um, and cost
# the bank's wide SRAM 18 ps of lead. Its nearest one stands 32 um away, and a full clone may take three sinks
# more than the block allows.
set small_leaf_distance 40.0
set small_leaf_room 6

# Each SRAM's clock buffer stands three quarters of the way from its tree node to the SRAM's clock pin, so the
# tree buffer above drives most of the branch wire and the SRAM buffer only the last part. Beside the node, as in
# the block, the wide SRAMs of banks 2 and 3 hung 40 to 70 um of wire on a BUFx3 or BUFx5, and no size gave both
# 25 ps of lead at FF and 80 ps of skew at SS (21.0 to 24.9 ps of lead). At half way the leads at FF were 25.2
# to 30.4 ps and at the pin the smallest buffer still gave 36 ps and a skew over 80 ps.
set sram_clock_buffer_reach 0.75
