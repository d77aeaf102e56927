2012cffd5f4c3012c
0e9e917f529cbfc22
0f3250b8922a80a45
000ea0a1c17c205d1
010b90c4c0daf04d4
01c3210a502ecfe90
0266614d0f624f86b
02e7a1b25f59bfaea
035371ff7f7baf228
0300831a2ea95f296
025132fccf96ff4b0
01efe357302dcf309
016c12aaa05a1fc97
016f5241a0d26fc3d
00d1b19de180f0242
003f910a119f504f3
00089037f21f40f62
0fd7cf502223e0d37
0fbaff27a29b718d6
00199f09720af1826
00a1aea102594157c
00bfdee070f040c40
0037dfb1f1761066d
00aa8fe110cbefe1a
0094f07200a98f4ad
00a3811da0574eabb
0f9e81c37089fe55d
000341f92fecae168
0fb6322caf9b1dc8a
0f59f26c4f624dba8
0f8b828b2f5bbe051
0f181226ff8e9db46
0f8bd20f0f77ae631
0f9301de6fed5e7e2
000ba0da0fb2ee811
0085e120bfdd0f03c
00aae06c2f7b2ff93
017d9ff16fcacfa66
018170660f7fa028a
01db8fd63edad0404
0212bf5b2f2250c51
01ed0f8d9f11f0ae1
01eaaf919e81c0dde
020b5f4aeddea03b8
01de4f892da2b0488
015f0fc4ed0a5f87a
0128df69dd568f9eb
006d4f93ed26ffa3b
0027efd05de6aee41
0fec5fa16e508f02b
00232f0c7e730ee8c
0f869ef8af25ff228
0f43be433fb54fa2f
0f85ee226f92606d1
0f9a8de9ffee00eae
002a3da67fd9819f8
0087dd407f8d51f80
00fb2dd0af34a206e
0151ee143ed762078
01b4fe326e81425bb
01a05ded1daa6134b
01a12efe8d5fe104f
0104ef471debbfdc2
0062af2ddd6d5f50b
0030dfd03d479e3e1
0f615f7a5e272df30
0ee2df762e29bda9f
0f3d6f4f1ea63e10f
0e35ae576ef6fe67a
0ea18e29bf2e7ed1b
0f08cdeceee3ff848
0f74ad744f0c30682
0091fd79ceaa11b55
00e88dfe5e18e24d6
01d2ed999df353629
02b96e60dd544354b
02973ef08d00f3c32
02c6ff995cbba3181
026e9ffebcc1b2c4c
0215101d5ce6c184f
01cd10a0ad6db1101
0175b0206e2920be0
006d0eddbea310035
0016de007ff0e017d
0f96dd45c0f5bfa4b
0f7fec7461ada002e
0eb86b90a1cc80211
0ffe0aff21de40b32
00260b66e1d4a0d90
004ecbc0013351405
011f2c44d0ce917c9
014eacf51fa291b1c
00c2be176fa05188d
00edcedc9e8f01933
0012ef7fce6c9105b
0fa1e0ba1e1600c82
0f3680a59d9eefd4e
0e13711b5de56fa06
0e33f0c14ebccf715
0dc9a0594ef4befc9
0df85f59ffdd4f529
0e311f6290936f9e0
0e8ddec8809dbfb80
0fc38e6721392028c
00706e5881bf40c3d
01125e1bf1e610cdb
01d11ebea159b14d0
01b1bf0030b7214ee
01e50f4740a111872
01aae0698072712d6
011f703d7f81e0e8f
00a4b06cf01f50e01
0095d052e00be06b7
0f5360d1fff5500f9
0ebfd06a4fef3fe1a
0ecc802c4026dfa17
0e4b9f1a008c6f0ea
0e38bf03b14b4fe4e
0e879efdd1f4cf5b2
0ee02edf71b39f15a
0f63de6951e5ef5b1
0fd26f4b6287cf4b9
0fa0ef28f2e81f702
0001df6a332d4f7a8
004fcfd162f0bf03e
0035407d725f8eed7
0003f03ab2786f07c
0fa5a0dd220e5ea77
0f3580fd51763e372
0edba144e0f62e1a5
0e2a40f7a0606e328
0e0590d770225deb4
0d6090928f8ebddda
0d4770296fbbdd7c5
0d36a0f2af23bdc5e
0d16e0aaef5c4d3be
0ce9e09e5f7a0d7f7
0d5f20c29f610ddd2
0de08127affc7de30
0e01015570578e315
0ea7511af1209ef2f
0e9601e8515a9f2e5
0f8bb213e1ce600e4
0fce01ee022aa008b
0fe90249f24190937
0013f281518e30dbf
0fd0d2a3213cf0b28
0ff6e2fde0d420927
0fda324d90e71f99b
0f6961f530377eeb2
0f2891d29ff17e8d0
0e47c0e4d0033da89
0ea5706000094d385
0e22efd420bb6c454
0e2baf2420292c185
0e3d1ebb20c58c435
0e81cf23b0e36c29f
0eb00eb911288ca9c
0f028ee3b17ddd4ba
0f2aff511106ae7be
0ec0d03110be4f2a3
0f7d0124609bbfb6b
0ea2c19d1f84f0671
0e79b2a0bf5c30a49
0e0622919e60107f0
0d3fe3064e215fea5
0d05f2750d5f8f64f
0cc112995d50af54e
0cf4f1f3ddbdced2e
0d525177ae127e559
0dc1f0d38e835e41f
0e79906defb3fdf9b
0ee2f014cfc05e241
0fe97fdbb0fb2e723
00932fb060c85f29b
01519028d16abf93e
01d500d4b0e22054a
01cd11812112b18d3
0152b1f8efce019c5
0127f2633fa792689
002fd2446ed922933
0f65d182fe8002447
0ed471b4ce2021ea1
0e7e21731e6091746
0e5f30df8e1e90ed8
0e63fff76eed10049
0f46ceee1ebb6f3c5
0fe4cf346065af388
0095ee95407d2f36c
017b6e8451692eb14
02399ee831898f12d
02462f5971c08f5af
03262f81e15e200fa
02d2b075013ee065b
022bf0b6c09cf0ead
019c41344fce011a0
009c01257ef3f1cd7
005f713a4e2e41adf
0f3d50d04dc4e1ed5
0eef900d9d56c22d8
0ee0efcded1412188
0e59af219d8dc1c40
0f16cec65d5061a5c
0f5d0ef24e72e2030
003d2f0cae88621e7
00b94f552f4032141
01402ff3b091f1d86
01d2101a80aee24af
01e540810177529a3
01eb217781e542f28
020e1245c23cc2cdd
02149258c252f31de
023c823901f052968
01e44231e1cca278e
01c23194019cb1f00
01ea80eb410b81cf4
01df10632178b1c08
01facff200d591bd5
02702f06207c014aa
0282aeca8ff55148c
03320e4d501c50a79
02e33e3a2fe2f0bff
02dece53ff70b06f9
02f45e4c1fabf05e3
02e4fe558053f04dc
0207fe98104d20618
02668f038068f07a7
02337f47f0fc609ad
0174ff50a131314fe
01330f8bc10341655
0148f00da0e9716a9
00ec204ac15b92518
006b9fffe187a1ecc
0066708600f80240a
0041306d90b53237a
000cb048c04d7226d
008300344032c1e54
007d7ff24fe44191c
00bd1f576ff1a16fc
01163f6c2f8cf0c9a
01665f6bdfda801ed
01e99f4f10174fbab
0259ef69f031ef068
022d4f6240d8bf472
028b9f9411b1ef90a
0266e01f61cd9f7c8
021dd0c532840ff43
0191e10512d4a03d7
01243131e29e40d5e
0099714522abe1697
0ff220a031d551392
0fe390900137912b2
0f9fa05240eb8070a
0f8a3fe15030a05da
0feafefaaf9c9f071
00436e8fff31fe27c
003f5e01beb74d9b7
0172fdef1eab5cc4f
01fcceba6f315c74b
02580ebb8f46fc328
02e13ef35f9b1c34d
02c33f3dbff1ec7a1
01cdbfd810630d4b5
01cd5f8f3065de20d
005420141fe84f2c1
0faa4037001e10257
0e5bcfcc9fff714fd
0e040f014f0f71d98
0d1f0f037f19b1efe
0d771df74e1331ca8
0d6d8dd86e225106a
0d69fd4c8dbd70ab5
0dd52d575e01ffb86
0e6b3ddf9e36eea8e
0f382e047ebeae144
0fdc2ecd6f541d515
0fa8dfd10ff25d716
0011e06200b77cc78
0ff711bb61dfdd517
0f7d3235c17d6d409
0f723298c14d9da6f
0f2ae1c1c0e4be1be
0e5b31def03fbe8f8
0e917121af3def0f7
0dc86f9f7f086fa8a
0e4feef46e279f1e3
0e377e22ed4cef1ba
0f37cd783cc71f371
0f79fcdd0c666f241
006e2cb68c9c3e952
00585cc86ca0de1f2
00438d318d27ddd7a
0049fdb2ad766deed
007aae994e713e6d4
0fad5e99ae342e625
0f7d0fb0ef439e0c8
0e6bff542f755f5e3
0d8960064fb2cfd89
0cdcdfb88f6d7fabe
0cd1bf857f6d80320
1ca20ec62f1e9026d
2025f001ff7020011
001c809a0ff57fd54
0012a13fb08a1f390
0f9a30d6f083c07f0
0fdd30766f72a0cca
0052bfe86f8fc0996
00d93fe7207fa0b1e
0fadcf355075c0e25
0f744f379ffd71346
0f44cf9070c0a0788
003eefb8f030cfefd
0062005a6fae2fba1
0004f0431f3a4f6b7
006f50fe2ecf7fa84
0016a0a62f054f42a
00dd70b81f53ff1e0
00bb30552eb07e822
1053210e7e899fb4a
2028b0014f9930200
00a5d01511275ff5f
00790fe5507fffbd5
006f7fb5c09b9f925
005f9f9b60c9efbe1
001fbf5b50b06000f
0ff0bf42a06d204f1
0fa10f3a8070afe24
0f789fca90a4a05ef
0f7aaff91121c0999
0f8e4f8bf0cec0087
0f853fd4010d7fbf6
0f6d0fb0e12b5f8b1
0feccfb5414dcfaaf
0007af9e8107df49f
0fa81f0a50d00f1a4
0fa1feea706c6ee7b
0f4daf1500306f693
0ed76ec4ffb5ff4e8
0f15af3f2fb450167
0eecaf411fc140576
0f859fe4803db0c70
0f1f3ff1fff950cca
0f48dff3a0a101082
0fdfb03c308ff1000
0ff3101cc0d890447
0039404c70e1f06dd
006e001ed10eb0237
0082f01d30bd3fbb7
00b0cf2e9034f0190
00d35ef37fbd5000d
00a98f52c04010757
00509f3b4fdfb029b
00609f1cffc7e0500
0fea0f79e02740051
0fdebf699069208a4
00141f66606df04fe
00608f99f0746f3e7
0ff88fee002a1f78b
005caffbf029aecb6
005f9fd7bff77f2c5
0042bfdbdf3acf5db
0fdd9fb5afa0ff1d4
0fec3f394f0e8f3f1
0fa38f683f31cf8ca
0f127ff43ebcbfbe6
0f4e5facdf260f946
0f313069df52103ea
0eba10cd1f7affe6b
0ef2a0bd0f4f1fd51
0f0b00de5fed3fc50
0faf11467f3bdfbf1
0ff1b0c24f7befa4e
0ff000bd9f78cfa7a
0fedd0b38f7dbfd15
0ff7b074ef2cefaf9
0faa604f1f560fd4e
0fd1a05dafc21fc0c
0f36d0883fa59033f
0f4ad043b05f6f9a7
0f5cb048207e2f7f4
0ffe209a5018cf3a6
0faab0b320d00f2c1
000f8072b0359eb0d
0fe01fcb1ff83ecdf
0f831fcee00a8f0ec
0fe0cfbf1ff08f3b5
0fd55f29ff614f482
0f918f6ddf7a5f6a7
0f5bcf88bfa1ff9c6
0f308f30cfc57fdaf
0f04ff591048e03f9
0f362f9e9fb4ffe27
0f15a011d04a0005d
0f176ff35fe50fac8
0f858feb3ff30ff96
0014703dc021dfbbd
0fe1f03a5f6b20093
0ff8607a8f690feaa
00252fef0f4ba128c
0040f024ef59b0d1a
0fffd012df61b14ba
0fccdfcd8fe45151a
0f782030b030314df
0fa4805090bd815ce
0021210f70c9c0efd
0ff770e19150807b8
004cc0d5b0baa06aa
0092811070abd0398
00e7a0f6904fffde9
015c90aa0f984fcb3
010ba0904f55cff81
01534ffd7f3bc004a
01537fc1cf1f30380
00c25fe02f6af0ceb
002b2f886f6f111c5
00521f7c1f7270e5b
0fc57ffe5feb40629
0f582078702690bfe
0f28e0cf4f7ce0623
0f666119d0150059d
0f8b11344fb40fb6b
0026010a9f2210017
0007611e1f44ffecf
0042709a6efbf072f
0038f08aeea58081c
0fe3bfe61f2ae0c6f
0fe72ff0ff6ac1543
0fb2b04bafa9d0ba4
0f309012a08f019ae
0f0b0053407611223
0f41309cd08c10403
0f34e0da90d8eff1f
0f98e12100f90f7f4
0f8750c0d088ff75f
002e9118c0476f6e1
00757123c0148f074
00f150694fdabf9fe
0091cff45fc94f5e3
01117f5a600abf950
007b6fa0b02e9fd47
001f5f3520308fd8e
00561f48a0aa7f210
0fd70f1e40df1fabe
0029cf26c069bf825
0ff3df7ef086ef0b4
001eafc550626f248
008c7f93b0203efc6
00598005bfec9f546
005c3f7c50079fae2
00c64fa4bfe70fb97
00908f64dfd020682
008c6ef30044f0da8
0036deec50a5205eb
004c3fc980a9f0fea
0fdcbf9d814c40473
0fe09fce713fd02e3
0023602e50e880553
0ffda06e1145afdd0
004510bd50a14fdf6
00b130f340d4efdf6
00eda10ce087cffa4
00a4104e107130186
0114c036506cdf9d1
011bc0446108d01e1
00fc4047e0407fdc2
00b5805eb095ffd95
006cafd8d0a53ff56
0060bfb0a07dff7fa
00005039a0b58f3bb
002e908cffad8efc9
00797fe29f9c0f5a5
00bfe0a9ef643fba2
00677067ff0e0facd
004bffc84eb39fe25
00b48fc77eba10141
009caf3a0f0ac0f7b
003e8f32cf70310fe
0fb8ef756f89a0bbb
0f91beee50044058b
0f18ef4ad06b7045e
0f092f8affd8bfad5
0ec18fcf70027fa7c
0f073087bfa25f380
0f2870975f832f665
0f5ac0215f096fa8c
0fb470709f123fcd2
004f1086ff1ebf82e
005e8fd0ff980052e
00329fcd3faa50575
004edf10ffe6900a9
0f91df1ae076cfca1
0f91cf30c04ffef50
0f785f44904b8f645
0f00af84f06f0e6d9
0f532fe8ffb42ebca
0fa3e0345f88fe1b0
007a6ff74ea7ae1eb
008c6ff98e929f3a3
00b56ffc3e8eff601
0127bf6fbebb9fb6c
0107df68fe8f906d2
0141fee41f1a504a2
00ccfe60cfd610a1a
00a2de70d056e08dc
0fc80e7c60649fef3
0f9ade5370aa6fc9f
0f10bf50905baf4de
0f215f264ffecf9df
0f2c0fde9053ff6be
0fca100fafb98fcbe
0fa240adbfa4aff6c
001ce09c0ff2704c1
006fe074a00660941
0075000e605ba0a20
0056600af08f30a7c
00285fec50ff10734
0fafcfeb212590537
0f9e1fedd0de9042b
0f360fad713e0fcaa
0f72e08ac0436faa6
0f61a095107bbf9a7
0f7b31293fbaffb74
0fcca0d6ef6f4054b
0fca612def6bd04ae
0058e08f2f33708c3
00b880c4af7a71025
009dd0690f6141608
0064d01f4027f158b
0049cf309000915f8
0fea1f91f00710ef0
0fb1dea8900da0c8d
0f33af179ffd00a86
0eb80f29ef9a301a7
0eb8af9f6f9dd0cf9
0ec91030dfa1c07b4
0f7bb0271f9981055
0f1c9fee7f7811347
0f4100191f9391045
0f51bf572fd2313f3
0fa29f72f07fd0fb8
0f651f5810d9a0f7e
0f84df4de0f500960
0f941f52106f1fa7b
0f1a5f8d707a5f389
0ea91fc74013bf2fd
0efd6fe75fba4f8d9
0f08904e8f4a5f6e3
0f8910465f9a7f447
0025307c8f6fd00c0
0fcc906b6f6f10215
0056707d1fe000464
00b81fe01fc67ff5e
0099601470105fa8a
00ad4fc690556f942
0057ff48a080df70a
00641f24e0070f00d
0fe1bffdb0130f36d
0fe55f7d6ff64f3d3
0f95405d1f6a6faf4
0fd5000dbfad4f9b0
0ff70084efedf0411
006410c6ffb5d0aee
00c98017b02260a0b
00b3107c80eca0c7c
009d700c718250285
00730ffca1d52029b
000e3f83c1d1dfc3f
0f820fce21735f185
0f4e8fac816d0ee87
0f02a03b00d07e5cf
0f0810b4303f7eaae
0e96f0de0fd55ef27
0f15315d8fbf0f288
0f7c51982005af8fd
0feae1aaa027a025d
00301182004860751
008631434080501a8
00a210c5210930218
009a7064c0edbf672
00595fd460c22f67e
0fd15fc401065f404
0007b0270ff57eef0
0f8a1fe33fc79f6d4
0f467038af18cf6ae
0f7b40507f58802dc
0fc7f0899f5d00523
006500e5cf12b0f7a
007ba07bbfc681637
00d5f07d8ff771196
00b2d024702ed1307
0089cf9aa0af10744
003c3f7430d8a0d76
005ebeca7071101c1
00407ed6b0623f5ad
0f83ce91a065df551
0f2ffee82fe1bf8d6
0efe0f1c0f58df793
0f080fb7ef318fb95
0f101fffbf5f0fc4c
0f8e60962f44d01bb
0fcc70d79f2b1007d
0048406fdfbb10495
00eff0a8bfa0cfe2b
010b604f3f885fac8
01027fe70feb3f29e
00db800bef78af3b8
0103cf931ee10f1d8
00909fe93ebeef4dc
00039fc9eebc6ee09
005e60776f0500536
0099f05feee070702
002520dfcec500203
00d9b10d7f6c408ca
0126810a3f79807b6
018920bb8fdca09af
01bd90bc60389ff0a
0108d0a0903e1ffb3
014cbfa4a005dfc6a
00f6af3f70348fe72
00759f7300230f583
00823f70300dbf778
0fd03fb13fabff9bf
0fef9fd75f8d50040
0fdbd0096fc46043f
0f7e003e2044702af
0f9e60ba407a104e7
006ce08d30313fd6f
0fd7209370325fa54
005df02320acffa87
0040000460a08f324
0fc7efbae090af321
0ff9cfc73fe36f094
0fddbf9d1f5aaf76a
0f5a1fecbf4e207fe
0f9160421f2b70de7
0ef47025af82b0e09
0f81e0874f8f31191
00065038c069910e5
0064e07e405d814ae
00737036b0cfc0f2d
00e7a00700ef20936
00bedf4690f670573
01278f5150a6efe66
00ae3e93c0601ff02
00834eb6a0532058a
00598eac301150a46
0f7d4e5d7f8d50f2f
0fce8f343017b0fc2
0f88af52203fc0df6
00023f41602921349
00510f8730ad10c4f
005bff78d0e960ad7
004acf9fc103604eb
00bcaf9cd09c0f890
00a06f5df0bfff6d9
00acfeb6201faf958
00925ee43f67aef4b
0fe00ebc5f0c2f3b5
0f98ef1dbecc0feab
0f5f2f69ded2a0097
0f8c3fcadf35b0c59
0f8e0046ff64c108e
0fb660a77f6c00ecf
002c80f80fd8612de
003630733084e0914
010b106b509870535
00d350dec0443fe27
0138f025a0526f703
011650022fe61f79e
00bbffd83fc89fd46
00ba2f1bff8bef310
00376f103f7370395
0fd26fae8fd4bffbb
0f944fe20fea90399
0f987fd040ac705f4
0f57c094a0d5b02ba
0f3b4089a10cbfc9b
0fbf107531129f91d
003defcb70ac1f027
00a7a041f0fd7e72a
00473f96b07bfe6ff
00360f546032fe4ed
0fc53f2daf975ecce
0f53dedd9fb20f105
0ecfcee34f8c6f3a0
0ed06f21ef512fb54
0eb8bf79800cdf992
0e11cfb01ffd0fda5
0e524039604500116
0f13709170586fdd7
0f5b40adb093afdf2
0fc020aeb07effa05
0fb0d0658077cf8de
00157fcc2052efa54
0ff77fb7ffc0ffe24
0fff2f71a019a00ec
0ffa4f5f9fd5104aa
0fad1f663068f09b9
0f7f7fbe706e80802
0f590f63404e90823
0fb5cfe4912d807a7
0fe05fd630d370b22
002bcfc120e62ff9e
004dc005009a2fc44
00626ff1d0217f85f
006c1fd060527f66c
0059ff3cffd69fa4a
0045df44afb8df354
002d8f1a4f78ef9cd
0050bf733ee2afd75
0ff16f60bf3390491
0fe56f6c8fc190a81
0f4ac01bff8cd05f9
0f3270752fbdd0a77
0fc0a0871f52efbf4
0fce70938f421001d
0fd200be9f343fcc3
0fc960be6f10ffd85
003490629e89f0608
006f00399eff90033
0f74f061de64d1696
0f6a5085def3511a8
0fbf202d4f5bf1433
0f13b0a33f7641233
0f1fb0c31061a12d7
0f4de1c7d00a0063a
0fbf11b0b07fdfc17
0fa1e1a6306d4f4d9
001f2154c0492f1bf
008d80fe700bcf45b
005d60c94f889ec4f
00c0f0338f54df34e
008eff966f1c0f4ee
00500f718f3a7ff7c
0f975fa93f93e01ca
0f480f678fb3bff4a
0f092f9be009d051d
0f32ffe9d01b9fe6d
0edd102e30615fb73
0f6e804afff53f874
0f6d3ff710755ef81
0f6dd0d93f817f33e
0035fff82fba5f63a
0fed8ffb0ef5ef876
0fdf5ffa4f63801e7
0021dfa37f36b0839
0fa89f8e9f7ee0ac0
0fba0f569fa5913be
0f38cfd0403f40f77
0f090f6c4084e1685
0f05e02450de5136b
0f1390ad916200b35
0fae40d0712f300ad
0018d1298164afd20
009b912ba11effddf
0112d0c750ba50391
014e4088e0678fc07
019e7080c06d801ec
0182b005f095b021b
00e64fd04054509fc
011b3fa3f04e20a49
0096cf4f9068f0a2b
003aaf68f04ea07ab
00911f7a20ad80330
003a600e91026020e
003890ead083a0057
00432083b0766ff6c
008f6083e0287fb40
0084004b4f7df0072
0108c0697f7530145
0068f02bdfa860577
008dbff14f2380dae
00447f864fef70eea
00727f9f7fb0d0e48
0f60d00c606b413e3
0fad5039d03eb0a94
0f69f0ba805440f03
0f25d0eb310d50ae2
0f35e15b804a90086
0f94b1298ff9405b8
003a8134c043afe1a
0f9490ec104240147
009840a1aff33f8ff
00a0108a5fe6706d6
0092c0111fdef0254
004a0f9fd02e7fa4e
00103fec401e7ff2c
00094ff92035bfd4e
0feccf72101ebf451
00200ff5d0124efde
001b90239fbb0ed50
0fcfb06f3f9caef93
00578000af0b1ee17
003bdf8b3f4e1f11d
00846f851f2a9f29e
008c1f744f880f455
005aaf1f5fe10fcbd
0fe65eb66fa570256
0009ee5f8061bfc85
0fd16f0d306b1fe8c
0f7cbf2290391fbf4
0f812f27c09fafc1e
0f9c7f51f0749f70c
0fedf02c9027cec56
0ff89ff6b03f1f3d9
000defea5ff8ef779
00d42ff7506fcf727
00f44fd25000eff8f
00bfafba704db006c
00c41fd2c0d3802bc
00abbf9ce0b0cfdbb
002edfb7914ecfc57
0ff96fba20df9fcba
00710f8c4100ff290
007ca016b0d04f0aa
00d2d08840569efa3
00b4b078b0143ee61
00f7b14e6fcb0f071
00e1703e2f758f974
01240ff84f038f78b
017a6f8faf66804c6
012f2f64ef70205d3
01398f5c9fb39080c
00aa9ed47f8710e06
0ff86f1cc05df10fd
0f8cfef9bfe440a1e
0f78ef55c05510c45
0f30cf9170505020b
0ed71051cfc7afc62
0f3b203a4f676fc05
0f5170c17f43504c6
1ffe2051ff36907da
20490003709d00080
0f69601d201b929b4
0fc28fba6fc4624b3
0fe2aebecebec28ed
00241e3e6e30d1c58
00a06df04e0cf1234
01476e162d9570c50
01e9fdf0fde12ffb6
02d7be8f0e5e3fb4f
0245cf06ded7ef619
02738ffe8fb05f340
023ec02da0581fe3c
014320a960c5ffc68
010570f26141b0838
004ff0cfe1732137f
0fe3403df10d41fab
0fcd3027d0cac25ac
0f486f8a0026b31fb
0fb32f1faf9c72b7b
0f8d0ececf4292591
0005fe87cec5d23d0
00531ec36e852209a
006f3f2ffe50c0b96
00965f59ee8d00c51
004effb35f1c602da
0fb24fa5bfe2bf9aa
0fd64fc1cff61fbc2
0eb47fa090807fbfb
0e6eefd88118c020a
0e66cf18b14580008
0e616e2f0194d0900
0f38bdcb10e9d0b04
0f829d7880af10d3d
0083ad502068e098d
0126dd80c04900971
01d70da0f058dfe9b
02bc2e6fb03a2f88c
02efcfa0a07eef4ae
0304508a40a0feddf
02c4513251448eb8f
01cb0209d1e37f297
00cc622441c59f690
002f324202861ffb4
0fcd021612a2b0ba1
0f4e715ca28d618de
0edb80d841da51ebf
0ed77ff8d11682785
0f115f6e5fe312caa
0fb85eedef8a13529
0054aee79eb4c299b
005cfed97e32a19cd
01ad0f31ad9a81532
0181bf3e0dcaa0b94
01639fa41de92fc67
0168706a8e8d6f430
01146008cf378f09f
00712034a02fcf2bc
00222fdb80a69f507
0038afbf91220fa02
0fcaeee1f12fa0270
00098e95f13ca052e
0073fe11d125e15e9
0105ce05d0b6915d6
014fadf7807e51425
01f2ee47404c0119e
01be7ee3e017915af
01eccf62501e507f4
01b9efa1efb8d0201
0135304a60a7ef7e7
00a2909ba0e5ef559
0ffde00bc10cdf974
0f2a0fd0b1bbef2ec
0f190f3832439ff8a
0ea40eba324c1049b
0ef55ea49272507a7
0f769dca61fec0cf9
0fbd9d7521ac1107f
00e58d716108f133c
01b09dd4107a20ffd
022abe451057e04e1
028a1f8cff895fe52
02902064ffdf9f39a
01d7214fbfd6deb86
018b418560500e81f
00a7a1fb410a0e261
0fcee22c21768dfa7
0ef521b181eaee4cf
0e801117a28e0ed76
0e1550bd62c94f89e
0e44800222efb0420
0e813f8f1291b0eab
0f37ef1b61c571a6d
0fbb1eb440f9b2493
0ff6bf01fffed25ed
00cf0f31af31221d5
00bcef5fcecc818f8
00a4bf7f0e78a0a70
00df2ffabdf080250
007c2fd5fe2a7f81e
002f7fd59eb8bee75
002a5f597f15dedf6
0024bf1c2feaae9e3
0038ce9a9fe89f03d
00a4de1d00aaaee75
013cce4790b21fa83
01d20e100143000dc
028fddf790d13fdfe
03071e7f50f5403f2
03574f2cf087300ff
032d8fd2c03290058
02fec0b070288fad6
0225e137b026fee5e
0143d1796067fee4b
00a1415be1055eaef
0f9c90c551c62e5b0
0ecc108bf23bae2bf
0ead0f7c42e0ceadb
0ecf6f1d33372f4eb
0f093e4603377fc1b
0f6bcddc433c40ac9
0fd06dbc42dca0bcf
0038fd807266f170a
01949dd4a12361e34
0184ce4fc04a91388
0165def64fd980e79
01202019eee1b06c0
00da80708eb80fa93
0076608baeb4bee8f
1fbe407e8f289e15e
2051900370aeb0190
012b8eb6d0205e01c
01b80ef39ffb2eab6
021b3f3c1fd62f26e
02517f5c1f36c01c6
0283bf8a6f22a099f
02772f83ae80a1024
020e6f1b1e60b0ce7
01a4aec1ee66a0a84
00e51e72ce5b60492
00081dd84ec2efe05
0fc50db14f1abf6c3
0f76ed914f4b0ee7f
0f4e1dc13f9e9e267
0f04fd979f9b2dfbc
0edf5dfbd00ced98e
0f0c0e963feddd3d3
0f12df0c9f963d8d0
0ee75f7a3f584df89
0f052fa5fedc5e6e8
0f471024ae6ceebec
0f8820217e2eef8c2
0fcaefb9cdb4bfd23
0fe6bf75fd70707e0
00737f560d950082f
011b5e928db500f99
013ace11adfae1260
01252dfbaec00106b
013dddc98f15a0f3d
01257da50f7611143
00c74e30bfb450c35
00507e908ffc3089c
0fbd2ea86047206b6
0f053f245fa350270
0e472fc5af8cf0077
0d9eafe98f00dfa4d
0d2e00134e853f899
0d7ecfd74e027f308
0d622fbd5dce2f1fd
0db4afb61d6bbf381
0e863fa9bdd61f6ab
0f23cf906e2b0fb16
0ff67fa2be2d105bd
00d79f7e7f20e0814
016b4fc6bf92c118d
016e4fee6045a1aa7
01ba6ff2f09b42230
016e5014313e3293d
0109303a912ec29c8
0081302f10ed725b9
0ff8900160ad81f66
0f184001f03c61713
0f03dfe44ff000c9a
0e9e4fc24f9a200b7
0e761ff65f5c9f973
0e7bcfd86f4d1ee6e
0e69b0081f101ecb1
0f14e0573f409e6ad
0f6490db8f4e2f015
0fa9c1538f6bfef88
0fe9814bd0032f94a
0007713ed069d05a9
006561341043007d8
006ea11cb091e0f28
009fa0c85080e1436
00696061f10391502
00b6a038110ed138e
00ecfffbe0cc312de
0102afeb1125206a2
01996fb600e25fc90
01272013f0c90f9c5
0160f05160d38f0f1
012de0d930c30ef0b
00f3e0dfa06f4eea3
007fb17c307c8f0ff
006101b1cfe35f17c
0018c1d85fd2cf040
0fb9c17f0f2faf8ad
0fcf215e9edb4f5b9
0fb7c0dbdee8df783
0fe820a9fecb9f849
005a90164ec50f82f
00ac6fa42f1d2f204
012f3f69df560ed2a
01becf9fcfbe9eb7e
01f6df920006ceb5c
022fafe7c00a0e483
026dd038f0bffe5a8
025a806ed0a78eb92
0212e112d085aedb7
01cae12d80aedf43b
0145f156704c7f91b
011e9154cfd66ff10
010571069f317fee5
00f870915ebae05b1
010b403f9e11cffce
00bdcfcdde23201e0
01374fb30d95efb4f
01702f6a7d9e7f3cd
019d6f4f1d8bcf0ea
0192ef671dca7ecc7
01afcf2b1e3eaeaf9
0152df6f4e92eea1a
0122ef88cef3deda6
0116df921f239f22d
00ebcf998f9c6f3e9
00a00fc1df1affc34
007effa48f2d203c9
00d35f91fee5b0313
01096fb95eaea095a
015c3f8ccebcb0d11
0183cfca2e52c0f93
02158fe6be95e129d
02239017be8c70d36
0232404d0eeb20bd4
01e4d02f8f3640960
01aee05d3f5cd0860
014dffcd1f60d03c8
00ba8fa20f4eb08dc
00384f2c8f3cb0b16
0fc85edcaf35e0b28
0f6d4e526eb6e0e6b
0f4e9de75e8bd0bda
0f3f8dec5e2660b13
0f401d90cdc860a65
0fd6be260dd5308c5
0024ee85bded408d8
005b4f0ebe36b0b33
00e15f9adeb8306ad
00dc90797f4b90d50
0112e119c01db1172
010e4112c0c64112d
010ae17c0153814c5
00d2912a0178e173b
00b3f0efb1d861a65
003b3075f1afd18d0
0fef2f79816251b2e
0028bf3f10bc115ec
0ffc3e567007e12a7
0fbdbe5e5f9ee0cb3
0f9d9e200f4590608
0f6f2e05aeb85040a
0f351e613e8a5fae3
0f23cec8ae5edf750
0e97bf352e762f7a2
0e95dfa92ed6af908
0e7e00655f6e60275
0e5b0080dfe9f050c
0eb41100b094206c7
0eb6314f311ce0e58
0f3ca1026197f0df6
0f80d155418ba0dd3
005a512871d0710a2
00eec16a419b0060a
0118112281c25fe81
017620f2e144ff6f2
0112213440d06ec91
00b9c0d2c0b18eaa0
006ab0afc03cbe6c7
0f9c70402ff96e5bb
0efe7077bfba9e701
0e9160200f790ef64
0de10fe81ec13f721
0d772fb73ed89f8e9
0db73fd11eb510344
0dd1efc70e82d0801
0e96901d8ea0f0c80
0efda0a8fe8db0b1e
0f9cb135eec5b0a42
0048719c7f351fdd2
00da324e5f837fb1d
00dcc2a22008fee5b
012bc31db0796ea9a
0120533e50c39e023
00c5c2ff70f27d7b9
00ab125d30d1edcde
004d72237095de2e3
00424144d07d8e299
0fb6f089cf978eef7
0f86f02a5ed71f86d
0f9e6ff7fe3c1fedc
0f5d1fb04d89f0633
0f980fe8cd4fe0d56
0f7cf00eacfbe1270
0ff3406c3cc9c1136
0f92f12b8d2810b07
0f670160bd6fc0d9d
0fe4f1afde4ee0a7d
001812119eab2004d
001f2235df6befd56
006c72316fb80fd66
0085121b2fd60f6c0
00f881bc30611f6a1
012d415dbfecff84a
01b4a1737fba0fc1e
01f96166ff81cf8ea
01f810e12ed1efc60
0202b143fe8f6008c
019f91087e190058c
015b11108dedb08cd
00c5e124ae00f0baa
006b50bf4dfb20cc9
0fdac0c4ce37b1bab
0f2800918ed461c62
0f57605b4f15e207e
0f4ac020ef29d1f22
0fcdafd21fcc4221a
001f5fd38007722bc
00a01fee8fd6523c3
013c7ff24fe061dde
01bd109b6f672185d
0211e075afbc6138b
0231e0ecdf26d0be5
01dba1327f00d036f
01d5911c2f68efd49
0143213a6f876f9c7
00f62123dfac2fafe
005720b74fca7fd08
0feab06ac0801fd50
0f80502b5071302c6
0fd9efb1f10300e69
0fd7ff790126f18e1
0fb53ec07126f1cd8
0fe4fed03116e1ead
006a5ee6d08f52118
0072ff24e06ca230d
00cfff25704c81ef0
009cff7ff00521881
00a02f8b4f8b7126c
008f7fa7cfa0e097d
003bff662f658ff42
003c9f86efdaffb3b
0fc61fc7404a2f615
0ff82f6de0520f2f0
0f938f83508fdf113
0fa0af80a0c3df5bb
0fe4ffae30f62f7ce
0fc57fc7810bdf99d
0ffa9021213b7fcd5
0feb2064f0bbbfea0
0fd02059608d60153
0fb4d0364041cff03
0f88009c9019af81d
0efb1051affb2f987
0f1fbfe9000aff2b9
0ef15fab7ff86f40f
0ee11f35cfe37f4f9
0efb5ebabfff9f8b0
0f1e1e654ff8efcdd
0f55ce17eff14f9f0
0f848e15ffc950372
0fa1ee1f4f75c02b3
0f7b5ed79f9360b54
0fa24f4e5f2cd039b
0f158001af106056c
0f3df0d05ef8afe57
0ea4b11b8f19ef6fb
0e29a1bcbed42f215
0e2231baaf1c5e990
0db131cf4f22ce4d2
0dee716cbf3bfdf64
0e04416f1f220de60
0e3c40d1bf977e32d
0ea7e0632f433e96f
0ef71fddbf834f52c
0f5f0f961f38a01ee
0fe7af470ed310b51
0fbc6f431ed88156a
0fd5df34bea901d5a
0f95df2ece481217b
0f2b8fd4de2a3257d
0eb97ff2de2e01c8d
0e4a30380e2251751
0e1da087ae4b21185
0dce60a8de92a0fee
0d9811126ef0c00c2
0dc2713b9f557fc8a
0e050152dfa45f7f9
0e62e1c23fba7f77a
0ed8d234efb15f612
0f4522505f3e7f530
0f7ca24b1f57d0050
0fefc28efefac02db
0ff782222ed610a3a
002601c70e32811ef
0faaf15fde16a176a
0fb440e6ae5c72047
0f62902fbeb6c20d8
0f5faf556ef161fef
0f355f288f58f246a
0f51def1101ef25f2
0f687ef2108a72568
0f778f31a0ec821eb
0f600f7b412da2108
0f98d0432121a1f2d
0f6401191114c165d
0f8631cad0c9f1390
0f90c285e02c10ef4
0f9ed2fb6f80a08e1
0f7ee375bf40a0475
0f9e731b6eb930092
0f5d12d1eefd5fb08
0f7531fe6e718fe28
0fc801860ec7bfa45
003ed09c1f14b0610
00a50fe70fd32065b
00d15f29506500c71
011fcf08513c619ec
01379ebc517a01e48
01313ecb5232425d2
00b6ded7e220d290a
00966f661226d249e
00318fc1324d220e5
0ff4c014e18f11ab7
0fd09078316eb1027
0f5dc06770c730346
0f6290d05049bf91f
0f4700fe1fc96ef52
0f9630f70f95ce96b
0fffe0f9bf847e2a9
0096e0970f845e904
010a50e56f6e6e908
015530aaffb46ee16
0167f0918fc80f86d
0155d032afd5f0197
01255fef701dd0a7a
0120dfa2b03e9090b
007f7f2e50ae10d20
00419ec9b09280b2a
0fed3ead60c9b08ac
0f8a8def00eed0271
0fbc6d66312c2ffae
0fbd5da010ec2f409
0fb91db42100bf0ef
00252e5000c86ebe2
003f6ebac0a6feb4a
0057af43e04a1ecc9
008f7fda8facdf047
007b005b4f373f5fc
005f60d62eef0fc07
0fe730c3febcf004e
0ff4c0bb6df5c0379
0f8560bd2dba407ed
0f587fecedbb505b8
0f569f29dddf20013
0f33fe7c9e4ee0006
0f411dfe6e8effc72
0f837da72f182f886
0f8f3d594f856f8f6
0fb85d64200bbf7d1
00044d62409d7f801
003e8e05f0abdf556
0fc95e8090c400026
0fac1e84e071a016e
0fa56f19d040c058b
0f4eaf59bf5a410e3
0f4c6f564edb116ed
0f18df789ea731944
0eb95f8bde10a1912
0ed33f1dddc681466
0eea9f1cdd8ee0e4c
0f144f29fdb6412ee
0f033f167e6580d83
0ee73f17fe692086f
0f489f39cec3d0c35
0ed7cf618f5b30be2
0ef86f979f9be0dc9
0e974f7b7fe4e0e72
0e6a2fcb7001f140b
0e5ecfca2044d1820
0e4f6fa14fde21ade
0e762f0a1ff251571
0e6f8f1edfb411671
0eee6eadcfcbd149c
0f087ebebfb9f15ab
0f94aec3dffe514fa
0fbd7eef900e513a0
00110f1ab044610ba
003fcfa590803151c
0fcb7fa360d6f1578
0faf6033909b91686
0f0f605fc0b9316eb
0e78f0b5a099e19d0
0e0f20cb807241e35
0d58c0c61045a19a7
0d469065bfed51409
0d6ff054cf51d1797
0dbc401c6f6ca1205
0defdfe50fa310e66
0e7e2fc29faac0578
0f1f7f8bbfa660606
0ffd8fc3d052303df
006cc03e60c6b01fe
0114d02b8178f030c
0138005fa1dd50478
0102206a32676085c
0100107e829250bdc
007f3061525281100
004bd0439217c0e52
0f94afe801b830fa3
1f6b9ff3816ba0dde
