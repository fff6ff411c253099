# Timing of the change's own paths on its views' SPEF, one corner a run

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set tag $::env(CHECK_CORNER)
set views $::env(VIEWS)
set corners [list [list [dict get {SS slow FF fast} $tag] $tag]]
source $flow_dir/libraries.tcl
read_verilog $views/chiusi_ldpc.v
link_design chiusi_ldpc
read_spef $views/chiusi_ldpc_$tag.spef
read_sdc $views/chiusi_ldpc_func_$tag.sdc
read_sdc $::env(CHECK_DRIVERS)

# The flag flop and the registers whose next value the change alters
set flag spare_50_sdfh_0
set endpoints [list $flag/D $flag/SI {u_output.skid_unconverged$_DFFE_PP_/D} \
    {u_output.out_unconverged$_DFFE_PP_/D} {u_output.beat\[1\]$_DFFE_PP_/SI}]
set failed 0
foreach pin $endpoints {
    foreach kind {max min} {
        set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $kind -group_path_count 1] 0]
        if {$path eq ""} {
            puts "eco1 timing $tag $kind $pin: no path"
            set failed 1
            continue
        }
        set slack [get_property $path slack]
        puts [format "eco1 timing %s %s %s: slack %.1f ps" $tag $kind $pin $slack]
        if {$slack < 0} {
            set failed 1
        }
    }
}
report_checks -through [get_pins $flag/QN] -path_delay max -format full_clock_expanded
report_checks -to [get_pins $flag/D] -path_delay min -format full_clock_expanded

# Clock arrival of the flag flop against the beat counter's, which share a gate
foreach register [list $flag {u_output.beat\[0\]$_DFFE_PP_} {u_output.skid_unconverged$_DFFE_PP_}] {
    set pin [get_pins $register/CLK]
    puts [format "eco1 clock %s %s: arrival %.1f ps" $tag $register \
        [get_property $pin arrival_max_rise]]
}

if {$failed} {
    puts "FAIL eco1 timing $tag"
    exit 1
}
puts "PASS eco1 timing $tag"
