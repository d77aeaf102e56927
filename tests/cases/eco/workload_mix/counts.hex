00000b05
00000af7
00000000
