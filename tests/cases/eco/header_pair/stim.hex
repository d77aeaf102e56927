20384000005dc0028
0fb37071de8b60ac5
0f5c30171e8f505cd
0f1a9fea9edc6007e
0ef10fab3f201fcd5
0ed89f5c8f580f8ec
0ef33f254fbd7f85d
0f37ff0d004f8f5ea
0f5b0f12506dcf923
0faf8f1a10d8cfb0a
0ff07f6e01203fe2a
00174fa7914d10048
0011100fd151204dc
001df08c111df06e7
0fe78107e10bc0873
0fa7614cf0a6e08df
0f4151986072206e5
0ef671d3d02d10336
0e60e1d06fda6ff25
0de061d2ef9c4fa62
0d9e31abaf74cf32f
0d51a17e9f645ed93
0d26a1019fa75e48b
0d0a80afef947dde7
0d10402290043d84f
0d5aafce60407d1ef
0db93f85507f2d124
0e3cff3b5107ad1ac
0ed6bf3f516d2d171
0f568f4291bb3d76a
0fb2bf75e1ce6dcf3
002c0fc6a1d87e3de
006f2ff431c91eab6
00a5305661a6bf07c
00a850dfe151ef85c
00916135c0f7bfe38
009351862055e01b6
003f81bb1ff1f0481
0007017e6f96b0532
0fd401773f2270244
1fbe61668eeb503de
203ac000023280001
1f22f093efa44e2ca
203adf44805dc0001
10477f4c61a7bec43
203ae000005dc001e
008ab0f0dfa01eaea
00fd40b47fba1e7c9
01ad40885ff1ae4ab
01bed07e7fec2e752
0218e0609fcb3e8b8
01ef807abfa7df145
019be0adcf289f7a8
0124707a5e8c40037
00bce076be4100401
0032c0487e10705d1
0fdf500ace1870b0b
0f8f4f855e1f60840
0fbd2f220e9100640
0f9a3ea25eabb01cd
0fe26e22df3b700d1
0ffc6de51fafffda3
002ffdb7a0132ff57
0013fdec9086a0436
00113e2430e6b094c
0fc15e9ea11bc0e57
0f849edb71433172b
0f007f3b714571cf9
0e94ff9a413ff1d66
0e50efa8513061b21
0dd13f907134e14eb
0e065f5f112b70dec
0dfbcf64f14240604
0e034f31b12d1fdd0
0e5cdf36e15fef5c6
1e9cdf6c016b5eff4
