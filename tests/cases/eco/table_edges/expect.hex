0c210800040ffa3d8
0c252800040ffa386
0c294800040ffa3d8
0c2d6800040ffa612
0c318800040ffa89c
0c35a800040ffacb6
0c39c800040ffb084
0c3de800040ffb4a0
0c421800040ffb6a8
0c463800040ffb912
0c4a5800040ffbb3e
0c4e7800040ffbd90
0c529800040ffbf98
0c56b800040ffc00c
0c5ad800040ffc03e
0c5ef8000c0ffc0c4
0c6318000c0ffc3f0
0c6738000c0ffc8c0
0c6b58000c0ffce90
0c6f78000c0ffd440
0c7398000c0ffd8ec
0c77b8000c0ffdcde
0c7bd8000c0ffe0a0
0c7ff8000c0ffe394
0c8428000c0ffe640
0c8848000c0ffe842
0c8c68000c0ffe9ca
0c9088000c0ffeaae
0c94a8000c0ffeb00
0c98c8000c0ffeb48
0c9ce8000c0ffebbc
0ca108000c0ffecde
0ca528000c0ffeec8
0ca948000c0fff188
0cad68000c0fff510
0cb188000c0fff912
0cb5a8000c0fffdb8
0cb9c811181000214
0cbde822980000654
0cc20834280000a98
0cc63843a80000e58
0cca5850080001164
0cce785b68000140a
0cd29866b800016d2
0cd6b8721800019a0
0cdad881080001d44
0cdef892180002156
0ce318a3180002572
0ce738b4280002994
0ceb58c6380002df6
0cef78d5b800031be
0cf398e3a80003526
0cf7b8ef8800037fe
0cfbd8f6b800039b6
0cfff8fad80003ab2
0d0418fce80003b2e
0d0848fef80003ba8
0d0c6901980003c66
0d108908480003df0
0d14a910880003fe8
0d18c91ce800042f2
0d1ce92a580004632
0d210938c800049b0
0d25294a580004de8
0d29495df800052b0
0d2d6974a80005828
0d31898a580005d70
0d35a99be800061aa
0d39c9a94800064ea
0d3de9b10800066da
0d4209ba58000690c
0d4629c8480006c78
0d4a59db580007126
0d4e79f31800076dc
0d529a0e780007d80
0d56ba2b580008474
0d5ada43180008a2e
0d5efa56b80008eee
0d631a65b80009292
0d673a6ef800094e4
0d6b5a76b800096b4
0d6f7a7b5800097d0
0d739a7e7800098a2
0d77ba8108000992e
0d7bda829800099a0
0d7ffa85280009a42
0d841a89d80009b54
0d883a90880009cf4
0d8c6a9ad80009f6a
0d908aa848000a2b4
0d94aab948000a6e2
0d98cacce8000ab96
0d9ceae108000b07a
0da10af528000b558
0da52b0738000b9b4
0da94b19d8000be2a
0dad6b2ad8000c266
0db18b3948000c5d8
0db5ab45a8000c8ca
0db9cb5088000cb7c
0dbdeb5ad8000ce06
0dc20b66b8000d0d0
0dc62b7298000d3b0
0dca4b7f78000d6d6
0dce7b8b58000d9b0
0dd29b97b8000dcaa
0dd6bba218000df2a
0ddadbab58000e176
0ddefbb318000e356
0de31bbbd8000e576
0de73bc5a8000e7d0
0deb5bd318000eb26
0def7be4a8000ef5a
0df39bf738000f3cc
0df7bc0c68000f8f8
0dfbdc2318000fe76
0dfffc37381010354
0e041c49c800107cc
0e083c5a580010be6
0e0c5c67b80010f0c
0e108c7208001118c
0e14ac78480011322
0e18cc7bd800113ee
0e1cec7c680011422
0e210c7ce80011428
0e252c7d68001144a
0e294c7f7800114d8
0e2d6c839800115cc
0e318c8948001173a
0e35ac92080011958
0e39cc9bd80011bb4
0e3deca5280011df4
0e420cb08800120c2
0e462cbd6800123e0
0e4a4ccef8001280c
0e4e6ce6b80012ddc
0e529d05280013544
0e56bd32980014034
0e5add5318001480a
0e5efd69480014d78
0e631d79480015160
0e673d8d680015634
0e6b5da1880015b26
0e6f7db4180015f88
0e739dc6b8001641e
0e77bdd4a80016776
0e7bddde6800169cc
0e7ffde7b80016c12
0e841dede80016d96
0e883df2980016ec0
0e8c5df6280016f9c
0e907df8c80017032
0e94adfa48001709a
0e98cdfc58001710a
0e9cedfff800171f6
0ea10e06280017378
0ea52e108800175f6
0ea94e1d680017920
0ead6e2ef80017d5a
0eb18e4318001823e
0eb5ae57380018724
0eb9ce6ce80018c60
0ebdee8188001914a
0ec20e939800195b2
0ec62ea5a80019a0e
0eca4eb3180019d4e
0ece6ebd680019fdc
0ed28ec8c8001a292
0ed6bed418001a54a
0edadee108001a87e
0edefeeef8001abd4
0ee31efc58001af20
0ee73f0ad8001b28a
0eeb5f19c8001b630
0eef7f2628001b93c
0ef39f3108001bbe2
0ef7bf3ad8001be36
0efbdf4208001bfe8
0effff47b8001c148
0f041f4ce8001c28c
0f083f5418001c460
0f0c5f5ef8001c6f0
0f107f6c58001ca40
0f149f7e68001ce8c
0f18cf8ff8001d2ca
0f1cefa318001d786
0f210fb7b8001dc6e
0f252fcac8001e126
0f294fdc58001e548
0f2d6feac8001e8d0
0f318ff528001eb52
0f35affbd8001ecf2
0f39cfff78001eddc
0f3de00398001eed4
0f420009c8001f04a
0f46201208001f248
0f4a401c58001f4de
0f4e6029c8001f814
0f52803948001fbe0
0f56a04bd81020054
0f5ad060780020550
0f5ef075280020a52
0f631088b80020f1c
0f673098b80021304
0f6b50a49800215e2
0f6f70acd800217e0
0f7390b3080021960
0f77b0b9480021ada
0f7bd0c1880021cd8
0f7ff0cbd80021f56
0f8410d9480022292
0f8830e9c80022696
0f8c5100f80022c30
0f907116a8002316e
0f94912de80023718
0f98b141880023bca
0f9ce152880023fe8
0fa1015ff80024336
0fa5216a4800245c6
0fa941730800247ca
0fad617a48002499e
0fb18182880024b8e
0fb5a18b480024dc4
0fb9c196a8002506e
0fbde1a49800253d2
0fc201b418002578a
0fc621c3080025b30
0fca41d2080025eca
0fce61dff80026236
0fd281ecd8002654a
0fd6a1f8b8002682e
0fdac203080026ab8
0fdef20c580026cf0
0fe31215a80026f38
0fe73223980027292
0feb52349800276be
0fef724b480027c2c
0ff392620800281be
0ff7b278b80028728
0ffbd28e680028c76
0ffff29ff800290c6
000412b07800294ae
000832bd5800297e4
000c52c8b80029a9e
001072d0f80029c9c
001492d6280029dcc
0018b2d8380029e56
001cd2d8b80029e7e
002102d9380029e8c
002522d9c80029ec4
002942dcd80029f6e
002d62e178002a098
003182e9c8002a28c
0035a2f388002a4ea
0039c2fee8002a7c4
003de30e68002ab6e
00420320f8002afe8
0046233598002b4f8
004a434de8002bad2
004e636b48002c1ec
00528387a8002c8e4
0056a3a178002cf12
005ac3b078002d2be
005ee3be68002d616
006313c838002d880
006733d288002daec
006b53dcd8002dd6c
006f73e6a8002dfe0
007393f288002e2ae
0077b3fd58002e550
007bd407a8002e7de
007ff41078002e9f4
0084141728002eba4
0088341dd8002ed42
008c542628002ef46
0090742e68002f13c
00949437a8002f36e
0098b44178002f5e6
009cd44ee8002f914
00a0f45c58002fc62
00a5246ee810300cc
00a9447fe800304f8
00ad6492880030984
00b184a6280030e40
00b5a4b9b800312e8
00b9c4cac80031708
00bde4d8b80031a68
00c204e6180031dac
00c624f178003207a
00ca44fcd80032336
00ce6506a8003258e
00d2851288003286a
00d6a51ee80032b84
00dac52c580032eb8
00dee53828003319a
00e305461800334fa
00e73554980033882
00eb5560780033b52
00ef756c580033e3c
00f39577a80034102
00f7b580f80034332
00fbd589b80034558
00fff5940800347d6
010415a0f80034afa
010835b2880034f2e
010c55c59800353d8
011075dcd80035974
011495f4080035f0a
0118b60938003643e
011cd61d58003690e
0120f62dd80036d26
0125163bc80037082
01294647280037334
012d664f680037528
01318654080037662
0135a657a8003772e
0139c65a3800377d2
013de65cd80037870
01420660f80037986
01462667280037b04
014a466fe80037d24
014e667b480037fe2
015286872800382c0
0156a69518003860e
015ac6a40800389ae
015ee6b4080038da6
016306c6a8003920e
016726d61800395d8
016b56e61800399b6
016f76f3080039cdc
01739700f8003a040
0177b70e58003a36e
017bd71b48003a692
017ff72bc8003aaa2
0184173d58003aed2
0188375178003b3b4
018c576518003b884
0190777828003bd0c
01949789b8003c148
0198b79728003c49a
019cd7a178003c716
01a0f7a828003c8b8
01a517abc8003c9a0
01a937add8003ca20
01ad67afe8003ca94
01b187b388003cb68
01b5a7b828003cc88
01b9c7bf68003ce58
01bde7ca38003d0ec
01c207d698003d3ee
01c627ea38003d8a8
01ca47ff6c003dde8
01ce67ff6c003e3d8
01d287ff6c003e9ec
01d6a7ff6c003ef9c
01dac7ff6c003f46e
01dee7ff6c003f8f4
01e307ff6c003fcda
01e727ff6c104028e
01eb47ff6c00408f2
01ef77ff6c0040eec
01f397ff6c0041446
01f7b7ff6c00417d2
01fbd7ff6c0041b40
01fff7ff6c0041dd4
020417ff6c0042056
020837ff6c00422b0
020c57ff6c0042496
021077ff6c0042602
021497ff6c0042710
0218b7ff6c00427be
021cd7ff6c0042810
0220f7ff6c0042840
022517ff6c0042886
022937ff6c0042940
022d57ff6c0042a9a
023187ff6c0042cc6
0235a7ff6c0042ff8
0239c7ff6c0043422
023de7ff6c0043908
024207ff6c0043eea
024627ff6c004452e
024a47ff6c0044bac
024e67ff6c004518c
025287ff6c004562c
0256a7ff6c00459e2
025ac7ff6c0045c8e
025ee7ff6c0045e98
026307ff6c0046042
026727ff6c00461c8
026b47ff6c0046336
026f67ff6c00464c0
027397ff6c004665e
0277b7ff6c00467e4
027bd7ff6c0046978
027ff7ff6c0046ae4
028417ff6c0046c98
028837ff6c0046f04
028c57ff6c0047198
129077ff6c0047536
02528947300004d40
0256a945200004cb0
025ac93ce00004aa8
025ee936b00004928
02630933a00004882
0267292f800004770
026b492c6000046c6
026f692ad00004648
027399295000045fc
0277b928c000045c8
027bd927c0000459e
027ff927300004576
0284192630000452e
02883924a000044e2
028c592310000447e
02907922180004430
029499200800043b4
0298b91d78000431e
029cd91ad80004278
02a0f916b8000417c
02a5190ef80003fa2
02a93905b80003d4c
02ad58f9d80003a70
02b178ed780003772
02b5a8e31800034fe
02b9c8ddf800033bc
02bde8db68000331a
02c208d6b800031fe
02c628cf88000303e
02ca48c5280002da8
02ce68b8c80002aae
02d288ab68000276c
02d6a89ef8000247e
02dac89748000228a
02dee88ef8000208c
02e30886b80001e92
02e72882180001d70
02eb487ef80001cc4
02ef687ad80001bae
02f38875b80001a7e
02f7b86c68000182e
02fbd8632800015ee
02fff85ad80001404
03041853a80001240
0308384df800010ce
030c584a580000fea
03107847c80000f50
03149845380000eb0
0318b841080000dbc
031cd83b680000c4e
0320f833280000a58
0325182b680000882
032938242800006c6
032d58200800005aa
0331781d780000518
0335981ad8000047e
0339c8184800003e6
033de8142800002d2
0342080d78000013a
034628063bfffff74
034a48000c0fffdca
034e68000c0fffc54
035288000c0fffaf2
0356a8000c0fff9ac
035ac8000c0fff7c2
035ee8000c0fff56a
036308000c0fff278
036728000c0ffefb2
036b48000c0ffed36
036f68000c0ffeb14
037388000c0ffe99a
0377a8000c0ffe8f4
037bd8000c0ffe8aa
037ff8000c0ffe83a
038418000c0ffe778
038838000c0ffe68c
038c58000c0ffe5a4
039078000c0ffe43e
039498000c0ffe2b0
0398b8000c0ffe08a
039cd8000c0ffde14
03a0f8000c0ffdaf6
03a518000c0ffd81a
03a938000c0ffd5a0
03ad58000c0ffd3d2
03b178000c0ffd304
03b598000c0ffd2b6
03b9b8000c0ffd2a8
03bde8000c0ffd280
03c208000c0ffd21c
03c628000c0ffd1a2
03ca48000c0ffd10c
03ce68000c0ffd032
03d288000c0ffcf5e
03d6a8000c0ffce4c
03dac8000c0ffccf6
03dee8000c0ffcad2
03e308000c0ffc790
03e728000c0ffc3a2
03eb48000c0ffbe70
03ef68000c0ffb9e0
03f388000c0ffb694
03f7a8000c0ffb46e
03fbc8000c0ffb2ea
03fff8000c0ffb22a
040418000c0ffb18e
040838000c0ffb128
040c58000c0ffb10a
041078000c0ffb0f6
041498000c0ffb0b0
0418b8000c0ffafac
041cd8000c0ffae38
0420f8000c0ffac86
042518000c0ffaac6
042938000c0ffa990
042d58000c0ffa88c
043178000c0ffa7a4
043598000c0ffa6a4
0439b8000c0ffa54e
043dd8000c0ffa35e
044208000c0ffa0b6
044628000c0ff9e50
044a48000c0ff9c46
044e68000c0ff9b3c
045288000c0ff9abc
0456a8000c0ff9a4c
045ac8000c0ff997c
045ee8000c0ff9822
046308000c0ff9690
046728000c0ff94e2
046b48000c0ff92b2
046f68000c0ff9178
047388000c0ff9086
0477a8000c0ff8f60
047bc8000c0ff8de2
047fe8000c0ff8be6
048418000c0ff88f8
048838000c0ff85b4
048c58000c0ff830a
049078000c0ff805e
049498000c0ff7e86
0498b8000c0ff7d00
049cd8000c0ff7c12
04a0f8000c0ff7b40
04a518000c0ff7aae
04a938000c0ff7a74
04ad58000c0ff7a3a
04b178000c0ff7998
04b598000c0ff7846
04b9b8000c0ff75fe
04bdd8000c0ff734e
04c1f8000c0ff702e
04c628000c0ff6dce
04ca48000c0ff6c3a
04ce68000c0ff6b0c
04d288000c0ff6a28
04d6a8000c0ff68ba
04dac8000c0ff66f2
04dee8000c0ff64c0
04e308000c0ff6296
04e728000c0ff60e8
04eb48000c0ff5f3e
04ef68000c0ff5d98
04f388000c0ff5bb8
04f7a8000c0ff59d6
04fbc8000c0ff57b4
04ffe8000c0ff55c2
050408000c0ff5486
050838000c0ff533e
050c58000c0ff5264
051078000c0ff51be
051498000c0ff50f2
0518b8000c0ff4fba
051cd8000c0ff4e74
0520f8000c0ff4d40
052518000c0ff4c40
052938000c0ff4b6a
052d58000c0ff4aa8
053178000c0ff4984
053598000c0ff47c2
0539b8000c0ff44de
053dd8000c0ff41a0
0541f8000c0ff3ece
054618000c0ff3c46
054a48000c0ff3b0e
054e68000c0ff3a44
055288000c0ff3996
0556a8000c0ff38b8
055ac8000c0ff37c4
055ee8000c0ff3662
056308000c0ff34f2
056728000c0ff3408
056b48000c0ff3360
056f68000c0ff331e
057388000c0ff32e0
0577a8000c0ff325c
057bc8000c0ff317a
057fe8000c0ff3052
058408000c0ff2e88
058828000c0ff2ca6
058c58000c0ff29e0
059078000c0ff26b4
059498000c0ff244c
0598b8000c0ff2194
059cd8000c0ff1f56
05a0f8000c0ff1db4
05a518000c0ff1bb4
05a938000c0ff1894
05ad58000c0ff1566
05b178000c0ff12ae
05b598000c0ff1000
05b9b8000c0ff0e36
05bdd8000c0ff0d56
05c1f8000c0ff0ca4
05c618000c0ff0c56
05ca38000c0ff0c42
05ce68000c0ff0c04
05d288000c0ff0b4a
05d6a8000c0ff09ea
05dac8000c0ff0824
05dee8000c0ff069e
05e308000c0ff0548
05e728000c0ff0444
05eb48000c0ff0398
05ef68000c0ff02c0
05f388000c0ff016c
05f7a8000fffeff70
05fbc8000c0fefc7e
05ffe8000c0fef8c2
060408000c0fef5a0
060828000c0fef340
060c48000c0fef1b2
061078000c0fef010
061498000c0feeeb0
0618b8000c0feed2e
061cd8000c0feeb98
0620f8000c0feea56
062518000c0fee960
062938000c0fee8fe
062d58000c0fee8ce
063178000c0fee886
063598000c0fee7d4
0639b8000c0fee6ce
063dd8000c0fee580
0641f8000c0fee450
064618000c0fee338
064a38000c0fee27e
064e58000c0fee188
065288000c0fee006
0656a8000c0fedd10
065ac8000c0fed8ba
065ee8000c0fed494
066308000c0fed10e
066728000c0fecf5c
066b48000c0fece66
066f68000c0fecdb6
067388000c0fecd38
0677a8000c0fecc5e
067bc8000c0fecb44
067fe8000c0feca2c
068408000c0fec976
068828000c0fec90c
068c48000c0fec8dc
069068000c0fec898
069498000c0fec81e
0698b8000c0fec750
069cd8000c0fec65c
06a0f8000c0fec550
06a518000c0fec3fc
06a938000c0fec120
06ad58000c0febd16
06b178000c0feb8c2
06b598000c0feb4c8
06b9b8000c0feb1da
06bdd8000c0feb02c
06c1f8000c0feaf72
06c618000c0feae60
06ca38000c0feac12
06ce58000c0fea982
06d278000c0fea6d4
06d6a8000c0fea4d6
06dac8000c0fea330
06dee8000c0fea1d2
06e308000c0fea114
06e728000c0fea0d2
06eb48000c0fea098
06ef68000c0fea036
06f388000c0fe9f4a
06f7a8000c0fe9e00
06fbc8000c0fe9c98
06ffe8000c0fe9b32
070408000c0fe9a2e
070828000c0fe9956
070c48000c0fe9860
071068000c0fe9706
071488000c0fe9538
0718b8000c0fe92fc
071cd8000c0fe909e
0720f8000c0fe8e82
172518000c0fe8cd6
0a70058ff400002d6
093006cff40000048
0a0005fff400001f6
09f0060ff400001cc
0a70058ff400002d6
0af0050ff400003cc
0b60049ff400004b2
0ba0045ff40000536
0bb0044ff4000054a
0bd0042ff4000058e
0bd0042ff4000058a
0be0041ff400005b2
0bf0040ff400005ce
0c1003eff40000614
0c3003cff40000656
0c70038ffc00006d6
0cd0032ffc0000796
0dd0022ffc000098c
0ee0011ffc0000bb0
005fffa00c0000eaa
01affe500c0001164
02dffd200c00013a8
03cffc300c0001588
047ffb800c00016f4
04fffb000c0001806
055ffaa00c00018be
05affa500c000194c
05dffa200c00019b0
05fffa000c0001a00
061ff9e00c0001a42
067ff9800c0001b02
06eff9100c0001bce
078ff8700c0001d20
07aff8053c0001e98
06eff8119c0002018
063ff81cec0002182
056ff82a5c0002324
04bff835bc0002472
043ff83dfc0002580
03bff8463c0002682
034ff84d7c0002762
02eff853ac0002810
02bff856bc0002874
029ff858cc00028b2
028ff859dc00028e0
026ff85bec000291c
025ff85cec0002944
023ff85efc000297c
021ff8610c00029b8
01fff8632c0002a00
01bff8674c0002a68
017ff86b6c0002af0
014ff86e7c0002b4a
00eff874ac0002c0c
007ff87bec0002d04
000008842c0002df8
0fa0088a5c0002ec2
0f4008908c0002f7c
0ee00896bc0003032
0e70089dfc0003114
0e4008a10c0003176
0e4008a10c0003184
0e2008a31c00031c6
0e0008a53c00031f2
0e0008a53c00031f4
0e0008a53c00031fe
0e0008a53c00031fe
0e0008a53c0003206
0df008a63c0003210
0df008a63c0003220
0de008a74c0003230
0de008a74c0003228
0dd008a84c0003264
0dd008a84c0003264
0da008ab6c00032b8
0dc008a95c000326a
0dc008a95c0003272
0dc008a95c0003278
0e0008a53c0003204
0e90089bec00030d8
0ed00897cc0003048
0f000894ac0002fec
0f3008919c0002f92
0f100893ac0002fe6
0f70088d7c0002f1c
0f90088b6c0002ece
0fc008884c0002e6e
000ff8831c0002dce
003ff8800c0002d72
009ff879dc0002cb6
011ff8719c0002bc2
015ff86d7c0002b44
017ff86b6c0002aea
01bff8674c0002a70
020ff8621c00029d4
024ff85dfc000295c
025ff85cec000292c
028ff859dc00028e2
02aff857cc00028a2
02eff853ac000280a
032ff84f8c0002794
039ff8484c00026ac
045ff83bec000253e
04fff8319c00023f0
05eff8221c0002218
06dff8129c000203a
07bff8042c0001e80
076ff8900c0001cde
06bff9400c0001b70
061ff9e00c0001a2c
059ffa600c0001940
054ffab00c000188c
04fffb000c00017ec
04cffb300c0001790
049ffb600c000173a
047ffb800c00016f6
044ffbb00c000168a
040ffbf00c000161e
03dffc200c00015a8
037ffc800c00014f6
032ffcd00c0001448
02bffd400c0001372
022ffdd00c0001262
017ffe800c00010ea
004fffb00c0000e9a
0f1000effc0000c0e
0d90026ffc0000924
0c4003bffc0000670
0b0004fffc00003ea
0a0005fffc0000202
091006effc0000024
0860079fffffffeaa
080007fffc0fffdf6
080007fffc0fffd20
080007fffc0fffc98
080007fffc0fffc4a
080007fffc0fffbe0
080007fffc0fffb84
080007fffc0fffb0c
080007fffc0fffa64
080007fffc0fff980
080007fffc0fff870
080007fffc0fff720
080007fffc0fff598
080007fffc0fff40a
080007fffc0fff24c
080007fffc0fff11e
080007fffc0ffefc4
080007fffc0ffee1a
080007fffc0ffed26
080007fffc0ffec16
0880077ffc0ffeb26
090006fffc0ffea30
0980067ffc0ffe8f8
0a0005fffc0ffe7c8
0a80057ffc0ffe604
0b0004fffc0ffe44c
0b80047ffc0ffe29c
0c0003fffc0ffe0fa
0c80037ffc0ffdf02
0d0002fffc0ffdd84
0d80027ffc0ffdc7c
0e0001fffc0ffdb80
0e80017ffc0ffdad2
0f0000fffc0ffda50
0f80007ffc0ffd9d0
000000000c0ffd998
007fff800c0ffd960
00ffff000c0ffd94a
017ffe800c0ffd92e
01fffe000c0ffd8bc
027ffd800c0ffd83c
02fffd000c0ffd758
037ffc800c0ffd65e
03fffc000c0ffd536
047ffb800c0ffd45e
04fffb000c0ffd356
057ffa800c0ffd29c
05fffa000c0ffd1e8
067ff9800c0ffd15c
06fff9000c0ffd0da
077ff8800c0ffd07c
07fff8000c0ffd060
078838000c0ffd050
071078000c0ffd04e
0698b8000c0ffd036
062108000c0ffd02c
05a948000c0ffcff8
053188000c0ffcfda
04b9c8000c0ffcf8e
044208000c0ffcf60
03ca48000c0ffcf0a
035298000c0ffcf14
02dad8000c0ffce7c
026318000c0ffce1a
01eb58000c0ffcdd6
017398000c0ffcdd2
00fbd8000c0ffcda6
008428000c0ffcd9a
000c68000c0ffcd92
0f94a8000c0ffcd64
0f1ce8000c0ffcd88
0ea528000c0ffcd8a
0e2d68000c0ffcdb0
0db5a8000c0ffcdc8
0d3df8000c0ffce20
0cc638000c0ffce68
0c4e78000c0ffced8
0bd6b8000c0ffcf16
0b5ef8000c0ffcf8c
0ae738000c0ffd016
0a6f88000c0ffd0b6
09f7c8000c0ffd166
098008000c0ffd248
090848000c0ffd32e
090c68000c0ffd3e4
091088000c0ffd4a6
0914a8000c0ffd528
0918c8000c0ffd5b8
091ce8000c0ffd646
092108000c0ffd6e0
092528000c0ffd768
092958000c0ffd7de
092d78000c0ffd866
093198000c0ffd8fa
0935b8000c0ffd990
0939d8000c0ffda3c
093df8000c0ffdaf8
094218000c0ffdbb8
094638000c0ffdc98
094a58000c0ffddb4
094e78000c0ffdf00
095298000c0ffe05a
0956b8000c0ffe198
095ad8000c0ffe2e0
095ef8000c0ffe40a
096318000c0ffe4f4
096738000c0ffe5ae
096b68000c0ffe66c
096f88000c0ffe6de
0973a8000c0ffe73c
0977c8000c0ffe816
097be8000c0ffe94e
098008000c0ffea52
098428000c0ffeba0
098848000c0ffed3e
098c68000c0ffeeac
099088000c0fff07a
0994a8000c0fff208
0998c8000c0fff3ca
099ce8000c0fff4e6
09a108000c0fff5b4
09a528000c0fff640
09a948000c0fff660
09ad78000c0fff68a
09b198000c0fff6f6
09b5b8000c0fff7f6
09b9d8000c0fff92c
09bdf8000c0fffb9e
09c21808480fffffe
09c6381a58100044c
09ca582b680000880
09ce7835380000ada
09d2983c680000ca6
09d6b840880000d92
09dad843280000e46
09def845b80000edc
09e31847480000f2c
09e73848480000f7c
09eb5849580000fc4
09ef8849d80000fe4
09f3a84ad80001008
09f7c84b680001032
09fbe84d7800010b2
0a00085088000116a
0a042854a80001282
0a08485b680001416
0a0c6861080001584
0a108867c80001716
0a14a86f8800018f6
0a18c876b80001abc
0a1ce87df80001c86
0a210884280001e06
0a25288a580001f68
0a29488e78000206e
0a2d689108000211a
0a319892980002186
0a35b8942800021dc
0a39d895b8000222e
0a3df897480002288
0a421898c800022f4
0a46389a58000234c
0a4a589b6800023a2
0a4e789df8000242c
0a5298a10800024ec
0a56b8a3180002586
0a5ad8a7c8000268c
0a5ef8aad80002760
0a6318af88000287c
0a6738b52800029c8
0a6b58b8c80002ab8
0a6f78bdf80002bf4
0a73a8c2980002d0c
0a77c8c5b80002dda
0a7be8c8c80002e9c
0a8008ca580002ef2
0a8428cb680002f2c
0a8848cbe80002f5c
0a8c68cc680002f6c
0a9088cce80002f9a
0a94a8cd780002fb2
0a98c8cef80003008
0a9ce8cf88000302e
0aa108d19800030b6
0aa528d3a80003134
0aa948d3a80003140
0aad68d6b800031f6
0ab188d63800031e0
0ab5b8d8480003250
0ab9d8db68000331e
0abdf8dbe80003332
0ac218ddf800033b0
0ac638dce8000337e
0aca58dce80003374
0ace78dbe8000333c
0ad298da5800032d4
0ad6b8d8c80003282
0adad8d6b800031f8
0adef8d4280003150
0ae318d318000311c
0ae738d008000304e
0aeb58cdf80002fe2
0aef78cb680002f28
0af398c9d80002edc
0af7c8c8c80002ea4
0afbe8c8c80002e8c
0b0008c8480002e6a
0b0428c7c80002e4e
0b0848c7480002e38
0b0c68c6b80002e24
0b1088c6380002e06
0b14a8c5b80002dce
0b18c8c3a80002d62
0b1ce8c1980002cdc
0b2108bdf80002bfc
0b2528b9580002ac8
0b2948b3a8000297e
0b2d68ae780002830
0b3188a95800026ec
0b35a8a3a8000258e
0b39d89ef80002478
0b3df89a58000235c
0b4218974800022a0
0b463895380002212
0b4a5893a800021b4
0b4e7892180002160
0b529891080002118
0b56b88f8800020aa
0b5ad88d780002032
0b5ef88ad80001f88
0b631888480001f00
0b673885b80001e62
0b6b5883a80001dce
0b6f7880080001cee
0b73987ce80001c2e
0b77b878c80001b2a
0b7be87108000194a
0b80086a5800017b8
0b8428629800015d6
0b88485a5800013e0
0b8c6853280001226
0b90884c680001084
0b94a845380000eb2
0b98c83ef80000d42
0b9ce83ad80000c40
0ba10838480000b92
0ba52836b80000b2a
0ba94834a80000aa8
0bad6833a80000a86
0bb18832980000a36
0bb5a82f880000976
0bb9c82be80000890
0bbdf8284800007c6
0bc218211800005fa
0bc63817480000396
0bca580a580000072
0bce78000fffffc3c
0bd298000c0fff84e
0bd6b8000c0fff602
0bdad8000c0fff410
0bdef8000c0fff320
0be318000c0fff26e
0be738000c0fff1e6
0beb58000c0fff1a4
0bef78000c0fff144
0bf398000c0fff106
0bf7b8000c0fff0a8
0bfbd8000c0ffefc0
0c0008000c0ffeef6
0c0428000c0ffed7e
0c0848000c0ffec18
0c0c68000c0ffea90
0c1088000c0ffe966
0c14a8000c0ffe7ca
0c18c8000c0ffe666
0c1ce8000c0ffe526
0c2108000c0ffe42a
0c2528000c0ffe370
0c2948000c0ffe2fc
0c2d68000c0ffe2b2
0c3188000c0ffe288
0c35a8000c0ffe248
0c39c8000c0ffe1ec
0c3de8000c0ffe178
0c4218000c0ffe08c
0c4638000c0ffdf52
0c4a58000c0ffddc0
0c4e78000c0ffdc1c
0c5298000c0ffd9ea
0c56b8000c0ffd84c
0c5ad8000c0ffd6c2
0c5ef8000c0ffd59a
0c6318000c0ffd454
0c6738000c0ffd3c2
0c6b58000c0ffd368
0c6f78000c0ffd324
0c7398000c0ffd2fc
0c77b8000c0ffd2c4
0c7bd8000c0ffd27c
0c7ff8000c0ffd206
0c8428000c0ffd180
0c8848000c0ffd12a
0c8c68000c0ffd08c
0c9088000c0ffcfe2
0c94a8000c0ffcf36
0c98c8000c0ffcee8
0c9ce8000c0ffce5e
0ca108000c0ffce2a
0ca528000c0ffce04
0ca948000c0ffcdd4
0cad68000c0ffcd96
0cb188000c0ffcd74
0cb5a8000c0ffcd68
0cb9c8000c0ffcd58
0cbde8000c0ffcd46
0cc208000c0ffcd4e
0cc638000c0ffcd56
0cca58000c0ffcd3a
0cce78000c0ffcd3a
0cd298000c0ffcd58
0cd6b8000c0ffcd88
0cdad8000c0ffcd50
0cdef8000c0ffcd8c
0ce318000c0ffcda6
0ce738000c0ffcdf4
0ceb58000c0ffce34
0cef78000c0ffcef2
0cf398000c0ffcf58
0cf7b8000c0ffcf86
0cfbd8000c0ffcff6
0cfff8000c0ffd034
0d0418000c0ffd050
0d0848000c0ffd09a
0d0c68000c0ffd0f4
0d1088000c0ffd134
0d14a8000c0ffd162
0d18c8000c0ffd1d2
0d1ce8000c0ffd27c
0d2108000c0ffd376
0d2528000c0ffd432
0d2948000c0ffd54e
0d2d68000c0ffd628
0d3188000c0ffd6ea
0d35a8000c0ffd7e6
0d39c8000c0ffd8de
0d3de8000c0ffd96c
0d4208000c0ffda04
0d4628000c0ffda78
0d4a58000c0ffda9c
0d4e78000c0ffdad4
0d5298000c0ffdb4e
0d56b8000c0ffdbfe
0d5ad8000c0ffdcae
0d5ef8000c0ffdda6
0d6318000c0ffde9e
0d6738000c0ffe000
0d6b58000c0ffe19e
0d6f78000c0ffe352
0d7398000c0ffe4d6
0d77b8000c0ffe67c
0d7bd8000c0ffe7b8
0d7ff8000c0ffe89e
0d8418000c0ffe90c
0d8838000c0ffe94c
0d8c68000c0ffe972
0d9088000c0ffe986
0d94a8000c0ffe9cc
0d98c8000c0ffeac6
0d9ce8000c0ffeca2
0da108000c0ffefa6
0da528000c0fff312
0da948000c0fff6ae
0dad68000c0fff914
0db188000c0fffb9a
0db5a8000c0fffd70
0db9c802980fffe9a
0dbde806b80ffffa4
0dc20809d81000066
0dc6280be800000d8
0dca480d780000130
0dce780df80000162
1dd2980ef80000188
05b599b8c000068c6
05b9b9b00000066a0
05bdd9b4200006794
05c1f9b52000067c8
05c619ba500006910
05ca39b9d000068f8
05ce69bdf000069e8
05d289c1000006ab8
05d6a9c4200006b70
05dac9c7c00006c62
05dee9c9d00006cca
05e309ca500006cfc
05e729cbe00006d5e
05eb49cdf00006dca
05ef69cf800006e3e
05f389d0880006e6a
05f7a9d2180006ed8
05fbc9d4280006f5a
05ffe9d5b80006fb6
060409d7c80007028
060829d8c80007072
060c49dbe8000712e
061079dd6800071a6
061499df88000720c
0618b9e1080007286
061cd9e21800072be
0620f9e5b800073a0
062519ec680007544
062939f2180007688
062d59f948000785c
06317a02180007a6a
06359a0df80007d58
0639ba14a80007eea
063dda1ce800080ee
0641fa22180008232
06461a242800082ac
064a3a27380008386
064e5a294800083ec
06528a2be8000849a
0656aa2df8000850e
065aca2f780008570
065eea310800085da
06630a33a80008668
06672a34a800086b0
066b4a38480008790
066f6a3ad80008832
06738a3ce800088c0
0677aa418800089c8
067bca46b80008b24
067fea4ad80008c22
06840a52180008de4
06882a5ad80009004
068c4a60080009132
06906a6188000919e
06949a6428000922c
0698ba65b8000929c
069cda67c80009318
06a0fa69480009374
06a51a69d8000939c
06a93a6a5800093be
06ad5a6ad800093d8
06b17a6ad800093d8
06b59a6ad800093d8
06b9ba6b5800093ec
06bdda6be80009418
06c1fa6ce80009454
06c61a6e7800094ae
06ca3a6ef800094e6
06ce5a7088000952a
06d27a729800095b6
06d6aa7428000960a
06daca75b80009684
06deea773800096d2
06e30a78480009714
06e72a7ad800097b2
06eb4a7be800097f8
06ef6a7d680009858
06f38a7e78000988a
06f7aa7e78000989c
06fbca7ef800098ac
06ffea7f7800098d6
07040a8108000992a
07082a80880009916
070c4a8108000992c
07106a8108000992c
07148a8088000991e
0718ba80880009922
071cda80880009914
0720fa8088000990c
07251a8088000990e
07293a8088000991c
072d5a8188000994a
07317a81080009934
07359a80880009918
0739ba80080009902
073dda7e780009896
0741fa7b5800097ce
07461a78480009718
074a3a763800096a6
074e5a75b80009668
07527a75280009648
07569a74a80009634
075aca73a80009602
075eea73a800095ea
07630a731800095da
07672a731800095d8
076b4a731800095cc
076f6a729800095ae
07738a71880009584
0777aa71080009552
077bca6ef800094da
077fea6d68000947e
07840a6c680009432
07882a6ad800093ce
078c4a68c8000934c
07906a65280009272
07948a61080009174
0798aa5b580009026
079cda55b80008eba
07a0fa4ef80008d14
07a51a4ad80008c12
07a93a45b80008ae4
07ad5a43180008a38
07b17a3f78000895c
07b59a3d6800088cc
07b9ba3a580008814
07bdda3738000875e
07c1fa352800086de
07c61a34280008690
07ca3a3298000863e
07ce5a3298000862e
07d27a32180008610
07d69a310800085da
07daba3008000858a
07deea2df80008524
07e30a2ad80008456
07e72a2738000837c
07eb4a23a8000829e
07ef6a1e78000815a
07f38a1948000800e
07f7aa13a80007eb2
07fbca0e780007d86
07ff6a0b5c0007ca8
07ff6a06bc0007b9e
07ff6a031c0007ac0
07ff6a010c0007a30
07ff69fdfc000796e
07ff69fbec00078ea
07ff69f94c0007866
07ff69f63c000778e
07ff69f29c00076be
07ff69ef8c0007606
07ff69eb5c0007506
07ff69e63c00073b8
07ff69e29c00072ca
07ff69e00c000723c
07ff69dbec000713c
07ff69d84c0007052
07ff69d42c0006f60
07ff69d00c0006e4c
07ff69c9dc0006cde
07ff69c21c0006aea
07ff69b94c00068da
07ff69adfc0006612
07ff69a21c000632a
07ff699cec0006202
07ff69963c000605c
07ff69942c0005fda
07ff69910c0005f1a
07ff69900c0005edc
07ff698dfc0005e4e
07ff698c6c0005de8
07ff698a5c0005d70
07ff69894c0005d44
07ff6988cc0005d12
07ff69873c0005cac
07ff69852c0005c2a
07ff69821c0005b80
07ff697e7c0005a9c
07ff697a5c000598a
07ff69763c0005894
07ff69708c0005730
07ff696cec0005652
07ff69673c00054fe
07ff69631c00053f8
07ff695e7c00052c8
07ff695bec000523e
07ff69594c000518a
07ff69573c0005124
07ff6953ac000503c
07ff694efc0004f1e
07ff694b6c0004e3a
07ff69463c0004cfa
07ff69408c0004b92
07ff693adc0004a2e
07ff6934ac00048b2
07ff692e7c0004728
07ff6928cc00045d0
07ff6923ac000449a
07ff69208c00043d4
07ff691dfc0004334
07ff691c6c00042c8
07ff691a5c0004266
07ff691a5c0004258
07ff69184c00041d2
07ff6915bc000412a
07ff6913ac00040b2
07ff69100c0003fe4
07ff690dfc0003f50
07ff690adc0003ea2
07ff69084c0003df8
07ff69063c0003d72
07ff6904ac0003d10
07ff6903ac0003ce6
07ff69021c0003c6a
07ff69010c0003c32
07ff69008c0003c26
07ff68ff8c0003bd0
07ff68fd7c0003b5a
07ff68fa5c0003a8e
07ff68f84c0003a0e
07ff68f5bc000397a
07ff68f19c0003870
07ff68f00c000380e
07ff68ed7c000376a
07ff68eb6c0003704
07ff68ea5c00036b2
07ff68eadc00036d0
07ff68e8cc0003660
07ff68e7cc0003612
07ff68e84c0003632
07ff68e63c00035b0
07ff68e31c00034f0
07ff68e21c00034b4
07ff68e29c00034d2
07ff68df8c0003416
07ff68dc6c000335a
07ff68ddfc00033aa
07ff68dc6c000335e
07ff68dd7c000338c
07ff68ddfc00033c0
07ff68ddfc00033c0
07ff68defc0003402
07ff68de7c00033ce
07ff68de7c00033da
07ff68defc00033fe
07ff68df8c000341a
07ff68e00c000342e
07ff68df8c0003418
07ff68e00c0003438
07ff68e00c000343c
07ff68e08c0003456
07ff68e19c0003496
07ff68e21c00034a8
07ff68e29c00034da
07ff68e31c00034ea
07ff68e31c00034fc
07ff68e3ac0003522
07ff68e3ac0003524
07ff68e52c0003574
07ff68e5bc00035a6
07ff68e63c00035c0
07ff68e6bc00035e6
07ff68e7cc0003622
07ff68eb6c0003704
07ff68ebec0003720
07ff68ef8c0003800
07ff68f31c00038e0
07ff68f52c0003950
07ff68f84c0003a1a
07ff68fbec0003afe
07ff68ff8c0003bdc
07ff69031c0003cb2
07ff6905bc0003d5e
07ff6906bc0003d9a
07ff6907cc0003de2
07ff6907cc0003dd8
07ff6908cc0003e1e
07ff690b6c0003eb2
07ff69100c0003fcc
07ff6913ac00040c4
07ff691a5c0004248
07ff69210c00043fa
07ff69284c00045ba
07ff692cec00046d6
07ff692f8c0004786
07ff69331c0004864
07ff69352c00048d4
07ff69363c000491c
07ff6937cc0004972
07ff6938cc00049c6
07ff6939dc00049f2
07ff693adc0004a30
07ff693bec0004a7c
07ff693cec0004aba
07ff693e7c0004b1c
07ff69421c0004be8
07ff6946bc0004d14
07ff694adc0004e22
07ff694f8c0004f42
07ff69552c000508a
07ff695a5c00051d8
07ff695e7c00052d0
07ff69631c00053f4
07ff6967cc0005508
07ff696b6c00055fe
07ff696f8c00056f8
07ff6973ac0005804
07ff69784c000590c
07ff697cec0005a28
07ff69831c0005bc2
07ff69894c0005d3a
07ff698dfc0005e5c
07ff69921c0005f62
07ff6996bc000607c
07ff6999dc0006134
07ff699c6c00061d0
07ff699e7c0006256
07ff69a00c00062bc
07ff69a19c0006318
07ff69a4ac00063ce
07ff69a84c00064ae
07ff69abec000659e
07ff69b10c00066e4
07ff69b6bc0006840
07ff69bc6c0006998
07ff69c21c0006b00
07ff69c7cc0006c66
07ff69cdfc0006dce
07ff69d21c0006ee2
07ff69d52c0006f94
07ff69d7cc0007034
07ff69d94c0007094
07ff69da5c00070d8
07ff69db5c0007112
07ff69dc6c000715a
07ff69dd6c0007190
07ff69de7c00071e2
07ff69e19c000729e
07ff69e4ac0007366
07ff69e9dc0007494
07ff69f10c000764c
07ff69f73c00077da
07ff69fdfc0007972
07ff6a06bc0007b8a
07ff6a0dfc0007d50
07ff6a152c0007f1c
07ff6a184c0007fd0
07ff6a1cec00080ee
07ff6a219c000821e
07ff6a263c0008340
07ff6a2c6c00084b8
07ff6a310c00085da
07ff6a34ac00086b0
07ff6a37cc0008768
07ff6a3adc0008836
07ff6a3e7c0008910
07ff6a410c00089ba
07ff6a43ac0008a5e
07ff6a452c0008ac4
07ff6a463c0008aee
07ff6a46bc0008b24
07ff6a47cc0008b62
07ff6a494c0008bb2
07ff6a4b5c0008c42
07ff6a4e7c0008cf8
07ff6a521c0008dda
07ff6a552c0008ea6
07ff6a584c0008f4e
07ff6a5bec000902c
07ff6a5f7c000911a
07ff6a621c00091c2
07ff6a63ac0009226
07ff6a652c0009268
07ff6a652c0009280
07ff6a663c00092b2
07ff6a66bc00092e4
07ff6a67cc0009320
07ff6a68cc000934a
07ff6a6a5c00093b8
07ff6a6bec0009426
07ff6a6dfc000949a
07ff6a700c000950e
07ff6a718c0009586
07ff6a75bc0009670
07ff6a784c0009712
07ff6a78cc0009730
07ff6a7a5c0009796
07ff6a7adc00097b2
07ff6a7cec0009844
07ff6a7dfc0009878
07ff6a7efc00098b2
07ff6a808c000990a
07ff6a800c00098f4
07ff6a800c0009900
07ff6a808c0009924
07ff6a800c00098fc
07ff6a808c000991e
07ff6a808c0009912
07ff6a808c000990e
07ff6a800c0009906
07ff6a7f7c00098d4
07ff6a7f7c00098e2
07ff6a800c0009902
07ff6a800c00098f2
07ff6a7f7c00098d6
07ff6a800c00098f0
07ff6a7f7c00098d0
07ff6a7d6c0009862
07ff6a7bec0009804
07ff6a7bec00097fc
07ff6a7bec0009806
07ff6a7bec00097f0
07ff6a794c0009764
07ff6a77cc00096f6
07ff6a76bc00096b2
07ff6a75bc0009680
07ff6a763c0009694
07ff6a75bc000967a
07ff6a752c0009652
07ff6a752c000964c
07ff6a73ac0009606
07ff6a710c0009552
07ff6a6e7c00094b2
07ff6a6c6c0009446
07ff6a6adc00093e2
07ff6a673c00092f4
07ff6a618c000919c
07ff6a5c6c0009060
07ff6a5a5c0008fd4
07ff6a56bc0008f02
07ff6a54ac0008e6a
07ff6a521c0008de6
07ff6a4f7c0008d38
07ff6a4cec0008ca4
07ff6a4a5c0008bfc
07ff6a48cc0008b8a
07ff6a45bc0008ad2
07ff6a429c0008a1e
07ff6a410c00089a8
07ff6a3e7c000890e
07ff6a3bec0008870
07ff6a39dc0008802
07ff6a38cc00087c0
07ff6a37cc000877c
07ff6a363c0008720
07ff6a352c00086e0
07ff6a33ac0008684
07ff6a321c0008620
07ff6a308c00085c4
07ff6a2e7c0008544
07ff6a2c6c00084be
07ff6a28cc00083ca
07ff6a263c0008344
07ff6a24ac00082d2
07ff6a1f7c0008192
07ff6a1adc0008086
07ff6a1adc0008068
07ff6a16bc0007f7a
07ff6a121c0007e48
07ff6a0d6c0007d36
07ff6a06bc0007b8a
07ff6a010c0007a44
07ff69f84c000780a
07ff69f3ac00076f0
07ff69e8cc0007450
07ff69d9dc00070c2
07ff69cefc0006e0e
07ff69cc6c0006d80
07ff69c7cc0006c64
07ff69c29c0006b12
07ff69bdfc0006a04
07ff69b7cc0006880
07ff69b29c0006738
07ff69b10c00066cc
07ff69ad7c0006606
07ff69abec0006590
07ff69a94c0006500
07ff69a6bc000645c
07ff69a52c00063f4
07ff69a29c0006350
07ff699f8c000629c
07ff699d7c000620c
07ff699a5c000614e
07ff6996bc0006072
07ff69921c0005f64
07ff698dfc0005e64
07ff698a5c0005d80
07ff69873c0005cb6
07ff6984ac0005c10
07ff69819c0005b54
07ff697efc0005ac2
07ff697c6c0005a24
07ff697a5c0005998
07ff69784c0005910
07ff6974ac0005844
07ff69719c0005772
07ff696d7c0005684
07ff6967cc0005518
07ff69621c00053ac
07ff695a5c00051d6
07ff6955bc00050be
07ff69500c0004f66
07ff694adc0004e18
07ff6944ac0004c9a
07ff69410c0004bc6
07ff693d7c0004ad2
07ff69384c000499a
07ff69342c00048a2
07ff69310c00047cc
07ff692cec00046de
17ff6929dc0004618
07ff68100400001e0
07ff6808440000002
07ff6805b40ffff54
07ff6806340ffff70
07ff6808440fffff6
07ff6808440000004
07ff6807440ffffc6
07ff6806b40ffffa4
07ff6807440ffffb6
07ff6806b40ffff92
07ff6806b40ffff9c
07ff6806b40ffff8e
07ff6806b40ffff8e
07ff6806b40ffff92
07ff6806340ffff84
07ff6806bc0ffffa0
07ff6806bc0ffffa4
07ff6806bc0ffff90
07ff68074c0ffffae
07ff6807cc0ffffda
07ff6806bc0ffffa4
07ff6806bc0ffff9a
07ff6806bc0ffff98
07ff6807cc0ffffcc
07ff6806bc0ffff9a
07ff6806bc0ffff98
07ff6807cc0ffffd0
07ff68084c0fffffe
07ff6808cc100000c
07ff68084fffffff4
07ff68084c0ffffea
07ff6807cc0ffffd6
07ff68074c0ffffba
07ff6807cc0ffffd0
07ff6807cc0ffffca
07ff68074c0ffffae
07ff68074c0ffffb2
07ff68074c0ffffb2
07ff68074c0ffffc2
07ff6806bc0ffffa2
07ff6807cc0ffffd6
07ff6807cc0ffffdc
07ff6806bc0ffff90
07ff6805bc0ffff48
07ff68042c0ffff00
07ff68042c0fffefa
07ff6803ac0fffee2
07ff68042c0fffee8
07ff68042c0fffeee
07ff68042c0ffff06
07ff6804ac0ffff1e
07ff6804ac0ffff12
07ff68042c0fffef8
07ff6804ac0ffff16
07ff68042c0fffefc
07ff68053c0ffff3e
07ff6804ac0ffff08
07ff6804ac0ffff14
07ff68042c0ffff02
07ff6805bc0ffff4a
07ff68063c0ffff86
07ff68063c0ffff80
07ff6807cc0ffffe6
07ff68074c0ffffc2
07ff68084c0ffffea
07ff68074c0ffffaa
07ff68074c0ffffb4
07ff6807cc0ffffe0
07ff6808cc1000020
07ff6808cc0000016
07ff680a5c0000076
07ff6808cc0000016
07ff68095c000002a
07ff680a5c0000068
07ff680c6c00000f6
07ff680adc000008c
07ff68095c0000046
07ff68095c000003e
07ff6808cc0000016
07ff6808cc0000022
07ff68095c0000042
07ff6809dc0000056
07ff6809dc0000054
07ff68095c0000038
07ff68095c000002c
07ff68095c000003a
07ff6808cc0000024
07ff68095c000002c
07ff6808cc000000c
07ff68084c0000002
07ff6807cffffffdc
07ff6807cc0ffffd0
07ff6807cc0ffffd4
07ff6807cc0ffffcc
07ff6807cc0ffffcc
07ff6807cc0ffffcc
07ff6806bc0ffffa4
07ff6806bc0ffffa2
07ff6806bc0ffffa4
07ff68074c0ffffb8
07ff6807cc0ffffcc
07ff68074c0ffffbe
07ff68074c0ffffc4
07ff6807cc0ffffd0
07ff68084c0fffffc
07ff68084c0fffff0
07ff68084c0fffff8
07ff6808cc1000016
07ff6808cc0000022
07ff68095c000003c
07ff68095c0000046
07ff6809dc0000054
07ff6809dc0000054
07ff6809dc000004c
07ff68095c000003e
07ff6809dc0000048
07ff68095c000003e
07ff68095c0000028
07ff6808cc0000010
07ff6807cffffffde
07ff6807cc0ffffd2
07ff6807cc0ffffd2
07ff68074c0ffffc4
07ff68074c0ffffae
07ff68074c0ffffb6
07ff6807cc0ffffc8
07ff6807cc0ffffcc
07ff68074c0ffffc4
07ff6806bc0ffff9c
07ff6806bc0ffff9a
07ff68074c0ffffb6
07ff6806bc0ffff96
07ff6806bc0ffff8e
07ff68074c0ffffba
07ff6808cc1000022
07ff680a5c0000084
07ff680adc0000094
07ff68095c000002a
07ff680a5c0000070
07ff68095c0000040
07ff6809dc0000066
07ff6809dc000004e
07ff68095c0000044
07ff68095c000003c
07ff6809dc0000050
07ff6809dc0000066
07ff680a5c0000070
07ff680a5c000006c
07ff680a5c000006a
07ff680a5c0000074
07ff680a5c0000086
07ff6809dc0000050
07ff6809dc0000066
07ff680a5c000007a
07ff6808cc0000016
07ff68095c000003a
07ff68084fffffff8
07ff6808cc100000e
07ff6808cc000001a
07ff6808cc000000c
07ff68084fffffffa
07ff6807cc0ffffe2
07ff68074c0ffffc2
07ff6807cc0ffffe6
07ff6807cc0ffffde
07ff6807cc0ffffd2
07ff68074c0ffffb2
07ff68074c0ffffb2
07ff68063c0ffff78
07ff6806bc0ffff8e
07ff6806bc0ffffa2
07ff6806bc0ffffa2
07ff68074c0ffffc0
07ff68074c0ffffb4
07ff68074c0ffffb4
07ff68074c0ffffbc
07ff6807cc0ffffd8
07ff68084c0ffffec
07ff6808cc1000022
07ff68084ffffffea
07ff6808cc1000012
07ff68084c0000002
07ff68084c0000000
07ff6809dc0000048
07ff6809dc0000048
07ff68095c0000034
07ff68095c0000036
07ff68095c000002a
07ff6809dc0000048
07ff6808cc0000020
07ff6808cc000001a
07ff68095c0000032
07ff68095c000002c
07ff68095c0000046
07ff68095c0000038
07ff680a5c000006a
07ff68074ffffffba
07ff68084c0fffff2
07ff68095c1000028
17ff6808cc000001a
080007fff40ffafe2
080007fff40ffaec4
080007fff40ffb128
080007fff40ffb1a2
080007fff40ffb1ca
080007fff40ffb18e
080007fff40ffb260
080007fff40ffb256
080007fff40ffb246
080007fff40ffb1f4
080007fff40ffb208
080007fff40ffb20e
080007fff40ffb21e
080007fff40ffb212
080007fff40ffb212
080007fffc0ffb21c
080007fffc0ffb25a
080007fffc0ffb2d8
080007fffc0ffb278
080007fffc0ffb2f4
080007fffc0ffb35a
080007fffc0ffb3fc
080007fffc0ffb2c0
080007fffc0ffb2e0
080007fffc0ffb3c0
080007fffc0ffb580
080007fffc0ffb4b4
080007fffc0ffb2fe
080007fffc0ffb25a
080007fffc0ffb21c
080007fffc0ffb18e
080007fffc0ffb174
080007fffc0ffb132
080007fffc0ffb14a
080007fffc0ffb132
080007fffc0ffb0de
080007fffc0ffb0e2
080007fffc0ffb184
080007fffc0ffb1c0
080007fffc0ffb1c0
080007fffc0ffb1ba
080007fffc0ffb18e
080007fffc0ffb180
080007fffc0ffb1e6
080007fffc0ffb1f8
080007fffc0ffb256
080007fffc0ffb2c0
080007fffc0ffb2f8
080007fffc0ffb2e2
080007fffc0ffb296
080007fffc0ffb276
080007fffc0ffb26e
080007fffc0ffb25a
080007fffc0ffb208
080007fffc0ffb208
080007fffc0ffb216
080007fffc0ffb210
080007fffc0ffb24a
080007fffc0ffb260
080007fffc0ffb242
080007fffc0ffb282
080007fffc0ffb28c
080007fffc0ffb296
080007fffc0ffb28c
080007fffc0ffb2b2
080007fffc0ffb2d8
080007fffc0ffb2d4
080007fffc0ffb2dc
080007fffc0ffb2e4
080007fffc0ffb2f6
080007fffc0ffb2e0
080007fffc0ffb2f8
080007fffc0ffb328
080007fffc0ffb316
080007fffc0ffb33c
080007fffc0ffb374
080007fffc0ffb34a
080007fffc0ffb332
080007fffc0ffb320
080007fffc0ffb32c
080007fffc0ffb32a
080007fffc0ffb31c
080007fffc0ffb324
080007fffc0ffb312
080007fffc0ffb2a8
080007fffc0ffb2ce
080007fffc0ffb2e2
080007fffc0ffb2b4
080007fffc0ffb2a0
080007fffc0ffb2e8
080007fffc0ffb2e8
080007fffc0ffb2f4
080007fffc0ffb2d8
080007fffc0ffb2fe
080007fffc0ffb2ec
080007fffc0ffb30a
080007fffc0ffb2e0
080007fffc0ffb2e8
080007fffc0ffb2d8
080007fffc0ffb300
080007fffc0ffb334
080007fffc0ffb334
080007fffc0ffb332
080007fffc0ffb33c
080007fffc0ffb326
080007fffc0ffb306
080007fffc0ffb30c
080007fffc0ffb312
080007fffc0ffb32e
080007fffc0ffb32a
080007fffc0ffb330
080007fffc0ffb314
080007fffc0ffb336
080007fffc0ffb332
080007fffc0ffb364
080007fffc0ffb326
080007fffc0ffb31c
080007fffc0ffb306
080007fffc0ffb2fa
080007fffc0ffb320
080007fffc0ffb308
080007fffc0ffb332
080007fffc0ffb2fc
080007fffc0ffb2e8
080007fffc0ffb2ae
080007fffc0ffb29e
080007fffc0ffb2f6
080007fffc0ffb2fe
080007fffc0ffb2dc
080007fffc0ffb33a
080007fffc0ffb328
080007fffc0ffb338
080007fffc0ffb35a
080007fffc0ffb31c
080007fffc0ffb330
080007fffc0ffb316
080007fffc0ffb334
080007fffc0ffb340
080007fffc0ffb334
080007fffc0ffb32c
080007fffc0ffb30c
080007fffc0ffb2f2
080007fffc0ffb314
080007fffc0ffb300
080007fffc0ffb310
080007fffc0ffb2f4
080007fffc0ffb2f4
080007fffc0ffb2f2
080007fffc0ffb2da
080007fffc0ffb2de
080007fffc0ffb2f0
080007fffc0ffb2f6
080007fffc0ffb2f4
080007fffc0ffb2ea
080007fffc0ffb2ee
080007fffc0ffb2ec
080007fffc0ffb320
080007fffc0ffb340
080007fffc0ffb2ca
080007fffc0ffb2b8
080007fffc0ffb2a8
080007fffc0ffb278
080007fffc0ffb26a
080007fffc0ffb284
080007fffc0ffb28c
080007fffc0ffb2bc
080007fffc0ffb2b2
080007fffc0ffb2b8
080007fffc0ffb2a6
080007fffc0ffb2ca
080007fffc0ffb2e4
080007fffc0ffb2f6
080007fffc0ffb2fc
080007fffc0ffb304
080007fffc0ffb2ea
080007fffc0ffb312
080007fffc0ffb31a
080007fffc0ffb34c
080007fffc0ffb358
080007fffc0ffb382
080007fffc0ffb396
080007fffc0ffb3e0
080007fffc0ffb3e4
080007fffc0ffb3e8
080007fffc0ffb3fc
080007fffc0ffb3cc
080007fffc0ffb3b8
080007fffc0ffb396
080007fffc0ffb3c0
080007fffc0ffb3be
080007fffc0ffb400
080007fffc0ffb3fe
080007fffc0ffb3a6
080007fffc0ffb3bc
080007fffc0ffb3d4
080007fffc0ffb3c4
080007fffc0ffb3c0
080007fffc0ffb3a0
080007fffc0ffb36e
180007fffc0ffb348
0e5297ff6407f025c
0e56b7ff6407f148c
0e5ad7ff6407f279e
0e5ef7ff6407f39a6
0e6317ff6407f4916
0e6737ff6407f54d2
0e6b57ff6407f5ae4
0e6f77ff6408059b2
0e7397ff640805444
0e77b7ff640804dee
0e7bd7ff640804b88
0e7ff7ff640805052
0e8417ff640805ace
0e8837ff640806896
0e8c57ff6408076e6
0e9077ff64080854a
0e94a7ff6408187c6
0e98c7ff640818bb6
0e9ce7ff640819b86
0ea107ff64081b090
0ea527ff64081c456
0ea947ff64081d2da
0ead67ff64081d824
0eb187ff64081d9b2
0eb5a7ff64081e1d6
0eb9c7ff64081ebea
0ebde7ff64081f17a
0ec207ff64081f15a
0ec627ff64082f4fc
0eca47ff64082fd36
0ece67ff6408305c0
0ed287ff64083096c
0ed6b7ff640830792
0edad7ff6c0830dce
0edef7ff6c0831a9e
0ee317ff640832928
0ee737ff6408335ca
0eeb57ff640833c62
0eef77ff640833c72
0ef397ff640833e88
0ef7b7ff6408445aa
0efbd7ff640844d4a
0efff7ff64084501e
0f0417ff640844f86
0f0837ff640845164
0f0c57ff64084540c
0f1077ff640845388
0f1497ff640845584
0f18c7ff6408460f6
0f1ce7ff6408573b6
0f2107ff6c2858a24
0f2527ff6c085a0e2
0f2947ff6c085b4f2
0f2d67ff64085c086
0f3187ff64085c284
0f35a7ff64085c90a
0f39c7ff64085d866
0f3de7ff64085e99a
0f4207ff64085f884
0f4627ff640870094
0f4a47ff6408700dc
0f4e67ff64086feae
0f5287ff64086f778
0f56a7ff64086f056
0f5ad7ff64086f64c
0f5ef7ff64087042c
0f6317ff6408713d2
0f6737ff6408721f0
0f6b57ff640882c0a
0f6f77ff640882e88
0f7397ff640882ffa
0f77b7ff640883782
0f7bd7ff6408842f2
0f7ff7ff640884d86
0f8417ff640885374
0f8837ff640884fa4
0f8c57ff6408848ce
0f9077ff640894358
0f9497ff6408943d2
0f98b7ff640894c66
0f9ce7ff6c4895b1e
0fa107ff6c0896dc0
0fa527ff6c089804a
0fa947ff6c0898f2a
0fad67ff6c08996bc
0fb187ff6c0899600
0fb5a7ff6c0899fa6
0fb9c7ff6c089b2f4
0fbde7ff64089c910
0fc207ff64089df2a
0fc627ff64089f21e
0fca47ff64089fe34
0fce67ff64089fec2
0fd287ff64089f848
0fd6a7ff6408aee74
0fdac7ff6408aea48
0fdef7ff6408af296
0fe317ff6408b00b4
0fe737ff6408b0fce
0feb57ff6408b1aa6
0fef77ff6408b1dde
0ff397ff6408b1e36
0ff7b7ff6408b2654
0ffbd7ff6408b332a
0ffff7ff6408c3f70
000417ff6408c476c
000837ff6408c483a
000c57ff6408c4832
001077ff6408c4c74
001497ff6408c508e
0018b7ff6408c51f2
001cd7ff6408c537e
002107ff6408c5ad8
002527ff6c48d65d6
002947ff6c08d709a
002d67ff6408d7674
003187ff6408d772c
0035a7ff6408d7d44
0039c7ff6408d8c18
003de7ff6408d9de8
004207ff6408eaee2
004627ff6408eb80a
004a47ff6408eb722
004e67ff6408ec04a
005287ff6408ed360
0056a7ff6408ee7e6
005ac7ff6408ef8fe
005ee7ff6408f002a
006317ff6408f015c
006737ff6408f077c
006b57ff6408f10b6
006f77ff6408f11e8
007397ff640900e50
0077b7ff640901416
007bd7ff6c3902040
007ff7ff6c0902d06
008417ff6c090354e
008837ff6c0903762
008c57ff6c09039a8
009077ff6c090425c
009497ff6c0904e7a
0098b7ff6c0905a3c
009cd7ff64090614c
00a0f7ff6409061f6
00a527ff64090622c
00a947ff6409066ae
00ad67ff640916c36
00b187ff640916d30
00b5a7ff640916d12
00b9c7ff64091703e
00bde7ff6409174c8
00c207ff6409176d4
00c627ff6409177a2
00ca47ff640917f8a
00ce67ff640919098
00d287ff64091a692
00d6a7ff64091bfb8
00dac7ff64092d94a
00dee7ff64092f070
00e307ff64092fd2c
00e737ff640930008
00eb57ff640930ac8
00ef77ff6409318fa
00f397ff64093134c
00f7b7ff64093101e
00fbd7ff640931356
00fff7ff6c3931b30
010417ff6c09324e6
010837ff6c0932e60
010c57ff64093335a
011077ff640932d06
011497ff640931d1c
0118b7ff64094182e
011cd7ff6409418be
0120f7ff640941cac
012517ff640942470
012947ff6409431ac
012d67ff64094400c
013187ff640944706
0135a7ff640944706
0139c7ff640944706
013de7ff640954706
014207ff640954706
014627ff640954706
014a47ff640954706
014e67ff640954706
015287ff640954706
0156a7ff640954706
015ac7ff640954706
015ee7ff640964706
016307ff640964706
016727ff640964706
016b57ff640964706
016f77ff640964706
017397ff640964706
0177b7ff640964706
017bd7ff640964706
017ff7ff640974706
018417ff640974706
118837ff640974706
0e529800040814706
0e56b800040814706
0e5ad800040804706
0e5ef800040804706
0e631800040804706
0e673800040804706
0e6b5800040804706
0e6f7800040804706
0e739800040804706
0e77b800040804706
0e7bd8000407f4706
0e7ff8000407f4706
0e8418000407f4706
0e8838000407f4706
0e8c58000407f4706
0e9078000407f4706
0e94a8000407f4706
0e98c8000407f4706
0e9ce8000407e4706
0ea108000407e4706
0ea528000407e4706
0ea948000407e4706
0ead68000407e4706
0eb188000407e4706
0eb5a8000407e4706
0eb9c8000407e4706
0ebde8000407d4706
0ec208000407d4706
0ec628000407d4706
0eca48000407d4706
0ece68000407d4706
0ed288000407d4706
0ed6b8000407d4706
0edad8000407cdec8
0edef8000407cd2d0
0ee318000407ccd0c
0ee738000407cccce
0eeb58000407ccbb0
0eef78000407bd6e0
0ef398000407c0540
0ef7b8000407c0190
0efbd8000c07bf496
0efff8000c07be7b8
0f0418000c07bde12
0f0838000c07bd954
0f0c58000407bd87a
0f1078000407bd92c
0f1498000407bda7e
0f18c8000ff7adbba
0f1ce8000407adb20
0f2108000407addde
0f2528000407addb0
0f2948000407ada8e
0f2d68000407ad940
0f3188000407adf0c
0f35a8000407ae49c
0f39c80004079e4d6
0f3de80004079e776
0f42080004079ff08
0f4628000407a0b66
0f4a48000407a08c0
0f4e68000407a05b2
0f5288000407a06d8
0f56a80004079093a
0f5ad8000407908a2
0f5ef800040790674
0f6318000407904d2
0f6738000407904fc
0f6b580004079047e
0f6f78000fe78ff66
0f7398000c078f466
0f77b8000c078e694
0f7bd8000c078d80c
0f7ff80004078cfa4
0f84180004078d652
0f88380004078cf90
0f8c580004078af54
0f9078000407883d2
0f94980004078676c
0f98b800040785b86
0f9ce800040775d96
0fa10800040775e06
0fa528000407758e0
0fa948000407756e6
0fad6800040775998
0fb18800040775b26
0fb5a8000ff7756dc
0fb9c8000c0774f0a
0fbde800040774654
0fc20800040773e70
0fc62800040773d72
0fca4800040765440
0fce6800040766786
0fd288000407665a2
0fd6a8000407664d6
0fdac800040766860
0fdef800040766be6
0fe31800040766bd0
0fe738000407573ac
0feb580004075817a
0fef78000407580da
0ff3980004075776a
0ff7b800040756da4
0ffbd800040756688
0ffff8000407563ac
0004180004075631e
000838000407560b4
000c5800040745ba4
001078000407455fc
001498000407453fa
0018b8000407457b8
001cd800040745ccc
00210800040745c8a
00252800040745cc8
0029480004074618a
002d680004073650c
0031880004073655a
0035a800040736802
0039c800040737600
003de8000407382d4
0042080004073823e
00462800040737c42
004a4800040727558
004e6800040727020
00528800040726e48
0056a800040726f1c
005ac800040726f3e
005ee800040726dfa
00631800040726cf2
00673800040726c60
006b5800040726780
006f7800040715d08
00739800040714e98
0077b800040713dd2
007bd80004071325a
007ff800040718cce
00841800040718c18
0088380004070b660
008c580004070bbfc
0090780004070b0ae
0094980004070a612
0098b800040709f60
009cd800040709d8c
00a0f800040709cc0
00a528000407099ee
00a948000406f93ac
00ad68000406f8bda
00b188000406f8612
00b5a8000406f88a2
00b9c8000406f91de
00bde8000406f936a
00c208000406f90a2
00c628000406f98fa
00ca48000406ea90c
00ce68000406ea9c2
00d288000406eb51a
00d6a8000406ed21a
00dac8000406ed78c
00dee8000406ed86c
00e308000406de466
00e738000406defb0
00eb58000406deb7a
00ef78000406de2ec
00f398000406ddc18
00f7b8000406dd7f6
00fbd8000406dd78c
00fff8000406dd72c
010418000406cd294
010838000406cc87c
010c58000406cb9de
011078000406cae36
011498000406d1206
0118b8000406d0f00
011cd8000406c32d4
0120f8000406c3932
012518000406c2c82
012948000f56c1f30
012d68000c06c13a4
013188000406c0d16
0135a8000406c0b8a
0139c8000406c0b74
013de8000406c0a76
014208000406b0a04
014628000406b0a98
014a48000406b0984
014e68000406b05d2
015288000406b009c
0156a8000406afc6a
015ac8000406afb38
015ee8000406affbc
016308000406a0898
016728000406a0bb0
016b58000406a0a06
016f78000406a0bd0
017398000406a1036
0177b8000406a122e
017bd8000406a1160
017ff8000406a120c
018418000406915c0
1188380004069167a
