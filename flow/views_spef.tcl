# Extracted wires of the final layout for one corner's hand-off, from the final DEF

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set tag $::env(VIEW_CORNER)
set corners [list [list [dict get {SS slow FF fast} $tag] $tag]]
source $flow_dir/libraries.tcl
set_thread_count $threads

read_def $::env(FLOW_RESULTS)/final.def
source $platform_dir/setRC.tcl

# One set of extraction rules serves both corners
define_process_corner -ext_model_index 0 $tag
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEWS)/chiusi_ldpc_$tag.spef
