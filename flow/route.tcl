source $::env(FLOW_DIR)/setup.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# NOTCH
# The obstructions of the floorplan leave a 0.144 um strip inside the notch's
# edges open. No global route may enter the notch at all, so the detailed
# router, which keeps to its guides, leaves that strip empty too.
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
}
foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_region_adjustment $notch -layer $layer -adjustment 1.0
}

# GLOBAL ROUTE
# The guides give the congestion map, drawn after the stage.
global_route -congestion_report_file $reports/route_overflow.rpt -guide_file $reports/route.guide -verbose
estimate_parasitics -global_routing
read_constraints
report_stage_timing groute $reports

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::repair_setup_margin
check_vt_share route_setup
repair_timing -hold -hold_margin $::repair_hold_margin
check_vt_share route_hold
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing grepair $reports

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing; it
# stays so that a change of rules would show.
check_antennas -report_file $reports/route_antenna.txt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -or_seed 0 -verbose 1

# REPORTS
report_summary route $reports/route_summary.txt

save_stage route
