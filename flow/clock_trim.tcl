# Clock trim on the routed database: the clock cells that drive the latest
# and the earliest register clock pins at the slow corner change threshold
# flavour, faster or slower, until the registers' late arrivals at SS lie
# within clock_trim_spread. Then, with vt_trim_setup_margin, the threshold
# trim of data cells: SLVT cells whose paths keep that setup slack at SS
# take LVT. A flavour has the same footprint and pins in every threshold, so
# no wire changes and the ECO stage's extraction still holds. With both at 0
# the stage keeps the ECO stage's database as it is.

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners $cts_corners
set results $::env(FLOW_RESULTS)
set files {odb def v}

if {$clock_trim_spread == 0 && $vt_trim_setup_margin == 0} {
    foreach kind $files {
        file copy -force $results/5_eco.$kind $results/6_trim.$kind
    }
    set report [open $results/reports/clock_trim.txt w]
    puts $report "clock trim: off (clock_trim_spread 0), 6_trim is 5_eco"
    close $report
    exit
}

source $flow_dir/libraries.tcl
set_thread_count $threads
read_db $results/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
foreach corner $corners {
    read_spef -corner [lindex $corner 0] $results/5_eco_[lindex $corner 1].spef
}
# A grade with eco_timing_as_signoff times gates as sign-off does (tools/signoff_timing.tcl)
if {$eco_timing_as_signoff} {
    source [file join $flow_dir .. tools signoff_timing.tcl]
}
set block [ord::get_db_block]

# Register clock pins, without the SRAMs, the cell that drives each
# (driver_of) and the pins that each cell drives (driven)
set register_pins {}
set driven [dict create]
set driver_of [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend register_pins $pin
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { error "[get_full_name $pin] has no driver" }
    dict lappend driven [$driver getName] $pin
    dict set driver_of $pin [$driver getName]
}

# The flavours of a master, slowest first
set flavour_order {R L SL}
proc flavour_of {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return "" }
    list $stem $flavour
}
proc step_master {master direction} {
    lassign [flavour_of $master] stem flavour
    if {$stem eq ""} { return "" }
    set index [expr {[lsearch $::flavour_order $flavour] + $direction}]
    if {$index < 0 || $index >= [llength $::flavour_order]} { return "" }
    set name $stem[lindex $::flavour_order $index]
    if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
    return $name
}

proc late_arrivals {} {
    set times {}
    foreach pin $::register_pins {
        lappend times [list [get_property $pin arrival_max_rise] $pin]
    }
    lsort -real -index 0 $times
}
proc spread_of {times} {
    expr {[lindex $times end 0] - [lindex $times 0 0]}
}

# The latest or earliest arrival among one driver's registers
proc sink_end {pins late} {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {$late ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}
}
# Hold over the corners may not fall below the flow's margin, or below
# where it stood if it started lower
proc hold_slack {} {
    tcl::mathfunc::min {*}[lmap corner $::corners { worst_slack -min -corner [lindex $corner 0] }]
}
set hold_floor [expr {min([hold_slack], $hold_margin)}]

set report [open $results/reports/clock_trim.txt w]
set times [late_arrivals]
set start_spread [spread_of $times]
puts $report [format "clock trim: late arrivals at SS %.1f .. %.1f ps, spread %.1f ps, aim %.1f ps, hold kept over %.1f ps" \
    [lindex $times 0 0] [lindex $times end 0] $start_spread $clock_trim_spread $hold_floor]
set swaps {}
set stuck {}

# The clock cell that drives a clock cell's clock input, and the registers
# below a clock cell
proc is_clock_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match ICG* $master]}
}
proc upstream {inst} {
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set below [dict create]
proc clock_sinks {inst} {
    set name [$inst getName]
    if {[dict exists $::below $name]} { return [dict get $::below $name] }
    set sinks {}
    if {[dict exists $::driven $name]} { set sinks [dict get $::driven $name] }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal] || ![is_clock_cell [$iterm getInst]]} continue
            lappend sinks {*}[clock_sinks [$iterm getInst]]
        }
    }
    dict set ::below $name $sinks
    return $sinks
}

