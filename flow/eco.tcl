# ECO on the routed database: repair and sizing on extracted parasitics, then incremental routes and fill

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

# The wires come from OpenROAD's extraction of the routed DEF, one SPEF a
# corner, which is sign-off's. The router's own reads about 11% more wire
# capacitance, so repair on it spent area and power on slack that sign-off has.
foreach corner $corners {
    read_spef -corner [lindex $corner 0] $results/4_route_[lindex $corner 1].spef
}
# A grade with eco_timing_as_signoff times gates as sign-off does (tools/signoff_timing.tcl)
if {$eco_timing_as_signoff} {
    source [file join $flow_dir .. tools signoff_timing.tcl]
}

# Each cell as it stands, with the nets on its pins, so that the nets of
# changed cells and of cells on a merged or split net can be rerouted
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$net getName] }
    }
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets
}
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}
remove_fillers
set before [cell_states]

# Ends that meet the hold margin get no padding. On these wires the
# router's padding took over 700 buffers for one end 0.04 ps short.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

# Sizing: cells off the critical paths take smaller sizes and higher
# thresholds while setup keeps its margin, then hold is repaired again at
# both corners, since a smaller load speeds the cells that drive it.
# A grade with sizing_needs_setup keeps every size while setup still fails.
set setup_before_sizing [worst_slack -max]
if {$sizing_needs_setup && $setup_before_sizing < 0} {
    puts "eco: setup fails by [format %.1f [expr {-$setup_before_sizing}]] ps after the repair, so no cell is downsized"
} else {
    repair_timing -recover_power $recover_power_percent -setup_margin $sizing_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
}

# Each signal port behind a buffer or an inverter, as sign-off asks. Repair
# takes out a buffer that it sees no timing reason for, a port's too: on one
# layout the placement and the tree's repair left rst_n driving the
# synchronizer's two flip-flops directly. Such a port's net gets a buffer
# again after its driver, the port or the cell that drives an output, of the
# size that placement gave the ports.
set port_buffer_cell BUFx2_ASAP7_75t_R
proc is_buffer {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}
set ports_buffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set insts [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $insts] == 0} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set buffered [expr {[llength $insts] == 1 && [is_buffer [lindex $insts 0]]}]
    } else {
        set buffered [expr {[llength $insts] == 1 && [is_buffer [lindex $insts 0]] && [llength [$net getBTerms]] == 1}]
    }
    if {!$buffered} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer -net_name port_net
        lappend ports_buffered [$bterm getName]
    }
}
puts "eco: [llength $ports_buffered] ports buffered again: $ports_buffered"

# Only new and resized cells may move: the others are locked while the
# placement is made legal.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lrange [dict get $before $name] 0 2] eq [lrange [cell_state $inst] 0 2]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell are taken up and routed again
set changed_nets {}
set added 0
set resized 0
set moved 0
set reconnected 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {![dict exists $before $name]} {
        incr added
    } else {
        set old [dict get $before $name]
        if {$old eq $state} continue
        if {[lindex $old 0] ne [lindex $state 0]} { incr resized }
        if {[lrange $old 1 2] ne [lrange $state 1 2]} {
            incr moved
            puts "eco: $name moved from [lindex $old 1] to [lindex $state 1]"
        }
        if {[lindex $old 3] ne [lindex $state 3]} { incr reconnected }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend changed_nets $net
        }
    }
}
set removed [llength [lmap name [dict keys $before] { if {[$block findInst $name] ne "NULL"} continue; set name }]]
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, $reconnected reconnected, [llength $changed_nets] nets to route again"
global_route -end_incremental

detailed_route -output_drc $results/reports/eco_drc.rpt
filler_placement $fill_cells
global_connect
check_placement

write_db $results/5_eco.odb
write_def $results/5_eco.def
write_verilog -remove_cells [concat $physical_cells $fill_cells] $results/5_eco.v
