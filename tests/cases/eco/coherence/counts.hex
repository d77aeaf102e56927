0000025c
00000258
00000000
