# written by scripts/drc_windows.py
tile_x_um,tile_y_um,nets,checked_by
0,50,1,none
0,70,28,none
0,80,8,pigfish_vtu_b
10,40,1,none
10,50,1,pigfish_vtu_b
10,70,4,none
10,80,5,pigfish_vtu_b
20,50,3,none
20,60,2,none
20,70,14,pigfish_vtu_b
20,80,2,none
30,30,1,none
30,40,3,pigfish_vtu_b
30,50,6,none
30,60,14,pigfish_vtu_b
40,30,1,none
40,40,2,pigfish_vtu_b
40,60,9,pigfish_vtu_b
50,60,12,pigfish_vtu_b
50,70,3,pigfish_vtu_b
60,60,5,none
60,70,6,none
60,80,1,none
70,70,5,none
80,60,3,pigfish_vtu_b
80,70,5,pigfish_vtu_b
90,70,1,none
