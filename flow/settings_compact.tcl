# OUTLINE
# The compact slot is a box of 251.856 by 179.28 um (45,152.7 um2, 1.40:1) with
# the load-store queue's notch of 120.096 by 84.24 um, so the inner corner
# stands at (131.76, 95.04).
set ::outline {251.856 179.28}
set ::notch_size {120.096 84.24}

# PINS
# The walk port is centred in the 55.5 um between the cache and bank 2. On the
# 132.5 um of left edge above the cache, the APB pins close up to 0.288 um, so
# that scan and reset still end below the clock at the middle of the edge, and
# the credit pins move up between the clock and bank 0.
set ::walk_pin_start 84.56
set ::walk_pin_pitch 0.432
set ::apb_pin_pitch 0.288
set ::scan_pin_offset 29.28
set ::credit_pin_depth 1.92

# REPAIR
# Hold is repaired to 15 ps, as for the fast grade, for the +6 ps that the top's
# flat run needs.
set ::repair_hold_margin 15

# POWER GRID
# The fast grade's grid over the SRAM columns, for 1.65% of drop with macros
# covering 41.9% of the L. At the released offset of 2.7 um the last M7 and M9
# straps overrun the right edge and are dropped, which would feed the right
# side of bank 3's data column from one side. The upright straps are centred
# across the width instead: 23 pairs every 10.8 um leave 4.728 um at each side.
set ::sram_strap_pitch 1.35
set ::core_m6_width 0.544
set ::core_m6_spacing 0.288
set ::strap_offset_x 4.728

# The logic stands denser than on the released part, and its rails carried
# current up to 5.4 um to the next core M5 strap. Straps every 5.4 um quarter
# that drop.
set ::core_m5_pitch 5.4
