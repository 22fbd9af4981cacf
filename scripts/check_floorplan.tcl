# Floorplan and scan check for agc_chain

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow common scan_util.tcl]

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "check_floorplan: FAIL $message"
}
proc pass {message} {
    puts "check_floorplan: ok $message"
}

# Read the flow settings
# CHECK_CONFIG lists make files, and a later file overrides an earlier one.
if {![info exists ::env(CHECK_CONFIG)] || ![info exists ::env(CHECK_DB)]} {
    puts "check_floorplan: FAIL set CHECK_DB and CHECK_CONFIG"
    exit 1
}
set settings [dict create]
foreach config $::env(CHECK_CONFIG) {
    if {[catch {open $config} channel]} {
        puts "check_floorplan: FAIL cannot read $config"
        exit 1
    }
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
}
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        fail "setting $name is missing"
        return ""
    }
    return [dict get $settings $name]
}

# Hold the settings to the targets
set targets {
    TARGET_UTILIZATION 52
    MIN_ROUTING_LAYER Metal2
    MAX_ROUTING_LAYER Metal5
    HISTORY_ORIENT MX
    LOWER_BANK_ORIENT MX
    UPPER_BANK_ORIENT R0
    SCAN_CHAINS 6
    SCAN_CHAIN_CLOCKS {sample_clk sample_clk ring_clk sample_clk sample_clk ring_clk}
    CORNERS {slow fast}
}
dict for {name wanted} $targets {
    set value [setting $name]
    if {$value ne $wanted} {
        fail "setting $name is '$value', not '$wanted'"
    } else {
        pass "setting $name = $wanted"
    }
}

# Load the database
if {![file readable $::env(CHECK_DB)]} {
    puts "check_floorplan: FAIL cannot read $::env(CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# Utilization from the synthesized netlist, within 0.5 points of the target
set cell_property [odb::dbDoubleProperty_find $block synth_cell_area]
set macro_property [odb::dbDoubleProperty_find $block synth_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
    fail "the database has no synthesized area, so the core was not sized by size_core.tcl"
} else {
    set utilization [expr {100.0 * ([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
    if {abs($utilization - [setting TARGET_UTILIZATION]) > 0.5} {
        fail [format "utilization %.2f%%, target %s%% +/- 0.5" $utilization [setting TARGET_UTILIZATION]]
    } else {
        pass [format "utilization %.2f%% of a %.1f x %.1f um core" $utilization \
            [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
    }
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "check_floorplan: placed utilization %.2f%% with scan, buffers, ties and macros, fill left out" \
    [expr {100.0 * $placed_area / $core_area}]]

# Find the macros
set banks {}
set history ""
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_512x32_c2_bm_bist { lappend banks $inst }
        RM_IHPSG13_2P_512x16_c2_bm_bist { set history $inst }
        RM_IHPSG13_2P_1024x32_c2_bm_bist { fail "withdrawn macro [$inst getName] is placed" }
    }
}
if {[llength $banks] != 2 || $history eq ""} {
    fail "expected two delay banks and one history macro"
    puts "check_floorplan: FAIL, $failures problems"
    exit 1
}
set banks [lsort -index 0 -dictionary [lmap bank $banks {list [$bank getName] $bank}]]
set lower [lindex $banks 0 1]
set upper [lindex $banks 1 1]

# Check orientations against the settings
foreach {inst name} [list $history HISTORY_ORIENT $lower LOWER_BANK_ORIENT $upper UPPER_BANK_ORIENT] {
    if {[$inst getOrient] ne [setting $name]} {
        fail "[$inst getName] is [$inst getOrient], the settings say [setting $name]"
    } else {
        pass "[$inst getName] is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "[$inst getName] is not fixed"
    }
}

# Check macro positions
lassign [box_um [$history getBBox]] history_left history_bottom history_right history_top
lassign [box_um [$lower getBBox]] lower_left lower_bottom lower_right lower_top
lassign [box_um [$upper getBBox]] upper_left upper_bottom upper_right upper_top
foreach {label value} [list "history east edge" [expr {$core_right - $history_right}] \
        "history south edge" [expr {$history_bottom - $core_bottom}] \
        "lower bank east edge" [expr {$core_right - $lower_right}] \
        "upper bank east edge" [expr {$core_right - $upper_right}]] {
    if {$value < 0 || $value > 2.0} {
        fail [format "%s is %.2f um from the core edge" $label $value]
    } else {
        pass [format "%s flush with the core" $label]
    }
}
set channel [expr {$upper_bottom - $lower_top}]
if {$channel < 90.0 || $channel > 110.0} {
    fail [format "delay-bank channel is %.1f um, not about 100" $channel]
} else {
    pass [format "delay-bank channel %.1f um" $channel]
}
if {$lower_bottom < $history_top + 20.0} {
    fail "the lower bank leaves the history pins no room"
}

# Check the keep-outs
# No row and no standard cell may come within 10 um of a macro. The rows are
# checked with 0.5 um of slack for their snapping to the site grid. After
# global placement alone the cells are not legalized yet, so CHECK_LEGAL=0
# leaves them out.
set halo 10.0
set legal [expr {![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL)}]
if {!$legal} {
    puts "check_floorplan: cells are not legalized, keep-outs are checked on rows only"
}
foreach macro [list $history $lower $upper] {
    lassign [box_um [$macro getBBox]] left bottom right top
    set keepout [list [expr {$left - $halo + 0.5}] [expr {$bottom - $halo + 0.5}] \
        [expr {$right + $halo - 0.5}] [expr {$top + $halo - 0.5}]]
    set rows 0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] x1 y1 x2 y2
        if {$x1 < [lindex $keepout 2] && $x2 > [lindex $keepout 0] && $y1 < [lindex $keepout 3] && $y2 > [lindex $keepout 1]} {
            incr rows
        }
    }
    set cells 0
    foreach inst [$block getInsts] {
        if {!$legal || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        if {$x1 < [lindex $keepout 2] && $x2 > [lindex $keepout 0] && $y1 < [lindex $keepout 3] && $y2 > [lindex $keepout 1]} {
            incr cells
        }
    }
    if {$rows || $cells} {
        fail "[$macro getName] has $rows rows and $cells cells inside its 10 um keep-out"
    } else {
        pass "[$macro getName] keep-out clear"
    }
}

# Check the pin sides
set sides {
    south {^dec_ ^sample_clk$ ^ring_clk$ ^sample_rst_n$ ^ring_rst_n$ ^scan_mode$ ^scan_en$}
    north {^chz_ ^rpt_}
    west {^west_status_out ^west_step_in ^ring_in_ ^ring_ret_out_ {^scan_in\[[012]\]} {^scan_out\[[345]\]}}
    east {^east_status_in ^east_step_out ^ring_out_ ^ring_ret_in_ {^scan_out\[[012]\]} {^scan_in\[[345]\]}}
}
set heights [dict create]
set misplaced {}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                set want $side
            }
        }
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $signal_layers} {
        fail "port $name is on $layer"
    }
    lassign [box_um $box] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set side [expr {$y1 <= $die_bottom + 0.01 ? "south" : $y2 >= $die_top - 0.01 ? "north" : \
        $x1 <= $die_left + 0.01 ? "west" : $x2 >= $die_right - 0.01 ? "east" : "inside"}]
    if {$side ne $want} {
        lappend misplaced "$name ($side, wants $want)"
    }
    if {$side in {east west}} {
        dict set heights $name $y
        if {$y < $upper_top + $halo} {
            fail "link pin $name at y $y is not in the northern band"
        }
    }
    if {$name in {sample_clk ring_clk} && abs($x - ($die_left + $die_right) / 2) > 50.0} {
        fail "clock pin $name is [format %.1f $x] um along the south edge, not at its centre"
    }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] ports on the wrong side: [lrange $misplaced 0 5]"
} else {
    pass "every port on its side"
}

