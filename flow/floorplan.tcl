source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# MACRO BLOCKS
# A bank is a column of four tag macros, a 16 um channel and a column of four
# data macros. Gaps between macros and edges are 0 or at least 14 um, because
# narrower rows get no taps.
set tag_master [[ord::get_db] findMaster fakeram7_128x64]
set cache_master [[ord::get_db] findMaster fakeram7_64x256]
set ram_width [expr {[$tag_master getWidth] / double($dbu)}]
set ram_height [expr {[$tag_master getHeight] / double($dbu)}]
set cache_width [expr {[$cache_master getWidth] / double($dbu)}]
set cache_height [expr {[$cache_master getHeight] / double($dbu)}]
set channel 16.0
set bank_width [expr {2 * $ram_width + $channel}]

# Stacked macros in a column stand two M4 pitches apart. Abutted, the lowest
# read pin (rd_out[0], 0.048 um above the macro's edge) sits inside the
# wide-metal spacing of the obstruction below, and one pitch leaves the two
# obstructions too close.
set m4_pitch 0.048
set stack_gap [expr {2 * $m4_pitch}]
set ram_pitch [expr {$ram_height + $stack_gap}]
set bank_height [expr {4 * $ram_height + 3 * $stack_gap}]

# Banks 0 and 1 hang from the top edge. Banks 2 and 3 stand on the bottom
# edge, bank 3 flush with the right edge and bank 2 14.952 um from it on the
# site grid.
set bank0_x 15.12
set row_height [expr {[[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite] getHeight] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
if {[info exists ::outline]} {
    # A derivative's slot fixes the box and the notch. Banks 0 and 1 abut, and
    # the request register and DEC take the strip left up to the request pins.
    # The output registers get the rows between banks 2 and 3 and the
    # translation pins.
    lassign $::outline width height
    lassign $::notch_size notch_width notch_height
    set notch_x [expr {$width - $notch_width}]
    set notch_y [expr {$height - $notch_height}]
    set bank1_x [expr {$bank0_x + $bank_width}]
    set request_strip [expr {$notch_x - $bank1_x - $bank_width}]
    set output_strip [expr {$notch_y - $bank_height}]
    set outline_area $cell_area
    foreach {value grid what} [list $height 2.16 height $width 0.432 width $notch_y $row_height "notch corner y" $notch_x 0.048 "notch corner x"] {
        set steps [expr {$value / $grid}]
        if {abs($steps - round($steps)) > 1e-6} {
            error "floorplan: the outline's $what of $value um is off its $grid um grid"
        }
    }
    if {$request_strip < 14.0} {
        error "floorplan: [format %.3f $request_strip] um between bank 1 and the request pins is under the 14 um that taps need"
    }
} else {
    # Bank 1 stops 15.36 um short of the request pins, which leaves room for
    # the request register and DEC. The output registers fill the strip between
    # banks 2 and 3 and the translation pins, at least 19.152 um high, and the
    # notch's lower edge lies on a row boundary.
    set bank1_x 79.488
    set request_strip 15.36
    set notch_x [expr {$bank1_x + $bank_width + $request_strip}]
    set output_strip 19.152
    set notch_y [expr {$row_height * ceil(($bank_height + $output_strip) / $row_height - 1e-6)}]

    # The L holds the synthesized cells and the macros at the starting
    # utilization. With the notch corner fixed by the banks and the box at
    # 1.39:1, the L area W*H - (W - notch_x)*(H - notch_y) is linear in H.
    set utilization 0.62
    set aspect 1.39
    # FLOORPLAN_CELL_AREA freezes the outline at a given cell area, as at RTL freeze.
    set outline_area $cell_area
    if {[info exists ::env(FLOORPLAN_CELL_AREA)] && $::env(FLOORPLAN_CELL_AREA) ne ""} {
        set outline_area $::env(FLOORPLAN_CELL_AREA)
    }
    set l_area [expr {($outline_area + $macro_area) / $utilization}]
    set height [expr {($l_area + $notch_x * $notch_y) / ($aspect * $notch_y + $notch_x)}]

    # The height is a multiple of 2.16 um, the least common multiple of the row
    # and the M4 pitch, so that macros hung from the top edge keep their pins on
    # M4 tracks. The width is a multiple of 0.432 um, the sites' and the M5 pitch's.
    set height [expr {2.16 * ceil($height / 2.16 - 1e-6)}]
    set width [expr {0.432 * ceil($aspect * $height / 0.432 - 1e-6)}]
}
set bank3_x [expr {$width - $bank_width}]
set bank2_x [expr {$bank3_x - 14.952 - $bank_width}]
set banks_top [expr {$height - $bank_height}]
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set notch_share [expr {($width - $notch_x) * ($height - $notch_y) / ($width * $height)}]
puts [format "floorplan: outline for %.0f um2 of cells; cells %.0f um2, macros %.0f um2, box %.3f x %.3f um, L %.0f um2, notch %.1f%%, utilization %.1f%%" \
    $outline_area $cell_area $macro_area $width $height $l_area [expr {100 * $notch_share}] [expr {100 * ($cell_area + $macro_area) / $l_area}]]
puts [format "floorplan: request strip %.3f um, output strip %.3f um" $request_strip $output_strip]

# The bottom banks must stay in the bottom-right arm and the top banks clear of
# the cache. Otherwise the design is too small for this arrangement, and bank 1
# moves to the bottom strip beside bank 2, which is a new floorplan.
if {$bank2_x < $notch_x || $banks_top < $cache_height + 14.0} {
    error "floorplan: the banks no longer fit the L at [format %.0f $outline_area] um2 of cells; redraw the floorplan"
}

# DIE AND ROWS
# The die is the bounding box. Rows in the notch are cut back to its left edge.
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $notch_bottom} continue
    set site [$row getSite]
    set sites [expr {($notch_left - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# NOTCH
# The notch belongs to the load-store queue: no cells, no wires, no grid. Its
# routing obstructions start at its edges. Only where rails or pins lie along
# an edge do they start 0.144 um inside it, so that the rails stay whole and
# the pins keep their spacing: M1 and M2 at both edges, the request pins' M4
# at the upright edge and the translation pins' M5 at the lower one. None of
# these layers can carry a wire along its strip, but M2 along the lower edge.
create_blockage -region [list $notch_x $notch_y $width $height]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set left [expr {$name in {M1 M2 M4} ? $notch_x + 0.144 : $notch_x}]
    set bottom [expr {$name in {M1 M2 M5} ? $notch_y + 0.144 : $notch_y}]
    create_obstruction -region [list $left $bottom $width $height] -layer $name
}
# The M4 and M5 strips meet in a 0.144 um square at the inner corner, where the
# router can drop a V4 inside the notch. M5 is closed there, far from the
# first translation pin.
create_obstruction -region [list $notch_x $notch_y [expr {$notch_x + 0.144}] [expr {$notch_y + 0.144}]] -layer M5

# MACROS
# Tag macros are flipped (MY, DEF FN) so that their pins on the left edge face
# the channel, data macros face it unflipped. Way 0 sits at the bank's open end.
# Netlist names escape their brackets, which the patterns below leave out.
foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.g_way\[(\d+)\]\.u_(tag|data)\.u_ram$} $plain -> bank way kind]} {
        set x [lindex [list $bank0_x $bank1_x $bank2_x $bank3_x] $bank]
        if {$bank < 2} {
            set y [expr {$banks_top + $way * $ram_pitch}]
        } else {
            set y [expr {(3 - $way) * $ram_pitch}]
        }
        if {$kind eq "tag"} {
            set orient MY
        } else {
            set x [expr {$x + $ram_width + $channel}]
            set orient R0
        }
    } elseif {[regexp {^u_pwc\.g_sram\[(\d+)\]\.u_sram\.u_ram$} $plain -> index]} {
        # The two cache macros face each other across a 16 um channel.
        set y 0.0
        if {$index == 0} {
            set x 0.0
            set orient MY
        } else {
            set x [expr {$cache_width + $channel}]
            set orient R0
        }
    } elseif {[[$inst getMaster] isBlock]} {
        error "floorplan: no place for macro $name"
    } else {
        continue
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
}

