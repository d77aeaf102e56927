00000931
0000092c
00000400
