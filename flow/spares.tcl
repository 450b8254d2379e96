# SPARE CELLS
# Spare groups stand on a square grid over the rows, dense enough to hold 3.6%
# of the standard-cell area as it stands after global placement (repair adds a
# tenth, which leaves over 3% at the end) and to keep every row site within
# 25 um of a group.
# Each group has two of each gate, and a tie cell that holds their inputs low.
# Groups are spread for a reach of 22 um, which leaves 3 um for legalization.
set spare_gates {NAND2x1 NOR2x1 INVx1 INVx1 AOI22x1 OAI22x1 AO22x1 XOR2x1 BUFx2}
set spare_copies 2
set spare_share 0.036
set spare_reach 22.0

# Spare scan flops for the B stepping stand beside the registers that each
# change joins, with D tied, and join the chains like any flop. The fill
# suppression flag goes beside the walker's slot steps and fill enables, CTRL
# bit 7 beside the CTRL register on pclk, and its core shadow beside the shadow
# on clk. None of these registers is behind a clock gate.
set spare_flops {walker 4 apb 4 shadow 1}
set walker_fill_registers {u_walker.step_q* u_walker.fill_pending_q* u_walker.fill_write_q* u_walker.pwc_fill_pending_q*}

proc spare_master {name} {
    [ord::get_db] findMaster ${name}_ASAP7_75t_L
}

proc area_of {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

# The nearest point on any row to x y, in database units.
proc nearest_row_point {x y} {
    set best ""
    set best_distance inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return $best
}

# A spare cell with its inputs tied, or only the pins named.
proc make_spare {name master x y tie_net {pins {}}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [spare_master $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {![llength $pins] || [[$iterm getMTerm] getName] in $pins} {
            $iterm connect $tie_net
        }
    }
    return $inst
}

proc make_tie {name x y} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [spare_master TIELOx1] $name]
    $tie setLocation [expr {round($x)}] [expr {round($y)}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    return $net
}

