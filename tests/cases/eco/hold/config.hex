00000014
00008000
00000500
00000064
00000180
fffa0000
00000280
