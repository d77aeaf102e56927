0000000d
00007800
00000480
0000012c
00000110
fff80000
00000200
