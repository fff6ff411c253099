# Flow settings of chiusi_ldpc, by stage

# Platform
set platform_dir $::env(PLATFORM_DIR)
set threads $::env(FLOW_THREADS)
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set flavours {L R SL}
set tap_master TAPCELL_ASAP7_75t_R
set physical_cells {TAPCELL_ASAP7_75t_R}

# Corners by name and Liberty tag; placement is timed at the slow one alone
set corners {{slow SS}}

# Floorplan: an L of 1.5:1 with its northeast quarter removed, sized for 46%
set target_utilization 0.46
# Fixed at RTL freeze from the first synthesis (runs, run 01)
set frozen_outline {201.690 134.460 100.872 67.230}
set aspect_ratio 1.5
set core_margin 2.16
set rf_module u_post_rf
set rf_fence_size {45.0 50.0}
set rf_fence_name rf_fence
set macro_halo 2.0
# Each posterior SRAM's 210 pins climb to M5 in the channel east of it; at
# 5 um the router left pin-access faults there, at 10 um none.
set posterior_channel 10.0
set message_channel 3.0
set short_row 14.0
set tap_distance 25.0

# Spare cells, a group at every point of a 17 um grid, in the netlist's
# main flavour. The kit has no two-input multiplexer, so AO22 with one of the
# inverters on its select stands in for one.
set spare_pitch 17.0
# The grid's pitch in y where it differs from spare_pitch, and its offset in
# x and y from its place centred on the core, in um
set spare_pitch_y ""
set spare_grid_offset {0 0}
# Whether a grid point outside the register-file fence keeps its group out
# of it (flow/spares.tcl); release 2.0 took the nearest place on either side
set spare_keep_fence_side 0
# Points of the fence's own groups, x y pairs in um from the fence's
# south-west corner, in place of the grid's points in it; empty, the one
# grid serves the fence too
set spare_fence_points ""
set spare_flavour R
set spare_group {INVx1 2 BUFx2 1 NAND2x1 1 NOR2x1 1 AO32x1 1 OAI22x1 1 XOR2x2 1 AO22x1 1 SDFHx1 1 ICGx2 1}
set spare_tie TIELOx1

# Pins
set pin_hor_layers {M4 M6}
set pin_corner_avoidance 2.0
set pin_depth 0.2

# Power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
# Sign-off feeds the grid at bumps 50 um apart on each rail. With 1.6 um
# straps on a 10.8 um pitch the drop was 7.9% on VSS, 2.3% on average, and
# 3.1% even with a feed on every M9 strap every 10 um. M8 and M9 now take
# straps of their maximum width on a 6 um pitch, and M7 joins M6 to M8
# twice as often.
set m7_strap {0.544 0.5 10.8 2.0}
set m8_strap {2.0 1.0 6.0 1.0}
set m9_strap {2.0 1.0 6.0 3.0}
set sram_grid_halo 0.5
# Each SRAM draws about 7 mW in sign-off (its Liberty and 1.5 mW), so its
# own straps stand twice as close as the core's.
set macro_m5_strap {0.12 0.072 1.08 0.3}
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# Scan
set scan_chains 32
set scan_chain_limit 350
set scan_cell SDFHx1_ASAP7_75t
set scan_enable_port scan_en
# Whether the register-file chains' scan output buffers join the fence, and
# whether those chains are stitched again on the legal placement. Release
# 2.0 did neither.
set rf_scan_out_in_fence 0
set rf_scan_restitch 0

# Placement and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHLx* DLLx* SDFL*}
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set place_seed 1
# A bound of 450 ps on the register file's entry-to-capture paths during
# placement took their longest way from 65 um to 42 um, but counted with each
# net's whole route one path still had 63.7 um (run 16). At 400 ps it had
# 54.9 um, and setup gained 23 ps (run 17). At 250 ps the capture registers
# moved so far from the check-node units that setup lost 90 ps. With six
# spare groups fixed inside the fence, 400 ps left one path at 63.3 um and
# 370 ps brought it to 55.8 um (runs 27 and 29).
set rf_entry_cells u_post_rf.g_entry*
set rf_capture_cells u_post_rf.g_read*
set rf_placement_bound 370

# Clock tree: the slow corner for setup, the fast one for hold as well. The
# platform's clock wire of 51 ohm/um is replaced by M5, on which the tree runs.
set cts_corners {{slow SS} {fast FF}}
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_wire_layer M5
set cts_max_skew 30
# Whether the tree builder may copy clock gates to sit by their registers;
# release 2.0 built the tree on the netlist's gates alone
set cts_clone_clock_gates 0
# Sign-off holds every clock pin to 60 ps at the typical corner, and the tree is
# built to meet that at the slow one. Built to 60, the routed tree reached
# 61.1 ps at two clock-gate pins (run 07), so the builder aims 10 ps lower.
set cts_max_sink_slew 50
set cts_max_slew 45
set clock_leaf_slew 45
set clock_pin_slew_limit 60
set sram_clock_pin_names {rclk wclk}
set sram_clock_buffer BUFx16f_ASAP7_75t_R
set sram_feed_lead 30
set setup_margin 10
set hold_margin 10

# Routing. Each flavour's cells need fill of their own implant.
set layer_adjustment 0.25
set fill_cells {}
foreach flavour $flavours {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${fill}_ASAP7_75t_$flavour
    }
}

# ECO on the routed database. Sizing after the repair gives setup slack to
# smaller cells and higher thresholds. Asked to keep 20 ps, it changed no
# cell at all; at 15 ps it resizes about 4,500, and 5 ps stay over the
# margin for the wires that are routed again.
set recover_power_percent 100
set sizing_setup_margin 15
# Whether the ECO stage, its reports and the clock trim time gates as
# sign-off does, each input of a gate on its own (tools/signoff_timing.tcl).
# Release 2.0 kept the router's own timing.
set eco_timing_as_signoff 0
# Whether sizing waits for setup to pass after the repair. Release 2.0
# sized in any case, and its setup passed before sizing.
set sizing_needs_setup 0
# After sizing, sign-off read hold at FF 1.4 ps below the router on a scan
# input's path (8.7 ps), so the stage aims 2 ps over the flow's hold margin,
# which takes 27 buffers.
set eco_hold_margin 12

# Clock trim on the routed database (flow/clock_trim.tcl): the aim for the
# registers' late clock spread at SS in ps, 0 for no trim as in release 2.0,
# and the most cells that change flavour
set clock_trim_spread 0
set clock_trim_rounds 100
# Threshold trim of data cells in the same stage: the setup slack in ps that
# an SLVT cell's paths must keep at SS for it to take LVT, 0 for none as in
# release 2.0. The ECO stage's power recovery is meant to give such cells
# higher thresholds, but on the derivative's layouts it changes no cell.
set vt_trim_setup_margin 0

# Grade variables. These values are the 1.0625 GHz grade's, release 2.0's.
# A grade that changes a setting does so in flow/grade_GRADE.tcl, read here
# for the grade that FLOW_GRADE names, and in no other file.
if {[info exists ::env(FLOW_GRADE)]} {
    set grade_settings [file join [file dirname [info script]] grade_$::env(FLOW_GRADE).tcl]
    if {[file exists $grade_settings]} {
        source $grade_settings
    }
}
