# Routing of chiusi_ldpc: global routes, repair on their parasitics, detailed routes and fill

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners $cts_corners
source $flow_dir/libraries.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)

read_db $results/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_dont_use $dont_use

# Global routes, and repair on their parasitics
global_route -congestion_report_file $results/reports/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
write_db $results/4_1_global_route.odb
write_def $results/4_1_global_route.def
source $flow_dir/report.tcl
estimate_parasitics -global_routing
report_stage $results/reports/global_route

# Detailed routes
detailed_route -output_drc $results/reports/route_drc.rpt
write_db $results/4_2_detailed_route.odb

# The kit's technology LEF has no antenna rules, so this is expected to find
# nothing; the count stands in the log.
check_antennas -report_file $results/reports/antenna.rpt

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement

write_db $results/4_route.odb
write_def $results/4_route.def
write_verilog -remove_cells [concat $physical_cells $fill_cells] $results/4_route.v

# Reports on extracted wires, after the database is written, since extraction
# drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/4_route.spef
foreach corner $corners {
    read_spef -corner [lindex $corner 0] $results/4_route.spef
}
report_stage $results/reports/route
report_clock_pins $results/reports/route_clock_pins.txt
