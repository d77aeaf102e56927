00000010
00006000
00004000
000003e9
00000400
fffffde8
00000800
