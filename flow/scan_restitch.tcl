# The register file's scan chains stitched again on the legal placement.
# The chains were stitched after the first global placement, and the
# timing-driven placement then moved their flip-flops, so that some links ran
# across the fence. A link is the entry's own output net, and the register
# file's wire rule counts that net whole. Each chain keeps its scan input and
# its scan output buffer; its flip-flops are banded again from south to north
# and each chain runs east along the lower half of its band and back west.
# Sourced by flow/place.tcl in the session where scan_stitch.tcl ran, whose
# procedures and chain orders it takes.

# The chains as scan_stitch.tcl stitched them (chain_orders), its
# register-file flip-flops (rf_flops), their chain count (rf_chains) and
# length (chain_length), banded again on the legal placement
set new_orders [banded_chains $rf_flops $rf_chains $chain_length]
set link_nets {}

# Every old link is taken up before any new one is made, since a flip-flop
# may move to another chain
set heads {}
set tails {}
for {set chain 0} {$chain < $rf_chains} {incr chain} {
    set head [[[lindex $chain_orders $chain 0] findITerm SI] getNet]
    # The scan output's buffer, wherever repair left it on the last link
    set tail ""
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set tail [[$iterm getInst] findITerm A] }
    }
    if {$head eq "NULL" || $tail eq ""} {
        error "scan restitch: chain $chain has no scan input net or no scan output buffer"
    }
    lappend heads $head
    lappend tails $tail
}
for {set chain 0} {$chain < $rf_chains} {incr chain} {
    foreach inst [lindex $chain_orders $chain] {
        set iterm [$inst findITerm SI]
        lappend link_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    set tail [lindex $tails $chain]
    lappend link_nets [[$tail getNet] getName]
    $tail disconnect
}
for {set chain 0} {$chain < $rf_chains} {incr chain} {
    set previous [lindex $heads $chain]
    set position 0
    foreach inst [lindex $new_orders $chain] {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "scan_chain_${chain}_$position"]
        incr position
    }
    [lindex $tails $chain] connect $previous
}

# Buffers and inverters that repair put on the old links and that now drive
# nothing go, and so do those before them
set removed_buffers 0
while {[llength $link_nets]} {
    set next {}
    foreach name [lsort -unique $link_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        incr loads [llength [$net getBTerms]]
        if {$loads || $driver eq ""} continue
        set master [[$driver getMaster] getName]
        if {!([string match BUF* $master] || [string match INV* $master]) || [$driver isDoNotTouch]} continue
        lappend next [[[$driver findITerm A] getNet] getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed_buffers
    }
    set link_nets $next
}

# Each new chain, link by link, from its scan input to its scan output
for {set chain 0} {$chain < $rf_chains} {incr chain} {
    set previous [lindex $heads $chain]
    foreach inst [lindex $new_orders $chain] {
        if {[[$inst findITerm SI] getNet] ne $previous} {
            error "scan restitch: chain $chain is broken at [$inst getName]"
        }
        set previous [[$inst findITerm QN] getNet]
    }
    if {[[lindex $tails $chain] getNet] ne $previous} {
        error "scan restitch: chain $chain does not reach its scan output buffer"
    }
    if {[llength [$previous getITerms]] < 2} {
        error "scan restitch: chain $chain's scan output buffer was removed"
    }
}

# The stitch list with the new register-file chains
set chain_orders [concat $new_orders [lrange $chain_orders $rf_chains end]]
set stitch_list [open $results/reports/scan_chains.tsv w]
puts $stitch_list "chain\tposition\tinstance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set position 0
    foreach inst [lindex $chain_orders $chain] {
        puts $stitch_list "$chain\t$position\t[$inst getName]"
        incr position
    }
}
close $stitch_list
puts "scan restitch: $rf_chains register-file chains of $chain_length stitched again on the legal placement, $removed_buffers link buffers and inverters removed"
