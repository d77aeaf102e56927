00001008
00001000
00000000
