source [file join [file dirname [info script]] common.tcl]

open_stage 5_taps

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_width -pitch $upper_pitch -offset 2.0
# The M9 straps run out to the die edge, so that a top's straps on the same pitch meet them at the block's
# boundary rather than inside its obstruction.
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_width -pitch $upper_pitch -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing of the kit's deck,
# so both connections get an explicit cut pitch. The M5 to M8 stacks are also cut to a few rows, because
# their M6 pads take the height of the via array and the deck allows M6 no taller than 0.64 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $via_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid: M5 straps across each macro reach its M4 supply pins
foreach master [list $wide_master $narrow_master] {
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_stripe -grid $master -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_macro_pitch -offset 1.0
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $via_stack_rows
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_power_grid
