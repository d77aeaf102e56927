0145cfeb400003100
01465ff0200003e52
1146eff4800004a4c
0145ffb0e00ff922e
0146afba700ffac64
01474fc2800ffc228
0147dfc8680ffd2a8
0148afd8100fffd40
0149aff0d81004020
014a5ff9a80005880
014b200ad80008702
014bf01a88000b1f4
014cb026c0000d336
014d8038e81010410
014e3042e00011fd0
014d1ff5f00004e9c
014dd0046bf007596
014e9010e80009764
014f602118000c3aa
0150202f00000e9ec
0150c03528000fa1c
014fdff2b8000457e
01509000700006b1e
0151600ee800092a8
0152101a70000b18e
0152b02058000c1ae
01519fd7cbffffca8
01527fea281002e4c
01534ffbc80005e10
0154501640000a678
0154d01678000a706
0155a026e8000d39c
11568039800010622
0155affbc00005e10
01561ff94000057b4
0156b000e00006c62
01573002d80007178
11560fb5a00ff9f56
0156dfc3d00ffc636
01576fca300ffd758
0157ffce600ffe336
01588fd2c80ffeec4
01599fec800003542
015a6ffe2000064f4
015b00058810078cc
0159dfb7500ffa452
015a9fc50bfffc9f2
015b7fd7a80fffc42
015c5feb881003296
015d1ff5c00004e34
015e100fc800094e4
015ec01a10000b0ae
015d7fc7bbfffd13c
015e7fdeb81000f7c
015f3febf800033fe
01602002480007086
0160d00c180008abc
0161a01a48000b1cc
0162702af0000df42
01635040c81011a2c
01623ff4400004a4c
1162dffcdbf0061f0
0163700230000700a
0163f004e000077f6
01629face00ff8884
11633fb4880ff9cca
0164dfea300002f40
01657ff18000042ea
01661ffa500005ab0
01669ffb500005dbe
01655fab600ff846c
01662fb9e00ffab98
01672fd2e80ffefd8
0167ffe2c81001b4a
0168afee900003ac0
01693ff2b80004672
016a3009c80008554
016b001aa8000b2cc
016bd028e0000d99c
016ca03b481010b74
016d604648001295e
016e3059280015cca
016f206e3000196a2
016fd07848001b1b6
016ea02a1bf00dd44
016fb044481012452
0170404b6000137f6
0171205bd0001642a
0171e06b400018e36
0170b01a2bf00b1ca
0171a03168000f13c
0172603e600011468
0173204d981013da4
01722006700007c2e
0172b00b2000088d4
0173901ecbf00be0a
0174602d70000e696
017510374000100ce
0175c041881011d1c
01769051f800149c8
01778067c0001852c
0178407778001afe2
0178c07770001aff6
017770241bf00ccce
0178503678000fefe
1179104538101271a
0176dfc4b00ffc9c8
01777fcbd00ffdcac
01780fd0700ffe9cc
0178bfda0000003e6
01798fe9380002cb6
017a5ffaa80005c50
117b400dc00009046
017adfe640000251e
017b8ff0500004034
017c1ff380000494e
017caff82800055ae
017bafb1dbfff9666
017c7fc2380ffc2ea
017d2fcf380ffe610
017defda78100052c
017edff080000413e
017defaddbfff8bb0
017e8fb6a80ffa3d8
017f4fc1f80ffc234
01803fd930000017a
01810fe8600002b12
017fbf93200ff42d6
01807fa0980ff678a
01813fb0080ff9164
01822fc6100ffcd92
0182cfcdb80ffe242
01839fdce00000bb0
0182cf9f580ff6400
0183bfb6a80ffa3d8
01846fbf300ffbad4
01852fcc780ffdf04
0185cfd6700fffa12
0184cf8ea80ff36c6
01859f9f980ff64c0
01864fa8e00ff7e0a
01873fbf600ffbb76
1187efca700ffd9da
01894ff4d00004cf8
0189eff9b00005a54
018a7fff6000069b8
018b1007300007f08
1189dfb6500ffa336
018acfcba00ffdd1c
018b5fd0800ffea52
018befd5e00fff908
018cafe2280001a18
018d7ff1200004326
018e2ffb280005e9e
018d0fb02bfff926c
018ddfc1c80ffc284
018ebfd3b80fff31e
018f8fe3981001e10
01903fef280003dce
01913005a80007b4e
0191e011380009a40
0192b01fe8000c27a
0193903308000f636
0194403c90001101e
0195205060001469c
0195e05f500016f3e
0194b010380009762
0195801f28000c09a
0196402be8000e34a
0197304328101226a
0197f05060001469c
0198a05c280016612
0197c01b6bf00b688
0198702440000ce16
01994035a8000fd68
0199e03c80001100a
019aa0497810133ac
01998ffefbf0068ee
019a400cf80008f14
019b302208000c832
119c0032e0000f674
019a2fc4d00ffcabe
019adfcde00ffe3ec
019b6fd3100fff164
019bffd6700fffaac
019cfff0380004152
019daffa400005c28
019c6faa5bfff82d4
019d3fb8580ffa8b2
019dffc8800ffd4f8
019f0fe1b810019f0
019d9f89c00ff2a52
119e2f8debfff3596
01a07fe2b00001c3c
01a10fe9500002e0e
01a1aff02000040b0
01a25ff88800057a0
01a14fb22bfff9880
01a1ffbcb80ffb542
01a2bfc8f80ffd600
01a3bfe0b0000171c
11a46fecb810037a6
