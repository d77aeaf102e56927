0209b19ee00032082
020a31a05000323ba
020ab1a05000323d8
020b21a010003234a
020ba1a050003239c
020c119fd000322fa
020c91a0900032466
020d01a0d000324a2
020d81a100003255a
020e01a180003260e
020e71a1800032662
020ef1a1c800326f6
020f71a2880032814
020fe1a2c800328e4
021061a2f8003290c
0210e1a3780032a18
021151a3780032a64
0211d1a3b80032aea
021251a3b80032ac6
0212c1a4380032b84
021341a4780032c70
0213c1a5280032d80
021441a6280032fe2
0214c1a7980033296
021541a9d80033718
0215c1ac080033bbe
021641ad080033d90
0216c1ad780033ea8
021741adf80033fb2
0217b1ae380034032
021831aeb80034140
0218b1aef800341a6
021921aef800341b6
0219a1aef800341d6
021a11af28003420a
021a91af680034284
021b11afa8003434e
021b81afa80034358
021c01b0a80034550
021c81b1980034726
021d01b218003482c
021d71b2980034930
021df1b2d8003499e
021e61b3180034a06
021ee1b3480034abe
021f61b3880034b38
021fd1b3c80034bdc
022051b4880034d4a
0220d1b4c80034dc2
022151b5780034f5e
0221d1b6f80035206
022241b7780035362
0222c1b8a800355f6
022341b9a800357e2
0223c1baa80035992
022441bad80035a4a
0224b1bb580035b16
022531bb980035bbe
0225b1bbd80035c78
022621bc580035d1c
0226a1bd480035f56
022721bec8003626a
0227a1bff800364ca
022821c1780036794
0228a1c1f800368f2
022921c3280036b1c
0229a1c3680036b94
022a11c3280036b3c
022a91c3a80036c32
022b01c3e80036cbc
022b81c4280036d58
022c01c4580036d9e
022c71c4580036da6
022cf1c4580036db4
022d61c4580036dd2
022de1c4580036df0
022e61c4d80036e90
022ed1c4d80036ecc
022f51c5180036f76
022fd1c6880037220
023041c708003732c
0230c1c8080037538
023141c878003767e
0231c1c9b800378e0
023241cb680037c2e
0232c1cbe80037d68
023341cc280037dae
0233b1cca80037e8c
023431cc680037e5c
0234b1cd980038090
023521ce580038252
0235a1ce980038284
023621ce98003828e
023691cf1800383be
023711d0480038640
023791d1080038790
023811d18800388c0
023891d2780038ae6
023911d3380038c6a
023981d4380038e2a
023a01d56800390f4
023a81d5a8003916e
023b01d6e800393a4
023b81d6e800393ee
023bf1d7d80039590
023c71d8980039770
023cf1d95800398dc
023d71d9c8003998e
023de1d9c800399d2
023e61da080039a68
023ee1da480039a86
023f51da480039ae8
023fd1da880039b14
024041da880039b4e
0240c1da880039b7c
024141daf80039c4e
0241b1db380039cac
024231db380039cb6
0242a1db380039c84
024321dbb80039d96
0243a1dda8003a1f0
024421dde8003a21e
0244a1dfd8003a600
024521e058003a752
0245a1e1d8003aa56
024621e2c8003ac40
024691e2c8003ac1c
024711e308003acde
024791e348003ad36
024801e348003ad4e
024881e388003ad82
0248f1e388003add8
024971e3c8003ae12
0249f1e438003af5a
024a61e4f8003b094
024ae1e5b8003b208
024b61e5b8003b270
024bd1e5f8003b2ea
024c61e768003b596
024cd1e828003b754
024d51e998003ba0c
024de1eb58003bdbc
024e51ec08003bf46
024ed1ecc8003c0b0
024f51ee48003c3bc
024fd1ef38003c5a6
025051ef38003c5b4
0250c1ef78003c66a
025141eff8003c728
0251c1eff8003c752
025231f038003c7ec
0252b1f028003c7f8
025321f068003c834
0253a1f068003c870
025421f0a8003c8f0
025491f0e8003c944
025511f128003c9d4
025591f1a0003ca94
025611f450003d032
0256a1f8b0003d90e
025741ff50003e6b4
02589224f0004335a
0259322b9000440aa
02591210c00040a1a
0259e21e800042662
025a6222300042dfa
025ab21860004199e
025ac20860003f912
025be224a000432b8
025a81d3100038ca6
025af1d2500038b60
025b71d1600038978
025bf1d3900038d92
025c51cfe0003864a
025cc1ccf00038008
025d21c880003777c
025dd1d3900038d92
025e11ca300037afc
025ec1d3c00038e5e
025f41d4c0003901e
025fc1d4400038f7a
026051d970003999e
026131eaa0003bcda
0261c1eec0003c556
026251f370003ced8
0262c1f1b0003cb60
026321ee40003c438
0263a1efc0003c768
026401eb50003be1e
026491ee40003c40e
026521f270003ccf0
0265b1f790003d74e
026631f890003d90e
0266b1f980003db72
026731fa00003dc28
0267b1fbc0003dfa6
026821f980003db5e
026891f940003dae4
026921fc30003e0fa
0269a1fcb0003e1f0
026a420310003ee9c
026ac20540003f35a
026b520870003f9b6
026b71fb30003deb2
026be1f9c0003dbd6
026c61f940003dae4
026cd1f780003d71c
026d71fee0003e662
026df20150003eb6e
026ec210900040a1a
026f420fd000408ac
026fa20d100040326
02701209a0003fc6a
02707207b0003f81e
0270d20380003efe2
0271820cd000402ac
0272020e5000405a8
0272c21ad00041f04
02732215a00041492
0273520860003f9de
0273b20470003f1ca
0273e1f870003d922
027451f630003d492
0274c1f3c0003cff6
027531f340003ced8
0275d1f8e0003da40
027641f820003d8a8
0276b1f760003d764
027751fe00003e4cc
027781f240003ccf0
027841fdc0003e42a
0278e20330003ef40
0279820990003fc42
027a2210b00040abe
027a620790003f870
027aa1ff30003e706
027b01fa50003dd1a
027b41ef40003c6ec
027b41da600039c28
027ba1d7e00039712
027d320750003f7ce
027d920360003efe2
027e220750003f7ce
027e8203e0003f086
027f020510003f35a
027f720220003ed08
028052150000413ee
0280b2102000409a0
02813211900040cf6
0281920e2000405a6
0282120d60004040e
0282820da000404b4
0283020ea0004069a
02839211100040bda
02840211500040c7e
0284c21e100042662
0285321c900042336
0285c21e900042758
0286321dd000425c0
028451b53000350c0
0284b1b2400034abc
028571be000036294
0285f1be8000363d8
028661bec00036428
028701c4a00037034
028831e450003b084
028791b2300034abc
0289b1fc20003e14c
028a620630003f5e6
028b120fc00040924
028b31ffd0003e89e
028bb20180003ec64
028c01fb60003dffa
028cc20720003f7ce
028d220370003f034
028d920040003e9ae
028e01ffc0003e8c6
028eb20890003faac
028f0202f0003ef40
028f71ff80003e84c
028e71c0600036780
028ef1c0e000368bc
028f71c0e000368c6
028fe1c0e8003688e
029051c068003678e
0290d1c0d80036896
029151c0d800368da
0291c1c118003690c
029241c1580036980
0292c1c1d80036ac0
029331c2180036b08
0293b1c1d80036ac6
029421c2080036b46
0294a1c2880036c08
029521c2880036c04
0295a1c3480036dd2
029611c4480036fa0
029691c53800371d6
029711c5b800372aa
029791c6380037390
029811c72800375aa
029881c72800375f4
029901c768003763e
029981c82800377a0
0299f1c8680037876
029a71c8a800378ea
029af1c91800379d4
029b61c9980037ac6
029be1ca980037cb2
029c61cb480037e3a
029ce1cd0800381f2
029d61ce380038438
029de1ceb80038528
029e61cfb80038744
029ee1d0380038830
029f51d0e800389b2
029fd1d1280038a4e
02a051d1a80038b42
02a0c1d2280038c72
02a141d2a80038d0e
02a1c1d2d80038df8
02a231d3180038e34
02a2b1d3180038e34
02a331d3580038ed6
02a3a1d3980038f66
02a421d4180039074
02a4a1d4c800391a2
02a521d54800392da
02a591d64800394b0
02a611d7080039616
02a691d73800396f6
02a711d7b800397dc
02a781d7f80039878
02a801d8b800399a6
02a881d9680039b48
02a901d9a80039bb2
02a971da680039d7e
02a9f1daa80039dd6
02aa71db280039ee6
02aae1db280039ee2
02ab61db980039ff0
02abe1dcd8003a22c
02ac61de48003a51e
02ace1dfc8003a838
02ad61e048003a95e
02ade1e178003ab8a
02ae61e238003ad1e
02aed1e2b8003ae24
02af51e2f8003aec4
02afd1e368003afe0
02b041e368003afa2
02b0c1e3a8003b01c
02b141e428003b12a
02b1b1e4e8003b298
02b231e518003b338
02b2b1e5d8003b4b0
02b331e718003b704
02b3b1e758003b7cc
02b421e788003b860
02b4a1e808003b968
02b521e888003ba3a
02b591e888003ba34
02b611e8c8003ba82
02b691e948003bbb4
02b701e978003bc7a
02b781e9b8003bcfc
02b801eb38003bf84
02b881ec28003c186
02b8f1ec28003c1e8
02b971ece8003c37e
02b9f1eda8003c49a
02ba71ede8003c554
02bae1ee18003c59c
02bb61ee58003c634
02bbe1eed8003c718
02bc51ef18003c7cc
02bcd1f018003c986
02bd51f0c8003cb0e
02bdd1f148003cc54
02be51f208003cde4
02bed1f338003d046
02bf41f3b8003d162
02bfc1f478003d2d6
02c041f538003d474
02c0c1f5e8003d5c2
02c131f668003d6c0
02c1b1f6e8003d7e6
02c231f768003d8d0
02c2b1f798003d90a
02c321f798003d974
02c3a1f7d8003d9ca
02c411f818003da3a
02c491f898003db00
02c511f8d8003dbfa
02c581f958003dcfa
02c601f988003dd50
02c681fa08003de7c
02c701fb48003e0ea
02c781fc38003e288
12c7f1fbf8003e27e
02affdc4300fb4706
02b07dc4300fb4706
02b0edc4300fb4706
02b16dc4300fb4706
02b1ddc4300fb4706
02b25dc4200fb4706
02b2cdc4200fb4706
02b34dc4200fb4706
02b5ae18900fbf3fe
02b5fe0f400fbe0fc
02b65e0d400fbdca2
02b6ce0c500fbdaa6
02b74e0c500fbdab0
02b7ce0c400fbdaba
02b83e0b500fbd8dc
02b8ae0b100fbd876
02b91e0a500fbd6f4
02b98e08d80fbd3f8
02b9fe06a80fbcf7a
02ba7e06a80fbcf3e
02baee05e80fbcdb0
02bb5e05280fbcc28
02bbce04380fbca58
02bc4e03f80fbc9b4
02bcbe03780fbc8d4
02bd2e03380fbc85a
02bdae03380fbc86e
02be1e03380fbc834
02be9e02b80fbc714
02bf0e01b80fbc556
02bf7e00f80fbc3c8
02bfedff880fbc0c4
02c05dfe080fbbd94
02c0cdfcc80fbbb1c
02c13dfbd80fbb94e
02c1adfad80fbb774
02c22dfa980fbb6f0
02c29dfa980fbb6de
02c31dfa980fbb684
02c38dfa180fbb580
02c40df9580fbb470
02c47df8980fbb2be
02c4edf7680fbb056
02c55df5e80fbad06
02c5cdf4680fbaa28
02c63df3380fba7dc
02c6adf2f80fba724
02c71df1f80fba546
02c79df1780fba470
02c80df1380fba3a6
02c87df0380fba19e
02c8edef480fb9fd4
02c96def080fb9f22
02c9ddee880fb9e28
02ca5dee480fb9d84
02cacdedc80fb9ce2
02cb3decc80fb9aa4
02cbadeb180fb973a
02cc1de9980fb9476
02cc8de9180fb931a
02ccfde7e80fb90c6
02cd7de7280fb8f3c
02cdede6a80fb8e46
02ce5de6280fb8d1a
02cedde5a80fb8c54
02cf4de5a80fb8c10
02cfcde5280fb8b7c
02d03de4e80fb8af6
02d0ade4a80fb8a5c
02d12de4680fb8980
02d19de3e80fb8880
02d20de2e80fb86c6
02d27de1f80fb84f4
02d2fde0b80fb825e
02d35ddec80fb7e34
02d3cddd080fb7ae2
02d43ddbc80fb781a
02d4adda580fb756e
02d52dd9980fb73e8
02d59dd9180fb72cc
02d60dd8980fb719c
02d68dd8180fb70aa
02d6fdd7980fb6fea
02d76dd7580fb6f16
02d7edd6a80fb6db8
02d85dd5a80fb6bea
02d8cdd4e80fb6a5e
02d93dd3e80fb6820
02d9add2f80fb6644
02da1dd2380fb64c2
02da9dd1b80fb6380
02db0dd0f80fb6238
02db7dd0b80fb619c
02dbfdd0780fb6144
02dc6dd0380fb60b4
02dcedcfb80fb5ff8
02dd5dcf780fb5f08
02ddcdcef80fb5e22
02de4dce080fb5c48
02debdcdc80fb5bea
02df2dcd480fb5af8
02df9dcc080fb5856
02e01dcb880fb5712
02e07dc9580fb528a
02e0fdc8900fb5132
02e16dc7500fb4e88
02e1ddc7500fb4eb0
02e23dc3700fb469a
02e28dbb500fb360e
02e2ddb5b00fb2af4
02e35db6f00fb2d58
02e3ddb6b00fb2cb4
02e42db1c00fb22e4
02e48dac200fb1712
02e50dad600fb199e
02e54da5100fb08d4
02e64dbb100fb35e6
02e6fdc5100fb4a1a
02e76dc3600fb46ec
02e7edc5100fb4a1a
02e87dc8000fb501e
02e8bdbeb00fb3d2a
02e91dba500fb3478
02e97db7200fb2d80
02e9edb6600fb2c64
02ea6db6e00fb2d08
02eaedb8100fb2f92
02eb6db9c00fb3308
02ebcdb5600fb2a28
02ec2db1f00fb2336
02ec4da2800fb03be
02ec9d9b300faf4f0
02ed2d9de00fafa5a
02effe06900fbd070
02f06e02e00fbc8d4
02f0cdfec00fbc008
02f11df9100fbb4a0
02f18df7e00fbb21e
02f20df7600fbb128
02f28dfb400fbb964
02f2fdf9900fbb594
02f3ae01600fbc5a8
02f19d93d00fae5c0
02f1dd8b800fad492
02f50e01e00fbc69c
02f55dfa000fbb68a
02f5fe00200fbc31c
02f65dfc700fbbb9e
02f6cdfa000fbb688
02f73dfa800fbb7ce
02f7bdfa000fbb6dc
02f84dfdf00fbbec2
02f8adfb300fbb912
02f8fdf4e00fbac12
02f95df0300fba294
02f9ddf1700fba51c
02fa4def300fba0fa
02faadeb100fb9806
02fafde3f00fb89a0
02fb4dde500fb7e20
02fbcde0000fb81e2
02fc3dded00fb7f66
02fcbddf800fb809c
02fd4de2300fb864a
02fdbde2300fb864a
02fe2ddf800fb80ec
02fe7ddae00fb777c
02feddd5000fb6b6e
02fecdbe000fb3c42
02ff0db6600fb2cb6
02febd93e00fae662
02ff1d8f000fadc28
03020df9e00fbb68a
03028dfc500fbbba0
03034e07500fbd206
03038dfec00fbc09a
0303fdfb900fbba58
03047dfe400fbbff8
03052e06900fbd0c2
03039dae400fb1c28
0304bdcc600fb599e
03049db0f00fb21f0
0304edab100fb15d8
03054da6b00fb0cf0
0305fdb1300fb2240
03068db3e00fb2780
03070db5900fb2b70
03079db9000fb321c
03080db9400fb32b8
03089dbd200fb3afc
0308fdb8800fb3100
03095db4500fb28ee
0309cdb2a00fb251e
030a3db1e00fb23d8
030aedba300fb34a0
030b4db7800fb2f40
030d8e04900fbcca6
030e0e05c00fbcf7c
030e5dffa00fbc284
030ecdfdf00fbbf66
030f3dfb000fbb912
030fbdfc300fbbba0
030fedf1700fba5c0
03106df1300fba51e
0310ddf0f00fba4cc
03113ded400fb9d6e
03118de5f00fb8e36
03120de8a00fb939e
03126de3700fb894e
0312fde7200fb90c2
03138dec000fb9a90
03141df0600fba3d8
0314bdf5100fbad58
03151df3500fba986
03157def300fba14c
0315fdeeb00fba008
0316adf8f00fbb542
03173dfba00fbbaaa
0317de04300fbcc56
03185e04300fbcc56
03169da5800fb0abe
0317bdc2600fb45a6
03181dbdb00fb3c42
0317eda1d00fb031c
03180d90b00fae008
0318ad97d00faee9c
0318ed8f400fadd6e
031a7dbe300fb3d7c
031afdbfe00fb409a
031b6dbeb00fb3e70
031c5dd4300fb6a28
031d0ddd000fb7c10
031d8ddef00fb8072
031e0ddef80fb8068
031e8ddf380fb80b0
031efddeb80fb7fac
031f6dde780fb7f02
031fedde780fb7f3c
03205dde780fb7f12
0320dddea80fb7fe0
03214dddf80fb7e78
0321bddd380fb7ca4
03223ddcf80fb7c18
0322addbb80fb79cc
03231dda880fb7712
03238dd9480fb74fc
0323fdd8480fb72aa
03246dd7880fb7146
0324edd7080fb7060
03255dd6580fb6ea4
0325cdd5580fb6caa
03263dd4980fb6b6c
0326bdd3d80fb69c2
03272dd3980fb6922
03279dd2a80fb671a
03280dd2280fb660c
03288dd1680fb649a
0328fdd0a80fb630a
03296dcfa80fb6112
0329ddcf280fb6012
032a5dce780fb5e92
032acdcdf80fb5d9c
032b3dcd780fb5ca6
032bbdccf80fb5bd4
032c2dccb80fb5b00
032c9dcc380fb5a2a
032d1dcbb80fb5940
032d8dcaf80fb57a8
032dfdca380fb564c
032e6dc9880fb54ee
032eedc9480fb5420
032f5dc8480fb5212
032fcdc7480fb5032
03303dc5980fb4cf4
0330adc4180fb49d6
03311dc3580fb4814
03319dc2d80fb4736
03320dc1a80fb4496
03327dc0a80fb429c
0332edbfa80fb40f6
03335dbee80fb3f54
0333ddbe680fb3e34
03344dbe280fb3d90
0334bdbdb80fb3cd0
03353dbd780fb3c42
0335adbcf80fb3b78
03361dbc780fb3a78
03369dbbb80fb38de
03370dbab80fb369e
03377db9f80fb351a
0337edb9480fb33de
03386db8880fb3228
0338ddb7880fb3072
03394db7080fb2f5e
0339bdb6880fb2e3c
033a3db6480fb2d86
033aadb5880fb2c6e
033b1db4180fb293c
033b8db2d80fb26de
033bfdb0280fb214c
033c5dae380fb1d00
033cddadb80fb1c6e
033d4dad380fb1b4a
033dbdacb80fb1a3c
033e3dac380fb1940
033eadab780fb17c8
033f1daaf80fb16e0
033f9daa780fb15ee
03400daa780fb15b8
03408daa380fb153e
0340fda9f80fb1498
03417da9f80fb149e
0341eda9b80fb147c
03425da8f80fb1280
0342cda7480fb0f20
03433da5580fb0b5e
0343ada3980fb0784
03441da1e80fb047a
03448da1280fb0298
0344fda0a80fb01e0
03457da0280fb00c4
0345eda0280fb00b4
03466da0280fb00b2
0346dd9fabffaffda
03474d9f280fafeba
0347cd9ee80fafe02
03483d9e280fafcf6
0348ad9da80fafbb4
03492d9cf80fafa26
03498d9b380faf6b6
0349fd99480faf2fe
034a6d97880faef68
034add97080faee36
034b5d96180faec44
034bcd95180faea7e
034c3d94980fae95e
034cad94180fae84c
034d2d93980fae742
034d9d93580fae6ba
034e1d93580fae6a0
034e8d93180fae662
034efd92d80fae5ce
034f7d92580fae4a6
034fed91980fae342
03505d90a80fae138
0350cd8fa80fadf7c
03513d8ea80fadd32
0351bd8db80fadb06
03522d8cb80fad96a
03529d8bf80fad7dc
03530d8bb80fad74e
03538d8b780fad6fa
0353fd8b780fad68a
03547d8af80fad5b4
0354ed89b80fad322
03554d86980faccf8
0355bd84180fac78c
03562d82e80fac574
03569d82680fac404
03570d81680fac222
03577d80e80fac12a
0357fd80a80fac0c6
03586d80680fac02c
0358ed7fa80fabeb6
03595d7fa80fabea2
0359cd7f680fabe18
035a4d7ef80fabd68
035abd7e780fabc3c
035b3d7e380fabba2
035bad7d780faba5c
035c1d7c780fab842
035c8d7b780fab61a
035cfd7a080fab308
035d6d78c80fab0da
035ddd77c80faaea6
035e4d76d80faacd4
035ecd76580faabae
035f3d75d80faaab8
035fad75580faa9f8
03602d75180faa95e
03609d74d80faa8e2
03611d74980faa808
03618d73d80faa6fc
0361fd73580faa5b0
03626d72d80faa498
0362ed71e80faa2fc
03635d71680faa1b4
0363cd71280faa130
03643d70280fa9f2c
0364ad6e380fa9b7e
03651d6c780fa979e
03658d6ac80fa944e
0365fd69c80fa9242
03666d69080fa9090
0366dd68180fa8ee4
03675d67d80fa8e0c
0367cd67180fa8cf2
03683d66d80fa8c58
0368bd66580fa8b6c
13692d65d80fa8a58
037bf07290000c4b4
037c707410000c7e2
037cf07580000cad2
037d707680000cca6
037df07830000d01e
037e7078b0000d13c
037ef079a0000d322
037f607960000d2bc
037fe07960000d29e
03805078e0000d1de
0380d07960000d294
0381407968000d2f8
0381c07a68000d490
0382407ad8000d5f6
0382b07b58000d6b6
0383307c18000d806
0383b07b98000d764
0384307cc8000d988
0384b07e08000dc14
03854082e8000e63a
0385d086d8000ee0e
0386608988000f3d4
0386d088c8000f228
03875089c8000f44e
0387d08ab8000f60e
0388408af8000f69e
0388c08bf8000f8d8
0389408cf8000fa82
0389c08d68000fbdc
038a408e28000fd2c
038ab08ee8000fe92
038b308f58000ffea
038bb0905810101ce
038c3091180010342
038cb091c800104e6
038d3092c8001069a
038da093880010846
038e2094780010a0e
038ea094f80010b4a
038f2095780010c72
038fa096380010dd4
03901096e80010f30
03909097680011072
03911098680011210
03919098a800112c6
039200991800113e4
0392809a1800115c2
0393009ad80011726
0393809bc80011928
0394009d880011c8e
039490a0380012226
039510a36800128fc
0395a0a5d80012dd2
039620a7480013090
0396a0a8080013232
039710a888001337c
039790a94800134c4
039810a9b800135b4
039890aa78001376e
039910ab38001388e
039980ab78001392c
039a00abe80013a76
039a80aca80013b98
039af0ad280013cc6
039b70ade80013e26
039bf0aed80014002
039c70afd80014214
039cf0b09800143fa
039d70b1c8001466a
039df0b3880014996
039e70b4f80014cce
039ef0b6680014fa0
039f70b7a8001527c
039ff0b95800155d6
03a070ba980015830
03a0f0bb980015a54
03a170bcc80015ce2
03a1f0bdc80015eaa
03a270be780016058
03a2f0bf78001621c
03a370c03800163e6
03a3f0c12800165e6
03a470c228001679e
03a4e0c32800169ae
03a560c4180016bd0
03a5e0c4d80016d60
03a660c5d80016f50
03a6e0c68800170d0
03a760c748001720c
03a7e0c8480017400
03a850c8b80017576
03a8d0c97800176ec
03a950ca38001782c
03a9d0caf80017990
03aa40cb680017ade
03aac0cc280017c52
03ab40cce80017df4
03abc0ce5800180b0
03ac40cfd800183a0
03acd0d2080018878
03ad50d4b80018dc8
03add0d6680019164
03ae60d7e8001942e
03aee0d91800196a0
03af60da1800198ae
03afd0dad80019a54
03b050db880019bea
03b0d0dc480019d3a
03b150dcc80019e24
03b1c0dd480019f18
03b240ddb8001a000
03b2c0de78001a1c8
03b340def8001a2d0
03b3c0dfb8001a47e
03b430e0a8001a608
03b4b0e1a8001a802
03b530e268001a9c2
03b5b0e358001abb2
03b630e498001ae0c
03b6b0e588001b030
03b730e708001b344
03b7b0e878001b602
03b830e9b8001b8a4
03b8b0eab8001bae4
03b930ec28001bdd4
03b9b0ed28001bfb2
03ba30ee18001c1c2
03bab0eed8001c356
03bb30efd8001c522
03bbb0f048001c654
03bc20f0c8001c768
03bca0f188001c8e8
03bd20f248001ca7e
03bda0f338001cc2a
03be20f3f8001cda8
03be90f478001ceda
03bf10f528001d070
03bf90f668001d29e
03c010f798001d552
03c090f998001d96a
03c120fbc8001ddf8
03c1a0fe38001e2d4
03c230fff8001e630
03c2a100a8001e7be
03c32101e8001ea0e
03c3a102a8001ebca
03c4210318001ecce
03c4a10398001ed88
03c51103d8001ee2c
03c5910458001ef7c
03c61104c8001f018
03c6810508001f0c8
03c7010588001f18c
03c7810648001f344
03c80106f8001f4aa
03c8810878001f7c6
03c9010978001f9f4
03c9810ae8001fcc8
03ca010d18102012a
03ca810e98002043a
03cb010fc800206e4
03cb8111080020916
03cc0112780020c06
03cc8113380020df6
03cd0114380020fc8
03cd8114a800210ae
03ce0115680021230
03ce7115a800212dc
03cef116e80021500
03cf71179800216bc
03cff11858002186e
03d07119c80021b5e
03d0f11bc80021f42
03d1711cf800221a4
03d1f11e78002249a
03d2711fa80022732
03d2f120a80022954
03d37122180022c12
03d3f122980022d30
03d47123580022ec4
03d4f1245800230a0
03d5712508002320e
03d5e125c80023396
03d66126080023476
03d6e126880023550
03d75126f8002367e
03d7d127b8002379a
03d851283800238cc
03d8d128f80023a78
03d95129e80023c64
03d9d12bd8002402a
03da512e580024522
03dae12fc8002485a
03db6131f80024cae
03dbe134380025162
03dc61356800253f6
03dce136a8002567a
03dd6137280025728
03dde137d80025882
03de613818002597e
03ded138580025982
03df51385800259a6
03dfc138980025a58
03e04138d80025aca
03e0c139480025bd4
03e13139c80025ce4
03e1b13a080025d30
03e2313a880025e76
03e2a13ac80025eb2
03e3213bb000260f4
03e3a13b300025ffa
03e290fc60001dffa
03e4d145c00027542
03e5614aa00027f66
03e5813ca00026292
03e63143c00027128
03e6913f90002689c
03e7013e2000265c0
03e7713d200026386
03e80140500026a28
03e87140d00026b70
03e8f141500026c62
03e99146b0002772c
03ea1147e000279de
03ea914a200027e72
03eb114c90002831c
03eb914d800028504
03ebb13dd0002651c
03ec113aa00025eb4
03ee0177f0002db86
03ee817770002da92
03eec16fe0002cb60
03ec90ff00001e51e
03ed4107d0001f77e
03edb107d0001f72c
03ee210690001f4a0
03ee810170001ea7c
03ef410bf0001ffe0
03ef9107d0001f72c
03efe10030001e7a8
03f0610260001ec62
03f1210c70002009a
03f1b111100020a6a
03f2210ee000205a6
03f2c11580002134a
03f2d105d0001f310
03f3810ee000205a8
03f48123000022e9c
03f6b16c10002c3be
03f7316bd0002c31c
03f77162c0002b086
03f80166b0002b8c2
03f8816860002bc42
03f8c15f10002a934
03f9616530002b594
03f9e16670002b848
03fa6167a0002bafc
03fae16820002bbf0
03fb5168a0002bcbc
03fbe16a90002c09c
03f9b0fbe0001df64
03fa30fce0001e14c
03fae107f0001f7ce
03fbb116200021492
03fce132d00024f7c
03fda13da0002651e
03fe013b30002605a
03fe312ea000246ec
03feb12f600024832
03ff3131900024ca6
03ffb132900024ed8
04003132500024e36
0400d13b200026058
04014139b00025d1a
0402114670002772c
0402b14d9000285a8
0404217580002d764
0401d10130001ea28
0402510230001ec12
04053166d0002b914
04059163d0002b308
0406416cb0002c556
0406c16de0002c790
0407416f60002cabe
0407e174c0002d5d6
0408417190002cf7c
0408e177f0002dc28
0409617870002dd6c
0406e0fc80001e0aa
040a5177f0002dc28
040ac177e0002dc7a
0408910780001f72c
04090105d0001f3fc
0409610220001ec12
0409f10650001f4a0
040a610390001ef3e
040aa0fbc0001df56
040b6107c0001f7ce
040ba0feb0001e51e
040ee17330002d2a8
040f717560002d71c
040da117300021762
040e6120c00022af4
040ee1243000231ac
040f6124e00023350
040ff12768002380e
04106127d8002390c
0410e1281800239f2
04116128580023a4c
0411d128d80023b60
04125129580023c4e
0412d12a080023d9a
0413512a480023e62
0413c12ac80023f2a
0414412b8800240ac
0414c12c7800242ba
0415412d38002441e
0415c12db80024574
0416312e6800246fe
0416b12fa80024906
04173130a80024b30
0417b131980024d56
04183132580024ef0
0418b1335800250be
0419313488002537e
0419b13608002567a
041a313778002593e
041ab138b80025bb6
041b313a680025f4a
041bc13be8002626a
041c413e1800266f0
041cc13f0800268b2
041d4140880026b80
041dc141880026dbe
041e4142780026ffc
041ec1437800271ba
041f3143f800272de
041fb144e800274cc
04203145a80027608
0420b146280027740
042131466800277fa
0421a146d800278cc
042221475800279a2
0422a147d80027afe
04231148580027bd6
04239148c80027ce0
04241149480027df6
04249149c80027edc
0425114ac800280c0
0425914bf80028368
0426114e680028858
0426a151180028df0
0427215358002920e
0427a1558800296ca
04282156b80029952
0428a157780029ada
04292157f80029bf0
0429a158b80029d22
042a1159280029e7c
042a9159e80029fc0
042b115a68002a0b4
042b915ae8002a1e4
042c015b58002a2fa
042c815c18002a404
042d015cd8002a59c
042d815d58002a6ac
042e015e08002a816
042e715ec8002a990
042ef15f88002ab6a
042f716078002ad12
042ff16138002aec6
04307161b8002afee
0430f162e8002b21e
0431616368002b364
0431f164e8002b616
04326165d8002b848
0432e166d8002ba58
04336167c8002bc56
0433e16908002be9a
0434716ab8002c270
0435016f28002cb38
0435917298002d206
0436117448002d586
04369174c8002d6c0
04370174c8002d6d6
04378174c8002d6e0
04380175f8002d96e
0438817778002dc50
0439017838002ddd4
0439817968002e06e
0439f17a28002e1fa
043a717aa8002e2d2
043af17b18002e3f4
043b717b98002e4b8
043be17bd8002e57c
043c617c98002e68a
043ce17d18002e7e2
043d617e08002e9c8
043de17ec8002eb6e
143e517f08002ebd6
0448630a000060fa4
0448d30a8000610d6
04495309800060ec4
0449c309800060e8c
044a3308d00060d16
044ab308100060b98
044b2308100060bf8
044ba308400060c72
044c1308400060c28
044c9308000060b96
044d0307c00060b74
044d8307c80060b58
044df307c80060b1a
044e7307880060ab2
044ee307480060a70
044f63070800609d2
044fd306c80060944
04505306c80060924
0450c305c8006075e
04513304580060462
0451a3039800602ac
045223031800601e0
04529302980060090
045303021bf05ff8e
0453830258106000c
0453f301dbf05ff4c
0454730198005fe9a
0454e30058005fc02
045552ffd8005fb42
0455d2ff18005f9ae
045642fe58005f834
0456b2fdd8005f708
045722fd18005f5d2
0457a2fd18005f5e6
045822fd18005f5e6
045892fd18005f5aa
045902fc98005f4ca
045982fc18005f3f2
0459f2fb98005f2b2
045a72fb98005f2bc
045ae2fad8005f140
045b52f9e8005ef30
045bd2f9a8005ee92
045c42f968005ee1c
045cc2f968005ee6a
045d32f8a8005ecae
045da2f828005eb8a
045e22f768005ea0a
045e92f6a8005e8bc
045f02f6a8005e884
045f82f628005e786
045ff2f468005e40a
046062f2f8005e14e
0460d2f1f8005df56
046142f1b8005dec4
0461c2f1b8005de9e
046232f178005de50
0462b2f178005de3e
046322f138005dd9a
0463a2f0f8005dd74
046412f128005dd94
046492f0e8005dd7e
046502f0e8005dd78
046582f0e8005dd6c
0465f2f0e8005dd70
046672f128005ddb8
0466f2f128005dd92
046762f0e8005dd4e
0467e2f0e8005dd28
046852f068005dc0a
0468e2f350005e20e
0469b30110005fe20
046a3303500060284
046aa30090005fd2c
046ac2f2d0005e14c
046b930090005fd7c
046c630e50006194c
046cd30dd00061856
046d7314b00062664
046e0318600062da8
046e6315300062706
046f031b10006335a
046f831b100063310
04704327a00064ca6
0470a323f0006457e
04711321700064008
0471731e800063a5a
0471e31bd000634f2
04727321300063f8e
0472d31d00006372c
047323166000629d6
0473b318500062d80
0474331b10006335a
0474c31d4000637ce
04755320b00063ec2
047573136000623d8
0475b30a500061164
04761306600060976
047662fe80005f912
0476c2fbc0005f3fc
04779308900060de4
04780308100060cf0
0478a30df000618aa
04794313e000624ca
0479b313a0006242a
047a2311200061f56
047aa31260006219e
047b431a000063128
047be31ea00063aac
047c7322900064284
047cc31cf00063704
047d431de00063914
047dc31fa00063cda
047e4321100063fb6
047ec32190006409c
047f231d2000637ce
047f931be00063544
0480732be00065584
047e12b8100056a2a
047ea2bb000057034
047f22bbc000571ca
047f82b9d00056daa
048012bb4000570d8
048072b9100056c12
048112bf700057914
048142b2e00055fa8
0484a32aa0006534a
04851328a00064f7a
0482a2b2600055ec2
048502fda0005f7ce
0485930200006009c
0486130440006057e
04869305300060740
04871305300060716
0487a308200060d48
04880304300060554
04889309a0006101e
04890308200060d48
0489b311400061ffa
048a4315a000628e4
048ab313f00062570
048b2312b00062292
048bd3199000630d8
048c531bc00063544
048a32b2100055e10
048ac2b5c000565c0
048b92c440005831c
048c42cae000590c2
048cc2ccd00059490
048d22ca200058f7c
048db2cc10005934a
048e32ce10005971c
048ea2cc10005934a
048f22ce40005978c
048f92cbd000592a8
049022cfc00059a92
0490a2d2300059ffa
049122d330005a1a0
0491a2d330005a19e
049252dd00005b5e6
049342ef30005dae2
049422ffe0005fcda
0494c305900060832
04954305900060832
0495c308000060d48
049422b2b00055ffa
0495d2e3a0005c326
049522b560005651c
0498932e100065ae4
0498a31d200063870
0498f317300062c12
049963158000628e4
0499d314c00062706
049a5313c0006256e
049ad315f00062986
049b731ce000637ce
049be31ba00063542
049bf30970006101e
049cc316b00062b6e
049cf30d1000617b4
049da316300062a2a
049e13128000622e4
049e9314300062662
049e930100005ff66
049f02ff50005fb9e
049f52f920005ef40
049fe2fc50005f596
04a09306b00060abc
04a0d2fd90005f870
04a152fd10005f77c
04a1a2f730005eb70
04a232f9a0005f034
04a292f720005eb6e
04a302f630005e936
04a3a2fc10005f544
04a402f860005edfa
04a482f9d0005f086
04a512fbd0005f4a0
04a542f0c0005de10
04a602fd40005f7ce
04a70312a00062336
04a7630d400061806
04a7d30cc00061712
04a8430c40006162a
04a8b308500060e36
04a90302a000602d6
04a983042000605d0
04aa931bb000635e6
04ab131e300063afc
04ab831d700063912
04ac031de00063a06
04aca323500064504
04ad13239000645d0
04ada32540006494e
04ae13258000649ca
04ae9326000064abe
04af1327000064cf6
04af83250000648fc
04aff324400064740
04b013154000628e4
04b0630f600061cca
04b0f31190006214e
04b16311100062008
04b1b30a300061206
04b1d2fb70005f450
04b262ff20005fb9e
04b2c2fc60005f660
04b342fc20005f594
04b3b2fae0005f35a
04b412f6f0005eb46
04b482f580005e874
04b4f2f500005e706
04b552f150005dfd0
04b5d2f200005e176
04b642efd0005dca2
04b6b2f010005dd44
04b722eed0005dae4
04b792ed50005d78c
04b7d2e400005c4dc
04b872ea60005d1b4
04b8d2e6f0005cabe
04b972ed10005d71c
04b9f2ed10005d764
04ba72ee50005d99e
04bae2ed90005d82e
04bb62ee10005d974
04bc02f4f0005e756
04bc82f660005ea7c
04bd12f9d0005f128
04bd82f820005edd2
04be930f700061d44
04bf3315d00062a28
04bfb317500062d58
04c03318100062eec
04c0a317900062d80
04c12317d00062e18
04c19317900062d80
04c21318881062f86
04c28317480062d58
04c30317480062d12
04c37317080062ca6
04c3f316c80062c4e
04c46315180062888
04c4d3141800626f2
04c5431418006268c
04c5c3139800625d4
04c6331318006249e
04c6a3121800622e4
04c72311d80062236
04c7931118006208e
04c80310180061eb2
04c8830f680061d16
04c8f30f280061cf6
04c9730ee80061c18
04c9e30e680061b6a
04ca530e580061b20
04cad30e180061a9a
04cb430dd80061a7a
04cbc30e180061aa4
04cc430e180061ace
04ccb30dd80061a7c
04cd330dd80061a56
04cda30dd80061a46
04ce230d9800619ec
04ce930c9800617ac
04cf030bd80061666
04cf730b1800614b0
04cfe309e8006123c
04d063092800610ea
04d0d308280060e92
04d14307a80060dbe
04d1c307680060d42
04d23306e80060c7e
04d2a306a80060bc4
04d32306a80060bf6
04d39306680060b5a
04d41306280060ac4
04d48305a800609be
04d5030568006090e
04d57304a800607ac
04d5e303e8006066c
04d66303a800605a8
04d6d302e80060410
04d743023800602ac
04d7c301b800601aa
04d833013800600cc
04d8a300bbf05ffe0
04d9230078005ff66
04d9930078005ff3c
04da130078005ff32
04da830038005fecc
04db02fff8005fe20
04db72ff78005fd16
04dbf2fef8005fc06
04dc62fe78005fb50
04dcd2fe38005fafc
04dd52fe38005faa0
04ddd2fe68005fb00
04de42fdf8005fa5e
04deb2fd78005f91e
04df22fbb8005f5fa
04df92fa78005f31c
04e002f978005f13c
04e082f8f8005f050
04e0f2f8b8005ef9c
04e172f808005ee4a
04e1e2f7c8005edb0
04e252f788005ed54
04e2d2f778005ed30
04e342f738005ecb8
04e3c2f6b8005ebb4
04e432f648005eaa8
04e4a2f588005e952
04e522f548005e8a0
04e592f488005e77a
04e602f3c8005e5d6
04e682f308005e466
04e6f2f2c8005e3e2
04e772f2c8005e3ce
04e7e2f2c8005e3a4
04e862f2c8005e390
04e8d2f288005e37e
04e952f288005e33e
04e9c2f248005e2aa
04ea42f208005e244
04eab2f148005e0d6
04eb22f0c8005dfb6
04eba2f088005df24
04ec12ef88005dd40
04ec82ee48005daba
04ecf2ec98005d76a
04ed62ec58005d682
04ede2ec18005d61c
04ee52eb98005d50a
04eed2eb18005d46c
04ef42eb18005d40e
04efc2ead8005d388
04f032ea98005d316
04f0a2ea18005d224
04f122e998005d116
04f192e958005d098
04f212e8d8005cff8
04f282e858005ced2
04f2f2e798005cd1c
04f372e718005cc2a
04f3e2e6d8005cbee
04f462e6d8005cb80
04f4d2e698005cb56
04f552e698005cb5e
04f5c2e658005cade
04f642e658005ca82
04f6b2e598005c97a
04f722e498005c70a
04f792e398005c542
04f802e2d8005c3ee
04f882e298005c316
04f8f2e1a8005c140
04f962e0a8005bf7c
04f9e2e0a8005bf6e
04fa52e028005be7e
04fac2dfa8005bd2e
04fb42df68005bc82
04fbb2dee8005bbb2
04fc22de28005ba1a
04fca2dda8005b91c
04fd12dce8005b7c8
04fd92dca8005b700
04fe02dc68005b688
04fe72dc28005b66e
04fef2dc68005b682
04ff72dc28005b668
04ffe2dc28005b674
050062dc68005b68c
0500d2dbe8005b5f4
050142db20005b478
0501c2dae0005b3ac
050242dba0005b51e
0502b2dbd0005b5e6
050332db20005b426
150352ce10005999e
