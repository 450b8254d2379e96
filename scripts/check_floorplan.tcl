# Holds the placed design and the flow's settings to the floorplan and scan
# targets of the plan. Runs in the place-and-route tool from the project's
# root, and exits 1 on any miss and on anything that it cannot read.
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/place.def"}]
set passed 0
set failed 0

proc verdict {name misses {detail ""}} {
    global passed failed
    if {[llength $misses]} {
        incr failed
        puts "FAIL $name: [llength $misses] misses"
        foreach miss [lrange $misses 0 9] {
            puts "     $miss"
        }
    } else {
        incr passed
        puts "PASS $name $detail"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_def $def_file
} message]} {
    verdict "read $def_file" [list $message]
    finish
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}

# TARGETS
set edge_gap 14.0
set tap_halo 1.0
set macro_y_grid 0.048
set stack_gap 0.096
set chains 16
set chain_spread 10
set top_layer M7
set spare_share 3.0
set spare_reach 25.0
set start_utilization 0.62
set max_utilization 72.0
set aspect_range {1.3 1.5}
set notch_target {120.096 84.24}
set released_lef views/a/pigfish_vtu.lef

# LEVEL SETTINGS
# A level that fixes its outline gives it as ::outline.
set settings_files [expr {[info exists ::env(LEVEL_SETTINGS)] ? $::env(LEVEL_SETTINGS) : ""}]
foreach settings_file $settings_files {
    if {[catch {source $settings_file} message]} {
        verdict "read $settings_file" [list $message]
        finish
    }
}
set fixed_outline [expr {[info exists ::outline] ? $::outline : ""}]
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : ""}]

# OUTLINE
# The notch is the placement blockage at the top-right corner of the die.
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set notch ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ![$blockage isSoft]} {
        set notch $box
    }
}
set misses {}
if {$notch eq ""} {
    lappend misses "no hard placement blockage at the top-right corner"
} else {
    set notch_x [um [$notch xMin]]
    set notch_y [um [$notch yMin]]
    set share [expr {($width - $notch_x) * ($height - $notch_y) / ($width * $height)}]
    if {$share < 0.15 || $share > 0.25} {
        lappend misses [format "notch is %.1f%% of the box, not about a fifth" [expr {100 * $share}]]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
            lappend misses "row [$row getName] reaches into the notch"
        }
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && \
                [um [$box xMin]] - $notch_x <= 0.2 && [um [$box yMin]] - $notch_y <= 0.2} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
            lappend misses "no routing obstruction over the notch on [$layer getName]"
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
            lappend misses "[$inst getName] lies in the notch"
        }
    }
}
verdict "outline: L with an empty, blocked notch" $misses [format "(box %.3f x %.3f um)" $width $height]
if {$notch eq ""} {
    finish
}
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]

