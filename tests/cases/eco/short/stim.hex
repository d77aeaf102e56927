201f4fed404b00200
01897e50dcf140f32
01847f1fecaa5114b
01973fdeac989124b
013b20659cf090c03
00f840c20d4ce040f
009350c3dddb9f885
00449066ae895f2f9
0fd3101fcf3ceea53
0f8f8f64efbd2e93f
0f7d6eec30295ef03
0f737e66705d3f406
0fe32e0920611fcd4
00898dc8f00bd0234
01200dbe6fc490d7d
01a7ddd60f3ac1467
02473e02ae98c152e
0260ae5f2dfef10c0
026d2e663db7c097a
023b6e71fd6ee01ee
01ba6e577d47ef656
012d9e30dd4aef0a1
005f5dbb7d537ebdd
0fb4fd89fd67cec05
0f01fd3e3db5eef57
0ea89cedbdd30f6e3
0e797d1a6ddd0037d
0e8aad584df6a1177
0eb52dde5de861b4e
0f1bee3a8df6a25bf
0f6a5efbde12e2aa1
0fa8bf6b7e4ee29c4
0fc72fed8e70326cb
0fcf201d9ecb41eae
0fa6b03bef0d015a3
0f77efd94f7410d53
0f034f876fcc3030f
0ed2ef0fd02af0230
0eacde79603d2015e
0ea58de3f03e804f2
0ecd2d6ce03450c22
0f38ed2ebfe4a1387
0fdf3d1fcf62e1b14
003c1d4c7ee29208d
009ecda09e5b51ffb
00dade01ede4c1e26
00c7ce6d3d767197b
00a55ec77d4291155
0fe91f038d6cd0660
0f2b7f462da620089
0e174f528e111fd9a
0d643f438e547fc67
0ca63f615ee050264
0c052f00ff6950be6
0bdc5f0f2fc461977
0c39fef5e019c2755
0cac8f2570331339d
0d712f62705b23bd0
0e38ffb7a067340e4
0eec6fe3604ab4037
0f792038900da38da
0fc4d052a02ab3037
0fe91085c02cd22bb
0fdcb0744012e163c
0f54f00da05160bab
0eeb2ff8305f101cb
0e890faf407c00127
0e508f4e60964ff49
0df99f0e7072f062d
0e152edf405620ce1
0e49fed5200c21599
0eb20eed7fd131d45
0ecd6f16bf84c1ef2
0f189f90ef64c23bc
0f2acfee6f1e220e0
0ef6506bff31d1ae8
0e89e0e59f403169c
0e24c120ef94c11c8
0d2e514fafdd10dbb
0cb8c171e05260dc1
0c15718330dde139b
0c14d16051315192b
0c171136c19d0214a
0c7cd10b91ff22bb4
0d5bc0eff203235a7
0e2110c2c1f7f3a5c
0f3e50d551b233d4a
0027e0d2516fe37f2
00ce90f98164d2cf1
01701110111e92011
016cf13390bbf106a
0129114900cc00093
0093e1a360cf6f376
0fe2518660f44eb63
0f20a19d611e0e787
0e5d716ad143ceb3a
0dd7a13f814c4f296
0da1310bd16d4feb4
0d9fe0d2317b20c55
0defe0d6e174d1756
0e4580ba416852035
0ec200d97139324db
0f2dd10410ee324e6
0f783161d0d562220
0f9ea1dfb0d541c53
0f9ae20f90c39177a
0f571273310f60ecd
0f03029c916360a29
0ed7a2cbc1985073a
0eafa2a0520cc086c
0ee6f2a0025020b13
0f39e25d529c70e5a
0fc1322192b551413
0088d1b142bb3166e
014d4135128011413
01fb31184242c0f26
0274e0f8f1fd406d4
02ba80fa61d25fbcf
02ac0108616b7efcc
022a813bf150de70a
0173517611228dafd
00aca1b3113abd516
0fcc61e2b1558d847
0f0171ebb193fdfde
0e9251dce1b5de9e0
0e48c1a581f4bf7a3
0e72d156f1bfb07a3
0ea8f12d21cb91343
0f6700dcb193b1ba1
003900a5918132147
00f570a1413d21e94
016fd0c150e801990
022650fd109c20c93
0243e15a60ab7006d
0256d1dcc0d86f3fc
021e122f10ef9ea57
0201d28b715b8e2ec
01a302a261e2be000
0180526d22482df18
017132226292ee40c
019411ad52cfae9fe
01a6b0fb12ce7edc9
01f8005b52e7bf0c3
02255fe8f2672f1f2
02778f4e52108eeb1
02845f3d014dfe8d8
025c3f4251042e3ee
0213ff5390727dbe0
017b9fb26009ad56c
010ed0215fecdd505
006890a01fec3d8e2
0fe720e5fff3bdb60
0f8100da0046fe59f
0f8200e800900f14e
0fb2f0c220935fba6
000cf07050d26055a
00b7100cf0e3e0ccb
0193ef9320c700ba1
02522f6cf0a7c0887
031eef74007c0008f
03802f9270473f1fa
03bbcfb04034ae61b
03a7e00de05b6d821
0374a06d509e9cf11
02ea10aec0bc9ca10
025520b9f115fc6fb
01aad0b74168dca89
0152007711aced092
00ef0fd211c78d7be
00b51f1851b83e4c3
00a9ce7dc1667ec7a
00984ddc20d5fef8c
00e22d2e3036ff2bd
01033cbb4f7ffef58
010cfce1dec92ec4f
010ecd43de2d3e63c
011dfde19db88df3d
00cbce7cada42dd63
00b78f360dc71da0b
005fbfffce1a6de93
0030f0572ea9fe295
002a50905f273eaae
004db0536fa0ef140
00994045001e8f9c4
00fdef94206b5fcc0
01529ee6c083e0142
01bb4e62507c1fd0c
01f7de3c00472f473
025fadf150097ee84
022f7dcf7f96de2d7
020fde171f908dae5
01c78e582f611d3e7
01601ebd3f51bd00a
00d44ee4cf664ce5e
00098f1f9f7c9d39c
0f795efadfa01dc00
0f0daea83f972e696
0ec94e2a0f895efd3
0e828da97f1c8f8c4
0e95ad19ceb98fdc6
0eba2cba3e501ffd5
0f232c8b9dc43febf
0f6cccac7d02ff887
0fbd9d0fccb88f3d7
00008dbfcc93eeeb5
00359eb5dcb54e868
002b0f878cfc9e7ec
002fb04dad9ade734
0018d0e35e5adec9b
0fead116af431f0c0
0fde7103bff32fa1e
0fa940a0c08660229
0fa5afdba0c750843
0f68cf0100dd70c75
0f82de20c06a30c2d
0f9bdd727000307de
0fa66d180f646017e
0f8d6cd43eb58f9cb
0f6b1cf00e2c3f0c9
0f692d39cdaf0e8dc
0f198deaed50fe4b7
0ee01e68bd54ce548
0e856f035d651e6c3
0e5c6f320dc6decef
0de52f792df7bf608
0da1ff51ce382ff45
0d95df475e50b065d
0d9dbef1fe49b0dfd
0dd73ec5de2a01168
0de36e98bde6e1227
0e46cea1ddc700fdb
0ebc9ef6ed78d0ce8
0f2b0f82bd6ff0a06
0f4840115da9103c7
0fa4a0c0adf760231
0fb8215b8e82a03eb
0fc391cf9f2b4049d
0f8791e59fe6207d9
0f2d51a3d071d10e3
0ecce11840ba71504
0e92705b20fc51a5b
0e47ef7410ab71c34
0e088e9bf02a91984
0e0b7dfc4fa1716ee
0df3dd890ed120f2d
0ddf8d70be0b90852
0e226d95ad51a0119
0e726e43cce72f93f
0eb29f163ce2ff39a
0eb46fe24ce5ff451
0edcb0ce0d3c5f6b5
0ea78193de15ffef8
0e93b21c8ea6405ca
0e56b2264f2c20ee2
0e2dc214ef9131b4b
0e0241edfffa32373
0df8917bcfeb327f3
0e0e11264fd212b24
0e3430e50fa882a5b
0e77d0ddef4e0296a
0efc80c70f1a52401
0f77d0d4aef5c1c61
0fd721460efbf1752
001f9174bf53a13a3
004e21904fbf3119b
0031b1a76032f0dd8
0013b17ee09b31077
0fd8914e90e4412d4
0f4c90d4f0fb61457
0eb1d03400d9c151b
0e56ffa280a7815d3
0e3b7f351fd5512d4
0e152f054f73f0e9f
0e19bf232ecd0095c
0ea87f827e3860336
0efb201d2e0670433
0f58e0cbddfc201ca
0fdf61d17e6470213
0021c2a9ceb9e0520
004b63414f72610ad
004d23c1a05561796
001543c140ec4207c
0fbf83ad1193c2999
0f7c3318e1b9b3153
0f48e2a9c1c353496
0f1751b7f199a35a1
0f17b1423136b33c0
0f6e908db0aa02cd2
0fd2303890437240e
004cefed9fc5f19b6
00d0aff84facd0f47
015e20467fdc605c7
01ba808dd0229fe8c
01cb10a3b0ae4fc09
01aee105e12b4fb46
0157610a01994fc7e
00c080ec41d16ff9d
0058310e61be503e7
0f7f00ba61c230877
0f22e0b9515830a71
0f09509890c340c46
0ed0b096e03690dc9
0f5560c91f8ed0ddd
0fadf11bff2860dcc
003101969f4fd0f31
0108720d4f6f90fba
017822604fcf912d5
01be32ac7060f1475
01e882c93140d1a92
021a728231eae1b7f
01c7c233726b01f04
0147719da29672305
00f8d11512b591e76
0086f04ad25aa1e11
007bafa2e1f3f16c8
0068bf21214090d69
0099fec8a0be90506
011b1ea6205dffcf7
01aa4e7fd0312f11a
01ee4ef1204ade9a1
024f8f49f0b2fe699
025a7fd3a12f9e482
024d2037d1a88e574
020440b4920fdec36
0173a1049253ff2ee
00dd3132d2840fd94
00198136222c603c5
0f791112b1ad70a19
0f48c0d0d12ff10b3
0eff50cd105f512b1
0f6810882fb441429
0fd790808f66610f3
008e7042ef0b00fa4
016c00312f53d0cda
02334ff7afc5f0818
02dc100fc09630391
030860187138300cd
0302afff220b9fe87
02ccefb252d0bfee9
022e8f63e30f2fbb9
01873f1ad333cf9d0
0110ced8e2e2df80f
0084ae7ee24c8f4ab
0040ee31f1980efd2
0011ee2971110edba
001fce23e0724e8d9
0066be445ffb0e535
00ce5e7ec0018e1cb
0128deb46ff8be2a7
014b9f3ac05aee230
01549f9af0b6be750
0106a035e1114ec01
00c6d08a71546f371
006a00b8c1616f968
0fbda0ac611a9002a
0f41307a30c2b06d7
0edf30758045e0a5b
0ee5101a6fb440bbc
0f17cf8cff4a40914
0fbedf20eee4006f0
005c1ebd2ee2afe51
012d0e49ff0e4f6d8
01e37e28cf81cf0ce
02848df450787e931
02d61e15f15bbe652
02b47e37d1f24e4c0
02672e5b62989e2d8
01a49e8c92f0be294
00a72ea962e25e79a
0fce6eeaf28fbeb39
0f190ef4c1be2e9de
0e662f2070e02efc4
0e26df1a00014ee03
0e295eef1f2fced7e
0e3faeec1e963ed2c
0e91cef25e1fdec56
0f1bcf05be347ead3
0f9e0eeb1e6a4e998
0012ef58cecd3ee75
003dff84af666ed78
00195feb4fd2bf294
0ffc200f40349f815
0fe380307066cf918
0f898034502d4fdff
0f3f5011c00d001c4
0f20ffd97fb8c007f
0f098f6f2f777018d
0f8fbf025f3fdfefb
0fc88e907f2bdf991
005cae0a2f6b5f370
00ebfdf7afa84ee23
0136dd9f103b0e8d5
01566dffc0d91e503
01185e3ba17ade2ef
00d1feaab1af6e261
0ff4ef26a1a81e6c1
0f15cfba31865eaee
0e53f01510fc8ee01
0d97b088502a3f327
0d10f093af35ef7db
0cbd909b6e382f9b5
0cd6708d7d6f0fbaf
0d3130390cc06fce0
0ddadfe3cc989f84e
0e90af761cb61f5d6
0f5c6f666d43af51b
002def506e075f37a
009bbf74def23f0be
01066f8d9f9cdf37f
00ee3ff6e07b2f7bd
00cfa03ab0cdaf9a3
00570082a101e00ec
0ff3f0baf0e000396
0fabb0b95090f087a
0f522074801e009fd
0f2170285fbf308f0
0efe8fd58f42507f6
0f426f4e1f07001d2
0f622f116f1dffb77
0f59aea7ff3bbf468
0fa13eb11fa67f004
0f816f012fda2ec05
0f5cff79d0181ea60
0efbeff9f0064ebd4
0e9980856ff34efa9
0e3f61419fa30f35d
0db761934ef4df985
0da4f1e24e663ff72
0d96c1d2bdc0305eb
0df441afdd26f08d2
0e5cc14bdd04c094a
0f0be0ba3d0520a15
0fab1047ed73e0694
00a12ff18e1510506
01106f796f03d00cd
01a90f86bfe8c0354
01cccfae90ea20309
01d87fd6516c3046f
0180d05f01dbd0704
0123c0e2b1bc50c49
006e415b317d20e26
0fc4618090d5e144e
0f3b917a103581488
0ebf2119ff5e912a2
0e95b0caded4a0ff9
0e4c40388e6c10a84
0e6b2fe41e3e200be
0ed82f693e5fdfb88
0ef16f2c8e91ff22e
0f11ff2d0ee57ed1f
0f853f81ff558eb82
0fb3f005ffa5beca4
0fdcc0d46fe7ef012
0fd9d16fcfa3ef6a4
0003422bbf83a01ca
0ffcb23a9f4ef0b09
0ff9926c2eea61335
0036b2560ea091ae4
0079a1cf5e7b31f76
00a7a1599e8bb1fb6
0118c0995f0131e31
0144ffeeff6e31749
018a4f5b1038412e7
01922f1600b8c0db2
0192bf06314010bba
017f7f5e11a1b06da
01316fcd91e380677
00bef05281cad05f2
001c4092015ec07f5
0fb9210df0c28097c
0f251120f022c0ad1
0ed59121bf68d0c6a
0e7460e26ec73077c
0e6d606d0e67f037f
0ed94fdb0e532fdba
0ef4df620e68df553
0f7ccf0b4ee1df109
001adef19f83aee3f
00909f2f10160edf5
01088fc2f09a4f235
0175d031b0d9df7a1
01ca10f840ca400e1
01cd51a5d0e050e92
01e9c1e9208fb1a29
01c6e2323047f2180
0185420ddfecb28e5
014811951fb692b02
00f180db5f79627fd
00aaa00a4f9b2224e
00885f2e3fc861992
0037ce80104570d46
0037ce0a20b89015f
00299dcbb12d6f7fe
001ace11b1aebf123
000b6e7af1b22ec6f
0003eefc71a54ece5
0fa59fa0814faedc2
0fccf03310fd3f5bc
0f7ce0b1203fef91a
0f6ad0ee3fd2afb99
0f6d80de9f60800f6
0f77b0b3aee9602cc
0f7970643ef580169
0f95fff14f0fcfd2f
000a6f78ff65efcea
006d6f2b0fbaafa32
00d96f2f603b0fa4e
0156bf4e70b17fce5
01ac9fd69125801f8
02073044412eb094c
01eb90ca014221094
01dba11400f5519c8
117a7131a09341e9e
203f4080020000001
110fbf8161b23f02b
203f508002000001f
0f0a308641fef11a3
0e1920e8c2fbf1273
0d73e140939c80abb
0d0c11bf53aacfe1d
0d29f1fd3350df77d
0d8ff1f722876eead
0e37f1dc1186aedd5
0efba12aa073af71a
0f72105f6fdff0548
0fd16f66ffb5615af
0fd32e7b0ffd71f94
0f94edd9d0bbe2687
0f3d3db1118542471
0ece1da151eb7174d
0ea56e11720810839
0ea51ed761cbef7d3
0eca5f9b410d6eb65
0f3be03d80364e7b6
0fcb40a93f71eea69
007260e7cef59f2b8
00f060d82ee97fe01
015f207ebf76e08af
01495ff3f051f0dc3
00f6bf514142e0b8e
005c8efde21c502ea
0fdb2ec4c2b07f61d
0f2fdeece29bfe8ca
0ebcaf15c24c2dfe4
0e756fa2e1acade35
0e8c8025810d9e34d
1ef7e0848092af188
20414080020000020
001dc0658facde090
0fe3e0658f903eb10
0f86008c4fc2ff20e
0f2a405b3fe91fc18
0ee6502e6035201ae
0ebfefe6c09e003cf
0eec1fbd10b270277
0ee90fc480906fdac
0f60af9f705b4f42c
0ff24fdd6ff4eeeba
002bb00d0f368e4e1
00a0a00d5e954e1ca
00e7d0239e0d1e0ab
00dbc0260d717e115
00a76fd49d3ede76e
0057bf765d368ef82
0ff1eed74d4e0fa93
0f446e6b1dcfb069b
0eb75de36e1f010a8
0e54edac1ec5f1a94
0df9dd77af24b2076
0db0ddcdafa222580
0dd63e6affce628db
0da3af624030f272a
0d9e2036a00dc22ee
0df01136901ea1c58
0e1ca1dc4018d14e0
0e65824c500fb0d6d
0e9c1242f021b0786
0f011202f01520197
0f59215030216fd2b
1fe2c0b1b04dbfb6d
20434f800e0000001
143661415072c2216
20435f800e000001f
0eec3f8c9efb30389
0eb4ef47df6fa0481
0e900f361fbe40373
0ec26f7b7fd6a03cc
0ec98fbf4fcde015c
0f2150343fe30fe17
0f79c0a29fc6af9bf
0fc07102dfe49f489
0035716960045ef58
00af019e606eff037
00fdc1a3d08eeefab
0143415070ce8f5bd
01910118e0eb3f8be
01d2b07950f710128
020abfcba0cd00a5b
02154f53a0b600d87
024baee3804ef0e41
02448ea54045909be
024a3e6c202a3072a
0215aea2004d400cd
01c4fef480beafa0c
013b5fa95163ef567
00a1a02e01e98f31e
0ff9c100f2827f5b0
0f57b19762d0ef985
0eaec21ff2d1afecc
0e451263b29a6037a
0de85287a1d6808b9
0dc3829fc114109b7
0de8f265d03fd08c7
1e20c1f83f5a905bb
20454f800e0000020
008cb1ec51329e47e
0087c113f0dbae482
0029602c306b5e87a
0fb68f89c02dbf03d
0f180eb46015ffa9e
0eafce239fb850962
0e4f3dc19f5b6169f
0e77bdb3df1952125
0ecc7dd54eaa128a4
0f750e315e87729de
0029eeb56e5b52249
0109bf3d5e4e01c82
01e29008ee7000c8f
026bf0a1fec040196
029c9131bf600f55f
0283717f1fabfeec3
0203e1f1f0356ee43
013fe2143052df088
0014a230f05f5f974
0f4de2463035400fc
0eba025feff68099c
0e1d221fafa851298
0e0a52044f78e1a1b
0e4aa1b34f9e21c30
0ed591929ff1e1b28
0f67210d405f1191b
001b7076e0b7117a5
00f5400a614d915d4
0136ff6de18751227
01619edbc15dd11bf
01218e51310570a6d
10a52e1e8040d01b0
20474080020000200
002871088d745d28d
0088211a0cebadc0b
0100a1472c8dbe5f9
0182b1241c9e7f3cf
0203610dfd03bff75
023200d04d75707b9
027c90618e53f0eae
028c40137f25c12d5
02540f772ff6612f6
01e4bee3b0aca0d17
0163ae5bc1428099e
00c40dd43176605bb
0feefdba21a30ff8a
0f515d9681948018a
0ebdddb5219120194
0e4d7dcb91a4e05a0
0e55be19d1cee074f
0e6e4e87c1dc00cb0
0e95fed8920470e3f
0f4a9f61822a010ec
0fe3cfbb124410f86
009a8fe23243b0d65
01366019a242f0b1e
01cfa037f1ff00a48
0243402281d8f0913
029e601bd181b0504
02b5101d6122b06fc
027f5ff050ca606c1
02300023b0ebc079e
019e400410b810565
0153800930e540052
0098103280eaffedd
0057f03e60d23f9ec
0fd2f05ba0bc1f1ca
0f8a6055f0a36e854
0f5b505a1015ee11c
0f48b0131f934dca3
0f65b0295f071dae1
0f38aff5be7f9dd8e
0f672f8dadf3de8c6
0f6dff5cdda86f416
0f87af2d1dc4efeef
0f8cef14edeee0e75
0f8a0f0f9e9321ab7
0f637f257f5542267
0f736f7b80522285a
0f75afc690f9f270d
0f9b9011619582280
0f9ef062a228b1c9c
0fff90b61218e1210
001ff0c7d1eaa09cf
0060a0b5f15e1065f
008fd05180e61037d
00c0b00fbfe370266
00c27f539f65d07df
00c3ce9daedb90fa4
00a9cdd87e78a13dd
0071ed3a7e84e1e1b
0024bca8de9d02454
0fb02c2d2ee3a265e
0f262c18bf0c225ea
0ed9dc30df98521d5
0e9fac8a3fbf91b3f
0e654d390fb7012ff
0e600dd5cfe180bee
0e848e9fefc0a037c
0ee09f953faaeff0d
0f1d303f7f6f5fa2f
0faac0e01f7c6f9af
0fe2c1464f7eef6b6
001031a94f7aef7b5
002701d20fa71f5ab
004f81b43fca9f22c
0047919d700a8f23f
0fee114660004f1df
0f81a0dd3ff7fef12
0f1380a1e012feeeb
0ecd505b9fd93ef13
0e40b0451f990f3d5
0dea60391f863f994
0dbfc02b2f8ecfde6
0da6a0257f8cf072e
0dcc7067afd3b0813
0dda707ba013a0ae2
0e4dc091004e50ae9
0e8240a85094d07df
0ebce0d750c4fff8f
0ed63114c0900f648
0efcf116f026eed06
0ef2a0ff7f91be456
0ed81159eecdfe0c2
0ec521948de0ddd0e
0edc31d14d199e086
0ea1820a4c821e5f7
0eb5a24e7c116f2d4
0ea102583c10cff26
0f10927ebc510097a
0f6ac276fcd3d10d6
0fee322fcdf3f1758
0058c1f26ec6a15b8
011ac1669f9491240
01cf90f1907d30bfc
024c604950e700532
02ae5fb481490faac
02cf9f01d1750f359
02b1bea2a13c2ed3f
02d03e5b81396eb5f
028c9e6a010e4ecd1
02147e89d1007efe8
01bc8f0540bbcf5c9
01497f7e6118ffcc1
00f3503191326019b
00c280d4919dd0467
008a0188f205d0608
006ec22ba23bf0411
0092d27be241602bb
00cae29962778fbd8
00da227b52145f94f
0141822021dc8f384
017101af516c3ef53
0168a0f4310deebd6
017c907330be6eaf1
014fbfb3f08a9ea21
013b5f43e053fe8eb
01078e9c50184e781
00c16e241fc04e29a
0090ce3ebf888e0f2
0066fe497f38bde5f
003fce79af054dc46
001c9e960e7ecde93
00068ef24e2d5dfcd
0ff76f2a9dcefe66a
0ff43f3dcdbb0f01b
0fc67f670d98afa37
0fa09f877dff40468
0f763f615e94212d3
0f49bf6cdf61e1df2
0f014f43806a72345
0ecb6f2b2127c23e6
0e98df3f71e9520b1
0e782f1bb2a581bc5
0e6bef45b2e17161a
0edb1f6122de20bab
0ef71f78c299c0802
0f959f9e023b20103
0013efaca1b7f0169
00c08fbbd129906b9
017b5fdd607910c53
024c0fa91052c141f
02a2ff8c001d11d1c
02dbef3ab04a6240d
03102f1aa09062814
02bf5ef700f89287c
02685ebe4177c235b
01c78ecc71b901a85
01148eb0f1b6a0f45
00217eed91b2d02f2
0f9c9f66e14b4f919
0eb23fc800defeef4
0e55701fe0358e891
0e03e09f8fc66e46c
0e0470ccaf4e3e521
0e2381174ee03e81d
0e9c9135deb2ced04
0f09c0ecdeab4f304
0f6d70eb2ec12f725
0fd6e08f1eeeafa94
005590281f24afd4f
00a92f817f52601a6
00b69f31df62202e1
00ceaeca9f85b0415
00aa3e862f8cb072f
0031ee6aefa050efe
000a3e79cfd77137c
0f673e585fbdb167a
0f0b4ea92ffa9196c
0ea3ced50039c1a10
0e4f4f073061b1b68
0e224f4e008f91882
0dee0f5ab07b51248
0dd20f3aa04350d08
0dc83f22bff9d05cb
0db0ef0fbf93600f9
0dd5bedfcee31feb7
0dc6eeae3e25cfeac
0dd52ea36db150110
0deccea56d476072c
0e08aec93d0010da6
0e3fcf486d4181567
0e951f9e4d8d11eaa
0ecca01b5e27f1c39
0f4760c30ee081c91
0fb76150efa3d1872
003231cf7071b0eae
00c6123780c9901c3
00f7e28f01082f58c
0167e2ae710eaeafb
01856265f0b96e0e8
0188822910460de04
011691c83feabdcd8
00b7016e4f807e1aa
0015712c7f225ea85
0f9520ed0f41df318
0f0ee0be2f68afdd2
0e4ff0912fc8a0490
0dfa40c75048c0a29
0daf10ea30d12096d
0dd35178e13990902
0e10e1d2f1ac6047d
0e979234219f2fc8e
0f2ac27be17e7f4c4
0fcc52b9c1297ed20
00a3b2e950a6ee982
012572a610046e58e
01afb26b0f803e4a1
0222323d0f06fe39b
025261cb7e91ae4c6
025d614c5e72de5ce
024230e1edf80e920
01e9d070ce1e8e9a9
0176fffa7e0f2eb58
00fdff94ddd91ea17
00e28f605de43ed2f
006a4f244dbb6ed18
00470ef00d9bef20e
00422eecddff1f6ef
00525ec72e4cdfe2f
008e0e91ce78904a5
00dfee4ccf30b0c41
011d6e448feb211e2
015f0e3c50cc4142c
01a4ae16e16fd10f6
01ac9e3e022bb0d0f
01981e3dd2a5f06d6
018b8ea552e3a0027
016aaf0c02eacfaf0
016b4f6a02720f44d
01431010d21f8f37c
00ea309921b19f5c1
00dc5105614c6fafa
00e5b16020e0302e1
0104f16210db70c19
00fcb180c0e941145
00fcb135b14ce1766
010b60c3a1c17196e
010a5060722531477
00e6cfb3b27fa0f71
00b07ef6b2a2401cf
005a8e543298bf4aa
0ff72ddc121bbe58d
0f79ad97b17b8dbe9
0eeeddbc40aefd340
0e965dcd800b4cf7d
0e446e3b3f110d02c
0e226edf2e759d546
0e096f815dd70dfce
0e4240325de01ea9a
0e90d0b53dc88f4b3
0ed981374e411fdae
0f2b91a50eab1060d
0fafd1b3cf28d0938
0012b1989f7b00d92
0031f13c000670ece
004fc0c00065d0f78
00789029d090a1009
00923f4f30976135b
0052eeb9a0cd2161b
003c6e4270ccf18bb
000fbddfe0f841b63
0fe8bda400f7520d2
0febed7f6110a1fff
0fdced8dc13852296
00141db15146e2258
00458dfa9141a1dfd
0078ee34710801a4f
00a6ee9a00ac61682
00f45ebf4065d126d
00df0ef8efdc1125a
00e36f41af8a71292
00b6bf816f507179e
006e3fc64f48c174b
00407ff77f4cf1a64
0fad20468f89e19e2
0f4170851fe8c1826
0f0370a48069c1332
0e8d80d8b0da80b07
0e74311d90fd5ff4a
0e71712ab125ef1f2
0e89d12e10e46e86e
0eddd0fe8087bde12
0f1430b42fc22dbf9
0f70b06a7f21fda23
0fd97fe20ebc8dd9f
0fec7f825e07de75f
0ff46f26fdf22f4ea
0fe5decc5dfefffa2
0f94de75de8240d2d
0f312e716efd0145e
0eb58e9dbf8b91ae4
0e098eceb026b1c9d
0d770f4a00dbb19c8
0d0a6fdf7102213ff
0ccab0829115b0861
0c83b10c10f2d0252
0c7e61cc40750fb6a
0cc4423d8fd02f5b1
0d2fd2668f2b1f47d
0da7c26c2e8a8f56a
0e757253de1e7fa2f
0f1972021da2dfca3
0f90119ecd87202e0
00285101dd8100606
00af706f5d99f06a2
00ff6ff5ddbf7074c
0131afca5dfd007b9
01716fb0be31301d9
0184dfcbee73a019a
016a8fdfce7b20055
018720519e8ccfce8
015be098dedf5fc4b
016f31047f379fd08
015b91759f933fdff
016d51df60160fe6c
017e1215106d4feb6
01463228d0f03fad5
0147d25041367fa30
011fd21a818b4f4ad
00c061e6d195dee8c
00b841a7218a5e9ee
005dc175115c1eae2
0037115340ffeec6a
001fe11cd08a7ef40
00191104b0578f55f
0031e0f4a043ffcef
0077211170606043d
00ee80fd70a100b89
014150ee10dba0dad
01ce40b46166409b1
021f70b491a8d06e7
0279703f21d54fb2a
02b1d00871f54ee21
02d13f84619d7e0e5
0275df0a4114fd79c
01f4de9420543cd38
01734e31bf486c777
00a59dec1e785c967
0fde9d9e3d8bacc3e
0f29cd93bd314d8fc
0e8c7dbbfcfc8e50b
0e0c1ddced003f231
0dcf0e449d59efc42
0dd5ce989e1b30694
0e1ddef47ec960da9
0e8d5f187f8c30edf
0f3e4f61303530ed8
0ffaff7c70d7d0b6b
00b81f77212c306c9
01767f4f315f9052b
01d4bf27718af0402
02430f080164f0433
02620ee4214cd09d2
02813ed9d14ce0baa
02017ec1216561182
01d00efb819fd1770
012f1f1071beb1a20
00b88f4e61d2e1c92
00185fbf61e971b0f
0fc320037229a179a
0f71304141eeb1590
0f450064c1e0310b7
0eff907b217bb0f46
0ede90872166e0ab9
0ec65061f13be0943
0ef2a02420f61076e
0ef02fea10f8704dd
0f025fb5c0f3f0474
0f083f9b51153008a
0f1cbf94a13f5faca
0f025fb461228f2ac
0f245fc731121e9bd
0f35500950cd8e169
0f63006fb04a4db2b
0fa3a09f1fadfd629
0feaa0d94f1a0d746
001fe101de895dc9d
0058a0f29ded5e537
008360c12da92f2b9
00d700504da8f01f6
00aedfec3de091118
00890f482e6fc1c3b
002f2e841f4c72819
0fbf8df00011b2b6a
0f6f5d7610db32adf
0eea0d0cc17a02818
0e5d4cc941b361f19
0e1b9cd1818db1739
0de2dd00816780f46
0dd18d5810bf90869
0dd52e29703ef0770
0e322edd3f7700af4
0e7e3f7b6ee1f0ca8
0f1e3036de70c148e
0fe1b0ccbe6001b2c
005a31137e53c2219
00d4316a7e8d624e9
01246163eeeb8244b
0123a1a17f6f01f65
012be157efc0a1b76
00d2111d6fec912e1
009650ec40211099e
0ffc70b3a011e00f8
0f40f0831005df7c6
0eccf0715fc65f496
0e6af07abfa51f315
0e1c50704fb52ef8b
0df080a66fa02f00b
0de4d09eefa94f176
0de600e2efe13eed9
0e27f10affd70eec4
0e7021054002eef7a
0ec9a13630109ecb8
0ee78139ffe9aef77
0f35514bbfcd2f060
0f6181547f94ef48c
0f68b1870f77af6b1
0f67f1d47f63cfe27
0f51f1fb0f39e0453
0f40423def72e0bbe
0f2b827a3fd770e09
0f6ad297efff30f0f
0f8a12ae005450d36
0fcc229e709060933
0037f289c0b160032
00a7a219e0671f621
012171c5c01d6eb0f
0187f0e54f8a5e1aa
01e6002a8ef23dbf4
021acf594e0c6da95
02528ec7fd663de08
026c4e31fcb36e284
02252dd04c961eddc
01f8fdbadc7ddf8f1
01ce0de07ce7c0328
01712e53ad9cf0c9d
01466eb8de7450cee
010f9f7f7f5780eaf
0106505a003570bef
0117d0efd0f6905b3
0142f19fb1683fbd0
01988200b1789f457
01b6a26ae1479edb6
02121220c1618ea14
020ad1e2612d5eb19
021d219160be8ef01
022d50db10a74f524
021b204570c55fe6a
01a9bf7ed0d01054e
015a4ee2e12950c5f
00eade6bf175f10c5
00b2de16a1b9e1094
0046fde7d1eee0e24
0ff9fdd5620f7069b
0fdade10321a3037f
0fb88e35120c0ff89
0fa14e9321d90f620
0fbc5ed22181bf527
0fb33f1e712d9f1ca
0f7fff33a0e1feca0
0f978f81e0b21e99a
0f529f86d072ee684
0f2b8f73c05a0e317
0eff7f8f4024fdfb4
0ea1af6f3fd07dcb7
0e3c9f71afbc0d913
0e0c8f851f5a7d873
0e202f735ece2d8ce
0e320fa6fe78add2d
0e3a8f839e2afe3cb
0ec52f925dec2ecdc
0f328f8addde0fab8
0fdbdf6c2e2ae08a5
0070af62cec9413de
01246f1baf8e21dbf
01c10ed0a043b25e1
01fb6e86f121f2895
02004e6451c9a262e
02296e20221db1d6c
01c77e1a8296618d1
014fae3c328601335
00e2fe7ad23710d2d
000a1edd919df0b18
0f619f7470ebd0bf0
0f16d016f06ce109a
0e7c80a0f00b417f3
0e530124efb0f1fe8
0e504195cfc2f27a0
0e7e51f5a022b2b9f
0ea5a219409b82ec3
0f26d20ce11022adb
0f7a91a4e1ad022ca
0019015321e051781
005e209c41f380a4e
00a6f01731db1fbb5
00b88fa77185cefd0
00a9ef0f110bbe8a2
00731ec590554e114
003b0eb5bfcc1ddd6
0fed3e734f554df86
0f814ebabef7ae482
0f206efdbf044e939
0ed97f221ec2dee81
1e808f7ecede2f45f
20674f800e0000001
1e4f4fbef0fb5f894
20675f800e0000200
0fdb5183fe266021b
0f6f111afddccfd60
0effb0b1fe1aff357
0f20c05f1e8bfee2c
0f44f0630f4b4ee12
0f5f909db0309f614
0fae60ce90b34034b
0fa081545110a1163
0fa3220b60d051ef5
0f91f260604572a13
0f6e82bc3f8ae29a7
0f5302ef8eeaa26e5
0f4a92c16ea7018c3
0f759299eed9f0ca6
0fa582642f568fe15
0fe9722650548f481
004341f2e1641fa41
009441c1a243dfd46
00a2a1a2528fe0bd8
0085715d5251c167d
008c712011ad01d9f
003390bd007fe1e18
0ff6a0585f86514ce
0f9e3feeff2b70417
0f8dbf794ee28f095
0f8beeffdf445de68
0f918eb1fffccd5c9
0fb9eedb80e54d621
0fd41f0c619b9ddef
0fe74f9011f19e988
0fda2023c1b9efdd9
0f85909d60f2b0afe
0f42413b0ffb3124f
0edcd1468efab129d
0e5141647e29009ca
0e49112abe06402dd
0e3640c30e319f496
0eae6026deca8f2ab
0f462fa0bfa29f658
001c1f61605bdff86
00ffcf7870bdd0fe4
01f2bf88e0bc41fd5
02a15fbd606872d00
02e5404e1f7f434b5
02a800d4fec583993
022b01103e4fd30ab
015f0120be0f5265a
008190caee1131aa0
0fbbe0518e8981346
0f096fa16f1fd0e61
0ee11eb86fa180d96
0ec0cde35fd5411cc
0f3eed78efe291438
0fc4ed798faaa14a1
00582daf7f5e10f24
00e13e75eefa30a7e
01253f641ee03014e
0112b0813eba4f695
00a971750ea56ebb6
0fdd423baef75e325
0f3d229a4f176df48
0e82b260df411daea
0e277205bf3f2db3d
0df0a1478f300d95d
0e4800319f415d8bc
0eae7f9e4f0aed64b
0fb7cef71f20ad6e3
007a8ea42f523d5c7
0144aeacaf998d74c
01c4fef74fdd4dedf
01e19f63fffc7e785
01796ff950011ee5b
00ef0044bfafef50c
001190543f807f9da
0f018012df801fcd0
0e2c8f803f41dfab0
0d8c9f11af785f9d0
0d306e675011af72b
0d23eddbf0a3dfb4b
0d658d8a1121c02c1
0d9e3d84c196e0c6e
0e3e9db9719dc1a3a
0ed67e1d617f9273e
0ef52ee620d35296c
0f2e2f4f601f1272e
0f1150108f7341f23
0f0a802dbf56714e4
0ec980482f6e102c0
0ebe90221007cf8a9
0ed29fc220cbbf0c0
0efc3f6fe181df1f5
0f42bef3b1fdbf899
0fb6be8171e7f01b4
0ff8ee18018750a4a
00322dd7907eb0edd
004ddddb1fb460daa
00624dbb6e89b012c
006a3d954e10bef0e
00231d910e0a3ddb4
0fe94d622e69ed10b
0fd79d5e1f6fac8f0
0f93bd27d0433ccc7
0f6d4d28a0c8cda0b
0f708d4f91112e93e
0f8bfdcbe0e6ffad7
0f7e1e47301cf07d2
0fa30ebfbee480d3f
0f7e7f4a6e3e90999
0f597f965d9460067
0f56eff77d880f520
0f2150268e1ecea42
0f223fed5f14ae3e8
0f601faf6024be849
0fee0f8971063f5a8
00722f488173c05c5
010e3f17917bf132f
01c8bf1040f3c1f9e
025caf58f074e21a8
02a22fb17f9f51efe
02bfd015cf4ab14c9
025fa093ef4b102fc
01c8f0bb3fa8ff736
00fd60af20745ee11
0023906e915ebe8d0
0f68b00dc2193eb4e
0ed2af54f2762f290
0ebc4edcf2645f692
0ed4be5b9238efe36
0f4dce1d31af7fec4
0fb70e6a513e0fb57
004b6ee380c87f350
00e8dfd940a13e9d4
00f1a0d960ac1e405
00df31e0d0e6ce23d
007512d8c1467df2c
0fe2234be18dfe244
0f33e36351a4ceaa8
0ebb130f81818f612
0e7152433119afc42
0e7dd186b0c4c030f
0f0310509091c052b
0fafdfc5205f506c8
0082ff372023c0af0
016d1efb106061008
022dcf4e3033e1890
02874fa5502261df1
025b303f5ffa12358
01e730d0ffc7a26cc
013ee144dfac42617
002321682f6642707
0f1c01227f6f6229b
0e7a3098ef7f120bb
0ded8ff13fed61f56
0dd76f71c01d920fb
0e10fee1506152137
0e905eb6405552674
0f6b0ecc401d52812
000eef4b4f9dd2638
00918ff32eecc1d81
0128b0c81ecdd131a
013f71858ea34014b
0139521e3ee0cf360
01063263ff8f5e643
00aba286801fadf3c
00829242a0c23e217
007e4196012efe6cf
007c910751349f1a0
00f77072b0d32f944
013d9ff3f0179fbd2
01b76f8bef365f895
0235ef9b8e9e1f029
022faf95de448e52e
02346fa08e925d966
02247fe3ff31bd2b3
01d37017dffa9d2e4
015eb05a4104fdd94
00dae05db188fed42
007f606f5198b0412
0046b08af141214b9
002de0aa207662397
003830c8ef52826ce
0038b1010e9e12509
00349174ce2f01af6
005fc1d4be3ee0cca
003dd230ef12104b3
00787257cffb2029a
005be27b20fd808ac
00567268b1b5112a3
00a9624171dfc2366
00c481e3f1b1c3076
011ec187f0eab3af7
0186816a2fdd13918
01c251129ed9330f3
021e310a9e7b81e37
0226a13a8e8370ac3
01e05153defa6fa25
0150f1861faaeee96
00d1918e3073bea74
0ff00160d1387f07f
0f3d60ee413e9f9fc
0e777092311a1ffeb
0e14800ea06760945
0e10df7b9f8cf082e
0e1baf10de8bc00ee
0e7ffefcee3fef993
0f0a7f3a9de6ced47
0fb0cfc5ee1d5e4fe
0ff6b0806e3f6df2c
0fe9915d2f1d7e2b9
0fdb121bbf57ae810
0f8ec29a0f86af127
0efb22ba0f5b0fcff
0e5f426e0eed10485
0e2991f20e742092b
0e0380f95e53a0b15
0e116ff31dfba08b9
0e9e7ee77e01b052c
0f7c2e34de18d02af
00585dc47e94a016e
011bcd870ed3f01e6
01b08de27f0ef070e
01cbbe6b2f33c07ef
018cef143f564084b
00e08f810f48f062c
0ff4cfe62f5c903a4
0f019fe43fc1ffe08
0dfc2f982fed3f916
0d5f2efa303e3f639
0d202e3eb0ba9f545
0d23ade2d0cf2f610
0d93bd76e0c57f2d5
0e3e3d58d0a4ef2e7
0f399d8b406e2edeb
002a2e4670603e691
00a57ed3b050cdd35
00dbffd140a14d694
0119b0a731151d175
00cc812e51951d374
006c013501f63d9b0
0fd0f12452091e147
0f9c20d221eb7ede1
0f67e00d71683f897
0f7c3f2f2098ffea0
0fb97e578fd090111
004afdde7f48cfb7f
0098fd966f171f444
00fb0d9abf350ef36
013a5dcaefad5eeec
01127e25205d4f26e
00aaeec850fd4fc1a
0014bf13d11840e68
0f96af538102b204e
0ef0cfb0305d72c91
0e644fb79f6b9332a
0dfecf8cdeb4f32dd
0e032f876db7026f2
0de71f97bda031a79
0e33dfad0df1509a1
0e7c0fd91e9ddfc4f
0ebb601e3fbd7f747
0ef4903650b79f8e3
0f43a088f18840225
0f5d608621aef0bca
0f76f0718155b147e
0f7cc0627041416f8
0f91c0132f7ec1179
0fc34fd6eed2c0430
0fe71f77ce652f02c
0fff6f22deaebd96f
000b0eea8f927cbf4
00106f0280713c222
0fe0eef7019fcc3e3
0faf1f0c822bbcf6c
0f434f226284add87
0e843ee39216ee93e
0e097ea3317d5f657
0dbd2e75407a2f6ff
0d7e8e2d3fccdf508
0d867dfdaf291ec29
0dd13ddcbf2dce22b
0e5c7dbb7fb35dc33
0ee25e3ad0525dc39
0f4f7ed7710aae447
0fd90f7f61874f20e
000d2039f1b560297
0ffb60d8917d7131d
0fc4a14b511b11f86
0f74a144b097f23f7
0f2340f7aff242656
0f2ae056cfb131e4a
0f36ff9b7fb031835
0f838e988fe1614df
0039adff50684107a
0105cd7980e25142a
01b6dd33f1578158c
02616d85217f11a2b
02c8cdf3414611cc2
02ae2ec9013841d42
025f7f71b0ef91baf
01b7202f30b591799
00b5c086a0daa0f7b
0fc7c093d0b210866
0edd504da0e8504de
0e5d3ffa310120172
0e4e6f6db0fde00ab
0eb1bf1090e1901a1
0f64cebbe08b80003
003ceef250554fa4c
014d6f62c001af741
020be03d3003cf416
02bf812190154f39d
02e27219e030cf4f9
02b712c9e04fafa2f
024fa34190296ff80
01b6132dafcda0881
00f132fd5f61210f6
0091624d9ec4e12e8
00678175ae377133d
006ea08afdd140e4b
00d8efb59dacc050a
01253f3dce21401b2
01b7bf0b9e8eb0088
0206af23df20dff7d
0242ef931fbfe0b47
0210004ee00191444
01a9a0e9ffe742039
00f7319edf74f266b
002f31ec5ec022a11
0f82520a7e5a52203
0ec321eb1e0341479
0e79a1bf1e0f5052f
0e7811907eabdf432
0eda81406fc11e93a
0f32c12cb0c10e669
0fbae13671c6eec48
002f41526267af592
00d9a172f27090083
00f081af720770c9b
014731e7c11840d61
013c3201b04880850
012d61d01f912fd4c
013551614f5dbea66
0107b1042f96bdc79
00f3109c5045fd3bf
010f5004c1214d44b
0109afe131e8ddc84
00d93f9f6246bed6c
00d64f91921f300dd
00a9ff9a7184b11e9
004c1f98705de1c77
0fe94fa37f1942100
0fb5ef9f6e2871c6c
0f5dafadfd72d13f6
0f301f91dda0a064b
0f66dfab3df2bff84
0faecfaa2ea63fd9e
0009efd3df6ba05b2
0063b02a0fe0412a2
00e6f0addfe7d2262
0137d0f86f6ba2d7c
014911915eebf312d
016861fb6e10f320e
0138020acd4882980
00d6d2101d3cd1bef
0096019b8d67c0d7c
007ea0fd3deadffb6
00a2305d8e8f1f83e
00c91f6c6f5a8f17b
01568eebd0090f356
01dbae7e50333f8b8
022bbe7e603a1fa6e
028bced1f0171fa71
02880f53cfa67f5f6
0233d0181f7c1ed4b
01b150be2f4a3e602
00bd012e7f62cdd71
0fb3316cbfb54d762
0ec6117f0ff9fd3d0
0df8c12980619d1f3
0d821081305d6d4cb
0db3d013908ccdcd2
0e198fa7c03eedc2a
0ec72f937003be22c
0f94af9f9ff7ae29c
008b30022feabe4ea
013cd0b87ffcee702
019f119380049eb39
0177f2536ff9df4a2
010952ceb00c4fb7d
005412fb9fe0603d7
0f9b02a49f8490579
0ec8a1f85f5030756
0e4020fa4f1470643
0e20dfda4f1fe043b
0e2fceda4f7920221
0e864dfb1ff9bfe90
0f0bed843084c0288
0f949d5140e340a61
0fe12dc2814561164
00013e5fc11c218fa
0fddaf3660c5f1da8
0f32dffce05031aeb
0e78d0460fe47139e
0db3d0937fab2075b
0cd750888fccdf9cc
0c738047a07c0ec15
0c356fcf511f1e559
0c696f4191edce352
0cf66f0e7290aecde
0d94cec752d40f50b
0e44de9f0289b01d8
0f3d8ee2b1add08c1
0fd87f3090c4e09ad
0050ef6e0fb210581
006abfa58eeedf8df
005c7fce3ebc4eb68
0ff5afb74f026dc98
0fc03f33dfbb4d645
0f735efa0080fdbf9
0f29ae89a1302e740
0f288df0c13d4f82b
0f117d84410730990
0f278d55601cb19cb
0f40dd32ff0161d2b
0f4a8d61be0fd1d49
0f199da48d4891172
0edf4e268cfc003cb
0ed80e591d4dcf4d9
0eca8ea29e3dfeea1
0e9b8ec3bf74cecd9
0edddf0a206adf55e
0ed2bf51d1115ffca
0f32cf7f815110e36
0f84afd81107d18e3
0ffd002be07331ba0
004aa069afb7817f3
0049d098cf6e80ca9
008330e6ef555fb5b
0050d0d42ff21f000
002430a8b09e8e155
0019907991a86dced
0ff2effc129c7e030
0fec0f54235bbe98a
00185ed4237a2f3e2
00675e7323261fd53
00a4fe5e529d90047
00f05e85e1d8d034a
01330ea0a164cffc8
00fbaf4341170f8d8
009bbfe88103cf062
0ff5705f611bcf07d
0f17c0de516fdef13
0e7691038192ef6fc
0d959100318adff72
0d3a40a1313fa0acb
0d3a3041c0db9139b
0d750fe7905e21a8f
0e0def693fb1b1da6
0f0a6f51cf4971ea7
0fe62f8cfeefa1d27
00df90070efa41f97
0178f0a32ee361f2f
01b781334ed2121e5
018fb1f12ed572459
012282434ea6d27aa
006c6229fea4825a3
0fc7419f0e7b222af
0f3090d82eaa41c0d
0ebe0fc56ebaa17d0
0ecc9ec7df2b41355
0f183db3cf800110f
0faddd269fd7e0fc8
0065ecef401ae11bc
00e7fd4afffa51020
01596dc6bfc7d1183
015feeb60fa620bcb
013eafa76f44d0520
00a7d06b6f373f591
0003c1172f724eb15
0f56318fcfe14e261
0e8a713db083edbd0
0e4100e78149bde00
0e76f04d618eae45d
0ef22fc051b72f0d3
0f942f864145ffb77
00b16f3a0089602b8
01ce8f486fada049b
02a25f8f1eb2bfff3
0332dff46e4b9f5a7
0376e09c6e474ec7d
036c00f75eb3be365
032f313b7f588e0f4
02950132301a2e833
021c610410832f551
01a0205d00c090a76
013b4fda005cb1b2f
011d0f78bfc7025bd
0115bf06cea192a07
0139def10dea92661
0146eee24d3af19ae
0157bf4e9d7d20b0b
017f0fa6ee184fdeb
0165b04f1f14cf6e1
015820e12020bf6b8
010691660140201c1
00dce1a811c290c2e
00abe1cde1b0f193a
00af32143134021b4
00cc2218405b1264f
012401ef1f8e51f53
015052066efce108e
11ac02336ef9ffe25
20875080020000020
00f99f89d0c030447
011aff0ac10a7fa5c
00eb0eab109e9eb70
00b23e876021be2ee
005dce6c8f224dc84
001dee661e2eae076
0fdabe6d5d5f4e849
0fd66ea8bcb3df5b9
000b0ee7bc8fa09ef
004c3f29bd0451bd9
008c1f18ed87826cb
00cf7efa8e96f30d0
0106dea86fb6f31d0
01651e3070b432de5
0137bdfb1148420d3
00ea2d8001c480f10
00b28d60f19c902e9
0041bd21e1352f535
0fd88d4bd07eaf13d
0f53bd695fe05ee96
0f096db84f28bf292
0ec5fe518eb83fa16
0ec91f1a6ea0f04d7
0f1e2fa77ea0f0e33
0f84a03b2f01b12f4
0fe8e0af2fc48169d
008ec08cd033d116e
013ec09df09b00af7
0194d04b80ab104ac
01de3fdc209bdfe84
020c3f6f70639f6bc
11b76ef33fb3ff1cb
