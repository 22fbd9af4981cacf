# agc_chain macro placement

source [file join [file dirname [info script]] geometry.tcl]

# Find the macros by master
set banks {}
set histories {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_512x32_c2_bm_bist { lappend banks [$inst getName] }
        RM_IHPSG13_2P_512x16_c2_bm_bist { lappend histories [$inst getName] }
    }
}
if {[llength $banks] != 2 || [llength $histories] != 1} {
    error "macros.tcl: expected 2 delay banks and 1 history macro, found $banks and $histories"
}

# Order the banks by name
# The bank that address bit 9 selects second (bank 1) goes on top.
set banks [lsort -dictionary $banks]
lassign $banks lower_bank upper_bank
set history [lindex $histories 0]

# Place the history macro in the south-east corner with its pins north
place_macro -macro_name $history -location [list $history_x $history_y] -orientation $::env(HISTORY_ORIENT)

# Place the banks facing each other across the channel
place_macro -macro_name $lower_bank -location [list $bank_x $lower_bank_y] -orientation $::env(LOWER_BANK_ORIENT)
place_macro -macro_name $upper_bank -location [list $bank_x $upper_bank_y] -orientation $::env(UPPER_BANK_ORIENT)

# Fix them for the rest of the flow
foreach name [list $history $lower_bank $upper_bank] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros.tcl: %s %s at (%.2f %.2f) to (%.2f %.2f)" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