# One change a round, at the end farther from the median first. The cells
# tried are the drivers of the registers within 1 ps of that end, and the
# cell above each. A change stands if the spread does not widen, the cell's
# own registers move toward the middle, and hold keeps its margin.
for {set round 1} {$clock_trim_spread > 0 && $round <= $clock_trim_rounds} {incr round} {
    set spread [spread_of $times]
    if {$spread <= $clock_trim_spread} break
    set median [lindex $times [expr {[llength $times] / 2}] 0]
    set late_first [expr {[lindex $times end 0] - $median >= $median - [lindex $times 0 0]}]
    set done 0
    foreach late_side [list $late_first [expr {!$late_first}]] {
        set direction [expr {$late_side ? 1 : -1}]
        set order [expr {$late_side ? [lreverse $times] : $times}]
        set extreme [lindex $order 0 0]
        foreach entry [lrange $order 0 300] {
            if {abs([lindex $entry 0] - $extreme) > 1.0} break
            set cell [$block findInst [dict get $driver_of [lindex $entry 1]]]
            for {set level 0} {$level < 2 && $cell ne "" && [is_clock_cell $cell]} {incr level} {
                set name [$cell getName]
                set old [[$cell getMaster] getName]
                set new [step_master $old $direction]
                if {[dict exists $stuck $name,$direction] || $new eq ""} {
                    dict set stuck $name,$direction 1
                    set cell [upstream $cell]
                    continue
                }
                set sinks [clock_sinks $cell]
                set before_sinks [sink_end $sinks $late_side]
                replace_cell [get_cells $name] $new
                set after [late_arrivals]
                set moved [expr {$late_side ? $before_sinks - [sink_end $sinks 1] : [sink_end $sinks 0] - $before_sinks}]
                if {[spread_of $after] > $spread + 0.01 || $moved <= 0.01 || [hold_slack] < $hold_floor} {
                    replace_cell [get_cells $name] $old
                    dict set stuck $name,$direction 1
                    set cell [upstream $cell]
                    continue
                }
                lappend swaps [list $name $old $new]
                puts $report [format "round %d: %s %s -> %s (%d registers), spread %.1f -> %.1f ps" $round $name $old $new \
                    [llength $sinks] $spread [spread_of $after]]
                set times $after
                set done 1
                break
            }
            if {$done} break
        }
        if {$done} break
    }
    if {!$done} {
        puts $report "round $round: no clock cell at either end can change"
        break
    }
}
puts $report [format "clock trim: %d cells changed flavour, spread %.1f -> %.1f ps (%.1f .. %.1f ps)" [llength $swaps] \
    $start_spread [spread_of $times] [lindex $times 0 0] [lindex $times end 0]]
close $report

set list [open $results/reports/clock_trim_swaps.tsv w]
puts $list "instance\tbefore\tafter"
foreach swap $swaps { puts $list [join $swap \t] }
close $list

# Threshold trim of data cells. Each SLVT cell that is no register, clock
# gate or cell of the clock network, and is not fixed, takes LVT, the most
# slack first, and keeps it if the worst setup path through its output
# still has vt_trim_setup_margin at SS. Then setup over the whole block must
# keep that margin, or where it started if that was lower, and hold its
# floor, or the last changes are taken back.
if {$vt_trim_setup_margin > 0} {
    set setup_floor [expr {min([worst_slack -max], $vt_trim_setup_margin)}]
    set trim_report [open $results/reports/vt_trim.txt w]
    puts $trim_report [format "vt trim: before, setup %.1f ps at SS, hold %.1f ps, setup kept over %.1f ps" \
        [worst_slack -max] [hold_slack] $vt_trim_setup_margin]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[lindex [flavour_of $master] 1] ne "SL"} continue
        if {[$inst isFixed] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} continue
        set outputs [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set iterm
        }]
        if {[llength $outputs] != 1 || [[[lindex $outputs 0] getNet] getSigType] eq "CLOCK"} continue
        set new [step_master $master -1]
        if {$new eq ""} continue
        set pin [get_full_name [sta::db_to_sta_pin [lindex $outputs 0]]]
        set slack [get_property [get_pins $pin] slack_max]
        if {$slack eq "INF" || $slack eq ""} { set slack 1e6 }
        lappend candidates [list $slack [$inst getName] $master $new $pin]
    }
    set vt_swaps {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack name old new pin
        if {$slack < $vt_trim_setup_margin} break
        replace_cell [get_cells $name] $new
        set after [get_property [get_pins $pin] slack_max]
        if {$after ne "INF" && $after ne "" && $after < $vt_trim_setup_margin} {
            replace_cell [get_cells $name] $old
        } else {
            lappend vt_swaps [list $name $old $new]
        }
    }
    set taken_back 0
    while {[llength $vt_swaps] > 0 && ([worst_slack -max] < $setup_floor || [hold_slack] < $hold_floor)} {
        lassign [lindex $vt_swaps end] name old new
        replace_cell [get_cells $name] $old
        set vt_swaps [lrange $vt_swaps 0 end-1]
        incr taken_back
    }
    puts $trim_report [format "vt trim: %d of %d SLVT data cells took LVT (%d taken back), setup %.1f ps at SS, hold %.1f ps" \
        [llength $vt_swaps] [llength $candidates] $taken_back [worst_slack -max] [hold_slack]]
    close $trim_report
    set list [open $results/reports/vt_trim_swaps.tsv w]
    puts $list "instance\tbefore\tafter"
    foreach swap $vt_swaps { puts $list [join $swap \t] }
    close $list
}

write_db $results/6_trim.odb
write_def $results/6_trim.def
write_verilog -remove_cells [concat $physical_cells $fill_cells] $results/6_trim.v

source $flow_dir/report.tcl
report_stage $results/reports/trim
set file [open $results/reports/trim.txt a]
foreach corner $corners {
    puts $file [format "%s setup %.1f ps, hold %.1f ps" [lindex $corner 1] \
        [worst_slack -max -corner [lindex $corner 0]] [worst_slack -min -corner [lindex $corner 0]]]
}
close $file
report_clock_pins $results/reports/trim_clock_pins.txt
