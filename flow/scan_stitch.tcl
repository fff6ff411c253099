# Scan chains by location: 32 bands from south to north, each run east along its lower half and back west along its upper half

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set chain_length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
if {$chain_length > $scan_chain_limit} {
    error "[llength $flops] scan flip-flops need chains of $chain_length, over $scan_chain_limit"
}

proc centre {inst axis} {
    set box [$inst getBBox]
    expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}
proc by_axis {axis flops} {
    set keyed [lmap inst $flops { list [centre $inst $axis] [$inst getName] $inst }]
    lmap entry [lsort -real -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }
}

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
set by_height [by_axis y $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $by_height [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat [by_axis x [lrange $band 0 [expr {$half - 1}]]] [lreverse [by_axis x [lrange $band $half end]]]]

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
}
close $chain_list

# Tie cells and buffers that fed the scan outputs now drive nothing
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match TIE* $name] && ![string match BUF* $name]} continue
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
puts "scan: [llength $flops] flip-flops in $scan_chains chains of at most $chain_length"
