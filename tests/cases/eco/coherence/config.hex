00000008
0000b000
00000200
00000000
00000100
fff60000
00000180
