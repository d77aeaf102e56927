0000000a
00008000
00000500
0000033e
00000040
fffe0000
00000600
