00000cdd
00000cd0
00000000