# Check that each link pin meets its partner's height
set pairs {west_status_out east_status_in west_step_in east_step_out ring_in ring_out ring_ret_out ring_ret_in}
set uneven 0
dict for {name y} $heights {
    foreach {west east} $pairs {
        if {[string match $west* $name]} {
            set partner [string map [list $west $east] $name]
            if {[dict exists $heights $partner] && abs([dict get $heights $partner] - $y) > 0.01} {
                incr uneven
            }
        }
    }
}
if {$uneven} {
    fail "$uneven link pins differ in height from their partners"
} else {
    pass "link pins paired at equal heights"
}

# Check the routing layers of the grid
# Signals stay on Metal1 to Metal5, and the grid adds only TopMetal1.
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni $grid_layers} {
                lappend grid_layers $layer
            }
        }
    }
}
if {$grid_layers eq ""} {
    fail "the database has no power grid"
} elseif {[llength [lsearch -all -inline -not -regexp $grid_layers {^(Metal1|Metal5|TopMetal1)$}]]} {
    fail "grid uses [lsort $grid_layers], not only Metal1, Metal5 and TopMetal1"
} else {
    pass "grid on [lsort $grid_layers]"
}

# Follow a net through buffers to the scan pins and ports it reaches
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set output [$inst findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            }
        }
    }
    return $found
}

# Trace the six chains
set clocks [setting SCAN_CHAIN_CLOCKS]
set chained [dict create]
set lengths {}
for {set chain 0} {$chain < 6} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        fail "chain $chain has no scan_in net"
        lappend lengths 0
        continue
    }
    set net [$input getNet]
    set count 0
    set mixed 0
    set ended ""
    while {1} {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $ports] && [llength $flops] == 0} {
            set ended [lindex $ports 0 1]
            break
        }
        if {[llength $flops] != 1} {
            fail "chain $chain splits or stops after $count flops ([llength $flops] scan loads)"
            break
        }
        set inst [lindex $flops 0 1]
        if {[dict exists $chained [$inst getName]]} {
            fail "chain $chain reaches [$inst getName] a second time"
            break
        }
        dict set chained [$inst getName] $chain
        incr count
        if {[clock_root [$inst findITerm CLK]] ne [lindex $clocks $chain]} {
            incr mixed
        }
        if {[is_sync_first_stage $inst [setting SCAN_EXCLUDE]]} {
            fail "chain $chain passes the synchronizer stage [$inst getName]"
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at [$inst getName], whose Q has no net"
            break
        }
    }
    lappend lengths $count
    if {$ended ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on '$ended', not scan_out\[$chain\]"
    } elseif {$mixed} {
        fail "chain $chain has $mixed flops off [lindex $clocks $chain]"
    } else {
        pass "chain $chain: $count flops on [lindex $clocks $chain]"
    }
}

# Check that every scan flop is chained and the chains are balanced
set loose 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $chained [$inst getName]]} {
        incr loose
    }
}
if {$loose} {
    fail "$loose scan flops are in no chain"
}
foreach clock [lsort -unique $clocks] {
    set group {}
    foreach chain [lsearch -all $clocks $clock] {
        lappend group [lindex $lengths $chain]
    }
    set longest [tcl::mathfunc::max {*}$group]
    set shortest [tcl::mathfunc::min {*}$group]
    if {$longest - $shortest > 1} {
        fail "chains on $clock are unbalanced ($group)"
    } else {
        pass "chains on $clock balanced ($group)"
    }
}

if {$failures} {
    puts "check_floorplan: FAIL, $failures problems"
    exit 1
}
puts "check_floorplan: PASS"
