# SCAN FLOPS
# Each DFFHQN becomes the SDFH of its size and threshold, under its own name.
# SE joins scan_en at once, and SI stays open until the chains are stitched.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} continue
        set name [$inst getName]
        set nets {}
        foreach term {CLK D QN} {
            lappend nets $term [[$inst findITerm $term] getNet]
        }
        $inst rename $name.swapped
        set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFH$suffix] $name]
        odb::dbInst_destroy $inst
        foreach {term net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $term] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# CONNECTIVITY HELPERS
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# The input of a buffer or inverter, whose value a scan stitch may follow.
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1 && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        return [lindex $inputs 0]
    }
    return NULL
}

# The port that clocks a pin, through clock gates, buffers and inverters.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set input [single_input $inst]
            if {$input eq "NULL"} {
                return ""
            }
            set net [$input getNet]
        }
    }
    return ""
}

# What drives a net through buffers and inverters: a port name, an instance, or "".
proc data_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [single_input $inst]
        if {$input eq "NULL"} {
            return [list inst $inst]
        }
        set net [$input getNet]
    }
    return ""
}

# The flops that a net reaches through buffers and inverters, at their D pins.
proc data_loads {net {depth 0}} {
    set flops {}
    if {$net eq "NULL" || $depth > 8} {
        return $flops
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set term [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $term eq "D"} {
            lappend flops $inst
        } elseif {[single_input $inst] ne "NULL"} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT"} {
                    lappend flops {*}[data_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $flops
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN CHAINS
# Chains are cut from the placed flops by location: equal counts in horizontal
# bands, each band walked out along its lower half and back along its upper half,
# so that both ends lie near the scan pins on the left edge. A synchronizer's
# first stage is always followed by its own second stage, so that it feeds that
# flop alone and never ends a chain. The pclk flops of a chain come first, and a
# lockup latch on pclk passes their data to the clk flops.
proc stitch_scan_chains {chains report} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Clock domain of every scan flop.
    set domain [dict create]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set source [clock_source [[$inst findITerm CLK] getNet]]
        if {$source eq ""} {
            error "scan: no clock port reaches [$inst getName]"
        }
        dict set domain $inst $source
        lappend flops $inst
    }

    # Synchronizer first stages: fed by a port or by a flop of the other domain.
    set follower [dict create]
    set followed [dict create]
    set asynchronous {rst_n presetn}
    foreach inst $flops {
        set source [data_source [[$inst findITerm D] getNet]]
        lassign $source kind from
        set first 0
        if {$kind eq "port" && $from in $asynchronous} {
            set first 1
        } elseif {$kind eq "inst" && [dict exists $domain $from] && [dict get $domain $from] ne [dict get $domain $inst]} {
            set first 1
        }
        if {!$first} continue
        set next {}
        foreach flop [data_loads [[$inst findITerm QN] getNet]] {
            if {[dict get $domain $flop] eq [dict get $domain $inst] && $flop ni $next} {
                lappend next $flop
            }
        }
        if {[llength $next] != 1} {
            error "scan: synchronizer stage [$inst getName] feeds [llength $next] flops of its own domain"
        }
        dict set follower $inst [lindex $next 0]
        dict set followed [lindex $next 0] $inst
    }

    # Units: a flop, or a synchronizer's two stages, at the first flop's place.
    set units {}
    foreach inst $flops {
        if {[dict exists $followed $inst]} continue
        set members [list $inst]
        if {[dict exists $follower $inst]} {
            lappend members [dict get $follower $inst]
        }
        lassign [centre $inst] x y
        lappend units [list $x $y [dict get $domain $inst] $members]
    }

    # Equal flop counts in bands of y.
    set total [llength $flops]
    set units [lsort -integer -index 1 [lsort -integer -index 0 $units]]
    set bands {}
    set band {}
    set count 0
    set index 0
    foreach unit $units {
        lappend band $unit
        incr count [llength [lindex $unit 3]]
        if {$count >= round(($index + 1) * double($total) / $chains)} {
            lappend bands $band
            set band {}
            incr index
        }
    }
    if {[llength $band]} {
        lappend bands $band
    }
    if {[llength $bands] != $chains} {
        error "scan: [llength $bands] bands for $chains chains"
    }

    set file [open $report w]
    puts $file "chain\tflops\tlockups\tfirst\tlast"
    set sizes {}
    set lockups 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lindex $bands $chain]
        set middle [lindex [lsort -integer [lmap unit $band {lindex $unit 1}]] [expr {[llength $band] / 2}]]
        set lower [lsort -integer -index 0 [lmap unit $band {expr {[lindex $unit 1] < $middle ? $unit : [continue]}}]]
        set upper [lsort -integer -decreasing -index 0 [lmap unit $band {expr {[lindex $unit 1] >= $middle ? $unit : [continue]}}]]
        set walk [concat $lower $upper]
        set order {}
        foreach source {pclk clk} {
            foreach unit $walk {
                if {[lindex $unit 2] eq $source} {
                    lappend order {*}[lindex $unit 3]
                }
            }
        }
        if {[llength $order] != [llength [concat {*}[lmap unit $walk {lindex $unit 3}]]]} {
            error "scan: chain $chain holds flops of a clock other than clk and pclk"
        }

        # Stitch from scan_in to scan_out.
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous ""
        set latches 0
        foreach inst $order {
            if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
                set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$chain\_$latches"]
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block "scan_lockup_$chain\_$latches\_q"]
                [$latch findITerm Q] connect $net
                $latch setLocation {*}[centre $previous]
                $latch setPlacementStatus PLACED
                incr latches
            }
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_$chain\_[llength $sizes]_[$inst getId]"]
                [$inst findITerm QN] connect $net
            }
            set previous $inst
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        if {$tied ne "NULL"} {
            $port disconnect
            remove_constant_driver $tied
        }
        $port connect $net
        lappend sizes [llength $order]
        incr lockups $latches
        puts $file "$chain\t[llength $order]\t$latches\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
    }
    close $file
    puts "scan: $chains chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops, $lockups lockup latches"
}

# A scan output that the RTL ties low loses its tie cell and buffer.
proc remove_constant_driver {net} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} {
        error "scan: [$net getName] is driven by [[$driver getInst] getName], not by a tie cell"
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$upstream ne "NULL"} {
        remove_constant_driver $upstream
    }
}
