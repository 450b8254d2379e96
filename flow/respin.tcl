source $::env(FLOW_DIR)/setup.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# METAL-ONLY RESPIN
# The rewiring file names spare cells and nets; the commands below apply it.
# No instance is added, removed, moved or resized, so the base layers stay
# those of the start database. Only nets whose pins change are routed again.
set aliases [dict create]
set touched [dict create]
set used_spares {}

proc net_of {name} {
    global aliases block
    if {[dict exists $aliases $name]} {
        return [dict get $aliases $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            error "respin: net $name is not in the start database"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "respin: instance $name is not in the start database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "respin: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc mark {net} {
    global touched
    dict set touched [$net getName] $net
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark $old
        # The spares' tie nets are held against repair, not against this.
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    mark $net
}

proc register {name inst_name} {
    global aliases
    set net [[find_iterm [find_inst $inst_name] QN] getNet]
    if {$net eq "NULL"} {
        error "respin: $inst_name drives no net"
    }
    dict set aliases $name $net
}

proc driver {net_name master} {
    set net [net_of $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set found [[[$iterm getInst] getMaster] getName]
            if {$found ne $master} {
                error "respin: $net_name is driven by $found, not $master"
            }
            return
        }
    }
    error "respin: $net_name has no driver"
}

proc spare {inst_name connections} {
    global used_spares
    if {![string match spare_* $inst_name]} {
        error "respin: $inst_name is not a spare cell"
    }
    if {$inst_name in $used_spares} {
        error "respin: $inst_name is used twice"
    }
    lappend used_spares $inst_name
    set inst [find_inst $inst_name]
    $inst setDoNotTouch 0
    dict for {pin net_name} $connections {
        reconnect [find_iterm $inst $pin] [net_of $net_name]
    }
}

# A spare flop that takes an RTL register keeps its own name; the line is
# read by the equivalence step, which pairs the two by it.
proc holds {inst_name register} {
    if {![string match spare_*flop* $inst_name]} {
        error "respin: $inst_name is not a spare flop"
    }
    find_inst $inst_name
}

proc move {pin_path net_name} {
    set split [string last / $pin_path]
    set inst [find_inst [string range $pin_path 0 [expr {$split - 1}]]]
    reconnect [find_iterm $inst [string range $pin_path [expr {$split + 1}] end]] [net_of $net_name]
}

# Scan inputs keep their chain, and the spares just joined keep the net.
proc move_loads {from_name to_name} {
    global used_spares
    set from [net_of $from_name]
    set to [net_of $to_name]
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        if {[[$iterm getInst] getName] in $used_spares} continue
        reconnect $iterm $to
        incr moved
    }
    puts "respin: $moved loads of $from_name move to $to_name"
}

proc instance_count {} {
    llength [[ord::get_db_block] getInsts]
}

set cells_before [instance_count]
global_route -start_incremental
source $::env(REWIRE)
if {[instance_count] != $cells_before} {
    error "respin: the instance count changed"
}
foreach name $used_spares {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getNet] getName] eq ""} {
            error "respin: $name/[[$iterm getMTerm] getName] is left open"
        }
    }
}
puts "respin: [llength $used_spares] spare cells used, [dict size $touched] nets touched"

# A dry run writes the rewired netlist alone, for the equivalence check.
if {[info exists ::env(NETLIST_ONLY)]} {
    file mkdir $::env(FLOW_BUILD)
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_BUILD)/rewired.v
    exit
}

# ROUTING
# Touched nets lose their wires, including nets left without a load.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/respin_drc.rpt -or_seed 0 -verbose 1
global_connect

# The database is written ahead of extraction, which drops the router's patches.
save_stage final

# EXTRACTION AND REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/final.spef
read_spef $::env(FLOW_BUILD)/final.spef
read_constraints
report_stage_timing final $reports
report_summary final $reports/final_summary.txt
set nets_file [open $reports/respin_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file
