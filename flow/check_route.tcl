source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
set passed 0
set failed 0

proc verdict {name misses {detail ""}} {
    global passed failed
    if {[llength $misses]} {
        incr failed
        puts "FAIL $name: [llength $misses] misses"
        foreach miss [lrange $misses 0 9] {
            puts "    - $miss"
        }
    } else {
        incr passed
        puts "PASS $name $detail"
    }
}

# PENDING ROWS
# Rows of the design's own name that cover a routing or slack item; only *
# is special in a key.
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        set key [lindex [split [string trim $line]] 0]
        if {$key eq "" || [string index $key 0] eq "#"} continue
        lassign [split $key :] name check item
        if {[string match $name $::env(DESIGN_TOP)] && $check in {routing slack}} {
            lappend pending "$check:$item"
        }
    }
    close $file
}

proc open_item {check item} {
    foreach pattern $::pending {
        set glob [string map {\[ \\\[ \] \\\] ? \\?} $pattern]
        if {[string match $glob "$check:$item"]} {
            return 1
        }
    }
    return 0
}

# UNCONSTRAINED ENDPOINTS
# An input that drives nothing is an unread input, which the netlist's
# structure check judges, so it is counted apart. A synchronizer's first stage behind an
# asynchronous input has no clocked check but is bounded by set_max_delay,
# which report_checks finds.
estimate_parasitics -global_routing
foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
    set misses {}
    set unread 0
    set bounded 0
    if {[regexp {There (?:is|are) \d+ unconstrained endpoints?} $text]} {
        foreach line [lrange [split [string trim $text] \n] 1 end] {
            set name [string trim $line]
            set port [$block findBTerm $name]
            if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
                incr unread
                continue
            }
            if {$port eq "NULL"} {
                with_output_to_variable path {report_checks -to [get_pins $name] -format end}
                if {[string first "No paths found" $path] < 0} {
                    incr bounded
                    continue
                }
            }
            lappend misses $name
        }
    }
    verdict "unconstrained $mode" $misses "($unread unread inputs, $bounded endpoints bounded by set_max_delay)"
}
set_mode func

# MACROS
# Inside the die and clear of the notch, on the manufacturing grid, in N or
# FN, fixed, and clear of each other.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch $box
    }
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set misses {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    if {$notch ne ""} {
        set inside [expr {$inside && ([$box xMax] <= [$notch xMin] || [$box yMax] <= [$notch yMin])}]
    }
    if {!$inside} {
        lappend misses "$name lies outside the L"
    }
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend misses "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend misses "$name is in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misses "$name is not fixed"
    }
    foreach other $macros {
        if {[$other getId] > [$inst getId] && [[$other getBBox] xMin] < [$box xMax] && [[$other getBBox] xMax] > [$box xMin]
            && [[$other getBBox] yMin] < [$box yMax] && [[$other getBBox] yMax] > [$box yMin]} {
            lappend misses "$name overlaps [$other getName]"
        }
    }
}
verdict macros $misses "([llength $macros] macros)"

# SUPPLIES
# Every supply pin of every cell on its own supply net.
set misses {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend misses "$net: $message"
    }
}
verdict supplies $misses

# ROUTING
# Every signal net that joins two pins or more has wires.
set misses {}
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend misses "[$net getName] has no wires"
    } else {
        incr routed
    }
}
verdict unrouted $misses "($routed nets routed)"

# Violations of the router's checker, by rule and layer.
drt::check_drc -output_file $reports/check_drc.rpt
set rules {}
if {[file exists $reports/check_drc.rpt]} {
    set file [open $reports/check_drc.rpt]
    set type ""
    foreach line [split [read $file] \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} continue
        if {[regexp {on Layer (\S+)} $line -> layer]} {
            dict incr rules "$type/$layer"
        }
    }
    close $file
}
set misses {}
set listed {}
dict for {rule count} $rules {
    if {[open_item routing "rules/$rule"]} {
        lappend listed "$rule ($count)"
    } else {
        lappend misses "$rule: $count"
    }
}
verdict "router rules" $misses [expr {[llength $listed] ? "(pending: [join $listed {, }])" : ""}]

# SLACK
# Setup and hold of each mode at both corners on the extracted wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/check_route.spef
read_spef $reports/check_route.spef
set corners {ss SS ff FF shift_ss SS shift_ff FF}
set misses {}
set listed {}
foreach {scene corner} $corners {
    set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
    foreach {side check} {max setup min hold} {
        set slack [worst_slack -$side -scene $scene]
        set item "$check/$mode/$corner"
        puts [format "slack %-18s %8.1f ps" $item $slack]
        if {$slack < 0} {
            if {[open_item slack $item]} {
                lappend listed $item
            } else {
                lappend misses [format "%s %.1f ps" $item $slack]
            }
        }
    }
}
verdict slack $misses [expr {[llength $listed] ? "(pending: [join $listed {, }])" : ""}]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
