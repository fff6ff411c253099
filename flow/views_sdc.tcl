# Constraints of one mode written out resolved, from the routed database on the slow corner's wires

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count $threads
set mode $::env(VIEW_MODE)
set views $::env(VIEWS)

read_db $::env(FLOW_RESULTS)/final.odb
read_spef $views/chiusi_ldpc_SS.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_WORK)/sdc/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc $views/chiusi_ldpc_$mode.sdc
