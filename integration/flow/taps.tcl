source [file join [file dirname [info script]] common.tcl]

open_stage 3_pins

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $block_halo \
    -halo_width_y $block_halo

save_stage 4_taps
