00000091
0000008c
00000000
