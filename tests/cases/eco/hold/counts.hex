00000507
00000502
00000000
