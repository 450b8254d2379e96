source $::env(FLOW_DIR)/setup.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]
set stage $::env(ECO_STAGE)

# PARASITICS
# Repairs see the routed wires as extracted.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/$stage.spef
read_spef $::env(FLOW_BUILD)/$stage.spef
read_constraints

# EDITS
# The pins of every net are recorded first, so that the nets whose pins change
# lose their wires and are routed again. Cells that stood before are locked
# through legalization, so that only new and resized cells move.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
    return $pins
}
set before [net_pins]
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing $inst
    }
}

global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
} else {
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 5
}
check_vt_share $stage

foreach inst $standing {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

set changed 0
dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "$stage: $changed nets are routed again"
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -or_seed 0 -verbose 1

report_summary $stage $reports/${stage}_summary.txt
save_stage $stage
