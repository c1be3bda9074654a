# Worst slack (ns) per bank, chip and core timed flat with their own extractions
# Written by make bank-slack (scripts/bank_slack.tcl) from build/bbrx_core and build/bbrx_chip
mode,corner,check,bank,edge_0_1,edge_1_2,request,edge_2_3,edge_3_4,return
func,slow,setup,0,2.106,5.550,2.106,0.097,1.699,0.097
func,slow,setup,1,0.963,5.620,0.963,0.690,1.423,0.690
func,slow,setup,2,2.030,5.518,2.030,0.054,0.078,0.054
func,slow,setup,3,0.371,5.003,0.371,1.302,1.558,1.302
func,slow,setup,4,0.137,4.768,0.137,0.053,1.182,0.053
func,slow,setup,5,0.806,5.091,0.806,0.022,0.399,0.022
func,slow,setup,6,0.130,4.600,0.130,0.082,1.450,0.082
func,slow,setup,7,0.242,4.864,0.242,0.258,0.982,0.258
func,fast,hold,0,0.373,0.052,0.052,1.749,0.149,0.149
func,fast,hold,1,0.318,0.052,0.052,1.725,0.134,0.134
func,fast,hold,2,0.244,0.079,0.079,1.616,0.154,0.154
func,fast,hold,3,0.264,0.055,0.055,1.594,0.129,0.129
func,fast,hold,4,0.368,0.079,0.079,1.744,0.160,0.160
func,fast,hold,5,0.110,0.087,0.087,1.309,0.357,0.357
func,fast,hold,6,0.263,0.058,0.058,1.730,0.123,0.123
func,fast,hold,7,0.136,0.052,0.052,0.871,0.118,0.118
scan,slow,setup,0,34.606,38.050,34.606,32.597,34.199,32.597
scan,slow,setup,1,33.463,38.120,33.463,33.190,33.923,33.190
scan,slow,setup,2,34.530,38.018,34.530,32.554,32.578,32.554
scan,slow,setup,3,32.871,37.503,32.871,33.802,34.058,33.802
scan,slow,setup,4,32.637,37.268,32.637,32.553,33.682,32.553
scan,slow,setup,5,33.306,37.591,33.306,32.522,32.899,32.522
scan,slow,setup,6,32.630,37.100,32.630,32.582,33.950,32.582
scan,slow,setup,7,32.742,37.363,32.742,32.758,33.482,32.758
scan,fast,hold,0,0.373,0.052,0.052,1.749,0.149,0.149
scan,fast,hold,1,0.318,0.052,0.052,1.725,0.134,0.134
scan,fast,hold,2,0.244,0.079,0.079,1.616,0.154,0.154
scan,fast,hold,3,0.264,0.055,0.055,1.594,0.129,0.129
scan,fast,hold,4,0.368,0.079,0.079,1.744,0.160,0.160
scan,fast,hold,5,0.110,0.087,0.087,1.309,0.357,0.357
scan,fast,hold,6,0.263,0.058,0.058,1.730,0.123,0.123
scan,fast,hold,7,0.136,0.052,0.052,0.871,0.118,0.118
