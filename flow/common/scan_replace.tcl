# Scan flop replacement

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    error "scan_replace: port scan_en has no net"
}

# Replace every flop by its scan twin
# odb's swapMaster refuses a master with more pins, so each flop is rebuilt
# under its own name with its nets. Synchronizer first stages stay plain
# flops, so that no chain passes through them. Run this before the power
# grid, which makes scan replacement crash on IHP.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [is_scan_flop $inst]} {
        continue
    }
    set name [$inst getName]
    if {[is_sync_first_stage $inst $::env(SCAN_EXCLUDE)]} {
        lappend kept $name
        continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
        error "scan_replace: no scan twin for $master ($name)"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
}

puts "scan_replace: $swapped flops swapped, [llength $kept] synchronizer stages kept"
foreach name $kept {
    puts "scan_replace: kept $name"
}
