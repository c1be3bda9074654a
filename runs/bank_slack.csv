# Worst slack (ns) per bank, chip and core timed flat with their own extractions
# Written by make bank-slack (scripts/bank_slack.tcl) from build/r12j and build/r12j_chip
mode,corner,check,bank,edge_0_1,edge_1_2,request,edge_2_3,edge_3_4,return
func,slow,setup,0,1.751,5.471,1.751,0.066,1.517,0.066
func,slow,setup,1,1.368,5.558,1.368,0.721,0.749,0.721
func,slow,setup,2,1.896,5.564,1.896,0.039,1.561,0.039
func,slow,setup,3,1.093,5.154,1.093,1.280,1.093,1.093
func,slow,setup,4,1.266,4.835,1.266,0.004,0.901,0.004
func,slow,setup,5,1.226,5.128,1.226,0.039,0.610,0.039
func,slow,setup,6,0.942,4.305,0.942,0.097,0.323,0.097
func,slow,setup,7,0.195,5.092,0.195,0.183,1.370,0.183
func,fast,hold,0,0.384,0.056,0.056,1.745,0.156,0.156
func,fast,hold,1,0.298,0.054,0.054,1.715,0.138,0.138
func,fast,hold,2,0.234,0.060,0.060,1.607,0.200,0.200
func,fast,hold,3,0.262,0.056,0.056,1.606,0.123,0.123
func,fast,hold,4,0.355,0.081,0.081,1.742,0.148,0.148
func,fast,hold,5,0.423,0.054,0.054,1.400,0.166,0.166
func,fast,hold,6,0.337,0.055,0.055,1.725,0.090,0.090
func,fast,hold,7,0.332,0.052,0.052,1.640,0.119,0.119
scan,slow,setup,0,34.251,37.971,34.251,32.566,34.017,32.566
scan,slow,setup,1,33.869,38.058,33.869,33.221,33.249,33.221
scan,slow,setup,2,34.396,38.064,34.396,32.539,34.061,32.539
scan,slow,setup,3,33.594,37.654,33.594,33.780,33.593,33.593
scan,slow,setup,4,33.766,37.335,33.766,32.504,33.401,32.504
scan,slow,setup,5,33.726,37.628,33.726,32.539,33.110,32.539
scan,slow,setup,6,33.442,36.805,33.442,32.597,32.823,32.597
scan,slow,setup,7,32.695,37.592,32.695,32.683,33.870,32.683
scan,fast,hold,0,0.384,0.056,0.056,1.745,0.156,0.156
scan,fast,hold,1,0.298,0.054,0.054,1.715,0.138,0.138
scan,fast,hold,2,0.234,0.060,0.060,1.607,0.200,0.200
scan,fast,hold,3,0.262,0.056,0.056,1.606,0.123,0.123
scan,fast,hold,4,0.355,0.081,0.081,1.742,0.148,0.148
scan,fast,hold,5,0.423,0.054,0.054,1.400,0.167,0.167
scan,fast,hold,6,0.337,0.055,0.055,1.725,0.090,0.090
scan,fast,hold,7,0.332,0.052,0.052,1.640,0.119,0.119
