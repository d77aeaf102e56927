000002a4
0000029e
00000000
