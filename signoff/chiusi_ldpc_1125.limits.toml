# Chiusi-LDPC sign-off limits for the 1.125 GHz grade, from the specification's targets.
# Corners are the kit's SS (0.63 V, 100 C), TT and FF; setup is judged at SS and hold at SS and FF.
kind = "block"
kit = "asap7"

# Ceiling, not the plan: twice the planned 50,000 placed cells.
cells = 100000

[limits]
ir_drop_pct = 2.0

# Functional clock, 1.125 GHz, a hundredth of the 112.5 Gb/s lane rate
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.028]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# LLR and configuration stream from the abutting frame distributor:
# the 1.0625 GHz grade's 376 ps scaled by the clock, 355.1 ps, rounded up to 356
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Decoded stream to the outer RS decoder:
# the 1.0625 GHz grade's 470 ps scaled by the clock, 443.9 ps, rounded up to 444
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Clock, reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and static IR drop are judged at the slow corner in the sustained workload, with 1.5 mW for each SRAM.
# Activity is counted from 800 to 4000 ns of the bench run, cycles 900 to 4500 at this clock, which lies
# between its first and last retirement (cycles 63 and 6410 of 6717 on release 2.0's RTL).
[power]
corner = "SS"
workload = "+case=workload +figure"
from_ns = 800.0
to_ns = 4000.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# Sustained decoding with no stalled position: one position every 40 cycles or better
[[goal]]
figure = "bench_cycles_per_position"
max = 40.0

# Release 1.1's outline: a bounding box of 201.690 x 134.460 um (27,119.24 um2) without its northeast quarter
[[goal]]
figure = "die_area_um2"
max = 27120.0

# Power in the sustained workload's steady state: 46.5 mW scaled by the clock, 49.24 mW, taken as 49.2
[[goal]]
figure = "power_mw"
max = 49.2

# Energy per decoded position in pJ, power times cycles a position times the period,
# at most as in the 1.0625 GHz grade; the power goal above binds first (1,394.7 pJ)
[[goal]]
figure = "energy_pj_per_position"
value = "power_mw * bench_cycles_per_position * 0.888889"
max = 1396.0
