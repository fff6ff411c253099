# ECO on the routed database: repair on extracted parasitics, then incremental routes and fill

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners $cts_corners
source $flow_dir/libraries.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)

read_db $results/4_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_dont_use $dont_use
source $flow_dir/report.tcl

# Timing sees extracted wires only once they are read back, at each corner
proc extracted_timing {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner [lindex $corner 0] $spef
    }
}

extracted_timing $results/5_eco_start.spef
report_stage $results/reports/eco_before

# Each cell as it stands, so that the nets of changed cells can be rerouted
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
remove_fillers
set before [cell_states]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Wires of every net on a new, resized or moved cell are taken up and routed again
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend changed_nets $net
        }
    }
}
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed_cells cells changed, [llength $changed_nets] nets to route again"
global_route -end_incremental

detailed_route -output_drc $results/reports/eco_drc.rpt
filler_placement $fill_cells
global_connect
check_placement

write_db $results/5_eco.odb
write_def $results/5_eco.def
write_verilog -remove_cells [concat $physical_cells $fill_cells] $results/5_eco.v

extracted_timing $results/5_eco.spef
report_stage $results/reports/eco
report_clock_pins $results/reports/eco_clock_pins.txt
