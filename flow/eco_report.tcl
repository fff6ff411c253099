# Reports of the ECO stage on OpenROAD's extraction, for the routed database
# before the stage and for its result (ECO_REPORT_STAGE, ECO_REPORT_NAME)

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners $cts_corners
source $flow_dir/libraries.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)
set stage $::env(ECO_REPORT_STAGE)
set prefix $results/reports/$::env(ECO_REPORT_NAME)

read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
foreach corner $corners {
    read_spef -corner [lindex $corner 0] $results/${stage}_[lindex $corner 1].spef
}
# A grade with eco_timing_as_signoff times gates as sign-off does (tools/signoff_timing.tcl)
if {$eco_timing_as_signoff} {
    source [file join $flow_dir .. tools signoff_timing.tcl]
}
source $flow_dir/report.tcl

report_stage $prefix
set file [open $prefix.txt a]
foreach corner $corners {
    puts $file [format "%s setup %.1f ps, hold %.1f ps" [lindex $corner 1] \
        [worst_slack -max -corner [lindex $corner 0]] [worst_slack -min -corner [lindex $corner 0]]]
}
close $file
report_power -corner slow > ${prefix}_power.txt
report_clock_pins ${prefix}_clock_pins.txt
