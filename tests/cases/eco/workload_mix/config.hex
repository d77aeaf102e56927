00000020
00008000
00000900
0003ff38
00000020
fff40000
00000140
