# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
# The SRAM views are typical only, so both corners read the same file.
define_corners ss ff
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner ff $lib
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
# Until the tree is built, scan_en is left switching, so that placement gives
# it a buffer tree and sees the shift paths. From the tree on, both modes are
# read as sign-off reads them, and the shift mode times the chains. In it clk
# and pclk come from one tester clock, so hold between them, which the
# functional mode leaves out, is repaired there.
proc read_constraints {} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        unset -nocomplain ::scan_en_free
    } else {
        set ::scan_en_free 1
    }
    read_sdc -mode func $::env(FLOW_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    if {"shift_ss" ni [lmap scene [get_scenes] {get_name $scene}]} {
        define_scene shift_ss -mode shift -liberty $::env(SLOW_LIBS)
        define_scene shift_ff -mode shift -liberty $::env(FAST_LIBS)
    }
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7; M8 and M9 carry the supply mesh alone.
# The floorplan sets them once it has made the tracks.
set routing_layers M2-M7
if {[info exists ::env(START_DB)]} {
    set_routing_layers -signal $routing_layers -clock $routing_layers
}
set_dont_use $::env(DONT_USE_CELLS)
# Synthesis may not add clock gates, but the layout must be free to size the
# four that the RTL instantiates.
unset_dont_use ICG*

# LEVEL SETTINGS
# The values of pigfish_vtu. A level that differs gives its own in a settings
# file of its own, read last.
set ::repair_setup_margin 5
set ::repair_hold_margin 10
set ::sram_strap_width 0.12
set ::core_m6_width 0.288
set ::core_m6_spacing 0.096
set ::sram_strap_pitch 2.7
set ::strap_offset_x 2.7
set ::core_m5_pitch 10.8
set ::walk_pin_start 86.4
set ::walk_pin_pitch 0.48
set ::apb_pin_pitch 0.384
set ::scan_pin_offset 35.52
set ::credit_pin_depth 4.32
if {[info exists ::env(LEVEL_SETTINGS)]} {
    foreach settings $::env(LEVEL_SETTINGS) {
        source $settings
    }
}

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
# placement blockage at the top-right corner of the die. Fillers count in
# neither.
proc report_summary {stage file} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set counts [dict create SLVT 0 LVT 0 tap 0 filler 0 macro 0]
    set cell_area 0.0
    set all_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[string match FILLER* $name]} {
            dict incr counts filler
            continue
        }
        set all_area [expr {$all_area + $area}]
        if {[$master isBlock]} {
            dict incr counts macro
        } elseif {[string match TAPCELL* $name]} {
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
    puts $report "fillers\t[dict get $counts filler]"
    puts $report [format "standard_cell_area_um2\t%.1f" $cell_area]
    puts $report [format "l_area_um2\t%.1f" $l_area]
    puts $report [format "utilization_pct\t%.2f" [expr {100 * $all_area / $l_area}]]
    puts $report [format "setup_wns_ps\t%.1f" [worst_slack -max]]
    puts $report [format "setup_tns_ps\t%.1f" [total_negative_slack -max]]
    puts $report [format "hold_wns_ps\t%.1f" [worst_slack -min]]
    puts $report [format "hold_tns_ps\t%.1f" [total_negative_slack -min]]
    close $report
    puts "$stage: [string map {\t { }} [join [lrange [split [read [set in [open $file]]][close $in] \n] 1 end-1] {, }]]"
}

# THRESHOLD MIX
# SLVT cells may be at most 25% of the standard cells.
proc check_vt_share {step} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(L|SL)$} $name -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr cells
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "%s: SLVT %d of %d cells, %.2f%%" $step $slvt $cells $share]
    if {$share > 25.0} {
        error [format "%s: SLVT share %.2f%% is over 25%%" $step $share]
    }
}

# TIMING REPORTS
# The slack summary of every scene, clock latency and skew at each corner, and
# the worst paths.
proc report_stage_timing {stage reports} {
    set file $reports/${stage}_timing.txt
    set out [open $file w]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        foreach side {max min} {
            puts $out [format "%-10s %s worst %8.1f ps  tns %10.1f ps" $name $side \
                [worst_slack -$side -scene $name] [total_negative_slack -$side -scene $name]]
        }
    }
    close $out
    set clock_report $reports/${stage}_clock.txt
    file delete $clock_report
    foreach scene {ss ff} {
        with_output_to_variable text {report_clock_latency -scenes $scene}
        with_output_to_variable skew {report_clock_skew -scenes $scene}
        set out [open $clock_report a]
        puts $out "SCENE $scene\n$text\n$skew"
        close $out
    }
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $reports/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $reports/${stage}_hold_paths.txt
}

# MACRO CLOCK GATES
# The clock gate that drives a macro clock net and nothing but macros, else
# an empty string.
proc macro_gate {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return ""
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
            return ""
        }
    }
    return $gate
}

# The macros' clock pins that a macro gate drives.
proc gated_macro_pins {gate} {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend pins $iterm
        }
    }
    return $pins
}
