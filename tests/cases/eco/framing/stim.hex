0098b017dc72df920
1098b017dc72d06df
20d2800000f3c0040
01e4feb6eeabb2172
024e2f2a9e8f915a6
02b1bfae8e8fc0ab1
02a4c047eebfb003c
0279c12d0f3b9f71b
020cd1c9df78bf20b
012d225870164f1bc
003a62d910464f356
0f1ea2f860a23f4f1
0e6642d660b2ffc5e
0d8a827d506cd0107
0cb6f1d48ff670784
0c5310eb0f5b9076c
0c27f00e9ed6509bb
0ca57f1e5e2ec0526
0d337ea1adc1cfc2c
0deb4de76da52f3a6
0edb0db3edcf7e91e
0fbdcd9e1e1a9e09b
0067edc5df08bd7e0
0127fe111fb14d541
01a68e7f40bebd613
01cfcee601b0dd9ef
01d6ef758282ee565
01c21f98d33e9f270
0175efedb37fa011d
011b00078391811f8
00bcbffe23269204b
007fefbd52a1629a8
004e0fad41eba2ff9
0029ff8780e903195
00672f712fe5c2e4d
00812f898f0fb260a
00abffbb4e5871b99
00cd10022de1310e4
00ddd079cdc2b04b9
00c180f6adf18fac4
00c1d17a1e098f25e
006441e8be889eba2
00120226aebfeea97
0f89b23c0f28cec55
0f2d020f0f5b0f22d
0ed621c7ef82ef60d
0e98e154ff92dfc60
0e4e10a32fa91fe09
0e74c00cff766ff0f
0eaccf3fff5f700eb
0f146ec67f437fd50
0f9b9e5a2f69bf688
0fe81e486fbf4f543
0063ae49eff16f182
00b64e9ea082ded2b
00dbbef550e33ed3e
00fc6f77018d9ecfe
00a66fcbb1f79f300
006d8030b2449f9e8
000e8091123c500a4
0f7a60b0521d90668
0ef300a5f1b90112e
0ee10056312a5149f
0e9c10203088118ee
0ec3ffb99fe2116a9
0f248f5a1f26b13f5
1f47ff20dea710f3c
0098b017dc72df920
1098b017dc72d06df
2083e000010000028
0f93eef451afa0c5c
001c0f67215e60ced
00737fbeb0fb20d88
00d8e008a09bd0e8a
014b40bf6ff7f11b6
0130a1118fca00f28
0136a1944f282104f
00f1f1e7ceda21007
008e01cd0e9c1135c
003381af5e3e110a4
0fbb717e8dfbd1024
0f57d101eddcc10a8
0f0ff05fae0890d73
0e8f9fcf3deab09b2
0e9a5f30ce30902bd
0e7c1ebf5e7f000f5
0eb28e28def61fc23
0ec73dd6efae8f77c
0f071dc88ffc2f6ea
0f3cddef90ac8f77c
0f88ce29815ebf832
0f834e74f1adffce3
0fb80eceb1ee50126
0f999f2e21e8d05fd
0fa59f7f01cab0d2e
0f738fbc0169e0f9c
0f944ff5a0f381432
0f8fb004c037213c9
0fba9fdbffb31126b
1ffc2fc4bee890e02
208f7000011300014
008143abc0697e198
00f1b2ed403f9d7aa
0123f19e201f6d69f
01304039efe54db98
018fbecd7f8cee715
0186eda12f196f901
0163accb5ee230b06
014bacaa8e7d71c09
00d53cc9ee5152ae4
00501dca7e7032df3
0fe29e9c6ed9a2f88
0f322f9bef7662601
0e8970a79044a17d5
0dfcf1726169507c7
0dc791bb52305f615
0dccc1a692ee8ea0a
0e0291551306be03b
0e8f3127f2eb1dd65
0f21e086322f7dcea
0fe3d03de1418e1f0
00e610208fe65ea52
01a7c0123ea47f1fb
01f5d029dd5b7fada
024790594cd1e01ba
02377098fc68c0538
01d860789cae106ad
0142f050ad8bf088d
00cc7fe48e9220bf4
00116f6c2fcb90c50
0f75eecc20ded0e90
0ed15e5561d251244
0eb2fe13a24c71818
0e7a5e1be26e41987
0e886e99321c1168b
1e9aaf2bc1a451082
25082ffd810000200
0e8bcec5af8f60840
0e304ecedf8670140
0df91eb97fb05fe7c
0df24efd70384f731
0dfd3f641096ff07c
0e0f4fa0f0c9cecba
0e7c501551586e72b
0eb9d06bc1ab5e522
0f13008ef1ae1e3c2
0f6e7099d190ae564
0fad50b161612e985
000200b8e0dfbec4a
0051d07fe0697f0c4
0085d067afd01f527
00d4c0689f1d3fad2
00dca05e2e80e00ac
0111a0741e30d068e
016c307bbdca10a0e
0189c0b3ade1f0fd0
0189d0dfaddde10a9
01971101de36e1172
019721266e8361303
018081191f1d011ff
011b8113af6e71293
00cd50873fb3910d1
0090201fcff1b0e7e
0025ff90203310bca
0fad6ec780579067d
0f57ce2ae094201b0
0ed4ddc6e0c33ff12
0eab6d7e40cf4faf0
0e884d6651048f90f
0e3eed78f1327f848
0e1d1ddcd15a1f81e
0e33ce9671b10fc54
0e3b5f3f11e17fdb9
0e811013e1f7f002d
0ec5f0e8f1e83005f
0f42b170b1b61022d
0f7e71d9516ab012a
0fffe25330e1d0234
007792598053afb5e
00f822443ff1ef685
013dc2137f353f06b
01c811a7ae897eac0
01c9a15a8de50e745
01ed710fddabde3a4
01e8b0a27d760e5c8
01c590558d7bde936
0152500bcda7cf097
0121efd7adc41f4fb
00ad2f898e11000f0
00319f5f2ea5b0d0b
0fbe7f27df1cc12bf
0f638efabfb6c1c74
0f0a9e9d0044021cd
0f077e598087b24af
0eed1e1ef112221fb
0eea9dc9e176c1fe4
0ef5bdcda1bab1b51
0f23bdcaa20a814cf
0f3eae11f21580fc7
0f4a0e685211f07f8
0f4c0f3e01faa0456
0f62cfad21b17fee6
0f4b205a018baffab
0f45b13650f80f97f
0f5061f87089dfac0
0f5d326e90251f445
0f92f2ce8fa01f3cc
0fc642dcef2ffee59
002b72f7cf228e848
00a722a6defdfe67f
00f81251dede1e21d
017051ce1efc8ddcb
019a8103df21bdb7f
01d1f032ef2bfdd53
01d73f90af5fde108
01a91f044f815e7bf
01471e808f7f0ee4a
00d39e0c0f5b2faf8
00331dbc1f2d20564
0fbc2da7ff1081268
0f3b4d832f10219d4
0ebe8dcd6f0a923a1
0e8fee07eee712948
0e6f2e2bdf4dd2d25
0e9c2ea2cf9292cd1
0ee0deeecfe892bd4
0f441f72506672725
0faedfcf512001eb1
0fb3d075813dd1809
002b80f001b5b0bae
0025816c01f9d0305
003e119901debf966
005261e211b04f072
0011321a217c3e5f4
0fd8922dd10b5e04f
0fb40209d0a3cdc1a
0facc1f8804fbd50b
0f89d1b10fd2fd564
0fb2a134afa2ed91a
0fd6d0d81f6fcda2b
0042206aff5fae26e
0077dfec6f8e6e8d5
00e40f763f718f177
0147cef45fabcfb2c
016f1e9bcf957067e
0155ae6fcf8e10daf
0143ce329f8811338
00ec9dffbf42519b5
0085fdd62f0be1b6b
0010ddefded641aa0
0fa3fe04fe9e519f0
0f1b7e4fce67b1595
0ece3ebb8e56713fc
0e9adf464ec7b0d58
0ec27fdbaee4d0ad2
0edb609c6f5930947
0f12a12e3fe5707d5
0f60919e505c804db
0fb5821ed102804f9
000b62619164d0328
002b128c81eed01ce
003c6270e2317fd7f
00589224a2364fa5d
006831abd210cf400
003e511a22076f0da
001ec08961abaec6f
0fce8fc0d15bfe5f1
0fe40f3a20f22e4f2
0ffe5eb820684e6cd
0ff18e7d9fde2e964
0034fe665f782ecb1
00712e49ff017f3e1
00799e7fee80efd4e
00af9ec1be197060e
00f7ef023df630e15
00d08f283de101138
00f8af88ddc3415f9
00d07fdbfdf7714df
00a6dfd9be3db15ac
00422fd33ebcc10b6
0ffc5fe41f29d0aa6
0fab0014bfbfa0495
0f6c7011103affec4
0f3b3024d0b06faf5
0f1b7047d1138f86e
0ee790a591739f6d2
0efe40d3f190ef8a9
0f35112a01a5cfe26
0f3ae159919f8ff82
0f58c185615ee060b
0f88818f210de0b02
0fc8316f70f360ac8
0fdfb107108370c06
003610811052e09ea
005e5fe7702b508da
008f3f611015f03bc
00b21ed2a0043fdf1
00d29e4d1fd51fad7
00c19e1acfcb9f795
00b67e008fdd0f3a7
00ccae1f3f6c4f063
00ac5e7e2f501edd8
0074defa1f20df00d
0084ff8bdedabf031
00523033be7bbf519
0ff090a24e888f5ea
000a31262e67ffaea
0fdcb1663e85bfba0
0fc7e181cf140ff6e
0faaa15e8f742027f
0f8e510af01a907b7
0fb350b9f08cf06ca
0fa0c06cb14b60b67
0f8f9003a1aa60e65
0f860fc451e201189
0f9d1f72b1db5112b
0f5c5f6b618c80f23
0f540f93914130e59
0f4b8fbff0de20cea
0f5a8fc7402db054b
0f50bfd91fb39037b
0f7b2ff69f36cfedc
0fbc30215efb0fd9f
0ffc00104eb47f6d2
004f5ff5be957f6a7
00adcfd49efd2f5bb
00f02fbe9f344f439
0151bf9e5f788f660
0179af957fd2bf80a
016c8f84f0298fa66
01435fb43081bfb24
013aefc160b14fb98
00bad00250d1dfa71
004a904b40b49f8fb
0fdfc09960a87fa35
0f4920a0708f9fa82
0ef5e0cf20605f696
0ecc40f0c04b9f7a0
0ea030c0f0135fc57
0ebd609c0ff73fe9c
0ed9f05b6fc57059c
0eef9ff13fbf20b41
0f6e0f8bef9f6100b
0fb66f5c2f9931451
000b3efc8f8111838
0037cef0ff6081692
00699eda7f4271467
006baf0b2f71c0fb0
00570f2d9f92908c4
001e0f523fa06ffc4
0009dfc30fc4af8a0
0fffffe7bfc30f0e1
0ff5a054902cbe886
0fec3081f04d5e6c0
002600be60652e678
006dc109409b7eb15
009c90f7e0a7aef9b
011c210910a2df66f
013090d11084dfede
0153e0dba08bf059d
013bb0d5409810c05
00dc006680658107a
008ab016d075811b7
002e3fc4405890f5f
0fb85f9f203960d52
0f217f55600f20a1e
0e8ddf360028605eb
0e57ef08900fcff04
0e2b6edbafd8cfbbc
0e251f002f94bf719
0e7bcf11bf775f50f
0ed01f384f1f5f53f
0f448f5dded87f854
0fea4f762e831f5ce
00516ff47e9a8fac2
00d910437e8abfdc6
00eb805f3eb7dfecc
012100acdef17ffff
0147d0d6af67f02c8
00f800cc9ff3202e5
00ead0f3106fc03d7
0092c0e5611b2063d
004570d5f199a0724
000340b811dc90791
000bb09c720a108a3
001b6087320460a54
00119082e1b860960
000da075614e9086b
003ff05830edd061d
004f5013b02cb0614
00635fdcaf9fd011e
0067ffa0ff1e4fef0
00257f403ee8bfbc9
0ffb3ee40eb69f9bf
0f9f0e9ccec77f40d
0f301e615ed8df346
0f19ee3bcf24df385
0ec42e199f3f7f233
0ebaee4a9f958f21e
0ead2e77cfd87f66b
0ecaaef66fefcf5bf
0f190f88100d9f24f
0f6b004b8ff52f80a
0fc600faafef0f754
0073519b8fb48fc53
00a802353fad9fe94
01023259bfba50326
013022912fb7a0721
012c426defcc80b1a
0135b24eaff4911b9
0113519ac05a11843
00dca0eeb08bd1d33
00cfe065b0b061f5b
00883f9eb0d931f4c
003d6f3310f4820c3
0017deb0f103c1b93
0fd5ce5400dfb1064
0faaae4e30ae00946
0f9b9e2d20975fd9e
0f9bee5520565ed43
0f77ee816044ee3e5
0f5c4ebc700dcdaf9
0f55bef38fc05d55e
0f6a7f19dfbf0d3c4
0f674f2fcfa8cd502
0f717f40cf986dbc1
0f784f679f97ee28a
0f6f5f7b7f6edeccc
0f904fd84f746f6d4
0f95501d3f684043d
0fa8f0878f5080a71
0fe9f0ea9f4f51490
001d7181cf4c815d0
000d61ea4f7f01afe
001d525eef7381c08
004f028eff9a51a74
0082a2adbfd5c182a
0074f294afcdc14de
00a15208ffffc1307
00b6915ac00671069
00d7d0990016d1007
00ef8fb06019c0eca
00f40edd6041a0c3b
00e81e12e006a0952
00dead640038007c8
009b4cfb6037b00f5
00591ce8b092cfa26
00302cd6c0de2f595
0fa49d40013d1ef7b
0f7d4db8b18c2e567
0f052e8341818e437
0ec27f2401be5de85
0ecc8fdd31b14e062
0eb11089617efe018
0eb0a0fc20febe25f
0efc41676075ce9cf
0f23b1be6fc77f225
0f82e20f3f0f9f71f
0fd461f90e647ff8f
001332017dbcf07f9
006f51e32d5330d78
008c91cbbd154145d
009cd1a81d4f61636
0096c1734d7b11996
007621335de6c1a0a
0067a0fdee79b1b72
004090b28f4ff1829
005ae062bff4b183a
0044dfd84092a11c2
005c2f70e0f8e11c2
007f2ecdc177d0c2c
00995e6211e5c0684
00d5ee0171e89ff73
01057dab81e6dfa76
0110adaa81e3df6fb
01082d79d1d19f34f
00d05d99118e6ed79
0092adef61651ee3a
0fe8de8171661f016
0f7f2ef601353efe2
0f21bfd2c105cf39f
0e61404320d8cf584
0e1260fcc06bdf8d9
0ded519340321fbbe
0dd701fa2f9abfb50
0e26924f4f3cefaff
0e84c2634ea81fb48
0ef7c2620e417fae4
0f7d72586dc0df7cf
0013d22f5d861f4e6
00a581b6ad57df3bc
0118713f9d6f6f324
016070af2db70f888
0185a0383dea1fcc8
0174cfaece93601ac
0149cf257f2980a78
00f91ea2ffc3f10b5
00d92e64407f6193a
00a5ce1cf10521d53
004dae2d5188420e7
006f8dedd1fdc213e
00758e24621e21e99
0065ee849281d1a68
0072dea5e259410a4
00813f1f322750885
00825f4341e210098
00506fec01a1cf5a5
0044d022113e7f217
0fbda073f0e5dea63
0f58408f10479e896
0eda60ff5fea7ea91
0e8380fcaf73ae9d3
0e28c0ec7ef73ee2b
0dea3122be89bed55
0ddd5107ce6b7f0a5
0e0b810f2e435f076
0e719101ee4a4f13c
0ef580f54e6d3ef09
0f8e10eebeb25f236
002ae0d00ef76f236
00c700c73f66af1eb
01514082efc82f49f
01c2d02aa0024fb88
01eb5fefd044d0151
0209df9ab069d09ad
02188f21704400f3b
01c46edbf03c61769
01678ea8f01301b87
0116ce5c1ff6121d9
00af3e64bfcd8266e
00516e91500402598
003e0ebfbfe422228
0fdfdf29c01be1ec3
0f914f7fa040f1418
0f63f020a090d0bc5
0f66808670f030246
0f2550fde12cbfd96
0f2331209151af214
0f160121f14fbe977
0ee470eea1173e2a9
0ebad0c7a0ecee083
0e9f508480abae069
0e9d200fd02bfdf6c
0e9bbf9fbfdabe03f
0eb5ff705fa1ae116
0f095f366f544e565
0f42ef64df383efa9
0fb72f74bf3c7f19b
00068fa89f3ebf98c
0073a0287f881fff1
00bc30833fc8206e8
013b10dddfcc41045
0187a0f3cfef61375
01a8911acfda716f3
01f6511d4ffa71806
01cc30e9efb771495
01bf00923f62a1575
019400362f0270fcf
0169afc00ee000cbd
00f18f6ebebb30860
00865f0a1e9a10273
001c3efcceb5bfde8
0fa16f0c5f1c4fd68
0f56af00ef7bbfa81
0ef06f5ae01c1fc08
0e99cf8040a69fefb
0e527fbdb133300bb
0e3fafe8c19360300
0e363001b1c8005ae
0e56f001521800327
0e61bfffc21c303ae
0ebb8fd0b1f0e020f
0f018f9a71c1dfde0
0f715f81314fef987
0fb73f5b010e7f5fd
001f5f97609c9efa2
006dcfa0e045aeeed
00ac4fe7dfaaaef7c
00c56053af6bdf20d
00e660fc1f005f493
0110f1647ee0cf7e7
010361b4de963fd4a
010611f06e380027d
00f172148e3f70448
00e401eb1e3c80649
00e321c12e495042f
0106913e2e8720264
0120f0922ee6bfe4d
010bffb90f1fff927
00ca2f24cf73af951
00ab7e9a6fd56f6aa
008c9e1110205f77b
001addb540687fcf7
0f9c2dad10b99008d
0f3eed7100e17083b
0ef5cdd940daf107b
0e6c6e3550e501862
0e362ea7a0f551d00
0e103efe30cd121a5
0dfb5f9fc0c83218a
0e30dfd9b0c8b1f13
0e7cf065b0a961968
0f02e0bda0afb129b
0f8e0101e0c140708
0021015950f8efe77
00ad71afa1071f41f
010231bf10e99ead5
013691cc00c4be477
017411f4007e5dc26
0175121670370da1c
0145c1edafd70d747
00f9c1bc0f735da14
00efc181beefddea1
008a413e2e99ae0f2
005140c68e764e7a7
0055402e0e4b8ef2c
00538fa33e6c9f75d
00683ef85ea27ffdf
008d9e70eef3906c1
0086ddffef20e0e89
00a99db02fa2a1410
008b0d78bfe661a65
0076ad42101e92126
001fbd36c01d12595
0fb6dd78104732560
0f5aadeaf02f8275a
0ec2ae42800ea23a2
0e6c8edbafe8f1ff2
0de61f685fbfd1687
0de5a043cfd8d124f
0de980cfaff4e0943
0e1cc1a8103250296
0e80c23270807fb05
0f13c29701004f593
0f9f0313b1827ed45
00485322b1cceec43
00bd5348a237fe83a
013cb2e7322f3e5f1
018fa290f1ffee2fc
01a8022841f09e2cb
01a7816431637df29
017d509c210b6e010
01410fba704bfdef9
00e0cf15af95de220
00fbde263f0bfe4de
0084adb18e482ea03
00492d56bdd5ef15c
00482d0ccd8f9fb97
0028dd0c8d585071b
0039dd483d497106d
004a3d8fed6c71aac
00380decddc002555
00346e56ddf292915
0fd18f0ede7652ee6
0f90af740eb672c04
0f345ffeef3a527e9
0f0870557fe911f48
0e9640b91074a182d
0e3fc10940f3d0c24
0dfe915791afb037b
0e0b31a5a2094fc10
0e355218d24fcf37c
0e6e2237a28faf2bb
0ede7281f2b32f06f
0f64327822b79eecc
0008e25d929bdf3b7
10a5a26252732f776
20785000010000032
0075012f10288d7b1
005ad11450828de08
003ef0e4d0d57e674
0ff8607e01026f21f
0fa38046d12660018
0f194fe3e13bc0bfd
0e8fdf8d61202168d
0e217f38f10a91c82
0dea2ee1d0d0822c3
0dfb6eae30c98249d
0dfa2e9610ab823a0
0e38be99c0e071f78
0e70ef15e0cd918b2
0edabf80d0f2f1265
0f587fec411760ba7
0fb320abb11b40a71
0001e1216142e05dc
0049f18df12cc0455
003c11ebe0db90643
003fb1c4606ef07b2
0038319a2fffa094b
000fd1498f6620acd
0fedd0a97ea4e0d61
0fc6a0184e2f90c5e
0fc59f5b9dc34093e
203e800001000000a
205a4000010000000
0fc9dfe36e1d90428
0f3d90443e1ff04a4
0ec67081ae31006eb
0e59e0d4fe87f024e
0e3f40fc8ef2701b4
0e3540cf3f842fb5f
0e59208dbfcdaefd7
0e60901e104d7e63a
0e80bf839072bdced
0ee02f0ac0863d5c6
0f0b6e88a07e8cfd5
1f3dee342078bd291
2125c0000100002bc
0f3b4d9cd0ac1f709
0e7bfe2aa0decfc51
0e027ed4a11e500a3
0db23faf813fa02be
0d4ce04b9151e03b8
0d4c30f141594fe7f
0d68b1536117df8f8
0d8121bcd0c32f05b
0de271dbb0865e9ff
0e4cb1d76fffae319
0eea41b90f5f4de6d
0f7441a0cee51d762
0ffe7169ce744d4eb
0082014e1df24d8ab
00ea31179dabbddf1
01320114fd8c9e874
0180c0fefd8eef4c8
01a821090da6901c7
01d9a1108e0900de6
01b5e0ff6e4651998
01b610f3ee8622289
019170b30ef792b9c
018dd079af5642f75
015de01f4fa872e07
011bcfa22002a2bf8
00f1cf124027c26fa
00af5ea6909ec1fb3
00880e4f10c1718ee
0051edde5111d0f1e
0010ddc7811a807c2
0feb0d9d81456010d
0fe05de0219affe88
0faf1e19f1c0afaaa
0f818e74e1faff8d1
0f617ee0a20bff94e
0f498f4a5216bf9de
0f021fcd21f00fadf
0ed6f00c91d9af870
0ec96060718fff728
0e7820a751314f27d
0e6fb0c2b09e5ef7c
0e3df0c6705feed39
0e5810b89fecae849
0e4ee0e04f724e410
0e5e00ca7f28edfea
0e9bc0d30ed5ee1d1
0ef101088eb4fe40e
0f73c1177e9e9e4ae
0feee1306e9d8e90b
006161660ec40ec17
0118218bfed6cf62f
0152318bff044fa29
01ea817bfef380348
020e8169aefc00940
022421277f1ec0e72
024400e4fefef1279
01ff4056eed0b14d7
01c2cffbced4014e9
01691f7daead818ec
00fa2f15dec0c1722
00b02e959ec5415f9
000f1e41def1e1740
0fe4be5edf71e1292
0fd47e155fb6e1276
0fa6ee29a053c15b8
0f9f3e4dd0d05140d
0fb43e645165812df
0ffa9e9f31f0011ef
00057ee89231b0e85
0feb1f0b225a10c82
0fd57f394272d0870
0f76af34924ac06e9
0f261f834224efde4
0ebb0faaf1ac4f7f8
0e328fc60135ff40c
0ded400580c22ec92
0d64c06580500e89b
0d4e90cb1fe9de567
0d4fc0f97fa12e25e
0da14142df715e271
0e1531ca0f76ee276
0eeb92099f83de55a
0fc51235dfadae5f6
00b42257dfc1cea2e
015a82447fef1edc5
0238b2002ffa6efaa
02dbf1912fc27f3e4
0331212b4fadbf678
0332f0b24f2bff915
02e250118eac1fd1f
0289cf7a9e6a8fcf4
01fc4ee37dd3f0112
011b4e8cad78d04a8
006e5e51ed764082e
0fae4e265d5920dd4
0f29de324d8b71389
0ed8fe716df831983
0ecc1e939eb181e53
0ed55ecd3f6a421e7
1f0aaf35306bc24ae
20c9400642328003c
0f1f1d762ff5ae093
0e6fdd7c6fbfdead1
0e11dd983f6cff85e
0df37e38df6d008d3
0e083e952f64d125e
0e713f22bfaaf1fcf
0f191fb92010e2443
0fb8000db04e32510
007aa03a90a512257
00f6201b30c821761
0174c01a70b580a1f
01a3900680338ff0d
01b22fdd2fb2af229
015eefb14eeb3ea10
00e39fb3ce5a3e74e
005b6ff1bd9ece587
0fe3d032ed024ea5b
0f35609a1cd8ceffe
0eba2108dccc2fb58
0e56a1535d18204cf
0e276194dda240c70
0df3e1bffe7671186
0e0971ca4f5211477
0df34145000d51360
0e13f109308430cbc
0e22f0be10c8d02d8
0e11b066a0e4efa97
0e1b6fda80b56f3d4
0e1c8fc4f007cef6e
0e2dff68df6a0ea0a
0e4ebf440e908ea5c
0ea88f596df41ee0c
0ea30f5b8d4bcf330
0f2b8f579ceb3fa20
0f626f7bccfc303c2
0f752f988d379093c
0fdb5fa6bdcff0c4f
0fd06fb16e7280ba6
0fcb0fc1cf2fd0981
0f9cffe5ffddb01ad
0f7410028052ffabe
0f5e2039b0c10f658
0f32f05c311b2ec03
0f0050b7b1056e9cf
0f03a0e350effe85a
0ee6810a40c03eae8
0f38f126a043af2be
0f58f12980555fbd2
0fab50facffdf04a7
002530ae700980f81
006d30374ff111900
0091efdd7018c1ffe
0075bfa9900fd273c
0079df75c023e2903
00661f4c40089294d
00570f7bdfd47277b
00274fc04f9ed24e6
0015b03f1f6d12026
0fecc0cd2f0a71bc7
101ab14eded2e1772
20c940000b1e0003c
0f6c4130b070d27bd
0fcb511c110902be8
0018e0fb4170231e2
0021d0d601a6b32b9
0ff860d0919cf3202
0f70407de18b92dcb
0ece50523141729c3
0e43502c20a7c2236
0dc1e012002b41b7c
0d3b3fe83f9da119e
0ce0afd10f2d708fc
0cedaff03ee73038f
0d44f0478ea25ff66
0dbd105d5e9c7ff21
0e8570b64ec1703bf
0f32b13def10d07cd
0fbe117a6fa2010ed
003e71b77fe511a7f
00db21fe204652385
01189201707f4288c
0108f214b09db2c27
00cdc1ec10dc82c9c
006211a6b0e7d283b
0ff0b14f30fc11ec0
0f9770ff8114b1724
0f0ab0b4b0ef90d9d
0e8a806870fa70492
0e51007c41033fa8e
0e21509501320f7c3
0e5120aea1319f6fb
0e56413050fa7fbb3
0eea51ca40ff601f7
0f3db24720cd60ad8
0f86a2e54090c15c3
0fd2e351a052f22d2
0fe29384e031b2bc7
000ce369efe3d30fb
00240342efe7637c7
0fee62d12fd92377f
0f77c23a8fe9131a7
0f3f5198500792b79
0f24f0de70624236b
0edf701a70cd81964
0ed77fa0112e71172
0ed9ef82713060999
0ede4f97a17780258
0ec18fd44164f0089
0f159037f11e90116
0f28e0ceb0d9805b9
0f3471947037b067e
0f9c31f53fd290ade
0fbc6291af08d0e51
0fec12be3eb7212d2
001e32ed7e9ca16f8
004cc29f2ea90170f
0087224ccec3a14a7
009811b68f14f1116
00c2210ccfca40f95
00f9e082c06770baa
110ccff67143709b1
209b013880bb80028
0fde61be4079bf321
0031c1c890181f6f4
005e11ca9fe45f95d
004f41aa7fd49fc53
008c1142dff2b001d
0093c0dadfd84009e
006930485fe7efd3f
003a8fe04fb92fbad
00026f72cf4eafc12
0fb63f245f088fd8b
0f8c8ead5ec0902e3
0f5c3e7f9ea170e1c
0f4fae47eed9512c9
0f392e5b2f07d1a72
0f6d5e3a6f83b1cbb
0fb3fe06a002819e9
0fd50dfa5068d1433
0029adfa708800ce8
003b9dc040855043f
00473da31003cfd08
00550d70efc70f7d3
00440dc23f1a6fa16
0ff66dbc5ea79fda3
0f961e061e5be01dc
0f545e731e6f706ef
0f233ecf0e61d0b32
0efe2f705e5f60d81
0ef3dfdade6260f80
0ee5b06a6e57e1233
0ee990b8de3f012b1
0f3e81073e8101778
0f91312f3e75e1d71
0fc5b0ed1ee6b23fb
0fcd80f0af5202476
0feb40936fde622f9
00163072d08c620e4
0024b02c3110918b3
003d2027814c90c68
003aa0267143a000f
1039d00ab0ee6f672
209b0800013880028
00df0077bf5c00bb4
011a10576fd3c07cf
01155020105740a84
00e1504a70ccf08f4
00555096f0d280672
0f6bf128a0b8f010b
0ebb21ab60d64f3ca
0e57820e611f8e92f
0df1c25ef1a40e05e
0e138259d21dddda6
0e61b1f56273de38d
0f02116de258cefe8
001350a9f1da0fa5a
00bc7ffd31044017b
012c9f5e200710469
016f3f011f4a1041d
013d0eebbef18ffcd
00d16f126ec58fe83
0027df835efe6019f
0f63afd85f3e707df
0eaa302a2f1940c7a
0e61a0935f1c40b07
0e3040c6bf1af070a
0e635097ff616fce9
0ec8002f70164f0a4
0f236feab0e0eeaec
0f926f5d12149e8eb
0fb94edc02a41ef67
0fc3cea6830d6fa00
0f46ce9b22b300126
0eda8eb8a1bcf0334
0e560f1b50d58fda8
0dd4cf3870155f607
0dd4efa35fa3eed3d
0e0f4fc50fc33e4d3
0edbdfc46fcd5e5e3
0fb73f766fcbeeb9e
00e73f3f8fd1ef71a
0229feee3f36401a6
12d56eb9eeadf06fa
30e0600001000fc46
0fc2efc6efdc4faf6
00178f7d503f6fa03
00000f25b08a3f361
00031ec61047af089
0fd5ee8c60199ed29
0f6d1e8dbfc04ec15
0f034ec9cf3c5f05c
0ed3df3b3eae4f423
0eab1fd2be6c8fa8d
0ec780691e24d034b
0ed380e91e2190be2
0f4f714e0e4aa11b6
0fd591548eb9f1694
0006314cdf02413f2
003c30ebcf9d010b5
00363086ff9ec0918
0009b0073fc1f0296
0f9a2fe33faeafb10
0f042fc99f62af481
0e995fdb4f306f149
0e1ff0121eb49f32a
0e0b00778e6eef68a
0e5070f4be7b2fd26
0e97012dcebc20727
0f21916bced9c0ffc
0fb5d1557f6ec160a
0049d134bff9f15a6
00d9c0bd309251702
0101007750da411de
010edfed40fa00e49
00bbdfc670c9b099a
007c5fb2209ed0532
000d9fdf803b402fb
0fd7503edf9b502d0
0fcb70da8f22e059c
0fc3c178eed900bf3
000261c31ebea11dc
006c92161edbc1730
00e011ffef1661c14
011fb1dbcf9dc1b51
017e415b3020c195b
017ac0ce00747153a
0163b019f0f330bdb
00f5bfaf912190377
00751f5c41009fb53
0012df6090d49f681
0fcacf6460869f67f
0fa58fa160327fa10
0f895017b0048fbc2
0016a038efd89029c
0079a054d01b60b19
00ec0030d07db1509
017f6fefe0c4a199c
01d9df7e216461aaf
01e1cf2161c901695
01c43eb801c450f2c
018bfe54c1ebb085d
01049e2f21c52015c
006e7e757148df9d9
0fea6ed570c62f748
0f95ff44d04a0f33f
0f733fbd1fafff5fc
0f8f5053bf830f879
0fb7f0934f62efc46
002990ad3f9f5fefd
0065d077f01550387
008920288071901e3
007aff98f0f630013
0045ff3c016aff984
1fe6eea281909f463
0098b017dc72df920
20ad8000010680030
0ff74f768ed0d073a
0053bf4caebc00b94
00c1af09de93e0a91
0140aee5aed650b7f
016a4edbced8308fc
01a63eb8df32007d6
01ad5e9c6f5f50552
019a4ee24f835ff6b
0191bf3bfff09fcfb
0127af7ae03e5f71c
00cd6fd75081af498
008e803580c25f486
000ef09c30d96f4bf
0fb5b0c100f67f74b
0f5d310170cb5fa4b
0f22612b309510146
0ef070eca03f603c0
0ef010c0bfff80aa5
0edbd07ebfc050fdb
0f0bb01e7f4f21670
0f35ffb50f2421891
0faa5f554edf01b84
0fb9ced42eadf1b67
000d7e876ea0c1904
004cce207eb3a1316
007efe037ee2c0d9c
00922df70effa089d
00c8de27df5ad0086
00c7fe6e0fc68fa51
00793eb31008cf3a2
006cbf386067eefda
002c8fa590a27ecf5
0028004250f61ecc6
0014908230f98efae
0fdcc0e061026f380
0fc50126a0ea7f9c2
0f8f813d80c7c0005
0f9bc143a0b5408b5
0f7ca0f75080c0eaf
0f8280d5f03e31736
0f6f006edfd531a1d
0f79fffbefa692165
0f76bfa8bfa2a1fbf
0f4cbf37df5c61fef
0f354ef35f4ce1c2b
0f333ed71f6cf15da
0f476e8b4f8310f0a
1f4a9ec08f9d40952
