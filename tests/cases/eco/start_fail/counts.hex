000000d6
000000ca
00000000
