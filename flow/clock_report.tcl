# Clock arrival at every register and SRAM clock pin of the final database, at the slow and fast corners

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners $cts_corners
source $flow_dir/libraries.tcl
set_thread_count $threads
set results $::env(FLOW_RESULTS)
if {[info exists ::env(CLOCK_REPORT_DIR)]} {
    set report_dir $::env(CLOCK_REPORT_DIR)
} else {
    set report_dir $results/reports
}
file mkdir $report_dir

read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
foreach corner $corners {
    read_spef -corner [lindex $corner 0] $results/5_eco.spef
}

# Every driver with a load must have its extracted wires, or the arrivals are
# estimates. Unloaded outputs (adder carries, unused SRAM read bits) have none.
set block [ord::get_db_block]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found 0 partially} $annotation]} {
    error "partial parasitics on the final database:\n$annotation"
}
foreach {line name} [regexp -all -line -inline {^\s+(\S+/\S+)$} $annotation] {
    set slash [string last / $name]
    set iterm [[$block findInst [string range $name 0 $slash-1]] findITerm [string range $name $slash+1 end]]
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "$name drives a load and has no parasitics"
    }
}

# Sinks: flip-flop clock pins, and the clock pins of the macros
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
set macro_masters [lsort -unique $macro_masters]

set register_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
        lappend register_pins $pin
    }
}
set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock==1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        lappend sram_pins $pin
    }
}
if {![llength $register_pins] || ![llength $sram_pins]} {
    error "found [llength $register_pins] register and [llength $sram_pins] SRAM clock pins"
}

# Early and late arrival of the rising clock edge at one pin, in ps
proc rise_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival of clk at [get_full_name $pin] in $scene:\n$text"
    }
    list $early $late
}

# One line a pin, early and late at each corner
set arrivals [dict create]
set table [open $report_dir/clock_arrival_pins.tsv w]
set header {pin kind}
foreach corner $corners {
    lassign $corner scene tag
    lappend header ${tag}_early ${tag}_late
}
puts $table [join $header \t]
foreach kind {register sram} pins [list $register_pins $sram_pins] {
    foreach pin $pins {
        set line [list [get_full_name $pin] $kind]
        foreach corner $corners {
            lassign $corner scene tag
            lassign [rise_arrival $pin $scene] early late
            dict lappend arrivals $tag,$kind,early $early
            dict lappend arrivals $tag,$kind,late $late
            lappend line $early $late
        }
        puts $table [join $line \t]
    }
}
close $table

# Minimum, mean and maximum by corner and kind, and each SRAM pin against the registers
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set summary [open $report_dir/clock_arrival.txt w]
puts $summary "clock arrival of the rising edge of clk in ps, [llength $register_pins] register and [llength $sram_pins] SRAM clock pins"
puts $summary [format "%-6s %-9s %-7s %8s %8s %8s %8s" corner sinks arrival min mean max spread]
foreach corner $corners {
    set tag [lindex $corner 1]
    foreach kind {register sram} {
        foreach side {early late} {
            set values [dict get $arrivals $tag,$kind,$side]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $summary [format "%-6s %-9s %-7s %8.1f %8.1f %8.1f %8.1f" $tag $kind $side $low [mean $values] $high \
                [expr {$high - $low}]]
        }
    }
}

# The port budgets count from the registers' mean, midway between early and late
foreach corner $corners {
    set tag [lindex $corner 1]
    set early_mean [mean [dict get $arrivals $tag,register,early]]
    set late_mean [mean [dict get $arrivals $tag,register,late]]
    puts $summary [format "%-6s registers' mean midway between early and late %7.1f" $tag [expr {($early_mean + $late_mean) / 2}]]
}
foreach corner $corners {
    set tag [lindex $corner 1]
    set late_mean [mean [dict get $arrivals $tag,register,late]]
    foreach pin $sram_pins late [dict get $arrivals $tag,sram,late] {
        puts $summary [format "%-6s %-48s late %7.1f (%+6.1f from the registers' late mean)" $tag [get_full_name $pin] \
            $late [expr {$late - $late_mean}]]
    }
}

# Spare clock gates against the register tree. A metal-only change clocks a
# spare group from the nearest leaf buffer that has no clock gate above it.
proc from_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set leaves [dict create]
foreach pin $register_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]] && [from_port [[$driver findITerm A] getNet]]} {
            dict set leaves [$driver getName] $driver
        }
    }
}
set distances {}
foreach inst [$block getInsts] {
    if {![string match spare_*_icg_0 [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set nearest ""
    dict for {name leaf} $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double([$block getDbUnitsPerMicron])}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest ne ""} { lappend distances $nearest }
}
if {[llength $distances]} {
    puts $summary [format "spare clock gates %d, ungated leaf buffers %d, nearest leaf %.1f um at most and %.1f um on average" \
        [llength $distances] [dict size $leaves] [tcl::mathfunc::max {*}$distances] [mean $distances]]
}
close $summary
