20258000000000003
018f800020ab1e458
018a3042affcdd316
117a7082eed01e936
2025b00000000001e
019010004e7ea0b8d
01821069cfb5a1c72
015830ccb0ebf15a4
011bf127e150dffca
00d14181d0fa7f3cb
005e5199707f3dbd7
0fed01c8beea4ffd5
0f85317d4e8ecf462
0f30913c7e6e60d59
0ecbc10ed11ce1007
0e8ee0b2af2731a4c
0ea19040f131ff90e
0e708fddb1055fa7d
0e766f6df159d0878
0eb33f111eeb9e7f4
0ef1aeb1d070fe866
0f657e9b1efc3f821
0fc39e573f51613c3
0033ae691d7be096d
00b4ae51917a420c7
010e8ea651fd9131d
00ecef51119d2018c
0198ef61ef9a4dd78
0162dfdcc13eff194
0174b0407e6e0fc74
019650befe015fefe
013011040f43a2025
0112a19800ec80820
00796166b04181907
10150184b21a4f52c
20279000000000005
018ff0006f571f45a
018c802f6f3c2e213
0185005cee5d207ea
01ada09e007d00ead
116e20ba4ebc4193a
2027e000000000018
01907fff805452242
018f101cc16ad0be0
018b8039e1a5d0747
01a3e05caf90ce2d0
019230797f255ddb9
01a2e09f0df760a70
012ca08d403682437
01a590ec6fbda1197
0155f0e1e1d26f803
0153a10610bd0f1eb
012af10a5fce6ec6d
011da1263e5600028
010e11420e9611341
00f5e15380d750dbf
00d6e15df1239051a
00aee14f81d0bf39c
00b0919adef26ee73
008a418d6e6a0e863
006a218b8f5540f98
0046c173b059e1f1a
002e118d1046e11c5
001301b6a238ee89d
0ff4418fd094cdb1f
1fd6f18e7edaa0507
20296000000000004
019020003d880ef9c
018a70426e42afe3f
01799082f0d5f1d0a
115640bb1fc0b17ba
2029a000000000028
0190600010e6edeb8
018fdfed9ecd7ebfd
018dcfdb0ca19f1e5
0181afc9914881ab7
01937fb4502a110c8
01b40f9970d331094
0176ff94d0a37cb51
01521f8f3fe78e4b2
01a23f5dbe29205af
01a26f47603261360
01888f3cc00b20c98
0140bf4d423a3fb44
01422f386f847efd6
01498f1dbfb72edc6
01469f08deb7404f9
0142def32063913b7
011e8ef930b3116be
01295ed6c0dcbeef1
00effef79fefce808
00fedecbfdecaea21
0108bea1bfbea19b4
00dbcebf0ff7018ad
00dd7e9b11a2f0a7d
00cc6e909fed3e379
00bf0e7ec03a8e1ae
00a4be897e18507e6
009abe6e9f7481e46
0069fec4c121d32e9
00748e6300e83e527
00620e5ce1c73e629
004b1e6d3ecc4ea9e
003ace573f44d1c59
00278e41dea6becc5
00111e9020efd11e8
0ffeae5bf18170ead
0fef5e9b61b2b0308
0fd89e678e517ef91
0fc6fe69b0d68f198
0fb78e812f155fa09
1fa96e8eeff501637
202c2000000000007
01907fffe04f1146b
018aa03f4185215d2
017c207c21167fbd9
016ca0bb408dae089
013b70e64f90beb67
0120d1234e3f304d9
11015163de12412e3
202c900000000001e
01902fffb11e8e8d7
018eefe86ebf0e1ef
018d0fd00f49e03df
01939fb72fb541270
017affa3f0ac11fa1
015edf9440f12e8e1
01590f7f40c3bee48
013bdf73ff759f805
0162df48fe3aa10c2
0168ef298012d1fe9
01646f0ec1977f99d
012c3f19017dbf400
015f9ece8f118d8df
00e48f1fbcb520f2d
00d71f137021d0d0d
01189ea2407fc1b4d
00e18ec211106f272
00e42e947ff55ef1e
00bb2eaa202b9f9ab
00b76e7b7f7380dd6
0093be8d0f16316b3
00773e97a2b5b0236
00709e585133febba
004a2e96ef63fe545
0044de211e406032d
00230e5c8f03e1b47
0008fe7041cfe1814
0ff07e5b80de8f311
0fdc4e87612bed9aa
1fae7df36ed6ffdaf
202e7000000000005
018fe0007f9d6ed09
018cffce0ea78f323
01836f9d1d4bd0377
01c96f4ab189e19ad
115f1f3fe14be0f05
202ec000000000021
01907fff815f1195e
017d6f86011c6f8ff
01459f18104c9eb24
0100bea77d8f0fa59
007ade99f058e15fb
0008ae7020aaa0513
0f804e52a1c74f48e
0f0dbe9d5e60df8e7
0ed66f177e95f01b6
0e7faf728fd361f10
0e494fec8199def27
0e7d806a21393e5ae
0eb9e0d3ee167faed
0f0fb1263f1772241
0f6da17450c4a15ad
0fdf71f2d0914ea0e
005e6179b00e1e0f6
00dda164ff15b0d62
0106e0df7003a1f2d
0170c09a6063406ab
01997022bfdcce953
01449fb5afc5cdc48
011e0f566fb061712
01116ecd100a1164d
00b1ee6d82bc30405
003a1de6eeed0e627
0faaee642dd99e9a8
0f459eb5b002b199f
0e7f9e9ba168c03a2
0ec78f6d11a660d24
0e7d1fce5e2d0f008
0e6cb049fdfe7f1d9
1ed9f09c902ef1b24
2030d00000000000c
01902fffa08881f92
018fdff8b23ef0458
01905ff170fb1f1a5
013f1fedde9e3ebe9
018e8fe21d95aebad
018dffdb10b2812c8
0177efd5503011897
01832fcce06750f93
0195efc27ff08e3fc
01ba3fb5013dfda45
016a4fbbaf3531036
11e1cf9b5fc4c08d7
20319000000000009
01900fffa176fec68
0187d04dcffe1ea59
0171e097df2f5eabe
014cd0dd3e277058f
0131512dbea9a2070
00dfa14b00e761022
009c21704180b0696
005fe1c9426a6f6d8
100491fbcef59ebe9
