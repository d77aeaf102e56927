00000644
00000640
00000000
