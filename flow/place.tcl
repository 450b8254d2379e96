source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# MACRO CLOCK GATES
# A gate that clocks only macros stands at the middle of their clock pins and
# holds there through global placement, so that its gated net stays short and
# its enable logic gathers beside it.
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pins [gated_macro_pins $inst]
    if {![llength $pins] || [macro_gate [[$inst findITerm GCLK] getNet]] eq ""} continue
    # Each pin pulls the gate off its macro's edge into the channel.
    set master [$inst getMaster]
    set step [expr {[$master getWidth] / 2 + 500}]
    set x 0
    set y 0
    foreach pin $pins {
        lassign [centre $pin] pin_x pin_y
        lassign [centre [$pin getInst]] macro_x
        incr x [expr {$pin_x > $macro_x ? $pin_x + $step : $pin_x - $step}]
        incr y $pin_y
    }
    $inst setLocation [expr {$x / [llength $pins] - [$master getWidth] / 2}] [expr {$y / [llength $pins] - [$master getHeight] / 2}]
    $inst setPlacementStatus FIRM
    lappend macro_gates $inst
}

# GLOBAL PLACEMENT
# The channels need room for the crossbar and way-select buses, so the target
# density stays near the L's utilization.
global_placement -timing_driven -routability_driven -density 0.65 -random_seed 1

# SPARES AND SCAN CHAINS
# Spare flops go in first, so that the chains pick them up.
insert_spares $reports/spares.txt
stitch_scan_chains 16 $reports/scan_chains.txt

# The spares hold their grid places through the second placement, which
# would else gather them towards nothing, and are then legalized where they are.
set spares [lmap inst [[ord::get_db_block] getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $spares {
    $inst setPlacementStatus FIRM
}
global_placement -incremental -timing_driven -routability_driven -density 0.65 -random_seed 1
foreach inst [concat $spares $macro_gates] {
    $inst setPlacementStatus PLACED
}

# REPAIR
# Every port that switches gets a buffer of its own. The scan enable gets its
# buffer tree here, as it is left free in the flow.
buffer_ports -inputs -outputs
# Later repairs would fold some of them into the logic behind, so they are held.
foreach port [[ord::get_db_block] getBTerms] {
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
        $buffer setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $reports/place_paths.txt
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_design_area > $reports/place_area.txt
report_cell_usage -verbose > $reports/place_cells.txt
report_summary place $reports/place_summary.txt

save_stage place
