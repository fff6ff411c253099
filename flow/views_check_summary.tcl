# Summary of the views' read-back: messages by log and step, every verdict, and the sessions that did not finish

set work [lindex $argv 0]
set logs {abstract netlist flat_func_SS model_func_SS flat_func_FF model_func_FF flat_shift_SS driven_func_SS
    driven_func_FF router_flat_func_SS router_flat_shift_SS signoff_ports}
set summary [open $work/views_check.txt w]
set failed 0

proc say {text} {
    puts $text
    puts $::summary $text
}

foreach log $logs {
    if {[catch {open $work/$log.log} source]} {
        say "FAIL $log: no log"
        incr failed
        continue
    }
    set lines [split [read $source] \n]
    close $source

    # Messages by step, the kit's own tagged by their code
    set step start
    set counts {}
    foreach line $lines {
        if {[regexp {^== (.*)$} $line -> step]} continue
        if {[regexp {^(?:Warning|Error)(?: (\d+))?:|^\[(WARNING|ERROR) ([A-Z]+-\d+)\]} $line -> sta_code level tool_code]} {
            set code [expr {$tool_code ne "" ? "$level $tool_code" : [string trim "[lindex [split $line :] 0]"]}]
            dict incr counts "$step: $code"
        }
    }
    say "== $log"
    if {![dict size $counts]} {
        say "  no warnings or errors"
    }
    dict for {key count} $counts {
        say "  $count x $key"
    }

    foreach line $lines {
        if {[regexp {^(PASS|FAIL) } $line -> verdict]} {
            say "  $line"
            if {$verdict eq "FAIL"} { incr failed }
        }
        if {[regexp {^(unannotated drivers|worst slack|tns) } $line]} {
            say "  $line"
        }
    }
    if {"== done" ni $lines} {
        say "FAIL $log: the session did not finish"
        incr failed
    }
}

say [expr {$failed ? "views check: $failed failed" : "views check: all passed"}]
close $summary
exit [expr {$failed != 0}]
