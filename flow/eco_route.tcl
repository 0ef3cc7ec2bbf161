source [file join [file dirname [info script]] common.tcl]

# A detailed route also moves wires of nets that it was not given, so every net but the changed ones is held as
# special wiring. The session starts from the DEF, because one that opens the routed database for this crashes.
read_kit
read_def $results_dir/patched.def
read_timing_setup
set block [ord::get_db_block]

set changed [dict create]
set channel [open $results_dir/changed_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        error "eco: changed net $name is not in the patched design"
    }
    dict set changed $name 1
}
close $channel

# held nets as special wires
# Each shape keeps its drawn box, so non-default widths and patches stay as they are. A via goes back to its
# origin from the box of its master.
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    $net setSpecial
    incr held_nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special_wire $via \
                [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
}
puts "eco: $held_nets nets held with $held_shapes shapes, [dict size $changed] nets to route"

# route of the changed nets
set_global_routing_layer_adjustment M2-M7 $route_layer_adjustment
global_route -verbose

set drc_report $results_dir/route_drc.rpt
file delete $drc_report
detailed_route \
    -output_drc $drc_report \
    -droute_end_iter $route_iterations \
    -verbose 1
# A report named by ECO_ROUTE_DRC must be empty as well. It lets the selftest see this check fail on a report
# with violations, and it never stands in for the router's own report.
set drc_reports [list $drc_report]
if {[info exists ::env(ECO_ROUTE_DRC)] && $::env(ECO_ROUTE_DRC) ne ""} {
    lappend drc_reports $::env(ECO_ROUTE_DRC)
}
foreach report $drc_reports {
    if {![file exists $report] || [file size $report] > 0} {
        error "eco: the route leaves violations, see $report"
    }
}
set antenna_count [check_antennas -report_file $results_dir/route_antennas.rpt]
if {$antenna_count != 0} {
    error "eco: $antenna_count antenna violations after the route"
}

write_def $results_dir/routed.def
