00000010
00008000
00001000
00000000
00000100
80100000
00000100
