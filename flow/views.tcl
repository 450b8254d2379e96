# Each view is written in a session of its own. With both corners loaded, the
# fast view would take the slow clock-to-output and hide hold at the top.
set view $::env(VIEW)
set out $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# ABSTRACT
if {$view eq "lef"} {
    read_db $::env(FLOW_BUILD)/final.odb
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    exit
}

# TIMING MODEL
# The SDC has no set_driving_cell, whose delay the model would count into
# every input arc.
set libs [expr {$view eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(FLOW_BUILD)/final.odb
read_spef $::env(FLOW_BUILD)/final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name ${top}_$view -cell_name $top $out/${top}_$view.lib

# MODE CONSTRAINTS
# The hand-off constraints carry the reference pins of this layout, so that
# they need none of the project's helpers.
if {$view eq "ss"} {
    write_sdc $out/${top}_func.sdc
    read_sdc -mode shift $::env(SHIFT_SDC)
    write_sdc -mode shift $out/${top}_shift.sdc
}
