202fc000000000190
00027f3970a230896
00368f8e003a608b1
003b5fdedffbd0503
004170452fb1a02d7
001a0086ef8b2ff28
0fe420ad2f459fb9d
0fa200f4cf1b4f655
0f3581093f1eef376
0efd21000f262ee97
0ed7b0d17f25ded0a
0ebef0947f412ec80
0eae30486f62fede5
0efebfd1cf98bf01a
0f4b7fcc3ffbbf52e
0fc7ef8980527fb60
005a2f5890b470188
010a1f5ae102a076e
01a70f79017ed0e04
02471f8991fd51437
02c23fc7a252319e2
034da001d280c1f52
0353c03d82b311fe2
036d0075c2d101edf
035c60a5e2ad91e57
031100b2e2909197f
0276d0b9722ad14fc
01e5f09c91c770e46
01432034413fa0634
00aa2fde00a53fedf
00108f73bfecff731
0f8b4f0c2f518f004
0f069e913eb04ec89
0ec8be21be447e9fa
0e6f5dc9ddd75e79e
0e734d9a4d95de86e
0e7bcd9b3d732eac7
0e901db16d813ed71
0eda0e17ade79f45f
0f000e90be44ef9ed
0f308f21dec3cff89
0f5b5ff2bf665073b
0f6e8083902840d4e
0f5c414e10e051332
0f5581f6d1a0516fc
0f3f928be20d81bdb
0f09a2ecd29f91b84
0ed3c31512e331ae1
0ece3329c2fd118c9
0e97431282e711787
0e9a92c502daa14b6
0e9fd23c924ca119a
0ed6e1af71f0b0c52
0f116113315cd0b26
0f5cf076c0c22063e
0fd6e00420206027d
002e9f9c4f8eaff64
00b01f4a8f1c4fdd1
00eecf2c3eb19fd54
016b4f15de617fbf1
01788f213e47cf8cf
01a63f4dfe3a1f933
0191ef7cee6a7f8d6
015b8fc36eaedf8f9
0110dff49ee4af988
00d5a01bcf637f8f3
005b402a2fc77fa57
0005d02eb02a6fcbe
0f77f0238072fffe2
0f518fe2a0c740225
0f036f8f50ecf0756
0eff5f136107a0d59
0f216eaa212511051
0f5fce4f412a018aa
0fa51df6d12151b63
00072da6d0f3d23a5
0080ad5a20c3526f4
00f67d6d107ea2a4b
01590d9d205f92ea4
01bacdc5804182d72
01eb3e090ffa72bd0
0203ae79bfd632981
01d7cf0bafac2222c
01a90f783f9ca1b71
0151e000ff744115e
00ba30714f417093e
0039b0d82f3f40000
0f9d30f34f05ef76f
0ef271465eeceecb0
0e8b31575ec75e806
0e1d51787e875e217
0dd211709e763e075
0dd0e1731e378e0b4
0de8613f3e287e30e
0e0b21643e1e0e876
0e7ed1660e280f029
0ee3d17bee266f9f7
0f4bb1bd5e55b0578
0fc8b1c7be8c50fd5
005112045e9b4197e
00c7f24faede82290
011fa25b2f4d12861
014aa292ff8da2cef
015572acbfb163031
013342ac2ff632d06
0120c256b021329be
00c1e21fb01f4233f
007e917e700fa185e
001f20e99ffa90dc2
0fc0e02fdfbad01f3
0f8c8f561f780f63d
0f4d6e9cbf3f9e958
0f2d8da8cee7edfb9
0f320d198e8d7d4ed
0f2f3c97ee5e8cddb
0f608c280e1d2caa7
0fa93bf06de30c9ec
0fdc7bfbfddabc934
00216c332deb3ccec
005b9c6a4e167d1d0
0078ed10ce4f5d83e
009ecdaa0e9e2e0f2
007abe415eeefe88a
0083beff5f529f093
004dcf946fcd1f900
00162ff9c01f3fe67
0fdd20725065704b9
0faaf0c7f09c908a3
0f87b0d550be808fb
0f65b0d9b0d220b59
0f2ef0e0e0b730c39
0f49e0a610b2a0a4d
0f8a4054c07d907ae
0fd0d0389040b036f
0fe2aff950286ffa0
00434fffcff35fd05
00911ff89fc9bf786
00db901e5fa94f616
010f005e7fa33eec1
012c10a94fd1be8f5
012eb1094ff2ee57c
0149d15f00272e1cd
00f101c4504dadf26
00ceb23a108f4dc7e
0068a29400dbedb44
0ff812c6c10a6d7af
0fa392bd214f5d963
0f66a2b9e168dda89
0edab2731178bdcc1
0ed0823801881dea1
0ebba1ad51490e58e
0ebea13dd1091ec81
0ef2c0c820e88f31d
0f455027609b6f9c6
0fc73fbc604c00392
00433f2c9ffff0dc7
00a3aedd0ff0a14bd
011b9eb58fa8a1ae3
01821e7d0f88021e9
01cb4e615fb96245b
01eb5e6c0fbcc2759
01cc6e5bafe7926a2
019f6e7f503e7237a
01246e99107651e9f
00d14eb390d3815a7
00400ead1108e0cbb
0fa15e97f157e03c5
0ef79eb1e1a26f912
0e7c9ea5e1bdced43
0e1a8e8b41b4be43c
0dbcce6c01aabdbe7
0d70ee5b719b2d7e9
0d5b6e5aa1668d5c6
0da83e64f1258d51d
0dbbfe8180c4ad63a
0e17bed0b075ddce6
0e8f5f33802ede5ec
0f11df88f0035ef4a
0f7e4018ffa34f964
0fe6c0802f84b03b2
004be1140f7751049
00b1d1a9df7261972
00c482018f5d72123
00fde2383f83c26e8
0118c2a1bf9fc2ca0
011ff27bcfdd92c0e
00eba27d7004b2a3e
00eec23ba02c225aa
00bfa1d2404261ef3
00a7f16ed082e1785
008f90d95093b1030
00a090500098c0490
00c3cfcdb0adbfa7c
00ce1f62309d5f5ea
00ed7f1240bb8ed63
012a1ee990c8be83f
014eaec5c0c2be574
017c6ec140e4ce546
01957f0b10d94e5a4
01af6f3870f56e7b6
019cbf8840f3dec2e
017ccfedf10c6eda3
014530779132af41d
00fe30b521493fb82
009a80fd211f0ff97
0024d118b122a0430
0fdd9131e10ed0974
0f6e010220dcb0f66
0f2130d3d098511c1
0ecb0098105c114c8
0eb360389fff8167f
0e884fd11fc2d165b
0e93ef610f6e716f1
0ea83efadf4551993
0eab9ea8df0091827
0eb4ce76deeb11a02
0ed9fe5a6ed77195d
0effee497ef7d1927
0f1a0e72cf39418ea
0efe0eb6df7ba16d2
0f17cefccfe7b14b3
0f077f45d051d13d3
0edaefb890c610f6c
0ead8ffe812890c3a
0e5b806c518460845
0e3cd092b1fea05f4
0e1160b90209700e9
0e0eb0d362236fe16
0e0b30e502163faf4
0e3250ba11ea2f84f
0e86b0a8918b4f8a4
0efd507811209f806
0f7f605c206f9fb27
0031b0384fe08fdb0
00d5800f2f23d02a2
017cdfef4e83008f9
023c2fd5fe18e0f3e
02e8ffd81d77015af
034b2fd54d1591d24
03b08ffc5cedb221f
041ce01f7ccef2743
040a601c4d079291b
03df404e6d3ea2bcb
0371604cedac72abb
0324c058ae15327d9
029e90456e965239a
01fbd011ef05d1c99
01539fe9ef8071389
00b5bfdc7fe8c0ae8
00243f94a05c30221
0f873f6740985fb09
0f207f3bb0b07f256
0ee27f2210cfeecaf
0e787f05e0b22e842
0e779f3cc0846e6f5
0e627f5ef044fe55e
0e744f7dffdcbe6b9
0e891fbebf70ceae4
0ea310195f26fed35
0e9890885eda3f02d
0e9d30d5ae74ef76d
0eb231361e3e5fcb8
0e92b16a9e01100cf
0e95219c8dde4024b
0e4d51945dc0a0772
0e2d91a2edb730627
0e30814f1dde706cd
0e2ed1133dde7060a
0e1e70cc1e0a401aa
0e1a70634e1ecfedf
0e3defedfe265f937
0e788f840e69ff69c
0ebf2f1b4eacaf122
0ef0decf9eea8ed64
0f518eabcf3c2ec00
0fd85e80af79feae9
0020ae958fa45e914
00882eafb0007e99c
00ee2eed60539eadf
012a7f5450b34eb1c
01666fb420f32ec2e
01b040045153fef44
01a4d053c16dff093
01b2b09351b9bf136
01d780b8c1b0ff0ab
01ad30f0a1b88efaf
019c80e82199bf00b
019650d6b1676ee31
0189b0b9211bbeb21
017c605760bd5eb8c
0174d019b03e7e97d
016e2fa41fd3ae8b8
0192cf653f5f9e635
0197ef12feeb9e8dc
018b1ecace896ea12
016b5e987e66ced17
018f8e85de32bf275
0169ee65ee2e6f64f
01097e994e520fa9d
00dc6ece0e8b6fe56
00870f013ede502fe
0ffb8f457f7080736
0f7d7fa8600ec09c1
0f028fe2e0b5d0bc5
0e80902a715c20bc5
0e06c07ac1ec709c5
0da310b19267208c4
0d4510d232c040332
0d20a0ea330df004b
0cfa310533282fb8d
0d00c11443288f6ce
0d2ad11bc3018f325
0d909107c2764ee68
0df3f11551e80edb0
0e864108b159eeafa
0f00f11410c2bed15
0f8e41119017eed64
0ff6e1205f6d7efc9
0093112dbf04cf2b2
00ec61400e8e5f714
0148511e7e3a3fb1d
0159112e2e151feda
0178f11fde275039e
018a70f84e46d062d
016260ba1e7890a09
014c108b2ef0e0af9
00e5d043ff42e0c01
00adafe16fc7f0a9b
007e9f9a7045708e7
0041bf3940c1205de
0002ceeca0f3b0434
0003ee96a14ee01c9
0fefee61218280029
0fe67e4fb1bd7fe25
00107e3e11d1ffccf
0028ae1dc1d55fe02
00392e40a1bfafadb
00761e5611912fc53
00886e93d181dfd20
009eaebf01506ff3b
009caeffc12ba006e
00bc6f47a10d90184
00baef8610e7e0135
008e1fab10bf70114
0078df9eb096d0149
003b8fd41067400ae
0014cfbcd02fafec8
0fe31fb65ffebfc4e
0fc37f8a1fd97fa1e
0f91af769fc98f6d8
0f8a8f6d7fa8ef460
0f71af4b6f830f523
0f68ff420f682f335
0f802f3eef508f5ba
0f779f713f554f8dc
0f788fae6f782faeb
0f78aff88f8fdfe16
0f94e02b6fc590508
0fc5c094e00200c04
0fbff141604dc1187
0fc5018060a181637
0fcc01fa611fe1c81
0fb012719181c20a2
0fc6f2b131de022cf
0fbe62f4e23f62266
0fd1430c027002171
0fbf332a728df1df4
0fc8a30b329a31753
0fd712aa22884131d
0fe85248823a50c2a
000ce20501d67058b
001cd16b4175900ce
0060f0cd10d2cfb69
007b406c605b4f725
00aadfc70fbdaf5f9
00b1af526f2b5f4a3
00e37ee2cea05f751
00e39e79fe318fa68
00ef5e0b1dd2dff03
00d87dd84db2b047b
00b70dc27dbed0ad3
006a3d9fbddf811b1
0012ada08df86174e
0fd75d843e7dd1d8a
0f7c5dab6edd72296
0f317dcc4f56824c0
0edb6dc61fc3627cc
0eb79df42037f27ba
0e7b3e0e30aa5263d
0e4d1e43c105b22c1
0e841e605115a1ed3
0e92aea1a12371a4f
0ec68eb491248162f
0f0e4ed430ef51006
0f5b4f46308770b32
0fd74f7d305680827
002fefbcbfdad0492
009a301daf6ef0258
00f8106cfeffaffe5
010220a87e919fd86
114b1109ee503fdf0
2047c00000000012c
0ebe4ecdaf3f21a0b
0dfb9f53bff43244c
0d42703db0d2d2adb
0cfa30f6e17b72dc3
0cbd717e81fbe2de4
0cf601ea323d82d8e
0d4421eaa23022928
0db0e1ae01c8c22c1
0e0cd11bc12981db7
0e986078b080818f7
0ee71fd66fb4f1206
0f28ef106f0b10be6
0f44beb41e97d09a3
0f766e7e2e6f50575
0f9f1e93ee85effb5
0fd30ebd2eb97fce4
0ffeef089f1fefbab
00603f8e8fbe4f69a
00b9effff0324f655
00edf04d30aedf3b5
012c5089f0f2af3aa
01315091d135ef4a5
012240aaf104df4ad
00e52085b0e98f81d
0093406150a63faa7
003dc05ef07d5fe52
000b706f10611033a
0ffbf073f050106e8
0003c0d2b0855069b
002bb109d0c2207b4
0085812d815720947
00fe7146d1b05051b
017c115822048015e
01a8e130c2204febb
01ff40fea21dcfb22
01c7c08f21e50fa42
0121106b613f4fb67
0077f02d708cdfcaf
0fa0b00c6fa9703ac
0ea8200c6ec120a71
0dc00048adf321024
0d24c0a19d7201a25
0cd7b103bd4df2016
0cfbf1673d5f8228b
0d7ec18eedd421fdf
0e50818ede9ae1d37
0f4fc12def7f714bf
006550ca7071d0ac8
014cc00d3133cfd52
0203df2f61e85f055
025dde91a25b9e7db
02556dd93248de0aa
01f48d87c2354dd1e
017aed8e61c79dd09
00c70de7b10b7e06f
00446e68d0a13e8b1
0fe2bf26f01bef409
0fb03005cfa67fd46
0fcb50a40fa160714
0023910affc751046
0097113ee0130177c
014ef12970c9b184c
01fd80b761622176b
023a402781f7c13a2
02a18f87a27e00fab
02a85efbe2ea408a4
0274ae6d62e020372
01deae3cb2a07fb66
01613e3df22d3f81e
00b64e97d165af7ac
00102f35c0b97f6df
0f86efbf2fee3f77b
0f2490517f2d7f944
0ed020beceb1ef8dc
0e8f50fcbe6f8f6f0
0e7180e6de3dbf3b7
0e42e09dee4dfefa4
0e00e0586eb17e8ea
0ded4fd60f1ede200
0dbd4f702f7dcd9d6
0dab3f0ddfd74d606
0d902ece40244d398
0da32eb46060ed514
0deb5edb106d7d94f
0e3a2eecb07d2e05d
0ecc7f4360623e958
0f433f85305f9f319
0fc7ffa5904b3fb51
002c8fb6f06cc0136
0052bfae502fe0513
00625f97f0732069d
00337f9e608a60354
0fcf8f82a0745fb73
0f55bfb210617f6d4
0eec1000b0178eee6
0ecd1045dfd91ebbd
0ec6c0b72f862eb80
0f1641637ef23edf0
0fb031b64e670f65b
007ea1f9fdf57fef5
014491ffcd9d00bc9
023e61e05d852170b
02d211804d763203c
0342a1136db1a2679
032d30b42e13f2939
02cc6050fe80a23f8
01f78007ff07b1b06
00fe400caf82e0d5b
0fe2000f00015fdec
0eda70674057aec87
0e0120fe008cddc5d
0d89617f5079ad319
0d7081f56062dcee2
0dc0122ea03fbcced
0e38c2137fda0d4e5
0f0d71b42fbb4e046
0fd161176f796f061
0090c048bf6b600ac
0103bf71af6db100a
012ecea30fb941d72
01399e00c00ea266c
00e95da8d062a296d
0053dd7dd0915269d
0fdebdccc0f7d20e9
0f728e3fd115c15b3
0f3a0ef5f122809ea
0f138fb971001006c
0f39e06f20afcf6c3
0f80a0b1104b9f453
0fff80d79ff35f2d2
0094a0d8af6c0f435
010d905e4f05efb0d
016b401c2e82200fe
01cfcf978e460079e
01d83f4fee2340b4a
01ed0f2b3e05d0d9d
01eebf181e0170b9a
01ccaf487e10d0642
01c97fa27e2c0ff05
01abb0043e616f85f
01ad2093be6d9f1d8
017880ce2eac5eb67
018111161ee8aea35
012021161f5a4e9bf
00c160dbbfa26ee16
0050c09f2ff8ff6cd
0fb1704ca056cfe76
0efd1ffcd0b480925
0e725f87711ce11af
0df83f5b41487193b
0dbc3f50118531e8d
0dc0ff69515351f66
0dfe5f66b12931c5d
0e7f2f6720bdf1789
0f0eaf62c03811304
0fa84f4a3fa730c2b
0011af19df2c40a3b
0071ae8d9e9ec0837
006ffe358e5cd0b98
001b6df1be298109c
0fa10dbf5e5721828
0ee03db35e8b72187
0e14cdf30f0e32a6e
0d71de752f9793050
0d292efc804773208
0cfc9fc6a0d7c2eb0
0d61e070d160325c1
0df130ef21a581844
0f01516a01a1b0ae7
0ffce171a1858fb9d
010df15f61329eb26
02052127f0d01de31
0297a0a8c0726d542
02d5805ce0232d4a0
02878021dffa9d6a2
02038ff47fffce04a
014bb02400249ea14
006b8069107dcfa6c
0f8d21432114908bb
0ef191c3b1aec16b3
0e70e27ee23071fd5
0e69a30952a7524bf
0e795337d2c0a240c
0ef2234e82c8b2110
0f74e2ca7290e1779
000c724e020940bfe
00a13172417300124
00f280a0a0f51f73a
00ed4fc1b024ef0c1
00d86f0a5fb2beb3e
00a91eaddf4a1ea26
006a5e511ef1eee85
0000ce8a7ee4ef238
0fb5bedd0efc0f8b2
0faadf332f2eafe56
0f802f973f5c0005e
0f97afc19f8dc02ab
0fb98fdeef9cf037b
0fe23fbdafc53000c
0fe16f8b3fc73f9f3
000b9f2e5f8a3f681
0010deeaaf799f066
002c8ea89f765edb2
003fae7f8f877e88b
00534e966faf4e9c6
0084ded93fe3fea0c
00e97f37207eeede3
0122af9ff1059f27e
01b01002b1b04f714
02148080721c1fd86
024460a1628c201de
027910b95292303b9
024e60c87273603da
01e7809802105048d
014c606a014d00329
0092504ef07b803b0
0faed04c6fc4404f4
0eef005edeee20401
0e5670936e560070c
0e2420e0de11509fa
0e1431067e0e10ce1
0e76e1235e4550f29
0f16d1379ecf00fee
0fdf111f5f98110a0
00a8f08ea05e80bb0
0122601ad124006aa
01756f5801b1ffdb3
0193ce81b1f39f389
011ffdfe31e5eea85
00739d4b518a0ddc5
0f7eed5350fe2d4bd
0e90ad62e023ecf3b
0dc93db3ff7d3cc99
0d2d9e12eece6cf34
0cef1ec24e4abd43d
0d100f598e372da3e
0d837fb5de531e4b9
0e3fd0097ec68ed8e
0f333fe18f840f6b7
002e4fba7040a0087
00ff6f568116f0636
019cbed521d56079f
01d56e9d0236f09de
01b6de63025950866
014e7e8812109072d
00c86ed03166701d0
001d1f64d0884fde2
0f6e604c4f9b9fb4c
0f03910f3ea3bf70c
0eb5a1e84dbdff7ad
0e9962a92d1aef73c
0ebc32f6acad1f869
0ee8b3373ca0efa09
0f12f3087cc56fcbe
0f6672c56d4b6fe17
0fb1223efdc27fdf2
0fc161bb9e677ff69
0fd411442eb97fe95
0fedb0f97f13ffe41
0fdf80b99f4f1fcd9
0fd290af3f4d3fc68
0fe780ae3f295fd8e
000fb0cddf119ff3b
0036b1001ef3e013d
0068f0fa9efc001e8
006030d2ef0af02e8
0079c097df4c804a1
0052d0318fc8e05a7
001f8fa87033f0588
0fe26f2830c5203ed
0f9a0ed0d13ac0313
0f715e95718d0024d
0f5d1e72a19b30180
0f722e9541710049b
0fc44ec251292089d
0047ef1aa0a580c41
01123f5b1feaa1402
01d4cf860f2931b38
028e0fb4fe927215f
031fafa58e23c2808
03432f7e0e01d2b71
0345ff351e1b92c2a
02d11ef3be61d28ac
02140edf7ef8521dd
01118f01bfad918a8
000b9f37304c00ad7
0f1e5faaf0ffcfccb
0e4d70474165aef14
0df2c0eea15b8e45d
0ded418ce1438dcb0
0e5e721190db5d9e1
0ef21236e03f2da1e
0fc5922a0f878df9b
00aa01bb8f005e803
015ae14b6e861f17c
01a2406b9e427fe4e
01b84fb21e72507e2
01533f215ed631102
00b9eea9cf5431715
1feb1e60801d917f1
20166000000000200
00fd4effc0d56f08f
010dde9651000ebeb
00eade42d0c81e1a1
00a34e187093de0bc
007ffdfe60336df42
00405dfc8fdb8e176
001ace39afa54e3e2
0fe00e7f2f7c4e88a
0fc04ec10f916ed99
0fe07efa0f969f1f6
0fe9ef407fd33f451
002bff3b5fe88f496
002aaf583ff2bf613
00469f387fe84f3d0
001e4f029fc16f09a
000b0ee14f859efe0
0fbdeea87f411ee9a
0f72ce81beba1f0ab
0ee9ae76fe471f479
0e859e877dfd0fa31
0e0f3eaecdb04008d
0db7cef30d9b406c6
0da11f497d9b70e7a
0d93afa31dd6e13e0
0da30ff86e1e31771
0dfbb019de9091716
0e4d7012ceb6c1525
0eaf4fe1eef280ecb
0ed6ff896eef40841
0f098f21dea660123
0f290e976e579fd56
0f073e1d5dec2f8cd
0ec4bd98bd6bbf87b
0e664d4e4cdb3fb9e
0de39d3f0c6be015f
0d522d286c3b6085b
0cf97d6ffc36c135f
0c76be05ec6231e1a
0c5e0eadccf52256b
0c749f520da082c1f
0cb210126e7532f60
0d1880afff6622db3
0ddc513a8018128d9
0e74817d50a6c2139
0f42c1aa7138b171a
0fc36182c150f0bf4
007b8155116b30110
00c650e7711d2fabe
00e75064e0d9af42f
00dea002f04c9f3d9
008bffa8bfe59f5d0
0006ff81bf7dafb6e
0f8fdf613f56502fd
0f0a8fa64f4fa0c13
0ea35fec2f6c614fa
0e4e305b7fcc51be1
0e33c0e5a020922f1
0e0ec150409eb23a2
0e45f1c1e0fa52329
0e86c2135178a1efb
0ee8d23601a501b71
0f4ac22211cde16c6
0f9b71fc01c0b0f2c
0fd08189c15db09e2
0002312a10f7506de
0003f0ae30b3102b6
00053040002b402da
0fcc0fecdfc600480
0f8d3f9e1f8ca058d
0f4c9fa59f67c09ef
0f358f95ef4680b76
0f249f9d0f6510a52
0f352fbddf5da0bbe
0f646fb17f83e0999
0f851fc9af96706e3
0fb9efc5dfb1a0054
0ff41fb42f97bfb9f
00399f74af9d8f7e5
0067af347f60ef639
00670eea7f324f22d
003a7e9afee5ef2d8
0025ae7e5ecfff5b4
0fcf3e7ade90cf80c
0f845e999e87fffd4
0f13cef9cea35044e
0edb2f548edba0c78
0eafdff9df5e91305
0ebb508c8fcdd1617
0ece61231063617e5
0f28b1b6d0f931858
0f9e1210316ad179a
0ffed22551cef1383
0073b228921070d06
00dec1fbc20950722
01104189b1d660206
0128e124218d4fe23
00dcb0a95125ff9c6
009d203e90796fa6d
0016efe0aff2efdff
0f64ffca9f80803e2
0eae3fccaee3a0d51
0e39600c8ec1614a6
0db8907bae9a21d1d
0d67f1004ebb22802
0d6a41930ee242e50
0d8ef22aef45e32cb
0e0372c67fdea3559
0e85f2fa805df35d0
0f4c132b0112130e2
0ff54307416102993
009e92cdb1cf921d4
01315252f219518e0
01aa31add238d0e0a
01cd0101c227a0357
01e3707ac1f5afcec
01c07011a1afbf71c
0174dfaab15eef562
01438fa5b1276f3c4
00fc2f9660dd9f5ac
00e27fcca0a59f9ea
00b4c01fe0c93ffe7
00bcb06f90dce0745
00eda0d0e10ff0d04
0121012ea14451142
0196715e119291574
01dff170a1f2217d6
0246516f523cf171e
0268714d026ba166d
02a6b10f228f214a3
029a20f6627171255
02823093e25891163
02412071022390f64
01f9108c61ee90e3c
01b4b073218840e94
017c009e011380ecd
0123f0cfa0fba1134
011dd0ffa0c2a160c
0116f13110aba1727
0119213830adc187a
0147914350c0317d4
01871118b0e0f18ea
01a050b55117114cf
0188a049c13ca119c
01a55fda816610b45
0152df61d168003f7
00f74f01515e8fb97
00950eb911304f359
00122e9160f28ef5d
0f8acea190808ea06
0f2aaed2f00a1e915
0edb9f46afb6be9e6
0ebb9fae2f4d3f0bb
0eefa03a8f042f473
0f3ed0bb3ed0dfd49
0fa3512b1ef0f0905
0057e17a0f1dc1235
00e9117e3f72a19cd
019f61782ff4f2046
023ea1158086f2525
02a6508df0fa62622
02d8e021917ef26ff
02dbcfa171ff922a6
02a91f30821d01bb8
0239dee502224148d
01cd6ed111fea0d98
014c3ef7e1a4c096b
00c14f4ac10b904a4
004dffe5b05ce0244
0fff80699fb190387
0fe97112eefb807c2
002dc1b30e8970e6a
0058122fde2961593
00df929afdf4a1e49
015552c86e0eb25fe
01ea02c26e4102c3d
024a4281ee91b32f0
029ed1fcdf0d733be
02be219f8fab132c0
02b9e10cd00b02ece
02b5207d807e92880
024d100f30b702334
01fbdfa320d9e1a95
0170af9290f59141b
0128df5ac0e670c8d
00e06f7cf0c63093f
009f7f83a0bd507d0
00a1bfb1b097c0744
00a89faaf08ca0955
00f79fad709c70b58
011a4f97e0cc50ffe
0143af69b118f11ec
017d2f25515671275
01d22ecda1a79130a
01a5ee6e7203c0feb
01883e39923a20eb6
0162de06225c50aea
012dbe02c25980797
00e55df5e2370055f
00bb9e1ad1f9200f5
00a00e71f1c4701a6
00a4feb77157b0474
00b65f25c12c704b2
00fc7f59c0f1d0a02
013f0f9710e830fc1
017cefacc0e6013ba
01db0f97212d61778
02105f51c167517cc
02113efdb1ccc15c6
01d34eaf31ed41113
01bd6e50623a00c18
01209e17724ed0238
008fddee3207cf7cb
0ff6de1141b1bee57
0f1e9e409104ce64f
0e9b4e8e104c6e05d
0e11cf32ff925df6b
0dd59fbd7eefde1c8
0dc0506ebe3abe60a
0ddc20f67df36eeef
0e2cc16a7daddf729
0eab41be7dc740220
0f5181b27e2d90ad5
0fdc4194bea890dde
004c31310f64b1059
00aee095b00fd0f53
00b1afe5d097207d1
00cc0f403106f0130
0065dea091395f3f7
00123e3eb12bfec0f
0f9eedef7115ae46d
0f3b1de8808efdd8f
0eb96df950220db46
0e81ae54af9d6ddac
0e590ed02f440e163
0e767f367f051ea1c
0ec60fc6cee56f23a
0f17901bdf23cfa6b
0f7db06e7f6ae035c
0022806b4fefb0990
00ac607c4079d0ab7
0112d03a80dab0af5
0168b012815be06d8
01951fc2319be0152
017f3f6761c50fe1e
01690f1591952f781
012cdee7a15d0f4e3
00dddeea710f7f0bc
0080dee4a09d3f0d2
00523f1d80620f22b
0febaf4beffdbf4fb
0fd3bf7d3fca3f854
0fe42fb60fcfdfcbf
0fd21fba4fba2fcaa
0fcc1fcc7fe6cfe97
00087fe44fd3dfc82
0fee2f775fcbcf863
0fbe4f47efb19f592
0f9b6ef7ef735f086
0f326eb05ee0dedbc
0ed2ce772e759eda1
0e612e42de034ecd0
0dd5be4f6d7a3f2e1
0d76de6ecd294f64d
0d344eabecf3bfde6
0cea7f101cf3704af
0d081f72dd0920b82
0d118fc16d6e4103d
0d9d80093dd2711f4
0dee601a0e3cc1182
0e60e0025ea700e59
0ef56fcdaeec90790
0f43af517f0b3fe64
0f71bf07df01bf6d7
0f99fe781ebaef152
0f619df5be4deec24
0f18bd963dce0ec7b
0ea0ad7e1d3acf1cd
0e051da46cf9ef8d3
0d821df32cc2901ba
0d0f4e5aacc81104c
0ce8af124d21d19d5
0cc8efbbadbee23d1
0cd7e0966e65b2d0e
0d297147cf4cb3269
0da621d5a02003147
0e4cc24e70eb42bf1
0ef29296917332550
0fa2a27cc1daf1bea
000ea23a41e3913db
004ff1e3d1e010bf3
0072d1748186b060d
0071c0e92113702d5
0037607ad089900a7
0fafc0360004b05a6
0f4a4fff5f9be0a40
0eab0003ef6731203
0e1f00093f5441a14
0dd760630f54821b8
0dbfe0b8efab32759
0d8670f4c004a29de
0dbc214c203bd2a8d
0dec71520093026f5
0e4b719790d1e2220
0e9c617410c6d1d93
0ee8a12700b3f16fd
0f4420cd706eb0fd9
0f6eb06c8024b0b2e
0f8e800ebfd9e0863
0f73dfb5dfa1606dc
0f5c6f627f37f090d
0f14ef43bf14e08be
0f1c5f213eea50af6
0effcf38eee990bad
0f003f57af1990c32
0ef79f8a9f4ea0d00
0f365fbaff8a20a83
0f79efcf4fab70717
0fb76fddcfdb402ea
0ffb0fec4fefcffa7
0027efcc3fdedfb88
003fbf803fbaff825
003aff422f505f894
000d8f1dcf379f8e1
0fc57f030edd5fdff
0f6adef94ebf9039a
0ee23f140ec550c10
0e5d0f577ecd713fa
0df95fd61f2461da8
0da4406e9f7732649
0d89a0f6800472ae6
0daf21a8508622d98
0dcbc21080fb82eb6
0e31329ab16362b6f
0eab92c901dfd2634
0f1af2b7d1f551f7e
0f7b2278c1f42184c
0fdc320b61bd211fc
000041837159d0b6b
000ab0ee10d1a08ec
0fd260600030d066c
0f5e2fdd7f965054b
0ee26fa1ff1100ba2
0e659f7cee8391062
0de84f7a6e4c6194c
0d53efda0e4da1e95
0d0e304d7e6d826c1
0d1890e07eae52c82
0d4dc1512f31d2fae
0da421fa0fc742f93
0e468242b06542cc5
0ed802814114429fa
0fbf827e418a12003
0069e26fa1e8a1742
0114b209222240c9f
017e41a46242e0550
01f3a124920bdfb8a
01fe90a9c1f50f4d0
01f45021f1b89efb0
01c96fd9317c6eeca
0185ffc481326f0ae
01251fc5b0e3df43b
0104effb50c7ef789
00d42036b0d7efed2
00c6b09c60ec80517
00bf70f8111e70825
00d39128f148e0c7f
011ac159a17a91016
014ad18181b9b0f65
0183f16b41cff0e4d
0197714091dbc0da2
0192110a91bc80a36
018610ad119ca05ff
0150a068614d2059c
010630401121003b8
00b2d022e0bcd021f
0074f03a007ff023b
0023303b8014203e9
0ff8b07aefe1206e8
0fcf90945fe7f092c
0fe260b6bfd670a00
002fb0c1e01f10b62
005080a2704120d2f
00a0c07f9084d0968
00ef902930cf1055f
0134dfb761278ffc0
01325f52f165bfa55
012b5ebb615f6f414
00e3ae4dc15e2eba4
009d6e0171372e67d
0021fdc8b0f19e20d
0fb07de7807ece102
0f57ee44901f5e0d9
0f024ea59fb6be3a6
0edadf24af5deece1
0eea6fd9bf199f5bc
0f3190725f00b00c9
0fa711029f2f40b9b
0046d1787f3bf16a2
00d351c5efbc01fa6
01a1a1cf001fa2605
025291a460ddb2a77
02ab114cb14542c9b
030ff0edf1c7928d3
0319605c81f252684
02cf0fe99219d2031
02803f81f21161919
021fef49b1cb3103d
01610f589167d0abc
00d72f70a0ee3045e
0053afd450732023b
0ffa9039afbde0324
0fd4d0d4bf37d0442
0fc401635ed2f093c
000821bf5e981104e
0062320dbe87a1671
00e8a22dfe84f1c87
014b5219ced172284
01c931e50f3ac27a6
02314176bfb172986
0255f0d78054027b9
0278304560d8d25ba
0272dfad0145b1f24
0225ff2d617b61bb9
01fffecf11d241520
01b40e9c91e190fd7
015dfe8491d760b6b
01455e88b1b69093e
0139fe90f1c240a3c
01449ec06189c0aea
0162febdb1a580e70
01adced5117e811c9
01da8ec351d461556
022bae9b81ff41984
02384e6b923101971
024c8e1f627831a27
0256ee0a42aeb1774
02277dc172cee165e
01f1adc1a2cb11084
0189bdb242c240cfd
0156bde9026f509ba
01044e1dc20fd0742
00cf9e976188c0608
00baff17813ed061b
00ab4f77a0dba0958
00d56fd8c07690da1
01257019705811115
018f5038504ac162e
01b1c011906f71a27
01e27fdb00ca81da0
0206dfa4911541c4f
01ed5f0e718be17d2
01a24eace1dcc1250
012b2e4642111081c
00adbe0ed2283fd06
0fec0dd331e7df31e
0f3c8df17197ae8a5
0eaf4e20111acdedd
0e29ee92308c6db8d
0dc49f2ecfd28d9e6
0dae0fab1f3d2dfa0
0df3d0473ecf6e48b
0e5780cfae8c7edf2
0ed060fb7e9a9f8e4
0f725131aeb7002d8
003dd11baf3110a8e
00d290b51fbc511ea
015fd038808f71388
01b5efba6134b1454
01e12f1bf1e1f0ea5
01c84e70324a90848
01926e0b829ec00ad
01271db8328a7f979
00c0bd9df240ff217
006a8daf52096ecf5
00042e06a1759eb57
0fe45e8251048ef20
0fd5af0a9080cf3a2
0fd9bfa1e0511fa1e
005a4ffaa025002af
008370543041a0abe
00e29074208990f48
01640089d0cff13b3
01a2f05ca120d152a
01e3302e0180014eb
01f0dff321ac91094
01ce7f9771bc10899
01a3af7721c0503f8
0148bf26f1706ff41
00e1af0b61561fa94
008b0f1360eccf63c
00258f31c08b0f556
0ff48f393041af5b3
0ff3af7c1ffb6f7d3
0fd1bf884ff4ef6be
0fd76f9effe7df9df
0fc14f9ebff04f6d7
0fe12f42d0041f6cb
0ff6ef0210054f0fb
0fe05eb3eff7aeb33
0fb53e3c9fdc7e4a4
0f69ddea2fa3fdfd3
0f0f9dbabf255d9f0
0ea05da8eece4d918
0e253da96e2e7db6b
0dd6fde2fdac7dd25
0d829e1d4d74ce448
0d637e828d4d1ed4d
0d778f090d5cef63d
0db6cf803d9bbfd8a
0e28dfec6e1530424
0ea2202c1ebc00762
1f2c60496f45507c3
2054e000000000200
0f3c40df3110bfb35
0f5d4128b14caf6d9
0f58d15641497f36c
0f6f91a8c14dbefd6
0f8c81d0b134fea3b
0fc9b20871548e56f
0fee822d81064e19c
000a322140dc3e0ac
00365222c0b6bdcfe
003f4237f091adab9
00795242a075bdba9
00aa7241104d9dd87
0096e1f53023eddf8
00b3c1f43ff25e0ca
008bd1c7dfeade38f
00ad11614fcffe68a
00a3e14a8fa26ebd3
0096e1040f9e3ec6c
009f90c4cf96ff1e8
00768088efa81f653
0091b07a3f992f66e
0084d0636f9a6f8b2
0097705bbf989f9d7
006ff04baf9b9f96b
0067006cdfb05f987
00585075bfb51f6e6
003850c13fd3ef4a3
0014d0e37fdd4f1ba
0ff89101401c4f094
0fc11128302caed4e
0f8cf142b033fedf8
0f70b13180629eacc
0f5e6119c07caecef
0f4790e1108c8ed7c
0f3450d8a0b05eff8
0f28c09810c14f56d
0f2b2038d0e84f85e
0f42c002b0b3ffe26
0f5ebfb370b080099
0f8fcf7e70ae60751
0f9b1f4d4091509b8
0fbc0f2fc06cd0b58
0fcaff23607170c2e
0fd3af45805a40c0c
0fcb7f39007f70c14
0fa5bf7b708dd06e2
0f627f9a70bab015a
0f266fcff0e0afc01
0eb52014a1322f67a
0e565042e17cbf1e4
0de62043f1d32ee1f
0d86b05402149e7fb
0d2ef061a24f7e5b2
0cf17069127fae58b
0cd4d03c92a0be4f2
0cd1c021629ace6fe
0cfa3018227ece6ef
0d4cdffe523beeaf8
0db6a012b1fa4ed18
0e16202dc1749f013
0eaaf038d0f3df33b
0f375066508fdf5b5
0fbfd095fff4af515
0012c0e38f603f5da
005ae10a9f129f604
009a61441ed07f3b7
00b361677e9d8f483
0099d16b4eaf6f37f
0083a16a8ed7bf312
00546139af13bf3dd
001370c99f694f490
0fb390766fde7f8b4
0f944fe8e057dfd13
0f694f8ec0dca0195
0f555eedd121f0876
0f4a7e51717ad1104
0f82eded319a2169b
0fa02d8d41ae11d00
0feb6d670183920f9
00125d6c717f32338
005f4d71c140024aa
00a08da270efc2356
00b4ae11008442044
00c9fe63a05dd1bcb
00aefee58016a1779
00713f4edff310c7a
0039afaf7004805f1
0ff0cfe0c01b8029c
0fad200da0483fd98
0f45dfe4a0922fc66
0f182fbe50d0afb0a
0ed3ef78412d8fc64
0ec59f28217d600e5
0eb90eb901c57071d
0ee83e5891eb90d84
0f178dd4f1df115a8
0f673d86e1adc1c3a
0fd8dd585189b23c0
00273d25014c728c3
00911d6440e9e284d
00da4da7308002863
00e5fdf7403a52360
00ef9e75bfd801dbb
00e4ceebefabe160d
009adf5d7fafb0d09
00420fd85fc3a0476
0fd2803edffd9fbcd
0f7d707770545f3f0
0f12009860a65f083
0eb7c0c5b0d94ed08
0e75d0a1d14a3ec80
0e6a4074e152aeeb7
0e7ef0472139ef354
0ebecff89136ff780
0f305fe5c0e54fe0f
0fa8efbdf066b02a8
005daf8f2fd2705be
010c0f9d7f1a808dc
0197efa81e8ee09d4
0245bfec5db8408fe
02ba003a2d311068d
032e30677cd40029c
034e80be4ca16fe8b
036550f61c744f8ca
0338c12f6cab1f5a0
02d651235cedbf22c
029a20f48d555f333
021410d4fde22f5cb
01a6e07e6e493fade
012e4013eec58fe4a
00fb9f883f1ce0879
00980f10af4bd109c
0072be898f78817b1
00707e24df7a61d35
0085bdf94f5fd1fe1
00acbd96ff0d723a3
00ed7dcd5ee72211f
0140fdf5ae8f51e93
016f2e5bde41b1621
01742ec24e3e30e9e
018edf4b0e5a9075e
01709fd2be887fdc8
013f4058cecacf5fa
011410e2bf32eebfc
00c4b1406fa9be95e
0082817e70115e80b
00282190f0879e6c7
0fca018e10bf0ea64
0f6d816a40faeee65
0f591131310bcf668
0f3d40bbf107ffac4
0f4d906240d7fffe3
0f71500f4099f03dc
0f9dcfc8c03db06d9
0fee2fa2ffc1a05a6
003e9f7dafa93066c
00759fa16f6060350
00a4ffbd2f5b8fc95
00c8100f3f6b3f836
00c8005f3fae3f239
00c530e14ffa6ec53
009b716b00825e74b
005421d420eeee78f
000a222f017efe627
0fbdd26e21fb1e852
0f4d92aa825cae9e9
0f33e2ca52b9cecd2
0edec2a7d2aecf08f
0ec4a283c2c34f647
0ed3124382928f5e9
0f1cd20222434f9d5
0f4fb1d2a1e67f844
0fcd2191418cef687
001b715941097f325
0088613cd0b87ed87
011b511ea088ae8e5
016f5116504b4e400
01cbb1196020cdf40
0203d114e01bedbde
020fa110802dbda68
0209911930326dba9
01e7010230569ddfe
0171710680587e3ff
012b80ca6069dea10
00bf5080204bdf1cc
0049e06c6028df88d
0fe2d0070006d012c
0f612fd3cfe0c095f
0eef1f727fbec0fc9
0ec43f2e1f5001756
0e8e9efdcf308192e
0e736ec76f0fe1a52
0e6a5eb89ee601bc2
0e588ecadf0281b47
0e6a3efccf2411a9d
0e75ff383f3dd193b
0e853f7cff83f1a16
0e911fd15fbc017bc
0e8ef008f01b115ef
0e9f7064c058c15fd
0e9b50b3d094c16fb
0e8640f0c0e38174f
0e79811751069195c
0e4da117f113e1882
0e54c11e610611b09
0e57110580d671c3e
0e4530dc70d731d91
0e4c40c5308461be2
0e5e006d504771a1f
0e6ec069d02a9184c
0e8a00346ff06174d
0eae70235fc9915dc
0ebb8fd8efab513e5
0ee6cfe7ffb2d1163
0eeccfe43f931107c
0edfdfce9f9f410d2
0efe8fd1dfb400fd6
0f1cbffcbfce70e43
0f0ec0263fd620fa1
0efe00321000f0f8e
0f1bd04e202890f07
0f41707a4020e0fc6
0f24f07e30403107b
0f29107b704400e17
0f55a08b605fa0bf7
0f78307f306040b18
0f91d08e505ad0863
0fc7d067605ef059a
0ffb0040e05340281
0058901e8028bfd38
004c6000002e8f941
00857fccd003ff735
00a8df8a9fc0bf2eb
00c8df5d4f8b6efa6
00da4f0d3f653f013
00d1ded74f239ecde
00e4de739ed70ea90
00ce5e3bce92beb72
00a88dff6e499eb3e
00b4ddbb4e012eb1a
008b8d9c5dc64ecb1
0077cd5ead998ec49
00560d5d4d892efd2
000ead52bd72ef122
0fd8ed60ed7caf678
0fbfcd74fd93df972
0f66cdb2cdbc6ffac
0f517dec1dc7601b0
0efcbe2ecddfa0619
0ee01e5e7e3040bc2
0e95beaa9e67a0f22
0e88aef04e86c132a
0e87bf14dec18163e
0e58ef5a2efeb15a2
0e662f6bff1ee15c8
0e8cdf82af236167d
0e9d6f86ff4ba1270
0ee3df94cf4fc105e
0f335f969f7500ad2
0f7bef9e9f75b05f5
0ff05fa81fa51000a
005f0fb4afc57fa96
00996fd5afe15f5e3
00fb7fdeb001ef182
012a1010a024ced4f
015d0036a0728eb43
0165606990704eb4c
014e906f907e8eacd
014df085d08abec49
01170076808ccef28
00d080828079ef150
00997077b07a3f49f
007a505ea047bf714
004e501220057f7fe
005c1fdc5fef8fa15
00578fb19fc46fa48
00760f832f92cf7ed
00c1af6c2f682f513
00f20f603f430f235
01306f691f2a0ed9b
01c72f6bcf49fe721
0207efa2bf6c7e22d
025bdfd93f611dd86
028e1014ef747d906
02b2503c8fa35d5df
02ccb066cfd16d568
02bd90c05fe81d3d0
027e30c5400e2d5f9
0242c0ab6ffdbdaa7
0200009e5fed7de2b
01b1205e2fb12e31e
0149affb3f8a3ecff
01142faa9f411f3bb
00b60f3bcede7fbd9
0091eec22eb0bff1a
007a1e63fe53403dd
0065be1eae1c20949
007d1df45ded80c29
0086bdd79dd260c32
00a22de8ade3f0b57
00a4ce273e0ae095e
00a60e85be6c404b5
00a3fef9dedb500fc
007cff9a8f5a4fdbb
002860450015bfa07
0fed20cbb0b21f81b
0fa81165f15bef44d
0f4be1e551d4af40a
0ef5124e1247bf386
0e967267d2acef4ee
0e54428292c25f3a6
0e40026ad2e35f4c5
0e540239b2b58f660
0e8861fde269cf4ff
0e9e61af5215bf69f
0f48316b51892f42b
0fa9e15220ee7f35b
002f1127706d2efcd
00ba70fcbfdd2eb6b
012651217f8f5e626
01a5613b6ef71e193
0201316aeecf2df81
022e51863eb88da6c
021c41d82ec42d6cb
01fce2129f05cd624
019df2308f5ead3d6
0149d26b3f95fd5fe
00ad124f10132d9d2
0042022dc05dddc68
0fc4220aa0b60e2ae
0f6c3172410e9ea27
0f213127e1133effc
0f0390c1411bff6ff
0ef89055a101efd46
0f3dbff930ca80206
0f899fb00075206bc
0fce4f8d5016b0715
002b8f894faa609f6
00b40f894f450063a
011c1fbf8ef7102ee
0130a003fee29ffc3
015ae04f9e869f9bd
0155408aeea60f72c
0148d0d13ec85f325
00d9212a1efd8f067
0066d10f6f5e7edca
0ffff0ff5fbe0eda0
0f7e80ee00888f084
0ef130805113af404
0e65d00f517dcfa61
0e0bffa7d1fcfff39
0dcbaf26a257a0433
0da74ea342a450c49
0d7f1e62d2f1d10a7
0d943e1b62c5b13a7
0db49de652c7615e9
0e058dfa7286f135b
0e3b2e52e240e1074
0e6ddeb762037095c
0e76cf34a1a4f04b6
0e930fd5316ddfb40
0e80107e71121f227
0e90c11280f58e5b3
0e6c81ba00ecfdd4d
0e1ab20a30e0ed624
0dd6b257e0ed6d026
0dbf627eb0e03cb44
0d7fc285a108acaf8
0d96e25061349ccc1
0db561f021245d177
0db88193511cdd76d
0e1e3113912bce09c
0e85a0a350e77ead4
0f04704520be6f79c
0fa3dfd3f0604ffdd
002e8f8f801c20893
00b3af8dbfa960e64
01391f5adf6391351
01782f55af16613fa
01a4df59eee26165b
01bf2f985edf2149a
01b0afbdeedd4119f
01615fe4cf0e20f45
01017ffb1f2130ad8
007f8feddf8ad06c6
0019dfe50002b0459
0fa9ffaa509bd02fa
0f380f6bb0f61021e
0f03ef0ce17860432
0ecedea3e1b710670
0ecafe4981f380ac5
0eed5e09720510f02
0f1cadc1f21381350
0f6e7da1d1dcd1aef
0fc3bd80118e11ee8
00186d96d145e20e8
0060adc760f21226b
00c32dfc009b52028
00e05e22a067f1f0c
00ee6e68902911d5f
00ca1eb5a014419b7
009dfedebfee515fc
0081befb9033511b2
001a8f06f088f0c93
0fc36f0b809fc0ba8
0f4f9ef2b11f108f2
0f3b9ebb418b8088f
0ec6ee8761d680895
0e8e9e5bb207a0999
0e659e45a22ed0b5c
0e749dfd6249f0cdc
0e844df5e25650d4c
0e9d0e0c222b50e3a
0ec2ae4551fac0f97
0f0cce837190b0e51
0f408ed6813120af1
0f7adf4570b350799
0f9f8faf7070703ca
0ffc302a90143fd3f
0008c0b0cfa3ef696
002500fd8f620f186
0047316c0f2c7eb99
005f71a28f164ea6a
008051c6aee4ae8ca
007a31beaecbbe928
00b251bcfeb3aea96
00e6718ccea72ee50
010f2132ee9acf228
016150e12e57ff8ec
019e30b06e3bcff9e
01db2039ce0ee0515
022ac0094debd097f
02552fac6dc6e0ef2
02a8df666d9d21228
02c74f46bd6ed150d
02dcbf138d7e71684
02d05f154d7301865
02bbef0b9d69f1567
0288cefcdd81d1587
024ebf15bdcdb14bf
02047f125e03a1330
01baef00fe5e40f93
017ebf0f8e85e10b2
013d6f255eda20e59
00f80f1faf1a90da6
00b00f492f5320d0b
0092bf469f7550b42
0071bf44ff9f00a64
0041ff6b8f8e80999
005c7f6b4fa600911
004d9f898f9e707af
00512fa59fb3a03e0
00644fbd9f9920316
0044ffd9df9e00147
00612fe7ef9440133
004ecff08faa8fdf9
007c70124f95dfe8d
005c10074fbc4fe75
0059001bbfc04fc5f
0034002d2fdccfb2d
0031802fafe1efc08
0022203ac003ffc9b
0ffc7067600f5fafc
0ff00075403b3f98d
0fc8708840763f995
0fb6d0a880928f6f5
0f99d0f3f0c84f6f5
0f7e310f61143f539
0f510144d1277f2b8
0f35217a71726f22d
0f2331c5e17eef1d5
0f1a41e301c57f044
0f16e2155208aeeff
0f1e123d4214aef0a
0f34922e020f4eb79
0f67b26691f90eaee
0f7b426aa1ebce926
0fe2b25921c62e562
002402613195ce4cb
005f6237c158ee17b
00cb322ee1211e07a
011d823210f87dc36
016c921d80a46dae2
01bd41f7f07ebd70c
01de51d5b05bed5fd
01fbf1a2705ccd587
0219418d9041bd737
01f4414fc0231d8ed
01c7211ed01b1dd31
016720df30264e50d
012870aea0157eae7
00e3604fbfe58f06b
0079500b2fbf4f8c4
0021efab5fb31ff19
0fdd5f55df67d0645
0f9e1f0cef2b30ba4
0f522ec69ef351113
0f35fe701eed212e9
0f1bee744ec3113f3
0f168e750ebcf1550
0effce8d4ebb71412
0f1deed37f2a01237
0f085f1ecf51f136b
0f169f6fbfb4011c8
0ef85fe16ff9c10fc
0eda903be07871014
0ea2608cc0bbd1412
0e75d0ebe1028184f
0e40710fb12c71aac
0e06712e814dd1e31
0dd89124b13072105
1d9e70f3011742580
2fde80000000000c8
0f143ec2bf072ed03
0ee4de594ee66e41b
0ebc6e2a5ec1ee09b
0ec50dfc4ebe6de80
0ee82de90ed53df66
0f0acdfd9f060dff7
0f543e3d9f6bee347
0faaee7b3fbc5e6a8
0026aeaff0200eaea
006c3ee90093ded30
00e7eef440ddcef8c
0119aee4b1250eeed
01486ebf5136eed3c
01363e9cf1418e932
0103fe3d9113fe3fd
00f26e1400f2fdfb7
00b0cdd6e0a11dda8
00882dbd309fddc90
00666db6506afda96
009b2dd0a07e4de23
0099fe0c40a40e102
00ef0e63d0f39e58c
015cee9f11721eb16
01e2df1731e26f04a
0275af3a8271ef597
02d7dfa8c2d96fbc9
03330fd8e3613fb8b
035f300113664fecf
035eaffbe36b4ff3d
0331a0027332a0163
02c27fffc2d8d0145
024b601c0264402e9
01c2b018b1eff02f2
0133705c012d605a1
00af807af0b3a096f
007e50be005ee093b
0044010be03aa0fe6
00422153d041213e6
0074116da06b0172b
00cf21a050b781994
012431a2613b219fc
018991954183a1a9e
01d76171f1d811877
01fd5131c1f5f1422
01f0410251ece11ae
019bc0c7d19230d6c
0136f07f510e1090c
0095607b307b30691
0fd2306dffd2a05d0
0f38b061ff2e108c6
0e8d10942e8d60914
0e2ad0a89e1b409c7
0e0770db2de9f0c99
0e1080de1e1780e85
0e69f1071e6650e5d
0ee290bc6effd0e05
0f87b0946f84b088f
003ad044b03a6048e
00d65fc4b0f31fd98
01579f66d1469f516
0191bee7c19c3edcd
0194ee80c1a65e8c0
018fee54a17a1e4ea
011dce49012f6e550
00b81e5df0a56e559
00397e8c60577e96e
0fc4ceec4fbf4ef5f
0f746f5e6f850f96c
0f797fd22f75bfdf0
0f7b50554faad04ef
0fe9409d2001509da
008730bf407960c2e
014180cfd14450c88
01e0e0a661e22088c
02930061529f002d6
0322efe7d33abff46
039e0f990362afb17
03a75f46b3714f5ce
037b5f1e435abf2b5
02eedf4212ffef436
0256dfb3f2562f87c
01b70004b1ab8007a
0119f0af811010a70
0087916aa079317ad
001e923b8017922f7
0fdac2d74fee12dc5
0fdf9369dfd8f364a
002a43a2702dd394c
009d33c5008563b99
00eb2371e0f693822
0162e31ce15c730da
01b0127861a302949
01d161d021c191da2
01bd013731a101427
0159a0b9915770c06
00d89068c0dca0737
001b206b803860529
0f85408cff7f80862
0eb470fdeed430eb8
0e24517cce2b517ba
0d96321ffdb062148
0d65f2b01d6752b22
0d7c4325ed7ca31fe
0da58351bdad635e4
0dfbf3405e09f3443
0e9212d7ee8692e54
0f0ad23def15d2451
0f840173af82617c4
0fd9407cffbd70862
0fefefa55fe61faef
0ff03ebc7fe74ef7c
0fb7ee36bfa50e2ab
0f5b5de68f4d6ddc0
0efabe05defa2df50
0e9fbe5a1e953e3c7
0e3e3ec82e521ee8a
0e277f99fe29cf96c
0e2b506b9e339045b
0e69b1088e4a80ef1
0ec481908eae31875
0f3231c71f4a41cdb
0fe1b1a8cfdd11ba2
005b9169c06c41733
00d7c0db40d320f03
0139203cf14680457
01802f8781785f7ae
015c7ee6c1673ed1b
0152be65a1400e6ba
0100be32010d1e3b3
007e6e46708c0e2d1
0028ce9b701f9e8a6
0fcbcf4dffc73f549
0f75a035af83b0244
0f764116ff5ee1258
0f7771efcf7ec21b5
0f9472b40fa942bd8
0fedf326c00983324
00340362200ef37bf
007313719097a348e
00ab82f4609082fe4
00b3625780cc824c2
009901afb08871a18
0061d0eab05860e6f
0ff99048cff7d0368
0f6bafc37f6fefc40
0ef37f7afedb8f841
0e5b4f7e1e769f99d
0ddd8fdd9df9dfe53
0daec063adb4c0647
0d8810f40d8190fdf
0d92119b1dae11af2
0dbe72310dbeb2162
0deca27fde0fb2989
0e5b32c81e55329c1
0eb482a52eafb2746
0ee4b2248edc322b2
0f1911738ef0716bd
0ef6c0ad3ef540c77
0ec39fd17ec6afdd7
0e704f151e73af06b
0e20ee639e23de4fe
0db86decedd93dfc5
0d8a9dd7ad73eda88
0d505dca8d39addfb
0d3bae081d42ce02f
0d5bbe7b8d5dbe766
0daa8f152da8ef176
0e2dff7e7e3d9f692
0eaecfff3eaf90016
0f1f00427f35b03b3
0fc7a0685fb4a049b
000b4024c0084048b
005a4fd700534fee6
00622f86d0540f7fc
00530efd70413f037
000aee8ff0122e92d
0fc07e1bbfba1e21e
0f6d3de53f6afde7b
0f0eddd09effadc5a
0ecf9dcb3ed40de16
0edcbe22bed37e2b2
0eda4e95aef53e941
0f291f028f290f0a1
0f9d6f90cf9ecfbdd
0fff1025dff950055
0071a0681065807dc
00dc70b050dd80bde
0110c0b6311790c74
010060aeb11520a63
0108c083c0f55093c
008d504cc0ac604bb
0033800aa046afdb6
0fb05f9ebfb76fb3a
0f3a7f733f3acf8df
0ecbff5abed07f619
0e57df43be76af6a4
0e396f70de3dcf4cd
0e43df8ebe2f1f831
0e4b9f9fde4e0fb5f
1ec24fd58e9affd99
200000000000000c8
0ef9c06460099ee67
0ede70506031bee8d
0eb82018e0432eb9d
0ea2400ae0654eb03
0ebbfff7607b5ec12
0ed22ffba0742eea3
0f1c9fb30078af159
0f29dfa2f09dbf586
0f599fa9009c6f776
0f65ef8640b2bfb22
0f9f5f71c097bfcbf
0fbebf91708eafe2d
0fd27f9900813fe9c
0fcacfb310589ff4c
0ffa5ff8002ebfed5
0fe74024efecfffba
000be05e9fd32ff6f
0015e06c4f9cdfe8d
0030008adf814ffe1
0028108aff68702a2
003d00865f78201eb
002fc02f4f9d901be
0024a0133ffb60176
0fefbfdbc01fcff82
0fb73f99305edfd13
0f7c2f7aa0b43f97d
0f293f4e20dcef7a3
0ed89f6750ff6f33e
0ea8ef75b0f61efa2
0ea56fa490dd8ecd3
0ea8dfe090a75ed55
0ee4201d104d2eeb5
0f5470416018cf35e
0f7ff05e4fdbdf95c
001aa05d8f877fe7f
00821050ff8ee05f2
00a40025cfa4e0ae4
0112bffa8fccd110f
01168fa71007612b0
00e83f5520522114b
00b58efac09ff0d7b
0034eef8c0df108cd
0f9a3edaf1169006d
0f11ceecb1249f838
0ea3cf4321282efb9
0e46df6a3106fe9aa
0e2befcb30bace670
0e33700eb07cce3a1
0e5720580045be676
0ecd208b30049eb56
0f49605e4001df1a4
0fdaf00af01e6fc58
004fbfa5c028805a4
00d8cf2b0080b1293
0125ce9ae0f0c17e7
01669e1dd15641f9b
01629d9cd1d122252
015add6fa21802294
0134bd4a322a1200b
00d8dd8f9217b1b89
00b76deb21eda1508
00930e6c216521031
00926effe0c500bcc
00ab0fa9a02140af9
00c7008a6f6bf08b6
011850ff7ebbe0b54
015271634e3820c13
019d31ad6dcde10df
01f911b2ddbda15e2
022dc17dadf2a197b
023c11428e1741a0a
0207c0e87e98719dc
01e670921efde196d
0179102aff54c1410
010b20082fc0610cc
009a5fdafffb2088a
003fbfd27012202c0
0fc3501af007bfe49
0fb92052dfc67f9f0
0fa2909c7f6a0f7c1
0fca8115bf1a6f944
0002c16c5eb31f874
005421ad1e50cfb84
008cc1d52e06cfe83
00c9e1f69dddfff3e
00cc420e6ddb50348
00e3b1ea0dd7d0335
00dd91fb0de7d02b3
0084c1d0de111ff9c
001a81b0ee5c4fa72
0fb481a1ae784f422
0f48e18b7ea56ec5e
0ecf0185aefeee5eb
0e5521775f11adfd5
0def715c8f640d9ee
0daef12acf874d6ea
0d719120efcddd396
0d6c20ddffff7d4db
0d68e097f0578d509
0d6c9024f094fd7ba
0d80dfba70fc7dd02
0db6ff63e1432de7d
0df24f1531a1fe4a7
0e123ee351ad5e824
0e5dfeadf1e59ed20
0e89ee7f01ed4f1f5
0eca1e64c1d7af488
0f17be80b1af4f8e4
0f7fbea4c17cffe15
0fc0feb6f168f0179
0ffb1ede511c80649
004baee450fc90a29
00606eea70f6a0bc1
0070fee190e580d7c
0073eeb6b0f0d0bc6
00466eaff106c0afa
000e5e97e12c70787
0fd27ea3c134e021d
0f842ec51179e00b2
0f4c7eb111644faab
0f131ed821644f9ae
0f24bef061252f8cd
0f526f2360ef5fa6b
0f996f4130ca6fd26
0fef4f6640aca02ad
00827f5d208f80aa3
0102ef4c9072a117e
0195df18d05c51b8b
02061eea005c1251e
026b7ec1a07ff2b14
028f0e89d09222df3
02913e88c09942f8c
027f9e7dd0b1a2c6f
022d3eab6080327a9
01c11f11804f31ec8
01558fa75fe441673
00db1037ef8760c06
007f80d9df0070526
00499170ee830fc79
003c621e0dfe3f926
002802841d798f3fe
0047b2bfdd3e4f5ac
0050a2b88d533f9b2
008b12597d71bfb5d
008f81e94dde9ff01
0091016a1e725017c
0088f0afcf1ed047c
0062d00e1fcff05b7
00199f6f80a110419
0fab1ef8a10500272
0f54cea0e1710fc3e
0f253e9f5192cf9bc
0edcdee18165ef4b2
0ef39f32911b0f33c
0f0d9f9b40c4bf282
0f49b02720160f45c
0fa740b6cf6aff70e
0016114c0eed8fb72
00af2186ee5f502f3
011d21a27e42806a1
014dc1930df070c9b
017f61797e1b30e37
0182b10e2e81510b7
0112a0c92ee020de5
00afe0767f5bd096a
003510270fb3903ce
0fb23fe920153f9e8
0f0fbfc14070ff3a5
0e83bfd510a8aead1
0e367fd810a5fe4bd
0dfb8ff1a09c9e380
0e0e701330841e1d0
0e56602fe0543e5bf
0e93d03ad0304ebcc
0f29203df0198f15f
0fac702950093fb35
0039bff22fe2b04d7
00b31fdfefd670c26
0109afb3dfdba10fc
01477fb970001140f
014a5fb44ff8314fa
01554fca4ff511446
01183fedafccb105f
00b8d034ff9ca0b25
006cc0723f7670253
001990dd6f29ffccf
0fa56132df13ff53d
0f4da14c4f00eeec0
0f0841772ed2ee99a
0ebea1892ef64e6a1
0e7ef1606f221e3fb
0e6e21309f534e1eb
0e4730de1fce9e069
0e306080c00cbe1a5
0e27600e90822e3d9
0df75fa540e04e31e
0e16bf4c612ece64b
0e3a1f0171740e951
0e62aec151b92ee7e
1ebc6e8ea1e2ff415
203840800200000c8
0e89919b2ef4610a0
0e2ac2107ffbf1b04
0e06c2443156315e5
0e07525fc1e4dfd18
0e405244511d0eb5b
0e3b21f34fddbe958
0e9bf18c4f56ff477
0e99710b3f666fc21
0eb1408b3f4f8fc69
0e962fedbec6101c7
0e57dfab4ea751310
0de28f4b1fda8264d
0d97cf1d31fae2193
0d3e3f38135150012
0d1d6f5082741d85f
0cfe3f8020092c80b
0d39bfa56dc3bd9b5
0da54fc7bd03afd0f
0e22bfd76dda61470
0ed56f90ff0101b51
0f73ef5fafae61bd5
00348f0da06eb1c75
00e23ed3016eb1a94
017dce5d528130afe
019fde2ef28b2eed7
01df8e4a4122fd8e3
01cffe9e4f61fd937
01bccf0ece60ced68
01993fb7aeae30009
017360af2f42b02ec
014b91607f21afdc8
01296229de7730377
013342e95ea331adf
0119635f201622af8
013743a752314202d
014f0392532030039
011ae35b120e9dda2
00f1a2cfe0179d696
00b2425ceea88e460
005001b8ae527f9a6
0fc6f14b3ea12064e
0f6070d7bec7a0d14
0eeac0bb0f5a31767
0e9910a4c07271fc8
0e4b30d961e8617a7
0e4370fac2d9bf90b
0e71c12f7198ad858
0eb5c13a6f2c4d0a4
0f1c912d8d6dee8b4
0f7b50f3bd6d60c44
0fe2b092aee93204b
0019800b9058b18d6
00449f6990b2c0cb4
006d9eb1207600948
008aae0170a580e85
0079ed66f17880b60
007d8d3f02229f780
00635d3251652dead
00819d4c3fc7cda47
00c7cdba9e749e602
01370e3a9e29cf88d
01b40ed13e815033e
02456f714e8bf095c
02d50ff01e80813ce
033fb04daf3f42657
0389d083310c32eff
039210af6330d1a50
036760ae33b44f0a3
032300a411ecacc88
0282a0706f395c9cb
01bb0046dd88ee5a5
00ecc0639d8d8060c
002aa0543ec0c1716
0f83a092dfad91595
0f17d0a7001411264
0ecf20d3a083012d9
0ead30f0414550c89
0ed050f971b93fc15
0f1bc0f5c1212e759
0f6880aa5f8dde0e7
0f94f061ae47ff2ee
0fc8afe04e7190baf
0fd8ff516fb561566
0f988ee3f07900960
0f4b2e723050eff01
0ebfbe1bbf920011d
0e596dd0efd5b1128
0dd93db4411201321
0daeedb9d2319ff41
0daf3debe1ccbe2b9
0dd4ee062fdc1d201
0e29fe37edfc1e080
0ee23e4f4d4d4fbdb
0f6dce431de4e14c0
0037ae489ee7e1c5e
00db3e2fbfbc8203b
016bee1a20b88223b
01c3ee0ff20da1e01
01ecce117321604c5
01aade3272f36df35
016afe7b80e4bc74b
010c2eedfe3e5d100
0088ef96ed06ef20d
0fff703fbdc391408
0f9a10ed1f6ed1d01
0f3ed1b3c056311f7
0f31a21b902cd0604
0f1c02601ff5c08e3
0f182272806440de1
0f44e23cc14f70afc
0f63d1ef61830f776
0f5c6181e0a10e8b3
0f53d0fb6f735eb82
0f2440742effaf9d0
0ed86017df47e0456
0e81effbcfad2039e
0e084ffedf92e00f2
0dbfe0110f341086f
0d7ce0767fc701634
0d56509ca15ba177b
0d777101a2745fe96
0d99613091d00dc37
0de8f1444f82ccf8b
0e5c4115fd767e58d
0ec790cbdcf9909e9
0f3c60344e74f2509
0f932fc1502c02797
0fc30f31813451984
001beeb05194a0ae7
002dbe6491afa021a
004a0e2801d37f444
004bde7df1714e1e0
0053fedcfff87d635
0080ff534e1b0e050
009ce00cad586fc3a
00e590d10e4061506
0140b17b2fde31968
0188d209706e90b2f
01f002636ff5d0231
021612875f8c40c24
021b62700059f1899
020b322811b3a1588
01a701f1b2516fa80
014da1560173bdf05
00c561187f9c8d8dc
0059a0d13e481eabd
0fc5a0c14e1e8034a
0f8000d5af0970c87
0f3b91004f9040f41
0f3f511b0fc720ff1
0f4d6162f075112cf
0fb1019be15a20d2d
000471b6b1fcef815
006741a34105add40
00c8116c4eed8d84a
00e3f0fa2d65bf2d9
00f07076ad9f117cf
00db0fe36f936298b
0095cf5f716851b70
002c5eed61d2702a9
0fee0e7f31166f246
0f8dae788050af3a4
0f64ee6560237fa98
0f592e6e0076bf64d
0f935e9e9008feba5
00098ee32ef6debed
0091af162e457fbfc
013edf3f0eaf20df4
01eccf3c5fa301561
026c2f46d022b0ced
02cf1f414fef1095a
02fe3f027fe19103b
02cb8f1e40d3f175f
028d9eee022970cda
01f87ef112935eab4
0155cf14c12f7d0d2
00b4df444eb3acedd
002b2fb47d225efa6
0fc6bffc0d88a12ab
0f67902a9f3402104
0f6f80785084319a8
0f87007db0e210a74
0fd1e06c80bcc041a
0027b046e0c82020c
0081600f80f70f88d
00a82f9ad07bfebd5
00b2af352f498eb68
00863edf6e7a5feca
003cdea17edb612e2
0fdaae96a066d1a54
0f614ea97198707d3
0ec94ebf2128af0e3
0e57cf1c4fdf1eaba
0e0f0f4aff0defc31
0df28faf7f7fa0b19
0deeffd260aca08d5
0e1cbff420ea2f5fc
0e882fc51fd79e93f
0f0aff8f9e939f3e3
1f5c9f393e5d309f1
20384f800e00000c8
0e07f1a53e3de1788
0da5b2221e1d001de
0da102a0df202f560
0e06f30830160fe73
0e9ea2fa4fc821274
0f69129ece4e3151e
003e21f6cd295fce4
0105d12f0d8a0da9d
013450426f702c6e9
01504f5851932d263
00ed2ee67254bedf0
004dbea2c1e910204
0f843ecf811920773
0ea7df7950ccc01f5
0dff307150ecb045c
0d8db182d0e8709d9
0d87b25f50aa80e74
0dc2931f20ab00eab
0e42e375e098811b0
0efa5348705671e47
0f8be29f3f0842714
0fe961bedd8281bcf
0014107e0cc7cfb22
0002df6fdde7edd2b
0f8b8e8710096d70c
0f0f6e0fe16c1ebc8
0e710e1b11229054a
0deece7c9fc960bd6
0db5cf4d6ee2afc18
0de120371f719e75b
0e2c813af0c48e5fb
0ebcd1dee178df5ec
0f4a825a616990682
0fdcc24eb0d0a0bbc
002971d6d06c40dbb
00455117900f70cd0
0ff30043af8990c1c
0f537f635f164042f
0ea78eac0f560f435
0dcf9e4520913eda4
0d340e2561cccfc3a
0cd4ae666190f192c
0cd22ef8efe552970
0d268fa76dfd11c08
0dd6804bcd8f4fe7a
0eb5809cce95ae914
0fae90dd30201ea7c
009570cd6080dfcdb
010390682fb1d084f
0123ffdfcea5afef4
00ef0f7beeaf3ed0e
00455ede5f8a5e062
0f78de9910a21defc
0e8e0e79d1783e4be
0dae0e85c21a4ef10
0d255ec8e2cc6fe83
0cdacf17b2c561600
0d0eaf6af1b432b30
0da02f9c8fd343293
0e442f9a5e6c521ae
0f179f840e2a40977
0fcbbf3a1f4dafd7c
006dbee75fedc0a43
00b1fea2ef1c319b7
00d65e659d5a3142d
00ad5e732c7bdf52f
00361e9add4bcd03a
0fe8eee4cf6c7c31b
0f967f2591605cd38
0f50df9cd238be267
0f365fb7b24d9f412
0f24cfa30220bfff4
0f2f2f80020c90ace
0f3f3f2a4176c1545
0f69ce94109b218e5
0f63ee03600150fd1
0f48cdb1f04bb0b37
0f424d6280a9211ce
0f450d6e704a1238b
0f3f9dcf6ea362a5f
0f68ee630cf1f191e
0fbeef041c8bef434
00509fac0df4cd5ad
00ca0035003bbd471
0164d05db171feb41
01d5405fc10600249
0226d0044008703eb
020bef3d0f83ef7d8
01a70e74c0035eedf
00fa3dade0ca6eff0
0028dd3d012fbf89c
0f32fd115140bffe9
0e728d14315fa044b
0de85d87113430f67
0e04ee55908121b09
0e537f111f3091d78
0f2f6fd2fe4890c9a
005270884eb1ff4c5
019bf0cdc012aecc5
02b520bcc138bfd3a
0375905ca0f991683
03ecafd0df2f61eb9
03b8ff239db7d0b18
03146e6bfdd97eefb
0229cdcdef3e4ddc6
00fd9db600d06e46b
0fbd4ddd61229f4b6
0ede4e3c20c130257
0e4feede3053c03aa
0e488f8fb00fe008e
0eac903cf02c00016
0f81e08f3ffe0feaa
008660ba6ff7ef84f
019200a6009faf289
0283504631786fbe3
03243fc50197f127f
03731f512079024bd
0364cee69eab91dc8
02da8ec93ddee0450
02351ec63ed3be85e
0181bf15f0981e831
00c32f9f916de00b2
0032e02970ae91611
0fd370d00f2fd1a67
0fd08128ee3d7077d
0006414eee7bef2cb
0072112b9f62feace
00e840b92000fedec
0148d040d052af20f
0199bfb8f0b06f3da
01bdef4a20f36f874
01b7bf1340f7b02b7
01a07f12d05520938
01733f53bfba70125
01719fdce00cbf06f
01396064a17e1f00f
0117911912854050a
012e11a3f1fc0264a
013cc2092ff3d35d0
0174b21b1dd732801
016d71f04d2c8080a
015251a00df15ee77
0114610e4f57dec34
00c8409e0fb50f5f4
0056602faf5e4fb19
002fafedaeee2f3f6
0ff01fd21f5bce970
0ff910027ffc4e3de
0006b034309b6e576
00520098a13fae845
00d1d0ff01f1eed4d
011d514372d13fc24
0173418de2f5c1997
01b9e1a4e17093180
01afc19c8f4913506
017271ab5db501d2b
00fef17f1dcbafd8f
007751694f317f26e
0fecb187e029afe60
0f8131815f96b0e93
0f16a1918e4d60b6b
0f11d18f8dbdff3db
0f4391948e934dc85
0f81815d30255d590
0ff11144c161ae195
0075b0dee1f09f0ad
00f2e088a2043fe3e
0114504cd1b2309c9
01270015e134917db
00b5700c2016f1f25
0035f03b4eceb1500
0fa300887e8f5ff7b
0f2dc13d7fa2cf23a
0eb641e990b4df88e
0e87b28a30f1a0ce0
0e8b6317ef83c1a93
0eb5b3330e38e0c6a
0f2d331b9df6aed9a
0fadd29bff897dac2
0000d1bb715f6e387
005f60f0f20d9fd4c
0088c00cd13e71265
005c6f214002a15c3
00003eac2f7930c86
0f692e79df3ca06a3
0ee6dea70f41001a9
0e6a4f454f41bf95a
0e10203ccfa2df09c
0df10121f0776f165
0e1cc20ed105afbf4
0e6242ec40abe0b30
0ebb835f2f4d50f0f
0f61934b7eab4fc1d
0f9f82e74f691e720
0ff80224413a9e317
0001614602735fe3f
0fd8103391ddb1c00
0f9bcf3f7ffbc285a
0f238e7c0e54e18cf
1e97de2f6e4080037
