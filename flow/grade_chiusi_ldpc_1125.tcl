# Flow settings of the 1.125 GHz grade, chiusi_ldpc_1125, read by
# flow/settings.tcl after its own values, which are the 1.0625 GHz grade's.
# Each line here changes one of them; the specification's section on the
# grade gives the reasons.

# No cell is downsized while setup fails after the ECO stage's repair
set sizing_needs_setup 1

# The router read 5.5 ps less setup than sign-off on run 66's layout, since
# it times a gate's inputs on one net as switching together. With
# eco_timing_as_signoff at 1 the ECO stage made the same netlist with other
# detailed routes, whose hold at FF sign-off read 0.4 ps lower (run 69), and
# release 2.1 was signed off on run 66's layout, so the grade keeps the
# router's own timing here.

# The register file's wire rule counts an entry's output net whole, scan
# links included. Run 65's longest path (63.19 um) was the last entry of a
# chain driving the scan output buffer at the west edge, and the next
# (58.55 um) a link across the fence after the timing-driven placement.
set rf_scan_out_in_fence 1
set rf_scan_restitch 1

# Run 65's register clock spread was 44.5 ps at SS: the register file's
# entries came latest and a few check-node gates earliest. The clock trim
# steps the flavours of their clock drivers on the routed database.
set clock_trim_spread 34
