00000004
00006000
00008000
00000000
00000100
fff40000
00000100
