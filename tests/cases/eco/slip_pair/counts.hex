00000031
00000030
00000400
