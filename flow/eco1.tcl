# Metal-only change 1 on the routed base: spares connected, touched nets routed again

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners $cts_corners
source $flow_dir/libraries.tcl
source $flow_dir/eco1_edits.tcl
set_thread_count $threads
set base $::env(ECO_BASE)
set results $::env(FLOW_RESULTS)
file mkdir $results/reports

read_db $base/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# The base routes every touched net on M2 to M4. With no global-route
# capacity above M4 the router keeps them there, but for one 1.3 um jog on M5
# beside the flag flop's scan input (run 37).
set_global_routing_layer_adjustment M5-M7 1.0

# Connections, and the touched nets' wires taken up
global_route -start_incremental
set touched [apply_eco_edits $block]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $eco_spares] spares used, [llength $touched] nets touched"
global_route -end_incremental
detailed_route -output_drc $results/reports/eco1_drc.rpt

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $physical_cells $fill_cells] $results/final.v

# Used spares, the registers they become, touched nets and the new stitch
# list, for the checks
set out [open $results/reports/spares_used.tsv w]
puts $out "group\tinstance\tmaster\trole"
dict for {name role} $eco_spares {
    regexp {^(spare_[0-9]+)_} $name -> group
    puts $out "$group\t$name\t[[[$block findInst $name] getMaster] getName]\t$role"
}
close $out
set out [open $results/reports/registers.tsv w]
puts $out "instance\tregister"
dict for {name register} $eco_registers {
    puts $out "$name\t$register"
}
close $out
set out [open $results/reports/nets_touched.txt w]
puts $out [join $touched \n]
close $out

lassign $eco_chain chain_id place flop
set in [open $base/reports/scan_chains.tsv]
set out [open $results/reports/scan_chains.tsv w]
puts $out [gets $in]
while {[gets $in line] >= 0} {
    lassign [split $line \t] chain position instance
    if {$chain == $chain_id && $position >= $place} {
        if {$position == $place} {
            puts $out "$chain\t$position\t$flop"
        }
        incr position
    }
    puts $out "$chain\t$position\t$instance"
}
close $in
close $out
