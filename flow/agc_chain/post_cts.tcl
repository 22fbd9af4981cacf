# agc_chain repair after the clock tree

source [file join [file dirname [info script]] slack.tcl]

# Time the ports against the built tree
# The budgets count from the mean arrival at the registers, which the SDC
# finds only once the tree is built and the flag is set.
set ::clock_tree_built 1
source $::env(CHAIN_SDC)
estimate_parasitics -placement
print_slack post_cts_before_repair

# Put a delay cell at each SRAM input that misses hold
# The SRAM inputs need most of a nanosecond of hold at the slow corner. A
# delay cell at the pin keeps that delay off the other loads of a shared net,
# such as the write data of both banks, and the repair below tops it up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delayed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set need [expr {$::env(HOLD_SLACK_MARGIN) - [get_property $pin slack_min]}]
        if {$need <= 0.0 || [get_property $pin slack_max] < 2.0} {
            continue
        }
        if {$need > 0.35} {
            set cell sg13g2_dlygate4sd3_1
        } elseif {$need > 0.15} {
            set cell sg13g2_dlygate4sd2_1
        } else {
            set cell sg13g2_dlygate4sd1_1
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name sram_delay_$delayed \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr delayed
    }
}
puts "post_cts: $delayed delay cells at SRAM inputs"
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the new buffers and connect their supplies
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
print_slack post_cts
