# Functional mode of chiusi_ldpc, in ps and fF, shared by both grades. Each
# grade's own file sets its clock period and port budgets as numbers
# (grade_period, grade_in and grade_out) and then sources this one.

foreach name {grade_period grade_in grade_out} {
    if {![info exists $name]} {
        error "func_body.sdc: $name is not set; read the grade's own constraints (chiusi_ldpc.sdc or chiusi_ldpc_1125.sdc)"
    }
}

# Clock clk
create_clock -name clk -period $grade_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source [file join [file dirname [info script]] common.sdc]
set_load 4 [get_ports in_ready]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream from the frame distributor, which abuts the notch
set stream_in [get_ports {in_valid in_data[*] in_first in_last in_config in_tag[*]}]
set_input_delay {*}$outside -max $grade_in $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max $grade_in [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Output stream to the outer RS decoder
set stream_out [get_ports {out_valid out_data[*] out_first out_last out_unconverged out_tag[*]}]
set_output_delay {*}$outside -max $grade_out $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max $grade_out [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Reset and scan ports. scan_en stays free in this mode, so that the shift
# paths behind it are timed for hold along with the functional ones.
set west_in [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $grade_in $west_in
set_input_delay {*}$outside -min 0 $west_in
set_output_delay {*}$outside -max $grade_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rst_n asserts asynchronously and is released through the two-stage
# synchronizer, so it needs no setup or removal check there. It is only bounded
# to one period, so that an assertion reaches both stages within a cycle.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports rst_n]
# Removal at the synchronizer needs no check, for the release is resynchronized.
set_false_path -hold -from [get_ports rst_n]
