01b2718930002c234
01b3218930002c252
01b3e188b0002c196
01b4918870002c0fe
01b5418860002c104
01b5f188a0002c146
01b6b188a0002c14a
01b76188a0002c13a
01b81188a0002c138
01b8d188a0002c140
01b9818860002c132
01ba318860002c132
01baf18890002c134
01bba18850002c128
01bc518850002c114
01bd018850002c0fc
01bdc18850002c10c
01be718850002c0e4
01bf218850002c0d6
01bfe18858002c0e2
01c0918818002c0ba
01c1418818002c082
01c2018808002c086
01c2b18808002c0c2
01c3618808002c0ba
01c41187c8002c02e
01c4d187c8002c010
01c58187c8002c000
01c63187c8002c01e
01c6f18788002bffa
01c7a18788002bff2
01c8518778002bfe0
01c9018778002bfd4
01c9c18778002bfa4
01ca718738002bf6e
01cb218738002bf66
01cbe186f8002bef6
01cc9186f8002bf26
01cd4186f8002bf1c
01cdf186b8002bec6
01ceb18678002be52
01cf618638002bde2
01d0118638002bdae
01d0c185f8002bd86
01d18185a8002bd28
01d23185a8002bd32
01d2e18568002bc9c
01d3918568002bc9c
01d4518528002bc02
01d5018528002bc04
01d5b18528002bc04
01d66184e8002bbee
01d72184a8002bb72
01d7d184a8002bb4a
01d88184a8002bb62
01d94184a8002bb3c
01d9f18458002bb08
01daa18418002baaa
01db518418002ba6c
01dc1183d8002ba46
01dcc183d8002ba16
01dd718398002b9ea
01de218398002b9b6
01dee18358002b94c
01df918318002b908
01e0418318002b8de
01e1018318002b8e2
01e1b182d8002b8c6
01e26182c8002b8b0
01e31182c8002b89a
01e3d182c8002b87c
01e4818288002b85a
01e5318288002b850
01e5f18288002b84c
01e6a18248002b7f6
01e7518208002b792
01e8018208002b77a
01e8c18208002b75e
01e97181c8002b72e
01ea2181c8002b6d8
01eae18178002b6c6
01eb918178002b684
01ec418138002b61c
01ecf180f8002b5bc
01edb180b8002b546
01ee618078002b4fc
01ef117ff8002b464
01efc17fb8002b3f6
01f0717f78002b398
01f1317f78002b348
01f1e17f78002b340
01f2917f38002b314
01f3517f38002b2d0
01f4017eb8002b252
01f4b17eb8002b208
01f5617e78002b1d4
01f6217e38002b184
01f6d17e28002b160
01f7817e28002b170
01f8417e28002b134
01f8f17de8002b0ec
01f9a17da8002b070
01fa517d28002af9e
01fb017ce8002af64
01fbc17ca8002af0a
01fc717c68002aec6
01fd217c68002ae74
01fdd17c28002ae54
01fe917c28002ae2e
01ff417c28002ae18
01fff17be8002ade8
0200b17bd8002adc6
0201617b98002ad94
0202117b98002ad7c
0202c17b58002ad2c
0203817b58002ad06
0204317b58002acdc
0204e17b18002ac9e
0205917ad8002ac4a
0206517ad8002ac26
0207017a98002abf2
0207b17a98002abb2
0208717a98002abb4
0209217a58002ab6a
0209d17a48002ab34
020a8179c8002aacc
020b4179c8002aa9e
020bf17988002aa12
020ca17948002a9c8
020d517908002a97a
020e117908002a96e
020ec17908002a958
020f717908002a940
02103178c8002a90e
0210e178c8002a90a
0211917888002a8b0
0212417848002a818
02130177c8002a774
0213b17788002a6e6
02146176c8002a5e8
0215117608002a4b0
0215c175c8002a40a
02167175c8002a428
0217317588002a3fe
0217e17578002a3c4
0218917578002a3a6
0219517538002a374
021a017578002a3ec
021ab17538002a392
021b617538002a35e
021c217478002a22c
021cd17438002a19c
021d817378002a0b6
021e317378002a08e
021ee17378002a092
021fa17338002a016
02205172f80029fc4
02210172f80029ff4
0221b172b80029f86
02227172380029eb4
02232171f80029e40
0223d171780029d98
02248170f80029ca2
02253170b80029c1a
0225e16ff80029b28
0226916f780029a36
0227516f780029a18
0228016ef8002996a
0228b16eb80029932
0229616eb80029916
022a216ea800298e0
022ad16e6800298a6
022b816e68002988e
022c416e68002986c
022cf16e280029806
022da16da80029794
022e516d680029716
022f016d2800296a6
022fc16d280029672
0230716ce8002961c
0231216ca800295be
0231d16c68002956e
0232916c280029502
0233416be8002946c
0233f16ba80029410
0234a16b6800293c8
0235516aa800292bc
0236016a680029240
0236c169e8002917e
02377169a80029100
023821696800290ac
0238d16968002908c
02399169180029044
023a4168d80028ffc
023af168d80028fd8
023ba168d80028fae
023c6168980028f84
023d1168580028f08
023dc167d80028e32
023e7167580028d98
023f2167180028d00
023fe166980028c5c
02409166580028bc6
02414166180028b66
0241f165980028abe
0242a165580028a3c
0243616518002899e
024411649800288fa
0244c164180028846
02457163d800287ae
0246216398002874a
0246d1635800286ee
024791635800286ce
02484163180028688
0248f162d80028630
0249b162d80028604
024a6162580028560
024b11621800284e6
024bc16198002841e
024c7161180028364
024d21609800282c6
024de160980028284
024e9160580028212
024f415fd80028182
024ff15f980028116
0250a15f48002808e
0251615f080028002
0252115e880027f80
0252c15e480027f1e
0253715e080027eac
0254215dc80027e58
0254e15dc80027e14
0255915d880027dcc
0256415d480027d98
0257015d480027d74
0257b15d080027d1a
0258615d080027ce8
0259115c880027c44
0259c15c480027bde
025a815c080027b72
025b315bc80027af4
025be15ac80027940
025c915a080027820
025d4159c800277bc
025df15988002777c
025eb159880027752
025f615988002778c
02601159480027718
0260c1590800276a8
026181588800275c8
02623157880027444
0262d1560800271ea
0263815548002709a
02643154480026edc
0264e153d80026e28
0265a153580026d72
02665153080026cf6
02670153080026cf2
0267b152c80026caa
02687152880026c52
02692152880026c16
0269d152480026bd2
026a8152080026b64
026b3151480026a52
026bf1510800269aa
026ca150880026916
026d514fc800267de
026e014f4800266f0
026eb14e8800265c0
026f614e48002656c
0270114e48002653c
0270d14e0800264fc
0271814dc800264a4
0272314dc8002647a
0272e14d88002641a
0273a14d4800263ca
0274514d4800263ac
0275014d080026362
0275b14cc8002632a
0276714cc800262d0
0277214c88002626c
0277d14c480026204
0278814bc80026182
0279414bb80026136
0279f14b4800260c0
027aa14af80026048
027b514ab80025ff8
027c014a780025f94
027cc14a780025f6a
027d7149f80025e8e
027e2149780025dc6
027ed148f80025d20
027f8148780025c66
02804148380025bda
0280f147f80025b62
0281a147b80025b1e
02825147780025a9e
02830147380025a20
0283c146b80025956
0284714638002588a
0285214578002574a
0285d144480025598
028681434800253e8
02873142880025286
0287e142480025206
02889141c80025176
028941418800250ea
0289f14108002505a
028ab141080025010
028b6140c80024fc8
028c1140480024f00
028cc13fc80024e28
028d713f880024dd2
028e313f480024d40
028ee13f080024d0e
028f913ec80024c76
0290413e880024c16
0290f13e480024ba4
0291b13dc80024ae2
0292613d0800249e8
0293113c48002489a
0293c13c080024828
0294713b88002475a
0295213ac80024624
0295d13a480024542
02968139c800244a4
02974139880024414
0297f13908002435a
0298a1388800242c0
029951380800241c2
029a0137c80024166
029ab1374800240c0
029b7137080024046
029c2136c80023ff8
029cd136c80023fc2
029d8136880023f98
029e4136880023f3c
029ef136480023ed4
029fa135c80023e66
02a05135880023db2
02a10135080023d16
02a1c134880023c5c
02a27134480023bf4
02a32134080023b4e
02a3d133880023aae
02a48133380023a38
02a54132f800239fa
02a5f132f800239c0
02a6a132b8002393e
02a7513278002392a
02a80131f80023828
02a8c131780023744
02a971307800235c2
02aa212f880023444
02aac12e880023284
02ab712d880023106
02ac312d480023084
02ace12d08002303e
02ad912cc80022fec
02ae412c880022f86
02af012c480022ee0
02afb12bc80022e2c
02b0612b080022cda
02b1112ac80022c78
02b1c12a480022bf4
02b27129c80022b1c
02b32129480022a48
02b3e1290800229c6
02b491288800228e4
02b54127c800227cc
02b5f127080022686
02b6a126080022510
02b751254800223ce
02b801249800222ae
02b8b1241800221fc
02b96123d8002218a
02ba1123980022124
02bad1234800220a0
02bb812308002203a
02bc3122c80021fae
02bce122480021f18
02bd9121c80021e52
02be5121480021d8e
02bf0120d80021cc6
02bfb120880021c20
02c06120180021b8a
02c1111fc80021ae4
02c1c11f580021a5c
02c2811f0800219b2
02c3311e8800218fa
02c3e11e18002185c
02c4911d980021796
02c5411d580021706
02c5f11cd80021656
02c6b11c9800215c2
02c7611c18002152c
02c8111bc800214a6
02c8c11b880021462
02c9811b880021412
02ca311b4800213ee
02cae11b48002139e
02cb911ac80021322
02cc411a480021242
02ccf119c80021178
02cdb119080021034
02ce5118180020eb0
02cf0117180020d2a
02cfb115d80020b1c
02d06115580020a1a
02d121151800209b4
02d1d114d8002093a
02d281151800209a4
02d331149800208e8
02d3e113980020790
02d491129800205e4
02d54111d800204b4
02d5f110d800202f0
02d6a10fe80020180
02d7610fa800200f8
02d8110f68002009c
02d8c10eabf01ff74
02d9710e28001fe92
02da210de8001fe1c
02dad10d68001fd98
02db910d28001fcf0
02dc410ce8001fccc
02dcf10cd8001fc9c
02dda10c98001fc56
02de510c18001fb62
02df010b28001f9d4
02dfb10a28001f834
02e0610928001f6be
02e11108a8001f5ac
02e1c107e8001f4b6
02e2810768001f3a6
02e33106a8001f2c2
02e3e10668001f25c
02e4910628001f1ea
02e54105e8001f150
02e5f10568001f0c0
02e6b10528001f062
02e76104e8001efe4
02e81104a8001ef4c
02e8c10428001ee82
02e97103a8001edb6
02ea310368001ed3c
02eae102e8001eca8
02eb9102a8001ec1a
02ec410228001eb98
02ecf101e8001eb26
02eda101a8001eab6
02ee610168001ea1e
02ef1100a8001e92e
02efc10028001e808
02f070ff28001e6be
02f120fe68001e55a
02f1d0fd78001e3d6
02f280fcb8001e2aa
02f330fc38001e1fe
02f3e0fc38001e1be
02f4a0fc28001e1a0
02f550fbe8001e146
02f600fba8001e0dc
02f6b0fb68001e070
02f760fae8001dfd2
02f810fa28001de86
02f8c0f978001dd50
02f970f8b8001dc1e
02fa20f7f8001daee
02fae0f738001d9ee
02fb90f6b8001d90e
02fc40f5f8001d7bc
02fcf0f578001d708
02fda0f4f8001d63e
02fe50f4b8001d59a
02ff00f3f8001d486
02ffb0f2f8001d318
030060f278001d222
030110f1f8001d13c
0301c0f138001d01e
030270f088001ced8
030330f008001ce54
0303e0efc8001cdda
030490ef88001cd84
030540ef38001ccd0
0305f0eeb8001cc3c
0306a0ee08001cb18
030760ed88001ca56
030810ed08001c984
0308c0ec88001c882
030970ebc8001c780
030a20eb48001c69e
030ad0eac8001c5be
030b80ea08001c4cc
030c30e948001c36a
030ce0e8c8001c2a0
030d90e888001c200
030e50e808001c164
030f00e7c8001c104
030fb0e788001c0c2
031060e788001c0c2
031120e788001c086
0311d0e748001c00c
031280e6c8001bf4c
031330e648001bea4
0313e0e5c8001bdec
031490e588001bd92
031550e548001bcd4
031600e488001bbe0
0316b0e448001bb42
031760e3c8001bac2
131810e388001ba38
131ac139e00024706
131b8139d00024706
031da177f0002ac3a
031e5176b0002aa2a
031f0176b0002aa00
031fb176e0002aaa4
0320617670002a9ec
0321117570002a842
0321c174b0002a6f2
0322717430002a64e
03233174b0002a6e8
0323e17430002a630
0324917420002a64e
03255173e0002a5c0
0326017330002a4a2
0326b172b0002a3c0
03276171f0002a292
0328117170002a1f4
0328c170f0002a132
03297170f0002a0de
032a3170f0002a0da
032ae170e8002a0e6
032b917068002a02e
032c4170280029fec
032cf16fa80029f2c
032db16f280029e4a
032e616ea80029d6e
032f116e280029ca4
032fc16db80029bce
0330716d680029b52
0331216cf80029a9c
0331e16ca80029a5c
0332916c380029988
0333416bb80029868
0333f16ab80029714
0334a169b80029558
03355168b800293c8
03360167b80029248
0336b16738002918a
03376166f800290ce
03381166b80029082
0338c166780029066
03398166780029020
033a3166380028fb6
033ae165b80028f24
033b9165380028e4a
033c4164b80028d7e
033d0164780028cfe
033db164380028c9e
033e6163b80028ba6
033f1163380028aee
033fc162380028980
034071613800287a2
034121600800285a4
0341d15e880028354
0342715d480028160
0343215c480027fcc
0343d15b980027ea8
0344915b180027dec
0345415b480027e0c
0345f15ac80027d40
0346a15a480027cc6
0347515a080027c42
03481159880027b3e
0348c159080027aa8
03497158c80027a58
034a2158c80027a1c
034ad1588800279a0
034b8157c800278b8
034c3157080027768
034ce1561800275b4
034d915518002743c
034e41541800272aa
034ef1539800271be
034fb152d800270a8
03506152980027042
03511152980027012
0351c152980027028
0352815298002700a
03533152180026f62
0353e151d80026ed2
03549151580026e04
03554150d80026d64
03560150d80026d5e
0356b150980026cd0
03576150180026c30
0358114f980026b36
0358c14e9800269a6
0359714d18002677a
035a214c580026606
035ad14b28002643c
035b814a280026292
035c3149280026130
035ce148680025fb2
035d9147e80025f2c
035e4147680025e56
035ef146e80025d5a
035fa146280025c38
03605145a80025b86
03610145280025aba
0361b144e80025a60
03627144e80025a04
03632144a800259da
0363d14468002593c
03648143e8002586e
03653142a800256a2
0365e141e80025562
03669140f800253ba
0367413ff80025264
0367f13f380025128
0368a13eb8002500c
0369613e780024fac
036a113e380024f92
036ac13e380024f94
036b713e380024f42
036c313df80024f1c
036ce13db80024eba
036d913d680024e5e
036e413d280024dc6
036ef13ce80024d6a
036fb13ca80024d14
0370613c680024c9e
0371113ba80024b4c
0371c13af80024a04
03727139b80024824
0373213878002464a
0373c136f800243dc
03747136080024238
037521354800240e8
0375d134480023f86
03769134080023f06
03774133880023e48
0377f133480023de0
0378a132c80023cf8
03795132480023c1e
037a0131c80023b74
037ac131c80023b38
037b7131880023aec
037c2131480023a96
037cd130c800239f2
037d81300800238bc
037e312ec800236b2
037ee12d880023474
037f912c580023294
0380412b980023150
0380f12b180023076
0381a12a580022f72
0382512a180022f18
0383112a180022ece
0383c129d80022ea0
03847129980022e32
03852129580022d9e
0385d128580022c46
03868127d80022b60
03874127980022aec
0387f127180022a66
0388a127180022a02
03895126980022972
038a012618002289c
038ab125580022742
038b6124980022610
038c1123580022466
038cc122980022324
038d7121980022164
038e2120280021f2a
038ed11fa80021e04
038f811f280021d88
0390311e680021c50
0390e11de80021b98
0391a11da80021ae2
0392511d680021aa0
0393011ce800219b2
0393b11ce800219dc
0394711ce800219ca
0395211ca8002193e
0395d11be80021856
0396811b28002171a
03973119e800214ee
0397d11828002122a
039881173800210ac
03993115f80020ea2
0399e115380020d92
039a9114b80020cb0
039b5114b80020c6a
039c0114780020c40
039cb114380020bf8
039d6113f80020b6a
039e2113b80020ad8
039ed112f800209de
039f811278002091e
03a03111f8002081e
03a0e111b800207d6
03a19111b800207a6
03a24110f800206c2
03a301107800205d8
03a3b110380020546
03a4610f3800203c6
03a5110e780020294
03a5c10df800201f8
03a6710d380020084
03a7210c7bf01ff5a
03a7d10bf8001fe7c
03a8810b48001fd94
03a9310af8001fd2a
03a9f10ab8001fc88
03aaa10a08001fb82
03ab5109c8001faf0
03ac010978001fa98
03acb10978001faa0
03ad710938001fa4a
03ae2108f8001f9d4
03aed107f8001f854
03af7106c8001f620
03b0310608001f4da
03b0d104c8001f2d6
03b1810348001f0c2
03b2310218001eeae
03b2e10118001ed28
03b3910098001ec34
03b4410058001ebd4
03b4f10018001eb94
03b5b10018001eb5a
03b660ffd8001eb22
03b710ff58001ea30
03b7c0fed8001e964
03b870fe98001e8de
03b930fe18001e82e
03b9e0fdd8001e7be
03ba90fd98001e762
03bb40fd18001e6c8
03bbf0fcd8001e662
03bca0fc58001e554
03bd50fb58001e3e2
03be00fad8001e2d8
03beb0f9d8001e144
03bf60f898001df7e
03c020f898001df42
03c0d0f818001de9e
03c180f798001ddaa
03c230f718001dd10
03c2e0f698001dc2a
03c390f618001db94
03c440f5d8001daf2
03c4f0f558001da42
03c5b0f518001d9a2
03c660f498001d904
03c710f3d8001d7f0
03c7c0f318001d67e
03c870f228001d4e2
03c920f0e8001d2e0
03c9c0ef28001d01e
03ca70eea8001cf54
03cb30ee28001ce78
03cbe0ed68001cd42
03cc90ed28001cd06
03cd40ed28001cce2
03cdf0ed28001ccdc
13ceb0ece8001ccc4
03cf10dfe0001b77c
03cfe0e350001bce4
03d090e440001be9a
03d150e480001bf12
03d200e480001bf14
03d2b0e440001be9a
03d360e400001be48
03d420e380001bd7c
03d4d0e340001bd2c
03d580e2c0001bc42
03d630e180001ba30
03d6e0e100001b980
03d790e0c0001b8fe
03d840e100001b940
03d900e080001b884
03d9b0e000001b7f6
03da60e000001b7d0
03db10dfc0001b764
03dbd0dfc0001b75c
03dc80df88001b712
03dd30df08001b642
03dde0de48001b4d2
03de90dd48001b35c
03df40dc88001b264
03dff0dc08001b13a
03e0a0db88001b0c4
03e150db48001b01e
03e210db08001afce
03e2c0dac8001af98
03e370da88001af20
03e420da88001aed4
03e4d0da08001ae36
03e590d9c8001adba
03e640d908001accc
03e6f0d908001ac6e
03e7a0d8c8001ac30
03e850d888001abba
03e900d808001aae4
03e9c0d748001a9bc
03ea60d648001a864
03eb10d588001a730
03ebc0d4c8001a5d8
03ec80d418001a4a0
03ed20d318001a324
03ede0d298001a238
03ee90d1d8001a124
03ef40d198001a08e
03eff0d1180019ffe
03f0a0d0d80019f7a
03f150d0d80019f5a
03f210d0d80019f36
03f2c0d0980019f08
03f370d0480019e8a
03f420d0080019e50
03f4e0cfc80019de6
03f590cf880019d38
03f640cf080019c86
03f6f0ce880019bee
03f7a0ce080019b12
03f850cd58001999a
03f900cbd80019764
03f9b0ca98001955a
03fa50c86800191d4
03fb00c768001901e
03fbb0c6e80018f68
03fc60c6680018e6c
03fd10c5680018d08
03fdc0c4e80018c2c
03fe70c4280018b2c
03ff30c3e80018a82
03ffe0c3280018996
040090c2e800188fa
040140c2a80018880
0401f0c2680018820
0402a0c22800187f0
040360c22800187bc
040410c1e80018734
0404c0c1a800186d6
040570c1280018620
040620c0e800185c8
0406d0c02800184b8
040790bfa800183c8
040840bf2800182e6
0408f0be6800181c0
0409a0bda800180b0
040a50bd280017fa8
040b00bca80017ed0
040bb0bbe80017dd0
040c60bb680017d0c
040d10baf80017c40
040dc0baa80017bc8
040e80ba680017b62
040f30ba680017b3a
040fe0ba680017b3a
041090ba280017b1e
041150ba280017af4
041200ba280017ad4
0412b0b9a80017a56
041360b96800179f0
041410b8a800178ca
0414c0b868001785c
041580b7e8001774a
041630b7680017682
0416e0b728001760e
041790b668001752e
041840b5a800173f2
0418f0b4a8001724e
0419a0b2f80016f70
041a40b0f80016c32
041af0af8800169f4
041ba0aec800168c4
041c50ae4800167e6
041d00ae08001676a
041db0adc80016710
041e60ad48001661e
041f20acc8001655e
041fd0ac48001649e
042080ac080016412
042130ab880016358
0421e0ab480016328
042290ab08001629c
042350aac80016238
042400aa48001617c
0424b0aa080016104
042560a9880016016
042610a9080015f44
0426c0a8480015e0a
042770a7880015ce0
042820a7080015c48
0428d0a6c80015bb2
042990a6480015b0c
042a40a6080015a80
042af0a58800159e0
042ba0a5080015908
042c50a4c800158bc
042d00a4880015838
042db0a408001573a
042e70a3480015652
042f20a30800155c0
042fd0a2880015524
043080a248001549a
043130a2080015440
0431e0a1c800153ee
0432a0a188001535e
043350a14800152d0
043400a08800151aa
0434b0a00800150e0
0435609f480014fae
0436109e480014e36
0436c09d880014cd6
0437709d480014c78
0438209c080014aae
0438d09b180014916
0439809a980014840
043a3099d80014724
043ae09998001467c
043b9098d80014598
043c50985800144be
043d0098180014406
043db097d800143a8
043e6097980014396
043f1097980014368
043fd097880014346
04408097480014316
044130974800142e0
0441f0970800142a2
0442a096c80014250
044350968800141ec
0444009688001419a
0444b096480014162
04456095880014016
04462095480013fa0
0446d094880013e7a
04478093480013c6a
04482090d800138b6
0448c08e6800134a0
0449708d680013326
044a308da80013334
044ae08ce80013248
044b908ca800131ca
044c408c680013190
044cf08c68001315a
044db08c2800130d8
044e608ba80013048
044f108b680012fce
044fc08b280012f7c
0450708b180012f48
0451308b180012f42
0451e08a980012ecc
0452908a580012e04
04534089980012cfe
0453f089180012c06
0454a088680012b1c
04555087e80012a44
04561087a800129b4
0456c08728001290c
04577086a8001280c
04582086280012742
0458d085e800126da
04598085680012666
045a4085680012606
045af084e80012590
045ba084e80012544
045c50849800124ee
045d0084580012482
045dc083d800123f4
045e7083980012358
045f20831800122bc
045fd082d80012222
04608082580012182
04613081e800120c4
0461e081980012008
0462a081280011f36
04635080280011df0
0464007fa80011cde
0464b07f280011c40
0465607f280011c28
0466107e680011b2a
0466c07de80011a4e
0467707d28001190a
0468207c6800117de
0468d07ba800116be
0469807b2800115a2
046a307a680011472
046ae079e800113d4
046ba0796800112d6
046c5078b800111f6
046d0078380011132
046db077f80011070
046e6077780010fcc
046f1077380010f68
046fc076e80010efc
04708076a80010eae
04713076a80010e86
0471e076680010e3a
04729076280010de0
04735076280010dc0
04740075e80010d44
0474b075680010ccc
04756075280010c3a
04761074a80010b7c
0476c074680010ad4
04777073e80010a1e
04783073a800109ca
0478e073280010904
04799072e800108a6
047a4072a8001081a
047af072280010786
047ba071e80010718
047c6071680010662
047d10712800105b4
047dc070680010480
047e706fe800103a2
047f206f680010312
047fd06f680010312
0480806f280010290
0481306e28001010e
0481f06de80010068
0482906cebf00fed6
0483506ca8000fecc
0484006c28000fdae
0484b06ba8000fd32
0485606b38000fc3a
0486106a78000fb14
0486c069b8000f9e8
04877069b8000f9ae
04882068f8000f8c6
0488d068b8000f810
0489906838000f760
048a4067b8000f6c0
048af06778000f61e
048ba06738000f59e
048c5066f8000f578
048d1066f8000f54c
048dc066b8000f51e
048e7066a8000f51a
048f2066a8000f516
048fe066a8000f510
0490906668000f4c8
0491406628000f438
0491f065e8000f3dc
0492a065a8000f37c
04936065a8000f382
04941065a8000f378
0494c06568000f332
04957064a8000f1c2
04962063e8000f094
0496d062a8000ee92
04978061a8000ecdc
0498306078000eaf0
0498e05fb8000e9ae
0499905f78000e97c
049a405f38000e8ee
049af05ef8000e8a8
049ba05e78000e7be
049c605e78000e7d2
049d105e38000e744
049dc05db8000e6c0
049e705db8000e6ac
049f305da8000e69c
049fe05da8000e6b6
04a0905d68000e666
04a1405ce8000e56c
04a1f05c68000e4c4
04a2a05be8000e3ea
04a3605ba8000e368
04a4105b68000e306
04a4c05b28000e288
04a5705aa8000e1b2
04a6205a28000e0fa
04a6d059e8000e068
04a7905968000dfdc
04a8405928000df8a
04a8f058e8000df04
04a9a058a8000deaa
04aa5057e8000dd6e
04ab005768000dcae
04abc05728000dc48
04ac705728000dc32
04ad2056a8000db8e
04add05628000daca
04ae805628000da6e
04af4055e8000da54
04aff055a8000d9c6
04b0a05568000d974
04b1505528000d904
04b20054a8000d850
04b2b05428000d78c
04b37053e8000d6f6
04b4205368000d63a
04b4d052e8000d56e
04b5805268000d48e
04b63051e8000d3a2
04b6e05168000d2fc
04b79050e8000d22a
04b85050a8000d1aa
04b9005068000d146
04b9b04fe8000d0a2
04ba604f68000cfec
04bb104f68000cfb8
04bbd04f28000cf84
04bc804f28000cf6a
04bd304f28000cf3e
04bde04ee8000cf16
04bea04ee8000cefe
04bf504ee8000cef6
04c0004ee8000cedc
04c0c04e98000cec2
04c1704e58000ce3c
04c2204e58000ce22
04c2d04e18000cde0
04c3804dd8000cd80
04c4404d98000cd12
04c4f04d58000cc7e
04c5a04d18000cc2c
04c6504c98000cb68
04c7004c18000ca6c
04c7b04b98000c9d4
04c8704bd8000ca2c
04c9204b58000c976
04c9d04b98000c9ae
04ca804ad8000c888
04cb304a58000c7d2
04cbf049d8000c70e
04cca04958000c660
04cd504918000c5f8
04ce004898000c504
04ceb04858000c4aa
04cf704898000c4de
04d0204798000c360
04d0d04718000c284
04d1804658000c164
04d2304658000c144
04d2e04618000c116
04d3a04618000c10c
04d4504598000c052
04d5004558000bfce
04d5b04518000bf46
04d6604498000be7a
04d7104458000be48
04d7d04418000bdba
04d88043d8000bd84
04d9304398000bd26
04d9e04398000bce8
04daa04358000bcc2
04db504358000bca0
04dc004348000bc9e
04dcb04348000bc7c
04dd704348000bc7c
04de204308000bc60
04ded042c8000bbe6
04df8042c8000bbb8
04e0404248000bb24
04e0f04208000ba9e
04e1a04188000b9cc
04e2504148000b976
04e3004108000b8d2
04e3c040c8000b87c
04e4704088000b826
04e5203fc8000b6fe
04e5d03f08000b5f0
04e6803e48000b4c6
04e7303e48000b498
04e7e03e08000b416
04e8903dc8000b3fa
04e9503dc8000b3ce
04ea003d88000b398
04eab03d48000b320
04eb603d08000b28c
04ec203cc8000b228
04ecd03c88000b1ae
04ed803c48000b178
04ee303c08000b128
04eee03bc8000b0ae
04efa03b88000b03e
04f0503b78000b002
04f1003af8000af92
04f1b03ab8000aef2
04f2603a78000ae94
04f31039f8000ade4
04f3d039f8000adc6
04f4803978000ad12
04f5303938000ac9a
04f5e038f8000ac62
04f69038b8000abd2
04f7503878000ab6e
04f8003838000ab28
04f8b03878000ab84
04f97038f8000ac1c
04fa203878000ab7a
04fad038b8000abd6
04fb803838000ab32
04fc403828000aae4
04fcf037e8000aaa4
04fda03828000aae0
04fe5037e8000aab2
04ff1037e8000aaa4
04ffc037a8000aa00
05007036e8000a908
05012036e8000a916
0501d03628000a7e6
05028035e8000a794
0503403568000a6cc
0503f034e8000a5f4
0504a03528000a61c
05055034a8000a53c
0506003468000a4e0
0506c03428000a4cc
05077033e8000a444
05082033e8000a426
0508d033e8000a426
05099033e8000a428
050a4033d8000a43c
050af033d8000a44a
050ba033d8000a432
050c6033d8000a42c
050d1033d8000a408
050dc033d8000a40a
050e8033d8000a412
050f303398000a3ce
050fe03398000a3c2
0510903388000a3aa
0511503348000a350
0512003348000a346
0512b032c8000a2b8
05136032c8000a2b2
0514203288000a258
0514d03208000a14c
05158031c8000a0e6
0516303148000a044
0516e030880009f2e
05179030480009e90
05184030080009e5c
0518f02f880009d98
0519b02f480009d16
051a602f080009c90
051b102f480009cd6
051bc02f080009cc0
051c802f080009c94
051d302f080009c8e
051de02f080009c90
051ea02ec80009c50
051f502eb80009c4c
0520002eb80009c0a
0520b02e780009bf4
0521702e380009b84
0522202e380009b70
0522d02e380009b4a
0523802df80009b0a
0524402df80009ad4
0524f02db80009abc
0525a02db80009aba
0526502db80009ab2
0527102db80009ab0
0527c02da80009aba
0528702da80009ac6
0529302da80009a84
0529e02da80009a6e
052a902d680009a34
052b402d2800099fa
052c002ce80009972
052cb02ca80009926
052d602ca800098fc
052e102ca800098dc
052ed02c68000988a
052f802c6800098b2
0530302c58000988a
0530e02c180009838
0531a02c180009858
0532502c18000984c
0533002bd800097da
1533b02bd800097ae
