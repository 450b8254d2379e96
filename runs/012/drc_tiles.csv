# written by scripts/drc_windows.py
tile_x_um,tile_y_um,nets,checked_by
0,50,1,none
0,70,28,none
0,80,8,b_drc b_drc_seed3
10,40,1,none
10,50,1,b_drc b_drc_seed2
10,70,5,b_drc_seed3
10,80,5,b_drc b_drc_seed2 b_drc_seed3 b_drc_seed5
20,50,3,b_drc_seed2
20,60,2,b_drc_seed2 b_drc_seed4 b_drc_seed5
20,70,14,b_drc b_drc_seed2 b_drc_seed3 b_drc_seed4 b_drc_seed5
20,80,2,b_drc_seed2 b_drc_seed3 b_drc_seed4
30,30,1,none
30,40,3,b_drc b_drc_seed2
30,50,6,b_drc_seed4
30,60,14,b_drc b_drc_seed2 b_drc_seed3 b_drc_seed5
40,30,1,b_drc_seed2
40,40,2,b_drc b_drc_seed3
40,60,9,b_drc b_drc_seed2 b_drc_seed3 b_drc_seed4
50,60,12,b_drc b_drc_seed2 b_drc_seed5
50,70,3,b_drc b_drc_seed2 b_drc_seed4
60,60,5,b_drc_seed4
60,70,6,none
60,80,1,b_drc_seed5
70,70,5,b_drc_seed4
80,60,3,b_drc b_drc_seed3
80,70,5,b_drc b_drc_seed5
90,70,1,none
