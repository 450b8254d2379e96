source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The SRAMs leave the tree while it is built, because the builder would give
# them a macro tree of their own, clocked well apart from their registers. Each
# comes back on the register tree afterwards. A gate that clocks only macros
# leaves the tree in their place and comes back the same way.
proc clock_pin {inst} {
    if {[[$inst getMaster] isBlock]} {
        return [$inst findITerm clk]
    }
    return [$inst findITerm CLK]
}

set macro_roots {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [macro_gate [[$inst findITerm clk] getNet]]
    if {$gate ne ""} {
        if {[dict exists $macro_roots $gate]} continue
        set inst $gate
    }
    set pin [clock_pin $inst]
    dict set macro_roots $inst [$pin getNet]
    $pin disconnect
}

# CLOCK TREE
# Clock wires are estimated as M5, where the trunks are routed. The tool's own
# limits on skew and slew come from its hook.
set_wire_rc -clock -layer M5
set cts_options {}
if {[info exists ::env(CTS_HOOK)]} {
    source $::env(CTS_HOOK)
}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -apply_ndr none {*}$cts_options

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside the leaf driver nearest to its
# clock pin, driven from the same net and of the same size, so that it is
# clocked with the registers around it. The search never passes a clock gate,
# so a bank's macros stay behind their bank's gate.
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
                incr registers
            } elseif {[single_input $inst] ne "NULL"} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# A macro's own clock buffer, named after the macro, between a clock net and
# the macro's clock pin.
proc clock_buffer {master pin input location} {
    set block [ord::get_db_block]
    set name "[string map {\\ "" . _ \[ _ \] _} [[$pin getInst] getName]]_clock"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [single_input $buffer] connect $input
    foreach iterm [$buffer getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            $iterm connect $net
        }
    }
    $pin disconnect
    $pin connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

foreach {inst root} $macro_roots {
    lassign [centre [clock_pin $inst]] pin_x pin_y
    set best ""
    set best_distance inf
    foreach leaf [tree_leaves $root] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [$driver getInst]
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf below [$root getName] for [$inst getName]"
    }
    set parent [[single_input $best] getNet]

    # A macro gate takes the leaf driver's own input and stands in for a leaf
    # buffer, so that its macros are clocked with the registers around them. A
    # gate that clocks several macros drives them through buffers, one stage
    # more, so it takes its clock one level further up.
    if {![[$inst getMaster] isBlock]} {
        $inst swapMaster [[ord::get_db] findMaster $::macro_gate_cell]
        set source $parent
        set driver [net_driver $parent]
        if {[llength [gated_macro_pins $inst]] > 1 && $driver ne "NULL" && [single_input [$driver getInst]] ne "NULL"} {
            set source [[single_input [$driver getInst]] getNet]
        }
        [clock_pin $inst] connect $source
        continue
    }
    clock_buffer [$best getMaster] [clock_pin $inst] $parent [$best getLocation]
}

# A gate that clocks several macros drives each of them through a buffer at
# its clock pin, which keeps the slew at the pins low along a 65 um column.
foreach {inst root} $macro_roots {
    if {[[$inst getMaster] isBlock]} continue
    set pins [gated_macro_pins $inst]
    if {[llength $pins] < 2} continue
    set gated [[$inst findITerm GCLK] getNet]
    foreach pin $pins {
        clock_buffer [[ord::get_db] findMaster $::macro_gate_buffer] $pin $gated [centre $pin]
    }
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATES AND SPARES
# The four bank gates must stay, each with its own tree, and the spare flops
# must sit on leaves of their own clock.
set file [open $reports/cts_gates.txt w]
puts $file "gate\tcell\tleaves\tregisters"
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set leaves [tree_leaves [[$inst findITerm GCLK] getNet]]
    set registers 0
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
    }
    puts $file "[$inst getName]\t[[$inst getMaster] getName]\t[llength $leaves]\t$registers"
}
puts $file "\nspare flop\tclock\tleaf driver"
foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    puts $file "[$inst getName]\t[clock_source $net]\t[[[net_driver $net] getInst] getName]"
}
close $file

# PORT BUDGETS
# The budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints

# REPAIR
# Hold is repaired with margin at both corners, the SRAM inputs' 50 ps included.
repair_design
repair_timing -setup -setup_margin $::repair_setup_margin
check_vt_share cts_setup
repair_timing -hold -hold_margin $::repair_hold_margin
check_vt_share cts_hold
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage_timing cts $reports
report_summary cts $reports/cts_summary.txt

save_stage cts
