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

# Clock pins: the worst slew and the pins over the limit, and each macro's
# arrival against the registers' mean. Spare cells hang on no clock.
proc report_clock_pins {path} {
    set file [open $path w]
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock==1"] {
        if {![string match spare_* [get_full_name $pin]]} { lappend pins $pin }
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    set arrivals 0.0
    set registers 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $::clock_pin_slew_limit} { incr over }
        if {[get_property $pin is_register_clock]} {
            set arrivals [expr {$arrivals + [get_property $pin arrival_max_rise]}]
            incr registers
        }
    }
    set mean [expr {$registers ? $arrivals / $registers : 0.0}]
    puts $file [format "clock pins %d, worst slew %.1f ps at %s, %d over %.0f ps" [llength $pins] $worst $worst_pin \
        $over $::clock_pin_slew_limit]
    puts $file [format "register clock pins %d, mean late arrival %.1f ps" $registers $mean]
    foreach pin $pins {
        if {![string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        puts $file [format "%-40s arrival %.1f ps (%+.1f from the mean), slew %.1f ps" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] - $mean}] \
            [get_property $pin slew_max]]
    }
    close $file
}
