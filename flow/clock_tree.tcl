source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/sram_clock.tcl

open_corners 9_placed 0
estimate_parasitics -placement

set block [ord::get_db_block]

proc clock_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# Sinks are halved across the longer side of their box until each cluster is small in count and in span.
proc leaf_clusters {iterms size span} {
    set points [lmap iterm $iterms {concat [[$iterm getInst] getLocation] [list $iterm]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $size && max($width, $height) <= $span} {
        return [list $iterms]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    set lower [lmap point [lrange $sorted 0 $half-1] {lindex $point 2}]
    set upper [lmap point [lrange $sorted $half end] {lindex $point 2}]
    concat [leaf_clusters $lower $size $span] [leaf_clusters $upper $size $span]
}

proc place_at_centre {inst iterms} {
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# gate clones, one for each leaf cluster
set gate_master [[ord::get_db] findMaster $clock_leaf_gate]
set cluster_span [expr {round($clock_cluster_span * [$block getDbUnitsPerMicron])}]
set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    $gate swapMaster $gate_master
    set gated [[$gate findITerm GCLK] getNet]
    set clusters [leaf_clusters [clock_loads $gated] $clock_cluster_size $cluster_span]
    place_at_centre $gate [lindex $clusters 0]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        incr index
        set clone [odb::dbInst_create $block $gate_master [$gate getName]_leaf$index]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set leaf_net [odb::dbNet_create $block [$gated getName]_leaf$index]
        $leaf_net setSigType CLOCK
        [$clone findITerm GCLK] connect $leaf_net
        move_loads $cluster $leaf_net
        place_at_centre $clone $cluster
        incr clones
    }
}

# Registers on the free clock get a buffer at the level of the gates, so both kinds of leaf see one cell.
# The gate inputs stay on the root net as sinks of the tree.
set buffer_master [[ord::get_db] findMaster $clock_leaf_buffer]
set root [[$block findBTerm clk] getNet]
set registers [lmap iterm [clock_loads $root] {
    expr {[[[$iterm getInst] getMaster] isBlock] || [string match ICG* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
}]
set free 0
foreach cluster [leaf_clusters $registers $clock_cluster_size $cluster_span] {
    set buffer [odb::dbInst_create $block $buffer_master clock_leaf_buffer_$free]
    [$buffer findITerm A] connect $root
    set leaf_net [odb::dbNet_create $block clock_leaf_$free]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    move_loads $cluster $leaf_net
    place_at_centre $buffer $cluster
    incr free
}

# The SRAM clock pins leave the tree while it is built, so that the registers keep the latency of a plain
# tree. Each SRAM gets a branch of its own afterwards.
set sram_clocks {}
foreach iterm [clock_loads $root] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clocks $iterm
        $iterm disconnect
    }
}
global_connect
detailed_placement
puts "clock tree: $clones gate clones, $free matched leaf buffers, [llength $sram_clocks] SRAM clock pins held out"

# The tree is built to the gate and buffer inputs, and the leaf nets behind them stay as placed.
clock_tree_synthesis \
    -clk_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]] \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    {*}[tool_options clock_tree_options]

# the net feeding the clock input of the cell that drives a clock net
proc clock_parent {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            foreach pin {A CLK} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    return [list [$input getNet] $driver]
                }
            }
        }
    }
    return {}
}

