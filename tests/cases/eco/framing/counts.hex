0000046d
00000448
00000300
