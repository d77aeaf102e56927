01fd6f14a00ffe51e
01fdef15e00ffeab8
01fe6f16d00ffee88
01feef17d80fff296
01ff6f19480fff8ea
01ffef1ac80fffe5c
02006f1cf81000768
0200ff21180001880
02017f2398000222c
0201ff25880002a70
02028f273800031e8
02030f28b800037d8
02038f2a680003e2a
02040f2bd800044fc
02048f2d980004bac
02050f2fc80005430
02058f31b80005ca2
02061f33a800064d4
02069f35e80006d80
02071f37d80007506
02079f3a080007eb6
02082f3bf800086ce
0208af3db80008dba
02092f3fa80009590
0209af40d80009a50
020a2f4258000a006
020aaf4448000a824
020b2f4678000b178
020bcf4ba8000c64a
020c4f4e58000d114
020ccf4e58000d114
020d3f4d58000cd48
020daf4c58000c976
020edf6b300014706
020f4f6b300014706
020fcf6b200014706
02103f6b200014706
0210bf6b200014706
02112f6b200014706
0211af6b200014706
02121f6b200014706
02129f6b200014706
02130f6b200014706
02138f6b200014706
0213ff6b200014706
02147f6b200014706
0214ef6b200014706
02156f6b100014706
0215df6b100014706
02168f75200017086
02171f78181017cda
02179f7a08001848a
02181f7c380018d20
0218af7df800194a6
02192f7fa80019b54
0219af8198001a322
021a2f8398001ab7a
021aaf8548001b2e2
021b2f8738001baca
021bbf8928001c2ac
021c3f8aa8001c8c0
021cbf8c98001d0ea
021d3f8e88001d856
021dbf9008001deb4
021e4f9238001e7a8
021ecf9428001efe2
021f4f9658001f870
021fcf98d810202d6
02205f9a88002094e
0220df9c78002118c
02215f9e3800218fa
0221dfa0e800223d8
02226fa2d80022bac
0222efa588002360e
02236fa7b80023f14
0223efa9380024574
02247fab280024d18
0224ffac9800253b6
02257fae1800259ee
0225ffb0480026204
02267fb2380026a7a
02270fb528002764c
02278fb898002848a
02281fba980028c74
02289fbc4800293fc
02291fbdb800299b8
02299fbf78002a0ae
022a1fc1a8002a90c
022a9fc398002b1e0
022b2fc5d8002baa6
022bafc808002c31c
022c2fc978002c9ec
022cafcaf8002cfce
022d2fcc68002d544
022dafcde8002db4a
022e2fcf98002e2d0
022ebfd248002ed80
022f3fd5b8002fbf0
022fcfd7e810304e6
12304fd9980030bea
022c6f13e00ffe452
022cdf13700ffe222
022d5f12b00ffdfd0
022dcf12380ffdd20
022e3f0ff80ffd47c
022e9f0dc80ffcba0
022f0f0bd80ffc3aa
022f7f0a180ffbc28
022fef08280ffb4ea
02305f06680ffadfa
0230cf04f80ffa710
02313f02f80ff9fa8
0231af01480ff98a8
02321effc80ff9256
02328efe580ff8c56
0232fefd180ff8740
02335ef9280ff77ce
0233bef5f80ff6a52
02342ef4480ff63d8
02349ef2080ff5a54
02350ef0980ff5468
02357eeed80ff4d0c
0235deece80ff45d0
02364eeba80ff409c
0236bee9b80ff3884
02372ee7b80ff30d8
02379ee5c80ff28e4
02380ee3c80ff205a
02386ee1580ff166a
0238dedf680ff0e72
02394edd680ff0622
0239bedb7bffefeba
023a2ed9b80fef7ce
023a9ed8480fef1d0
023b0ed7080feec2a
023b7ed5580fee5f8
023beed3d80fedff8
023c5ed2580fed9ac
023cbed0680fed1de
023d2ece380fec884
023d9ecc380fec0c4
023e0eca880feb912
023e7ec9880feb544
023eeec8c00feb2b8
023edeae900fe4706
023f4eae900fe4706
023fceae900fe4706
02403eae900fe4706
0240beae900fe4706
02412eae900fe4706
0241aeae800fe4706
02421eae800fe4706
02429eae800fe4706
02430eae800fe4706
02438eae800fe4706
0243feae800fe4706
02447eae800fe4706
0244eeae800fe4706
02456eae800fe4706
0245deae800fe4706
02465eae800fe4706
0246deae800fe4706
02474eae800fe4706
0247ceae700fe4706
02483eae700fe4706
0248beae700fe4706
02492eae700fe4706
0249aeae700fe4706
024a1eae700fe4706
024a9eae700fe4706
024b0eae700fe4706
024b8eae700fe4706
024a9e6fc00fd4706
024b1e6fc00fd4706
024b8e6fc00fd4706
024c0e6fc00fd4706
024c7e6fc00fd4706
024cfe6fc00fd4706
024d6e6fc00fd4706
024dee6fc00fd4706
024e5e6fc00fd4706
024ede6fc00fd4706
024f4e6fc00fd4706
024fce6fc00fd4706
02503e6fc00fd4706
0250be6fb00fd4706
02512e6fb00fd4706
0251ae6fb00fd4706
02521e6fb00fd4706
02529e6fb00fd4706
02531e6fb00fd4706
02538e6fb00fd4706
02540e6fb00fd4706
02547e6fb00fd4706
0254fe6fb00fd4706
02556e6fb00fd4706
0255ee6fb00fd4706
02565e6fb00fd4706
0256de6fa00fd4706
02574e6fa00fd4706
0257ce6fa00fd4706
02583e6fa00fd4706
0258be6fa00fd4706
02592e6fa00fd4706
02584e31000fc4706
0258be31000fc4706
02593e31000fc4706
0259ae31000fc4706
025a2e31000fc4706
025a9e31000fc4706
025b1e30f00fc4706
025b8e30f00fc4706
025c0e30f00fc4706
025c7e30f00fc4706
025cfe30f00fc4706
025d6e30f00fc4706
025dee30f00fc4706
025e5e30f00fc4706
025ede30f00fc4706
125f5e31ebefc4b0e
02631ec5f00fea860
02639ec6b00feabc0
02640ec7600feae70
02648ec7e80feb064
02650ec9680feb62c
02658ecb180febd50
02661ecd880fec7f6
02669ed0f80fed5b2
02671ed2e80feddf6
0267aed4d80fee59e
02682ed6580feebb0
0268aed8080fef20a
02692ed9880fef8ba
0269aedb380fefff0
026a2edd681ff082e
026abedf980ff113c
026b3ee1c80ff1a2c
026bbee3480ff20d2
026c4ee6b80ff2e4c
026ccee8e80ff377e
026d5eebd80ff43e6
026ddeed880ff4aa8
026e5eef780ff52bc
026edef1380ff59da
026f6ef3680ff6240
026feef5980ff6b28
02706ef7880ff738c
0270eef9880ff7bc8
02717efb780ff833a
0271fefd280ff8a86
02727efee80ff913c
0272ff00180ff96d6
02737f01580ff9bd8
0273ff03c80ffa5e8
02748f07e80ffb6b2
02751f0a580ffc048
02759f0bd80ffc69a
02761f0d880ffcd74
02769f0f380ffd440
02771f11380ffdc7a
0277af13280ffe48e
02782f15180ffec8c
0278af17880fff638
02793f19480fffd90
0279bf1a7810002f4
027a3f1bf800008a2
027abf1da80000fa4
027b3f20d80001c3c
027bcf24f80002d94
027c5f273800036d4
027cdf28e80003d40
027d5f2a58000436a
027ddf2b9800048ec
027e5f2d480004f50
027edf2f080005648
027f5f30780005cfc
027fdf32280006382
02805f34280006b46
0280ef361800073f2
02816f37c80007a30
0281ef3a38000840e
02827f3de8000934c
0282ff3fd80009b34
02837f4198000a294
0283ff4348000a9ae
02848f4578000b282
02850f46b8000b704
02858f4868000bec2
02860f4b58000cafa
02869f4dc8000d4f8
02871f5038000debe
02879f5228000e664
02881f5368000ebfe
02889f5558000f3ca
02892f5718000faf2
0289af5908101025c
028a2f5c380010f58
028abf5ea8001194a
028b3f60d80012294
028bbf6288001297e
028c3f64480013072
028ccf65f8001372c
028d4f67680013d04
028dcf69a8001462a
028e4f6b980014e06
028edf6d880015648
028f5f6fb80015f54
028fdf7178001665e
02905f73680016e16
0290df75580017638
02916f77180017d2e
0291ef7908001856a
02926f7b780018f6c
0292ff7de800199a8
02937f8058001a3ec
0293ff8288001ac4e
02948f8448001b3d4
02950f8578001b8ea
02958f87a8001c17a
12960f89a8001c9c8
