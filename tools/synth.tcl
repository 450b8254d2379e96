# Reads its settings from the environment that tools.mk exports.
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out/reports

# LIBRARIES
# The first Liberty sets the units, so the standard cells come ahead of the macros.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $::env(THREADS)

# DESIGN
set options [list -top $top -parameter LANES=$::env(LANES)]
foreach folder $::env(RTL_INCLUDES) {
    lappend options -include $folder
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# Registers keep their names and polarity, so that the equivalence check and
# the sign-off register match pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_checks -path_count 20 > $out/reports/paths.txt
write_register_record -flat $out/reports/registers.tsv

# Threshold mix by cell suffix: _SL is SLVT, _L is LVT, the rest are macros.
set counts [dict create SLVT 0 LVT 0 macro 0]
set areas [dict create SLVT 0.0 LVT 0.0 macro 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match *_SL $master]} {
        set kind SLVT
    } elseif {[string match *_L $master]} {
        set kind LVT
    } else {
        set kind macro
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [get_property $cell area]}]
}
set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT]}]
set area [expr {[dict get $areas SLVT] + [dict get $areas LVT]}]
set share [expr {100.0 * [dict get $counts SLVT] / max(1, $cells)}]
set summary [open $out/reports/summary.txt w]
puts $summary "standard_cells $cells"
puts $summary "slvt_cells [dict get $counts SLVT]"
puts $summary "lvt_cells [dict get $counts LVT]"
puts $summary "macros [dict get $counts macro]"
puts $summary [format "standard_cell_area_um2 %.1f" $area]
puts $summary [format "slvt_share_pct %.2f" $share]
close $summary
puts [format "synthesis: %d standard cells of %.0f um2, SLVT %.1f%% of cells" $cells $area $share]
