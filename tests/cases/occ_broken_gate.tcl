set_thread_count 4
read_db $::env(OCC_BROKEN_INPUT)
set block [ord::get_db_block]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

# REPLACE EACH PULSE GATE
# An AND gate takes the place and the nets of each controller's clock gate,
# so the enable reaches the clock without the latch, as the RTL case
# awb_occ_no_latch.v does.
set gates {}
foreach prefix {u_core_occ u_host_occ} {
    set name $prefix.u_pulse_gate.u_icg
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "no instance $name"
    }
    set clock_net [[$gate findITerm CLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set output_net [[$gate findITerm GCLK] getNet]
    set tie_net [[$gate findITerm SE] getNet]
    lassign [$gate getLocation] x y
    # The tree stage left the clock nets untouchable.
    foreach net [list $clock_net $enable_net $output_net] {
        $net setDoNotTouch 0
    }
    $gate setDoNotTouch 0
    odb::dbInst_destroy $gate

    set replacement [odb::dbInst_create $block $and_master $name]
    [$replacement findITerm A] connect $clock_net
    [$replacement findITerm B] connect $enable_net
    [$replacement findITerm Y] connect $output_net
    $replacement setLocation $x $y
    $replacement setPlacementStatus PLACED
    dict set gates $name [$tie_net getName]
    puts "replaced the clock gate of $prefix with an AND gate"
}

write_db $::env(OCC_BROKEN_OUTPUT)
write_verilog $::env(OCC_BROKEN_NETLIST)

# PARASITICS
# The extracted parasitics are kept, with the gate's pins renamed to the
# AND gate's. Its test enable pin becomes an inner node of the tie net, so
# the parasitics read back without a warning.
set input [open $::env(OCC_BROKEN_SPEF_INPUT)]
set output [open $::env(OCC_BROKEN_SPEF) w]
set ids {}
set map {}
set gate_ids {}
while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
        set name [string map {\\ {}} $name]
        dict set ids $name $id
    }
    if {[string match {\*D_NET *} $line]} {
        break
    }
    puts $output $line
}
dict for {name tie_net} $gates {
    if {![dict exists $ids $name] || ![dict exists $ids $tie_net]} {
        error "$name or $tie_net is not in the name map"
    }
    lappend gate_ids [dict get $ids $name]
    set id [dict get $ids $name]
    lappend map *$id:CLK *$id:A *$id:ENA *$id:B *$id:GCLK *$id:Y *$id:SE *[dict get $ids $tie_net]:900001
}
set pattern [join $gate_ids |]
while {1} {
    if {![regexp "^\\*I \\*($pattern):SE " $line]} {
        set line [string map $map $line]
        regsub "^(\\*I \\*($pattern):\[ABY\] I \\*D )ICGx2_ASAP7_75t_SL" $line {\1AND2x2_ASAP7_75t_L} line
        puts $output $line
    }
    if {[gets $input line] < 0} {
        break
    }
}
close $input
close $output
puts "parasitics written with the AND gates' pins"
