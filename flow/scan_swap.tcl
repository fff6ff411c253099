# Scan flip-flops: every DFFHQNx1 becomes the SDFHx1 of its flavour, with SE on scan_en and SI open until stitching

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "no net $scan_enable_port"
}
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $name -> flavour]} continue
    set scan_master [[ord::get_db] findMaster ${scan_cell}_$flavour]

    # A new instance takes the old one's place and nets, since the masters' pins differ
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan_inst }
    incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped for $scan_cell"

# Clock gates that synthesis inferred come with their test enable tied low.
# In shift mode their registers would get no clock, so every gate's SE goes
# to scan_en, and a tie cell left without loads goes away.
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
    if {$net ne "NULL"} { lappend ties $net }
}
set removed 0
foreach net [lsort -unique $ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    foreach driver $drivers {
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "scan: $gates clock gates moved to $scan_enable_port, $removed tie cells removed"
