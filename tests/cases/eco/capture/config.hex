00000008
00008000
00000600
00000564
00000060
fffe0000
00000600
