# Pictures of a stage's DEF, drawn by OpenROAD: cells and pins, then the grid.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set picture [file rootname $::env(IMAGE_FILE)]
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture.png
save_image -width 1600 $picture\_grid.png
