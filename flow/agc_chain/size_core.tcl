# Core size from the synthesized netlist

# Sum the cell and macro areas
# ABC's buffers are left out, since the floorplan step removes them next.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Derive the core width for the fixed height
# The height follows the die outline, so the area sets the width. Both are
# rounded up to the site grid (0.48 x 3.78 um).
set target [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set height $::env(CORE_HEIGHT)
# The margins sit on the site grid, since the rows snap to it. They hold no
# ring, only the pin access, so two rows and sixteen sites are enough.
set margin_x 7.68
set margin_y 7.56
set core_area [expr {($cell_area + $macro_area) / $target}]
set width [expr {ceil($core_area / $height / 0.48) * 0.48}]
set height [expr {ceil($height / 3.78) * 3.78}]

set core_right [expr {$margin_x + $width}]
set core_top [expr {$margin_y + $height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_right $core_top]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]]

# Record the figures for the floorplan check
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block synth_macro_area $macro_area
puts [format "size_core: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %s%%" \
    $cell_area $macro_area $width $height $::env(TARGET_UTILIZATION)]
