set def_file $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set stage [file rootname [file tail $def_file]]
if {[info exists ::env(CLOCK_STAGE)]} {
    set stage $::env(CLOCK_STAGE)
}

proc fail {reason} {
    global stage corner
    puts "CHECK clock_tree FAIL $reason ($stage, $corner)"
    exit 1
}

# LIBRARIES AND DESIGN
if {![file exists $def_file]} {
    fail "no database $def_file"
}
if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CLOCK_LIBS) {
        read_liberty $lib
    }
    read_def $def_file
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
} message]} {
    fail "cannot load the design: $message"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted, and one before routing is estimated from
# placement. Extraction reaches the timer only through a SPEF.
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $report_file].spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
# PORT REGISTERS
# Registers that capture from a data input or launch to an output. The scan
# ports reach every flop and the clock ports are the roots, so they stay out.
set inputs {}
set outputs {}
foreach port [get_ports *] {
    if {[regexp {^(clk|pclk|scan_en|scan_in|scan_out)(\[|$)} [get_full_name $port]]} continue
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}
set port_cells [dict create]
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
}

# SINKS
# A clock none of whose sinks hangs on a buffer or inverter has no tree yet.
set sinks [dict create]
set unclocked {}
set buffered [dict create clk 0 pclk 0]
foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [$pin instance]]
    set inst [$block findInst $cell]
    if {[[$inst getMaster] isBlock]} {
        set kind macros
    } elseif {[dict exists $port_cells $cell]} {
        set kind "port registers"
    } else {
        continue
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict lappend sinks [list $clock $kind] [list $early $late]

    set iterm [$inst findITerm [get_name [$pin port]]]
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [regexp {^(BUF|CKINV|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            dict incr buffered $clock
        }
    }
}

# REPORT
set report [open $report_file w]
puts $report "stage\t$stage"
puts $report "corner\t$corner"
puts $report "parasitics\t$parasitics"
puts $report [join {clock kind sinks early_min_ps late_max_ps insertion_min_ps insertion_max_ps skew_ps} \t]
set summary {}
foreach key [lsort [dict keys $sinks]] {
    lassign $key clock kind
    set arrivals [dict get $sinks $key]
    set earlies [lmap arrival $arrivals {lindex $arrival 0}]
    set lates [lmap arrival $arrivals {lindex $arrival 1}]
    set insertion_min [tcl::mathfunc::min {*}$lates]
    set insertion_max [tcl::mathfunc::max {*}$lates]
    set skew [expr {$insertion_max - $insertion_min}]
    puts $report [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $clock [string map {" " _} $kind] [llength $arrivals] \
        [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] $insertion_min $insertion_max $skew]
    lappend summary [format "%s %s %.0f to %.0f ps (skew %.0f)" $clock $kind $insertion_min $insertion_max $skew]
}
close $report

# RESULT
if {[llength $unclocked]} {
    fail "[llength $unclocked] port registers or macros have no clock, such as [lindex $unclocked 0]"
}
foreach clock {clk pclk} {
    if {![llength [lsearch -all -index 0 [dict keys $sinks] $clock]]} {
        fail "no port register or macro on $clock"
    }
    if {[dict get $buffered $clock] == 0} {
        fail "no clock tree on $clock: every sink is fed from the port or a clock gate"
    }
}
puts "CHECK clock_tree PASS [join $summary {, }] ($stage, $corner)"
