00000020
0000b800
0000ffff
00001389
00000100
ff7e0000
0000003c
