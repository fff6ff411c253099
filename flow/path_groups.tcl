# Setup paths of a routed layout at the slow corner on sign-off's extraction,
# sorted by the groups of the 1.125 GHz grade's plan: SRAM pins, clock-gate
# enables, the register-file reads through the shifters, the check-node
# units' minimum search, and the rest. Reads PATHS_DEF, PATHS_SPEF (a SPEF of
# that DEF at SS), FLOW_SDC and PATHS_OUT (a folder) from the environment,
# and PATHS_SLACK_MAX (ps, 0 by default), under which a path is listed.
# Run in openroad: openroad -no_init -exit flow/path_groups.tcl

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count $threads
set out $::env(PATHS_OUT)
file mkdir $out

read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found 0 unannotated} $annotation] && ![regexp {Found 0 partially} $annotation]} {
    puts $annotation
}

proc is_macro_pin {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# The group of a path, from its start and end and the cells it passes
proc path_group {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[is_macro_pin $pin]} { return sram }
        lappend names [get_full_name $pin]
    }
    set end_cell [get_full_name [$end instance]]
    set end_master [get_property [get_cells $end_cell] ref_name]
    if {[string match ICG* $end_master]} {
        return clock_gate
    }
    if {[string match u_post_rf.g_read* $end_name]} {
        return rf_read
    }
    foreach name $names {
        if {[string match *u_cnu.* $name]} { return min_search }
    }
    if {[string match u_post_rf.* $end_name]} {
        return rf_other
    }
    return other
}

set slack_max [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
set totals [dict create]
set worst [dict create]
set file [open $out/setup_paths.tsv w]
puts $file "group\tslack_ps\tstartpoint\tendpoint"
foreach path $paths {
    set group [path_group $path]
    set slack [expr {[$path slack] * 1e12}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $file [format "%s\t%.1f\t%s\t%s" $group $slack $start $end]
    dict incr totals $group
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $start $end]
    }
}
close $file

set summary [open $out/summary.txt w]
set total_tns [total_negative_slack -max]
set wns [worst_negative_slack -max]
puts $summary [format "layout %s, constraints %s" [file tail $::env(PATHS_DEF)] [file tail $::env(FLOW_SDC)]]
puts $summary [format "setup endpoints under %.1f ps of slack %d, worst negative %.1f ps, total negative slack %.1f ps" \
    $slack_max [llength $paths] $wns $total_tns]
foreach group {sram clock_gate rf_read min_search rf_other other} {
    if {![dict exists $totals $group]} {
        puts $summary [format "%-11s 0 listed" $group]
        continue
    }
    lassign [dict get $worst $group] slack start end
    puts $summary [format "%-11s %5d listed, worst %.1f ps: %s -> %s" $group [dict get $totals $group] $slack $start $end]
}
close $summary

# The worst path of each group in full
foreach group [dict keys $worst] {
    lassign [dict get $worst $group] slack start end
    report_checks -path_delay max -from [get_pins $start] -to [get_pins $end] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $out/worst_$group.rpt
}
puts [read [open $out/summary.txt]]
