00000010
00009000
00000600
00000028
000000e8
fff70000
00000180
