20190000000000096
0077dfff805ebfd4a
00766015ef568f718
006fc02bbff96f99d
0064c03fdfb2ffb78
005820519f6adf616
0046a0615097df6e4
0032906ce079af6cf
0025e090cfba0f444
000830780fe45fabb
0ff080777fb88fb4e
0fdb5071a0cd7fb27
0fb6b0839ffc2ee5a
0fb3905ca06d6f2ea
0f7910712f9e4eec4
0f664054ffd1dfd66
0f8e5025110bcff16
0f89300e9026ffef9
0f69aff680e5df6c7
0f6eefdbcfd68f6b2
0f92bfcc80b0a0a63
0f9edfb9c01800696
0fad3fa92f3fd0835
0fbf2f9aa039f0a76
0fd30f91000210993
0fe8af89e01d50308
0fff0f886fdfe06ff
001c4f6c6050c0792
003f4f5c6fc020e99
003fdf999f8d7fa3b
0077bf7ea05ed0e27
008ddf98300680c59
00476fde302380c39
004c4feba002506c6
00af0ff4503270a4a
00ae1013dfc5d0b92
004a5018706960ecb
00be8067104980085
005c904bcfcf0fd2b
004d605c0ff79f5ef
003a9068f00acfe8d
0025a0722099500e4
000f8076b07f6f7d9
0ffa2078409b1fba8
0fe2907550a00ff51
0fce706d1fdeafa49
0fd1d041303ecf7f7
0fa940533fd2d00ee
0f6bb05ec10cf021b
0f5df041c07cafa73
0f6ba01e2094bfcbc
0f884000b018d0378
0f3e6fdd60b18f768
0f5c2fc11082dfa21
0f9a6fc0b0bf7feab
0fa6efaf60d24f4cf
0fd14fc0afcdcf51a
0fdcafb890a24fb77
0fe12f8beff390bf1
0ff50f6a009defa58
000d4f88ffd0801e9
00233f8c9f6bb08c8
00387f960f89efa66
004b2fa25f4f00945
005acfb23fc350296
0067afc50f41100f1
00724fd8efda0f3d2
00777feebfa8df196
00aeb0089f1e80481
0075301bef330fa4b
00a070480f0ab0317
00a10071ef361fbe3
00546055eff40f648
007840b48f5d8fa60
0060b0e90efee04ee
002d40d3dfd430638
000460ea9f643fae5
0fec10764f88b03d4
0fa830ec7f08afd8e
0f7510e4df39f04b0
0f6db0a16f72f0a98
0f9ff047a0484ff59
0ef4c0832f97a0014
0f8bd01fcf9a9fd2d
0f87a009ef8ea0872
0f88bff29f9beff77
0f6fbfd41ef8405e8
0f95efc81f96efe63
0fa27fb4901900e18
0fb1afa54fe8f088f
0fc3cf97df354041c
0fd97f8eef96dfdb0
0fe8df6b1f32102fa
0002bfb0cf3270b64
001acf8b5fdc703ed
0030ff923f914ff60
0043cf9d1fb6a0902
0038dfc92f5a4ff99
00645fbd6f73c0094
008b5fc4bfaf60532
00753fe6defe20d08
004edffe0fa9a0890
004d500d3f1080951
007090297ff1c03fd
0080f04e5efce0dd4
0059204fefc30fe1b
006aa08affcfc058c
0022b0458fbf60603
0029508fef7bd08a2
001400d91f24814b7
0febd0c42fedb0479
0fc230cfcfa5d08fd
0fbb3085f01e510f9
0fb5e05e00115feb4
0f6c7081bfddf0440
0f6810594fb1b0566
0f122053bf97a0cb8
0f8970123fd9a13a2
0f883ffc3fe3b109c
0f54efd8801eb06a9
0f927fd01f6d20c22
0f5d1f8fc008a100f
0fc7cfc79064006da
0fbd3f9c800240820
0fb2cf4ab06470c60
0fd51f3f402ff07ee
0ffc5f882067308c6
00131f89800770415
00288f8f70a250059
00593f6900a3e078d
00635f8f3085e08df
00776fa5109f005b4
00afefa6d09af012f
004aafea704daf8f8
00c3dfed90746ff22
0077200ae0bf2fe5b
00be5035808c0052e
006b703610b07fcda
008aa06b30cc0f8f5
0063407140183fa46
00282042f0779f9bb
0032a08c91002fcdc
001ed0c280acefa6b
0ffa40ae90aa6f802
0fd080d38fefef7a1
0fbab0a1403d8fb7a
0fac107c705c1f542
0f4d90b210a20f65e
0f5d6070109bef10c
0f76603c3ff3fec1a
1f8b601b0fc1befde
20226000000000096
00c7e0003fd42f6f4
00c640186f4f50232
00c2203090a59ffc5
00ba9048204defc10
00afc05e20a710531
00a3b072d0f31ff34
0093c085bfeb1f433
0082e0971007b083e
006f00a64096df935
0059d0b311070ff6a
0050e0df413a6fbe7
0021a095b0941fbb8
001600d990721f295
0ffa10ed2096eeea6
0fd9710ac192ee1c5
0fbd10f52f95cf399
0fd14072e0b6eec4d
0fd740493f1e6f44c
0f5fa0d94f942ed21
0f45c0c2eff21f30c
0efbd0d66ff73e9f0
0f96f041efce8ebb6
0f74d041df4e60d67
0f41e03f7fc8eeca0
0f17402e8ec30f108
0f67600bff6cbf4eb
0f12aff50efb7e177
0f4fbfe2ce97cf712
0f1b8fbc4e84a073d
0ecb5f78ed5a70600
0f670fa50ec15fed9
0f08bf40ef28d08be
0f63af64ee8d70d34
0f786f53eea9f1035
0f854f35105c61b70
0fae5f49ffe230a11
0fac2eefdee5d06f0
0fdccf3adfe48147f
0ff29f137031512db
000e2f38201580800
00419ea8c03fc1198
004a3f1e109ff036d
007deef1402931d88
005ecf68506d91680
0060ef890161ff654
005a0fa9a0bee11ae
008f7f94c0cc813d2
0099bfa750ec30a46
004e1fdef02c2fa74
00d33fc3b10260d1b
00b0bfe382101fbe5
01384ff7513c3fa32
0098900e4189e0e18
00d5a02df1ac0f4c6
00cf504800cffec5c
00c39061a0684f85e
0047502ec1555ff7d
00987080e0649eec5
009390a160d6df118
00308045306f1f68c
006970c09f839f0bd
004a20ba0fec0e9e5
003680d490169ed11
001a70c60f5c2eae8
0002b0fddf6b0fc1d
0fe500ec4f833f3de
0fb7712eee2adf513
0fd4d0738ea0ff787
0fa360b13eb9df47d
0f7960c3bee19034e
0f61a0b0ee6630c58
0f7a1075cf1320f4f
0ecd10d1cef0301ed
0f2d606c8fd4a0670
0f8b202b0ee6a0dbe
0edc9044cf79809f9
0f38f0166f6521b3e
0f839ffe0fb1e0c0c
0f680fea9f8d8095d
0f6b8fd92ee5d06d7
0f5a7fbd209c91770
0f403f96700d0116d
0f4dff80006151a34
0f45af532121216b4
0f9d4f8a315000e46
0fd11fb7b087cff7e
0fa83f4c310b3073b
0fa80f0080c89fd63
0fe04f69109370906
0ff48f8571be40a3f
00075f378132ffa26
0025bf1671064f64b
003d7f2d005a4fa1a
005dbf25a0cb0fd0d
00973efd91629eba8
006c1f7240797f58a
00b1bf4a30eabddd5
008a9f90bf316fd71
00bb0f8d605dce368
008c6fbecfdb1edf2
00522fe62fa34f636
00af9fdf6f905fb15
00c7eff34f774f10f
010df010500eaf5de
00c4d0241f794fe54
00d1d041ff36fe902
00b610530e56ff930
0098b05d9f59d011d
009bd07ce06c409b4
008c008f11261fdec
0079a09f004e6030d
006560ac21685057f
004ee0b83141901c8
0037a0c0305bb0295
002020c4c181905cf
0007a0c8306b1fe2c
0fed40ebe06e3ef44
0fcec0e910f9e0130
0fd8507480275facf
0f67813a40dbbfaae
0f93a0a7c1e88f3ef
0f5cc0c470691f4ce
0f1330de5017eefd3
0f9b404a10bbdeedb
0ebad0b430eedf77f
0f3510520ff1fef4b
0f3f1034415f1e953
0f39901c2fc4ff2f8
0f2470039f65ff853
0f388feb304f502f4
0eeb3fbf81961f1bb
0ee7ff98f05dbe871
0f611faedf6b7ea69
0f2d3f72408bef0af
0f59bf6f4f866f5aa
0f620f4f5030be672
0f9a5f6daff79ef49
0f99af3e7f430ee5d
0f87eec55f487fcb9
0fc28f092f497f2ed
0fe8df397ff7ef5d2
00010f378ee76fe5e
00195f3a4f4aaed20
0056ceae1ee5b001e
001ebfb13e8c3f4e9
00804f128f20eff8c
008a3f3d9f35cfc03
0086cf6c2f32c0310
00886f8c3f3ae0bf2
10d42f738eb0afe9c
202bc000000000096
013fa0007013d0099
0133bfa9225b3e6a2
01115f5951704f224
00d8bf14b24c4e817
00920ee2808abd798
003f6ec650996f596
0fe87ec0c0d30ead3
0f81eea59e6da1073
0f54df12fda540fbb
0f04ff389fc870090
0ed95f841eadf02e3
0ec1cfd8dfc9014df
0ec38030901200a9e
0ea8709ca07b41f50
0f0260d740424ef16
0f1ac15291d260731
0f8bc15d12f5ef610
0ff490e69fe16f30a
0053d165af877edb7
009fb1235f5d9d7b0
0109810e7f30af5cc
00f2608b7e81d0ad9
014f10528d51b0e07
01177ff6fdbfc2fe1
01496f98b1bbd1f09
010c6f51004d41268
007e1f70015ac0d50
00a20eaa421aef3f1
00332ed160779f044
0fda9ea8f157af61f
0f4ece477f7e6d705
0f356ef7ddbe1036d
0ee1cf2b1e9f6f118
0ee08f91ef3a6108e
0f716ff2edc7e11cd
0ec57039ef25323cf
0f5450541fffa164d
0eb2d12b82bd91787
0f42412d7073ff4b7
0f96d160c1f47092f
0ff881b73114bd1cc
00524134d0962f050
007e30d5ee8c8f700
00e710dd3eb0cfda5
0157c0b59f09bfd9a
00bba0288ebc10747
0162ffeaced980b67
01448f8ee102d23b8
010faf42618ce17e7
00d2aefe011c5f54d
00441f655116b099f
0019df41c13cef8d7
0fda6eec2fceeede7
0f7ffedacfcd5efe5
0f3d5f125dcc6ee4e
0eefaf420f5c3fabe
0f15afaf5de011690
0eb41feb1f07b09ab
0e53105d308ab2a04
0ec4f0a720f85087a
0ef6c0fe215ca0aea
0f49e132331abf794
0fb8910cd070deab9
00046107ef81cefd4
005f513f4f5cded66
0070d0b2fe3daf8c3
00f760dd9dfd5fe9d
0134c097ded1904be
0169b0428f9b913e7
01f9efd1c06b5ff89
011eef9310ae32437
00d45f62311fe207f
008cbf48f10f9fe1a
00622f0b128c60396
00259e9e015f9e7b9
0fc89eb7afde0eb11
0f6b8ec90f7e6c99f
0f0f2eeb6e9beffe6
0e7a0f010ed6cf65f
0eceefa00f4cd1028
0e5b9ff28e3ac152e
0e7bf0605080e0d12
0ec9e0b130b0f1b78
0f1f10e46084f10a9
0fe25035f0c01db58
0fa4b185932cc07c6
000d311710c66dc4d
00651130517e4d722
003e705ace298fd44
010770de8e345e1ca
0143c0943d3f7f4f3
01539034ef8d102fd
01bd6fc94dd591cd3
01496f7741358188e
00cf4f5bbfcc61aaf
00faeea470c9a00bb
0075eebcf2a23134e
000fef2bf07baf566
0fc89eee20950eafb
0f79cefb604a3e282
0f42df32ee503f05c
0e824f15ee9e1dfc9
0e9e2f9baf1330935
0e856fffce7020d46
0e9da06460e4810af
0ec5f0bfcfb3c1198
0efdf11670f6f2804
0f9f40bca17ed00c9
0faed192014bf0b2c
001c41795ff99e6e3
007211390221fde16
008720bbdf38cdfd6
013910f83f4aad92d
016680975d725f462
00e6301bed4451bf8
01764fc69ec81019e
01391f72408452529
012a0f050f4512474
00e05eb54184509c8
00700eadd265f16d3
0014ee3760cbdf4b8
0fac9e9a414c3ea10
0f406ea220658d8c9
0ee78ee29ef35f487
0e180ee97022fe7d9
0ed73fb65dfed0e97
0ee910088df44f02d
0eb6a066ff8081abc
0ef3b0aeef1501bdf
0f07611cd02761fa3
0f8f10edf094d0d5a
0fd0911310658159d
00252156c0368e6b0
00b9b1d031d0003e0
00cae1081f888f8d3
012610dc116d0e73e
014cb07f8fc03dd61
018e7023df91bf110
0174efbb2f17ff6b1
01070f7f5f2b50d0a
0128aef50e85c0c96
00bdeed31faa423bd
0046df12702750f14
00050ec040be6ff43
0fc14f10c0ea2fd2a
0fb6af8430c27f128
0ed80ee481546e398
0e840f3740aa0e7bd
0eef0fc55ece80024
1eb41013cd044f3e2
20352000000000096
03846fffc7ff1d6db
0383fffc401d38017
0383aff963aee1b29
03847ff5756f7b82f
03844ff14f80fe7a3
03844fee237c00fd2
03838fea00951f060
031eefea0320eb32e
03844fe2f1275dab0
033befe2707c0dd1b
0370bfdd7dc0b961a
0382afd84fe27067b
03836fd382736f1bb
03b44fcd9efc5cec7
03b82fca1d0f8d724
03c87fc5fc5addb33
039cefc40bf1ff163
03cfdfbc8e137f795
039cdfbcad7670105
0372efbc3c1f72868
03815fb6ddd0c5ccb
0380cfb40fb07f348
03429fb51b6b05def
039ebfaa0fcce6f52
03db2fa002b046d03
03f9ff98c1c3c10f1
0337bfa9433ff12e3
034c7fa461b9f1661
037dbf9aa0a86ef77
03669f9a233933d69
03088fa094e22dcb2
037cff8fa3ba0ddcf
03666f8f63b7daa54
03f18f78c12f9dfa9
037c5f84f463dcf50
03aaef7a1e60dc0cf
036d4f8060024e084
03dfcf6b7d163f9cb
03538f7d6dcefa9d3
038a8f6f8d2ebd726
03a02f6978e8e9bf4
03781f6c0db7102f3
031d0f7728ef74c23
03213f746bf391085
03ae4f569e44120e9
03a11f564ca9511ad
03d9bf472d1d95fae
030c4f6a5f27e509c
034a1f5b5330bf59d
03885f4aa051a2886
033fef564f95824c1
035a4f4ce10e01b86
036fff44bf541b45b
036faf4090f1509b6
036ebf3d41b6fbf42
036e6f398ed22c7f1
036c8f36101da1952
036bff33490f2ec7f
036acf2f64569a34f
036aff2c5376dd278
0369cf287fcd2fe7b
0368af24f3f5cb6f8
0367ef213173fe6ef
0366df1e36608da7b
03661f1a0ef14fa61
03904f0b7e26ae6d2
03b85efbf284bc1aa
03921f02e15bb95df
03623f0c3e337ea6a
03617f0882702cbf9
035fbf04ae19cec1e
02f93f200c49bd567
02fd4f1a8c61cf478
03833eee8b4d4daaa
0349aefc492dd011b
03748eebaf24b1a72
030cff07fbee81832
03589eed733e003d5
0357dee8cf827dcbe
03577ee5c2b45dc27
03561ee31506c0e41
03544edeb289abf3d
03535edbc145bc53b
03521ed86523ddea7
03132eeb4d385eb41
0342eed5ef3c798cc
0377aebece350bd82
03729ebd2f6c3c3e0
033b2ecd1a65bf545
03717eb61b2f2d164
03662eb56b1b4ee14
03755eac7b9475f56
03547eb56a3b61458
03339ebcaec723797
03750e9f2e89f5226
02d70edaa2ce1362c
03412eac0eec1df00
03756e935dae833dc
033ecea4c17a11f92
033d0ea1e0892c209
033c7e9e81402cc0e
033a5e9ace66aa393
0338ae982e111b6ff
03377e95030dacf75
03367e912599dad2f
03638e77ddba7e4e6
02db1eb2bb9d60c0a
0330be8771ef5f17c
032fee83dec7b804b
032e5e80ffdd8b519
032cce7deff13e340
032b6e7a6f561c578
03040e889f0ece800
031fae7819deecb03
02e34e929abc7097f
0348de5b0b76c1e6a
03234e6a3500784eb
03226e66eed06fc13
03206e639e804c8af
031d9e5fc0ea9b805
031d6e5cdf583bbd6
031b0e59ee3e1cd87
0318ae56b2d6bb816
03134e55cde66155e
02ceae76fa057ce4f
02eafe63ff151fe15
031dfe433b0e6c2d1
03369e30bc14af86d
030f3e43a9053062c
02b50e734d928f492
030b2e3d43a67800a
02e93e4caa672f607
03073e3731c49ce60
03064e341e520cae4
03044e3132fbc83d4
03024e2d8ff4b8642
03266e13ea5d7e56e
02fd9e27ff448f4a6
029d6e5f6b088cebb
02fa2e21700e5ae05
030f1e10281bc0be4
02f61e1b6e838ee95
02f44e186ff4a0117
0336dde8592ea33a5
02efae123bc0ccbe9
02d6ce1e1d33620eb
033f2dd56b74a1bae
03198de8a1aa427a1
030cbded4b07c314d
13269dd6cf9a95d45
