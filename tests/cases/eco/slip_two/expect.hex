01fd6f14600ffe4a2
01fdef15e00ffea24
01fe6f17100ffef0c
01feef18180fff330
01ff6f19c80fffad2
01ffef1b88100012a
02006f1d38000083c
0200ef1f280001070
02016f20d80001782
0201ff2408000247a
02027f26f800030de
02030f28f80003846
02038f2ae8000405e
02040f2cd800048a8
02048f2e580004ecc
02050f30480005604
02058f31b80005c3e
02060f32f800061e2
02069f34e800069e4
02071f36d8000718e
02079f39880007cbc
02082f3c780008850
0208af3e380008f2a
02092f40a80009904
0209af42180009fb2
020a3f4408000a71a
020abf4678000b1ca
020b3f48b8000bad4
020bcf4b68000c554
020c4f4d58000cd92
020ccf4ec8000d388
020d4f5048000d936
020dcf51f8000e030
020e4f53a8000e758
020ecf5568000eeba
020f5f57d8000f820
020fdf5908000fd40
02105f5a8810103e6
0210ef5f280011600
02116f61d800121f0
0211ef629800124cc
02126f62d8001256e
0212df6318001263a
02138f6b200014706
0213ff6b200014706
02147f6b200014706
0214ef6b200014706
02156f6b100014706
0215df6b100014706
02165f6b100014706
0216cf6b100014706
02174f6b100014706
0217bf6b100014706
02183f6b100014706
0218bf6b100014706
02192f6b100014706
0219af6b100014706
021a1f6b100014706
021a9f6b100014706
021bcf8ba8001ccce
021c4f8d98001d4ee
021ccf8e98001d8e0
021d4f8f88001dca0
021dbf90c8001e112
021e4f9238001e79c
021ecf93a8001ede4
021f4f95a8001f524
021fcf9758001fc6a
02205f9a8810209de
0220df9db80021666
02215f9f680021d1a
0221dfa12800224a2
02225fa2980022a48
0222efa448002318e
02236fa6880023afc
0223efa8b80024344
02247fab680024e36
0224ffae580025a18
02257fafc80026082
0225ffb1c8002684c
02267fb3380026e9c
02270fb4f800275e6
02279fb9d80028924
02281fbb880029032
02289fbc4800293e4
02291fbdf80029a62
02299fbf78002a03a
022a1fc0e8002a68c
022a9fc2a8002ada4
022b1fc458002b430
022b9fc5c8002ba08
022c1fc708002bf7a
022cafc9f8002cb60
022d3fcda8002da40
022dbfd098002e6ca
022e3fd248002edbe
022ebfd3f8002f450
022f3fd538002f964
022fbfd5f8002fcbc
02303fd668002fe70
0230bfd72810301e0
02314fdbd80031490
0231dfdf7000323d8
02324fe0300032662
0232efe5180033a5a
02337fe9480034b0e
0233ffeb38003534c
02347febf8003567a
0234ffed680035c1e
02357feea80036176
0235ffefd80036664
02367ff1980036d8a
0236fff30800373d4
02377ff4c80037a12
0237fff6780038102
02387ff7e800387c2
02390ffa280039046
02398ffbd8003973a
023a0ffdc80039fa8
123a8fff08003a42a
0235df14d00ffe8b2
02365f15c00ffec12
0236cf16000ffedbe
02374f16880ffef4a
0237cf17780fff3a0
02385f1b68100036c
0238ef1fc8000155c
02396f21c80001da6
0239ef2338000232c
023a6f24780002832
023aef25a80002db4
023b6f27280003368
023bef289800039b6
023c6f2a4800040ca
023cff2cb80004a50
023d7f2f6800055d8
023e0f32580006138
023e8f34180006806
023f0f35c80006f20
023f8f37b800077f6
02401f3a68000825c
02409f3cd80008cfe
02411f3f180009534
02419f40480009ada
02421f41c8000a014
02429f42f8000a598
02431f4478000ab8a
02439f4628000b2de
02442f48d8000bd10
0244bf4c88000cc96
02453f4f38000d708
0245bf5068000dcd6
02463f51a8000e1a2
0246bf52d8000e6be
02473f5458000ec3a
0247bf55c8000f246
02484f58f8000ff8e
0248df5d581011128
02495f5e9800116f4
0249df5f880011aba
024a4f60080011c14
024acf60c80011f42
024b4f623800125e8
024bff6a800014706
024c6f6a800014706
024cef6a800014706
024d5f6a800014706
024ddf6a800014706
024e4f6a800014706
024ecf6a800014706
024f3f6a800014706
024fbf6a800014706
02502f6a800014706
0250af6a800014706
02511f6a800014706
02519f6a700014706
02520f6a700014706
02528f6a700014706
0252ff6a700014706
02537f6a700014706
0253ff6a700014706
02546f6a700014706
0254ef6a700014706
0256bfa9200024706
02573fa9200024706
0257afa9200024706
02582fa9200024706
02589fa9200024706
02591fa9200024706
02598fa9200024706
025a0fa9200024706
025a8fa9200024706
025affa9100024706
025b7fa9100024706
025befa9100024706
025c6fa9100024706
025cdfa9100024706
025d5fa9100024706
025dcfa9100024706
025e4fa9100024706
025ebfa9100024706
025f3fa9100024706
025fafa9100024706
02602fa9100024706
02609fa9100024706
02611fa9000024706
02618fa9000024706
02620fa9000024706
02628fa9000024706
0262ffa9000024706
02637fa9000024706
0263efa9000024706
02646fa9000024706
0264dfa9000024706
02655fa9000024706
02673fe7c00034706
0267afe7c00034706
02682fe7b00034706
02689fe7b00034706
02691fe7b00034706
02698fe7b00034706
026a0fe7b00034706
026a7fe7b00034706
026affe7b00034706
026b6fe7b00034706
026befe7b00034706
026c5fe7b00034706
026cdfe7b00034706
026d4fe7b00034706
026e0ff1b8203700a
026e7ff278003738c
026efff3380037690
026f7ff3a8003785c
026ffff4680037b4c
02707ff5e80038174
0270fff7d800389a0
02718ffb0800396b6
02720ffdf8003a218
02728ffee8003a64e
0273000028003ab70
0273900258003b4f0
0274200778003c93a
0274a009b8003d2b2
0275200aa8003d67a
0275a00be8003db0c
0276200cd8003df92
0276a00e18003e4f4
0277200fc8003eb1e
0277b01208003f4a0
02784016a8104073e
0278c019d8004142a
0279501b480041a00
0279c01c480041ec8
027a401d7800423c2
027ac01ef800429f2
027b4020680042f7c
027bd022280043688
027c602608004465e
027ce029b8004559a
027d602ab8004597e
027de02ba80045d1c
027e602c280045f74
027ee02ce800462e4
027f7031480047450
02800035f800487a4
02808037680048dba
02810038e80049352
0281803a180049838
0282003b580049d0c
1282803c48004a1dc
027e2f63a00012d58
027e9f62e00012acc
027eff5fb00011d6c
027f6f5e880011856
027fcf5b180010a42
02803f5998001044c
0280af582bf00fe52
02812f5728000fa44
02819f55e8000f54e
02820f54b8000f0ae
02827f53b8000ecb4
0282df4f48000da2c
02833f4bd8000ccf6
0283af4a28000c536
02841f4868000bea4
02848f46f8000b898
0284ff45b8000b308
02856f4438000ad76
0285df4308000a856
02864f4148000a168
0286bf3e58000955c
02872f3c280008c18
02878f3a68000850e
0287ff38b80007e48
02886f3738000785c
0288df3588000712c
02894f3388000690c
0289bf3198000610a
028a2f2fd80005a86
028a9f2de80005294
028b0f2d280004f3e
028b7f2c680004c04
028bef2b680004832
028c6f2b200004706
028cdf2b200004706
028d5f2b200004706
028dcf2b200004706
028e4f2b200004706
028ebf2b200004706
028f3f2b200004706
028fbf2b200004706
02902f2b200004706
0290af2b200004706
02911f2b200004706
02919f2b200004706
02915f0ccbfffcb38
0291cf0b880ffc6ec
02923f0a480ffc1c2
0292af09180ffbcc6
02931f07580ffb50e
02938f05680ffad2a
0293ff03e80ffa754
02946f02780ffa1a6
0294df00b80ff9a88
02954eff480ff94e2
0295befcc80ff8a10
02961ef9d80ff7e00
02968ef7680ff7420
0296fef5e80ff6e22
02976ef4b80ff690c
0297def3780ff64b2
02984ef1c80ff5dfc
0298bef0480ff5758
02991eee180ff4e9c
02998eeb580ff4326
0299fee8a80ff38cc
029a5ee6f80ff318e
029acee5380ff2a00
029b3ee3080ff2184
029baee1480ff1a9c
029c1edf180ff11fc
029c8edd680ff0a06
029ceedba80ff0352
029d5ed9fbffefc66
029dced8380fef51a
029e3ed6480feed26
029eaed3c80fee310
029f0ed1980feda92
029f7ed0180fed420
029feece280feccaa
02a05ecca80fec6ba
02a0cecb380fec0c6
02a13ec9f80febb50
02a1aec8f80feb75a
02a22ec7c80feb2ca
02a29ec6480feac12
02a2eec1a80fe99f0
02a35ebe380fe8b24
02a3cebcb80fe8540
02a43ebbf80fe820a
02a4aebac80fe7d68
02a51eba080fe7afc
02a58eb8880fe7450
02a5feb5980fe684c
02a65eb2280fe5a92
02a6ceaf780fe4f2a
02a72ead080fe456a
02a79eaac80fe3c06
02a80ea9180fe35aa
12a87ea7580fe2e40