# STACK GAPS
# Each gap inside a bank column gets a hard placement blockage, so that no cell
# lands between the macros.
set rams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set gap_dbu [expr {round($stack_gap * $dbu)}]
set stack_gaps 0
foreach lower $rams {
    set low [$lower getBBox]
    foreach upper $rams {
        set high [$upper getBBox]
        if {[$high xMin] != [$low xMin] || [$high xMax] != [$low xMax] || [$high yMin] - [$low yMax] != $gap_dbu} continue
        create_blockage -region [lmap value [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]] {expr {$value / double($dbu)}}]
        incr stack_gaps
    }
}
puts "floorplan: $stack_gaps stack gaps blocked"

# PINS
# Each group is spread from a start point along one edge, one pin every pitch,
# on the nearest track. A pin is 0.288 um long and lies inside the L, against
# its edge.
set pin_length 0.288
proc place_pin_group {ports edge start pitch} {
    upvar notch_x notch_x notch_y notch_y pin_length pin_length
    set half [expr {$pin_length / 2}]
    set index 0
    foreach port $ports {
        # M4 and M5 tracks lie 0.012 um past each multiple of 0.048 um.
        set along [expr {0.012 + 0.048 * round(($start + $index * $pitch - 0.012) / 0.048)}]
        switch $edge {
            left        { set layer M4; set location [list $half $along] }
            request     { set layer M4; set location [list [expr {$notch_x - $half}] $along] }
            bottom      { set layer M5; set location [list $along $half] }
            translation { set layer M5; set location [list $along [expr {$notch_y - $half}]] }
        }
        if {$layer eq "M4"} {
            set size [list $pin_length 0.024]
        } else {
            set size [list 0.024 $pin_length]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
}

proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
            if {$port ni $names} {
                lappend names $port
            }
        }
    }
    return $names
}

