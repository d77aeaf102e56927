201a402ad002f0140
0f6ee0c5cf1c00102
0f30b14c5ea5805c0
0ef031a4de5f00dc8
0f7431b49e75f143a
0f74c1f37ec0a1a58
0f8711c0fefe71741
0fa9515f5f3b718ab
0f9671100f89c1041
0f64e0a68f4cc0a85
0f4a80326fa8d02b1
0f1a6fe1bf26bff09
0ebfffa78ee8dfbe0
0e6b2ffd7e8eeffad
0e461fc29e78505b0
0e6e90748e7d90e5b
0e6df0d6fe9751403
0ec2d12faf51119d0
0f5a21c01022c2064
0ff1d1d3d10131c9b
0085b20fc19ab1625
015ab2059232b0c2c
01e521d992b310247
026c5184d29f9f5b0
02cad0eea24a6e7d9
029c002a01e06dea2
02b5af8b20ee8dd11
0230ff11d0646d731
01d68ea18faa6dbd4
017a4e6efed85dddb
0124fe2cce701e71a
00b7de426e690ee5f
006b2e7fbe0e0f3fc
006f0e553e61df6c2
0095feaa4e83af8e8
00b30ec15e6affa15
00e66e9bce6c7f925
0135fe803e557f5e5
01087e72ce518f7d2
0119ee55be0bbf966
012eee027dea9011d
00785e0aadfec085d
00116e2e3e3060ec5
0f946e37eeedd1427
0edf6ebaff9d21938
0e3d5f17206661bf5
0dd49ffa0168c1670
0d67405dd1fd411b6
0d3ba10e62d1905f4
0d63919c530c8fca6
0d99b1cb23133ef9f
0dc4222f12cb8ea34
0e55a208e21ece526
0eafd1d021c9de5cd
0f1ab142310ade610
0f78e0b470cddefdc
0fa5d0171047bf4ef
0f82afa430816fec9
0f76ff33b06f00810
0f66bef8b0d890a01
0f401f0ba0e790bcc
0f1a6f199133a0d1d
0f1d1f7261456056d
0f359faa71108ffbe
0f54b04450cf7f78b
0fc820c9b048ff4ff
0037410fdfa91f482
00814154df15cf695
00da716bce89bfa53
018dc155fe385ffb1
0190a14c7e238087a
0163010e6e6ad0f67
017dc08bce886107b
00fe3062fef4d13d6
00e280604f0fc11b2
00cf90388fc9d0bdf
004f90290fcb80906
0015c03ecfd3102c5
001330a93fb6b001f
002910bcdf71fff1e
0076d12fbf237065e
00bd210aaee7e0850
014220e76efe40e39
01da3113df30619c6
023330739f72a20de
024efffeffe6d21f8
0247ef72d0a842268
0230ef1fe130c2083
02010e9ac19b119fa
0140ce6d022c50e31
0079ce0bc21ad01a3
0fc46e3d61cd7f68d
0f26ae4721316ed46
0e62ce7ef07e7e1be
0dd80f200fe95e0cd
0da4af7fef575de09
0dae9fc7fec76dd3e
0db5a0021e42ce745
0e06202e8e1aaeaa0
0eac90234e70af30f
0eeddff47ebfef711
0f54bfbe5ef2bf6ed
0f78df4fdf73af600
0fb0bf0e1fd4cf425
0fbf2ee55fe72efc5
0fe00eac2ff9deec5
0fc05eda203ccec54
0fcf8f69c020aee7f
0f89cfacb00c3f121
0fed90258fa46f629
002f40810fd92fac3
005da102bfe220729
00c66170104360eb9
010ac16a807e71368
0153419510e56188b
01b5d15ba14ab1925
01e4c0e1a196d16cc
01d5e097c1fcd10aa
0179a037f202d0809
0108cf9371b2601c2
0040ef28f112bfa30
0fd08ef7e0715f30c
0ed57ee36fb8af1c3
0e7d6efaff168f26d
0dd09f7e9e631f4db
0dc40faf0e2b0fd0f
0dac70416dd6603eb
0e0d50c50df520d04
0e58d0d44e4ad1218
0ed5811beec4a1981
0f67215a6f4b617e6
0fd271593fba017b4
002fd0e1503731440
005800ba009ae1052
0075409ca0c0e0863
0071d04df0b070439
001b2030609210387
0ffaf01950835ffc6
0fb75ffde027cff0e
0f5010140fe03ffb4
0f6110260fec1064b
0f78a0aa6fbed08c2
0f9aa0d89fc370d2c
000a10b94fef10e22
005890b1705a50c8a
00fca0658076e07f2
0178702620d850247
01d72ffda115ffab8
01e39f40913c4eff0
02220ed010e14e6fd
01c80e6aa1002de9e
01b32e42c09bdda0e
0139de12e029ddaa2
00f3fe5bafa48d9fe
00890ee6bf933df34
00139f52ef8ffe563
0fe3c011ef9cbee0b
0010508cefc15f5d3
0fecf138ffff70234
0fed918f604170b63
004d51e9e0dd70cbe
00a171a9311e51068
00be81739159d10fd
00f2c11ef18590b2d
00e0708ef179606a2
009f5ff0e13800088
00751f67a0c81fb7d
0ffa1ece50262f549
0f79ee6bef93cf4d7
0f1f0e055f035f3cd
0eb34e01ae4f1f1c2
0e721e4a9e09ff591
0e53ee56fd531f651
0e912ece6d802fc2d
0e581ee3cd9e60003
0eeccf244dbed002f
0f199f1f3e38e01b2
0f767f465e708ffe2
0fafbf562eefb017d
0fd32f55af536fdc3
0fa12f297f83afb4a
0f59df5abf63af967
0f244f03bf472f7f8
0e8d9f2d2eff8f798
0e700f858eaeefcec
0de070089e5880222
0dc6a0ad6e2f10c86
0defa1392e4de1218
0e1cd1da8e4c319ea
0e5792657ea35218c
0f301296cf2aa2818
0fdf12d9bfb432cd9
005e62e2a04502e75
014882af90cdc2c7c
01aca23841a7f2524
028451d64201420d4
02932126329211942
029410d402c9c11df
028f806832ef2078f
022ce01202ba5012d
01b43ff7a27fcfb13
016c1047f243af87e
0137004461f8bf9a8
00b2608f31a23fd50
00a47096213d70014
00b770d180f780531
008df0d1b090307c9
0080b079e0ab6098e
00c3802400c560d69
00b4cfd0b0cd30b4a
00b41f5ad0c400778
00611ecfb0a8effe4
004b5df980859f9ad
0fa58da2108baed26
0f3e8d6150723e2b8
0efafd62104d1dff8
0ebe9d7fcfd29d740
0e99fdc71fd85d6dc
0e8ebe3a6f855d359
0e8f4ed94f338d46a
0f142f390f450d8a6
0f91bfcd0f3c9df22
00314fe27f7e1edc3
00b4bff2efcb6f453
0133dfea9fe00fc97
01342fbe106ffffdd
014cffb0b0bd407e0
012cdf58c14070706
01034f093154305a2
005c8ef6b17c801bd
0fe1cee49129c0374
0f464f1b10f87fbc2
0e994f3d90a66f338
0e23dfd4102b8ee25
0e07c05e7fc8deba2
0dd500a6af3bfe68b
0dfa11197e780eaee
0e3691739e154ec37
0ea0c1815e2d8edf7
0f0811afddca9f741
0f94b1c68de78fab7
0fca71455dfdffc98
0027a1325e3ce0747
001270fdbe8d40745
000cd0a8eef640b3e
0fde70899f2b80aa6
0fb200a5bf6e90896
0fa210fe3f55a041b
0f5871019f51e04b6
0f5cd1803f1f30257
0f7c71a34f1dafdaa
0fa5a1ce0eaa1fb50
001b11dc8e5dafb8a
0080a1c5adf68ff8a
00d46169fe2a30571
015030effe24006c8
0199104a1e75b1083
01a5cf6b3ec8c15ac
01a6dea36f61e152c
0192cde8c023e19cf
014a6d5f70ade1d16
00cd9d1be17ac1bfa
00549d38020fd1927
001f6d76325e21381
0fa14ddb42e8e1174
0fc55e73c2b0b0d96
0fcb9f1b22929054c
0fe61fc16230f023e
0003105bd192f01fd
007c00dc60f7afe9a
00a9213370123fd73
00d710fcafa3f0092
00cfd0d4df5fcffa5
00d790f59ea140445
00f200e37e96d046f
0089e0933e880091c
0012905b0ed1f060f
0f9e905fbf04a064f
0f2b105ecf23f01f0
0efc90683f8e7fee3
0f0570928015bf75a
0ee680851030bf4a8
0f0b70aaf0554eeab
0f7ae0c26030eec5a
0fbad0a9d01afe9eb
0043204e2ff7aed09
00b3fff1af988f0d5
00ff8fc68f8e0f73a
01364f1d2f995fee3
01431e959f3e906d7
00c3be05af86a10b8
00987dd9ff8d1195b
00155dd4c01c51cef
0f50bdd15098a20ca
0ee38e5400c3e20b1
0e797e97615011bdf
0dfd6f2191d6414ee
0e187fdf4200c0c9f
0e5ca03761f1d0703
0eaf008da21bbfd98
0ed8d0df91bedf2dc
0f36a11301774edec
0fa200e850d33ec3f
00361068708e8e8ba
0088cff900383eecb
0089ffa27fd55ef7c
00715fbb5faa5f9b4
006b9f81ff81cfcc9
00717f504fa5d04a2
0ff0af6def8f80976
0ffa2ff62fc600905
0fd83066c01370d48
0fe950b31ff170535
0fdc3171c02b60535
0ff0218f1015cfdcb
007eb212ffd97f408
00c182048fb80f297
00c7a1f2af7d1eace
00fb21a4bf110e51c
00f36132fea3ce5a9
108400fe0e98ee54c
202e401df03870001
109fa1cc0fe5af84e
202e501dc03890002
02b120413dc16e74a
12666f9d5d55cf044
202e701d5038c0005
00280f66a0dd2ff8c
0feb2f80e0a72051f
0fc64f66a04d605c6
0fa59f6e1035006ad
0f592f6f901980a89
202ec01cd03950003
02031ff62ebf30e13
01f3affdfe6ee0e6a
117daf88edda1065d
202ef01c9039b0001
111921445e9340c72
202f001c3039d0004
0fa1ce15324cb008e
00282debc1fc90997
00ab1dd22195c10f0
10de1de1811da18aa
202f401be03a40001
101b21e9bfe86ea44
202f5015203a50060
003c906b916dbea28
010af060d15b0eeaa
0183208f0094cf521
01f8a0d5802adf6dd
021a80debf7c9fa9c
01f2013aceca3fe12
01a501553e3110071
013031777de37feeb
00563146cd9e3fe3a
0fa1d0f29dd32f427
0f017081edf37f1fa
0eb6f019ced80f02e
0e65bfe1bfa0ff0e8
0e802f5e1020cf089
0e8bdf28b1067f389
0f1a0f4c41540f7c4
0f91cf7b61a7bf9a9
0fd61ff6f1baa007b
0059702ec15a3011e
00bdf09a110f408e6
00e570c8706a005a4
00ed20e2f01940392
00dfb0e0cf57c00ce
00f310f4dedaefc6f
00d8d07d1ec34fc6f
00ca106d7ea9cf962
010d102c9edb3f8db
0107700dcec73fa2d
00c22027befd5fd83
010110513efca0418
00d460896f2ad061a
009320c0ff41e0a66
0060c105bf2ae0a12
0008e12a5f3dd05ad
0fae911e7ef450133
0f91b0fddf0fdf703
0fb2b0a05f198f45d
0f9bb0494f32bf066
0019bf758faedef05
00beff018ffbceff0
0169ee57efa91f4ca
02464e5b20295fdfc
02b74e0a604b206d6
02f48e62b0472162c
02f5be2dd03fc2310
02c3ae8c5026c2f05
02788ed64ff5f358a
01b00ebfffe02393e
00a12ece0fee13948
0fa56ebf901e72fe7
0ef9ce7f70155273b
0e25aea08068b1ce3
0daf5e3f30d891144
0daaee112169bfed3
0d60ee21d1927f5bb
0d7c3e51d1e3be908
0dcace95224e4e4b7
0e195f07826b2dc26
0e2fff7e4231adad4
0e6bdfe411e66dbf0
0e864fff81580de22
0e6fe04fe0c83e335
0e87d042e0789e2a9
0e89402c60178e80f
0ee7303cffd69e7e0
0f131007cf686ea24
0f8fcfe47f781eb49
0faa10134f50cf001
0fdf1053bf9d4f029
0ffa00badff6cec70
0ffad1263fe83f769
0f9d22066ffd7face
0f8ad28a9f9cdff73
0f2522ad1f53c0766
0ebe03069ed640a81
0ea932c5ee42b0ea8
0eb0f2ba6ddea12a2
0eaf51c2ed5a611e3
0ef051625d13412ad
0fc600b6ed17b1439
004d703fad42811ef
01289fd4fda230c9f
01d26f811e7500aae
02390f9c2f3f309c8
028f9f945029c04ba
02832faeb104c03d8
0230fff921f870317
01d11ff9124f4048c
015140108291d0510
0088e051d28d70294
0fff6030424f60679
0faa5fbf81c900403
0f884ffd4185f0451
0f5edfebb0c8f0363
0f4ce038a0618039c
1f94a06edfd840537
2035500df04240002
00108e2380469fa91
1fad6e1e805a7f460
2035700dc04260001
104210804fa47116c
2035800d704270003
0e1440887e5df2287
0ee1a01f7df3f29af
1f83bf967e0e528ad
2035b00d204290001
10418ff54ec8e0e61
2035c009f042a0028
0f9400b9ef3161dd9
0fc90074cfba01ae5
0ff720274fefd18b8
003b901e7029d146c
00620ff9902380e39
009e905e505cf03ae
00996054a03aa03b3
00bde084e02dcfc67
00d470b620599ffc6
0145c0a4a03fefb4f
0127d0c6b0469fe4c
0143a07830b78fb92
0101f01190e73f345
00c2efc4b0ec0f016
008adfd290e1debd6
0014af78d0712ec02
0f9aaf9bc0459ed02
0f62ff72afe3ff3eb
0f4e6f6d6f81ef8e4
0f97bf983fa96fe12
0ffe1fa2df8670074
0021bf8aaf85d0830
00739f454fb3c0bdf
00c10f26dfa950b6e
00b3feb40fc6807d8
00b8de826f9f4018f
00563e691f3d900c8
0f5cee6bcee61ff1d
0efa3e795ead900b4
0e910f617e3650450
0daed0119e57b0d1e
0d9ac0ed9ed9814fd
0dc5b1bdafea51608
0e26f26a90b3e1b2b
0eafb2baa189f153b
0fbc92d7724c80ac1
0049e29fa2ae5fba3
011e71e982adbebe6
0190810ae24d8dc6c
11e9801121795d562
