# The change's corner of the layout, its touched nets highlighted, drawn off screen

source [file dirname [info script]]/picture_layout.tcl

# Spare group 50 and the output queue beside it
set area {34.0 71.0 50.0 89.0}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set touched [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $touched]] "\n"] {
    select -type Net -name $name -highlight 0
}
close $touched
select -type Inst -name spare_50_* -highlight 1
save_image -area $area -width 1200 $::env(PICTURE_STEM).png
exit
