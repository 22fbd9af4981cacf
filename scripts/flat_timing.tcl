# Flat timing across agc_top and agc_chain

set root [file normalize [file join [file dirname [info script]] ..]]
set out $root/build/agc_top/flat_timing

# Read the netlists and parasitics that sign-off exported
# Each level's signoff run leaves layout/final.v and parasitics/CORNER.spef in
# its output folder. FLAT_TOP_DIR and FLAT_CHAIN_DIR name other folders.
set top_dir $root/build/signoff/agc_top
set chain_dir $root/build/signoff/agc_chain
if {[info exists ::env(FLAT_TOP_DIR)]} {
    set top_dir $::env(FLAT_TOP_DIR)
}
if {[info exists ::env(FLAT_CHAIN_DIR)]} {
    set chain_dir $::env(FLAT_CHAIN_DIR)
}
if {[info exists ::env(FLAT_OUT)]} {
    set out $::env(FLAT_OUT)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros $root/build/macros/lib
set chains {u_chain0 u_chain1 u_chain2 u_chain3}
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

proc fail {message} {
    puts "flat_timing: FAIL $message"
    exit 1
}

# Run each mode in a session of its own
# Both modes read the same SDC with different case analysis, which OpenSTA
# can't take back within a session.
if {![info exists ::env(FLAT_MODE)]} {
    set failed {}
    set warnings [dict create]
    foreach mode {func shift} {
        puts "flat_timing: $mode mode"
        set ::env(FLAT_MODE) $mode
        set session [open |[list [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1]]
        while {[gets $session line] >= 0} {
            puts $line
            if {[regexp {^Warning ([0-9]+):} $line -> id]} {
                dict incr warnings $id
            }
        }
        if {[catch {close $session}]} {
            lappend failed $mode
        }
    }
    unset ::env(FLAT_MODE)

    # Count the warnings of both sessions by number
    # Any Warning 101 fails the run, because it marks a lookup that found no
    # object and no step of this script expects one.
    foreach id [lsort -integer [dict keys $warnings]] {
        puts "flat_timing: Warning $id, [dict get $warnings $id] lines"
    }
    if {[dict exists $warnings 101]} {
        lappend failed "Warning 101"
    }
    if {[llength $failed]} {
        fail "modes $failed"
    }
    puts "flat_timing: both modes reported in $out"
    exit 0
}
set mode $::env(FLAT_MODE)
file mkdir $out

# Check that every input is there
set files [dict create \
    top_netlist $top_dir/layout/final.v chain_netlist $chain_dir/layout/final.v \
    top_slow_spef $top_dir/parasitics/slow_1p08V_125C.spef top_fast_spef $top_dir/parasitics/fast_1p32V_m40C.spef \
    chain_slow_spef $chain_dir/parasitics/slow_1p08V_125C.spef \
    chain_fast_spef $chain_dir/parasitics/fast_1p32V_m40C.spef \
    sdc $root/constraints/agc_top.sdc]
dict for {key path} $files {
    if {![file readable $path]} {
        fail "$key $path is missing"
    }
}

# Load both corners
# The partition is read as its netlist, so its Liberty view stays out.
define_corners slow fast
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $macros/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
        $macros/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
        $macros/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty -corner slow $lib
}
foreach lib [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $macros/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
        $macros/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
        $macros/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib] {
    read_liberty -corner fast $lib
}

# Read the layout views in openroad, which links into a database
if {[info commands read_lef] ne ""} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $srams {
        read_lef $root/build/macros/lef/$macro.lef
    }
}

# Link the top over the partition netlist
# The partition netlist is read once and serves all four instances.
read_verilog [dict get $files chain_netlist]
read_verilog [dict get $files top_netlist]
link_design agc_top
puts "flat_timing: linked agc_top with [llength $chains] partitions"

# Annotate both levels at each corner
# This sta keeps one SPEF per corner, and read_spef -path replaces what an
# earlier read gave, so the levels are merged into one flat file first. A
# reader warning means a SPEF name that the flat netlist lacks, and the
# parasitics behind it are dropped.
foreach corner {slow fast} {
    set merged $out/${mode}_$corner.spef
    exec python3 $root/scripts/merge_spef.py [dict get $files top_${corner}_spef] \
        [dict get $files chain_${corner}_spef] $merged {*}$chains >@ stdout
    set reader_log $out/${mode}_${corner}_spef.log
    sta::redirect_file_begin $reader_log
    set status [catch {read_spef -corner $corner $merged} message]
    sta::redirect_file_end
    set channel [open $reader_log]
    set messages [read $channel]
    close $channel
    puts -nonewline $messages
    set count [regexp -all -line {^(Warning|Error)} $messages]
    puts "flat_timing: $mode $corner SPEF read with $count warnings"
    if {$status} {
        fail "$mode $corner SPEF read stopped: $message"
    }
    if {$count} {
        fail "$mode $corner SPEF read gave $count warnings (see $reader_log)"
    }
}

