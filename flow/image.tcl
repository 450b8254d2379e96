# Pictures of a stage's DEF, drawn by OpenROAD: cells and wires, then the grid.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set picture [file rootname $::env(IMAGE_FILE)]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture.png
if {![info exists ::env(IMAGE_NO_GRID)]} {
    save_image -width $width $picture\_grid.png
}
