01013d2bb008f4706
0101ad2bb008f4706
01022d2bb008f4706
01029d2bb008f4706
01031d2bb008f4706
01038d2bb008f4706
01040d2bb008f4706
01047d2b7008f431c
0104fd2ba008f46ee
01056d2ba008f4882
0105ed2c6008f5112
01066d2c6008f522e
0106dd2c2008f5050
01075d2c2008f4dba
0107cd2c2008f5070
01084d2c6008f51ee
0108bd2c6008f519c
01093d2c6008f53cc
0109ad2c5008f533a
010a2d2c5008f52d8
010a9d2c5008f546a
010b1d2c5008f545e
010b8d2c5008f53d0
010c0d2c5008f5366
010c7d2c5008f532a
010cfd2c5008f526e
010d6d2c5008f52ea
010ded2c5008f5324
010e5d2c5008f539a
010edd2c5008f5384
010f4d2c4008f53e4
010fcd2c4808f5462
01103d2c4808f5476
0110bd2c4808f54ba
01112d2c4808f5474
0111ad2c4808f54a6
01121d2c4808f5506
01129d2c4808f552a
01130d2c4808f550a
01138d2c8808f55ac
0113fd2c8808f5636
01147d2c8808f56d8
0114ed2c7808f576e
01156d2c7808f5812
0115dd2c7808f5880
01165d2cb808f59b2
0116dd2cb808f5a30
01174d2cb808f5b1e
0117cd2cb808f5c5a
01183d2cb808f5c94
0118bd2cf808f5e02
01192d2cf808f5fee
0119ad2cf808f6000
011a1d2ce808f61b8
011a9d2d2808f6396
011b0d2d2808f6528
011b8d2d6808f66e0
011bfd2d6808f6834
011c7d2d6808f6848
011ced2d6808f68f2
011d6d2d6808f6a00
011ddd2d6808f6a7e
011e5d2d9808f6b28
011ecd2d9808f6ba0
011f4d2d9808f6c38
011fcd2d9808f6d0e
01203d2d9808f6d88
0120bd2d9808f6dc6
01212d2d9808f6e0e
0121ad2dd808f6f28
01221d2dd808f6f5e
01229d2dd808f701e
01230d2dd808f70cc
01238d2dd808f718c
0123fd2dc808f71d6
01247d2dc808f726a
0124ed2e0808f73a0
01256d2e0808f7442
0125dd2e0808f7498
01265d2e0808f7558
0126cd2e0808f7618
01274d2e0808f770c
0127bd2e0808f7712
01283d2e4808f77c4
0128ad2e3808f798e
01292d2e3808f7afc
0129ad2e7808f7bf2
012a1d2e7808f7dd4
012a9d2e7808f7e20
012b0d2eb808f8020
012b8d2eb808f8188
012bfd2eb808f835e
012c7d2ef808f8466
012ced2ee808f866e
012d6d2ee808f86e4
012ddd2ee808f8738
012e5d2ee808f875e
012ecd2ee808f86fa
012f4d2ee808f875e
012fbd2ee808f8824
01303d2ee808f885e
0130ad2ee808f885c
01312d2f2808f8992
01319d2f2808f898a
01321d2f2808f8a94
01328d2f1808f8b88
01330d2f1808f8cbe
01337d2f5808f8db6
0133fd2f5808f8d78
01347d2f5808f8dd8
0134ed2f5808f8e78
01356d2f5808f8f6c
0135dd2f5808f9050
01365d2f5808f90ac
0136cd2f9808f9118
01374d2f9808f9146
0137bd2f8808f91b8
01383d2f8808f91ea
0138ad2f8808f91fc
01392d2f8808f923e
01399d2f8808f92ec
013a1d2f8808f932c
013a8d2f8808f93da
013b0d2f8808f9376
013b7d2f8808f935e
013bfd2f8808f92bc
013c6d2f8808f934c
013ced2f8808f934c
013d5d2f7808f943a
013ddd2fb808f9568
013e4d2fb808f96bc
013ecd2fb808f97de
013f3d2fb808f997c
013fbd2ff808f9ab2
01402d2ff808f9b40
0140ad2ff808f9c56
01411d2ff808f9d78
01419d303808f9e26
01421d302808f9e64
01428d302808f9f1c
01430d302808fa0e2
01437d306808fa270
0143fd306808fa33e
01446d306808fa3ba
0144ed306808fa492
01455d306808fa536
0145dd30a808fa682
01464d30a808fa6c0
0146cd309808fa66e
01473d305808fa628
0147bd309808fa68c
01482d309808fa6d4
0148ad309808fa6cc
01491d309808fa6ca
01499d309808fa6a2
014a0d309808fa706
014a8d309808fa81a
014afd309808fa8a8
014b7d309808fa8f8
014bed309808fa95a
014c6d30c808faacc
014cdd30c808fabbe
014d5d30c808facca
014ddd30c808fad62
014e4d30c808fade4
014ecd30c808fae8e
014f3d310808fb080
014fbd310808fb242
01502d310808fb300
0150ad314808fb3e4
01511d313808fb4da
01519d313808fb4fc
01520d313808fb526
01528d313808fb53c
0152fd313808fb51c
01537d313808fb508
0153ed313808fb51a
01546d313808fb608
0154dd313808fb5e6
01555d313808fb71e
0155cd317808fb80c
01564d317808fba64
0156bd316808fbac8
01573d316808fbb96
0157bd31a808fbda0
01582d31a808fbe04
0158ad31a808fbe72
01591d31a808fbfd6
01599d31e808fc034
015a0d31e808fc060
015a8d31e808fc1a4
015afd31e808fc2f2
015b7d31e808fc3be
015bed31d808fc400
015c6d31d808fc406
015cdd321808fc4dc
015d5d321808fc5c6
015dcd321808fc668
015e4d321808fc692
015ebd321808fc606
015f3d321808fc716
015fad321808fc768
01602d321808fc766
01609d321808fc786
01611d320808fc74c
01618d320808fc75c
01620d320808fc768
01627d320808fc810
0162fd324808fc94e
01636d324808fca48
0163ed324808fcabe
01645d324808fcae8
0164dd324808fcc92
01654d324808fcc56
0165cd328808fcd24
01664d327808fcdfc
0166bd327808fcd4c
01673d327808fceec
0167ad32b808fd280
01682d32b808fd542
01689d32f808fd8a8
01691d333808fddc0
01698d337808fde3c
016a0d336808fdf06
016a7d336808fe044
016afd336808fe1fa
016b7d33a808fe382
016bed33a808fe2e4
016c6d33a808fe34a
016cdd33a808fe3b0
016d5d33a808fe36a
016dcd33a808fe3ea
016e4d33a808fe39a
016ebd33a808fe5a0
016f3d33d808fe69a
016fad33d808fe78a
01702d33d808fe934
01709d341808feb36
01711d33d808fea56
01718d341808feb0e
01720d341808feba0
01727d341808fecaa
0172fd341808fecb4
01736d341808fed50
0173ed341808fed76
01745d340808fedfa
0174dd340808fedd4
01754d340808fedda
0175cd340808fee06
01763d340808fee04
0176bd340808fedba
01772d340808fed58
0177ad340808fedf0
01781d340808fedb2
01789d344808feefe
01791d344808fef72
01798d344808ff00a
017a0d343808ff000
017a7d343808ff042
017afd343808ff22c
017b6d343808ff2ca
017bed347808ff3ce
017c5d347808ff5e6
017cdd34b808ff80c
017d4d34b808ffa8a
017dcd34b808ffa4e
017e3d34e808ffbda
017ebd34e808ffd7c
017f2d34e808ffdc0
017fad34e808ffe08
01801d35281900094
01809d352809001f4
01811d352809002dc
01818d35280900404
01820d35680900540
01827d35680900672
0182fd35680900690
01836d35580900686
0183ed355809006f8
01845d355809006ec
0184dd3558090070c
01854d35580900762
0185cd355809007e0
01863d359809008b6
0186bd35580900868
01872d3598090089a
0187ad35980900960
01881d35980900a8a
01889d35880900a3e
01890d35880900a98
01898d35880900b72
0189fd35880900cc4
018a7d35c80900e20
018aed35c80900ed8
018b6d35c80900f02
018bdd35c80900ece
018c5d35c80900f2a
018ccd35c809010e6
018d4d360809011a0
018dcd35f80901114
018e3d35b809010d2
018ebd35f809011b6
018f2d35f809012ee
018fad35f809013bc
01901d35f809012f8
01909d35f809013ee
01910d35f80901322
01918d35f80901388
0191fd363809015da
01927d363809016e0
0192ed362809017f2
01936d3628090192e
0193dd36680901bcc
01945d36680901b70
0194cd36680901bd2
01954d36680901d6a
0195bd36a80901f3e
01963d36a80902034
0196ad36a80902104
01972d36a80902182
0197ad36d809022c8
01981d36d809023f6
01989d36d809024a2
01990d36d8090250a
01998d36d8090257a
0199fd36d809025b6
019a7d36d8090260c
019aed36d8090264c
019b6d37180902684
019bdd371809026c2
019c5d371809026d2
019ccd370809026fc
019d4d37080902740
019dbd37080902768
019e3d37080902742
019ead37080902778
019f2d37080902860
019f9d3708090290c
01a01d37080902a20
01a08d37480902ba0
01a10d37480902c1c
01a17d37480902cbe
01a1fd37480902db6
01a26d37380902eb0
01a2ed37380902ec6
01a35d377809030b4
01a3dd3778090317a
01a44d377809032ce
01a4cd37b809033e8
01a54d37b8090351a
01a5bd37b8090369c
01a63d37f8090385a
01a6ad37e809038ae
01a72d37e809038bc
01a79d37e809038ca
01a81d37e80903906
01a88d37e8090398c
01a90d37e809039c2
01a97d37e809039ca
01a9fd37e809039d6
01aa6d37e80903a08
01aaed37e809039f8
01ab5d37e80903a3a
01abdd37e80903a88
01ac4d37e80903b82
01accd38180903c1a
01ad3d38180903d02
01adbd38180903d62
01ae2d38180903de2
01aead38180903e4a
01af1d38180903e52
01af9d38180903de2
01b00d38180903efa
01b08d38580904084
01b10d385809040cc
01b17d3858090420a
01b1fd384809043a0
01b26d3888090451e
01b2ed388809047b0
01b35d388809047ae
01b3dd38880904864
01b44d38c8090488a
01b4cd38c8090488a
01b53d38c80904914
01b5bd38c809049aa
01b62d38c80904b9c
01b6ad38f80904dd8
01b71d38f80904d9c
01b79d38f80904ec0
01b80d38f80905050
01b88d3938090527a
01b8fd39380905334
01b97d393809052d8
01b9fd39380905386
01ba6d393809053ee
01baed39380905516
01bb5d39380905454
01bbdd39280905490
01bc4d396809055bc
01bccd396809056a0
01bd3d39680905740
01bdbd39680905778
01be2d396809058e6
01bead396809058fa
01bf1d39680905974
01bf9d39a80905a4e
01c00d39a80905ad4
01c08d39980905ab2
01c0fd39980905af8
01c17d39980905a90
01c1ed39980905b22
01c26d39980905b84
01c2dd39980905bc2
01c35d39980905bfe
01c3cd39980905c0e
01c44d39980905c12
01c4bd39980905c6a
01c53d39980905ccc
01c5ad39980905d2e
01c62d39c80905e58
01c69d39c80905e8a
01c71d39c80905f36
01c79d39c80905fcc
01c80d39c809060c0
01c88d3a080906226
01c8fd3a08090635e
01c97d3a0809064d8
01c9ed3a0809065be
01ca6d3a48090687e
01cadd3a780906bc2
01cb5d3a780906d10
01cbcd3a780906e1e
01cc4d3ab80907008
01ccbd3ab809071ac
01cd3d3ab8090725a
01cdbd3af80907396
01ce2d3af80907506
01cead3af80907604
01cf1d3af809076b6
01cf9d3b2809077f4
01d00d3b280907838
01d08d3b28090790a
01d0fd3b280907908
01d17d3b280907954
01d1ed3b280907930
01d26d3b280907996
01d2dd3b280907942
01d35d3b280907942
01d3cd3b280907970
01d44d3b280907972
01d4bd3b1809079d0
01d53d3b1809079c4
01d5ad3b1809079f2
01d62d3b1809079e2
01d69d3b1809079b6
01d71d3b180907a08
01d78d3b180907a58
01d80d3b180907a88
01d87d3b180907afe
01d8fd3b180907b6c
01d96d3b580907bf2
01d9ed3b180907ade
01da5d3b180907b24
01dadd3b480907c6a
01db5d3b480907daa
01dbcd3b080907ba4
01dc4d3b480907d4a
01dcbd3b880908142
01dd3d3b8809082f4
01ddad3bc80908528
01de2d3bc80908588
01de9d3bc809085c0
01df1d3bb80908720
01df8d3bb8090885e
01e00d3bb80908800
01e07d3bf809088f8
01e0fd3bf80908a02
01e16d3bf80908b04
01e1ed3c380908e36
01e26d3c380909036
01e2dd3c7809091a4
01e35d3c7809091ca
01e3cd3c6809091c0
01e44d3c6809092e4
01e4bd3c680909346
01e53d3c680909374
01e5ad3c6809093da
01e62d3c68090944a
01e69d3c68090944a
01e71d3c6809094a6
01e78d3ca8090959a
01e80d3ca8090956c
01e87d3ca80909584
01e8fd3c980909716
01e96d3c980909758
01e9ed3c9809096f4
01ea5d3c98090984a
01eadd3cd809099fe
01eb4d3cd80909b9e
01ebcd3cd80909b68
01ec3d3cd80909c98
01ecbd3d180909de8
01ed3d3d180909f50
01edad3d18090a044
01ee2d3d08090a09a
01ee9d3d08090a0fa
01ef1d3d08090a208
01ef8d3d48090a2fe
01f00d3d48090a456
01f07d3d48090a56a
01f0fd3d48090a532
11f16d3d88090a66e
0215f385e001978fa
02167385e00197a58
0216e385e001883be
02176385e00197544
0217e385e001881e2
02185385e00188462
0218d385e001880ee
02194385e001880ec
0219c385d00197f64
021a3385d00188926
021ab385d001893ee
021b2385d001891b4
021ba385d0018934a
021c2385d001894ba
021c9385d00189206
021d1385d00189256
021d8385d00189440
021e0385d00189322
021e7385d001891de
021ef385d001891a0
021f7385d00189258
021fe385c00189206
02206385c001890c2
0220d385c00188fb8
02215385c00189206
0221c385c00189182
02224385c00189262
0222b385c001892e4
02233385c001893ee
0223b385c001894e4
02242385c001893da
0224a385c80189534
02251385c80189534
02259385c80189534
02260385b801895d8
02268385b80189652
0226f385b8018962a
02277385b80189708
0227f385b80189858
02286385b80189a40
0228e385b80189ace
02295385b80189b34
0229d385b80189ac4
022a4385b80189b4a
022ac385b80189ba4
022b3385b80189c50
022bb385b80189e48
022c3385a80189dde
022ca385a80189dbe
022d2385a80189e06
022d9385a80189f7e
022e1385a8018a0be
022e8385a8018a072
022f0385a8018a1ce
022f7385a8018a542
022ff385a8018a6ae
02307385a8018a742
0230e385a8018a88c
02316385a8018ab0e
0231d38598018a7f4
0232538598018a6de
0232c38598018a7a8
0233438598018a8ee
1233b38598018a8ee
122c50c6400ce4706
02417385700a2b3fe
0241e385700a2b35a
02426385700a2b382
0242d385700a2b4b4
02435385700a2b792
0243c385700a2b866
02444385600a2bac0
0244b385600a2bbf0
02453385600a2bbf0
0245b385600a2bcd0
02462385600a2bd68
0246a385600a2be34
02471385600a2be5c
02479385600a2befe
02480385600a2c068
02488385600a2c0f8
0248f385600a2c1cc
02497385600a2c3ce
0249f385600a2c4d2
024a6385500a2c592
024ae385500a2c736
024b5385500a2c884
024bd385500a2ca3a
024c4385500a2cae0
024cc385500a2cbd8
024d3385500a2ccbe
024db385500a2cce4
024e3385500a2cd88
024ea385500a2cdf2
024f2385500a2cf7a
024f9385500a2d10a
02501385480a2d2ce
02508385480a2d486
02510385480a2d6d8
02517385480a2d888
0251f385480a2d9d0
02526385480a2db4c
0252e385480a2dcc2
02536385480a2ddc2
0253d385480a2de98
02545385480a2df16
0254c385480a2df7c
02554385480a2dfc0
0255b385480a2dff0
02563385380a2e064
0256a385380a2e0a2
02572385380a2e118
0257a385380a2e17a
02581385380a2e210
02589385380a2e2b2
02590385380a2e3ae
02598385380a2e4e0
0259f385380a2e65c
025a7385380a2e7e4
025ae385380a2e974
025b6385380a2eb78
025be385380a2ed80
025c5385280a2ef08
025cd385280a2f0c2
025d4385280a2f194
025dc385280a2f29e
025e3385280a2f3c6
025eb385280a2f4fc
025f2385280a2f686
025fa385280a2f816
02602385280a2f9fc
02609385280a2fcd2
02611385280a2ff98
02618385281a301c0
02620385280a3038c
02627385180a3046c
0262f385180a30590
02637385180a30622
0263e385180a306f8
02646385180a3074a
0264d385180a307b8
02655385180a30818
0265c385180a3084e
02664385180a30896
0266b385180a308c8
02673385180a308e6
0267b385180a308d4
02682385180a30906
0268a385080a3097a
02691385080a30a32
02699385080a30b7c
026a0385080a30c98
026a8385080a30e4c
026b0385080a3101e
026b7385080a31310
026bf385080a31532
026c6385080a31856
026ce385080a31b6a
026d5385080a31e44
026dd385080a320be
026e4384f80a322a4
026ec384f80a324ca
026f4384f80a326d8
026fb384f80a3297c
02703384f80a32b58
0270a384f80a32e04
02712384f80a32fb8
02719384f80a33162
02721384f80a332ac
02729384f80a3340c
02730384f80a33496
02738384f80a33518
0273f384f80a33538
02747384e80a33582
0274e384e80a3359a
02756384e80a335f4
0275d384e80a3366a
02765384e80a33712
0276d384e80a3378e
02774384e80a33802
0277c384e80a33850
02783384e80a338d8
0278b384e80a339a6
02792384e80a33ab8
0279a384e80a33c70
027a2384e80a33e78
027a9384d80a340fa
027b1384d80a343b6
027b8384d80a34648
027c0384d80a34846
027c7384d80a349e2
027cf384d80a34b52
027d6384d80a34d16
027de384d80a34ed8
027e6384d80a3503c
027ed384d80a3516e
027f5384d80a352bc
027fc384d80a35364
02804384d80a35414
0280b384c80a354fc
02813384c80a355ba
0281b384c80a3565a
02822384c80a356fe
0282a384c80a35794
02831384c80a35808
02839384c80a3584a
02840384c80a358da
02848384c80a35974
0284f384c80a359b0
02857384c80a35a04
0285f384c80a35a48
02866384c80a35ab8
0286e384b80a35b02
02875384b80a35ba4
0287d384b80a35c62
02884384b80a35d56
0288c384b80a35f02
02894384b80a36082
0289b384b80a36274
028a3384b80a3650e
028aa384b80a3680e
028b2384b80a36c12
028b9384b80a3700a
028c1384b80a373a8
028c8384a80a375ce
028d0384a80a37740
028d8384a80a3786e
028df384a80a378fc
028e7384a80a37978
028ee384a80a379c4
028f6384a80a37a5a
028fd384a80a37b10
02905384a80a37c1a
0290d384a80a37d4a
02914384a80a37ef4
0291c384a80a37fb6
02923384a80a3807a
0292b384980a3819a
02932384980a3820c
0293a384980a38266
02941384980a382ba
02949384980a382f0
02951384980a3832c
02958384980a3831a
02960384980a38358
02967384980a38390
0296f384980a383d4
02976384980a384dc
0297e384980a38588
02986384980a38734
0298d384880a389e6
02995384880a38d80
0299c384880a39210
029a4384880a39610
029ab384880a399d8
029b3384880a39d00
029ba384880a39f5e
029c2384880a3a0c0
029ca384880a3a1a6
029d1384880a3a228
029d9384880a3a2a8
029e0384880a3a2d8
029e8384880a3a386
029ef384780a3a434
029f7384780a3a5fa
029fe384780a3a77c
02a06384780a3a920
02a0e384780a3abf0
02a15384780a3ad50
02a1d384780a3aeb8
02a24384780a3b008
02a2c384780a3b152
02a33384780a3b232
02a3b384780a3b2e0
02a42384780a3b35a
02a4a384780a3b454
02a52384680a3b4d2
02a59384680a3b5a0
02a61384680a3b670
02a68384680a3b710
02a70384680a3b7b2
02a77384680a3b8fa
02a7f384680a3b9e6
02a86384680a3bb4c
02a8e384680a3bc1c
02a96384680a3bd54
02a9d384680a3bec0
02aa5384680a3bff0
02aac384580a3c100
02ab4384580a3c206
02abb384580a3c300
02ac3384580a3c398
02aca384580a3c42a
02ad2384580a3c4be
02ada384580a3c548
02ae1384580a3c682
02ae9384580a3c80a
02af0384580a3ca98
02af8384580a3cca4
02aff384580a3cf06
02b07384580a3d188
02b0e384480a3d416
02b16384480a3d616
02b1e384480a3d80a
02b25384480a3d982
02b2d384480a3dace
02b34384480a3dbfe
02b3c384480a3dcd6
02b43384480a3dde2
02b4b384480a3def0
02b52384480a3dfe4
02b5a384480a3e11c
02b62384480a3e240
02b69384480a3e2bc
02b71384380a3e3ba
02b78384380a3e436
02b80384380a3e4d6
02b87384380a3e530
02b8f384380a3e524
02b96384380a3e554
12b9e384380a3e564
02b5c28d900ed4706
02b6428e100ed4d6a
02b6b28e500ed53ee
02b7328e100ed50f4
02b7a28e100ed500a
02b8228e100ed4f3e
02b8928e100ed4f54
02b9128e100ed4f9a
02b9928e100ed50a2
02ba028e100ed50c0
02ba828e000ed506e
02baf28e000ed508c
02bb728e000ed5030
02bbe28e000ed50f2
02bc628e400ed5146
02bcd28e400ed51ac
02bd528e400ed5178
02bdd28e400ed5186
02be428e400ed5194
02bec28e400ed5180
02bf328e400ed51ca
02bfb28e400ed5236
02c0228e300ed5278
02c0a28e300ed52e2
02c1128e300ed5328
02c1928e300ed534e
02c2028e300ed5376
02c2828e300ed5384
02c3028e300ed5386
02c3728e300ed53c6
02c3f28e300ed5406
02c4628e380ed5496
02c4e28e380ed552a
02c5528e780ed55f6
02c5d28e680ed56ce
02c6428e680ed579c
02c6c28e680ed5878
02c7428e680ed593e
02c7b28e680ed5980
02c8328ea80ed59be
02c8a28ea80ed59cc
02c9228ea80ed5a04
02c9928ea80ed5a50
02ca128ea80ed5a9e
02ca828ea80ed5b14
02cb028ea80ed5b44
02cb828e980ed5b7c
02cbf28e980ed5b98
02cc728e980ed5c06
02cce28e980ed5c5a
02cd628e980ed5cb4
02cdd28e980ed5d3c
02ce528ed80ed5dee
02ced28ed80ed5e7e
02cf428ed80ed5f20
02cfc28ed80ed5fa4
02d0328ed80ed5fe4
02d0b28ed80ed6032
02d1228ec80ed603e
02d1a28ec80ed603c
02d2128ec80ed6054
02d2928ec80ed6076
02d3028ec80ed60e2
02d3828ec80ed6182
02d4028f080ed6230
02d4728f080ed6318
02d4f28f080ed63b6
02d5628f080ed64ae
02d5e28f080ed6566
02d6528f080ed65d6
02d6d28f380ed66a4
02d7528f380ed6706
02d7c28f380ed676c
02d8428f380ed679c
02d8b28f380ed67c0
02d9328f380ed683e
02d9a28f380ed6876
02da228f380ed68ca
02daa28f380ed6916
02db128f380ed694c
02db928f380ed69a4
02dc028f380ed6a5e
02dc828f680ed6b0e
02dcf28f680ed6c50
02dd728f680ed6d5a
02dde28f680ed6e7e
02de628fa80ed6f86
02dee28fa80ed705a
02df528fa80ed711e
02dfd28fa80ed7170
02e0428fa80ed71c8
02e0c28fa80ed7206
02e1328fa80ed7240
02e1b28f980ed728c
02e2328f980ed72d8
02e2a28f980ed7300
02e3228fd80ed735e
02e3928fd80ed7392
02e4128fd80ed73da
02e4828fd80ed73ec
02e5028fd80ed73f6
02e5828fd80ed7410
02e5f28fd80ed741e
02e6728fd80ed7442
02e6e28fd80ed7460
02e7628fc80ed748a
02e7d28fc80ed74cc
02e8528fc80ed74ec
02e8c28fc80ed750e
02e9428fc80ed752a
02e9c28fc80ed7568
02ea328fc80ed75a8
02eab28fc80ed75fa
02eb228fc80ed762a
02eba28fc80ed76b2
02ec128fc80ed7720
02ec9290080ed77a6
02ed028ff80ed7832
02ed828ff80ed7924
02ee028ff80ed7a2a
02ee728ff80ed7b3e
02eef290380ed7c44
02ef6290380ed7d4a
02efe290380ed7e86
02f05290380ed7fca
02f0d290780ed812a
02f15290780ed826a
02f1c290780ed834c
02f24290680ed842e
02f2b290a80ed84fc
02f33290a80ed856a
02f3b290a80ed85ce
02f42290a80ed8606
02f4a290a80ed862c
02f51290a80ed8656
02f59290a80ed867e
02f60290a80ed86a6
02f68290a80ed8700
02f6f290a80ed8740
02f77290a80ed8770
02f7f290980ed87c4
02f86290980ed87ce
02f8e290980ed87da
02f95290980ed87e6
02f9d290980ed8814
02fa4290980ed8860
02fac290d80ed88d2
02fb3290d80ed891c
02fbb290d80ed897e
02fc3290d80ed8a04
02fca290d80ed8a4e
02fd2290d80ed8a84
02fd9290c80ed8abc
02fe1290c80ed8afc
02fe8290c80ed8b3e
02ff0290c80ed8b74
02ff7290c80ed8bc6
02fff290c80ed8c50
03007291080ed8d0a
0300e291080ed8e0e
03016291080ed8ed0
0301d291080ed8f9a
03025291080ed9036
0302c290f80ed90ea
03034291380ed916c
0303c291380ed91dc
03043291380ed9210
0304b291380ed9266
03052291380ed92d2
0305a291380ed933e
03061291380ed9376
03069291380ed940e
03071291380ed9462
03078291380ed94fc
03080291780ed9564
03087291680ed963a
0308f291680ed971e
03096291680ed9812
0309e291680ed98fa
030a6291680ed998e
030ad291a80ed9a70
030b5291a80ed9b1c
030bc291a80ed9b6a
030c4291a80ed9bbe
030cb291a80ed9bce
030d3291a80ed9bcc
030da291a80ed9bf2
030e2291980ed9c3c
030ea291980ed9cac
030f1291980ed9d26
030f9291980ed9d98
03100291d80ed9e08
03108291d80ed9e7e
0310f291d80ed9eca
03117291d80ed9f28
0311f291d80ed9f42
03126291d80ed9f68
0312e291d80ed9f94
03135291c80ed9fdc
0313d291c80eda01e
03144291c80eda06a
0314c291c80eda0a4
03153291c80eda0fe
0315b291c80eda112
03162291c80eda13c
0316a291c80eda184
03172291c80eda218
03179292080eda28c
03181292080eda31a
03188292080eda3c4
03190291f80eda47e
03197291f80eda5b6
0319f291f80eda642
031a7292380eda6d4
031ae292380eda762
031b6292380eda7a4
031bd292380eda866
031c5292380eda97e
031cc292380edaaaa
031d4292780edabb6
031db292780edac8a
031e3292780edad5c
031eb292680edae1a
031f2292680edae92
031fa292680edaee2
03201292a80edaf16
03209292a80edaf3a
03210292a80edaf68
03218292a80edafb6
0321f292a80edb01c
03227292a80edb070
0322f292a80edb0da
03236292a80edb11c
0323e292980edb166
03245292980edb1a8
0324d292980edb1fc
03254292980edb252
0325c292980edb292
03263292980edb2c8
0326b292d80edb34e
03273292d80edb382
0327a292d80edb3b0
03282292d80edb3e6
03289292d80edb3de
03291292d80edb3e0
03298292c80edb404
032a0292c80edb450
032a7292c80edb4da
032af292c80edb562
032b6292c80edb612
032be292c80edb6ce
032c6293080edb792
032cd293080edb8b2
032d5293080edb98c
032dc293080edba0c
032e4293080edbafc
032eb293080edbba0
032f3293380edbc4a
032fb293380edbcf4
03302293380edbd36
0330a293380edbd16
03311293380edbd48
03319293380edbd56
03320293380edbd68
03328293380edbd90
0332f293380edbdda
03337293380edbe42
0333f293380edbef0
03346293380edbf8e
0334e293680edc0a0
03355293680edc216
0335d293680edc2d4
03364293680edc3c6
0336c293a80edc482
03374293a80edc52e
0337b293a80edc5aa
03383293a80edc5be
0338a293a80edc5f8
03392293a80edc61a
03399293a80edc64c
033a1293980edc6a8
033a8293980edc6da
033b0293980edc750
033b7293980edc79e
033bf293980edc7b8
033c7293980edc7d8
033ce293980edc81e
033d6293980edc842
033dd293980edc866
033e5293980edc85a
033ec293980edc84a
033f4293d80edc8ae
033fb293c80edc964
03403293c80edc9ac
0340b293c80edca1a
03412293c80edca56
0341a293c80edcaa8
03421293c80edcb02
03429293c80edcb3e
03430293c80edcb90
03438293c80edcc34
0343f294080edccec
03447294080edcd7a
0344f294080edce82
03456293f80edd01a
0345e294380edd160
03465294380edd236
0346d294380edd322
03474294380edd470
0347c294780edd560
03484294780edd6c2
0348b294780edd7e8
03493294780edd84c
0349a294780edd8e4
034a2294780edd960
034a9294a80edda06
034b1294a80eddaa0
034b8294a80eddaf0
034c0294a80eddb16
034c8294a80eddb22
034cf294a80eddb42
034d7294a80eddb46
034de294a80eddb6a
034e6294a80eddb84
034ed294a80eddba2
034f5294a80eddbd0
034fc294a80eddbf2
03504294980eddc28
0350c294980eddc3e
03513294980eddc5a
0351b294980eddc8e
03522294980eddce0
0352a294980eddd5e
03531294980edddb0
03539294d80edde2e
03541294d80eddea6
03548294d80eddee6
03550294d80eddf24
03557294d80eddf50
0355f294c80eddf78
03566294c80eddfbe
0356e294c80ede03c
03575294c80ede0d6
0357d294c80ede19c
03585295080ede2da
0358c295080ede3cc
03594295080ede50a
0359b295080ede5f2
035a3295480ede69a
035ab295480ede72c
035b2295380ede796
035ba295380ede7dc
035c1295380ede7f0
035c9295380ede838
035d0295380ede87a
035d8295380ede8ca
035df295380ede900
035e7295380ede914
035ef295380ede95c
035f6295380ede9b8
035fe295380edea50
03605295780edeb00
0360d295680edeba4
03614295680edecb4
0361c295680eded76
03623295680edee5e
0362b295a80edeef4
03633295a80edef4a
0363a295a80edef80
03642295a80edef72
03649295a80edef7c
03651295a80edefba
03658295a80edf016
03660295a80edf090
03668295980edf15e
0366f295980edf24a
03677295d80edf350
0367e295d80edf448
03686295d80edf4b6
0368d295d80edf510
03695295d80edf54e
0369d295d80edf570
036a4295d80edf56e
036ac295d80edf59e
036b3295d80edf5ee
036bb295d80edf62a
036c2295c80edf66a
036ca295c80edf694
036d1295c80edf6d8
036d9295c80edf724
036e1295c80edf766
036e8296080edf7c2
036f0296080edf804
036f7296080edf84a
036ff296080edf920
03706296080edf984
0370e296080edfa1c
03716296080edfa80
0371d295f80edfaf2
03725295f80edfb1a
0372c295f80edfb78
03734296380edfbf4
0373b296380edfce4
03743296380edfdae
0374a296380edfed6
03752296781ee004c
0375a296780ee0150
03761296780ee022c
03769296780ee02e0
03770296680ee0344
03778296680ee0392
0377f296680ee03be
03787296680ee03ca
0378f296680ee03ee
03796296680ee041a
0379e296680ee0444
037a5296a80ee047a
037ad296a80ee04ca
037b4296a80ee04fe
037bc296a80ee0506
037c4296a80ee0506
037cb296980ee0530
037d3296980ee0574
037da296980ee05d8
037e2296980ee0682
037e9296980ee073a
037f1296980ee0760
037f8296980ee079e
03800296980ee07fa
03808296980ee084a
0380f296980ee0888
03817296d80ee08fc
0381e296d80ee0958
03826296c80ee09c2
0382d296c80ee0a1a
03835296c80ee0aea
0383c296c80ee0be0
03844296c80ee0c80
0384c297080ee0d76
03853297080ee0e9c
0385b297080ee0f1c
03862297080ee0fae
0386a297080ee101e
03871297080ee1046
03879297080ee1044
03881296f80ee1064
03888296f80ee10d6
03890296f80ee1106
03897297380ee1152
0389f297380ee116c
038a6297380ee118a
038ae297380ee11ae
038b6297380ee11e8
038bd297380ee123a
038c5297380ee129e
038cc297380ee12f2
038d4297380ee13ba
038db297280ee149c
038e3297680ee157a
038ea297680ee1690
038f2297680ee1760
038fa297680ee17f0
03901297680ee18a6
03909297680ee194e
03910297a80ee19c6
03918297a80ee1aba
0391f297a80ee1c04
03927297a80ee1d3a
0392f297d80ee1e60
03936297d80ee1f60
0393e297d80ee1fe8
03945297d80ee203c
0394d297d80ee20c4
03954297d80ee2110
0395c297d80ee2120
03963297d80ee211c
0396b297d80ee2142
03972297d80ee2158
0397a297d80ee217e
13982297d80ee219a
