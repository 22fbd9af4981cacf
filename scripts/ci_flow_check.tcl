# Placed partition check for CI

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "ci_flow_check: FAIL $message"
}

# Check the grid and the macros on it
# Globally placed cells sit off their rows, so the grid is checked in a
# session of its own on the floorplan database, where only macros are placed.
if {[info exists ::env(CI_GRID_DB)]} {
    read_db $::env(CI_GRID_DB)
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "grid check of $net: $message"
        } else {
            puts "ci_flow_check: ok grid of $net connected"
        }
    }
    if {$failures} {
        puts "ci_flow_check: FAIL, $failures problems"
        exit 1
    }
    puts "ci_flow_check: PASS grid"
    exit 0
}

# Load the placed database and the committed constraints
if {![info exists ::env(CI_DB)] || ![file readable $::env(CI_DB)]} {
    puts "ci_flow_check: FAIL no placed database"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros $root/build/macros/lib
define_corners slow fast
foreach lib [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $macros/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
        $macros/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty -corner slow $lib
}
foreach lib [concat $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $macros/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
        $macros/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib] {
    read_liberty -corner fast $lib
}
read_db $::env(CI_DB)
puts "ci_flow_check: reading constraints/agc_chain.sdc"
read_sdc $root/constraints/agc_chain.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Find unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
    puts $report
    fail "check_setup reports unconstrained or unclocked logic"
} else {
    puts "ci_flow_check: ok every endpoint constrained"
}

# Check the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
        set theirs [$other getBBox]
        if {[$box xMin] < [$theirs xMax] && [$box xMax] > [$theirs xMin] && [$box yMin] < [$theirs yMax] && [$box yMax] > [$theirs yMin]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    lappend placed $inst
}
if {![llength $placed]} {
    fail "no macro found"
}
puts "ci_flow_check: [llength $placed] macros checked"

# Check every supply pin
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    fail "$loose supply pins have no net"
} else {
    puts "ci_flow_check: ok every supply pin connected"
}

if {$failures} {
    puts "ci_flow_check: FAIL, $failures problems"
    exit 1
}
puts "ci_flow_check: PASS"
