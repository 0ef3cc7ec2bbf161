set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl
if {[info exists ::env(FLOW_EXTRA_SETTINGS)] && $::env(FLOW_EXTRA_SETTINGS) ne ""} {
    source $::env(FLOW_EXTRA_SETTINGS)
}
# SRAM macros of the line buffer, unless the settings give another count
if {![info exists sram_count]} {
    set sram_count 8
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set layout_def $::env(CHECK_DEF)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc_file $project_dir/constraints/$mode.sdc
# a speed grade's own functional constraints
if {$mode eq "func" && [info exists ::env(CHECK_FUNC_SDC)] && $::env(CHECK_FUNC_SDC) ne ""} {
    set sdc_file $::env(CHECK_FUNC_SDC)
}
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set sdc_file $::env(CHECK_SDC)
}
if {$corner ni {SS TT FF}} {
    error "layout: no corner $corner"
}
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# kit at the corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# The kit's clock gates carry a when condition on the fall arc from CLK to GCLK, which the timer takes as
# false once SE is constant, so no clock passes a gate in shift mode. A copy without that condition is read.
set liberty_dir [file join [file dirname [file normalize $::env(CHECK_REPORT)]] liberty]
file mkdir $liberty_dir
foreach lib $slow_libs {
    set lib [string map [list _SS_ _${corner}_] $lib]
    if {[string match *_SEQ_* [file tail $lib]]} {
        set source [open $lib]
        set text [read $source]
        close $source
        set count [regsub -all {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {!$count} {
            error "layout: no clock gate arc to mend in $lib"
        }
        set lib [file join $liberty_dir [file tail $lib]]
        set copy [open $lib w]
        puts -nonewline $copy $text
        close $copy
    }
    read_liberty $lib
}

# layout and constraints
read_def $layout_def
if {[info exists ::env(CHECK_TREE)] && $::env(CHECK_TREE)} {
    set clock_tree_built 1
}
read_sdc $sdc_file

# Estimation leaves out the nets of ideal clocks, so a check of the tree propagates them first.
if {[info exists propagate_clocks] && $propagate_clocks} {
    set_propagated_clock [all_clocks]
}

# parasitics
source $platform_dir/setRC.tcl
if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}
puts "layout: [file tail $layout_def], mode $mode, corner $corner, [expr {$spef_file eq "" ? "parasitics estimated from placement" : "parasitics from [file tail $spef_file]"}]"
