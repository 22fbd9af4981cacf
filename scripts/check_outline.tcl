# Outline check for agc_top

set failures 0
proc fail {message} {
    puts "check_outline: FAIL $message"
    incr ::failures
}
proc ok {message} {
    puts "check_outline: ok $message"
}

# Load the top database
if {![info exists ::env(OUTLINE_DB)] || ![file readable $::env(OUTLINE_DB)]} {
    puts "check_outline: FAIL set OUTLINE_DB to a readable agc_top database"
    exit 1
}
read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Report the die
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
puts [format "check_outline: die %.2f x %.2f um, die_area_um2 %.0f" $die_width $die_height $die_area]
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - 5.0) > 0.01} {
    fail [format "die aspect %.3f:1, the outline is 5:1" $ratio]
} else {
    ok [format "die aspect %.3f:1" $ratio]
}

# Find the partitions and the event log
set chains {}
set logs {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        agc_chain { lappend chains $inst }
        RM_IHPSG13_1P_512x64_c2_bm_bist { lappend logs $inst }
    }
}
set chains [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $chains]
set names {}
foreach inst $chains {
    lappend names [$inst getName]
}
if {$names ne {u_chain0 u_chain1 u_chain2 u_chain3}} {
    fail "partitions from west to east are '$names', expected u_chain0 to u_chain3"
} else {
    ok "partitions u_chain0 to u_chain3 from west to east"
}
if {[llength $logs] != 1} {
    fail "[llength $logs] event log macros, expected 1"
}
if {![llength $chains] || [llength $logs] != 1} {
    puts "check_outline: FAIL, $failures problems"
    exit 1
}

# Check the row and the channels
set first [[lindex $chains 0] getBBox]
puts [format "check_outline: partition %.2f x %.2f um" [um [$first getDX]] [um [$first getDY]]]
set previous ""
foreach inst $chains {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        fail "[$inst getName] is placed [$inst getOrient], the row is in R0"
    }
    if {[$box yMin] != [$first yMin]} {
        fail [format "%s stands at y %.2f um, the row at %.2f" [$inst getName] [um [$box yMin]] [um [$first yMin]]]
    }
    if {$previous ne ""} {
        set channel [um [expr {[$box xMin] - [$previous xMax]}]]
        if {$channel > 40.0 || $channel <= 0.0} {
            fail [format "channel west of %s is %.2f um, at most 40" [$inst getName] $channel]
        } else {
            ok [format "channel west of %s %.2f um" [$inst getName] $channel]
        }
    }
    set previous $box
}

# Check the event log in the west region
set log [lindex $logs 0]
set log_box [$log getBBox]
if {[$log_box xMax] >= [$first xMin]} {
    fail [format "event log ends at x %.2f um, east of u_chain0 at %.2f" [um [$log_box xMax]] [um [$first xMin]]]
} else {
    ok [format "event log at (%.2f %.2f), west of the partitions" [um [$log_box xMin]] [um [$log_box yMin]]]
}

# Check the top's power on TopMetal2
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set found 0
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                    incr found
                }
            }
        }
    }
    if {$found == 0} {
        fail "$name has no TopMetal2 straps"
    } else {
        ok "$name has $found TopMetal2 shapes"
    }
}

if {$failures} {
    puts "check_outline: FAIL, $failures problems"
    exit 1
}
puts "check_outline: PASS"
