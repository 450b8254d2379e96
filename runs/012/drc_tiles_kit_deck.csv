# written by scripts/respin_drc.py
tile_x_um,tile_y_um,markers_a,markers_b,rules_that_a_lacks,rules_with_more_markers
0,50,409,409,none,none
0,70,654,652,none,none
0,80,710,711,none,V5.M6.AUX.2
10,40,547,547,none,none
10,50,589,590,none,V5.M6.AUX.2
10,70,674,674,none,M4.S.4
10,80,748,749,none,V5.M6.AUX.2
20,50,603,606,none,M4.S.5 V5.M6.AUX.2
20,60,661,663,none,M4.S.5
20,70,687,689,none,M4.S.5
20,80,748,749,none,V5.M6.AUX.2
30,30,908,908,none,none
30,40,813,813,none,none
30,50,797,800,none,M4.S.5 V5.M6.AUX.2
30,60,653,658,none,M4.S.5 V5.M6.AUX.2
40,30,953,953,none,none
40,40,852,853,none,V5.M6.AUX.2
40,60,585,589,none,V5.M6.AUX.2
50,60,606,608,none,V5.M6.AUX.2
50,70,712,713,none,V5.M6.AUX.2
60,60,528,532,none,M4.S.5 V5.M6.AUX.2
60,70,561,562,none,V5.M6.AUX.2
60,80,635,635,none,none
70,70,570,572,none,V5.M6.AUX.2
80,60,397,398,none,V5.M6.AUX.2
80,70,593,592,none,none
90,70,484,484,none,none
