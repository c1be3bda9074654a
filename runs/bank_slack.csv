# Worst slack (ns) per bank, chip and core timed flat with their own extractions
# Written by make bank-slack (scripts/bank_slack.tcl) from run R9b
mode,corner,check,bank,edge_0_1,edge_1_2,request,edge_2_3,edge_3_4,return
func,slow,setup,0,1.023,5.248,1.023,0.265,1.362,0.265
func,slow,setup,1,0.756,5.770,0.756,0.455,0.573,0.455
func,slow,setup,2,1.208,4.906,1.208,0.265,1.329,0.265
func,slow,setup,3,0.434,5.129,0.434,1.316,0.973,0.973
func,slow,setup,4,1.368,4.400,1.368,0.238,0.631,0.238
func,slow,setup,5,0.526,5.052,0.526,-0.276,0.283,-0.276
func,slow,setup,6,0.536,3.851,0.536,0.495,0.286,0.286
func,slow,setup,7,0.067,4.827,0.067,0.601,1.223,0.601
func,fast,hold,0,0.280,-0.093,-0.093,1.649,0.138,0.138
func,fast,hold,1,0.205,-0.161,-0.161,1.813,0.160,0.160
func,fast,hold,2,0.219,0.099,0.099,1.464,0.186,0.186
func,fast,hold,3,0.386,0.051,0.051,1.592,0.148,0.148
func,fast,hold,4,0.171,0.055,0.055,1.394,0.164,0.164
func,fast,hold,5,0.210,-0.186,-0.186,1.340,0.240,0.240
func,fast,hold,6,0.226,0.052,0.052,1.396,0.028,0.028
func,fast,hold,7,0.298,0.066,0.066,1.178,0.200,0.200
scan,slow,setup,0,33.523,37.748,33.523,32.765,33.862,32.765
scan,slow,setup,1,33.256,38.270,33.256,32.955,33.073,32.955
scan,slow,setup,2,33.708,37.405,33.708,32.765,33.829,32.765
scan,slow,setup,3,32.934,37.629,32.934,33.816,33.473,33.473
scan,slow,setup,4,33.868,36.900,33.868,32.738,33.131,32.738
scan,slow,setup,5,33.026,37.552,33.026,32.224,32.783,32.224
scan,slow,setup,6,33.036,36.351,33.036,32.995,32.786,32.786
scan,slow,setup,7,32.567,37.327,32.567,33.101,33.723,33.101
scan,fast,hold,0,0.280,-0.093,-0.093,1.649,0.138,0.138
scan,fast,hold,1,0.205,-0.161,-0.161,1.813,0.160,0.160
scan,fast,hold,2,0.219,0.099,0.099,1.464,0.186,0.186
scan,fast,hold,3,0.386,0.051,0.051,1.592,0.148,0.148
scan,fast,hold,4,0.171,0.055,0.055,1.394,0.164,0.164
scan,fast,hold,5,0.210,-0.186,-0.186,1.340,0.240,0.240
scan,fast,hold,6,0.226,0.052,0.052,1.396,0.028,0.028
scan,fast,hold,7,0.298,0.066,0.066,1.178,0.200,0.200
