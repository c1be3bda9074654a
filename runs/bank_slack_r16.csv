# Worst slack (ns) per bank, chip and core timed flat with their own extractions
# Written by make bank-slack (scripts/bank_slack.tcl) from build/bbrx_core and build/bbrx_chip
mode,corner,check,bank,edge_0_1,edge_1_2,request,edge_2_3,edge_3_4,return
func,slow,setup,0,2.084,5.547,2.084,0.097,1.782,0.097
func,slow,setup,1,0.996,5.620,0.996,0.690,1.308,0.690
func,slow,setup,2,1.990,5.517,1.990,0.070,0.372,0.070
func,slow,setup,3,0.360,5.019,0.360,1.324,1.569,1.324
func,slow,setup,4,0.197,4.776,0.197,0.063,1.209,0.063
func,slow,setup,5,0.269,4.169,0.269,0.687,0.369,0.369
func,slow,setup,6,1.307,3.871,1.307,0.099,1.443,0.099
func,slow,setup,7,0.186,4.561,0.186,0.382,1.021,0.382
func,fast,hold,0,0.370,0.052,0.052,1.749,0.134,0.134
func,fast,hold,1,0.313,0.052,0.052,1.725,0.133,0.133
func,fast,hold,2,0.260,0.070,0.070,1.621,0.150,0.150
func,fast,hold,3,0.270,0.051,0.051,1.601,0.116,0.116
func,fast,hold,4,0.368,0.082,0.082,1.743,0.147,0.147
func,fast,hold,5,0.175,0.080,0.080,1.408,0.328,0.328
func,fast,hold,6,0.107,0.060,0.060,1.414,0.107,0.107
func,fast,hold,7,0.293,0.051,0.051,1.469,0.105,0.105
scan,slow,setup,0,34.584,38.047,34.584,32.597,34.282,32.597
scan,slow,setup,1,33.496,38.120,33.496,33.190,33.808,33.190
scan,slow,setup,2,34.490,38.017,34.490,32.570,32.872,32.570
scan,slow,setup,3,32.860,37.519,32.860,33.824,34.069,33.824
scan,slow,setup,4,32.697,37.276,32.697,32.563,33.709,32.563
scan,slow,setup,5,32.769,36.669,32.769,33.187,32.869,32.869
scan,slow,setup,6,33.807,36.371,33.807,32.599,33.943,32.599
scan,slow,setup,7,32.686,37.061,32.686,32.882,33.521,32.882
scan,fast,hold,0,0.370,0.052,0.052,1.749,0.134,0.134
scan,fast,hold,1,0.313,0.052,0.052,1.725,0.133,0.133
scan,fast,hold,2,0.260,0.070,0.070,1.621,0.150,0.150
scan,fast,hold,3,0.270,0.051,0.051,1.601,0.116,0.116
scan,fast,hold,4,0.368,0.082,0.082,1.743,0.147,0.147
scan,fast,hold,5,0.175,0.080,0.080,1.408,0.328,0.328
scan,fast,hold,6,0.107,0.060,0.060,1.414,0.107,0.107
scan,fast,hold,7,0.293,0.051,0.051,1.469,0.105,0.105
