# CLOCK TREE
# A macro clock pin loads 25 fF, so each macro gate is sized as a leaf
# buffer. A tag gate drives the clock pins of its four tag macros, 65 um apart
# along the column, through one buffer.
set ::macro_gate_cell ICGx4_ASAP7_75t_L
set ::macro_gate_buffer BUFx12f_ASAP7_75t_L
