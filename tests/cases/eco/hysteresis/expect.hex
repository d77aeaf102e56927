0145fffe50000651c
01462ff2500004460
01466fe8800002986
0146ffea800002f54
01478ff11000040ee
01484ffce800060e6
0148e003b800073e8
01497008280007fa2
014a2013280009dbe
014ad01db8000ba58
014b902930000d99e
014c303148000efba
014cc035b0000fba0
014d9045681012662
014c5ff44bf004962
014ceffa680005a2c
014d900278000709a
014e400c400008abe
014ef018c8000ad1c
014fb024c8000cd92
0150602ec0000e8c6
01511038d8101040e
0151d048000012d58
0152805198001477c
01511ff6abf005084
0151e007180007ce4
0152901158000990e
0153702300000c8fc
0154102c98000e336
0154d0385000102fe
0155703f68101168e
01541feb1bf0030c2
0154fffbc80005e10
01559003180007246
01566011d00009a2c
0157101d50000b9b6
1157c02890000d880
0155cfb4a00ff9cca
01566fba400ffac96
0156efbe700ffb7a2
01577fc2500ffc204
01581fc8000ffd1e8
0158bfd1880ffebc2
0159afe5e810022da
015a5ff0e800040b0
015b0ff8c800056a2
015bd009280008308
015c8011f80009b2e
015d301c88000b75e
015de02758000d534
015e9030d8000ef40
015f503f58101160a
0160204e880013fb8
0160f05f600016d58
01619066000017ff4
0162306ed00019762
0162f07cd8001bda4
0161c02b7bf00e06e
0162803a600010952
01634046a81012a9e
0163f050a800145bc
01648056c0001565c
0165205de800169a8
01660070400019b72
0166b07b58001b9a2
0165802b6bf00e01c
0166303728101009a
0166f044a800124cc
0167a04e380013eae
01685058780015aba
01690062880017638
0169c06f4800198e6
016a607660001acaa
016b208398001d060
016bc08ca8001e8e4
016c809770002068a
016d40a5681022c26
016dd0a9d80023898
016e80b6580025a3a
016f40c2900027bf8
016ff0cd280029834
017090d548002ae9c
017150df48002c996
017210ee00002f1e0
0172c0f7981030bda
017391061000332de
01741108c80033a82
0172f0be2bf026ff6
0173a0c8300028b38
017440d148002a35e
0174f0da50002bc94
0175d0ebc8002ebf4
01748097d800207a4
017530a32000226a4
0175d0ab380023c42
017680b5080025734
017720bc280026a70
0177c0c3000027cb2
017880cf080029de2
017930db08002be72
0179d0e1e8002d146
017a50e3e8002d60a
017af0ea78002e860
017ba0f4c8103048a
017c7104780032ec4
017ce10248003293c
017da10d580034716
017e110d58003472a
017ef120380037a58
017fb12d300039df2
0180413198003a96c
0180d13480003b1e6
0181713be0003c5c6
0182314a68003ece8
018100fc580031904
0181a102f80032b12
0182510d08003464a
018311190800366de
0183d126880038bb0
0184913448003b0ec
01851136f8003b856
0185d14330003d9d0
0186814ec8003f936
018731579810410c8
0188116a700044456
0188c174880045fea
01895177f80046916
018a118660004908e
018ac19038004aae0
018b919ef0004d2c0
018a314a4bf03ed00
018ad150a8003fe60
018b815cb81041f1a
018c2162980042ed8
018cf172800045a40
018dc18138004825c
018e6188180049534
018f219510004b852
018fb19af8004c846
019051a298004dd44
019111b0581050248
0191e1c0800052e22
019281c86800543fa
019331d2300055e56
0193d1d8580056ec4
019291875bf049336
0193619740004be52
0194019e68004d16e
0194b1a938004ef34
019561b1c81050672
019601bb180051fae
0196e1cc080054d92
019781d4e800565fc
019821db8800577a6
019901eda8005a934
0199c1fa78005cb92
119a820638005eb88
018e3fb1d00ff9712
018f0fc1800ffc1e0
018fbfcd400ffe1f0
01905fd4a00fff5e6
01910fdc700000ae6
0191afe4d80002176
01927ff4400004b60
01932ffec80006824
1193d006a80007d7c
01939fe600000251c
01945ff3c00004a6c
0194fff9a00005a2c
01958ffec00006874
01942fa9b00ff8116
0194cfb1180ff9534
01958fbd580ffb688
01963fc8980ffd534
01970fd6c80fffbbe
0197cfe3881001e4c
01986fed580003912
01994ffd88000653c
0199d002a000072e0
019a900e6800092da
019b501d50000bb94
019c0026e8000d5e2
019acfd60bffff9d4
019b7fe0100001534
019c2febd81003538
019ceff7180005392
019d9000e80006e74
019e701400000a204
019f001928000b014
019fb022b8000ca06
01a0602e70000ea7c
01a1303de8101143e
01a1d044800012630
01a09ff45bf004c40
01a14ffe6800067e6
01a1e0050000079f2
01a2a012f80009fe4
01a3301530000a584
01a3f02360000cca6
01a2bfd4f00fff704
01a36fdf3000012e4
01a42feb4800033ca
01a4bff068000419a
01a58ffe580006776
01a62006f80007efe
01a6e012f80009f88
01a7a02028000c382
01a8703090000f084
01a92039e810109fc
01a9d0437000123ce
01a88ff11bf0043be
01a94ffe980006856
01aa0009d00008754
01aae01c78000b9ac
01ab702258000c98c
01ac102a68000dfa8
01acf03b581010db0
01ad9043a80012498
01ae404ee8001433a
01af105e980016dfa
01afd06a980018e02
01b0807428001a82e
01b14080e8001cb1a
01b2108fd0001f3fc
01b2b098e81020ca6
01b360a3b80022986
01b410abd80023fac
01b4d0b9c800265b6
01b580c4d80028382
01b640d118002a4ca
01b700de50002c8d4
01b790e248002d360
01b860f038002f9f2
01b920fd781031dc0
01b9d107400033820
01ba9115880035ed2
01bb51224800381b8
01bbf12b1800399b2
01bca133e0003b184
01bd7143a8003dc50
01be214f60003fc42
01bed157b81041318
01bd81035bf032d9e
01be310da800349ca
01bee117e80036598
01bfa1252800389ca
01c0412dc8003a14e
01c0f13610003b772
01c1a14218003d824
01c2615018003fe70
01c31158a810415d6
01c3b15f480042758
01c44163b800433fe
01c4f16f38004534a
01c5c17ee80047dc2
01c6718688004921a
01c7118ea8004a82e
01c7b19588004bb24
01c8619ed8004d4a6
01c911a8e8004ef92
01c9c1b4681050f14
01ca71bcc000525fc
01cb31c9c80054906
01cbe1d550005686a
01cc71d9700057382
01cb31896bf049a22
01cbf19530004ba08
01cc919d88004d0d6
01cd51a918004f014
01cdf1b26810509de
01ceb1bcf800526aa
01cf61c8080054462
01d021d48800566aa
01d0d1df100058344
01d171e4b8005921a
01d221f080005b25a
01d2e1fd00005d440
01d1a1ad3bf04fbc8
01d241b5181051128
01d301c0580052fba
01d3b1ca700054b1a
01d451d34000562c6
01d531e4f000592c6
01d3e191ebf04b18e
01d4719618004bd54
01d521a060004d922
01d5e1ade8004fd90
01d6a1ba700051ff8
01d55168b000441cc
01d62177680046986
01d6c17f780047fe0
01d77189c00049be2
01d8119168004b090
01d8d19d28004d08e
01d991a9b8004f26e
01da61b9600051d1a
01db21c5381053d16
01dbc1cbd00054f52
01dc51d0700055b68
01db11826bf048768
01dbc18c78004a304
01dc719580004bbf2
01dd21a058004d94a
01dde1aba0004f7ba
01dea1b82810519b2
01dd215e0bf04251c
01ddd16910004433a
01de9175d800465a2
01df417fa0004807c
01dff188b000498e6
01de712f2bf03a57a
01df313a30003c3c8
01dff149a8003eda8
01e0d15a581041aba
01e17161b00042ef8
01e2316f2800453f8
01e2f17a780047250
01e39182800048846
01e4518f48004aafe
01e5019a50004c926
01e5b1a3e8004e2f0
01e4615078004009c
01e4f154e00040c92
01e5e16ab80044790
01e691750000463d8
01e551260bf038d0c
01e62135b8003b7b0
01e6b139a0003c27a
01e76144a8003e064
01e8114e30003fa58
01e8e15c30004203a
01e7a10cf000348fc
01e86118f0003695e
01e9112388003860e
01e9b12a680039936
01ea513140003ab6e
01eb2141e8003d8dc
01ebe15028003ffea
01ec915a381041ab0
01ed6169a000444dc
01ee21766800467dc
01eec17c88004787a
01ef8189000049a4a
01f04196c8004bffe
01f101a218004de9e
01f1a1a878004efce
01f231ad68004fd2a
01f2d1b5f8105143e
01f3b1c7e00054504
01f491d9580057478
01f541e4d00059392
01f3c188cbf049988
01f4719258004b3ca
01f5219dd0004d2da
01f5d1a7f0004ee36
01f681b2000050982
01f741bdc8105295e
01f5e168dbf044308
01f6a177500046a28
01f77185c0004915a
01f8319150004b0d8
01f6c13afbf03c64a
01f7814738003e780
01f84154700040bb0
01f8e15bc81041f56
01f98163600043408
01fa316d380044f28
01f8e1185bf036842
01f9a127400039128
01fa6134c8003b576
01fb113ed8003d0e0
01fbb143f8003df10
01fc614ff0003fff4
01fd215cf8104234a
01fdd165180043950
01fe816f60004550c
01ff2177380046a2a
01ffd1804800482d4
0200918e08004a84c
0201419560004bc7e
020201a3e8004e3a6
020291a750004ecc0
020341b06000505a6
02020161d80043032
02029166480043c56
0203617678004686a
0204017d880047b80
020491827800488fc
0205619078004aef8
0205f19518004bbb4
0206b1a290004e0aa
020771ad68004fdd8
020811b5881051374
0208b1bd180052892
020961c7e80054592
020a11d0880055d4e
020ab1d7200056ec4
020b61e0700058828
020c01e9c0005a1d2
020cb1f2d8005ba64
020d61fc78005d40c
020e0202d0005e5ac
020e8205c8005edd2
020f320ed81060636
020fe21928006229e
0210c22b98006540c
0211422d480065918
0211e233e80066b08
0212823b800067fb8
02133244580069764
0214025418006c21e
0214925840006cdd8
0215325ea8006def0
0215c26300006eb46
0216826fd81070d6a
0217427bd80072e7e
0217b27bd00072e6a
02187287980074e2a
0219128f3000762da
0219d29c0800785fa
0218a24e6bf06b346
02193253c8006c1d6
0219f25ed8006dfe4
021aa26ad810700a6
021b4271f8007137e
121c2283a000743aa
020e6ffad0000614e
020edff8d00005b86
020effe7b00002cb6
020f2fdc600000e34
020fdfe5300002664
02105fe5300002662
0210dfe8e00003086
02118ff2f80004b60
02121ff6980005586
0213100f58000994a
0213e01f08000c36e
0214a02b48000e51c
02154031a8000f688
0215f03b7000110c2
0216a043c81012758
0217404cd00014008
02180059500016294
0216b008b00008740
0217601280000a1f0
0218101bdbf00bafc
0218d02798000db36
0219a038300010832
021a5042c0001251e
021b004c900013fb8
021ba053381015164
021a4fff9bf006e9c
021af0082800085a6
021ba01238000a14e
021c501c40000bc92
021d002688000d8a8
021dd03508000ff66
021e5037b810106ee
021f1043380012664
021fe052200014ed8
0220805af800166b4
0221306548001831c
0221d06a20001901e
0222707378001a986
0223307f70001ca6a
0223f08b70001eb1c
0222a03ad00010fce
02236046100012e4a
0223f04a880013aaa
0224a054980015586
02256063080017cda
0226106cd800197b4
0226b07370001a9d6
0227407818001b68a
02280082a0001d34c
0228d0944810202d4
0229208bbbf01ebc2
0229908ba0001ebc2
022a609a20002134a
022b10a5200023128
022b90a4781022f3e
022c20a8d80023afc
022cd0b2a000255d8
022d70b94800267aa
022e20c5400028832
022ee0d010002a570
022f60d2c0002acb4
022e4089a0001e664
022ed08e1bf01f26e
122f6090c8001f98e
022bdfd9e00000832
022c4fdae00000ae6
022cdfdf000001628
022d7fe4a000025c0
022dffe7200002c3a
022ecff65800055ae
022f8002d800077ce
0230400cd000092d0
0231001990000b5e6
0231c02840000dd6e
0232502cf8000ea7a
02310fdc480000eec
0231cfe7580002cb6
02327ff19800048ac
02332ffb680006368
0233c002480007694
0234800e400009712
0235401c48000bd40
0235f02558000d590
0236902d60000eb84
0237303388000fc42
0237e03d18101162a
0238c050700014abc
0239705988001637c
023a105fd000174fc
023aa065f800185bc
02394011abf00a058
023a202250000cd6a
023ad02cd8000eaa4
023bb03dc81011838
023c203d4800116e0
023cf04c70001409c
023da056080015a0e
023e50601800175fa
023f006a180019112
023f806c580019712
0240607ef8001c978
0241108978001e68c
0241e098681020f00
024290a1080022626
024310a4380022eee
0243c0ae080024978
024480ba880026b5a
024540c800002905a
0245f0d150002a9ae
0246e0e430002dcde
0245608c9bf01eeb0
0246309ad8102159a
0246f0a8580023a82
0247a0b1e8002543e
024840b8880026662
024910c83800290c0
0249b0d080002a7f0
024a80dfc8002d0fe
024b30e898002e8b2
024be0f32810305c6
024ca0fd2800320dc
024d4106000033914
024e1114f8003616c
024eb11b18003725a
024f51223800385a6
024fe126680039132
0250c137c8003c09a
0251714398003e008
0252214ce8003f97a
0252c153c00040c04
02535158281041810
025421672000440c4
0254b16cc80045000
02557177880046d80
025621819800488f2
0256d18be8004a51c
0257a19a60004cc02
025841a188004df56
025901af8000505e4
0257c15f780042c08
02585164280043912
0258e169c00044850
02598170680045aa6
025a51801800484b2
025b218f80004af02
025be19b18004ce34
025c81a3a8004e598
025d11a568004ea7c
025db1aef81050438
025e91c0a00053496
025f41c9300054bee
026001d6b00057028
025eb1866bf04968e
025f418a58004a0d2
0260019660004c1cc
0260b1a0e0004de9e
026181afa00050672
0260215c7800424a2
0260d164080043914
0261a173f0004648e
0262417bd800479b6
02630188580049b68
0263c195d8004c09c
0264719fa0004dae4
026521a978004f5e6
0265e1b4481051322
0266a1c0c00053542
026751ccd80055584
026841df800058832
026701929bf04b7a6
0267a199f8004cbb0
0268319de8004d67a
0268f1aaa8004f8c2
0269c1b9281052058
026a91c9d80054d7e
026b61d958005777e
026c11e1280058cb0
026cc1eb00005a762
026d71f5c8005c50e
026e4202d0005e824
026ce1b2080050d40
026d81b9180052004
026e51c7100054622
026f11d4980056af4
026fc1dee800586c4
027091ede8005afe2
027151f978005cf00
02721204f0005ee18
0272b20c18106018e
0273521270006134c
02742223e80064270
0272b1cebbf055ae2
0273b1e50000597a0
027471f1c8005ba5a
027511f778005c962
0275d20378005ea7a
0276820e80006080a
02773217d81062176
02780226d80064a1a
0278b2302000663d8
02798241580069206
027a3249e8006a9d6
027ae25478006c672
027b925e48006e0d2
027c326568006f412
027d0272a81071894
027df287800075112
027ea292d80076f92
027f529d600078ca6
027fe29fe000792fa
027e824e80006b688
027f525c00006dace
0280226a880070234
0280c271680071520
0281727cb80073378
02822285080074a80
0282e293000077032
0283b2a0d80079570
028462ac58007b54e
028502b288007c5da
0285b2bcd8007e1be
028652c378007f35a
028702ce8000811a0
0287c2da500083164
028842da5000831ca
028902e6d81085374
0287a2943bf0773e8
028882a4b0007a096
028902a8a8007aaae
028992ac90007b5d2
028a22afc8007be86
028ae2bc08007dfa6
028ba2c95000803aa
028c42d0e81081804
028ce2d55000824a2
028d92dfe000840c4
028c328d4bf076138
028cf298580077ed6
028d829c880078a24
028e22a2e80079bf6
028ec2ab88007b332
028f82b798007d3da
029052c6c0007fce4
1290f2cee000812c6
