# Hand-off abstract of one level

read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]
set lef $::env(HANDOFF_DIR)/$design.lef

# Write the abstract
write_abstract_lef -bloat_occupied_layers $lef
puts "abstract.tcl: wrote $lef"

# Report the pins by layer
set layers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr layers "[$bterm getSigType] [[$box getTechLayer] getName]"
        }
    }
}
dict for {key count} $layers {
    puts "abstract.tcl: $count pin shapes of $key"
}
