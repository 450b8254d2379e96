# REPAIR
# The top's flat run reads hold inside the block up to 6 ps worse, and the
# first routed run held +6.7 ps at FF after repair to 10 ps, so hold is
# repaired to 15 ps.
set ::repair_hold_margin 15

# POWER GRID
# Macro power grows with the clock, and with the released grid the SRAM
# columns dropped 12.9 mV (1.84%) against the fast grade's 1.65%. The macro
# straps over every SRAM come twice as often, so no M4 bar carries current more
# than 0.68 um, and the core's M6 straps, which carry each macro's current from
# the M7 straps to its M5 straps, take the M7 straps' width and spacing.
set ::sram_strap_pitch 1.35
set ::core_m6_width 0.544
set ::core_m6_spacing 0.288
