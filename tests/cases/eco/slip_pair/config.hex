00000004
00006000
0000ffff
00000000
00000100
fff40000
00000100
