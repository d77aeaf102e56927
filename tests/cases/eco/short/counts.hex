000006ac
000006a1
00000000
