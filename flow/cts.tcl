# Clock tree of chiusi_ldpc, then setup and hold repair at the slow and fast corners

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners $cts_corners
source $flow_dir/libraries.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)

read_db $results/2_3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that read and write them. Each macro clock pin is
# driven by its own clock gate, whose clock input leaves the clock net here and
# joins the register tree once it stands.
set sram_gates [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name $sram_clock_pin_names {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "[$inst getName] has no connected clock pin $pin_name"
        }
        set gate ""
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "[$inst getName]/$pin_name is not driven by a clock gate"
        }
        dict set sram_gates $gate $iterm
        [$gate findITerm CLK] disconnect
    }
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
    -max_sink_slew $cts_max_sink_slew -max_slew $cts_max_slew

# Each SRAM clock gate is fed from the same net as the nearest leaf buffer of
# the register tree, so that the SRAM sees about the registers' arrival. The
# pins lie at the top of the macro, up to 56 um from that leaf, and take 25 fF
# each, which the RTL's small gate cannot drive within the slew target, so a
# BUFx12 beside the gate drives the pin. Placed at the leaf, the buffer's long
# wire gave 64.7 ps at the pin, and placed at the pin the tree's net gave 61.8
# at the gate (run 09), so the pair stands halfway. Leaf buffers are those
# that drive register clock pins, and only those with no clock gate above them
# serve.
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}
proc ungated {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] ni $::cts_buffers} {
            return 0
        }
        return [ungated [[$driver findITerm A] getNet]]
    }
    return 0
}
set leaf_buffers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![drives_registers $net]} continue
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$driver getMaster] getName] in $cts_buffers && [ungated [[$driver findITerm A] getNet]]} {
            lappend leaf_buffers $driver
        }
    }
}
if {![llength $leaf_buffers]} {
    error "no ungated leaf buffer of the register tree found"
}
puts "register tree: [llength $leaf_buffers] ungated leaf buffers"

proc nearest_row_point {x y width} {
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set row_y [$box yMin]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set point [list $row_x $row_y]
        }
    }
    return $point
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
dict for {gate iterm} $sram_gates {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }

    set feed [[$nearest findITerm A] getNet]
    [$gate findITerm CLK] connect $feed

    set gated_net [$iterm getNet]
    set name "[$gate getName]_buffer"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set gate_out [odb::dbNet_create $block "${name}_in"]
    $gate_out setSigType CLOCK
    [$gate findITerm GCLK] disconnect
    [$gate findITerm GCLK] connect $gate_out
    [$buffer findITerm A] connect $gate_out
    [$buffer findITerm Y] connect $gated_net
    lassign [$nearest getLocation] leaf_x leaf_y
    set mid_x [expr {$leaf_x + ($pin_x - $leaf_x) / 3}]
    set mid_y [expr {$leaf_y + ($pin_y - $leaf_y) / 3}]
    lassign [nearest_row_point $mid_x $mid_y [expr {[[$gate getMaster] getWidth] + [$buffer_master getWidth]}]] row_x row_y
    $gate setLocation $row_x $row_y
    $gate setPlacementStatus PLACED
    $buffer setLocation [expr {$row_x + [[$gate getMaster] getWidth]}] $row_y
    $buffer setPlacementStatus PLACED
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: clock from [$gate getName] and $name on [$feed getName], beside leaf [$nearest getName] [format %.1f [ord::dbu_to_microns $best]] um away"
}

# Clock buffers join no group, so the leaves that feed the register file's
# clock gates stood outside its fence, up to 27 um from them. Those whose
# loads all lie in the fence join it, at their loads' centre.
set fence [$block findGroup $rf_fence_name]
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getName] ni $cts_buffers} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads 0
    set inside 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set load [$iterm getInst]
        if {[$load getGroup] eq $fence} { incr inside }
        lassign [$load getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    if {$loads == 0 || $inside < $loads} continue
    $fence addInst $inst
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    incr moved
}
puts "fence: $moved clock buffers joined"
detailed_placement

# Port budgets follow the tree, so the constraints are read again behind it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair sizes clock gates up once the tree stands, and their larger clock
# pins slow the tree's nets that feed them. A tree buffer whose loads see more
# than the leaf target takes the next size up. Routing added about 10 ps to
# these estimates (run 09).
set next_size [dict create BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R \
    BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R]
foreach round {1 2 3} {
    set resized 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $next_size $master]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
        if {$worst > $clock_leaf_slew} {
            replace_cell [get_cells [$inst getName]] [dict get $next_size $master]
            incr resized
        }
    }
    puts "clock leaves over [format %.0f $clock_leaf_slew] ps, round $round: $resized resized"
    if {!$resized} break
}
detailed_placement
check_placement

write_db $results/3_cts.odb
write_def $results/3_cts.def
write_verilog -remove_cells $physical_cells $results/3_cts.v
estimate_parasitics -placement
source $flow_dir/report.tcl
report_stage $results/reports/cts
report_clock_pins $results/reports/cts_clock_pins.txt
