# Metal-only change 1: the output queue's frame flag on spare group 50
#
# The flag (u_output.frame_unconverged) shares the beat counter's clock gate,
# whose enable is exactly the flag's (a beat issued, or reset). Three nets of
# the base carry what it needs, each with reset already folded in:
#   _17990_  beat_last & !rst         (out_last's and skid_last's next value)
#   _18004_  entry flag & !rst        (skid_unconverged's next value)
#   net241   rst                      (buffered reset of the output queue)
# so that, with the flop's QN as !flag,
#   next  = !last & (!rst & flag | entry)     AO22 (INV, NOR2)
#   beat  = last & flag | entry               AO32 (INV)
# and beat replaces _18004_ at skid_unconverged and out_unconverged's AO32.
# The flop joins chain 28 between beat[0] and beat[1], which share its gate.

# Used spares and what each becomes
set eco_spares {
    spare_50_sdfh_0 {frame flag}
    spare_50_inv_0  {beat_last inverter}
    spare_50_inv_1  {frame flag inverter}
    spare_50_nor2_0 {frame flag held out of reset}
    spare_50_ao22_0 {frame flag next value}
    spare_50_ao32_0 {beat flag with the frame flag on the last beat}
}

# Instance, pin, net; a net that the base lacks is created
set eco_pins {
    spare_50_sdfh_0 CLK _08751_
    spare_50_sdfh_0 SE  net1286
    spare_50_sdfh_0 SI  _00001_
    spare_50_sdfh_0 D   u_output.frame_unconverged_next
    spare_50_sdfh_0 QN  u_output.frame_unconverged_n
    {u_output.beat\[1\]$_DFFE_PP_} SI u_output.frame_unconverged_n
    spare_50_inv_1  A   u_output.frame_unconverged_n
    spare_50_inv_1  Y   u_output.frame_unconverged
    spare_50_inv_0  A   _17990_
    spare_50_inv_0  Y   u_output.beat_last_n
    spare_50_nor2_0 A   net241
    spare_50_nor2_0 B   u_output.frame_unconverged_n
    spare_50_nor2_0 Y   u_output.frame_unconverged_kept
    spare_50_ao22_0 A1  u_output.beat_last_n
    spare_50_ao22_0 A2  u_output.frame_unconverged_kept
    spare_50_ao22_0 B1  u_output.beat_last_n
    spare_50_ao22_0 B2  _18004_
    spare_50_ao22_0 Y   u_output.frame_unconverged_next
    spare_50_ao32_0 A1  _17990_
    spare_50_ao32_0 A2  u_output.frame_unconverged
    spare_50_ao32_0 A3  u_output.frame_unconverged
    spare_50_ao32_0 B1  _18004_
    spare_50_ao32_0 B2  _18004_
    spare_50_ao32_0 Y   u_output.beat_unconverged
    {u_output.skid_unconverged$_DFFE_PP_} D u_output.beat_unconverged
    _41025_         B2  u_output.beat_unconverged
}

# The RTL register that each used spare flop becomes
set eco_registers {
    spare_50_sdfh_0 u_output.frame_unconverged
}

# The chain that the flop joins, and its place there
set eco_chain {28 125 spare_50_sdfh_0}

# Applies the edits to the open block and returns the nets whose pins changed
proc apply_eco_edits {block} {
    set touched {}
    dict for {name role} $::eco_spares {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: no spare $name" }
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            $net setDoNotTouch 0
            lappend touched [$net getName]
            $iterm disconnect
        }
    }
    foreach {name pin net_name} $::eco_pins {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: no instance $name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: no pin $name/$pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend touched [$old getName]
            $iterm disconnect
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        }
        $iterm connect $net
        lappend touched $net_name
    }
    return [lsort -unique $touched]
}