# The translation and request pins sit on the notch's inner edges, starting at
# the corner where the splitter and the output queue are placed.
place_pin_group [ports_of {req_valid req_ready req_*}] request [expr {$notch_y + 1.008}] 0.48
place_pin_group [ports_of {xlat_valid xlat_ready xlat_*}] translation [expr {$notch_x + 1.008}] 0.432

# The walk port lies on the bottom edge between the cache and bank 2, below
# the walker.
place_pin_group [ports_of l2_*] bottom $::walk_pin_start $::walk_pin_pitch

# Left edge, above the cache: APB lowest, then scan and reset, the clock at the
# middle of the edge, the credit just below the top banks, context and
# invalidation beside bank 0.
set left_start [expr {$cache_height + 0.72}]
place_pin_group [ports_of {pclk presetn apb_*}] left $left_start $::apb_pin_pitch
place_pin_group [ports_of {scan_en scan_in* scan_out* rst_n}] left [expr {$left_start + $::scan_pin_offset}] 0.288
place_pin_group clk left [expr {$height / 2}] 0
place_pin_group [ports_of disp_*] left [expr {$banks_top - $::credit_pin_depth}] 0.768
place_pin_group [ports_of {ctx_* inv_*}] left [expr {$banks_top + 1.44}] 0.384

# TAPS
# Rows stop 1 um short of the macros, and every row piece gets a tap within
# 25 um, inside the kit's 30 um.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance 25 -halo_width_x 1.0 -halo_width_y 1.0

source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/scan.tcl
swap_scan_flops

save_stage floorplan
