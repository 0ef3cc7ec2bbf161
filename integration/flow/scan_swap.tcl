source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# The kit has no scan flop with Q, and swapMaster refuses masters with other pins, so every flop of the top
# is rebuilt in place as its SDFH twin with the same nets. SI stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master_name]} {
        continue
    }
    set name [$inst getName]
    if {[string match $sync_first_stage_pattern $name]} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# left as they are
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match SDF* [$master getName]]} {
        continue
    }
    if {[$master isSequential] && [$inst getName] ni $kept} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}

puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept: [join $kept {, }]"
if {[llength $plain]} {
    error "scan: [llength $plain] registers have no scan twin: [join [lrange $plain 0 19] {, }]"
}

save_stage 2_scan_swap