# OUTLINE SIZE
proc goal_max {file figure} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set table ""
    set goals {}
    foreach line $lines {
        set line [string trim [regsub {#.*} $line ""]]
        if {[string index $line 0] eq "\["} {
            set table $line
            if {$table eq {[[goal]]}} {
                lappend goals {}
            }
        } elseif {$table eq {[[goal]]} && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
            lset goals end [dict replace [lindex $goals end] $key [string trim $value {" }]]
        }
    }
    foreach goal $goals {
        if {[dict exists $goal figure] && [dict get $goal figure] eq $figure && [dict exists $goal max] && \
                [string is double -strict [dict get $goal max]]} {
            return [dict get $goal max]
        }
    }
    error "no \[\[goal\]\] for $figure with a max"
}

set misses {}
set box_area [expr {$width * $height}]
set area_goal ""
if {$limits_file eq ""} {
    lappend misses "no limits file given in CHECK_LIMITS"
} elseif {[catch {goal_max $limits_file die_area_um2} area_goal]} {
    lappend misses "$limits_file: $area_goal"
    set area_goal ""
} elseif {$box_area > $area_goal} {
    lappend misses [format "box of %.1f um2 is over the goal of %s um2" $box_area $area_goal]
}
set aspect [expr {$width / $height}]
lassign $aspect_range low high
if {$aspect < $low || $aspect > $high} {
    lappend misses [format "aspect ratio %.3f is outside %s to %s" $aspect $low $high]
}
set notch_width [expr {$width - $notch_x}]
set notch_height [expr {$height - $notch_y}]
lassign $notch_target wanted_width wanted_height
if {abs($notch_width - $wanted_width) > 1e-6 || abs($notch_height - $wanted_height) > 1e-6} {
    lappend misses [format "notch is %.3f x %.3f um, not %s x %s" $notch_width $notch_height $wanted_width $wanted_height]
}
if {$fixed_outline ne ""} {
    lassign $fixed_outline wanted_width wanted_height
    if {[$die xMin] != 0 || [$die yMin] != 0 || abs($width - $wanted_width) > 1e-6 || abs($height - $wanted_height) > 1e-6} {
        lappend misses [format "die (%.3f %.3f) to (%.3f %.3f) is not the outline of %s x %s um in %s" \
            [um [$die xMin]] [um [$die yMin]] $width $height $wanted_width $wanted_height $settings_file]
    }
}
verdict "outline size: box area, aspect and notch" $misses \
    [format "(%.1f um2 against %s, %.3f:1, notch %.3f x %.3f um)" $box_area $area_goal $aspect $notch_width $notch_height]

# UTILIZATION
# The starting utilization and the placed one, both on the L. A level that
# fixes its outline has no starting utilization of its own, so its cells
# without taps and spares stand for the start and are held to the cap.
set misses {}
set area 0.0
set start_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set area [expr {$area + $size}]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] && ![string match spare_* [$inst getName]]} {
        set start_area [expr {$start_area + $size}]
    }
}
set utilization [expr {100 * $area / $l_area}]
if {$fixed_outline eq ""} {
    set start [expr {100 * $start_utilization}]
    set floorplan_script [read [set channel [open flow/floorplan.tcl]]][close $channel]
    if {![regexp {\n\s*set utilization ([0-9.]+)} $floorplan_script -> setting] || abs($setting - $start_utilization) > 1e-6} {
        lappend misses "flow/floorplan.tcl does not start at a utilization of $start_utilization"
    }
} else {
    set start [expr {100 * $start_area / $l_area}]
    if {$start > $max_utilization} {
        lappend misses [format "starting utilization %.1f%% of the L, without taps and spares, is over %.0f%%" $start $max_utilization]
    }
}
if {$utilization > $max_utilization} {
    lappend misses [format "placed utilization %.1f%% of the L is over %.0f%%" $utilization $max_utilization]
}
verdict "utilization on the L" $misses [format "(%.1f%% of %.0f um2 placed, starting at %.1f%%)" $utilization $l_area $start]

# MACROS
# Inside the L, N or FN only (tags FN and data N, so that pins face the bank's
# channel), and origins on the M4 pitch in y.
# Row pieces narrower than 14 um get no taps, so a gap across the rows, between
# two objects that cut a common row, is 0 or at least 14 um. Rows are cut 1 um
# beyond each macro, the taps' halo. A gap along y needs only a whole row
# between the halos, because its rows run on past the macros. Otherwise it must
# be closed: abutted, or the stack gap of a column under a hard placement
# blockage with no row in it.
proc gap {low_a high_a low_b high_b} {
    expr {max($low_b - $high_a, $low_a - $high_b, 0)}
}

set rows [$block getRows]
set row_height [um [[[lindex $rows 0] getSite] getHeight]]
set row_base [um [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]]

# First and last row that meet the open range from low to high.
proc row_span {low high} {
    global row_base row_height
    list [expr {int(floor(($low - $row_base) / $row_height + 1e-6))}] \
        [expr {int(ceil(($high - $row_base) / $row_height - 1e-6)) - 1}]
}

proc cut_rows {low high} {
    row_span [expr {$low - $::tap_halo}] [expr {$high + $::tap_halo}]
}

proc share_row {span_a span_b} {
    expr {max([lindex $span_a 0], [lindex $span_b 0]) <= min([lindex $span_a 1], [lindex $span_b 1])}
}

proc whole_rows {low high} {
    global row_base row_height
    expr {max(0, int(floor(($high - $row_base) / $row_height + 1e-6)) - int(ceil(($low - $row_base) / $row_height - 1e-6)))}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set misses {}
set boxes {}
set cache_boxes {}
set below_notch [row_span $row_base $notch_y]
set beside_notch [row_span $notch_y $height]
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    lappend boxes [list $name $x0 $y0 $x1 $y1]
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend cache_boxes [list $name $x0 $y0 $x1 $y1]
    }
    if {$orient ni {R0 MY}} {
        lappend misses "$name is $orient, not N or FN"
    } elseif {[string match *u_tag.u_ram $name] && $orient ne "MY"} {
        lappend misses "$name is not flipped (FN), so its pins face away from the channel"
    } elseif {[string match *u_data.u_ram $name] && $orient ne "R0"} {
        lappend misses "$name is flipped, so its pins face away from the channel"
    }
    set steps [expr {$y0 / $macro_y_grid}]
    if {abs($steps - round($steps)) > 1e-6} {
        lappend misses "$name has its origin at y $y0, off the $macro_y_grid um grid"
    }
    if {![string is integer -strict [$box xMin]] || $x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
        lappend misses "$name leaves the die"
    }
    if {$x1 > $notch_x && $y1 > $notch_y} {
        lappend misses "$name reaches into the notch"
    }

    set cuts [cut_rows $y0 $y1]
    set across [list [list left $x0]]
    if {[share_row $cuts $below_notch]} {
        lappend across [list right [expr {$width - $x1}]]
    }
    if {$x1 <= $notch_x + 1e-6 && [share_row $cuts $beside_notch]} {
        lappend across [list "notch side" [expr {$notch_x - $x1}]]
    }
    foreach edge $across {
        lassign $edge side distance
        if {$distance > 1e-6 && $distance < $edge_gap - 1e-6} {
            lappend misses [format "%s is %.3f um from the %s edge" $name $distance $side]
        }
    }
    set along [list [list bottom $y0 $row_base [expr {$y0 - $tap_halo}]]]
    if {$x1 <= $notch_x + 1e-6} {
        lappend along [list top [expr {$height - $y1}] [expr {$y1 + $tap_halo}] $height]
    } else {
        lappend along [list "notch bottom" [expr {$notch_y - $y1}] [expr {$y1 + $tap_halo}] $notch_y]
    }
    foreach edge $along {
        lassign $edge side distance low high
        if {$distance > 1e-6 && [whole_rows $low $high] < 1} {
            lappend misses [format "%s is %.3f um from the %s edge, with no whole row beyond its halo" $name $distance $side]
        }
    }
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend hard_blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc stack_gap_misses {x0 y0 x1 y1} {
    global hard_blockages block
    set misses {}
    set covered 0
    foreach box $hard_blockages {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 + 1e-6 && $by0 <= $y0 + 1e-6 && $bx1 >= $x1 - 1e-6 && $by1 >= $y1 - 1e-6} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend misses "no hard placement blockage"
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0} {
            lappend misses "row [$row getName] in it"
            break
        }
    }
    return $misses
}

