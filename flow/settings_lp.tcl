# CLOCK TREE
# A macro clock pin loads 25 fF, so each macro gate is sized as a leaf
# buffer. A tag gate clocks four macros 65 um apart along their column, each
# through a buffer of its own at the clock pin.
set ::macro_gate_cell ICGx4_ASAP7_75t_L
set ::macro_gate_buffer BUFx8_ASAP7_75t_L
