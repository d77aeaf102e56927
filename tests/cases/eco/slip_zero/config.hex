0000000c
0000c000
00000800
00000000
00000100
fff80000
00000200
