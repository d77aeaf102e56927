203e8050000000030
005dee696f4bfe8db
00781e05bf749e2eb
00e11e065f903e0fa
009bae561f883e6ba
003deeeccfb92ef0c
0ff86f939fe3df832
0fde20673ff6c0648
0f602088bfd670d5e
0f29e0b5bff690ffb
0f78f063bfe010d02
0fb65ffe9ff9f05dc
0058df6f500f0fcd4
00feded02ff8eed19
0177ee8420490ddd0
0214fe27707bad8ab
02460e8ac0d79d886
02655ecb600000000
022b5fc9b00000000
019d40a0a00000000
01293141e00000000
00a7c1aff00000000
00605205000000000
0ff621e1800000000
001f716e100000000
0076606af00000000
00bcdf7ee00000000
00f21f25906a2ef19
017a5e89f00000000
01c6be93f00000000
0188cec7a00000000
0174bf94a00000000
01034025d00000000
008700e8a00000000
0007e170200000000
0ff7b1b9c102418f3
0f95f1ecf10f11e0b
0f68d160509ee1caa
0fa1e0eda053313b5
0f968024200670bd7
0fb47fa44fc050208
0fe2df3caf853fb0e
0fbcff07df680f571
0f4e1f3d5f30cf9dd
0f156fb4ef1effd8a
0ea2305a7f2d80577
0e2960fcdf2a912f4
0df3314f1f01a1c0e
1dd48172aef47252f
