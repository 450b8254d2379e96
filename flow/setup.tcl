# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
set_thread_count $::env(THREADS)

# DESIGN
if {[info exists ::env(START_DB)]} {
    read_db $::env(START_DB)
} else {
    read_verilog $::env(SYNTH_NETLIST)
    link_design $::env(DESIGN_TOP)
}

# CONSTRAINTS
# The flow leaves scan_en switching, so that repair sees the shift paths too.
set ::scan_en_free 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7; M8 and M9 carry the supply mesh alone.
# The floorplan sets them once it has made the tracks.
set routing_layers M2-M7
if {[info exists ::env(START_DB)]} {
    set_routing_layers -signal $routing_layers -clock $routing_layers
}
set_dont_use $::env(DONT_USE_CELLS)

# SAVE A STAGE
proc save_stage {name} {
    set build $::env(FLOW_BUILD)
    write_db $build/$name.odb.partial
    write_def $build/$name.def.partial
    # Taps, fillers and decaps have no function and stay out of the netlist.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $build/$name.v.partial
    file rename -force $build/$name.v.partial $build/$name.v
    file rename -force $build/$name.def.partial $build/$name.def
    file rename -force $build/$name.odb.partial $build/$name.odb
}

# STAGE SUMMARY
# Cells by threshold, areas and the utilization of the L, whose notch is the
# placement blockage at the top-right corner of the die.
proc report_summary {stage file} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set counts [dict create SLVT 0 LVT 0 tap 0 macro 0]
    set cell_area 0.0
    set all_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        set all_area [expr {$all_area + $area}]
        if {[$master isBlock]} {
            dict incr counts macro
        } elseif {[string match TAPCELL* $name] || [string match FILLER* $name]} {
            dict incr counts tap
        } else {
            dict incr counts [expr {[string match *_SL $name] ? "SLVT" : "LVT"}]
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set die [$block getDieArea]
    set l_area [expr {[$die dx] * double([$die dy])}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set l_area [expr {$l_area - [$box dx] * double([$box dy])}]
        }
    }
    set l_area [expr {$l_area / $dbu / $dbu}]
    set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT]}]
    set report [open $file w]
    puts $report "stage\t$stage"
    puts $report "standard_cells\t$cells"
    puts $report "slvt_cells\t[dict get $counts SLVT]"
    puts $report [format "slvt_share_pct\t%.2f" [expr {100.0 * [dict get $counts SLVT] / $cells}]]
    puts $report "taps\t[dict get $counts tap]"
    puts $report [format "standard_cell_area_um2\t%.1f" $cell_area]
    puts $report [format "l_area_um2\t%.1f" $l_area]
    puts $report [format "utilization_pct\t%.2f" [expr {100 * $all_area / $l_area}]]
    puts $report [format "setup_wns_ps\t%.1f" [worst_slack -max]]
    puts $report [format "setup_tns_ps\t%.1f" [total_negative_slack -max]]
    close $report
    puts "$stage: [string map {\t { }} [join [lrange [split [read [set in [open $file]]][close $in] \n] 1 end-1] {, }]]"
}
