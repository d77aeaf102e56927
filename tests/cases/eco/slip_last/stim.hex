203e8010000000064
0ec76fabdf439f094
0f003f61af48bf0a3
0f2a0f29ff668f0ca
0f89ff162f791f287
000e8f7940104f43b
00787fe2c0488fc5a
00cd108180cbd034c
00ecc150c19d504ad
00bd21f952158081a
00354294a28200906
0fa5e2ff0312f0cc1
0f14031da31740fce
0e60a2a4b2fe51188
0daed21092cc510b1
0db53107e253214c7
0da3401cf1f0e1786
0dafff2c315d41bd2
0e728e4e40d8f2278
0f2f2dc8207fd2503
0fbedd99804502465
008c7dcb2055f26bc
00f4fe096012221a3
00fb3e96300711d9a
01088f21601cc1625
00adff8c401220c8c
007aafbcdff2a0773
001d202e2ff690167
0f8bc024cfbadfe95
0f8660212fa8af92c
0f7bc03c4fa7cf8c4
0f82dff5b00000000
0fc5e008600000000
0fa29ff4700000000
0fd6b015600000000
0fb71007700000000
0fb6bfd9300000000
0f449fc1400000000
0f134f45600000000
0ef0aeb0000000000
0ee82df6900000000
0f057d82500000000
0f472cc8f00000000
0fec0ca2900000000
006bfc6d900000000
01343cb8600000000
01817d40a00000000
01b4ae15e00000000
019a5efca00000000
013effe7500000000
00a270ab200000000
004320e96fa66f1d5
0f6c8109f033bee79
0ec2d0a930958ed85
0e76a031e0e11ebb3
0e901fb6313a7f086
0e8f4f21d1438f0d9
0f38ce787191ff634
0f97fe11b1dfcfd96
00174e02d1f99fde5
00a4edfee21b3fe5c
00e94e25620ee0010
01114e7261e30fbef
00ea7ea111a12f74b
008e4ec601365f3f8
008b0f1620be4f1e5
004adf0220830eca0
0007fefd3ffbeef60
00180efeffc57f039
00477f08efa8bf118
00a5df47cfe4bf348
00a18fb090191f457
00e320521063ff473
010f40a101010f45e
00ea915a1147af2a6
008701bf4186ff0fd
004dd201e1940f1c0
0fdfc1ba816daf054
0f86513fd1480f53c
0f6350c71116af705
0f52802c70da5fd2c
0f9d2f6b706a20679
00217ee97ff130aac
00bdaec80fc8613ea
01488ec29f56a1a2f
01d52f0b7f5af2016
02126f751ef161f20
021660203eef3203f
01cd70dcbec161df6
017c4189aeb1618b0
00faf192ee8e11474
008a91f98e8251135
0027e1f14e7420faf
0fdb018aceabe0e28
0ff561536ec3b0e16
0ff800dd5f3cc0f1a
007a50ddf00531123
00b240f1f063c0cc7
014b30faf11230e44
0185a11f818000b0d
11be217bf2204059c
2044cff0000000078
022dc040f17a81830
018e0097f0a4e1a3a
011091020fb5516d2
0083d1523ee1b11c5
0fd711e8be55204ca
0f71b1d5be105f7d8
0f33d1cd6e315ebbb
0eda01d89ed05e4d2
0ec4c161ff952e46d
0ee3e10b9014ee60b
0eec70b2b08deeb57
0ef6206d70b6af3f7
0f0e203de0c51f933
0f5750293073ffece
0f9d20176046eff54
0fcd6044d01e9f9cf
00222079b03baf872
008240e5a0184f10d
00a7d11bd056eebd7
00e63141c0cefeb9d
01049191e134be87e
013c319bc1742ebab
013a7174718ebf0c9
0119215d6190bf489
0103f15721a6cfe8d
00c2a145019c60400
009221766144f0d4f
004121a1710321397
003e71d7707d41c57
0fa822003feff2105
0f9cd2438f54c27e6
0f5a22afaec7925d1
0f7b32d83e38723c7
0f6a62980dff61eb0
0f7242603de8f1540
0fd382059e5ab0e40
001dc1b79e9f008a0
002d80dcbf36f077c
009dd0753fb1f07a7
00d18fd4100550cb2
01242f92800000000
013e2f3ea00000000
01249f2be00000000
01521f7d200000000
0173ffdfc00000000
0179506ae00000000
01305116500000000
012dc19fa00000000
00cf01eb300000000
0068f226c00000000
003d2232100000000
0fc1e222f00000000
0f5c01d4f00000000
0f15818cd00000000
0e8f411dc00000000
0e6a60d7b00000000
0e724093800000000
0e93f064a00000000
0eb98013e00000000
0f0d5ff5300000000
0f377feb500000000
0fb5afff100000000
0fe5b061200000000
0ff9f022500000000
0013e042900000000
0ffdb00fa00000000
0011a025600000000
0fd28056300000000
0f7d5074c00000000
0f5e3084700000000
0f02d11fa00000000
0ee7f112000000000
0f0581c7c00000000
0eee0227a00000000
0f04f29d800000000
0f3382ce700000000
0f1f32eae00000000
0f0ef2d2800000000
0f3a22aae00000000
0f5a627f300000000
0f0c5206d00000000
0ee91151d00000000
0ec8c092400000000
0e93d027d00000000
0e97cfdf000000000
0ee1ef8da00000000
0f031fafd00000000
0f55efd9e00000000
0fb3d021700000000
0050906c400000000
009770b7b00000000
0103912b400000000
011af17a200000000
011231d0a00000000
00e76231d00000000
007db231000000000
00168244400000000
0f929234a00000000
0f3991eea00000000
0eca6161200000000
0e90410a900000000
0e7170dc000000000
0e94b092900000000
0ede0031100000000
0f218fdcf00000000
0f55cf9b200000000
0f6dcf25200000000
0f918ef3f00000000
0f97eeec300000000
0f540f15200000000
0f28aef7800000000
0f0f7f09a00000000
0edc1f4b300000000
0eb34fed600000000
0ea03058700000000
0ec2108b900000000
0eda60ea800000000
0ef90126600000000
0f61511a800000000
1f971184d1817ffda
204c40100ffd80064
028c8e2f901c02ff4
0238de1000f522978
01bf9e254162b2172
00e4fe2ff1cff0fd5
003f5e54d177ffb4b
0f3baea620dc5ec70
0e981f064feb5e4c8
0dfdcf2e3f059df68
0db84fa48e351e588
0d754fb65db39ec06
0d646fd85dafbf4dc
0dc3b00dddd5301a9
0e31c0145e4f108a9
0e8e80192ef960c81
0ef8104baf58a0bb7
0f43d0506fecd0bc4
0f5e905b6ff2709ed
0f7d80671028608ef
0f54b048803a60bba
0f3f5fec500ae0a4f
0f24efb6e01740e3e
0f3f6f7c0fc3c0ed2
0f401f400fef80ef0
0f893eefcfba21002
0fda3eb96fa1511ed
003a7e9d0f54c14a5
00974e9faf5d115f8
00e8beb5ff457189f
01067ea10f96e1856
01119ec87fa9a17cf
00d29f12f0201168b
0079bf68804910acf
0fe69fb62079300db
0f69900590299f4e0
0ef720369fcb2ee86
0ec310963f327ebd0
0ec280dd0eb6ff2bc
0ed9a0e50e6e5f985
0ef5912b4e85a01de
0f8a314e9f13f0de3
000ad1582fa12121a
00845169902b0163b
010e6131610d612e4
012250f6a13cb0951
01084066010dbfefa
00be101640976fbb3
00571f7f4ff15f6b5
0fb89f025efc3fbf8
0f27fe7cce67d0564
0e7b5e219dee114ff
0df73dcd0e0262251
0dcb8db63e6e72c83
0dd2edff3f1e93068
0db7cdf71fc112f39
0e0f3e55a07c927d8
0e9aaee170e741b43
0eb92f5fb0f480f86
0ef74fe940e9105b4
0f26301fb0cabfb76
0f450063309a9f906
0f7790b0602b4f4cf
0f1990c6e00b9f04c
0f2700a2d004ff039
0f23b0af9fdb1f349
0f3cf0b67f85bf000
0f33f06ebf702f4cc
0fcb70aa8f6cef962
0fe780c97f4fd01f0
003650e6ef4080ab1
005f915f6f3701208
007921876f80316e1
0051e188cfdbb1882
003b8186ffccc1835
0fe7516daff941894
0f6831555f9fd146a
0edc70fd6f4de1534
0e1cf0ea4f2ff1c2a
0dcc30a02f10f1fb3
0d90a05e9f28f2616
0d30e0db5fb8b2b73
0da080d7c08ae2b65
0dd0a14d514da2078
0e7701aa71dff1534
0ef3e22c422d901b2
0fc74264722f9efe5
0075729a4195fdf30
00b4929990af0d7dc
0151023b9faf2d74c
01b5b1ed5ec9ede7c
01cae1524e3b2ec9c
01e8209ccdfcffc2b
01e11ffa6e71409dd
01cb7f6b3eee11933
01aedf2f5fbba1eaf
01e16edf3029020db
01c67f04909251f9f
01a7ef5fe0c8f1f29
0186dfa2707d31924
019180509074a1821
114d10b7c03c117dd
