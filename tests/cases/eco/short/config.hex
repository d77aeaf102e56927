00000020
00008000
00000700
00000000
000000c0
ffec0000
000000c0
