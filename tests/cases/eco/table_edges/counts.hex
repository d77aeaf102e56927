000009e4
000009dc
00000400
