# Placement of chiusi_ldpc: a first global placement, scan stitching, then timing-driven global placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)

read_db $results/1_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# New buffers join no group, so those that the placer puts into the fence join it
proc join_fence {} {
    set group [$::block findGroup $::rf_fence_name]
    set box [[$::block findRegion $::rf_fence_name] getBoundaries]
    set box [lindex $box 0]
    set joined 0
    foreach inst [$::block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            $group addInst $inst
            incr joined
        }
    }
    puts "fence: $joined new cells joined"
}

# Chains follow a placement that knows nothing of them
global_placement -skip_io -density $place_density -random_seed $place_seed
source $flow_dir/scan_stitch.tcl
write_db $results/2_1_stitched.odb
write_def $results/2_1_stitched.def

# Each port behind a buffer, then the placement for timing. The pins stand
# where the floorplan put them. A grade with rf_scan_out_in_fence puts the
# register-file chains' scan output buffers into the fence, so that each
# chain's last entry drives a net inside it.
buffer_ports
if {$rf_scan_out_in_fence} {
    set fence_group [$block findGroup $rf_fence_name]
    for {set chain 0} {$chain < $rf_chains} {incr chain} {
        foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { $fence_group addInst [$iterm getInst] }
        }
    }
}

# The register file's 60 um rule is a wire length, which timing alone does not
# hold, so placement gets a tight bound on the paths from the entries to the
# capture registers. It is taken off again before the reports and repair.
set rf_paths [list -from [get_cells $rf_entry_cells] -to [get_cells $rf_capture_cells]]
set_max_delay $rf_placement_bound {*}$rf_paths
global_placement -timing_driven -density $place_density -random_seed $place_seed
unset_path_exceptions {*}$rf_paths
join_fence
write_db $results/2_2_global.odb
write_def $results/2_2_global.def
write_verilog -remove_cells $physical_cells $results/2_2_global.v

source $flow_dir/report.tcl
estimate_parasitics -placement
report_stage $results/reports/global

# Slew, load and fanout, then legal places
repair_design
join_fence
detailed_placement
check_placement
if {$rf_scan_restitch} {
    source $flow_dir/scan_restitch.tcl
}
write_db $results/2_3_place.odb
write_def $results/2_3_place.def
write_verilog -remove_cells $physical_cells $results/2_3_place.v
estimate_parasitics -placement
report_stage $results/reports/place
