# Flow settings of the compact derivative, chiusi_ldpc_compact, read by
# flow/settings.tcl after its own values, which are the 1.0625 GHz grade's.
# Its floorplan and pins stand in flow/floorplan_chiusi_ldpc_compact.tcl and
# flow/pins_chiusi_ldpc_compact.tcl, read in place of the L's. Each line here
# changes one setting; the specification's section on the derivative gives
# the reasons.

# A square core for 60% starting utilization, counted as the L's 46%. With
# 2.0's netlist (8,620.8 um2 of cells as scan twins and macros) the core
# needs 14,368 um2, 119.87 um a side: 444 rows and 2,220 sites, 119.88 um,
# and a die of 124.20 um with the margin.
set target_utilization 0.60
set frozen_outline {124.200 124.200}
set aspect_ratio 1.0

# The register-file fence keeps the L's 2,250 um2 in 43.2 x 52.0 um, wholly
# south of the posterior SRAMs' row and their halo, and each SRAM's centre
# at least 33 um from every edge (the floorplan script stops otherwise)
set rf_fence_size {43.2 52.0}
set sram_edge_distance 33.0

# Pins on the north edge for the input stream, on the south edge for the
# output stream, both on the vertical layers
set pin_ver_layers {M5 M7}
set stream_pin_pitch 0.48

# Spare groups: outside the register-file fence a grid of 17 by 15.5 um
# centred on the core, each point keeping to its own side of the fence; in the
# fence six groups at points of their own, three of them near its west edge,
# beside the 1 um strip of row between the fence and the west message SRAM's
# halo. The grid's points in the fence take no group. The farthest row point
# is then 13.47 um from a group, sampled every 0.25 um on every row of the
# floorplan (make spare-grid), against 14.40 um with the 17 um grid at {0 8.5}
# alone, whose fence took two columns by three rows; the six points came from
# a search of the reach over the rows with that grid's other groups fixed
# (record "Floorplan of the compact derivative").
set spare_pitch_y 15.5
set spare_grid_offset {0 0}
set spare_keep_fence_side 1
set spare_fence_points {9.1 10.0 25.3 11.0 35.3 26.2 9.1 27.5 27.6 41.7 9.1 45.7}

# Placement density: the rows outside the macros, halos and channels hold
# cells, spares and taps at about 0.66 to 0.68 at the floorplan
set place_density 0.72

# As in the 1.125 GHz grade: the register-file chains' scan output buffers
# in the fence, and those chains stitched again on the legal placement. The
# trial's longest register-file path (67.28 um) began with an entry whose
# output net ran 38.5 um to its scan successor.
set rf_scan_out_in_fence 1
set rf_scan_restitch 1

# The ECO stage, its reports and the clock trim time gates as sign-off does
# from the first layout, and no cell is downsized while setup fails
set eco_timing_as_signoff 1
set sizing_needs_setup 1

# The output queue's region: x from the die's centre line, y from the core's
# south edge, in um. Its 342 cells hold about 150 um2.
set output_queue_box {-12.0 0.0 12.0 11.84}

# The tree builder copies clock gates to sit by their registers. Without
# copies the tree had 1,164 buffers on 5 to 7 levels, and its registers' late
# arrivals at SS spread 65.9 ps at the clock-tree stage and 64.3 ps routed:
# gates that serve every check-node unit have registers over 95 x 96 um of
# the square, and the builder gave each of them 13 to 18 buffers. On the
# same placement with copies (281) it had 537 buffers on 5 to 6 levels and
# a spread of 47.0 ps at that stage.
set cts_clone_clock_gates 1

# Clock trim on the routed database, aiming at the tree's 30 ps. Without
# copies it stopped at 57.4 ps, since no clock cell at the early end could
# step further.
set clock_trim_spread 30

# Threshold trim of data cells after the clock trim, keeping the ECO stage's
# sizing margin: the repair of the earlier stages leaves the derivative
# nearly twice the L's SLVT cells and setup far over that margin, and an SLVT
# cell draws more internal power and leakage than its LVT flavour, where the
# derivative's power goal has the least margin of the three designs (record
# "SRAM timing checks derated: release 2.3").
set vt_trim_setup_margin 15

# M7 straps twice as dense as the L's. On the first trial the drop at the
# bump map's worst shifts reached 2.08% on VDD at the west SRAMs, most of it
# in the mesh that joins them to the nearest pads; more M7 straps carry part
# of that current beside M9 (in the L four times the M7 straps took about a
# fifth off the worst shift's drop).
set m7_strap {0.544 0.5 5.4 2.0}

# M5 straps twice as dense as the L's. With M5 on a 5.4 um pitch, rows that
# end at a posterior SRAM's outer flank drew their supply along the M1 and M2
# rails from a strap 3.3 to 4.0 um away, on one side only, and the tree put
# its strongest buffers there: at the three shifts over 2% the drop at those
# row ends stood 2.0 to 2.8 mV above the mesh's own in the same place (the
# solver's voltage map). On a 2.7 um pitch every row point lies within 2.7 um
# of a strap on each rail.
set m5_strap {0.12 0.072 2.7 0.300}
