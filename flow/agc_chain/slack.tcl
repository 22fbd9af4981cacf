# agc_chain slack summary

# Print the worst setup and hold path of each corner
proc print_slack {stage} {
    foreach scene {slow fast} {
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack] 0]
            if {$path eq ""} {
                puts "$stage: $scene $check has no constrained path"
                continue
            }
            puts [format "%s: %s %s WNS %.3f ns, %s to %s" $stage $scene $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    report_tns -max -digits 3
    report_tns -min -digits 3
}
