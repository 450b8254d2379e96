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
# Every layer in use is blocked over the L, and the notch is left open for the
# load-store queue: each obstruction over the whole die becomes two rectangles,
# which keep its small bloat past the notch's edges.
if {$view eq "lef"} {
    read_db $::env(FLOW_BUILD)/final.odb
    write_abstract_lef -bloat_occupied_layers $out/$top.lef.partial
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set notch_x [expr {[$box xMin] / double($dbu)}]
            set notch_y [expr {[$box yMin] / double($dbu)}]
        }
    }
    set in [open $out/$top.lef.partial]
    set lines [split [read $in] \n]
    close $in
    set out_file [open $out/$top.lef w]
    set split 0
    foreach line $lines {
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
            && $x0 <= 0 && $y0 <= 0 && $x1 >= [$die xMax] / double($dbu) && $y1 >= [$die yMax] / double($dbu)} {
            set bloat [expr {-$y0}]
            puts $out_file "${indent}RECT $x0 $y0 [expr {$notch_x + $bloat}] $y1 ;"
            puts $out_file "${indent}RECT $notch_x $y0 $x1 [expr {$notch_y + $bloat}] ;"
            incr split
        } else {
            puts $out_file $line
        }
    }
    close $out_file
    file delete $out/$top.lef.partial
    if {!$split} {
        error "views: no obstruction over the whole die to cut the notch from"
    }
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
