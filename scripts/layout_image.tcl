set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set pixels 1200
if {[info exists ::env(LAYOUT_PIXELS)]} {
    set pixels $::env(LAYOUT_PIXELS)
}
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]

# The supply nets would cover the cells, so the picture leaves them out.
save_image -resolution [expr {$width / $pixels}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [file normalize $::env(LAYOUT_IMAGE)]
