203e80100000000c8
013efdafb2944f020
020efd6562f28ea8d
024a7d9c82f2be479
02679dd9f254fdda2
020b5e6f11e5fdeac
0161eedaa0dd8e591
009a6f8ef02d0f249
0fcbafff7fc1800e9
0f092057bfb200f37
0e98a09e1008a1b23
0e48e0d5a04d01cb1
0e546090e0b5a1abc
0e80205380a3e1550
0ee0afc6b058712bc
0f702f887025b09d8
0f9b2f20bfccb0c11
0fe4feca4f6cc1207
000b7e9d4faed1538
0fc6becf1ffb01487
0faa9eb5b06961532
0f4adefc30e680d44
0f208f63311f001e9
0ee66fe040cd4f83e
0ee8a05a9070eeee6
0f19e0845ffeeefac
0f6190cb8f533f3c0
0fd910f85ef5ffcd1
007331065ef1a0795
00e280e12f42b0f6a
0104e090bfec1132b
0124c04db053412f7
0129001640a860c26
00908005a093f06de
000d60189021d00ae
0f99000a3f9f2ff7d
0f02bfe4ef3a70159
0ec4dffebf0ff06e8
0ecdc0141efcb0d9d
0ef010415f3970d8a
0f1c601e0fe710dbb
0fbe70136fee40799
002b5fc76fc1efd58
00c38f6b5f770f501
01465f1e3edf1f100
019ecedffe515f1d1
01925e930dedcf9d8
01653e8c5df24ffcb
0117beba8e45c08fa
007e4efa9f0670e08
00114f548f92f0c99
0f841fe2306c604ed
0f2d203ba0b4bf955
0edf1099c0d01edb8
0ebf10eaf074fe823
0ea4a125affbee4d9
0e8360c4bfec7e667
0ebe00649fe61e8ff
0edfd003402ffece9
0ef02f2d207a4edcb
0f0a5eb670c4eeb0a
0efcbe43d00000000
0f1a7deeb00000000
0f2fcde9600000000
0f480e63000000000
0f453eef600000000
0f841fe0f00000000
0fc300b3c00000000
0fc1b1a6d00000000
0ffc2260c00000000
002532bc500000000
0fcda2e0300000000
0fb4b2c6700000000
0f5ab23b800000000
0ed4517c900000000
0e99b0add00000000
0e80e008100000000
0e593fc8600000000
0e791f33000000000
0ee18f47b00000000
0f50cf7a500000000
00079007a00000000
007220b0e00000000
013e0140400000000
01bce1ae800000000
023252150d5abfa9e
0213022c9ced60253
01f481e1dd4490a91
01a2a15f9e0580ee6
012d6106febfe138d
0091d0421f645091d
0ffc7fd54010504be
0fdb0fa650359fb9b
0fbeff55b03bbf74d
0fcfbf908006af8f6
0fef3feb301dbf94b
001e1fef7029a012e
00adc051507b6052c
00f450b750d620913
014f20c5014d5067d
015600ab016d0ff86
0136c02f6132df716
00f43f8a707adf2eb
006b6f11ffa27f0a4
00416e571ebf8f63f
0fd91e3a0e47d01cc
0fbcddeabdca009ef
0fc59e077e1d50f99
0feebe746e843130a
003a8ee47f05f0d63
009aefe39f4120391
00eec0c66f7dbf51d
00e921560f574ebdc
00f451de9f14ce6a8
006831defedd4e204
001911e6befbde76c
0f8c5124df40aea3d
0efac0b7effc3eb40
0e65bfdad0930eb65
0e1f0f09c1938e84d
0ddece64a1e42e42e
0e30dde492154e170
0edf6dc3a1b0cdf73
0f871e4c81671e700
005d8ed0812d5f219
014acfdcf10c9ff31
01f9c0984164610cf
0289819841c111e01
02a9824b226cc22f6
024d425542af5219c
01adb254729f31c82
012811e58247814ba
0024315e6174b1211
0f32d0aa40b570bdd
0e965ff0ffba31134
0e6b3f5d5f2d3176d
0e7e4eabfee261a35
0ebcde849ecbf1851
0f6c0ea20ef0d14dd
006f5ed10ecbc0e4c
0123af29febdf01a2
01dd2f950e5dcfc64
02550ff36dedbf629
02909ffbcda52f5bc
027790152d4180061
01f94fd6fdc930771
015b1f92ce766107f
00badf2f4f842110c
0feffed6504d70d8a
0f317e9e6131b0544
0ed4be8f618f8fd72
0ef20e96c1a93f20b
0ef3dee5214b1eeba
0f1acf24f0e17ed85
0fb7df96007a6f32c
0023dfa530349f982
00516012901e0ff8d
0032afe2204f601a3
003e1fd840334fff0
0fb02f89401bffd75
0f4e1f081f7e9f696
0eadbe645ef74f129
0e2bae5f6dff8f483
0e024e084d9f6fce8
0ddc5e1edd1f305ce
0e22de540d84d0d0c
0e977ed16ddc71244
0f0daf867f01411a5
0fb0d018bfc480af0
003ec0dd60a29005c
00a5b13830b1cf323
00b031ce80bc3e840
007ba1dfb0906e0e5
003f71c4305dae43a
0f5bf18f607f8e54d
0ee4f0f700bc9eabc
0e1c907ec14abed2e
0d99a030d1ccdec79
0d7acff531f3ced6c
0d5f7fb871face7bd
0dc08f9ca1a68e33e
0e8f5fdf911dee575
0f87bfc6009e7eec1
004f704070010fbde
013e805b5fabb0adf
01d03084c0226173e
025a60cd206932144
027600d08108e23fe
023500e0a190c1fa1
019240e5417d41919
00a6b0b43135c11e3
000770baf0a5f0eab
0f70a0b42fff109fb
0ed500a6efb250e08
0e7a609c3f78a1691
0e8f60b38f8141866
0e9e8080efa4a1800
0f16a05a503fe12d0
0fa5b00d002050ada
003e0f85b00fb022b
10ea5f457f803fa4a
204b0ff00003200c8
00362f8b5fdd40a31
00326ff9bfb9300ef
002c10bbd040df579
0ff13182a0d8af165
0f8ce1fe32074f0bd
0f33028f1295cf699
0f2202dc82fca0101
0f2bc2cbc2c2b0a8b
0f50e274725cb1142
0fc141a3f1b190b95
0084d0ce10fb70270
011f8fe8c094cf400
01972f3bf0dbee89c
01ff3e9201230e0b8
023fae73e1bdbdd3a
020d0ed182090e6bc
01dacf57f20ddf58f
01495fee417f9043d
00dc1090007840e51
002e812fff836106a
0fe241740eb070e72
0fd8f1843e4ff09d8
0fd3e1364ebe4fffa
001e90816f6fe034b
008c8f91c074c0a83
00f2fe71510651519
0176cdc2d141520d4
01987d1df17173138
016cecbb8108e3647
0136fcc460b0136dd
00bc4d53403ef2b62
0fd96e05906ac2055
0f32cef2f0bca0fc7
0e9800060168003c4
0e23b0ab21f720092
0e116130b23ba031d
0e12012be23f70873
0e9c3102d1c710cd5
0ef9c07770ca50db0
0f8c0fce9fdd308d1
0fcf6f32cf32ffe64
0003fe8c5ea07f7eb
0007ae252e4e2f48e
0fde4e4d2e7b0f176
0f6c0ea3900000000
0ef85f2b000000000
0e68b007000000000
0de440c1500000000
0e0021a8100000000
0e175241d00000000
0ea3728b200000000
0f4082ce800000000
0fdf1267f00000000
007a21cf800000000
0128f142200000000
01531083400000000
0151b029900000000
00fbcf83200000000
00fb9f86100000000
004c4f95300000000
0fdbbfc3600000000
0fe1f078300000000
0fdee0bce00000000
0005a0fcf00000000
0069f161a00000000
0116715e000000000
0190b15d000000000
021770ebb00000000
02403096700000000
022a6015b00000000
01d22f5c2e65decff
013c8ed74e365f311
00dc0e5e8e30ff93b
002d7e061e1d2fe85
0fa4bdef1de8f0211
0f48cdeddde31fdc1
0f553e5ffe391fa3d
0f655ea2dea3cf69f
0fe71f0c0f568f3eb
00420f5e201b6f725
008fef9be0944f83f
00bb2ff790a780163
008ec01e80c5103c2
0041afe7702c200f3
0fdcdfe8cff84fbf7
0f4b2f8fefbcef24d
0eb5ef4d7f968e5b4
0df57eeef012dde41
0df75eb0609ccd931
0de69ea7911e7da0b
0e04be9c8166ce0ea
0e4ecedde167cedc5
0f13af5f00d88f3d1
0f78400ae0390fac9
000220a44f844f78d
0014812d1f2c7ee5e
002731b69f5f4e7d7
0fef52035fbfbdb98
0f97b23fe09f7de10
0f41721a5149ce3ec
0ec1f1b9c1e5aef84
0e9fc15171bb5fe42
0ec9e0a021829074f
0ef2605dc09dc0920
0f512fe1dfeef07e3
0027bfaf1f8e0fe32
00f05fabefc05ef94
01435008e01f6ec6c
018ee03ff0c81e867
01d030d051e24efd7
019f911e12266f9d9
0172a1aa01f6b0a00
010951c7f1aa415e8
009aa1e070ded1992
003d8197b0100192d
0ff19121efddc0c8f
0022805ba01af0253
00775f97e0cc2fdc4
00bc5edbb19e8fa57
0134ee2d02479fd3c
0174cdd152bae069e
01c67d9df2b341384
01becde7d20a617ae
0173de4d316551893
0104aecb80c731265
004e2f712044407c9
0fc38fd130563f7b6
0f54006d4041ff584
0ef6c08000b95ef67
0ef6305ed10bbf629
0eeb9016e0e84fe15
0f6c3f67109c90dd0
0f899ee3eff9215f6
00142e356f54d189e
00020e124e8d21a85
00133de2ae73814a0
0fe8be0f0e7721381
0f863e31eeb2e1365
0efe0ed3bf6f31719
0e92dfad0fe041a0f
0e2f2080a04cd20e7
0dd0f0ecb04bb2642
0de331908052a2957
0e0d6214506892a24
0e7c01f3e00c62668
0f3a91f15020d1c61
0ff6e16e405ea131f
007440f760b790ab0
009b104070a6a0331
00ad6fd1e07d40294
00556f9ff06cefd06
00158f8870541fb5f
0fb38fd91faf8f778
0f41effbbf5baf5cd
0ee2c0befeeaaf270
0f15d1206e897f58c
0f80f1984e1e5f70c
000bb21a3dbcffb66
00b9d2618d944fd15
016fc2519d5a30022
01e3a1c5ad2a80274
0252014bfd47f0455
026d107c6d8d708a1
023fffdc2e09508e6
01a9ef15ae5090f9b
01142ec6aedf41557
00371e37bf4431a0b
0fbace27ff45e1b88
0f939e414f57517a2
0f405e99af5d11143
0f9b9f535f89206ff
00027fb06ff10fb21
00a89028b074ef0f0
0169608b40ac3eaab
01ac608f41481e7b0
01f0607091330ead3
01a72fffc0b5ced05
01122f771005eeba6
006dbebf6f4d4eaa6
0f87bdf60e84be4b9
0ec07d9d0e4d6db7d
0e2c0d69be36fd450
0daf9d913ea01cf6b
0dbc8de16ee55d386
0dee0e8ccf662dfec
0e833f305fb03f0b3
0f2f30039f7700039
0fc160ce2ed9a07c6
0058214f2e6060806
00b981775e2d1033b
005df1ac8e840fc57
0ff271809f22ff20c
0f9990ea100a9edd8
0ebf807e113fbec46
0e2d2005b201ff4db
0de6ff80f24e700d0
0d99cf42f22290872
0ddd7f5531aa60a55
0e9ecf9f30c5d039d
1f6d3035f0613f841
205780080ffe20096
0ec82daf8f4add969
0e0cad5ebe612d26f
0d75fda93d72ed87c
0d2f5e00ccec5e713
0d123eeb7d09ef8c8
0d70500d6dc3e0b95
0e1370fa9ec0b1dee
0ebc4202200922437
0f64227390f802515
000f62c091d471ea6
0026823f31e3a170a
0065a195a16590b60
0039e0bc10bcb039a
0fc4dfffefcacffa7
0f7eff0c4eb3403bf
0edc6e6fee2bf0aa6
0e706e515e04b164c
0e06fe4c7e3581bcc
0e247ec1ced871f7c
0e44ef707fd951b02
0ea4a04610d8e124f
0f18f104b189b0712
0f5ff1b7e1f29fb1d
0f85422852126ee64
0fd7b1f671be0eb61
0fb9a1c1316adea97
0fbbd13170fedf344
0f72405ab0a96fbda
0f5dbfebb0832067e
0f3b6f5b107a40cd4
0f081f06b00000000
0f30af01100000000
0f4c4f3db00000000
0fb09ff3900000000
000b8063d00000000
007cf0faf00000000
00c86164a00000000
010a217d400000000
0111e13b500000000
00d180c8200000000
006c602c500000000
00117f80400000000
0fc1df03500000000
0f84ee8c000000000
0f507e9a700000000
0f410ebc300000000
0f877f29900000000
0018efdf200000000
0088006b500000000
013af11fc00000000
01c7c173b00000000
01e77167b00000000
02124115f00000000
0204f07dc00000000
01d9afc2c00000000
016cbed2100000000
00b18dc9600000000
004e2d6c200000000
0ff99d33300000000
0f9c8d36a00000000
0f943dc3b00000000
0fa91e76b00000000
0ff16f7c200000000
00349042f00000000
0087b123200000000
010a3160000000000
015a8185f00000000
0171e114600000000
01780068800000000
014daf85200000000
01284ea2fffaee379
00e22dc3dede7ddf5
00a23d484e33ee1dc
00708d12fd67ee3dc
000e4d14bd6eaec56
0feead7a0ddc8f820
0fd74e51ee39cfe87
0fbfbf408f1bf016c
0fba40050019f028e
0f9a60b210ce006e2
0f85410391466045d
0fa6114f61748fdce
0f7bf11b3149cfd5f
0f76e0bf30d5cfd34
0fc7e02ea05ff0056
0fe7afa74fd4502b0
0014cf116f7950410
0074eefadf2090c2b
00a4aea76efa30a51
00a87ef85eee90e7a
00aeef07fefca0a7c
007d0f934f6cf0603
00314ff2cfc2c0068
0fd98045f03e7f969
0f53a0516082af39d
0ecdb10b00fb5ef16
0e5c9115e1042e8bb
0e2910eea1203e7fe
0e22a0b281266e56a
0e7a40a9e0e67e4b9
0ee9e0c9b04b1eb9b
0f6a50ab2f9a8ed11
0ff0b0e82f4a4f5bb
00a5a1098ecb6fffc
00fbb1379ebbe0a80
016971342e5ce0f37
01662146ce71c1219
010cc1232eb2e1197
0084e10e4ee1909de
0ff980d42f2c60345
0f61607cff37ef6b8
0ebf80502f40bef1c
0e49a033fef8ce6c5
0e45201f0edf7e94b
0e55d07eeec82ee2b
0eb0e0a14e961f790
0f5e411a8ebd202cc
0004618b6f16611b3
009f31e3bfa921eba
01116224203c82649
018be24af0ed6283f
0171d1fed11192472
0171d1d5816131d2f
00ba116570f6415a6
0069008140aa70ad9
0fed5014000b20514
0f7bbfb82f973fdef
0f327f54df151feba
0f29cf623ee96fecc
0f390f7f9f430ffa4
0fd38fb04f8460102
00465011ffffefda3
008e007950afffd8b
00faa0e0d141ffd1d
0103211a31608f5e5
00e7d12391634f4a8
00ca10c371299f4ce
0077a0a8f0a6bfacd
0007b055e069f0010
0f5d1fd31ffe40357
0f355f933faee0dc1
0f60ff2a0f5cf11b9
0f9acf3f1f5f11003
0fce4ee21f3980c64
0007cf27af3e90746
00b36f502f13d0226
012b9f5b7ed80f929
01577f941e99cfc3f
013ebf91ee91cfdd0
11106f634ee040039
2060eff8000140078
002ad0efdfa74ed53
007c50c51f78bf2bc
00ba905a2f44af81a
00e82ff50f24d0219
00c4af5f3f2c80533
00adbf149f13c0d6a
0065feba5f20111c2
000d1e4a4f1ce159c
0fb80e1f0f2421ca7
0f405e173f76c1c05
0f223e65cf7bf1baf
0eee1e9d6fcc919a0
0ee7bf46f02ee15b0
0eda1fed708a61288
0f1e906dd0ec00b5a
0f17f0fe61407094a
0f48b15b2180604f2
0fa80195b17e103c3
0fd7915a91750fe86
0030d12ec13c9fb76
00ca70a810c48f8ab
014200296063eebd1
01876f821033ce34e
01f12f25afeddd9f0
02174ec46fd20d981
024a7ea25fea4d730
01de9e7450317d972
017aeeee10313dfaf
00e47f18801daef94
00364fd6401c9fcff
0f22a05e6f98b0b6a
0e92b10a1f364158d
0de1f146ae7091ec2
0d8be16bbdfea225d
0d605181e00000000
0d949178d00000000
0e24112f300000000
0ed220f8600000000
0f7b50a7600000000
00864079600000000
010af021100000000
01be8fc4500000000
01f35f91e00000000
01cc3f5de00000000
018c5f15300000000
0123defd500000000
00711ee0300000000
0fbaeebbb00000000
0f28be90700000000
0e72ee87e00000000
0e485eccf00000000
0e4faedde00000000
0e710f42200000000
0ebf0faad00000000
0f768ff5800000000
0020a08bf00000000
0093d0ec700000000
0145515d500000000
0194a185c00000000
01b5e183600000000
018e2152a00000000
01920117800000000
014d7077700000000
0107400fb00000000
00ccffb5300000000
004aef18b00000000
0fd49ef8000000000
0fcf5f03800000000
0f760f1bb00000000
0f133f74800000000
0ee5bfe5500000000
0f04405cc00000000
0ed690e1000000000
0eab70f0800000000
0ea930fdc00000000
0efc9157100000000
0f1a3111500000000
0f80e0c6100000000
0fdcb034300000000
001f9fdfe00000000
00926f7a900000000
00a68f1be00000000
010a2eec900000000
00e11ed3c00000000
00ca0ee6500000000
0081bf0a800000000
00275f13400000000
0ffc7f70600000000
0fbf3f7e000000000
0f4a6fbe200000000
0f8ccfdb7fd030783
0f68afef0fe4209b0
0fbf4ff59ff29028e
0fed601810382fe7d
007b8033707d8fc5a
00b7002ab0e69fa5b
00ed2061a1216fa3d
0168f09a714fffde8
0133608eb162fff70
00f7f0e65131c02dd
0094a0dbd0bb007f8
002800b24043f075a
0fa9107e8fcc40bc6
0f3b403e7f380061d
0ee820215ee9c0417
0ebb20134ed83fe2f
0ec9bfcd3efe3fb97
0ee7efd2bf11bf8a5
0f5d8fd25f606f990
0f9d1fee6fa74fe9c
0005a031ffe53018a
004480341026104c8
007fb04bf01050a68
00752067bff650a92
0054b056500110905
0011505fdffa10670
0fd4bff71008afaaa
0f8a3fa0104aaf789
0f6d3f15b090ef427
1f461ea0610cbeecd
