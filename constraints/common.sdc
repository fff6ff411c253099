# Derates, drivers and loads of both modes, in ps and fF

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs come with a typical view only. Every corner scales the SRAMs' delays
# and timing checks by factors from the kit's flip-flops, which
# scripts/sram_derate_basis.py reads from the kit's Liberty at SS, TT and FF
# in LVT, RVT and SLVT:
# - late delays 1.40: the flip-flops' clock-to-output at SS is 1.32 to 1.58
#   times that at TT over their tables, 1.39 to 1.49 at the median;
# - early delays 0.67: their clock-to-output at FF is 0.67 to 0.81 times
#   that at TT, and 0.67 is the smallest;
# - late checks 2.1, setup at 105 ps for the view's 50: their setup at SS is
#   up to 2.07 times that at TT at the tables' smallest slews;
# - early checks 1.0, hold at the view's 50 ps: their hold at FF is 0.71 to
#   0.87 times that at TT at the median, and no hold check is taken below the
#   view's.
set fakeregfile_cells [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.67 -cell_delay $fakeregfile_cells
set_timing_derate -late 1.40 -cell_delay $fakeregfile_cells
set_timing_derate -early 1.0 -cell_check $fakeregfile_cells
set_timing_derate -late 2.1 -cell_check $fakeregfile_cells

# Port drivers, and loads but for in_ready, whose load follows the mode
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {out_valid out_data[*] out_first out_last out_unconverged out_tag[*]}]
set_load 10 [get_ports {scan_out[*]}]
