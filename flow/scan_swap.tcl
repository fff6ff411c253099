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
