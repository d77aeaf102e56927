00000552
0000054d
00000000
