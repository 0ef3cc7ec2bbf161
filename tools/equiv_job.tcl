#!/usr/bin/env tclsh

set options [dict create -clock {} -hold {} -remove {} -ignore {} -lib {} -budget 3600 -threads 8]
foreach {key value} $argv {
    switch -- $key {
        -clock - -hold - -remove - -ignore - -lib { dict lappend options $key $value }
        -top - -netlist - -stages - -out - -budget - -threads { dict set options $key $value }
        default { puts stderr "equiv_job: unknown option $key"; exit 2 }
    }
}
foreach key {-top -netlist -stages -out} {
    if {![dict exists $options $key]} {
        puts stderr "equiv_job: $key is required"
        exit 2
    }
}
set top [dict get $options -top]
set out [file normalize [dict get $options -out]]

proc yaml_list {items} {
    set quoted {}
    foreach item $items {
        lappend quoted '$item'
    }
    return "\[[join $quoted {, }]\]"
}

# eqcheck refuses links in its paths, so every input is a real copy one folder below the job
file mkdir $out/net
file delete -force $out/stages
file copy [dict get $options -stages] $out/stages

set channel [open [dict get $options -netlist]]
set text [read $channel]
close $channel

# take the rewired scan outputs off the netlist: out of the port list, and declared as plain wires
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text header ports]} {
    puts stderr "equiv_job: no module $top in [dict get $options -netlist]"
    exit 1
}
set port_names {}
foreach port [split [string range $text {*}$ports] ,] {
    set port [string trim $port]
    if {$port ni [dict get $options -remove]} {
        lappend port_names $port
    }
}
set text [string replace $text {*}$header "module $top ([join $port_names {, }]);"]
foreach port [dict get $options -remove] {
    set count [regsub -all "(^|\n)(\\s*)output(\\s\[^;\]*\\m$port\\s*;)" $text "\\1\\2wire\\3" text]
    if {$count != 1} {
        puts stderr "equiv_job: output $port declared $count times in the netlist"
        exit 1
    }
}

set channel [open $out/net/$top.v w]
puts -nonewline $channel $text
close $channel

# job, run from the out folder with the reference of gatesyn ref in ref/
# Where the RTL leaves values open (x, undriven nets, full_case, parallel_case) the netlist may take any of them.
set golden_x free
set channel [open $out/ref/findings.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\S+} $line kind] && $kind in {x undriven full_case parallel_case}} {
        puts "equiv_job: the reference has $line, so its x values are don't-care"
        set golden_x dont_care
    }
}
close $channel

set constants {}
foreach hold [dict get $options -hold] {
    lassign [split $hold =] port value
    lappend constants "$port: $value"
}
set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['ref/ref.v', 'ref/ref.v.boxes'\]"
puts $job "  - \['net/$top.v', 'ref/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [yaml_list [dict get $options -lib]]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list [dict get $options -clock]]"
puts $job "constants: {[join $constants {, }]}"
if {[llength [dict get $options -ignore]]} {
    puts $job "ignored_cells: [yaml_list [dict get $options -ignore]]"
}
# The pulse guard does not serve two clocks, so glitches and crossings are left to sign-off.
puts $job "control_rule: off"
puts $job "hints: \['stages'\]"
puts $job "threads: [dict get $options -threads]"
puts $job "budget_wall_s: [dict get $options -budget]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
close $job
