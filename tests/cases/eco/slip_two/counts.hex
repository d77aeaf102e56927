00000175
00000172
00000400
