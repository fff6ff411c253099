# Scan chains by location. The register file's flip-flops form chains of their
# own inside its fence, so that no entry's output net leaves the fence for a
# scan link. Each set is cut into bands from south to north, and each chain
# runs east along the lower half of its band and back west along the upper half.

set rf_flops {}
set other_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[string first "$rf_module." [$inst getName]] == 0} {
        lappend rf_flops $inst
    } else {
        lappend other_flops $inst
    }
}
set flop_count [expr {[llength $rf_flops] + [llength $other_flops]}]
set chain_length [expr {int(ceil($flop_count / double($scan_chains)))}]
set rf_chains [expr {int(ceil([llength $rf_flops] / double($chain_length)))}]
set other_chains [expr {$scan_chains - $rf_chains}]
set other_length [expr {int(ceil([llength $other_flops] / double($other_chains)))}]
foreach length [list $chain_length $other_length] {
    if {$length > $scan_chain_limit} {
        error "$flop_count scan flip-flops need chains of $length, over $scan_chain_limit"
    }
}

proc centre {inst axis} {
    set box [$inst getBBox]
    expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}
proc by_axis {axis flops} {
    set keyed [lmap inst $flops { list [centre $inst $axis] [$inst getName] $inst }]
    lmap entry [lsort -real -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }
}
proc snake {band} {
    set half [expr {[llength $band] / 2}]
    concat [by_axis x [lrange $band 0 [expr {$half - 1}]]] [lreverse [by_axis x [lrange $band $half end]]]
}

# Chains of one set: bands of equal count from south to north
proc banded_chains {flops chains length} {
    set by_height [by_axis y $flops]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend orders [snake [lrange $by_height [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
    }
    return $orders
}

set chain_orders [concat [banded_chains $rf_flops $rf_chains $chain_length] \
    [banded_chains $other_flops $other_chains $other_length]]

# The net on a pin, made where the pin has none
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_list [open $results/reports/scan_chains.tsv w]
puts $chain_list "chain\tposition\tinstance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chain_orders $chain]

    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$scan_in eq "NULL"} {
        set scan_in [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $scan_in
    }
    set previous $scan_in
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "scan_chain_${chain}_$position"]
        puts $chain_list "$chain\t$position\t[$inst getName]"
        incr position
    }

    # The port's tie-off driver gives way to a buffer from the chain's last flip-flop
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out

    # A register-file chain leaves the fence through its buffer, so that the
    # last entry's output net stays inside
    if {$chain < $rf_chains} {
        [$block findGroup $rf_fence_name] addInst $buffer
    }
}
close $chain_list

# Tie cells and buffers that fed the scan outputs now drive nothing. Spare
# cells, marked dont_touch, stay.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match TIE* $name] && ![string match BUF* $name] || [$inst isDoNotTouch]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}
global_connect
puts "scan: $flop_count flip-flops in $scan_chains chains, $rf_chains of them inside the register-file fence, of at most [expr {max($chain_length, $other_length)}]"
