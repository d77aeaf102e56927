00000143
00000140
00000400
