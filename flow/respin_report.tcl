source $::env(FLOW_DIR)/setup.tcl
read_spef $::env(FLOW_BUILD)/final.spef
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# REWIRED NETS
# Each net that the respin routed again, with its routed length and the worst
# setup and hold slack of the paths through it in each mode and corner.
set scenes {ff ss shift_ff shift_ss}
set report [open $::env(FLOW_BUILD)/reports/respin_paths.csv w]
puts $report "# written by flow/respin_report.tcl (make final-b) from the B layout and its parasitics; slack in ps"
puts $report "net,length_um,[join [lmap scene $scenes {string cat setup_$scene}] ,],[join [lmap scene $scenes {string cat hold_$scene}] ,]"
foreach name [split [string trim [read [open $::env(FLOW_BUILD)/reports/respin_nets.txt]]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "respin report: $name is not in the database"
    }
    set length 0.0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [expr {[$wire getLength] / double($dbu)}]
    }
    set row [list $name [format %.1f $length]]
    foreach delay {max min} {
        foreach scene $scenes {
            set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -scene $scene]
            if {[llength $paths]} {
                lappend row [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
            } else {
                lappend row none
            }
        }
    }
    puts $report [join $row ,]
}
close $report
