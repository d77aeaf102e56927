0000004c
00000048
00000200
