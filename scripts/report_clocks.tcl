set banks {u_linebuf.u_bank[0] u_linebuf.u_bank[1] u_linebuf.u_bank[2] u_linebuf.u_bank[3]}
set register_units [dict create \
    clk [list u_input u_linebuf {*}$banks u_window u_tensor u_classifier u_tapfile u_lane0 u_lane1 u_output \
        u_config u_reset_core] \
    ring_clk {u_ring u_reset_ring}]
set gate_units [list u_linebuf {*}$banks u_window u_tensor u_classifier u_tapfile u_lane0 u_lane1]
set srams {}
foreach bank $banks {
    lappend srams $bank.u_wide.u_ram $bank.u_narrow.u_ram
}
set corners {SS FF}

# With three arguments the script runs in tclsh and joins the sections of both corners into the report.
if {$argc} {
    set report_file [lindex $argv end]
    set failures {}
    proc fail {text} {
        lappend ::failures "FAIL $text"
    }
    set number {-?[0-9]+\.[0-9]+}

    foreach corner $corners file [lrange $argv 0 end-1] {
        set unclocked($corner) {}
        if {![file readable $file]} {
            fail "$corner section missing: $file"
            continue
        }
        set source [open $file]
        set lines [split [string trimright [read $source] \n] \n]
        close $source
        if {![regexp "^clock section, mode (\\S+), corner $corner, (.+)\$" [lindex $lines 0] -> mode description]} {
            fail "$corner section: unexpected first line: [lindex $lines 0]"
            continue
        }
        set layout($corner) "mode $mode, $description"
        foreach line [lrange $lines 1 end] {
            if {[regexp "^group (clk|ring_clk) (registers|gates|sram) (\\S+) (\[0-9\]+) ($number) ($number)\$" $line \
                    -> clock kind name count earliest latest]} {
                dict set group_figures($corner) [list $clock $kind $name] [list $count $earliest $latest]
            } elseif {[regexp "^skew (clk|ring_clk) (every|registers) (\[0-9\]+) ($number)\$" $line -> clock kind count skew]} {
                dict set skew_figures($corner) [list $clock $kind] [list $count $skew]
            } elseif {[regexp "^lead (\\S+) inputs (\[1-9\]\[0-9\]*) ($number) ($number) outputs (\[1-9\]\[0-9\]*) ($number) ($number)\$" \
                    $line -> sram inputs input_mean input_least outputs output_mean output_least]} {
                dict set lead_figures($corner) $sram [list $inputs $input_mean $input_least $outputs $output_mean $output_least]
            } elseif {[regexp {^unclocked (\S+)$} $line -> pin]} {
                lappend unclocked($corner) $pin
            } else {
                fail "$corner section: unparsed line: $line"
            }
        }
    }

    # each figure at SS and FF side by side, with the count of the first corner that has it
    proc corner_row {table key label count_index value_indexes} {
        set count ""
        set values {}
        foreach corner $::corners {
            if {[info exists ::${table}($corner)] && [dict exists [set ::${table}($corner)] $key]} {
                set figures [dict get [set ::${table}($corner)] $key]
                set here [lindex $figures $count_index]
                if {$count eq ""} {
                    set count $here
                } elseif {$here != $count} {
                    fail "$label: $count at [lindex $::corners 0] but $here at $corner"
                }
                foreach index $value_indexes {
                    lappend values [format %.1f [lindex $figures $index]]
                }
            } else {
                fail "$label: missing at $corner"
                lappend values {*}[lrepeat [llength $value_indexes] -]
            }
        }
        return [list $count {*}$values]
    }

    set lines [list "clock report, late rising arrivals without the SDC's derates"]
    foreach corner $corners {
        if {[info exists layout($corner)]} {
            lappend lines "$corner: $layout($corner)"
        }
    }
    set group_format "%-42s %6s %8s %8s %8s %8s"
    set skew_format "%-42s %6s %8s %8s"
    foreach clock {clk ring_clk} {
        set expected {}
        foreach unit [dict get $register_units $clock] {
            lappend expected [list $clock registers $unit]
        }
        if {$clock eq "clk"} {
            foreach unit $gate_units {
                lappend expected [list $clock gates $unit]
            }
            foreach sram $srams {
                lappend expected [list $clock sram $sram]
            }
        }
        set found {}
        foreach corner $corners {
            if {[info exists group_figures($corner)]} {
                lappend found {*}[dict keys $group_figures($corner)]
            }
        }
        set others {}
        foreach key [lsort -unique $found] {
            if {[lindex $key 0] eq $clock && $key ni $expected} {
                lappend others $key
            }
        }

        lappend lines "" [format $group_format "insertion delay from $clock (ps)" sinks "SS min" "SS max" "FF min" "FF max"]
        foreach key [concat $expected $others] {
            lassign $key - kind name
            set label "[dict get {registers registers gates {clock gates} sram SRAM} $kind] $name"
            lappend lines [format $group_format $label {*}[corner_row group_figures $key "$clock $label" 0 {1 2}]]
        }
        lappend lines "" [format $skew_format "skew of $clock (ps)" sinks SS FF]
        foreach kind {every registers} label {"every sink" "registers only"} {
            lappend lines [format $skew_format $label {*}[corner_row skew_figures [list $clock $kind] "$clock skew over $label" 0 1]]
        }
        if {$clock eq "clk"} {
            set lead_format "%-34s %7s %8s %8s %8s %8s  %7s %8s %8s %8s %8s"
            lappend lines "" "lead of each SRAM clock, the arrival at its interface registers less its own (ps)"
            lappend lines [format $lead_format SRAM drivers "SS mean" "SS min" "FF mean" "FF min" \
                capture "SS mean" "SS min" "FF mean" "FF min"]
            foreach sram $srams {
                lassign [corner_row lead_figures $sram "lead of $sram at its inputs" 0 {1 2}] inputs ss_mean ss_least ff_mean ff_least
                lassign [corner_row lead_figures $sram "lead of $sram at its outputs" 3 {4 5}] outputs ss_out_mean ss_out_least \
                    ff_out_mean ff_out_least
                lappend lines [format $lead_format $sram $inputs $ss_mean $ss_least $ff_mean $ff_least \
                    $outputs $ss_out_mean $ss_out_least $ff_out_mean $ff_out_least]
            }
        }
    }

    foreach corner $corners {
        foreach pin [lrange $unclocked($corner) 0 9] {
            fail "$corner: $pin without an arrival"
        }
        if {[llength $unclocked($corner)] > 10} {
            fail "$corner: [expr {[llength $unclocked($corner)] - 10}] more sinks without an arrival"
        }
    }
    if {[llength [array names layout]] == 2 && $layout(SS) ne $layout(FF)} {
        fail "the corners were taken on different layouts"
    }

    lappend lines ""
    if {[llength $failures]} {
        lappend lines {*}$failures
    } else {
        lappend lines [format "PASS every group found at SS and FF, %d sinks on clk and %d on ring_clk, each with an arrival" \
            [lindex [dict get $skew_figures(SS) {clk every}] 0] [lindex [dict get $skew_figures(SS) {ring_clk every}] 0]]
    }
    set report [open $report_file w]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
    exit [expr {[llength $failures] ? 1 : 0}]
}

