# A routed database with the wires of one signal net taken away, for the
# check of the routed design to fail on.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_db $::env(FLOW_BUILD)/route.odb
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
        odb::dbWire_destroy [$net getWire]
        puts "fault: [$net getName] unrouted"
        break
    }
}
write_db $::env(FAULT_DB)