# A gate clone with only a few sinks is clocked 15 to 20 ps before a full one, which the tree builder does
# not see behind the clone's input. Where such a clone clocks registers in front of an SRAM, it sets the
# SRAM's lead, so its sinks join the nearest clone of the same gate that has room for them within the cluster
# size and small_leaf_room sinks more, and the empty clone is removed. Clones of one gate
# share their enable and test enable, so the registers keep their clock.
proc sink_count {gate} {
    llength [clock_loads [[$gate findITerm GCLK] getNet]]
}
set gate_groups [dict create]
foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
        dict lappend gate_groups "[[[$gate findITerm ENA] getNet] getName] [[[$gate findITerm SE] getNet] getName]" [$gate getName]
    }
}
set small_gates [dict create]
foreach iterm $sram_clocks {
    foreach register [driving_registers [$iterm getInst]] {
        set net [[$register findITerm CLK] getNet]
        foreach driver [$net getITerms] {
            set gate [$driver getInst]
            if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]] && [sink_count $gate] <= $small_leaf_size} {
                dict set small_gates [$gate getName] $gate
            }
        }
    }
}
set joined 0
set join_distance [expr {round($small_leaf_distance * [$block getDbUnitsPerMicron])}]
foreach gate [dict values $small_gates] {
    set key "[[[$gate findITerm ENA] getNet] getName] [[[$gate findITerm SE] getNet] getName]"
    set loads [clock_loads [[$gate findITerm GCLK] getNet]]
    lassign [$gate getLocation] x y
    set target {}
    foreach name [dict get $gate_groups $key] {
        set other [$block findInst $name]
        if {$other eq "NULL" || $other eq $gate || [dict exists $small_gates $name]} {
            continue
        }
        set count [sink_count $other]
        if {$count <= $small_leaf_size || $count + [llength $loads] > $clock_cluster_size + $small_leaf_room} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance <= $join_distance && (![llength $target] || $distance < [lindex $target 0])} {
            set target [list $distance $other]
        }
    }
    if {![llength $target]} {
        puts "clock tree: [$gate getName] keeps its [llength $loads] sinks, no clone of its gate has room nearby"
        continue
    }
    set other [lindex $target 1]
    set gate_name [$gate getName]
    move_loads $loads [[$other findITerm GCLK] getNet]
    set empty [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $empty
    incr joined
    puts [format "clock tree: %d sinks of %s join %s, %.1f um away" [llength $loads] $gate_name [$other getName] \
        [expr {double([lindex $target 0]) / [$block getDbUnitsPerMicron]}]]
}
puts "clock tree: $joined small gate clones in front of the SRAMs joined to full ones"
global_connect
detailed_placement

# The leaf cells are resized with the tree's clocks propagated, before the SRAM branches are hung.
set ::clock_tree_built 1
read_sdc $sdc_file
resize_interface_leaves

# Each SRAM clock pin hangs on its own buffer from the tree node a fixed number of levels above the leaf
# cells of the registers that drive it, which gives the lead without delaying the registers. The buffer is
# sized after global routing.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach iterm $sram_clocks {
    set sram [$iterm getInst]
    set votes [dict create]
    set registers [driving_registers $sram]
    foreach register $registers {
        set net [[$register findITerm CLK] getNet]
        set driver NULL
        for {set level 0} {$level <= $sram_clock_levels} {incr level} {
            lassign [clock_parent $net] net driver
            if {$net eq ""} {
                break
            }
        }
        if {$net ne ""} {
            dict incr votes "$net $driver"
        }
    }
    if {![dict size $votes]} {
        error "clock tree: no tree node found for [$sram getName]"
    }
    lassign [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0] node anchor
    set buffer [odb::dbInst_create $block $sram_buffer_master clock_sram_buffer_$index]
    [$buffer findITerm A] connect $node
    set sram_net [odb::dbNet_create $block clock_sram_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    # A speed grade may set the buffer part of the way from the node's cell towards the SRAM's clock pin.
    lassign [$anchor getLocation] anchor_x anchor_y
    if {[info exists sram_clock_buffer_reach]} {
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        $buffer setLocation [expr {round($anchor_x + $sram_clock_buffer_reach * ($pin_x - $anchor_x))}] \
            [expr {round($anchor_y + $sram_clock_buffer_reach * ($pin_y - $anchor_y))}]
    } else {
        $buffer setLocation $anchor_x $anchor_y
    }
    $buffer setPlacementStatus PLACED
    puts "clock tree: [$sram getName] on [$node getName] through [$buffer getName], beside [$anchor getName]"
    incr index
}

global_connect
detailed_placement

# trunk from the clk pin up to the first branch of the tree
set net [[$block findBTerm clk] getNet]
set trunk [list $net]
while {[llength [set loads [clock_loads $net]]] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    lappend trunk $net
}

# The trunk crosses half the block, so it is held to the two upper signal layers at double width and spacing.
create_ndr -name clock_trunk -width {M1:M5 *1 M6:M7 *2 M8:M9 *1} -spacing {M1:M5 *1 M6:M7 *2 M8:M9 *1}
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
if {[llength [info commands hold_nets_to_layers]]} {
    hold_nets_to_layers $clock_trunk_layers [get_nets [lmap net $trunk {$net getName}]]
}
puts "clock tree: trunk of [llength $trunk] nets, [join [lmap net $trunk {$net getName}] {, }]"

# Port budgets follow the tree, so the constraints are read again with the clocks propagated.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

source $flow_dir/scan_order.tcl

# post-tree repair
# Every gate clone loads scan_en, which is held by case analysis and would otherwise keep all its loads.
repair_design {*}[tool_options repair_design_options]
repair_timing -setup -setup_margin $setup_margin
repair_hold

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_corners 10_clock_tree

save_stage 10_clock_tree
