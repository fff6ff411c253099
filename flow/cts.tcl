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
# well before the registers that read and write them. Their clock pins leave
# the clock net here and join the register tree once it stands.
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name $sram_clock_pin_names {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "[$inst getName] has no connected clock pin $pin_name"
        }
        dict lappend sram_clock_pins $inst $iterm
        $iterm disconnect
    }
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
    -max_sink_slew $cts_max_sink_slew -max_slew $cts_max_slew

# Each SRAM clock pin hangs on a BUFx12 of its own, fed from the same net as
# the nearest leaf buffer of the register tree, so that the SRAM sees the
# registers' arrival. The pins lie at the top of the macro, over 30 um from
# the nearest row for most of them, and take 25 fF each; one buffer for both
# pins of a macro gave 70 ps at the typical corner. Leaf buffers are those
# that drive register clock pins, and only those with no clock gate above
# them serve.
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

set sram_index 0
dict for {inst pins} $sram_clock_pins {
    set box [[lindex $pins 0] getBBox]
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
    foreach iterm $pins {
        set name sram_clock_[incr sram_index]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation {*}[nearest_row_point $pin_x $pin_y [[$buffer getMaster] getWidth]]
        $buffer setPlacementStatus PLACED
        puts "[$inst getName]/[[$iterm getMTerm] getName]: clock from ${name}_buffer on [$feed getName], beside leaf [$nearest getName] [format %.1f [ord::dbu_to_microns $best]] um away"
    }
}
detailed_placement

# Port budgets follow the tree, so the constraints are read again behind it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_db $results/3_cts.odb
write_def $results/3_cts.def
write_verilog -remove_cells $physical_cells $results/3_cts.v
estimate_parasitics -placement
source $flow_dir/report.tcl
report_stage $results/reports/cts
report_clock_pins $results/reports/cts_clock_pins.txt
