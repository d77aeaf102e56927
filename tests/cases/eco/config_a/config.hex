00000008
00006000
00000380
0003fc18
00000200
fffc0000
00000400