# Two abutted columns whose stack gaps line up form one blocked gap, so a
# diagonal pair at the stack gap passes when the gap of each column is blocked.
set stacked 0
set diagonal 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] name_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $j] name_b bx0 by0 bx1 by1
        set across_gap [gap $ax0 $ax1 $bx0 $bx1]
        set along_gap [gap $ay0 $ay1 $by0 $by1]
        if {$across_gap > 1e-6} {
            if {$across_gap < $edge_gap - 1e-6 && [share_row [cut_rows $ay0 $ay1] [cut_rows $by0 $by1]]} {
                lappend misses [format "%s and %s are %.3f um apart across the rows" $name_a $name_b $across_gap]
            }
            continue
        }
        if {$along_gap <= 1e-6} {
            if {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6} {
                lappend misses "$name_a and $name_b overlap"
            }
            continue
        }
        set low [expr {min($ay1, $by1)}]
        set high [expr {max($ay0, $by0)}]
        if {abs($along_gap - $stack_gap) < 1e-6} {
            set problems {}
            foreach column [lsort -unique [list [list $ax0 $ax1] [list $bx0 $bx1]]] {
                lassign $column x0 x1
                lappend problems {*}[stack_gap_misses $x0 $low $x1 $high]
            }
            if {[llength $problems]} {
                lappend misses [format "stack gap between %s and %s has %s" $name_a $name_b [join [lsort -unique $problems] " and "]]
            } elseif {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6} {
                incr stacked
            } else {
                incr diagonal
            }
        } elseif {[whole_rows [expr {$low + $tap_halo}] [expr {$high - $tap_halo}]] < 1} {
            lappend misses [format "%s and %s are %.3f um apart along y, with no whole row between their halos" $name_a $name_b $along_gap]
        }
    }
}
verdict "macros: orientation, grid and keep-outs" $misses \
    "([llength $macros] macros, $stacked stack gaps, $diagonal diagonal pairs across them)"

