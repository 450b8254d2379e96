# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh whose straps are the
# block's supply pins. M6 and M8 both run across, so upright M7 straps under
# every M9 pair join them. The upright straps start at the level's offset.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::core_m5_pitch -offset $::strap_offset_x
add_pdn_stripe -grid core -layer M6 -width $::core_m6_width -spacing $::core_m6_spacing -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset $::strap_offset_x
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset $::strap_offset_x
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The SRAMs' supply pins are M4 bars across the whole macro, too thin to carry
# its current sideways. A VDD and a VSS M5 strap every 2.7 um (or as the
# level sets) drop onto every bar and rise to the core's M6 straps.
define_pdn_grid -name sram -macro -cells {fakeram7_128x64 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width $::sram_strap_width -spacing 0.072 -pitch $::sram_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# EDGE ROWS
# Where pins on M5 keep the straps off the two rails along an edge, those rails
# get no vias. The two rows that draw from them are kept free of cells, between
# the taps and end caps already placed.
proc keep_rows_free {left right bottom top} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set fixed {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
        lappend fixed [list [$box xMin] [$box xMax]]
    }
    foreach cell [lsort -integer -index 0 $fixed] {
        lassign $cell cell_left cell_right
        if {$cell_left > $left} {
            create_blockage -region [lmap value [list $left $bottom $cell_left $top] {expr {$value / double($dbu)}}]
        }
        set left [expr {max($left, $cell_right)}]
    }
}

# The translation pins lie along the notch's lower edge.
keep_rows_free $notch_left [[$block getDieArea] xMax] [expr {round(($notch_y - 2 * $row_height) * $dbu)}] [expr {round($notch_y * $dbu)}]

# A core M5 strap pair passes between two walk pins only if their pitch leaves
# room for the pair (0.312 um), the pin (0.024 um) and the M5 spacing on both
# sides (0.072 um each), 0.48 um in all. At a closer pitch the rows under the
# walk port, between the cache and bank 2, stay empty.
if {$::walk_pin_pitch < 2 * 0.12 + 0.072 + 0.024 + 2 * 0.072 - 1e-6} {
    keep_rows_free [expr {round((2 * $cache_width + $channel) * $dbu)}] [expr {round($bank2_x * $dbu)}] \
        0 [expr {round(2 * $row_height * $dbu)}]
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
