00d8d0490000259da
00d95049000025a40
00d98049000025a18
00da00490000259ee
00da40490000259fa
00dab0490000259e4
00daf04900002599e
00db704900002599e
00dba0490000259bc
00dc20490000259d0
00dc5048c00025918
00dcd048c0002586c
00dd1048c00025840
00dd8048c00025826
00ddc0488000257c6
00de404880002579e
00de7048800025790
00def048800025762
00df3048800025732
00dfa0487000256f2
00dfe0487000256de
00e050487000256b4
00e09048300025686
00e1104830002562c
00e140483000255fe
00e1c0483000255d0
00e200483000255b6
00e27048300025592
00e2b048300025590
00e33048300025588
00e36048300025584
00e3e048380025584
00e4204838002555a
00e49047f80025538
00e4d047f80025528
00e54047f80025518
00e58047f800254fc
00e60047f800254da
00e63047e800254b0
00e6b047e80025466
00e6f047e80025418
00e76047a800253ec
00e7a047a800253b0
00e82047a80025376
00e85047a8002533c
00e8d047a800252fc
00e91047a800252da
00e9804768002529e
00e9c047680025254
00ea30476800251f2
00ea704768002518a
00eaf0472800250f2
00eb2047280025086
00eba04728002500c
00ebe046e80024fac
00ec5046e80024f50
00ec9046e80024ee8
00ed0046a80024e84
00ed4046a80024e2e
00edc046a80024e00
00edf046a80024dd4
00ee7046a80024dc6
00eeb046980024dc0
00ef2046980024dc6
00ef6046980024dc0
00efe046980024daa
00f01046980024d90
00f09046980024d5a
00f0d046580024d2a
00f14046580024cea
00f18046580024cbc
00f1f046580024c92
00f23046580024c62
00f2b046580024c0e
00f2e046180024bd4
00f36046180024b8c
00f3a046180024b2e
00f41046180024af2
00f45045d80024a94
00f4c045d80024a26
00f50045d800249b0
00f58045980024932
00f5b0459800248c6
00f63045980024886
00f67045980024802
00f6e04558002477e
00f720454800246f6
00f79045080024698
00f7d045080024634
00f85045080024604
00f890450800245de
00f900450800245d8
00f940450800245bc
00f9b045080024590
00f9f04508002456c
00fa7044c80024540
00faa044c8002451a
00fb2044c800244f6
00fb6044c800244bc
00fbd044c8002449a
00fc1044c80024464
00fc9044c80024446
00fcc044c8002441c
00fd40448800243ee
00fd70448800243be
00fdf04488002438e
00fe304488002436c
00fea04478002432c
00fee0447800242fc
00ff6044380024284
00ff9044380024208
01001044380024182
01005043f80024100
0100c043f80024074
01010043b80023fd6
01017043b80023f5e
0101b043b80023efe
01023043b80023ec0
01026043780023e82
0102e043780023e4e
01032043780023e26
01039043780023dee
0103d043780023dc4
01044043780023d7c
01048043780023d56
01050043380023d42
01053043380023d0e
0105b043380023cd2
0105f043380023c92
01066043380023c4c
0106a043380023c28
01072042f80023bd6
01075042e80023b92
0107d042e80023b5e
01081042e80023b28
01088042e80023ae6
0108c042e80023abe
01093042a80023a66
01097042a800239fc
0109f042a800239a8
010a2042680023950
010aa0426800238f4
010ae0426800238b6
010b504268002386a
010b9042680023838
010c0042680023814
010c40422800237ec
010cc04228002379e
010cf042280023754
010d7042280023734
010db042280023720
010e204228002370e
010e60422800236fe
010ee0421800236f8
010f10421800236dc
010f90421800236ca
010fd041d80023680
01104041d8002361a
01108041d800235b6
0110f041d80023570
0111304198002350c
0111b0419800234b4
0111e041980023458
01126041980023414
0112a0415800233be
0113104158002335e
01135041580023314
0113d0415800232ca
01140041180023262
0114804118002321a
0114c0411800231c2
01153041180023176
01157040d80023114
0115e040d800230be
01162040d80023066
0116a040d8002302a
0116d040980022fe0
01175040980022fb0
01179040880022f8e
01180040880022f8e
01184040880022f92
0118b040880022f86
0118f040880022f8e
01197040880022f78
0119a040880022f5c
011a2040880022f20
011a6040880022ef0
011ad040880022ec0
011b1040480022e60
011b9040480022e16
011bc040480022dc0
011c4040480022d62
011c8040080022d10
011cf040080022cb4
011d3040080022c50
011da03fc80022be6
011de03fc80022baa
011e603fc80022b1e
011e903f880022a96
011f103f880022a22
011f503f8800229ce
011fc03f780022982
0120003f38002293e
0120703f3800228e6
0120b03f380022886
0121303f380022840
0121603ef800227f8
0121e03ef800227b8
0122203ef800227a2
0122903ef80022782
0122d03ef80022774
0123403ef8002276a
0123803ef80022756
0124003ef8002273e
0124303ef80022706
0124b03ef800226d4
0124f03eb80022686
0125603eb80022630
0125a03eb800225d2
0126103e78002254c
0126503e78002250a
0126d03e7800224ae
0127103e780022482
0127803e680022434
0127c03e680022400
0128303e2800223c0
0128703e28002238e
0128f03e28002235e
0129203e280022318
0129a03e2800222f6
0129e03e2800222ca
012a503de80022292
012a903de8002223c
012b003de800221d0
012b403de80022162
012bc03da800220f6
012bf03da800220bc
012c703da8002209e
012cb03da8002208c
012d203da80022076
012d603da80022050
012dd03da80022038
012e103da80022016
012e903d680021fca
012ec03d680021f68
012f403d580021f24
012f803d580021ee2
012ff03d180021e8e
0130303d180021e2e
0130a03d180021dd0
0130e03d180021d60
0131603cd80021d04
0131903cd80021cae
0132103cd80021c80
0132503cd80021c2c
0132c03c980021bf8
0133003c980021bb0
0133803c980021b74
0133b03c980021b28
0134303c980021ae0
0134703c980021aae
0134e03c580021a7c
0135203c580021a44
0135903c580021a18
0135d03c5800219fa
0136503c5800219d6
0136803c5800219a8
0137003c48002198a
0137403c480021978
0137b03c080021950
0137f03c080021924
0138603c080021906
0138a03c0800218ca
0139203c080021882
0139503c08002181e
0139d03bc800217c8
013a103bc80021756
013a803b880021690
013ac03b8800215d4
013b303b48002152e
013b703b4800214d8
013bf03b4800214ba
013c203b48002148e
013ca03b48002145e
013ce03b480021430
013d503b0800213e6
013d903b0800213a6
013e003b080021360
013e403b08002132e
013ec03b08002130c
013f003b0800212fa
013f703af800212e0
013fb03af800212b0
0140203ab8002128c
0140603ab80021268
0140e03ab80021258
0141103ab80021242
0141903ab8002124a
0141d03ab8002124c
0142403ab80021240
0142803ab80021238
0142f03ab8002121c
0143303ab800211ea
0143b03ab8002119e
0143e03a78002113c
0144603a7800210e4
0144a03a780021090
0145103a780021028
0145503a380020fbe
0145c03a380020f52
0146003a380020f02
0146803a380020ec0
0146b039f80020e52
01473039f80020da8
01477039b80020d0a
0147e039a80020c86
01482039a80020c0e
01489039680020bba
0148d039680020b90
01495039680020b60
01499039680020b38
014a0039680020af0
014a4039680020abe
014ab039280020a88
014af039280020a62
014b7039280020a36
014ba039280020a1a
014c20392800209fe
014c60392800209e8
014cd0392800209ca
014d10392800209c0
014d80392800209b6
014dc03928002097c
014e4038e80020922
014e7038e800208ae
014ef038e8002085c
014f3038d80020814
014fa038980020790
014fe0389800206f8
01505038580020668
01509038580020602
015110385800205b4
0151403858002057e
0151c038180020542
0152003818002052c
0152703818002050c
0152b0381800204ec
015320381800204c0
01536038180020486
0153e03818002044e
0154203818002041a
01549037d800203e2
0154d037d80020396
01554037d80020376
01558037d80020342
01560037d8002030a
01563037d800202d2
0156b037d800202b4
0156f037d800202ac
01576037980020284
0157a037880020226
015810378800201ce
0158503788002015e
0158d037480020116
015900374800200a0
0159803748002003c
0159c037480020004
015a30370bf01ff7a
015a703708001feee
015ae036c8001fe92
015b2036c8001fe30
015ba036c8001fde8
015bd036c8001fdb8
015c5036c8001fd6c
015c903688001fd24
015d003688001fce6
015d403688001fcb6
015db03688001fc90
015df03688001fc68
015e703688001fc50
015eb03688001fc42
015f203688001fc2c
015f603678001fc06
015fd03638001fbf6
0160103638001fbec
0160903638001fbca
0160c03638001fbbe
0161403638001fb8a
0161803638001fb5e
0161f03638001fb1a
01623035f8001faa8
0162a035f8001fa70
0162e035f8001fa24
01636035f8001f9e0
01639035f8001f97a
01641035b8001f8b0
01645035b8001f814
0164c03578001f75c
0165003578001f6be
0165703538001f656
0165b03538001f5ce
0166303538001f580
0166603538001f55c
0166e034f8001f51a
01672034f8001f4d0
01679034f8001f4a0
0167d034f8001f470
01684034e8001f45e
01688034e8001f44e
01690034e8001f444
01693034e8001f444
0169b034e8001f446
0169f034e8001f43a
016a6034e8001f436
016aa034e8001f42c
016b2034e8001f40c
016b5034e8001f400
016bd034a8001f3f4
016c1034a8001f3b6
016c8034a8001f3ae
016cc034a8001f38c
016d3034a8001f352
016d7034a8001f314
016df03468001f2a8
016e203468001f23c
016ea03468001f1c8
016ee03428001f148
016f503428001f100
016f903428001f08a
0170003418001f038
01704033d8001efa4
0170c033d8001ef30
0170f033d8001eedc
0171703398001ee2c
0171b03398001edb2
0172203358001ed50
0172603358001ecfc
0172d03358001ecca
0173103358001ec94
0173903358001ec6e
0173c03358001ec30
0174403358001ec00
0174803318001ebd8
0174f03318001eba4
0175303318001eb96
0175a03318001eb60
0175e03318001eb56
0176603318001eb4e
0176a03318001eb26
0177103318001eb1a
0177503318001eb14
0177c03308001ead8
0178003308001eaae
01788032c8001ea5c
0178b032c8001ea0c
01793032c8001e9ba
01797032c8001e972
0179e03288001e8d8
017a203288001e880
017a903248001e7e2
017ad03248001e77e
017b503248001e708
017b803248001e6be
017c003208001e676
017c403208001e658
017cb03208001e65c
017cf03208001e62e
017d603208001e606
017da03208001e5de
017e203208001e5bc
017e503208001e584
017ed031c8001e542
017f1031c8001e4fe
017f8031c8001e4ce
017fc031c8001e482
01804031b8001e452
01807031b8001e410
0180f031b8001e400
0181203178001e3c6
0181a03178001e35a
0181e03178001e304
0182503178001e2ba
0182903138001e23a
0183103138001e1e6
0183403138001e194
0183c03138001e156
01840030f8001e110
01847030f8001e0b2
0184b030f8001e056
01852030b8001dff2
01856030b8001df7e
0185e030b8001df36
01861030b8001df0c
01869030b8001deec
0186d030b8001decc
01874030b8001deb2
0187803078001de7c
0187f03078001de5a
0188303068001de3c
0188b03068001de12
0188e03068001dde4
0189603068001ddaa
0189a03068001dd82
018a103068001dd62
018a503028001dd3a
018ac03028001dd06
018b003028001dcd2
018b803028001dcb6
018bc03028001dc5a
018c303028001dc40
018c703028001dc2a
118ce03028001dc34
1199a2793000e4706
019a22793000e4706
019a52793000e4706
019ad2793000e4706
019b12793000e4706
019b82793000e4706
019bc2793000e4706
019c32792000e4706
019c72792000e4706
019cf2792000e4706
019d32792000e4706
019da2792000e4706
019de2792000e4706
019e52792000e4706
019e92792000e4706
019f12792000e4706
019f52792000e4706
019fc2792000e4706
01a002792000e4706
01a072792000e4706
01a0b2792000e4706
01a132792000e4706
01a172792000e4706
01a1e2792000e4706
01a222792000e4706
01a292791000e4706
01a2d2791000e4706
01a352791000e4706
01a392791000e4706
01a402791000e4706
01a442791000e4706
11a4b2791000e4706
01a4f2791000e4706
01a572791000e4706
01a5b2791000e4706
01a622791000e4706
01a662791000e4706
01a6d2791000e4706
01a712791000e4706
01a792791000e4706
01a7c2791000e4706
01a842790000e4706
01a882790000e4706
01a8f2790000e4706
01a932790000e4706
01a9b2790000e4706
01a9e2790000e4706
01aa62790000e4706
01aaa2790000e4706
01ab12790000e4706
01ab52790000e4706
01abd2790000e4706
01ac02790000e4706
01ac82790000e4706
01acc2790000e4706
01ad32790000e4706
01ad72790000e4706
01adf2790000e4706
01ae22790000e4706
01aea278f000e4706
01aee278f000e4706
01af5278f000e4706
01af9278f000e4706
11b01278f000e4706
11940d53800f24706
01947d53800f24706
0194bd53800f24706
01952d53700f24706
01956d53700f24706
0195ed53700f24706
01961d53700f24706
01969d53700f24706
0196dd53700f24706
01974d53700f24706
01978d53700f24706
0197fd53700f24706
01983d53700f24706
0198bd53700f24706
0198ed53700f24706
01996d53700f24706
0199ad53700f24706
019a1d53700f24706
019a5d53700f24706
019acd53600f24706
019b0d53600f24706
019b8d53600f24706
019bbd53600f24706
019c3d53600f24706
019c7d53600f24706
019ced53600f24706
019d2d53600f24706
019d9d53600f24706
019ddd53600f24706
019e5d53600f24706
019e8d53600f24706
119f0d53600f24706
019f4d53600f24706
019fbd53600f24706
019ffd53600f24706
01a07d53600f24706
01a0ad53600f24706
01a12d53500f24706
01a16d53500f24706
01a1dd53500f24706
01a21d53500f24706
01a28d53500f24706
01a2cd53500f24706
01a34d53500f24706
01a37d53500f24706
01a3fd53500f24706
01a43d53500f24706
01a4ad53500f24706
01a4ed53500f24706
01a55d53500f24706
01a59d53500f24706
01a61d53500f24706
01a64d53500f24706
01a6cd53500f24706
01a70d53400f24706
01a77d53400f24706
01a7bd53400f24706
01a82d53400f24706
01a86d53400f24706
01a8ed53400f24706
01a91d53400f24706
01a99d53400f24706
01a9dd53400f24706
11aa4d53400f24706
01c5e24a5000d4bb2
01c6624b0000d4f7a
01c6a24b8000d5280
01c7224c4000d5584
01c7624cc000d5824
01c8e27c2000e5a80
01c9227ca000e5c42
01c9a27d2000e5f12
01c9d27d6000e6122
01ca527d9000e629c
01ca927e1000e643c
01cb127e5000e65fc
01cb527e9000e67c6
01cbc27f1000e69fe
01cc027f9000e6c1a
01cc827fc000e6e68
01ccc2804000e7086
01cd32808000e7212
01cd7280c000e730c
01cdf280c000e7364
01ce3280c000e736e
01cea280c000e738e
01cee2810000e7434
01cf62814000e7598
01cfa2817000e77be
01d01281f000e7a94
01d05282b000e7d8a
01d0d2833000e800e
01d112837000e820a
01d18283b000e8330
01d1c283a000e83da
01d24283e800e840c
01d28283e800e847c
01d2f283e800e8518
01d332842800e8646
01d3b2846800e87e0
01d3f284e800e8a12
01d462856800e8c92
01d4a285d800e8f7c
01d522865800e9236
01d56286d800e94e2
01d5e2875800e975e
01d62287d800e99f0
01d692884800e9cc0
01d6d288c800e9fca
01d752898800ea33e
01d7928a4800ea736
01d8128af800eabd6
01d8528bf800eb01a
01d8d28c7800eb39e
01d9128cf800eb660
01d9828d3800eb7b2
01d9c28d6800eb82a
01da428d6800eb8cc
01da828da800eba8a
01daf28ea800ebef0
01db42905800ec86c
01dbd2948000edf02
01dc329ae000f020a
01dcc29e9810f1584
01dd02a05800f1ec0
01dd82a11800f23e2
01ddc2a1c800f2724
01de42a20800f290a
01de72a24800f2a6e
01def2a28800f2b32
01df32a28800f2b96
01dfa2a28800f2bf6
01dfe2a2c800f2c54
01e062a2c800f2cf6
01e0a2a30800f2df4
01e112a33800f2f2e
01e152a37800f3054
01e1d2a3b800f3164
01e212a3b800f3248
01e282a3f800f32fc
01e2c2a3f800f33c0
01e342a43800f348a
01e372a47800f35bc
01e3f2a4b800f3752
01e432a4e800f3926
01e4b2a56800f3b2c
01e4f2a5a800f3d1c
01e562a62800f3ed8
01e5a2a66800f401e
01e622a66800f412c
01e662a6a800f4246
01e6d2a6d800f43d0
01e712a75800f45fc
01e792a7d800f4914
01e7d2a8d800f4dde
01e852aa0800f5514
01e892ac0800f5ec0
01e922adf800f6a96
01e962b06800f7702
01e9f2b26800f81b0
01ea32b39800f8948
01eab2b49800f8e34
01eaf2b51800f914a
01eb62b59800f9376
01eba2b61800f955a
01ec22b68800f9808
01ec62b70800f9bbc
01ece2b80800fa03e
01ed22b8c800fa51e
01eda2b9b800fa9e6
01ede2ba7800fae4c
01ee62bb3800fb1c8
01eea2bbb800fb46e
01ef12bbe800fb680
01ef52bc6800fb868
01efd2bca800fba66
01f012bd2800fbcae
01f092bda800fbf9a
01f0d2be6800fc314
01f142bf1800fc6e2
01f182bf9800fca8a
01f202c05800fcdea
01f242c0d800fd0ce
01f2c2c14800fd32a
01f302c18800fd4ee
01f372c1c800fd66e
01f3b2c24800fd81a
01f432c28800fda22
01f472c30800fdcca
01f4f2c3b800fe020
01f532c43800fe3b6
01f5a2c4f800fe76c
01f5e2c5b800feaf4
01f662c62800fee02
01f6a2c6a800ff070
01f722c6e800ff234
01f762c72800ff398
01f7d2c76800ff536
01f812c7e800ff734
01f892c86800ff9f2
01f8d2c91800ffdb2
01f952c9d81100276
01f992cb180100842
01fa12cc080100e00
01fa52cd08010134e
01fad2cdc80101778
01fb12ce4801019ec
01fb82ce780101b54
01fbc2ceb80101c44
01fc42cef80101dbe
01fc82cf7801020ae
01fd02d0780102612
01fd42d2280102f7c
01fdd2d4980103c58
01fe12d7580104b9c
01fea2d9c801058fa
01fee2db78010626e
01ff62dcb8010687c
01ffa2dd780106c42
020022ddf80106f04
020062de280107152
0200d2dea801073ac
020112df280107674
020192dfe801079a0
0201d2e0680107d12
020252e1180108056
020292e198010831c
020312e1d80108506
020342e2180108648
0203c2e25801086fc
020402e258010874e
020472e25801087a8
0204b2e2980108870
020532e2c801089d0
020572e3080108bf0
0205e2e3880108e96
020632e4480109162
0206a2e4c80109426
0206e2e5080109690
020762e578010988c
0207a2e5b80109a54
020812e6380109c52
020852e6b80109eea
0208d2e738010a2aa
020912e868010a85e
020992e9a8010afda
0209e2eb98010b982
020a62ed98010c45e
020aa2ef88010cedc
020b32f108010d77a
020b72f238010ddc4
020bf2f2f8010e1cc
020c22f338010e3f2
020ca2f3b8010e55e
020ce2f3f8010e6e6
020d62f428010e8f6
020da2f4e8010ec3e
020e22f5a8010f042
020e62f668010f53c
020ed2f758010fa62
020f22f858010ff2a
020f92f91811102f4
020fd2f99801105b8
021052f9c80110794
021092fa0801108e8
021102fa4801109fc
021142fa880110b40
0211c2fac80110cf8
021202fb480110f3e
021282fbb8011122e
0212c2fc7801115e0
021332fd3801119c8
021382fdf80111dfc
0213f2fea8011226a
021432ffa80112712
0214b300a80112c22
0214f301a801131ce
0215730298011378c
0215c303d80113d5c
02163304c8011433a
02168305c801148ae
02170306c80114d58
02174307880115168
0217b307f8011543c
0217f308380115600
0218730878011571e
0218b3087801157ec
02192308b8011589c
02196308f801159a8
0219e309380115b2a
021a2309b80115d94
021a930a2801160d8
021ad30ae80116506
021b530be8011695e
021b930c980116d94
021c130d580117158
021c530dd8011748e
021cd30e580117734
021d130e980117934
021d830f080117ae6
021dc30f480117cb0
021e430fc80117ed4
021e831048011815c
021f0310c8011849a
021f431188011885c
021fc312380118c6e
02200312f801190b4
02207313b8011950c
0220b314a801199c6
02213315a80119eac
0221731668011a3f6
0221f31798011aa40
02224318d8011b11c
0222c31a58011b848
0223031b88011bf64
0223831cc8011c58c
0223c31dc8011cac0
0224431e78011cf14
0224831ef8011d27e
0224f31f78011d54e
0225331ff8011d7b0
0225b32068011d9e6
0225f320e8011dc8c
0226732168011dfd0
0226b32228011e380
02273322e8011e736
0227732398011eaf4
0227f32458011eeb6
02282324d8011f262
0228a32598011f62a
0228e32648011f9b6
02296326c8011fd48
0229a327881120128
022a2328480120544
022a632938012099a
022ae329f80120e16
022b232ab801212a0
022ba32ba801216bc
022be32c280121a68
022c532ca80121d28
022c932d280121f70
022d132d68012212e
022d532da80122274
022dd32de801223bc
022e032e580122562
022e832e9801227c8
022ec32f580122ace
022f4330180122ec2
022f8330c80123378
02300331c801238ee
02304332c80123e50
0230c333b801243b4
02310334b8012481c
02318335380124b76
0231c335b80124e5c
023233363801250f8
02327336a80125324
0232f336e8012550e
0233333728012569c
0233b337a80125822
0233f337e80125a10
02346338680125cb8
0234a33918012609a
0235233a5801266fa
0235733c080127086
0235f33e800127da4
02364341380128cc6
0236c343e80129ac4
02371345e8012a564
0237934718012aca6
0237d34818012b198
0238534898012b530
0238934908012b7b0
0239034948012b944
0239434988012ba56
0239c349c8012bad8
0239f349c8012bb14
023a7349c8012bb56
023ab349c8012bbd0
023b234a08012bcb4
023b634a48012bdea
023be34a88012bf72
023c234ab8012c14e
023c934b38012c34a
023cd34bb8012c568
023d534bf8012c78c
023d934c78012c9be
023e134cb8012cbf6
023e534d28012ce00
023ec34da8012d03a
023f034de8012d240
023f834e68012d40a
023fc34ea8012d5c6
0240334ee8012d764
0240734f28012d900
0240f34f98012daea
0241334fd8012dd42
0241b35098012e03a
0241f35158012e42c
0242735248012e966
0242b35388012f08e
0243335538012f970
02437356f811302e8
02440358a80130c80
0244435a280131512
0244c35b680131bca
0245035c5801320d0
0245835d180132468
0245c35d98013276e
0246335e180132a54
0246735ec80132d98
0246f35f88013318e
024733604801335e8
0247b361080133a66
0247f361f80133ece
02487362780134284
0248b3633801345a2
02493363b8013489e
02497364280134b4a
0249e364a80134e0c
024a23652801350fc
024aa365e801354aa
024ae366a8013587e
024b6367580135c74
024ba368180136052
024c23689801363ea
024c636918013668e
024cd36988013687a
024d1369c801369ae
024d9369c80136a66
024dd36a080136aea
024e436a080136b98
024e836a480136c98
024f036a880136e2a
024f436b08013703c
024fb36b7801372e8
024ff36bf801375ea
0250736c78013792a
0250b36d380137c52
0251336db80137f34
0251736e2801381ee
0251f36ea8013848e
0252336f280138792
0252a36fe80138ac8
0252e370680138e7c
025363715801392c4
0253a3721801397a4
02542373180139c48
02546373c8013a018
0254e37448013a2bc
0255237448013a3f0
0255937488013a4ae
0255d374c8013a586
0256537508013a798
02569375f8013ac58
02571377b8013b5fa
0257637b20013c910
0257f38040013e512
02584383f8013f840
0258d385f811402e6
02591386f801408de
02599387a80140cce
0259d388280140ef0
025a4388680141028
025a83886801410e4
025b0388a80141164
025b3388a801411fc
025bb388e801412f0
025bf38928014145e
025c73895801415e8
025ca3899801417d2
025d238a180141970
025d638a580141aac
025de38a580141b84
025e138a980141c20
025e938a980141cc0
025ed38ad80141dae
025f538b080141f0e
025f838b4801420d8
0260038bc80142302
0260438c080142530
0260c38c880142786
0261038d08014299c
0261738d480142b58
0261b38d780142caa
0262338db80142de6
0262738df80142f9c
0262e38e780143232
0263338f380143602
0263a390280143bd0
0263f391e80144420
02647393d80144eee
0264c396180145b26
026543984801466c0
02658399c80146fb2
0266039af801475aa
0266439bb801479b4
0266c39c380147c46
0267039c780147e7a
0267839cf8014807c
0267c39d680148332
0268339de801486a8
0268739ee80148b48
0268f39fe80149032
026933a098014944e
0269b3a1580149808
0269f3a1d80149b18
026a73a2180149d4c
026ab3a2980149f1a
026b23a2d8014a0ae
026b63a308014a290
026be3a388014a508
026c23a448014a838
026ca3a508014ac3e
026ce3a5c8014b0b8
026d63a678014b50c
026da3a738014b8be
026e23a7f8014bc06
026e53a838014bea4
026ed3a8a8014c0de
026f13a928014c2e8
026f93a968014c534
026fd3a9e8014c7cc
027053aaa8014cb0c
027093ab68014ced4
027103ac18014d2d0
027143ac98014d6a8
0271c3ad58014da26
027203add8014dd2c
027283ae48014df36
0272c3ae88014e0aa
027333aec8014e1c4
027373af08014e2f2
0273f3af48014e4a2
027433afc8014e700
0274b3b048014ea16
0274f3b0b8014ed50
027563b178014f0aa
0275a3b1f8014f3be
027623b278014f5de
027663b2b8014f738
0276d3b2b8014f7cc
027713b2f8014f82a
027793b2e8014f8d6
0277d3b328014fa34
027843b3a8014fc6c
027883b428014fee0
027903b4a8115023e
027943b5680150560
0279c3b59801507f8
027a03b6180150a8a
027a83b6980150c74
027ab3b6d80150e00
027b33b7180150fb0
027b73b79001511a4
027bf3b7c0015130e
027c33b800015151c
027ca3b8800151764
027ce3b9000151988
027d63b9800151c28
027da3ba000151ffa
027e43c1600154706
027e83c1600154706
027ef3c1600154706
027f33c1600154706
027fb3c1500154706
027ff3c1500154706
028063c1500154706
0280a3c1500154706
028113c1500154706
028153c1500154706
0281d3c1500154706
028213c1500154706
028283c1500154706
0282c3c1500154706
128333c1500154706
125ecd51600f24706
025f3d51600f24706
025f7d51600f24706
025fed51600f24706
02602d51600f24706
0260ad51600f24706
0260dd51600f24706
02615d51500f24706
02619d51500f24706
02620d51500f24706
02624d51500f24706
0262bd51500f24706
0262fd51500f24706
02637d51500f24706
0263ad51500f24706
02642d51500f24706
02646d51500f24706
0264dd51500f24706
02651d51500f24706
02659d51500f24706
0265cd51500f24706
02664d51500f24706
02668d51500f24706
0266fd51500f24706
02673d51400f24706
0267ad51400f24706
0267ed51400f24706
02686d51400f24706
02689d51400f24706
02691d51400f24706
02695d51400f24706
0269cd51400f24706
026a0d51400f24706
02697d22500f14706
026a4d3e700f1e096
026acd3e700f1e0e6
026b0d3df00f1de06
026b7d3db00f1dc38
026bbd3d700f1db7c
026c2d3d700f1db2a
026c6d3d700f1dac4
026cdd3d300f1d9d8
026d1d3cb80f1d748
026d8d3bf80f1d302
026dcd3b380f1cf52
026e3d3ab80f1cca0
026e7d3a480f1caaa
026eed3a480f1c9ba
026f2d3a480f1c968
026f9d3a080f1c94e
026fdd39f80f1c8b6
02704d39b80f1c71c
02708d39480f1c438
0270fd38880f1c118
02713d38080f1be68
0271ad37c80f1bc56
0271ed37880f1bb1a
02725d37480f1ba7a
02729d37480f1b9fe
02731d37080f1b8d0
02734d36880f1b692
0273bd36080f1b37a
0273fd35880f1b05e
02746d35180f1ad78
0274ad34980f1ab4e
02751d34580f1aa2a
02755d34180f1a838
0275cd33980f1a5c8
02760d33180f1a32a
02767d32980f1a044
0276bd32180f19dec
02772d31d80f19c20
02776d31980f19b16
0277dd31580f19a28
02781d31180f1989e
02788d30980f195c0
0278cd2fa80f19134
02793d2ea80f18b1e
02796d2d680f18458
0279dd2c380f17dc0
027a1d2b380f17880
027a8d2a780f17466
027acd29c80f17144
027b3d29480f16e8a
027b6d28c80f16b90
027bed28480f1689e
027c1d27c80f165d6
027c9d27480f1637a
027ccd27080f161cc
027d4d26c80f160aa
027d7d26880f15fd0
027dfd26480f15e78
027e3d26080f15c26
027ead25480f158ca
027edd24980f15494
027f5d23d80f15016
027f8d22d80f14bec
027ffd22580f1488a
02803d21d80f145b0
0280ad21680f142de
0280ed20a80f13f80
02815d1fe80f13b96
02818d1f280f1373e
02820d1e680f1330c
02823d1db80f12fac
0282bd1d780f12da0
0282ed1d380f12c84
02836d1cf80f12ba4
02839d1cb80f12a34
02841d1c380f127c0
02844d1bb80f12424
0284bd1ab80f11f3a
0284fd19c80f119d8
02856d18c80f11506
02859d18480f1115e
02861d17c80f10ec4
02864d17480f10cca
0286cd16c80f10a6e
0286fd16580f1074a
02876d15980f10372
0287ad14dbff0ff8e
02881d14580f0fc68
02885d13d80f0fa38
0288cd13980f0f8fc
02890d13980f0f84a
02897d13580f0f740
0289bd12d80f0f50c
028a2d12580f0f1ea
028a6d11a80f0edf2
028add10e80f0e9a0
028b1d10280f0e570
028b8d0f680f0e1c8
028bbd0ea80f0de04
028c2d0db80f0d906
028c6d0c780f0d1ea
028cdd0ac80f0c870
028d0d08c80f0be86
028d7d07580f0b660
028dad06580f0b09c
028e1d05d80f0ad68
028e5d05580f0abac
028ecd05580f0ab14
028f0d05580f0aae0
028f8d05180f0aa46
028fbd04d80f0a8e0
02903d04980f0a6dc
02906d04280f0a458
0290ed03a80f0a1ea
02911d03280f09f88
02918d02a80f09ce4
0291cd02280f099e6
02923d01680f09658
02927d00a80f0927e
0292ed00380f08eb6
02932cff780f08b6c
02939cfef80f0891a
0293dcfeb80f087a8
02944cfeb80f086e4
02948cfe780f08616
0294fcfe380f084e0
02953cfdf80f082be
0295acfd380f07fbe
0295ecfcb80f07c54
02965cfbf80f07926
02968cfb880f07632
02970cfb080f07372
02973cfa880f070ba
0297bcf9c80f06d26
0297ecf9080f06862
02985cf7d80f06282
02989cf6d80f05c00
02990cf5980f05634
02993cf4e80f051ae
0299acf4280f04e90
0299ecf3e80f04c54
029a5cf3680f04a72
029a9cf3280f04854
029b0cf2a80f045b8
029b4cf1e80f0429a
029bbcf1680f03fb4
029bfcf1280f03d60
029c6cf0b80f03b88
029cacf0780f039f6
029d1ceff80f037de
029d5cef780f034b4
029dcceeb80f03014
029dfced780f02a8e
029e6cec880f024de
029eaceb880f01fe4
029f1ceb080f01c3a
029f5cea880f019d0
029fccea080f017be
02a00ce9980f014be
02a07ce8d80f010a4
02a0ace7d80f00acc
02a11ce6980f0046a
02a15ce56bfeffe8c
02a1cce4a80effa06
02a1fce4280eff748
02a27ce3e80eff5be
02a2ace3a80eff482
02a32ce3280eff296
02a35ce2a80efef7e
02a3dce1f80efebb2
02a40ce1380efe79c
02a47ce0780efe3e6
02a4bcdff80efe11c
02a52cdfb80efdf86
02a56cdf780efde88
02a5dcdf780efdd5a
02a61cdef80efdb38
02a68cde780efd80c
02a6ccddc80efd446
02a73cdd080efd084
02a77cdc480efcd1a
02a7ecdbc80efca22
02a82cdb480efc750
02a89cdac80efc412
02a8ccda180efc04c
02a93cd9180efbba0
02a97cd8180efb63a
02a9ecd7280efb13c
02aa2cd6680efad40
02aa9cd5e80efaa6a
02aaccd5a80efa84c
02ab4cd5280efa684
02ab7cd4a80efa3c4
02abfcd3e80ef9f88
02ac2cd2f80ef9a1a
02ac9cd1f80ef9440
02acccd0b80ef8e80
02ad4cd0080ef89d2
02ad7ccf480ef860c
02adfccec80ef834a
02ae2cce480ef813e
02aeacce080ef7f78
02aedccdc80ef7dd8
02af5ccd880ef7c6a
02af8ccd480ef7b58
02b00ccd480ef7aba
02b03ccd080ef7a40
02b0bccd080ef797c
02b0fcccc80ef7820
02b16ccc480ef75dc
02b19ccb880ef7278
02b21ccad80ef6e40
02b24cca180ef69d6
02b2bcc9580ef65dc
02b2fcc8980ef6286
02b36cc8580ef601c
02b3acc7d80ef5e2e
02b41cc7980ef5c22
02b45cc7280ef59ae
02b4ccc6680ef56a4
02b50cc5e80ef5376
02b57cc5680ef50b6
02b5bcc4e80ef4e9a
02b62cc4a80ef4cc6
02b66cc4680ef4af2
02b6dcc3e80ef4892
02b70cc3380ef450c
02b78cc2380ef3fe2
02b7bcc1380ef39ae
02b82cc0080ef3318
02b85cbec80ef2d14
02b8dcbe080ef28c6
02b90cbdc80ef26b2
02b98cbd880ef25b4
02b9bcbd480ef24fc
02ba3cbd080ef2382
02ba6cbcc80ef218c
02baecbc480ef1fd2
02bb1cbc080ef1e24
02bb9cbbc80ef1ce8
02bbccbb980ef1b98
02bc4cbb180ef18a0
02bc7cba180ef12da
02bcecb8680ef09b4
02bd1cb5ebfeefd0a
02bd8cb3780eeefc2
02bdbcb1880eee524
02be2cb0880eededc
02be5cafc80eedba4
02bedcaf880eeda40
02bf0caf880eed9ce
02bf8caf480eed900
02bfbcaf080eed706
02c03cae580eed3fa
02c06cadd80eed098
02c0ecad580eecd6c
02c11cacd80eecafe
02c19cac580eec94c
02c1ccac180eec766
02c24cab980eec49a
02c27caad80eec0a0
02c2eca9e80eebb88
02c32ca8e80eeb6a0
02c39ca8280eeb214
02c3cca7a80eeaf02
02c44ca7380eead18
02c47ca7280eeac12
02c4fca6e80eeab90
02c53ca6e80eeab06
02c5aca6a80eeaa1e
02c5eca6780eea8ac
02c65ca6380eea710
02c69ca5f80eea58c
02c70ca5780eea3a4
02c74ca4f80eea124
02c7bca4780ee9d94
02c7eca3780ee982e
02c85ca2080ee90ae
02c89ca0880ee8814
02c8fc9ed80ee7fb6
02c93c9d980ee7924
02c9ac9ce80ee74da
02c9ec9c680ee7246
02ca5c9c280ee70e0
02ca9c9c280ee700a
02cb0c9be80ee6f72
02cb4c9be80ee6eb4
02cbbc9ba80ee6db4
02cbfc9b680ee6c56
02cc6c9ae80ee6aa6
02ccac9aa80ee689a
02cd1c9a280ee6628
02cd5c99a80ee6314
02cdcc98e80ee5f30
02ce0c97f80ee5a9a
02ce7c97380ee55b0
02ceac96780ee515c
02cf1c95b80ee4dec
02cf5c95380ee4bae
02cfcc94f80ee4a96
02d00c94f80ee49e0
02d08c94b80ee4902
02d0bc94780ee47ac
02d13c94480ee45ce
02d16c93c80ee43d0
02d1ec93880ee41ac
02d21c93080ee3fa8
02d29c92c80ee3d9c
02d2cc92480ee3b42
02d34c91c80ee382a
02d37c91080ee341a
02d3ec90180ee2ec6
02d42c8ed80ee2888
02d49c8dd80ee22ba
02d4cc8ce80ee1db6
02d53c8c280ee1aa0
02d57c8c280ee196e
02d5fc8be80ee1916
02d62c8be80ee18ac
02d6ac8ba80ee177a
02d6dc8b680ee1558
02d75c8ae80ee1302
02d78c8a680ee1094
02d80c89e80ee0e8c
02d83c89a80ee0ce2
02d8bc89280ee0a8c
02d8ec88b80ee0738
02d95c87b80ee01cc
02d99c863bfedf9a2
02d9fc84880edf06e
02da3c83180ede860
02daac82180ede360
02dadc81980ede07e
02db5c81580eddec8
02db8c80d80eddc34
02dbfc7fd80edd6f2
02dc3c7e280edce20
02dc9c7c380edc346
02dccc7a380edb94c
02dd3c79080edb232
02dd7c78480edada0
02ddec77c80edaad6
02de2c77480eda92c
02de9c77080eda7a6
02dedc76c80eda57a
02df4c76180eda2a8
02df8c75980ed9fb6
02dffc75180ed9d42
02e03c74d80ed9b88
02e0ac74d80ed9abe
02e0ec74980ed9a7c
02e15c74980ed9a22
02e19c74580ed98da
02e20c73d80ed966c
02e24c73580ed9322
02e2bc72980ed8f92
02e2fc72180ed8c22
02e36c71680ed8902
02e3ac70e80ed8638
02e41c70680ed8342
02e44c6fa80ed7fea
02e4cc6f280ed7c2a
02e4fc6e780ed7834
02e56c6db80ed749e
02e5ac6d380ed71d2
02e61c6cb80ed6ff6
02e65c6cb80ed6eb0
02e6dc6c780ed6d6e
02e70c6bf80ed6b5a
02e77c6b780ed6810
02e7bc6a880ed631c
02e82c69480ed5d42
02e85c68480ed577e
02e8cc67580ed5204
02e90c66980ed4d94
02e97c65d80ed4a2c
02e9bc65580ed473a
02ea2c64d80ed4480
02ea6c64580ed421c
02eadc64180ed4036
02eb1c63d80ed3ee0
02eb8c63980ed3e50
02ebcc63980ed3e2e
02ec3c63980ed3e12
02ec7c63980ed3d5c
02ecec63180ed3b92
02ed2c62a80ed3890
02ed9c61e80ed347e
02eddc60e80ed2fa6
02ee4c60280ed2af4
02ee7c5f380ed2696
02eefc5eb80ed22ec
02ef2c5df80ed1fdc
02ef9c5d780ed1cde
02efdc5cf80ed19a2
02f04c5c380ed162e
02f08c5bc80ed12c4
02f0fc5b480ed1052
02f13c5b080ed0ebc
02f1ac5ac80ed0e24
02f1ec5ac80ed0de2
02f25c5a880ed0d1e
02f29c5a480ed0b56
02f30c59c80ed0826
02f34c58c80ed03b6
02f3bc57dbfecfe14
02f3ec56d80ecf82a
02f45c55d80ecf36e
02f49c55180eceff8
02f50c54d80eced84
02f54c54680ecebac
02f5bc54280ece99a
02f5fc53a80ece74a
02f66c53280ece502
02f6ac52e80ece306
02f71c52a80ece210
02f75c52a80ece18e
02f7cc52680ece0e6
02f80c52280ecdec8
02f87c51280ecda26
02f8ac4fb80ecd1b0
02f91c4d880ecc5f0
02f94c4b080ecb84e
02f9bc48d80ecac9a
02f9ec47680eca50a
02fa5c46a80eca06e
02fa9c45e80ec9d3c
02fb0c45680ec9a50
02fb3c44b80ec9690
02fbbc43f80ec926c
02fbec43380ec8e18
02fc5c42b80ec8ac2
02fc9c42380ec889c
02fd0c41f80ec8770
02fd4c41f80ec86b8
02fdbc41b80ec85cc
02fdfc41380ec83ee
02fe6c40c80ec80f6
02feac40480ec7d5e
02ff1c3f880ec7990
02ff5c3ec80ec7644
02ffcc3e480ec737e
03000c3e080ec719a
03007c3d880ec6fe2
0300bc3d480ec6e3e
03012c3d080ec6c54
03016c3c980ec69f6
0301dc3c180ec67fe
03021c3bd80ec6680
03028c3bd80ec6582
0302cc3b980ec6482
03033c3b580ec630c
03037c3ad80ec601e
0303ec39d80ec5b8e
03041c38a80ec5548
03048c37680ec4e26
0304cc36280ec475c
03053c35380ec41ee
03056c34780ec3de6
0305dc33f80ec3b06
03061c33780ec3886
03068c32f80ec360a
0306cc32880ec3342
03073c32080ec3088
03077c31880ec2e2a
0307ec31480ec2c58
03082c31080ec2ada
03089c30c80ec297a
0308dc30480ec27ae
03094c2fc80ec250e
03098c2f480ec216e
0309fc2e580ec1d12
030a2c2d980ec18a4
030aac2cd80ec1492
030adc2c580ec116c
030b4c2bd80ec0efa
030b8c2b580ec0cd6
030bfc2ae80ec0a2e
130c3c2a280ec0698
0331d274f000e4706
03321274f000e4706
03328274f000e4706
0332c274f000e4706
03333274f000e4706
03337274f000e4706
0333f274f000e4706
03343274f000e4706
0334a274f000e4706
0334e274f000e4706
03355274f000e4706
03359274f000e4706
03361274f000e4706
03365274f000e4706
0336c274f000e4706
03370274e000e4706
03377274e000e4706
0337b274e000e4706
03383274e000e4706
03386274e000e4706
0338e274e000e4706
03392274e000e4706
03399274e000e4706
0339d274e000e4706
033a5274e000e4706
033a8274e000e4706
033b0274e000e4706
033b4274e000e4706
033bb274e000e4706
033bf274e000e4706
033c7274e000e4706
133ca274e000e4706
