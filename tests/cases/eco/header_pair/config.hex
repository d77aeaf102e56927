00000006
00008000
00000400
00000708
00000100
fffe0000
00000600
