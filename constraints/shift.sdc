# Scan shift mode of chiusi_ldpc, in ps and fF

# Clock clk, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift holds scan_en high, which selects the chains at every scan flip-flop
# and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
set_load 10 [get_ports in_ready]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port takes 2 ns in shift
set inputs [get_ports {in_valid in_data[*] in_first in_last in_config in_tag[*] out_ready rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# rst_n asserts asynchronously and is released through the two-stage
# synchronizer, so it needs no setup or removal check there. It is only bounded
# to one period, so that an assertion reaches both stages within a cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# Removal at the synchronizer needs no check, for the release is resynchronized.
set_false_path -hold -from [get_ports rst_n]