# Count the drivers that parasitics can annotate
set drivers [llength [all_inputs]]
foreach pin [get_pins -hierarchical -quiet -filter "direction==output" *] {
    if {[$pin is_leaf]} {
        incr drivers
    }
}

# Leaf loads and output ports on the flat net of a pin
proc flat_load_count {pin} {
    set count 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        if {[[$iterator next] is_load]} {
            incr count
        }
    }
    $iterator finish
    return $count
}

# Stop when a loaded net has no parasitics at either corner
# report_parasitic_annotation reads the command scene and ignores -name, so
# the scene is switched for each corner and set back to slow at the end.
# Drivers without a net (clock dummy loads) or without loads (unused SRAM
# outputs, partition outputs that the top leaves open) time nothing, so they
# are counted and listed but pass.
foreach corner {slow fast} {
    sta::set_cmd_scene $corner
    set annotation_file $out/${mode}_${corner}_annotation.txt
    report_parasitic_annotation -report_unannotated > $annotation_file
    set channel [open $annotation_file]
    set annotation [read $channel]
    close $channel
    if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*?)Found ([0-9]+) partially unannotated drivers} \
            $annotation -> missing section partial]} {
        fail "no annotation summary in $annotation_file"
    }
    set kinds [dict create "no net" {} "no load" {} "loaded" {}]
    foreach name [split $section "\n"] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            fail "$mode $corner unannotated driver $name is not in the flat netlist"
        }
        if {[flat_load_count $pin] > 0} {
            dict lappend kinds "loaded" $name
        } elseif {[$pin net] eq "NULL"} {
            dict lappend kinds "no net" $name
        } else {
            dict lappend kinds "no load" $name
        }
    }
    set channel [open $out/${mode}_${corner}_unannotated.txt w]
    dict for {kind names} $kinds {
        foreach name $names {
            puts $channel "$kind\t$name"
        }
    }
    close $channel
    set loaded [dict get $kinds "loaded"]
    puts [format "flat_timing: %s %s annotation, %d of %d drivers annotated, %d not annotated\
        (%d with no net, %d with no load, %d loaded), %d partly annotated" $mode $corner \
        [expr {$drivers - $missing}] $drivers $missing [llength [dict get $kinds "no net"]] \
        [llength [dict get $kinds "no load"]] [llength $loaded] $partial]
    if {[llength $loaded]} {
        fail "$mode $corner: [llength $loaded] drivers of loaded nets have no parasitics,\
            first [lindex $loaded 0] (see $annotation_file)"
    }
    if {$partial > 0} {
        fail "$mode $corner: $partial nets are partly annotated (see $annotation_file)"
    }
}
sta::set_cmd_scene slow

