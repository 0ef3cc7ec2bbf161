source [file join [file dirname [info script]] common.tcl]

open_stage 4_pins

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage 5_taps