set propagate_clocks 1
source [file join [file dirname [info script]] open_layout.tcl]

if {$corner ni $corners} {
    error "clock report: no section for corner $corner"
}

# The report is of the tree as built, so the arrivals are taken without the derates of the SDC.
unset_timing_derate

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

proc unit_of {name} {
    if {[regexp {^(u_linebuf\.u_bank\[[0-9]+\]|[^.]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

proc late_rise {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        return ""
    }
    return $time
}

proc clock_of {pin} {
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    foreach clock {clk ring_clk} {
        if {$clock in $clocks} {
            return $clock
        }
    }
    return ""
}

proc register_clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

proc summary {values} {
    list [llength $values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::min {*}$values]
}

# sinks, every register and SRAM clock pin
set groups [dict create]
set arrival [dict create]
set unclocked {}
set sram_cells [dict create]
foreach pin [all_registers -clock_pins] {
    set name [plain_name $pin]
    set clock [clock_of $pin]
    set time [late_rise $pin]
    if {$clock eq "" || $time eq ""} {
        lappend unclocked $name
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in [list $wide_master $narrow_master]} {
        set sram [plain_name $cell]
        dict set sram_cells $sram $cell
        dict lappend groups [list $clock sram $sram] $time
    } else {
        dict lappend groups [list $clock registers [unit_of $name]] $time
    }
    dict set arrival $name $time
}
foreach sram $srams {
    if {![dict exists $arrival $sram/clk] && "$sram/clk" ni $unclocked} {
        lappend unclocked $sram/clk
    }
}

# clock pins of the gates
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set name [plain_name $cell]/CLK
    set clock ""
    set time ""
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            set clock [clock_of $pin]
            set time [late_rise $pin]
        }
    }
    if {$clock eq "" || $time eq ""} {
        lappend unclocked $name
        continue
    }
    dict lappend groups [list $clock gates [unit_of $name]] $time
}

set lines [list "clock section, mode $mode, corner $corner,\
    [expr {[info exists clock_tree_built] ? "propagated clocks" : "ideal clocks"}],\
    layout [file tail $layout_def], [expr {$spef_file eq "" ? "parasitics estimated from placement" : "parasitics from [file tail $spef_file]"}]"]
foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    lappend lines [format "group %s %s %s %d %.2f %.2f" {*}$key [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# skew over every sink and over the registers alone
foreach clock {clk ring_clk} {
    set every {}
    set registers {}
    dict for {key times} $groups {
        lassign $key group_clock kind
        if {$group_clock ne $clock || $kind eq "gates"} {
            continue
        }
        lappend every {*}$times
        if {$kind eq "registers"} {
            lappend registers {*}$times
        }
    }
    foreach kind {every registers} {
        set times [set $kind]
        if {[llength $times]} {
            lappend lines [format "skew %s %s %d %.2f" $clock $kind [llength $times] \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        }
    }
}

# lead of each SRAM clock over the registers that drive its inputs and capture its outputs
dict for {sram cell} $sram_cells {
    if {![dict exists $arrival $sram/clk]} {
        continue
    }
    set own [dict get $arrival $sram/clk]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        } elseif {$direction eq "output"} {
            lappend outputs $pin
        }
    }
    set input_offsets {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set name [plain_name $pin]
        if {[get_property $pin is_register_clock] && [dict exists $arrival $name]} {
            lappend input_offsets [expr {[dict get $arrival $name] - $own}]
        }
    }
    set output_offsets {}
    set capturing {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        if {[catch {get_cells -of_objects $pin} capture] || ![llength $capture]} {
            continue
        }
        set clock_pin [register_clock_pin $capture]
        if {$clock_pin ne ""} {
            lappend capturing [plain_name $clock_pin]
        }
    }
    foreach name [lsort -unique $capturing] {
        if {[dict exists $arrival $name]} {
            lappend output_offsets [expr {[dict get $arrival $name] - $own}]
        }
    }
    if {[llength $input_offsets] && [llength $output_offsets]} {
        lappend lines [format "lead %s inputs %d %.2f %.2f outputs %d %.2f %.2f" $sram \
            {*}[summary $input_offsets] {*}[summary $output_offsets]]
    }
}

foreach name $unclocked {
    lappend lines "unclocked $name"
}

set section [open $::env(CHECK_REPORT) w]
foreach line $lines {
    puts $line
    puts $section $line
}
close $section
