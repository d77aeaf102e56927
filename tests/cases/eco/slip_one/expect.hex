01fd6f14200ffe322
01fdef15600ffe8d0
01fe6f16900ffed5c
01feef17d80fff25a
01ff6f19480fff8f6
01ffef1b080ffff84
02006f1cb81000622
0200ef1df80000b28
02016f20a80001648
0201ff25880002aa4
02027f26f80003090
02030f2878000367e
02037f29a80003ba0
02040f2b2800041c8
02048f2d580004a38
02050f2f4800052f8
02059f32b800060e6
02061f36280006e36
02069f36d800071d6
02071f38980007800
0207af3a480007f5a
02082f3bb800085da
0208af3db80008dce
02092f4028000978c
0209af4258000a0d2
020a3f4488000a9ae
020abf46b8000b26e
020b3f48f8000bb62
020bbf4a68000c1f6
020c4f4c18000c80a
020cbf4d58000cd16
020d4f4ec8000d3bc
020dcf5048000d9b2
020e3f50f8000dcf2
020ecf5338000e51c
020f5f5988000ffb6
020fef5d381010eb0
02106f5e780011374
0210ef5f280011614
02116f60a80011c8e
0211ef61980012058
02126f63180012662
0212ff68380013bf2
02138f6b680014898
02140f6d180014fd8
02148f6e580015492
02150f6f880015908
02158f70c80015e80
02160f71f80016340
02168f73380016838
02170f74e80016f34
02178f77d80017b10
02181f7c380018d6a
0218af7e7800196c0
02192f7fe80019c7a
0219af8158001a256
021a2f82d8001a824
021aaf8408001ada8
021b2f8678001b7a6
021bbf8928001c21e
021c3f8a68001c70c
021cbf8b98001ccf8
021d2f8c98001d046
021e4fa9c00024706
021ecfa9b00024706
021f3fa9b00024706
021fbfa9b00024706
02202fa9b00024706
0220afa9b00024706
02211fa9b00024706
02219fa9b00024706
02220fa9b00024706
02228fa9b00024706
0222ffa9b00024706
02237fa9b00024706
0223ffa9b00024706
02246fa9b00024706
0224efa9a00024706
02255fa9a00024706
0225dfa9a00024706
02264fa9a00024706
0226cfa9a00024706
02273fa9a00024706
02282fbdf81029a40
02289fbe380029bd2
02291fbf78002a018
02299fc038002a30a
022a1fc0a8002a5e8
022a9fc228002abbe
022b1fc358002b048
022b9fc498002b58a
022c1fc688002bd02
022cafcab8002ce86
022d3fcf98002e294
022dbfcfd8002e336
022e2fd018002e47a
022ebfd3c8002f310
022f4fd72810301e2
022fcfd8e800308ac
02304fda580030ece
0230cfdb9800313d0
02314fdd080031918
0231cfdef8003214c
02325fe2680032f4a
0232efe5180033ae8
02336fe7180034252
0233efe888003481e
02346fe9c80034d22
0234efeab800351c0
02356fec780035804
0235efeee800362f0
02367ff2c800372f4
02370ff5780037d54
02378ff6f80038344
02380ff82800388d4
02388ff9680038dce
02390ffb580039502
02398ffd580039df2
023a100048003a9ae
023a900238003b1a2
023b100428003b916
023ba005e8003c004
023c200718003c5a8
023ca008c8003ccb6
023d200b48003d67a
023db00e68003e3b0
023e4011d8003f13c
023ec013d8003f918
023f4014c8003fdc6
023fc01648104034e
02404017780040846
0240c018b80040d7e
0241401a2800413fe
0241c01c980041d78
02425021080042f40
0242e023b80043a78
02436024e80043f3c
0243e026280044424
02446027980044acc
0244e029d8004534a
0245702d38004618a
0245f02ff80046cb4
02467031a80047388
0246f033580047a08
02477034980047f7e
0247f03608004853a
02488037c80048c18
02490039b8004947c
0249803ca8004a01c
024a103f18004aa52
024a904108004b23c
024b104248004b712
024b904378004bc78
024c1044f8004c21e
024c9045b8004c5e4
024d104768004cca6
024da04c48004e006
024e4051b8004f68a
024ec05328004fce4
024f40551810504dc
024fc057880050e02
02504058880051272
0250c05a380051936
0251405b780051e90
0251c05ce8005242a
0252405e2800529c0
0252c05f280052dfe
02534060980053368
0253c062c80053cb2
02545067380054e5e
0254e06ad80055d06
0255606c180056298
0255e06d580056714
0256606f080056e4a
0256f070f8005764c
02577073a8005819a
02580076580058c18
02588077d800592d4
0259007988005995e
0259807b080059f2a
025a007bf8005a3ec
025a807d38005a8fe
025b007ea8005ae2c
025b808198005bad4
025c2086b8005cf34
025ca08878005d67a
025d2089e8005dc40
025da08b28005e1ce
025e208c98005e78a
025ea08e18005ed22
025f208f88005f332
025fa091b8005fc9e
02604096681060f7c
0260c099980061c5a
0261409a580061fee
0261c09bc8006258e
0262409cc8006299a
0262c09db80062d62
026340a0280063718
1263c0a1680063ce4
025daf798000185a6
025e2f789000181e2
025e7f73a00016dfa
025eef7138001635e
025f5f6f480015bf6
025fcf6e4800157d2
02603f6d08001521a
0260af6b980014c5e
02611f6a18001467c
02618f68d80014120
0261ff67680013bb4
02626f65e8001353c
0262cf62380012626
02633f5e580011676
0263af5cd8001108e
02641f5bd80010c4a
02648f5ad8001080c
0264ff59a800103b4
02656f582bf00fd4e
0265df55f8000f43a
02663f5248000e5ac
0266af4f98000dae4
02671f4e58000d5a4
02678f4d98000d206
0267ff4be8000cb7e
02685f4778000b914
0268bf4508000affc
02693f43c8000aa86
0269af4258000a4f4
026a1f4158000a002
026a8f40180009b00
026aff3ea8000953c
026b6f3d68000903c
026bdf3b780008824
026c3f38480007bf0
026caf35580006fe2
026d1f33d80006916
026d8f3258000636c
026dff30e80005dec
026e6f2fe80005932
026ecf2cf80004dee
026f2f28480003a96
026f9f261800031b6
02700f25180002d9e
02708f25180002d58
0270ff24980002bcc
02716f236800026ca
02721f2b700004706
02728f2b700004706
02730f2b700004706
02737f2b700004706
0273ff2b700004706
02746f2b600004706
0274ef2b600004706
02755f2b600004706
0275df2b600004706
02764f2b600004706
0276cf2b600004706
0275deecb00ff4706
02764eecb00ff4706
0276ceecb00ff4706
02773eecb00ff4706
0277beecb00ff4706
02782eecb00ff4706
0278aeecb00ff4706
02791eeca00ff4706
02799eeca00ff4706
027a0eeca00ff4706
027a8eeca00ff4706
027afeeca00ff4706
027b8ef0dbfff582e
027bfeef980ff53d0
027c7eeed80ff505e
027ceeedd80ff4c40
027d5eebe80ff4470
027dbee9f80ff3c82
027e2ee8380ff35aa
027e9ee6b80ff2f54
027f0ee5080ff28fc
027f7ee3880ff2292
027feee1980ff1a54
02805edee80ff0f7a
0280bedbf80ff0396
02812edafbffeff64
02819ed9b80fefaaa
02820ed6480feec12
02826ed3180fedf7e
0282ded1680fed838
02834ed0280fed3ee
0283becef80fecee8
02842ecdb80fec9c0
02849ecc780fec43a
02850ecb480febfac
02858eca480febb10
0285eec8480feb35a
02865ec4980fea466
0286bec0380fe92f8
02872ebeb80fe8ce2
02879ebd880fe874a
02880ebc080fe8148
02887eba880fe7b9e
0288eeb8d80fe74fc
02895eb7980fe6f3a
0289ceb6280fe69b8
028a3eb4a80fe6354
028aaeb3680fe5e8a
028b0eaf880fe4ed8
028b6eac980fe42ac
028bdeaad80fe3b76
028c4ea8e80fe333c
028cbea7280fe2c7c
028d2ea5780fe257a
028d9ea3b80fe1e4c
028e0ea2080fe1786
028e7ea0480fe107a
028eee9ed80fe0a8e
028f5e9d980fe05bc
028fce9b9bffdfda4
02901e97380fdeb08
02908e94080fdde1a
0290fe92880fdd8e6
02916e91580fdd388
0291de90180fdceec
02924e8ed80fdc9ae
0292be8da80fdc49e
02932e8c680fdbfb6
02939e8b380fdba6e
02940e88f80fdb114
02945e83d80fd9c50
0294ce81a80fd93da
02953e80e80fd901e
0295be80280fd8d92
02961e7db80fd83be
02968e7bb80fd7b38
0296fe79080fd709a
02976e77580fd696e
0297de76180fd6414
02983e74680fd5d30
0298ae72e80fd57ce
02991e71380fd5098
02998e6eb80fd4622
0299fe6c480fd3c1a
029a5e6a180fd3382
029ace68980fd2d42
029b3e67680fd2810
029bae65a80fd2162
029c1e64380fd1ba8
029c8e62780fd14d2
029cfe60880fd0c04
029d6e5e480fd031c
029dce5c1bffcfa82
029e3e58a80fcecde
029e9e56380fce294
029f0e55380fcde60
029f7e52480fcd206
029fee50980fccbee
02a05e4f580fcc60e
02a0ce4d680fcbefa
02a13e4be80fcb80a
02a1ae4a380fcb114
02a21e48780fcaa78
02a28e46c80fca35e
02a2ee44c80fc9bf4
02a35e43180fc94a6
02a3ce41580fc8d0c
02a43e3f680fc856e
02a4ae3d380fc7ca4
02a50e3af80fc7382
02a57e39880fc6d84
02a5ee37c80fc6692
02a66e36d80fc6260
02a6de35d80fc5e1a
02a73e33280fc534c
02a79e2eb80fc413e
02a80e2c880fc3852
02a87e2b480fc3308
02a8ee2a580fc2f90
02a95e29580fc2b5a
02a9ce27980fc24cc
02aa3e24e80fc19c6
02aa9e22380fc0ed4
02ab0e20480fc06f8
02ab7e1e8bffbffec
02abee1d180fbf9d6
02ac5e1b980fbf3f6
02acce1a580fbee7a
02ad3e19280fbe9e2
02adae17a80fbe3a2
02ae1e14380fbd584
02ae6e0f580fbc152
02aede0e180fbbc56
02af4e0d280fbb834
02afce0be80fbb30a
02b03e0a680fbad44
02b09e07380fba008
02b10e04c80fb968e
02b16e03580fb9046
02b1ee02180fb8b10
02b25e01180fb870c
12b2cdffe80fb82e4
02b82ed8600fef7e2
02b89ed8e00fef964
02b91ed9600fefb38
02b99ed9e80fefdf4
02ba1eda981ff0098
02ba8edb580ff0398
02bb0edc580ff07d8
02bb8edd880ff0c06
02bc0edec80ff11da
02bc8ee0380ff175a
02bd0ee0f80ff1ae2
02bd8ee1b80ff1d40
02be0ee2280ff1f8e
02be7ee2a80ff21fa
02befee4180ff2706
02bf8ee6c80ff323c
02c00ee7c80ff36cc
02c07ee8480ff38cc
02c0fee8f80ff3b3e
02c17ee9b80ff3e5a
02c1feea780ff41cc
02c27eebe80ff4768
02c2feeda80ff4e34
02c37eef580ff556c
02c3fef0180ff5856
02c47ef1080ff5c0a
02c4fef1c80ff5f2e
02c56ef2880ff622c
02c5eef3780ff66f2
02c66ef4f80ff6c8c
02c6fef6a80ff735a
02c76ef6280ff7150
02c7eef6a80ff730a
02c85ef7900ff77ce
02c89eebd00ff4706
02c90eebd00ff4706
02c98eebd00ff4706
02c9feebd00ff4706
02ca7eebd00ff4706
02caeeebd00ff4706
02cb6eebd00ff4706
02cbdeebd00ff4706
02cc5eebd00ff4706
02ccceebd00ff4706
02cd4eebc00ff4706
02cdbeebc00ff4706
02ce3eebc00ff4706
02cebeebc00ff4706
02cf2eebc00ff4706
02cfaeebc00ff4706
02d01eebc00ff4706
02d09eebc00ff4706
02d10eebc00ff4706
02d2ef2a700004706
02d36f2a700004706
02d3ef2a700004706
02d45f2a700004706
02d4df2a600004706
02d54f2a600004706
02d5cf2a600004706
02d63f2a600004706
02d6bf2a600004706
02d72f2a600004706
02d7af2a600004706
02d81f2a600004706
02d89f2a600004706
02d90f2a600004706
02d98f2a600004706
02d9ff2a600004706
02da7f2a600004706
02dabf20181001d1c
02db3f21080002110
02dbaf21c80002456
02dc2f228800027cc
02dcaf23480002abe
02dd2f24380002e28
02ddaf24f8000311e
02de1f2578000331e
02de9f26680003768
02df1f27680003b4c
02df9f295800043be
02e01f2b080004abe
02e09f2c080004e02
02e11f2d08000521a
02e19f2db80005548
02e21f2ef80005a7c
02e29f2f680005cca
02e31f31e80006612
02e39f321800067d2
02e41f33180006be0
02e48f33d80006ec4
02e50f34180006fd8
02e58f3508000731e
02e5ff350800073aa
02e69f3a680008924
02e70f39e800087e2
02e78f3ae80008be4
02e80f3ba80008e9c
02e88f3c580009150
02e90f3d58000959a
02e97f3e08000988a
02e9ff3f080009cde
02ea7f4008000a064
02eaff4178000a626
02eb8f43a8000af92
02ebff4428000b164
02ec7f44e8000b45e
02ecff4598000b7a6
02ed6f45d8000b8c8
02edef46d8000bcb2
02ee6f4808000c18e
02eeef49c8000c884
02ef7f4b78000cf7c
02efef4c78000d374
02f06f4ce8000d53a
02f0ef4da8000d862
02f16f4e68000db0c
02f1ef4f18000de8a
02f26f5118000e664
02f2ef5288000ec62
02f36f53c8000f178
02f3ef5478000f48e
02f45f5538000f7f8
02f4df5638000fb2e
02f55f56a8000fde2
02f5df57a8101018e
02f65f589800105fa
02f6df5b180010ff6
02f75f5cc8001167a
02f7df5cc8001167a
02f85f5d4800118d2
02f8cf5d78001199c
02f94f5ef80011ff8
02f9df60a80012626
02fa5f62280012c78
02facf6318001305c
02fb4f63980013208
02fbcf645800135e6
02fc4f64c80013740
02fcbf64c8001377c
02fd3f66c80013fb8
02fdcf69780014a1a
02fe4f6a280014d92
02fecf6ae800150c2
02ff3f6be80015416
02ffbf6cd800158be
03003f6dd80015c00
0300bf6f88001634a
03013f70c80016860
1301bf70f800169ae
0300ef39200008504
03015f38a0000836c
0301df3820000818e
03024f38680008248
0302bf37280007d7c
03033f36780007ac0
0303af35b80007704
03041f33f80007052
03048f33080006cc4
0304ff320800068e4
03056f31480006598
0305ef30c800063a2
03065f30480006148
0306cf2f880005e06
03074f2ec80005b54
0307af2d1800054b0
03082f2bd80004f28
03089f2aa80004a1a
03090f2a280004846
03097f29a8000464a
0309ef28a8000420a
030a6f27e80003f66
030acf25b80003642
030b3f247800031b6
030bbf23f80002fe2
030c2f23780002daa
030c9f22c80002a46
030d1f2208000279a
030d8f214800024cc
030dff20480002090
030e7f20080001fbc
030edf1d98000150c
030f4f1c180000fd8
030fcf1bd80000e16
03103f1b980000d84
0310af1b580000cec
03112f1b580000c04
0311ff29c00004706
03126f29c00004706
0312ef29c00004706
03135f29c00004706
0313df29c00004706
03144f29c00004706
0314cf29c00004706
03153f29c00004706
0315bf29c00004706
03163f29c00004706
0316af29c00004706
03172f29b00004706
03179f29b00004706
03181f29b00004706
03188f29b00004706
03190f29b00004706
03197f29b00004706
03187eeb000ff4706
0318feeb000ff4706
03196eeb000ff4706
0319eeeb000ff4706
031a5eeb000ff4706
031adeeb000ff4706
031b4eeb000ff4706
031bceeaf00ff4706
031c3eeaf00ff4706
031cbeeaf00ff4706
031d2eeaf00ff4706
031daeeaf00ff4706
031e2eeaf00ff4706
031e9eeaf00ff4706
031f1eeaf00ff4706
031f8eeaf00ff4706
03200eeaf00ff4706
03207eeaf00ff4706
0320feeaf00ff4706
03216eeae00ff4706
0321eeeae00ff4706
03225eeae00ff4706
0322deeae00ff4706
03234eeae00ff4706
0323ceeae00ff4706
03243eeae00ff4706
0324beeae00ff4706
03252eeae00ff4706
0325aeeae00ff4706
03261eeae00ff4706
03269eeae00ff4706
03270eeae00ff4706
03278eead00ff4706
0327feead00ff4706
03287eead00ff4706
0328eeead00ff4706
03295ee82bfff3cda
0329cee8280ff3ce4
032a4ee8280ff3c94
032acee8680ff3dce
032b2ee5e80ff330a
032b8ee0c80ff1e10
032bfee0480ff1c78
032c6edf480ff18e6
032ceeded80ff1698
032d5edf080ff171c
032dcede880ff155c
032e4ede480ff14e2
032ebede880ff1534
032f2edd180ff0f28
032f9edb980ff09c8
03300eda280ff0396
03308ed9680ff009a
0330fed86bffefcda
03316ed7a80fef98e
0331ded7680fef870
03325ed6680fef4c8
0332ced6280fef308
03332ed2480fee3d8
03339ed0880fedcca
03341ed1080fede10
03348ed1880fee058
03350ed1c80fee14c
03357ecfc80fed99e
0335eecdd80fed18c
13365eccd80fecd40
