00000005
00007000
00000200
00000000
00000100
fff60000
00000180
