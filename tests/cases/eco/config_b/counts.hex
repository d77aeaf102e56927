00000526
00000521
00000000
