# The register file's scan chains stitched again on the legal placement.
# The chains were stitched after the first global placement, and the
# timing-driven placement then moved their flip-flops, so that some links ran
# across the fence. A link is the entry's own output net, and the register
# file's wire rule counts that net whole. Each chain keeps its scan input and
# its scan output buffer; its flip-flops are banded again from south to north
# and each chain runs east along the lower half of its band and back west.
# Sourced by flow/place.tcl after scan_stitch.tcl's procedures are defined.

# The chains as stitched, from the stitch list
set stitch_list [open $results/reports/scan_chains.tsv]
gets $stitch_list
set old_chains [dict create]
while {[gets $stitch_list line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend old_chains $chain $name
}
close $stitch_list

set rf_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
            && [string first "$rf_module." [$inst getName]] == 0} {
        lappend rf_flops $inst
    }
}
set rf_chain_count 0
set rf_count 0
dict for {chain names} $old_chains {
    if {[string first "$rf_module." [lindex $names 0]] == 0} {
        incr rf_chain_count
        incr rf_count [llength $names]
    }
}
if {$rf_count != [llength $rf_flops]} {
    error "scan restitch: the stitch list has $rf_count register-file flip-flops, the design [llength $rf_flops]"
}
set rf_length [llength [dict get $old_chains 0]]
set new_orders [banded_chains $rf_flops $rf_chain_count $rf_length]
set link_nets {}

# Every old link is taken up before any new one is made, since a flip-flop
# may move to another chain
set heads {}
set tails {}
for {set chain 0} {$chain < $rf_chain_count} {incr chain} {
    set old [dict get $old_chains $chain]
    set head [[[$block findInst [lindex $old 0]] findITerm SI] getNet]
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
for {set chain 0} {$chain < $rf_chain_count} {incr chain} {
    foreach name [dict get $old_chains $chain] {
        set iterm [[$block findInst $name] findITerm SI]
        lappend link_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    set tail [lindex $tails $chain]
    lappend link_nets [[$tail getNet] getName]
    $tail disconnect
}
for {set chain 0} {$chain < $rf_chain_count} {incr chain} {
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
for {set chain 0} {$chain < $rf_chain_count} {incr chain} {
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
set stitch_list [open $results/reports/scan_chains.tsv w]
puts $stitch_list "chain\tposition\tinstance"
dict for {chain names} $old_chains {
    if {$chain < $rf_chain_count} {
        set names [lmap inst [lindex $new_orders $chain] { $inst getName }]
    }
    set position 0
    foreach name $names {
        puts $stitch_list "$chain\t$position\t$name"
        incr position
    }
}
close $stitch_list
puts "scan restitch: $rf_chain_count register-file chains of $rf_length stitched again on the legal placement, $removed_buffers link buffers and inverters removed"