# Narrow the register clock pins to the top's own
# The SDC counts its port delays from the register nearest the mean clock
# arrival (at_mean_arrival). Sign-off times the top with agc_chain and the
# SRAMs as macros, whose clock pins that mean leaves out, so they are hidden
# here too while the SDC is read and its reference is measured.
proc top_register {pin} {
    set instance [$pin instance]
    set name [get_full_name $instance]
    foreach chain $::chains {
        if {[string match $chain/* $name]} {
            return 0
        }
    }
    return [expr {[[$instance cell] name] ni $::srams}]
}
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set found [::sta::all_registers_flat {*}$args]
    if {"-clock_pins" ni $args} {
        return $found
    }
    set kept {}
    foreach pin $found {
        if {[top_register $pin]} {
            lappend kept $pin
        }
    }
    return $kept
}

# Read the constraints with the tree built
# Sign-off also reads constraints/agc_top_views.sdc, whose constants stand in
# for the partition's tie cells. The flat netlist has the tie cells.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [dict get $files sdc]

# Report the port reference of each clock
# This session holds both corners, so the SDC takes the register nearest the
# mean at both together. Sign-off times each corner in a session of its own
# and takes the nearest at that corner, so a port figure can differ from
# sign-off's by up to twice the distance printed here.
foreach clock {sample_clk ring_clk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {![llength $chosen]} {
        puts "flat_timing: $mode $clock port delays count from the clock edge, no top register is clocked"
        continue
    }
    lassign [::clock_arrival::measure $clock] name pins means
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach corner {slow fast} {
        set reference [sta::time_sta_ui [dict get $arrivals $clock $corner]]
        set mean [sta::time_sta_ui [dict get $means $corner]]
        puts [format "flat_timing: %s %s %s port reference %s at %.3f ns, %+.3f ns from the mean of %d top registers" \
            $mode $corner $clock [get_full_name $pin] $reference [expr {$reference - $mean}] [dict size $pins]]
    }
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers

# Judge setup and hold at each corner
# Every worst slack must be 0 or more, as in sign-off. Port paths meet their
# budgets through the SDC's port delays, which count from the reference above.
set registers [all_registers]
set path_sets [list "" {} "register to register" [list -from $registers -to $registers] \
    "input port" [list -from [all_inputs -no_clocks]] "output port" [list -to [all_outputs]]]
set misses {}
set report $out/$mode.txt
set channel [open $report w]
foreach {kind options} $path_sets {
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set figure [string trim "$check $kind"]
            set paths [find_timing_paths {*}$options -corner $corner -path_delay $delay -sort_by_slack \
                -group_path_count 1]
            if {![llength $paths]} {
                close $channel
                fail "no $figure path at the $corner corner in $mode mode"
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            set route "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
            set verdict [expr {$slack < 0 ? "missed" : "met"}]
            set line [format "%s %s %s WNS %+.3f ns, limit 0, %s (%s)" $mode $corner $figure $slack $verdict $route]
            puts "flat_timing: $line"
            puts $channel $line
            if {$slack < 0} {
                lappend misses [format "%s %s %s path %s, slack %.3f ns" $mode $corner $figure $route $slack]
            }
        }
    }
}
close $channel
report_tns -max -digits 3 > $out/${mode}_tns_setup.txt
report_tns -min -digits 3 > $out/${mode}_tns_hold.txt
report_checks -corner slow -path_delay max -group_path_count 10 -format end > $out/${mode}_slow_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format end > $out/${mode}_fast_hold.txt
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3 > $out/${mode}_slow_worst.txt
foreach name [list ${mode}_tns_setup ${mode}_tns_hold ${mode}_slow_setup ${mode}_fast_hold ${mode}_slow_worst] {
    if {[file size $out/$name.txt] == 0} {
        fail "report $name is empty"
    }
}

# Mean, spread and count of clock arrivals over a set of clock pins, in ns
proc arrival_summary {pins clock corner} {
    set times {}
    foreach pin $pins {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrivals $clock $corner]} {
            lappend times [sta::time_sta_ui [dict get $arrivals $clock $corner]]
        }
    }
    if {![llength $times]} {
        return {}
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Index the register clock pins by instance
set ::register_clock [dict create]
foreach pin [all_registers -clock_pins] {
    dict set ::register_clock [get_full_name [get_cells -of_objects $pin]] $pin
}

# Clock pins of the registers that a set of ports reaches
proc port_registers {ports} {
    set pins {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach end $ends {
            set inst [get_cells -quiet -of_objects $end]
            if {$inst ne "" && [dict exists $::register_clock [get_full_name $inst]]} {
                lappend pins [dict get $::register_clock [get_full_name $inst]]
            }
        }
    }
    return [lsort -unique $pins]
}

# Leaf pin that drives the net on a partition pin
proc pin_driver {pin} {
    foreach net [get_nets -quiet -of_objects [get_pins $pin]] {
        foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] {
            if {![get_property $candidate is_hierarchical]} {
                return $candidate
            }
        }
    }
    return ""
}

# Report port-register skew and partition insertion delay
set clock_report $out/${mode}_clocks.txt
set channel [open $clock_report w]
set port_groups [dict create \
    decimator [get_ports {dec*_valid dec*_i[*] dec*_q[*]}] \
    channelizer [get_ports {chz*}] \
    reports [get_ports {rpt*}] \
    gain_port [get_ports {rf_strobe rf_atten[*]}] \
    ring [get_ports {ring_in_frame ring_in_data[*] ring_out_frame ring_out_data[*]}]]
dict for {group ports} $port_groups {
    set clock [expr {$group eq "ring" ? "ring_clk" : "sample_clk"}]
    set pins [port_registers $ports]
    foreach corner {slow fast} {
        set summary [arrival_summary $pins $clock $corner]
        if {![llength $summary]} {
            close $channel
            fail "no $clock arrival at the $group port registers at the $corner corner"
        }
        lassign $summary mean low high count
        set line [format "%s %s port registers %s: %d, mean %.3f ns, skew %.3f ns" \
            $mode $corner $group $count $mean [expr {$high - $low}]]
        puts "flat_timing: $line"
        puts $channel $line
    }
}
foreach clock {sample_clk ring_clk} {
    foreach corner {slow fast} {
        set means {}
        foreach chain $chains {
            set pins {}
            dict for {name pin} $::register_clock {
                if {[string match "$chain/*" $name]} {
                    lappend pins $pin
                }
            }
            set summary [arrival_summary $pins $clock $corner]
            if {![llength $summary]} {
                close $channel
                fail "no $clock arrival inside $chain at the $corner corner"
            }
            lassign $summary mean low high count
            set driver [pin_driver $chain/$clock]
            set edge "none"
            if {$driver ne ""} {
                set edge [format "%.3f ns" [lindex [arrival_summary [list $driver] $clock $corner] 0]]
            }
            set line [format "%s %s %s %s: pin %s, registers mean %.3f ns from %.3f to %.3f" \
                $mode $corner $clock $chain $edge $mean $low $high]
            puts "flat_timing: $line"
            puts $channel $line
            lappend means $mean
        }
        set line [format "%s %s %s spread of the partition means %.3f ns" $mode $corner $clock \
            [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
        puts "flat_timing: $line"
        puts $channel $line
    }
}
close $channel

# Fail on every missed figure
if {[llength $misses]} {
    foreach miss $misses {
        puts "flat_timing: FAIL $miss"
    }
    exit 1
}
puts "flat_timing: $mode mode done"
