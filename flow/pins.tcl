# Pins: the input stream on the notch's inner edge, the output stream on the south edge,
# clock, reset and scan on the west edge

# Input stream between the register-file fence and the north corner, handshake
# first. Each pin lies on an M4 track, inside the die, ending on the notch's edge.
proc place_stream_pins {notch_x low high} {
    set names {in_valid in_ready in_first in_last in_config}
    foreach bus {in_tag in_data} width {8 80} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
    }
    set layer [[ord::get_db_tech] findLayer [lindex $::pin_hor_layers 0]]
    lassign [[$::block findTrackGrid $layer] getGridPatternY 0] origin count step
    set width [ord::dbu_to_microns [$layer getWidth]]
    set pitch [expr {($high - $low) / [llength $names]}]
    set y [expr {$low + $pitch / 2}]
    foreach name $names {
        set track [expr {round(([ord::microns_to_dbu $y] - $origin) / double($step))}]
        set track_y [ord::dbu_to_microns [expr {$origin + $track * $step}]]
        place_pin -pin_name $name -layer [$layer getName] -pin_size [list $::pin_depth $width] \
            -location [list [expr {$notch_x - $::pin_depth / 2}] $track_y]
        set y [expr {$y + $pitch}]
    }
}

# The other pins go where their cells are, keeping the west edge free beside
# the posterior SRAMs
proc place_edge_pins {} {
    set sram_bottom [ord::dbu_to_microns [[$::block getDieArea] yMax]]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
            set sram_bottom [expr {min($sram_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
        }
    }
    set top [ord::dbu_to_microns [[$::block getDieArea] yMax]]
    set_io_pin_constraint -pin_names {out_valid out_ready out_data[*] out_first out_last out_unconverged out_tag[*]} \
        -region bottom:*
    set_io_pin_constraint -pin_names {clk rst_n scan_en scan_in[*] scan_out[*]} -region left:*
    place_pins -hor_layers $::pin_hor_layers -ver_layers $::pin_ver_layers -corner_avoidance $::pin_corner_avoidance \
        -exclude left:[expr {$sram_bottom - $::macro_halo}]-$top
}
