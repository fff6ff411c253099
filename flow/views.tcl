# Hand-off views of chiusi_ldpc at one corner: timing model and SPEF, and at
# the slow corner also the abstract and the constraints as read

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set tag $::env(VIEW_CORNER)
set corners [list [list [dict get {SS slow FF fast} $tag] $tag]]
source $flow_dir/libraries.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)
set views $::env(VIEWS)
file mkdir $views

read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/chiusi_ldpc_$tag.spef
read_spef $views/chiusi_ldpc_$tag.spef
write_timing_model -library_name chiusi_ldpc_$tag $views/chiusi_ldpc_$tag.lib

source $flow_dir/report.tcl
report_stage $views/timing_$tag

if {$tag eq "SS"} {
    write_abstract_lef $views/chiusi_ldpc.lef
    write_sdc $views/chiusi_ldpc.sdc
}
