000002a2
0000029e
00000000
