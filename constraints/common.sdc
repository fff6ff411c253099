# Derates, drivers and loads of both modes, in ps and fF

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs come with a typical view only. They are derated by 10% early and
# 40% late, which is how much slower the kit's flip-flops are at SS than at TT.
set fakeregfile_cells [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $fakeregfile_cells
set_timing_derate -late 1.40 -cell_delay $fakeregfile_cells

# Port drivers, and loads but for in_ready, whose load follows the mode
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {out_valid out_data[*] out_first out_last out_unconverged out_tag[*]}]
set_load 10 [get_ports {scan_out[*]}]
