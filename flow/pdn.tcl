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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $::strap_offset_x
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

# NOTCH EDGE ROWS
# The translation pins on M5 keep the straps off the two rails below the
# notch's lower edge, and those rails get no vias. The two rows that draw from
# them are kept free of cells, between the taps and end caps already placed.
set edge_bottom [expr {round(($notch_y - 2 * $row_height) * $dbu)}]
set edge_top [expr {round($notch_y * $dbu)}]
set fixed {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] < $edge_bottom || [$box yMax] > $edge_top || [$box xMax] <= $notch_left} continue
    lappend fixed [list [$box xMin] [$box xMax]]
}
set left $notch_left
foreach cell [lsort -integer -index 0 $fixed] {
    lassign $cell cell_left cell_right
    if {$cell_left > $left} {
        create_blockage -region [lmap value [list $left $edge_bottom $cell_left $edge_top] {expr {$value / double($dbu)}}]
    }
    set left [expr {max($left, $cell_right)}]
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