# PINS
# Each interface on its edge of the plan, on a track of a layer up to the top
# routing layer. The walk port lies on the bottom edge between the cache and
# the nearest bank to its right, and the other left-edge pins above the cache.
set misses {}
set cache_right 0.0
set cache_bottom $height
set cache_top $height
if {[llength $cache_boxes]} {
    set cache_bottom [tcl::mathfunc::min {*}[lmap box $cache_boxes {lindex $box 2}]]
    set cache_right [tcl::mathfunc::max {*}[lmap box $cache_boxes {lindex $box 3}]]
    set cache_top [tcl::mathfunc::max {*}[lmap box $cache_boxes {lindex $box 4}]]
} else {
    lappend misses "no fakeram7_64x256 cache macro to place the walk port and the left-edge pins by"
}
set walk_right ""
foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    if {$x0 >= $cache_right - 1e-6 && $y0 < $cache_top && $y1 > $cache_bottom && ($walk_right eq "" || $x0 < $walk_right)} {
        set walk_right $x0
    }
}
if {$walk_right eq ""} {
    lappend misses "no bank macro to the right of the cache"
    set walk_right $cache_right
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misses "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getRoutingLevel]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {$layer > $top_level} {
        lappend misses "$name is above $top_layer"
    }
    set grid [$block findTrackGrid [$box getTechLayer]]
    set along [expr {[[$box getTechLayer] getDirection] eq "HORIZONTAL" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set tracks [expr {[[$box getTechLayer] getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    if {[lsearch -sorted -integer $tracks $along] < 0} {
        lappend misses [format "%s lies off the %s tracks" $name [[$box getTechLayer] getName]]
    }
    if {[string match req_* $name]} {
        set ok [expr {abs($x1 - $notch_x) < 1e-3 && $y0 >= $notch_y && $y1 <= $height}]
        set edge "the notch's vertical inner edge"
    } elseif {[string match xlat_* $name]} {
        set ok [expr {abs($y1 - $notch_y) < 1e-3 && $x0 >= $notch_x && $x1 <= $width}]
        set edge "the notch's horizontal inner edge"
    } elseif {[string match l2_* $name]} {
        set ok [expr {$y0 == 0 && $x0 >= $cache_right - 1e-6 && $x1 <= $walk_right + 1e-6}]
        set edge [format "the bottom edge at x %.3f to %.3f" $cache_right $walk_right]
    } else {
        set ok [expr {$x0 == 0 && $y0 >= $cache_top - 1e-6 && $y1 <= $height}]
        set edge [format "the left edge above y %.3f" $cache_top]
        if {$name eq "clk" && abs(($y0 + $y1) / 2 - $height / 2) > 5.0} {
            set ok 0
            set edge "the middle of the left edge"
        }
    }
    if {!$ok} {
        lappend misses [format "%s at (%.3f, %.3f) is not on %s" $name $x0 $y0 $edge]
    }
}
verdict "pins: edges and layers" $misses "([llength [$block getBTerms]] ports)"

# PIN OFFSETS
# The request and translation pins keep the released offsets from the notch's
# inner corner, so that the core's wiring to them is the same for every level.
# The released corner follows from the abstract's size and the notch.
set misses {}
set released {}
set lef_size {}
if {[catch {open $released_lef} channel]} {
    lappend misses "cannot read $released_lef"
} else {
    set pin ""
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE {
                set lef_size [list [lindex $words 1] [lindex $words 3]]
            }
            PIN {
                set pin [lindex $words 1]
                set layer ""
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {[regexp {^(req|xlat)_} $pin] && ![dict exists $released $pin]} {
                    dict set released $pin [list $layer {*}[lrange $words 1 4]]
                }
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set pin ""
                }
            }
        }
    }
    close $channel
    if {[llength $lef_size] != 2 || ![string is double -strict [lindex $lef_size 0]] || \
            ![string is double -strict [lindex $lef_size 1]]} {
        lappend misses "no SIZE in $released_lef"
    }
    if {![dict size $released]} {
        lappend misses "no request or translation pins in $released_lef"
    }
}
set placed {}
if {![llength $misses]} {
    lassign $notch_target wanted_width wanted_height
    set corner_x [expr {[lindex $lef_size 0] - $wanted_width}]
    set corner_y [expr {[lindex $lef_size 1] - $wanted_height}]
    foreach bterm [$block getBTerms] {
        set name [string map {\\ ""} [$bterm getName]]
        if {![regexp {^(req|xlat)_} $name]} continue
        if {![dict exists $released $name]} {
            lappend misses "$name is not in $released_lef"
            continue
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend misses "$name has no pin"
            continue
        }
        dict set placed $name 1
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        lassign [dict get $released $name] wanted_layer lx0 ly0 lx1 ly1
        set shifts [list \
            [expr {([um [$box xMin]] - $notch_x) - ($lx0 - $corner_x)}] \
            [expr {([um [$box yMin]] - $notch_y) - ($ly0 - $corner_y)}] \
            [expr {([um [$box xMax]] - $notch_x) - ($lx1 - $corner_x)}] \
            [expr {([um [$box yMax]] - $notch_y) - ($ly1 - $corner_y)}]]
        if {$layer ne $wanted_layer} {
            lappend misses "$name is on $layer, released on $wanted_layer"
        }
        if {[tcl::mathfunc::max {*}[lmap shift $shifts {expr {abs($shift)}}]] > 0.001 + 1e-9} {
            lappend misses [format "%s lies (%.3f, %.3f) um off its released offset from the notch corner" \
                $name [lindex $shifts 0] [lindex $shifts 1]]
        }
    }
    foreach name [dict keys $released] {
        if {![dict exists $placed $name]} {
            lappend misses "$name of $released_lef is missing"
        }
    }
}
verdict "pin offsets from the notch corner" $misses \
    [format "(%d request and translation pins, corner at %.3f, %.3f um)" [dict size $placed] $notch_x $notch_y]

# ROUTING LAYERS
# The flow's layer settings and any routed signal wire stay at or below M7.
set misses {}
set settings 0
foreach script [glob flow/*.tcl] {
    set text [read [set channel [open $script]]][close $channel]
    foreach {match range} [regexp -all -inline {set routing_layers (M\d+-M\d+)} $text] {
        incr settings
        set highest [lindex [split $range -] 1]
        if {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] > $top_level} {
            lappend misses "$script routes up to $highest"
        }
    }
    if {[regexp {set_routing_layers[^\n]*M[89]} $text]} {
        lappend misses "$script sets routing layers above $top_layer"
    }
}
if {!$settings} {
    lappend misses "no flow script sets routing_layers"
}
set text [read [set channel [open $def_file]]][close $channel]
set start [string first "\nNETS " $text]
if {$start >= 0} {
    set nets [string range $text $start [string first "\nEND NETS" $text $start]]
    if {[regexp {(ROUTED|NEW) (M8|M9|Pad) } $nets -> how layer]} {
        lappend misses "a signal wire runs on $layer"
    }
}
unset text
verdict "routing layers up to $top_layer" $misses

# SCAN CHAINS
# Each chain runs from scan_in[k] over SI pins, lockup latches, buffers and
# inverters to scan_out[k]. It is traced on the layout, not taken from the flow.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The scan loads that a net reaches through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set term [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $term eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $term eq "D"} {
                lappend found [list latch $inst]
            } elseif {[is_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Whether a flop is the first stage of a synchronizer: fed by a reset pin or by
# a flop of another clock.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in {rst_n presetn}}]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[string match SDFH* [[$source getMaster] getName]]} {
            return [expr {[clock_port [[$source findITerm CLK] getNet]] ne $domain}]
        }
        if {![is_buffer $source]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

set misses {}
set sizes {}
set on_chain {}
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend misses "scan_in\[$chain\] is missing or open"
        continue
    }
    set net [$port getNet]
    set count 0
    set domain ""
    set last ""
    set latch_pending 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend misses "chain $chain: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                lappend misses "chain $chain ends at $item"
            }
            if {$last ne "" && [first_stage $last $domain]} {
                lappend misses "chain $chain ends on the synchronizer stage [$last getName]"
            }
            break
        }
        if {$kind eq "latch"} {
            set latch_pending 1
            incr lockups
            set net [[$item findITerm Q] getNet]
            continue
        }
        if {$item in $on_chain} {
            lappend misses "chain $chain comes back to [$item getName]"
            break
        }
        lappend on_chain $item
        set here [clock_port [[$item findITerm CLK] getNet]]
        if {$domain ne "" && $here ne $domain && !$latch_pending} {
            lappend misses "chain $chain changes from $domain to $here at [$item getName] with no lockup latch"
        }
        set latch_pending 0
        set domain $here
        set last $item
        incr count
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend misses "chain $chain stops at [$item getName], whose QN is open"
            break
        }
    }
    lappend sizes $count
}
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend misses "[$inst getName] is no scan flop"
    } elseif {[string match SDFH* $master]} {
        incr flops
    }
}
if {[llength $on_chain] != $flops} {
    lappend misses "[expr {$flops - [llength $on_chain]}] of $flops scan flops are on no chain"
}
if {[llength $sizes] == $chains} {
    set spread [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]}]
    if {$spread > $chain_spread} {
        lappend misses "chain lengths differ by $spread flops"
    }
}
verdict "scan: $chains chains balanced within $chain_spread flops" $misses \
    "([join $sizes /] flops, $lockups lockup latches)"

# SCAN ENABLE
# scan_en reaches every scan flop and clock gate, with its own polarity, through
# a tree of buffers and inverters in which no net drives more than 64 pins.
set misses {}
set reached 0
set widest 0
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV $kind]}]]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            if {$inverted} {
                lappend misses "[$inst getName] gets scan_en inverted"
            } else {
                incr reached
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set wanted 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
        incr wanted
    }
}
if {$reached != $wanted} {
    lappend misses "scan_en reaches $reached of $wanted SE pins"
}
if {$widest > 64} {
    lappend misses "a net of the scan_en tree drives $widest pins"
}
verdict "scan enable tree" $misses "($reached SE pins, at most $widest pins a net)"

# SPARES
# Spare cells hold 3% of the standard-cell area, and every row site lies within
# 25 um of a spare group's centre.
set misses {}
set spare_area 0.0
set cell_area 0.0
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
        set spare_area [expr {$spare_area + $size}]
        set box [$inst getBBox]
        dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        set cell_area [expr {$cell_area + $size}]
    }
}
set share [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]
if {$share < $spare_share} {
    lappend misses [format "spares hold %.2f%% of the cell area" $share]
}
set reach [expr {$spare_reach * $dbu}]
set buckets [dict create]
dict for {group places} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    dict lappend buckets "[expr {int($x / $reach)}],[expr {int($y / $reach)}]" [list $x $y]
}
set far 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {2 * $dbu}]} {
        set column [expr {int($x / $reach)}]
        set line [expr {int($y / $reach)}]
        set near 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$column + $dx}],[expr {$line + $dy}]"
                if {![dict exists $buckets $key]} continue
                foreach point [dict get $buckets $key] {
                    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
                        set near 1
                        break
                    }
                }
            }
        }
        if {!$near} {
            incr far
            if {$far <= 5} {
                lappend misses [format "row site at (%.1f, %.1f) is over %.0f um from a spare group" [um $x] [um $y] $spare_reach]
            }
        }
    }
}
if {$far > 5} {
    lappend misses "and [expr {$far - 5}] more row sites out of reach"
}
verdict "spares: share and reach" $misses [format "(%d groups, %.2f%% of the cell area)" [dict size $groups] $share]

# MACRO CLOCK GATES
# A gate whose clock net reaches only macro clock pins stands at the middle of
# those pins, inside its channel, so that the gated clock stays short.
set gate_reach 5.0
set misses {}
set gates 0
set farthest 0.0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pins {}
    set other 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        } else {
            incr other
        }
    }
    if {![llength $pins] || $other} continue
    incr gates
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [$pin getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
    }
    set box [$inst getBBox]
    set distance [um [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $gate_reach} {
        lappend misses [format "%s stands %.1f um from the middle of its %d macro clock pins" [$inst getName] $distance [llength $pins]]
    }
}
if {$gates} {
    verdict "macro clock gates at their pins" $misses [format "(%d gates, farthest %.1f um)" $gates $farthest]
} else {
    verdict "macro clock gates at their pins" $misses "(none: every macro is clocked from the register tree)"
}

finish
