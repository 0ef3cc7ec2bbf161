# A fixed floorplan: the die and core, the macros' places and the signal pins of an earlier layout, read from
# its DEF. A speed grade takes release 1.2's floorplan so that a chip takes either grade in the same slot.
# FLOW_FLOORPLAN_DEF names the DEF; without it every stage sizes and places as the block's own floorplan does.

proc fixed_floorplan_def {} {
    if {[info exists ::env(FLOW_FLOORPLAN_DEF)] && $::env(FLOW_FLOORPLAN_DEF) ne ""} {
        return $::env(FLOW_FLOORPLAN_DEF)
    }
    return ""
}

# Reads the DEF once and returns a dict: dbu, die {x1 y1 x2 y2} and core {x1 y1 x2 y2} in DEF units, the core
# being the rows' bounding box; macros, each name (escapes dropped) to {x y orient status}; pins, each name to
# {layer x1 y1 x2 y2 x y orient status} for signal pins with one shape.
proc read_fixed_floorplan {path} {
    set file [open $path]
    set dbu ""
    set die ""
    set core ""
    set macros [dict create]
    set pins [dict create]
    set section ""
    set record ""
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$section eq ""} {
            if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> value]} {
                set dbu $value
            } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x1 y1 x2 y2]} {
                set die [list $x1 $y1 $x2 $y2]
            } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;} $line -> x y nx ny sx sy]} {
                if {$ny != 1} {
                    error "fixed floorplan: row with $ny rows in one statement in $path"
                }
                set x2 [expr {$x + $nx * $sx}]
                if {$core eq ""} {
                    set core [list $x $y $x2 $y]
                } else {
                    lassign $core cx1 cy1 cx2 cy2
                    set core [list [expr {min($cx1, $x)}] [expr {min($cy1, $y)}] [expr {max($cx2, $x2)}] [expr {max($cy2, $y)}]]
                }
            } elseif {[regexp {^COMPONENTS } $line]} {
                set section components
            } elseif {[regexp {^PINS } $line]} {
                set section pins
            }
            continue
        }
        if {[regexp {^END (COMPONENTS|PINS)} $line]} {
            set section ""
            continue
        }
        append record " " $line
        if {![string match {*;} $line]} {
            continue
        }
        set text [string map {\\ ""} $record]
        set record ""
        if {$section eq "components"} {
            if {[regexp {^ *- (\S+) (fakeram\S+) \+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $text -> name master status x y orient]} {
                dict set macros $name [list $x $y $orient $status]
            }
        } elseif {$section eq "pins"} {
            if {[string match {*+ SPECIAL*} $text]} {
                continue
            }
            set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text]
            if {[llength $shapes] != 6} {
                error "fixed floorplan: pin record with [expr {[llength $shapes] / 6}] shapes in $path: $text"
            }
            if {![regexp {^ *- (\S+) } $text -> name]
                || ![regexp {\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;} $text -> status x y orient]} {
                error "fixed floorplan: unread pin record in $path: $text"
            }
            lassign $shapes -> layer x1 y1 x2 y2
            dict set pins $name [list $layer $x1 $y1 $x2 $y2 $x $y $orient $status]
        }
    }
    close $file
    foreach {what value} [list units $dbu die $die core $core] {
        if {$value eq ""} {
            error "fixed floorplan: no $what in $path"
        }
    }
    # the rows' top edge is the last row's origin plus one row
    lassign $core cx1 cy1 cx2 cy2
    set core [list $cx1 $cy1 $cx2 [expr {$cy2 + round($::row_height * $dbu)}]]
    return [dict create dbu $dbu die $die core $core macros $macros pins $pins]
}
