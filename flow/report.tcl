# Stage reports: timing over the corners loaded, with derates and uncertainty, area, limits

proc report_stage {prefix} {
    set file [open $prefix.txt w]
    puts $file "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
    puts $file "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
    puts $file "setup endpoints failing [sta::endpoint_violation_count max]"
    puts $file "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
    close $file
    report_design_area >> $prefix.txt
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > ${prefix}_paths.txt
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 > ${prefix}_ends.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.txt
}
