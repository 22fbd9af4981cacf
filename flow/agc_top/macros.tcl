# agc_top macro placement

source [file join [file dirname [info script]] geometry.tcl]

# Find the partitions and the event log by master
set chains {}
set logs {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        agc_chain { lappend chains [$inst getName] }
        RM_IHPSG13_1P_512x64_c2_bm_bist { lappend logs [$inst getName] }
    }
}
set chains [lsort -dictionary $chains]
if {$chains ne {u_chain0 u_chain1 u_chain2 u_chain3} || [llength $logs] != 1} {
    error "macros.tcl: expected u_chain0 to u_chain3 and one event log, found $chains and $logs"
}

# Place the partitions in chain order from the west, all in R0
foreach name $chains x $chain_x {
    place_macro -macro_name $name -location [list $x $chain_y] -orientation R0
}

# Place the event log unrotated, so that its pins face the logic below it
set log [lindex $logs 0]
place_macro -macro_name $log -location [list $log_x $log_y] -orientation R0

# Fix them and report the channels
set previous ""
foreach name [concat $log $chains] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set gap ""
    if {$previous ne ""} {
        set gap [format ", channel %.2f um" [expr {$left - $previous}]]
    }
    if {[string match u_chain* $name]} {
        set previous [expr {[$box xMax] / double($dbu)}]
    }
    puts [format "macros.tcl: %s %s at (%.2f %.2f) to (%.2f %.2f)%s" $name [$inst getOrient] \
        $left [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $gap]
}
puts [format "macros.tcl: top region %.2f um wide, east strip %.2f um" \
    [expr {$top_region_right - $core_left}] [expr {$core_right - $previous}]]
