read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]
set labels {}

# NOTCH
# The notch is the placement blockage in the die's top-right corner.
set notch_box {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch_box $box
    }
}
if {$notch_box eq ""} {
    error "floorplan picture: no placement blockage in the top-right corner of $::env(FLOORPLAN_DEF)"
}
set notch_left [expr {[$notch_box xMin] / $dbu}]
set notch_bottom [expr {[$notch_box yMin] / $dbu}]
set notch_width [expr {$die_right - $notch_left}]
set notch_height [expr {$die_top - $notch_bottom}]
lappend labels [list [expr {$notch_left + 3}] [expr {$die_top - 3}] "notch (load-store queue)" "top left" 9]

# MACROS
# Tb.w and Db.w are the tag and data macros of TLB bank b, way w.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set plain [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.g_way\[(\d+)\]\.u_(tag|data)\.u_ram$} $plain -> bank way kind]} {
        set name [string toupper [string index $kind 0]]$bank.$way
    } elseif {[regexp {^u_pwc\.g_sram\[(\d+)\]\.u_sram\.u_ram$} $plain -> index]} {
        set name "cache $index"
    } else {
        set name [[$inst getMaster] getName]
    }
    set box [$inst getBBox]
    lappend labels [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] \
        $name center 9]
    lappend macros [$inst getName]
}

# PIN GROUPS
# Each label goes beside the middle of its group, on the side away from the
# cells: outside the die, or inside the notch.
set pin_groups {
    req_*                {req_*}
    xlat_*               {xlat_*}
    l2_*                 {l2_*}
    "ctx_* inv_*"        {ctx_* inv_*}
    disp_*               {disp_*}
    clk                  {clk}
    "rst_n scan_*"       {rst_n scan_*}
    "apb_* pclk presetn" {apb_* pclk presetn}
}
set left_labels {}
foreach {text patterns} $pin_groups {
    set boxes {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend boxes [$bterm getBBox]
                break
            }
        }
    }
    if {$boxes eq ""} {
        error "floorplan picture: no pins match $patterns"
    }
    set first [lindex $boxes 0]
    if {[$first xMin] == [$die xMin]} {
        set edge left
    } elseif {[$first yMin] == [$die yMin]} {
        set edge bottom
    } elseif {[$first xMax] == [$notch_box xMin]} {
        set edge notch_side
    } elseif {[$first yMax] == [$notch_box yMin]} {
        set edge notch_floor
    } else {
        error "floorplan picture: the $text pins lie on no edge of the L"
    }
    lassign [expr {$edge in {left notch_side} ? {yMin yMax} : {xMin xMax}}] from to
    set low [tcl::mathfunc::min {*}[lmap box $boxes {$box $from}]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes {$box $to}]]
    set middle [expr {($low + $high) / 2 / $dbu}]
    switch $edge {
        left        { lappend left_labels [list [expr {$die_left - 6}] $middle $text] }
        bottom      { lappend labels [list $middle [expr {$die_bottom - 6}] $text "top center" 9] }
        notch_side  { lappend labels [list [expr {$notch_left + 6}] $middle $text "left center" 9] }
        notch_floor { lappend labels [list $middle [expr {$notch_bottom + 6}] $text "bottom center" 9] }
    }
}

# The clock, credit and scan groups lie close together on the left edge, so
# their labels are pushed apart to one line each.
set previous -1e9
foreach label [lsort -real -index 1 $left_labels] {
    lassign $label x y text
    set y [expr {max($y, $previous + 6)}]
    lappend labels [list $x $y $text "right center" 9]
    set previous $y
}

# TITLE AND LEGEND
set title [format "%s, placed: box %.3f x %.3f um, notch %.3f x %.3f um" \
    $::env(FLOORPLAN_TITLE) [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $notch_width $notch_height]
lappend labels [list [expr {$die_left - 60}] [expr {$die_top + 3}] $title "bottom left" 10]
set legend_left [expr {$die_left + 60}]
set legend {
    "Tb.w, Db.w: tag and data macros of TLB bank b, way w (cyan)"
    "dark red: notch, blocked for cells and wires"
    "edge marks: pins on M4 (green) and M5 (magenta)"
    "colour: standard-cell placement density in 5 um bins"
}
set line_y [expr {$die_bottom - 15}]
foreach line $legend {
    lappend labels [list $legend_left $line_y $line "left center" 9]
    set line_y [expr {$line_y - 5}]
}
set scale_y [expr {$die_bottom - 18}]

# DRAWING
# The GUI's commands work only inside its own session, so the drawing runs
# there, on the design already read.
proc draw_floorplan {} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Blockages/Placement" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false

    gui::set_heatmap Placement GridX 5
    gui::set_heatmap Placement GridY 5
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Heat Maps/Placement Density" visible true

    foreach macro $::macros {
        gui::highlight_inst $macro 2
    }
    foreach label $::labels {
        lassign $label x y text anchor size
        gui::add_label $x $y $text $anchor white $size
    }
    gui::add_ruler $::die_left $::scale_y [expr {$::die_left + 50}] $::scale_y "" scale 0
    gui::add_label [expr {$::die_left + 52}] $::scale_y um "left center" white 9

    save_image -width 800 -area [list [expr {$::die_left - 62}] [expr {$::die_bottom - 36}] \
        [expr {$::die_right + 3}] [expr {$::die_top + 10}]] $::env(FLOORPLAN_PICTURE)
}

file delete $::env(FLOORPLAN_PICTURE)
gui::show draw_floorplan false
if {![file exists $::env(FLOORPLAN_PICTURE)]} {
    error "floorplan picture: $::env(FLOORPLAN_PICTURE) was not written"
}
