# Worst slack (ns) per bank, chip and core timed flat with their own extractions
# Written by make bank-slack (scripts/bank_slack.tcl) from run R11
mode,corner,check,bank,edge_0_1,edge_1_2,request,edge_2_3,edge_3_4,return
func,slow,setup,0,1.712,4.771,1.712,0.232,1.247,0.232
func,slow,setup,1,0.986,6.005,0.986,0.281,0.776,0.281
func,slow,setup,2,1.598,5.273,1.598,-0.159,1.612,-0.159
func,slow,setup,3,0.644,5.283,0.644,1.148,0.867,0.867
func,slow,setup,4,1.407,4.858,1.407,-0.203,0.818,-0.203
func,slow,setup,5,1.064,5.581,1.064,-0.660,0.141,-0.660
func,slow,setup,6,0.862,4.391,0.862,0.096,0.098,0.096
func,slow,setup,7,-0.118,4.775,-0.118,0.227,1.146,0.227
func,fast,hold,0,0.380,-0.056,-0.056,1.858,0.153,0.153
func,fast,hold,1,0.292,-0.113,-0.113,1.876,0.127,0.127
func,fast,hold,2,0.262,0.020,0.020,1.646,0.196,0.196
func,fast,hold,3,0.474,-0.005,-0.005,1.646,0.114,0.114
func,fast,hold,4,0.309,-0.019,-0.019,1.563,0.175,0.175
func,fast,hold,5,0.079,-0.420,-0.420,1.739,0.309,0.309
func,fast,hold,6,0.069,-0.025,-0.025,1.484,0.117,0.117
func,fast,hold,7,0.340,-0.047,-0.047,1.189,0.118,0.118
scan,slow,setup,0,34.212,37.271,34.212,32.732,33.747,32.732
scan,slow,setup,1,33.486,38.505,33.486,32.781,33.277,32.781
scan,slow,setup,2,34.098,37.773,34.098,32.341,34.112,32.341
scan,slow,setup,3,33.144,37.783,33.144,33.648,33.368,33.368
scan,slow,setup,4,33.907,37.358,33.907,32.297,33.318,32.297
scan,slow,setup,5,33.564,38.081,33.564,31.840,32.641,31.840
scan,slow,setup,6,33.362,36.891,33.362,32.596,32.598,32.596
scan,slow,setup,7,32.382,37.275,32.382,32.727,33.646,32.727
scan,fast,hold,0,0.380,-0.056,-0.056,1.858,0.153,0.153
scan,fast,hold,1,0.292,-0.113,-0.113,1.876,0.127,0.127
scan,fast,hold,2,0.262,0.020,0.020,1.646,0.196,0.196
scan,fast,hold,3,0.474,-0.005,-0.005,1.646,0.114,0.114
scan,fast,hold,4,0.309,-0.019,-0.019,1.563,0.175,0.175
scan,fast,hold,5,0.079,-0.420,-0.420,1.739,0.309,0.309
scan,fast,hold,6,0.069,-0.025,-0.025,1.484,0.117,0.117
scan,fast,hold,7,0.340,-0.047,-0.047,1.189,0.118,0.118
