# Floorplan of chiusi_ldpc: outline, macros, register-file fence, taps, grid, pins and scan flip-flops

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count $threads
set netlist $::env(FLOW_NETLIST)
set results $::env(FLOW_RESULTS)
file mkdir $results/reports

read_verilog $netlist
link_design chiusi_ldpc
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# Cell area with scan flip-flops, and macro area
set scan_area [expr {[[[ord::get_db] findMaster ${scan_cell}_R] getArea] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getArea] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQNx1_* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline. The core is the die less core_margin m on every side, so a die of
# height h has an L core of 1.125 h^2 - 5 m h + 4 m^2. Once the outline is
# frozen, frozen_outline gives W, H and the notch corner instead.
set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set m $core_margin
if {[llength $frozen_outline]} {
    lassign $frozen_outline die_width die_height notch_x notch_y
} else {
    set height [expr {(5 * $m + sqrt(25 * $m * $m - 4.5 * (4 * $m * $m - $core_needed))) / 2.25}]
    set rows [expr {round(($height - 2 * $m) / $row_height)}]
    set die_height [expr {2 * $m + $rows * $row_height}]
    set lower_rows [expr {round(($die_height / 2 - 2 * $m) / $row_height)}]
    set notch_y [expr {2 * $m + $lower_rows * $row_height}]
    set sites [expr {round(($aspect_ratio * $die_height - 2 * $m) / $site_width)}]
    set die_width [expr {2 * $m + $sites * $site_width}]
    set west_sites [expr {round(($die_width / 2 - 2 * $m) / $site_width)}]
    set notch_x [expr {2 * $m + $west_sites * $site_width}]
}

set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_outline [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {($die_width - 2 * $m) * ($notch_y - 2 * $m) + ($notch_x - 2 * $m) * ($die_height - $notch_y)}]
set outline_report [open $results/reports/outline.txt w]
puts $outline_report [format "cell area with scan flip-flops  %10.1f um2" $cell_area]
puts $outline_report [format "macro area                      %10.1f um2" $macro_area]
puts $outline_report [format "L core for %.0f%%                 %10.1f um2" [expr {100 * $target_utilization}] $core_needed]
puts $outline_report [format "die W x H                        %.3f x %.3f um" $die_width $die_height]
puts $outline_report [format "notch corner                     %.3f %.3f um" $notch_x $notch_y]
puts $outline_report [format "L core as built                 %10.1f um2, %.1f%% used" $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $outline_report

# Register-file fence at the inner corner of the L, across the notch's height
lassign $rf_fence_size fence_width fence_height
set fence_x1 [expr {$notch_x - $m}]
set fence_x0 [expr {$fence_x1 - $fence_width}]
set fence_y0 [expr {$notch_y - $fence_height / 2}]
set fence_y1 [expr {$notch_y + $fence_height / 2}]

# Macros by master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}
set posterior_srams [macros_of fakeregfile_128x64]
set message_srams [macros_of fakeregfile_64x64]
if {[llength $posterior_srams] != 4 || [llength $message_srams] != 2} {
    error "expected four fakeregfile_128x64 and two fakeregfile_64x64, found [llength $posterior_srams] and [llength $message_srams]"
}

# The fakeregfile pins sit on the macro's west edge in R0, so MY turns them east.
# Posterior SRAMs stand in a row under the north edge of the west quarter, all
# facing east towards the fence, with a channel for their pins after each.
set sram_width [microns [[[lindex $posterior_srams 0] getMaster] getWidth]]
set posterior_height [microns [[[lindex $posterior_srams 0] getMaster] getHeight]]
set message_height [microns [[[lindex $message_srams 0] getMaster] getHeight]]
set x $m
set posterior_y [expr {$die_height - $m - $posterior_height}]
foreach inst $posterior_srams {
    place_macro -macro_name [$inst getName] -location [list $x $posterior_y] -orientation MY
    set x [expr {$x + $sram_width + $posterior_channel}]
}
if {$posterior_y < $fence_y1 && $x > $fence_x0} {
    error "the posterior SRAMs overlap the register-file fence"
}

# Message SRAMs flank the fence's southern half, pins towards it
set message_y [expr {$notch_y - $m - $message_height}]
place_macro -macro_name [[lindex $message_srams 0] getName] \
    -location [list [expr {$fence_x0 - $message_channel - $sram_width}] $message_y] -orientation MY
place_macro -macro_name [[lindex $message_srams 1] getName] \
    -location [list [expr {$fence_x1 + $message_channel}] $message_y] -orientation R0

foreach inst [concat $posterior_srams $message_srams] {
    $inst setPlacementStatus FIRM
}

# Fence: every cell of the register file, its read shifters and capture registers
set region [odb::dbRegion_create $block $rf_fence_name]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $fence_x0] [ord::microns_to_dbu $fence_y0] \
    [ord::microns_to_dbu $fence_x1] [ord::microns_to_dbu $fence_y1]
set group [odb::dbGroup_create $region $rf_fence_name]
set fenced_area 0.0
foreach inst [$block getInsts] {
    if {[string first "$rf_module." [$inst getName]] == 0} {
        $group addInst $inst
        set fenced_area [expr {$fenced_area + [[$inst getMaster] getArea] / double($dbu * $dbu)}]
    }
}
set fence_report [open $results/reports/fence.txt w]
puts $fence_report [format "fence %.2f %.2f %.2f %.2f um, %d cells, %.1f um2, %.1f%% of its area" \
    $fence_x0 $fence_y0 $fence_x1 $fence_y1 [llength [$group getInsts]] $fenced_area \
    [expr {100 * $fenced_area / ($fence_width * $fence_height)}]]
close $fence_report

# Rows are cut around the macros, and pieces too short to hold a tap go, so the
# channels between the posterior SRAMs keep no cells.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $short_row

source $flow_dir/pdn.tcl

source $flow_dir/pins.tcl
place_stream_pins $notch_x [expr {$fence_y1 + $pin_corner_avoidance}] [expr {$die_height - $pin_corner_avoidance}]
place_edge_pins

source $flow_dir/scan_swap.tcl

report_design_area
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
