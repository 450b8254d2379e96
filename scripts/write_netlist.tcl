read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_FILE)