proc spare_centre {insts} {
    set xs [lmap inst $insts {lindex [centre $inst] 0}]
    set ys [lmap inst $insts {lindex [centre $inst] 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc insert_spares {report} {
    global spare_gates spare_copies spare_share spare_reach spare_flops walker_fill_registers
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Areas of the design's cells, of the rows and of one group.
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
    }
    set group_area [area_of [spare_master TIELOx1]]
    foreach gate $spare_gates {
        set group_area [expr {$group_area + $spare_copies * [area_of [spare_master $gate]]}]
    }

    # The pitch that gives the area, no wider than the reach allows. Grid points
    # inside macros move to the nearest row or go, so the pitch is corrected
    # by the count that the last try gave.
    set pitch [expr {min(sqrt($row_area * $group_area / ($spare_share * $cell_area)), $spare_reach * sqrt(2))}]
    set wanted [expr {$spare_share * $cell_area / $group_area}]
    for {set try 0} {$try < 4} {incr try} {
        set points [spare_grid $pitch]
        set pitch [expr {min($pitch * sqrt([llength $points] / $wanted), $spare_reach * sqrt(2))}]
    }
    set points [spare_grid $pitch]

    # Row sites still out of reach get a group of their own. Points are kept in
    # buckets of the reach, so that each site looks at its own and the eight
    # around it.
    set reach [expr {$spare_reach * $dbu}]
    set buckets [dict create]
    foreach point $points {
        dict lappend buckets [bucket_of {*}$point $reach] $point
    }
    set step [expr {round(2.0 * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
            if {![within_reach $buckets $x $y $reach]} {
                lappend points [list $x $y]
                dict lappend buckets [bucket_of $x $y $reach] [list $x $y]
            }
        }
    }

    # Groups, their gates beside each other along the row.
    set spare_area 0.0
    set group 0
    foreach point $points {
        lassign $point x y
        set tie_net [make_tie spare_${group}_tie $x $y]
        set spare_area [expr {$spare_area + [area_of [spare_master TIELOx1]]}]
        set index 0
        foreach gate $spare_gates {
            for {set copy 0} {$copy < $spare_copies} {incr copy} {
                set inst [make_spare spare_${group}_[string tolower $gate]_$index $gate $x $y $tie_net]
                $inst setDoNotTouch 1
                set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
                incr index
            }
        }
        incr group
    }

    # B-stepping flops. The shadow is every clk flop that a pclk flop feeds,
    # and the CTRL register every pclk flop that feeds the shadow. Flops stay
    # free of dont_touch, which the clock tree builder refuses.
    set walker {}
    set shadow {}
    set apb {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $walker_fill_registers {
            if {[string match $pattern $name]} {
                lappend walker $inst
                break
            }
        }
        if {[clock_source [[$inst findITerm CLK] getNet]] ne "clk"} continue
        set sources [source_flops [[$inst findITerm D] getNet] pclk]
        if {[llength $sources]} {
            lappend shadow $inst
            foreach source $sources {
                if {$source ni $apb} {
                    lappend apb $source
                }
            }
        }
    }
    set scan_enable [[$block findBTerm scan_en] getNet]
    set flop_count 0
    set targets {}
    foreach {place flops clock} [list walker $walker clk apb $apb pclk shadow $shadow clk] {
        if {![llength $flops]} {
            error "spares: no flops found for the $place spares"
        }
        lassign [nearest_row_point {*}[spare_centre $flops]] x y
        set tie_net [make_tie spare_${place}_tie $x $y]
        set clock_net [[$block findBTerm $clock] getNet]
        for {set index 0} {$index < [dict get $spare_flops $place]} {incr index} {
            set flop [make_spare spare_${place}_flop_$index SDFHx1 $x $y $tie_net D]
            [$flop findITerm CLK] connect $clock_net
            [$flop findITerm SE] connect $scan_enable
            set spare_area [expr {$spare_area + [area_of [$flop getMaster]]}]
            incr flop_count
        }
        lappend targets [format "%s_target_um\t%.2f %.2f" $place [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }

    # Repair would otherwise buffer the tie nets.
    foreach net [$block getNets] {
        if {[string match spare_*_tie_low [$net getName]]} {
            $net setDoNotTouch 1
        }
    }

    set file [open $report w]
    puts $file "groups\t$group"
    puts $file [format "pitch_um\t%.2f" $pitch]
    puts $file [format "cell_area_um2\t%.1f" $cell_area]
    puts $file [format "spare_area_um2\t%.1f" $spare_area]
    puts $file [format "spare_share_pct\t%.2f" [expr {100 * $spare_area / $cell_area}]]
    puts $file [join $targets \n]
    close $file
    puts [format "spares: %d groups at a %.1f um pitch and %d flops, %.2f%% of the cell area" \
        $group $pitch $flop_count [expr {100 * $spare_area / $cell_area}]]
}

# The registers of the named clock that feed the net within a few gates.
proc source_flops {net clock {depth 0}} {
    if {$net eq "NULL" || $depth > 3} {
        return {}
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[clock_source [[$inst findITerm CLK] getNet]] eq $clock} {
            return [list $inst]
        }
        return {}
    }
    set flops {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend flops {*}[source_flops [$iterm getNet] $clock [expr {$depth + 1}]]
        }
    }
    return $flops
}

proc bucket_of {x y size} {
    return "[expr {int($x / $size)}],[expr {int($y / $size)}]"
}

proc within_reach {buckets x y reach} {
    lassign [split [bucket_of $x $y $reach] ,] column line
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}],[expr {$line + $dy}]"
            if {![dict exists $buckets $key]} continue
            foreach point [dict get $buckets $key] {
                if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Grid points at the pitch, each moved to the nearest row; those that would
# move more than half a pitch are dropped.
proc spare_grid {pitch} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set points {}
    for {set y [expr {$pitch / 2}]} {$y < [$die dy] / double($dbu)} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$pitch / 2}]} {$x < [$die dx] / double($dbu)} {set x [expr {$x + $pitch}]} {
            set point [nearest_row_point [expr {$x * $dbu}] [expr {$y * $dbu}]]
            if {hypot([lindex $point 0] - $x * $dbu, [lindex $point 1] - $y * $dbu) < $pitch * $dbu / 2} {
                lappend points $point
            }
        }
    }
    return $points
}
