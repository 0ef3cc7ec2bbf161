source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

open_corners 14_final 1
read_spef $results_dir/14_final.spef

# The tree is judged by its own delays, so the derates of the constraints are taken off here.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc rise_latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "clock report: no rising clk arrival at [get_full_name $pin]"
}

proc worst_hold {corner pins} {
    tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -corner $corner -to $pins] {get_property $path slack}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# sinks of clk
set sram_masters [list $wide_master $narrow_master]
set register_clocks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ni $sram_masters} {
        lappend register_clocks $pin
    }
}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        lappend srams [$inst getName]
    }
}
if {![llength $register_clocks] || [llength $srams] != 8} {
    error "clock report: found [llength $register_clocks] register clock pins and [llength $srams] SRAMs"
}

set report [open $results_dir/clock_report.txt w]
foreach corner {slow fast} {
    set register_latency [lmap pin $register_clocks {rise_latency $pin $corner}]
    set sram_latency [lmap name $srams {rise_latency [get_pins $name/clk] $corner}]
    set every [concat $register_latency $sram_latency]
    set earliest [tcl::mathfunc::min {*}$every]
    set latest [tcl::mathfunc::max {*}$every]
    puts $report [format "%-4s insertion delay %6.1f to %6.1f ps" $corner $earliest $latest]
    puts $report [format "%-4s skew over every sink %6.1f ps" $corner [expr {$latest - $earliest}]]
    puts $report [format "%-4s skew over the registers %6.1f ps" $corner \
        [expr {[tcl::mathfunc::max {*}$register_latency] - [tcl::mathfunc::min {*}$register_latency]}]]

    # lead of each SRAM clock over the registers that drive its inputs and capture its outputs
    foreach name $srams sram $sram_latency {
        set inputs [get_pins $name/* -filter "direction == input"]
        set outputs [get_pins $name/* -filter "direction == output"]
        set partners {}
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            if {[get_property $pin is_register_clock]} {
                lappend partners $pin
            }
        }
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            set inst [get_property $pin instance]
            lappend partners {*}[get_pins -quiet [get_full_name $inst]/CLK]
        }
        set partner_latency [lmap pin [lsort -unique $partners] {rise_latency $pin $corner}]
        set hold [worst_hold $corner $inputs]
        puts $report [format "%-4s %-34s lead %6.1f ps over %4d registers, hold at its inputs %6.1f ps" \
            $corner $name [expr {[mean $partner_latency] - $sram}] [llength $partner_latency] $hold]
    }
}

# threshold voltage mix
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts $report [format "SLVT share %.1f %% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
close $report
puts [exec cat $results_dir/clock_report.txt]
