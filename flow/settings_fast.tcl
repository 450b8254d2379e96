# REPAIR
# The top's flat run reads hold inside the block up to 6 ps worse, and the
# first routed run held +6.7 ps at FF after repair to 10 ps, so hold is
# repaired to 15 ps.
set ::repair_hold_margin 15
