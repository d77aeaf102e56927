00e67fe07000010c2
00e77ffa300005712
00e7fff9b000055d6
00e87ffd200005eb2
00e900010000069d6
00e97ffd900006008
00e9effc600005d1a
00ea6fff58000651e
00eaf001880006af4
00eb7002f80006f40
00ebe002780006dfa
00ec7005e800076dc
00ece006a00007912
00ed800dc80008c6a
00ee1010f800094ba
00ee800ff0000921a
00ef000ff00009258
00ef70103000092e4
00f00014180009de8
00f07012a0000999e
00f0f01290000999c
00f13009c00008166
00f1a007900007b9e
00f22007900007b9e
00f29007d00007c1a
00f2f002600006dd2
00f37003600007084
00f3f005980007636
00f4600410000721c
00f5000c300008884
00f5900fe80009206
00f6101250000994c
00f69013480009b86
00f72016f0000a5c0
00f7a018a8000aa28
00f8301e18000b8c0
00f8b01f40000bc6a
00f9302000000be48
00f9b02080000bfb8
00fa2020f0000c0ec
00fab024a0000cb10
00fa6fffa00006662
00faaff4900004832
00fb2ff6500004d40
00fbbffab800058fa
00fc3ffb700005ae2
00fcaff9b0000567a
00fd2ffbb00005bd8
00fdc000980006936
00fe40038800070d8
00fec0048000073d4
00ff600ad80008554
00ffe00c900008976
0100600d880008c2c
0100e00fc00009256
0101701528000a0d2
0101f01798000a7aa
0102701710000a662
0102f01a08000ae4c
0103701b00000b100
0103e01790000a780
0104501750000a706
01047007e00007ce4
0104f006e00007a58
01055003700007150
0105bfff0000064f4
01061ffb980005b86
0106afff88000668c
010720007000068e4
0107b005e800077a6
01084007980007c6a
0108b0069800079f2
0109300908000805e
0109d00f600009164
010a5012980009a7c
010ae014800009fbc
010b601748000a706
010bf01b68000b21c
010c802100000c1b8
010d1024b8000cbb2
010d9026a8000d150
010e202a98000dbae
010ea02a50000daf8
010f302ef8000e7a8
010fa02ff8000ea28
0110403710000fdf6
0110d03ab81010790
0111603f600011468
0111e040d00011804
01128046f000128e4
01130048700012cde
0113804ae800133ac
0114104e100013c92
0114a052f800149f2
01152054780014de4
0115a055600015098
0116105560001506e
0116a058d800159c6
0117305cc8001647a
0117d0645000178ea
011860678800181b8
0118e06970001873e
0119606c280018e0c
0119f070d00019ae4
011a7071c80019d96
011b0074f8001a662
011b8076b0001ab46
011c107c18001b9b6
011cb082f0001cc18
011d4085a8001d374
011dc087d0001d974
011e608e78001eb6e
011ed08eb8001ec4e
011f509060001f114
011fd091d8001f4b4
012060968000201a4
0121009de810215ec
012190a0900021d1a
012220a47800227aa
0122a0a6b00022d58
012320a9a0002356c
0123b0ab580023a1c
012430ad88002409c
0124d0b4e80025490
012560b99000260be
0125f0bdb80026c12
012670bf380027084
012700c3d00027cda
0127a0cca800294e2
012830cfd00029d6c
0128c0d3c8002a874
012960dae0002bba0
0129f0de98002c5d0
012a80e338002d2a8
012b00e6a0002db5e
012b90e918002e240
012c20ee80002f0d8
012cc0f55810303be
012d50f9800030ed8
012de0fdb80031a40
012e610028003214e
012ef104c00032dfa
012f8109780033a58
0130210e900034832
0130a111480034fe2
01313116b00035e8a
0131c11a280036794
0132511dc800371cc
0132e12370003812a
11337127d80038d40
012d8ff5800004c02
012e4002c00007084
012e7ff6c00004f7c
012edff150000413e
012f1fe6d0000242a
012f8fe5500002008
01301fea700002e9c
01308fe6d0000247a
0130ffe6c0000242a
01317fe65000022e6
0131ffe9f00002d06
01327feaf80002fce
01331ff0100003df6
0133aff6380004e0c
01343ff9a80005778
0134bffc100005e10
01353ffdc80006354
0135c000b00006acc
01365006a80007b24
0136e0091000081ae
0137700cf80008c18
0137f00fa80009360
01389015c0000a470
0139101788000a8e4
0139a01ca0000b6dc
013a201da8000b97a
013ab021c0000c504
013b402578000cf52
013be02d08000e3d8
013c8034a0000f870
013cf034e8000f932
013d8038c00010362
013e103cf81010f3e
013ea040200011758
013f304588001268c
013fc048380012d6c
0140404a6000133f2
0140e052080014878
014170563000153d0
0141f059280015bf6
0142905f700016cca
01432064280017984
0143b06818001844c
0144306a400018a8a
0144c06ea8001967a
01455071900019e2e
0145d074c8001a6de
01466076f0001acb4
0146e079a8001b478
0147607ba8001b9ac
0148108570001d4a6
0148b08c48001e710
0149208c80001e794
0149c09138001f4a0
014a50969000202f4
014ad099481020a9e
014b5099880020b2e
014be09de0002171c
014c70a21800222a8
014cf0a5400022b32
014d90aae80023a96
014e30b2400024e0c
014ec0b7280025b9a
014f50bbd8002682e
014fe0bec00027070
015070c2e80027bc8
015110cc000029492
015190ce380029a04
015220d160002a322
0152b0d648002b000
015350dbf8002bfcc
0153e0e050002cbd0
015460e348002d3da
0154f0e5b0002da7c
015580eb28002e94a
015610ee90002f2aa
0156a0f43810301b8
015730f6e800308de
0157c0fa500031256
015830fb8800315d8
0158e103200032a90
0159610618003325a
015a010b300034054
015a9111d800352a8
015b3117b80036236
015bb11930003664e
015c411ca80036fb0
015cc120500037966
015d51230800380b0
015de127200038c60
015e712d880039d8c
015f213568003b2f4
015fa13950003bde2
0160313b08003c270
0160d14220003d5ec
01615144d8003dd30
0161e14ab0003ecde
0162714d28003f3ca
01630151d810400a6
016391554000409d4
01641156780040d22
0164915920004143e
016531604800427be
0165b162700042dc8
01665169d800441cc
0166d16bc80044702
01678174d00045f56
016811784800468e4
0168817840004690c
0168f174d00045f56
01696174d00045f6a
0169c1702000452f8
016a1169800044116
016a6161700042b46
016ad15e8800422e6
016b515ef80042466
016be163e8004317a
016c616610004377e
016ce167580043b10
016d716cb800449ca
016e0171500045698
016e9174080045dde
016f317a600046ef8
016fb17c2800473aa
0170317d5000476b2
0170c18148004819a
01714182c80048592
0171c186300048ed8
0172518ad80049b68
0172d18b100049c6e
0173518b580049cc0
0173d18ec0004a68c
0174719428004b4e6
0174f19528004b77c
01758199c0004c404
0176019b88004c94e
0176819bb0004c9e8
0177019eb8004d1b4
0177a1a550004e372
017831aab8004f28c
0178b1ac28004f604
017941b1500050424
0179d1b34810509b4
017a71bae00051e38
017af1bd98005255a
017b81c1c000530ae
017c01c3b80053604
017c91c7a800540c4
017d21cb100054a06
117da1cdc800551b6
01735fd2000ffedfa
01741fdd400000c2c
01748fdb90000079a
0174efd91000000f8
01756fda10000038c
0175dfd950000017e
01764fd8100fffe1e
0176dfdac800005a8
01775fdd700000d22
0177dfddb00000da0
01785fdef00001142
0178efe4500001fc6
01797fe8400002a48
017a0feaf800031e0
017a9feea80003bb4
017b0fef100003d44
017b9ff2c800046ec
017c1ff4000004a1a
017caff8280005556
017d3ffb900005f2a
017dbffd880006466
017e4002b8000720c
017ed0046000076f0
017f600a08000869c
01800011600009a86
01808012980009d62
0181001450000a27a
0181a01a78000b34c
0182201d28000ba82
0182a01ed0000bf08
0183402668000d3c6
0183e02d00000e5e2
01847030b8000ef5a
01850033e0000f862
0185803618000fe2a
0186103b381010c40
0186903cb00011084
01873043d800123ce
0187c0497000132e0
0188504b28001379c
0188e052400014b38
01896053b80014ef2
0189f056680015648
018a805ad00016248
018b005d080016860
018ba0622000176a4
018c20636800179d8
018cc06ab00018dfc
018d607388001a5fc
018df077b8001b128
018e707930001b4f2
018f007ba8001bba0
018f907f80001c67c
01901082b8001cf1a
0190b08990001e1e2
0191408e78001eeb0
0191f096181020358
019270984000209a0
0193109ee80021bf6
019390a2100022400
019420a5480022cb6
0194b0aa600023ade
019540ae980024664
0195c0b0c80024c40
019650b4f0002578c
0196e0b8280026082
019780bfb0002751a
019800c2a80027d08
0198a0c7900028a5c
019930cdf80029b72
0199c0d1e8002a69a
019a40d410002ac12
019ad0d6c8002b3aa
019b50d930002ba96
019bf0de28002c7f6
019c70e1c0002d178
019d00e638002dd66
019d80e778002e12e
019e10eb90002ec30
019ea0ef88002f704
019f30f2b0002ff88
019fc0f6a81030a0c
01a050fb00003167a
01a0d0fd080031ba4
01a16101e80032908
01a1f105500033212
01a28109f80033f2e
01a3110ca00034672
01a3a1109800350fe
01a42113c00035998
01a4c118f80036780
01a5411aa80036c96
01a5c11dd0003754a
01a661247800386e6
01a6e126a00038cbe
01a7812b580039970
01a8012dc0003a002
01a89130f8003a92a
01a9213618003b704
01a9a138c0003be1e
01aa414068003d350
01aad14450003dd72
01ab6147f8003e7a8
01abf14b20003f034
01ac81518810401da
01ad0153480040678
01ada157e000412bc
01ae215b180041bec
01aea15d4000421fe
01af5164a80043558
01afd167d00043e4e
01b0616c480044a2e
01b0f16e380044fe2
01b18173100045d10
01b22179480046d58
01b2917a7000470be
01b3317f280047d7c
01b3b180d00048228
01b44185f80049084
01b4d1896800499e4
01b5618e10004a682
01b5f192f8004b382
01b68197a0004c00c
01b7119ad8004c8e8
01b7919c80004cd88
01b831a1f8004dc1e
01b8b1a3a8004e124
01b941a900004efce
01b9c1ab88004f6a4
01ba51afa000501c6
01bae1b3581050ba6
01bb61b3d00050cf6
01bbf1b9380051bf0
01bc71baf80052008
01bd01be6000529d6
01bd81c0180052e64
01be11c4c00053ab2
01bea1c7f800543e0
01bf21c9e0005493a
01bfb1cd580055280
01c031cdd8005539c
01c0d1d570005682e
01c151d5a800568e4
01c1e1da5000575ae
01c271df78005836c
01c301e2e00058d18
01c3a1ea88005a1b4
01c431ee38005ab8e
01c4c1f350005b9bc
11c571fcb8005d326
01ba3fdcc00000cac
01badfe590000253e
01bb4fe1b00001a2c
01bbbfe1b00001aa6
01bc3fe2e00001d60
01bcafe0f0000183c
01bd2fe13000018f8
01bd9fe2280001b56
01be2fe45000021ce
01be8fe1680001988
01bf2fe7c00002b12
01bfafe9f00003116
01c01fe7800002a18
01c0afebf80003652
01c13feea80003dba
01c1cff3800004ad2
01c25ff738000550c
01c2dff9200005a4c
01c36ffcd80006460
01c3efffc00006c14
01c48004e80007a78
01c50006980007eca
01c5900b400008bec
01c62011280009ba4
01c6c016c0000aad2
01c74018f8000b0d8
01c7d01ba0000b87e
01c8501e58000bfea
01c8d020c0000c606
01c95021c0000c92e
01c9f027e8000d9f0
01ca802e00000ea12
01c92fd7f800000a4
01c9bfda700000700
01ca3fdc680000c92
01cacfe04800016e6
01cb3fe0c0000189c
01cbdfe5780002512
01cc6fe9900003084
01ccefed880003b20
01cd8ff3600004ad0
01ce0ff59800050fc
01ceaffc3800062b2
01cf3ffea000069cc
01cfb000d80006fc6
01d030019000071c6
01d0c00738000811c
01d1500aa00008a66
01d1e010480009986
01d27012380009ed2
01d2f01470000a532
01d38017a8000ade4
01d3f01720000ac46
01d4801c00000b964
01d5502d20000e88c
01d6303fc00011b1e
01d4bfe4900002326
01d59ff5400005032
01d5dfec700003896
01d64fea700003334
01d6bfe9b000030ae
01d72fe8000002c36
01d7afe7800002b32
01da0040000011bd4
01d87fe3500001fce
01dae03f08101194a
01db603f400011958
01d9efe35bf001fdc
01da6fe480000230e
01daefe5000002426
01db6fe700000296a
01dbffed500003b28
01dc8feed80003ee2
01dd0ff040000433c
01dd9ff66800053fe
01de3ffbd0000623e
01debffdc800067da
01df3ffff00006dda
01dfafff300006b70
01e02ffe00000684a
01e09ffc400006356
01e08fe400000219e
01e2d03b000010e8a
01e3503a800010cbc
01e3c03b881010f78
01e45040200011c1a
01e2dfe33bf001f9e
01e35fe530000253e
01e3ffeb5800035c4
01e48fef70000411c
01e51ff3280004ae8
01e5aff9c80005d02
01e63ffb7000061b0
01e6c000280006e4a
01e75005000007b66
01e7e008b80008582
01e860093000086d8
01e8e00cd800090f0
01e97010c80009ba8
01e9f010400009a58
01ea9017a0000ae22
01ea3ff1e00004768
01ea8feac0000340a
01eaffe980000311c
01eb5fe4a0000237a
01ebdfe55800025d2
01ec5fe8800002e62
01ecdfe7800002bca
01ed5fe9000002f8e
01edcfe8000002d2e
01ee3fe6c000029c6
01eebfe9000002fac
01ef4fed680003b86
01efcfef200004016
01f04fef580004136
01f0dff3400004bfa
01f14ff090000441e
01f1cff2c00004a68
01f23ff2c00004a44
01f2bff18000046e4
01f32ff050000439e
01f38fedd00003ccc
01f3efe8700002e20
01f45fe6f80002a16
01f4ffed900003c12
01f56fed580003b9c
01f5efef180004066
01f67ff2f00004aba
01f70ff728000566a
01f78ff8900005a00
01f7fff66000054aa
01f87ff66000054a4
01f8dff3e00004df6
01f94ff2f00004b12
01f9afee000003d88
01fa1fea90000346a
01fa8fe9d0000326e
01faffe95000030ac
01fb8fed800003c40
01fbffea580003396
01fc8feef80004088
01fd0fef7000041c2
01fd8ff3200004bfa
01fe2ffa400005f1a
01feaff9400005c16
01ff2ffab00006080
01ffaffd2800066d4
02003001580007220
0200b002c0000769c
12014006b8000810c
