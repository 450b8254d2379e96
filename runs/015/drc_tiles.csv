# written by scripts/drc_windows.py
tile_x_um,tile_y_um,nets,checked_by
0,50,1,none
0,70,28,none
0,80,8,pigfish_vtu_b drc_seed8 drc_seed16 drc_seed18
10,40,1,none
10,50,1,pigfish_vtu_b drc_seed6 drc_seed7
10,70,4,drc_seed6
10,80,5,pigfish_vtu_b drc_seed6 drc_seed7 drc_seed8
20,50,3,drc_seed7 drc_seed8 drc_seed18
20,60,2,drc_seed6 drc_seed7
20,70,14,pigfish_vtu_b drc_seed6 drc_seed7 drc_seed16 drc_seed18
20,80,2,drc_seed6
30,30,1,drc_seed8 drc_seed18
30,40,3,pigfish_vtu_b drc_seed6 drc_seed7 drc_seed16
30,50,6,drc_seed7 drc_seed8 drc_seed18
30,60,14,pigfish_vtu_b drc_seed7 drc_seed8 drc_seed16
40,30,1,drc_seed7 drc_seed8 drc_seed16
40,40,2,pigfish_vtu_b drc_seed6 drc_seed7 drc_seed8 drc_seed16
40,60,9,pigfish_vtu_b drc_seed6 drc_seed7 drc_seed8 drc_seed16 drc_seed18
50,60,12,pigfish_vtu_b drc_seed7 drc_seed8 drc_seed16
50,70,3,pigfish_vtu_b drc_seed7 drc_seed8 drc_seed16 drc_seed18
60,60,5,drc_seed16
60,70,6,drc_seed8 drc_seed16
60,80,1,drc_seed8
70,70,5,drc_seed18
80,60,3,pigfish_vtu_b
80,70,5,pigfish_vtu_b drc_seed6
90,70,1,drc_seed6 drc_seed18
