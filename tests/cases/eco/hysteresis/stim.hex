20258000000000025
012c50004fdb7fe2c
011f305850395f8a6
00f790a890fedff6b
00bb90e9b0c96f959
0078e12f6f647f4dd
001a41452ff5ee38f
0fdd8098df869e681
0f5311315f90706c2
0f5080a41e5e0f81f
0ebb209ebec7af237
0f03b0285fe7713c7
0ef2efd9afc520ea2
0f0a3f8d2ed6902c2
0f376f492f5821728
0f468ec8e16550890
0fba4edc5fa930e40
000d1f24706a4128a
0069aee7215affce1
00b77f1300f9ef53a
00e9ff5b412cb0782
011cdfa2e0400e6d7
010f3ffabfcf5e631
0112904e9f6aee5e7
00e310947f19efb1e
00b730dbaf0950d28
00734114ae85bf68d
001c912acfabe0a50
0fc15132afb951d9a
0f9ef0b0b03f0191f
0f3e60bce02cd159b
0ee8d08ef16ecf87b
0f148029213801045
0ef18fdf3160af664
0efb7f8aa0118f5ec
0f13bf314091de280
0f68cf0ce05bdf1e5
1fb16ed16e83def8c
2027d000000000078
01f3b0007ec2c10f0
01e340829e8392878
01b070fc5040f176e
015ec163a0a821346
00fe61c0b1f8b0aa1
007e41ec0102405f3
0ff911f3f267ee524
0f7b11d0b0983e225
0f0211a4df954ea5b
0e96815a3ebb0d8de
0e5000eaede7feef0
0e11f0761ef931585
0e03eff14ec130a4a
0e208f6e8ed450b4d
0e8bbf16e0b4d1f60
0ea67e8c0178f15c6
0f1b3e4d01e891dbd
0f90be1010f4aef8c
00174dec01619ebd9
00936e33d1c42e596
01134e557fd25e008
01a09e87ed51de057
01ee4f043dcc4e610
01f88f976dd6c0f8f
0221f01fffb1d1d77
01e1d0a16fa0c0cb3
01ad611dbee66200a
018171b641d9a06ad
00e9d1dde164d0a59
005891ca4121b0717
0fdd91d0b3253f4bb
0f5281ef4fdc4d4a2
0eea119550a9eeecc
0e6b01590f582e9b8
0e5ae0c6be06acbee
0e47204edeabe1dde
0df67fd19e57ceeee
0e1b8f4e5e36c120b
0e75eee88e4191910
0ea7be6141a0c1fca
0f2d8e321e5310c13
0faf2e12e1f531eb6
00394dd271a950d6a
00b62e24e198ff089
00f1beb550da712d5
01722ed6c1df1d437
01e05f2df04f2e15f
021d1faedf109f3b8
0209203c9ef67de58
01cfe0b98e9320439
01c0c151cd74c0894
0129417cbfa251b16
00b7d1b66f1de1077
003c11c5d19f310e9
0fbe61f82039c3e16
0f2f91f0c1b6af069
0ebf419db20fd09a6
0e99a10e51d5aeb16
0e12e0c6b284dfd10
0da21047add1eef46
0dea2fb1729a2f83f
0e09cf25a0462dfce
0e3dfe995fdfcd761
0ec0ee4d2ebb30f1c
0f37fdfab04a6cb7b
0fc7bde86f03312e5
00503e126eb9fe60d
00da8e1aedc870666
01392e839f5efec7e
01b19ecbc0e3d17a7
01fa3f457e9bdf575
01e0bfd45d2b0233a
01c1b04fffa122320
01c490d4618830670
018f3152beea324d0
0103c178a1c320a0f
00a661d7915dafa4a
00264202f24fbfaa3
0fa251eb5186d06c2
0f2481c10f3d0d370
0eab81850079fe41e
0e59011b4f7a3d120
0e25d0a03cd4af944
0e2f701bdedfa1749
0e2f1fa00df8cee38
0e1e8f0c5e49b1d2b
0e641e8e612411656
0ed59e35500ca2c09
0f6bce3400ba82066
0fe4bdb2a1489ecb8
005f3e5392b080151
00f72e28c1f630cee
016eae73a07c9d680
01a14efa1f17dde5a
01e5df6b9179feeb6
01f41ff00ec07ecc2
01d6b06ebe4ce0fe0
01b760ee3e73be402
0170515f0df390377
00ff51a56fce128fd
008aa1e03f5282393
000801e2dee5f086c
0f8781dd51fe50584
0f0751bb71b0d12a9
0ea221652210c1357
0df6a131bfc2af041
0dff708c61d39df63
0e0410016103303e2
0e065f7880211e2d3
0e3b4ef89da62ddc5
0ec4aec21f1ddda13
0f148e632eeae108d
0f7f2e0b9d3470b8b
0005ee1d5f015142d
00802e3fef6b92114
01155e30a1e481588
01740e99af7db11d6
01cb7f0402ab1098b
02055f83026caf6ec
11ad800b61ab1d6f8
202f5000000000009
00c810000f754058c
00c6f00fb08ac0961
00c4f02080c55ff30
00c24030a085dfb4d
00bd203fb095df6af
00c990568f779f354
00c080671f09df6ab
0095c0606f3c80613
109f207a2fb720870
202fe000000000104
018fa0000065ff7ca
018e3fdb9eca1e284
0189ffb96ed9b03c7
0181cf966f6fc0e8a
01777f74afeaf1ef4
01690f53f11b40c37
013bef43d0df0eadc
0144cf1750bcaf187
0144cee7afd57e21a
0115dee16e21d0820
00ca3f069f02e15a3
00f01e9acf0512210
00cf4e8680f03ffcb
00a17e9241e13f4ee
00887e68d1863f08b
00622e67afd15ed0a
003dae56cdaa302fb
00196e498e4cdfaa0
0ff36e7a0fbc0158f
0fd35e8781b4c15b7
0fb0be8df1a4507c1
0f877e7872259ee18
0f52be590e9bff28a
0f4c9ea64f44eed6b
0f252ea4befc5fb11
0f196ed39df0c1db7
0eff1ee961c2dfe45
0ec1bedf001a230fe
0ed1cf1a9238cf911
0ebeaf3730b88ec93
0ea57f4f9f627e053
0e96df6f414a5e83b
0e529f7f2dcea11a2
0e527fa6de2cc1324
0e72dfd21ff4f1d61
0e5baff5f16a70e4a
0e4a501af1efceaf6
0e6b403ec164af3df
0e86305e1e860f8d6
0e5860920ec69f63f
0e8120ab5e61506b2
0eb4a0b8c00a41a7e
0e94c0f751c200a67
0f1300c2f0f1a0ff5
0ec58132f0ceded7a
0f117117ff4a2dde5
0f40110f7e847f5aa
0f3141635df620da2
0f48d185201ec189a
0f92712d5110209ae
0f8f01a811eb505c5
0fb0c1cac073ef455
0fddb198ff09ef279
0001e17aaee92eb33
0029f1b56e814fee2
0045217390e8d1514
00695177002d81e4a
0098c191d1bcf1743
00a9715ef0c86e4c8
00b191287fa7fda14
00df4132008c9e7e8
0107512d1d52bfb51
01512142ef8661f9b
011580de8f1b021c6
0154e0e291a5113cc
01b780eda0de1f191
016f409dc109ae545
013bc068104a9e40a
01b4a065fe49a044f
0195c038ee6cb1009
018480129f0dd1989
0164aff36175000ba
01782fcfc18aafa41
01115fc3933cdff7e
0187cf854f79fe82c
01708f664e852ff76
013b8f59be903e3fe
013dcf31ce7800696
01a9feb42109014b3
012c7ee7a088b1eba
010b3ed5f1024115f
013a7e5c901d7e8af
00d70ea2e0489dfca
00ae1ea29fd7cd6f7
00c8be034f1630e22
0070be7fef9df16ed
005c4e375ed0af863
002b3e721fadc12e8
0007fe6fe2237fc53
0fe53e7b011c60ffd
0fc17e74d17c5002c
0fa8fea5febf3e405
0f7bae85df0e5f37e
0f644ea69f7ece3ce
0f360e9b7eed6186f
0f3beee440cff18dd
0f008ecc6fd2c1c2c
0f047f02b1b470529
0ede2f0bffc40e2f4
0e8fcefe90ed9ef00
0ea56f38ffd94e7bf
0ec72f6f7e77613ce
0e73cf721f29b0d35
0e569f913e7e50929
0e7ebfc0017d40b96
0eb3afe5a1efaf8bc
0e9aa003d21f00124
0e91b02530044e802
0e63704fde4660101
0e7570712f0e4eca0
0e6f109aaebb10517
0e7da0be10c702944
0e98b0d9d0d2704a5
0ead90f8a14051311
0efca0e48144fd99b
0ed901389f8b5e763
0f1551296e2ececab
0f1ef1575dac204cb
0f3ad17360cf71861
0f6b915cb062d0ae0
0f84c17cf138a1426
0fac617081221ef40
0fc8119fbf1a6eb24
0fefc1591ffbde089
001441bfbef59fd50
0035b1962f87b1a7a
00587186001da0533
007fd18f8f6221751
009c117051b95f600
00c4f17281db4e917
00c2a12a9fac2ed59
00f151321f2c0ef8f
012001323f10e1468
012a91095da1e0590
0159d100312da0556
013ae0beb09341024
015390a8215cdfef3
017e709461d4f02c9
0155d062fe185e244
01a67051e0ae6efb7
01b5702cee871f58f
0199e004bdf700aed
0198bfe0d0df5217c
019e8fbb4f6191424
016f2fa13156bf53e
0194ef7041110fb4f
018e8f49202ade5ad
01646f341f44bed62
013eef20ee47e11f8
013a0ef7ce6c10df0
0102befb10bc92545
0118aeaec1039fb4f
00f91e97021b2f8dd
00b07eca50a00ef5d
00cbce404ee41f324
0081ae911f1250790
005cae8fffe76f4e0
00372eaa8f2a020bf
001d5e6730f0b0d77
0ff88e7a1152f0063
0fd55e7211af3e753
0fc24ec63fc15e0d6
0f889e6d3e577fe91
0f5c2e5f2f0690267
0f4c9e9a3e5881b38
0f2e7eabb1d051e9f
0f113ec07272601d2
0f225f07f169aeb7c
0ed55ee80fe1ee9a0
0e9eeeebaebfd0471
0eb90f2d6e5edefa0
0e948f40afa1d15c6
0ead5f7200ca20cda
0e830f8721ac0122b
0e97efb101e00ffe0
0e7d2fce1ed86e765
0e848ff0cfaf2e749
0e7010147df86e5eb
0e738036ff3ae1ddc
0e6fd05b80f3b0ed5
0e5ee0892eac4070f
0e5c40b4e06f9088e
0e8e10c691b21f0b9
0ec3d0d0d1aecdf14
0ef1c0d6ff4e5d7dc
0ed8711b3e50f0c95
0eeb313c5dc670a30
0f2e31207f59d1ba2
0f196180517870679
0f59b15571392f5d6
0f78e161f1da80b59
0f8c119e5f015f652
0fc051529edefe43a
0fde5162de1d0efe7
0ffca1655e9631121
001f717a319f42040
00466193e0af12c3d
006eb1a0028ebf239
0096219cefca2e397
00c591a65fb63eea1
00c8d159f014ae666
013be1bf0f3ab1548
00bde0dfdf02314a8
00ed20e90f14c1de3
00ed50c29190a06cc
0149e0e170a56e87e
016660c7a1e1b0408
017620a71ffbde307
017a70825e7e006e7
016530584eb11f953
01ddf04a1ea3df85c
0198d01b412bd17f6
01861ff5f10f0103b
01563fd9309b51a67
017e7fb192074e928
01563f992e3f9f33d
017bdf6771345e875
0187ef388de05e3c6
01243f48efb601bb8
01570efd7f0b220f4
015f7ec11efd81eab
01166ed281ba5f338
00d1feeee1a24e78e
00e73e95f17090845
00b35ea61033fe6bc
0097fe8dddbe007a2
0078ce779f0f1e59e
00417ed42eee2f856
0031ae694073a23cc
000adeb310c310942
0fe8de5d0f86122c4
0fb90e18e0891ef61
0fafdeb02145de75d
0f838e8f613cbf920
0f5fae91afeb2ddf1
0f4a3eb29ecc51d65
0efb9e7d4f58becc1
0edace94fe9a6f9a3
0ef14ee6efe3d1c9e
0ebc3ee6f20391ff1
0e851eeef04371cc9
0ee22f5620d09e241
0e851f4a2fc99e84d
0e931f7820ae4efee
0e926f9bef632ecea
0e766fb9402d51e09
0e547fd8beceff176
0e6fbfff9e81ef7d2
0e7be021effeb1afa
0ec40037d16f71678
0e578072c0dfd17a7
0e92f086d1297ec2a
0ec97093ef466e51e
0e84d0df6ff12e97d
0e9b30fffdcaaf430
0eb2b11e404ee1af1
0ecd813aaf98a11a8
0f26a10c0040222fd
0f26914291232f2a8
1f49114c51839dc43
20402000000000040
0095afffaf8bbf951
00911025701b6000d
0083904760bfa01c6
006ed064f00720967
0052807d30c19f944
0032508d403e2f703
000b00769038cfb36
0ff3804c90255fc60
0fd1e06e4f51afe72
0fa650784f872f458
0f8aa05e5f7a70533
0f60c049df8dd0a9c
0f5420215fc320835
0f50eff77ff170773
0f313fbf309aa01b8
0fbc8fd69054d0b86
0f96cf95406100031
0fa76f68b0763fac7
0fcedf5850183f8b2
0ff98f6a202f900e1
00238f547fb87f7da
0041ff796f679efa3
00711f7a7f77402e9
008ddf992f9560346
008abfc93f37506af
00adafe8cfadc07ab
00d8201940844019b
00a3c03e4fc2b082b
007b3055002d808d6
0062a071305bbfcd7
004f509bf0907fe03
003140d2f03f8076b
0ffba0aed039bf7ae
0fd88090b0517f118
0fb6c082b0657f339
0fadb0576f928f458
0f5a706a9f48e01cd
0f71b02f4fa4bf6f1
0f8800091f6f8026b
0f29efdc5fce10813
0f39bfa7bfd3e08c9
0fc2ffd07fd1b07d9
0f870f65206e9fe5c
0fcf0f9320582077b
0feb8f89c09020986
00091f87aff0bf8ce
00257f8f703a0fb0d
00508f82209b60494
007edf87b036efcaa
00991fab5fc1ef672
00908fd9409ca08b7
00af0ffc303cc0101
0091d022003fef614
009b804e801eef29d
0071606370986f920
0054d07b5065efdc3
004d40cabf10bf91a
001400ad80048f8e7
0fec30953f916fc04
0fc9708a9f7820788
0fb9a0611ffde08d5
0f59e08c6f5f302da
0f78f041afeea056b
1f6d601ecfbb4fdb8
204420000000000b4
015dc000515b4fb9c
014dd068817eaff4b
011eb0c78130df4be
00d64115009e8e894
005e60fdcec5cef4c
0011915e704d3e254
0fa95152de641f47f
0f3a813baec5e0328
0ee610f36ea8c099f
0eaa10939dcb30b02
0e3de02f70e580fe3
0ea97fba4fa8e1b9b
0eb12f4680412173c
0f059efb40fa70c14
0f303e5ab1108f15d
0fca1ea6406ad1ddb
002a2ee651669f5f8
00a28eb0d12c2eb46
00f7cef9203fdf297
01309f5531afaf808
01965fab2e8cbf401
011bd01c703bcec12
019810ac9ee1fe7c7
00e530c1ee82bfc62
00f611860f385145a
005661462f546eb1f
0fef51688ecba0e45
0f793171efe4e1aad
0f5270e33043f1867
0ebe60e2e07e01f77
0e9d4071a10d7f40a
0e964002422c50f24
0ed39fa40095ef6cd
0efe3f4ec1387f459
0efa0eb2df6a8f0df
0f7b8ea4311cf0a6a
0fed9ec87fbc7e9da
00548eacc027ae7e5
00a9deeaae620ed16
00f5ff2a1f34bee4d
014abf6e7eb480fea
01446fdd4f065fd34
01576042df21a13df
011f609afff38100a
00d960dfe0f0910bc
00a24142e09c51843
0030712761609fb7b
0fce115a31697f71e
0f68d13c01a6aeece
0f21b0ee30251f057
0ea990c36ef76f67d
0e9eb04bf06b5dc83
0e4fafd7bf7e0fcb1
0ec85f7ecdfffffc0
0f310f518e768fff5
0f4fbeed7dcd1f698
0f79be11903e616dc
000d4ec75eb6a18c4
007ddea15fc4220d5
00bc8f0710c8b07a8
016fcefa413e1fa02
01581f8efec6a1387
016a4ffc5211a18aa
0138705cf0dc4f0dc
010df0b6023b6ff6e
00da51119207803d2
00a5e1aecfcf1e7ac
00163150efdb5e27c
0fa4c174c0fc4f439
0f39a1488f357f68d
0ed8b1052e7bf01fa
0e8480a93fec3ebe2
0ebc1025aeb69fda5
0eb38fc08f6cd17a6
0ea3df460e4a50d0f
0ef3eeee7f3fb15f4
0f56aeb4617230f06
0fbeee85d066701bc
0023def37e9aa16fa
009eaeadc168409ae
010b2edde1bbefc55
0138ef4b0140702d3
018b5fa871456f403
01e4a027df5c3f035
0114e071505c1f6b6
00db80b620c22da87
00c3e12fbecddf9a6
006d11851e89dfcbd
0ff4218a0e39ff35e
0fa6b0ff7f8470c76
0f0311544fa521c8b
0edc50d38f1310db6
0e80c07fe01af1787
0e81500781f7902bb
0eb04f9de0a5c104c
0f072f5a21d00063f
0f15fedde0dabec94
0f88bed0c0c71e51f
0fe84eaf50b12f1b4
00590e89af16eead1
00bf4ec05ec12f9fc
00f30f268f668f87f
011d7f7dcf2db0800
01433fd79ebae105d
0157f03eff8711a70
0165d0bc40e521a0c
0115c1171138a0ac4
0090611580544fbde
00395140d1a0d001e
0fd2b15ae16faf0df
0f82611010474dff9
0f1561033f238e12c
0ee680a4df711e6c2
0eab604dae3c4fcea
0eaf5fe5ae49f086a
0e91cf6d9ea7a0a1d
0f234f4aef7471d7a
0f118e96109680c25
0fa2aeb9b010c195e
00082eb9c14540fd6
007e9e8b41229f98a
00f50eb1b1783f96b
00fb9f47514dcf39f
01881f7a5fe61e440
01756ff67f42ff96d
0145b05d503a1fd80
012e70c63f092ee02
00bd00e7bf10708bb
0081b144ee9d90b0c
0018d1449f43f1159
0fb6013c9fbfd13b0
0f4ec12df140613af
0f17a0d2109ba1327
0ec27092b0d3ff8e5
0e78e03311877fea3
0f13afd660e11eb47
0ed3bf63c09a8e8e0
0ee97eea5f3f4f021
0f629ed48ff91eacb
0fc52ec02ebc30574
002b0ea4efbbbfebd
008c2ecc2f2fc036b
00da5f0cbdeea0a1b
014a4f3c0067b1ca9
00f89fc4c02cf14cc
015ce0194037702ea
015b008840be11b4f
010fd0db92000f786
00d5013f20fc6fca5
004c410390437f1de
0ff7818981ae6ee0b
0f7431a40f10ff269
0f32b11aafdf2f0da
0f0480ba9e8dde727
0eaae0777e28ae98e
0e3ba00e7fbb7174d
0e4caf875e9ebf6f1
0ed9bf40af4cd0a67
0f394f0e9f6471117
0f84ced1810cb0c8f
0fdb5e3d0e874fd3f
00491eb580b2609ad
00b4bec6afe2016b8
011abefbf16e81ae1
011aef7aa03711578
0190dfca50ee6e8f6
00c6d022404721d00
014220a3d166c03f6
00f990f57099dfe18
008d61092fafaeef9
0044a16e7267f0635
0fd7b15030257e2c7
0f7fc11dafb19ea75
0f2060fcff601e09f
0efef09ac0628e8e5
0e77305f9eb041437
0ec87feaeffedef20
0ec4ff85ae90fe8b9
0ee49f1f5ea8c08da
1f3c6eddcfd6d186b
