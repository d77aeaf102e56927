000001ee
000001e0
00000100
