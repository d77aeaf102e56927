20bb8fffff8f80200
0fe560381fbacfc71
0f766fc8df908f8df
0fe06006ef41cf67a
0ff0efa95f42ef41e
0fe30fe7af608f618
00cd7fa60f5a3e4f8
004d7fd78f934ec23
0021ffdf4f74ee79e
005d0fc010105e580
004d2fc6008f6e843
0133ffab90867e7be
0148df9cd1123ee0a
01421ff191abaf291
016a2fc371526f57b
011b905cf199e05e9
015500e040d3e0b00
018cf16e107640de6
00ff41cc601660fd0
009411115fa291067
002351ce5fa6711ba
0f59b15ecf1b20bf8
0eefe1509ee6207dd
0f02e0d6df02effd2
0ecc9059ceadcfa3d
0ea81fb05ecd9faf8
0ef49fbb6f379f42e
0f9fcf289f3bdf0e9
0fe8ef080fc92f5cb
00630ebe8f5c2f823
00329f6acf823f6c0
0133ff0f1f488f87d
00e6ff9d1ff46f5e2
01104fb00f133f767
013eefff3f3fbf027
009b3faf9f778f1cd
00c2cff6efc48ee10
00b7e0660faa6eafa
00968fe7c03e8ed7e
00c35010101c2eed0
01052038a0873f294
0101804bf0e48f260
00dbc09c710a7f758
00fe60f570af1ff8a
00c890c8f12810664
00a7908f8090c0c74
0086a11a7fdc90ff3
0fdac1346f9e9141d
0f76e0fa5f4b91256
0f80d0ceceffb1162
0f1920825ed630b1a
0f294fd81e5bb0261
0f2f8f4cdefdbfd55
0f6acec84ea8afc78
0fe2eec27f1bcf4eb
005a4f0cdf150fb20
007a2e884f7b7fb76
010b6ed5cf7cffb87
01298f282f8e401f5
014ecf4a0fd520375
009befedcf9f002d3
00dfc08adf50503e9
00c77feaef52a05b8
00a30fa76ef9102b8
0062405f9f343f950
00353f9e7eeedf9b9
006c5fa08f5c8f123
00569f551f651f9db
0096ff71e014ef55b
00cd7f99007bff3b2
0131000cb0808f7dd
00e32fcd00885fc9e
00f21093c088e0028
00cc00c8a14300af8
0071a0e4e098d0e19
006d00d260cc61199
0fa850d51027a15a4
0f62f058e04c510c3
0f31e061703711695
0f0180191fcb316eb
0f08df64ff71211f5
0f064ee1ef41d1629
0f354ebcdf35c0c16
0faafee9df2e70ee2
0ff00ebd3ecf00d81
002cde5b8eecd150c
008a0efedf4340fa1
00ea7f07def8d0d6f
011abec6af305fe9b
00cf7ec5cedffffcf
0122af553ec74f0ad
01333f50ef225f1e7
01863f819f70decf9
0114afa88f888eda9
018da03bc021aed5b
0124f03f30721f2e7
00c59072c10c4f17a
00944093717b6faf8
00a8406af1a7afe6a
0032d117423b80776
0fe1015181ad30a41
0f85314f818a611be
0f14411e10ddf1bc8
0e48d065309e21d1b
0ee330117083e1838
0e4f0f44404e41a00
0ea9fead1fd6b1adb
0f174e8edf5c41466
0f7dee7eff4aa0b49
0f816e13afa5806b3
00324de65f8ab07d2
007c1e37afca407c3
00eb7e726f70b0647
011e6ebf0f942021e
00a51f593fd3b03f3
0134ef57df75c02f1
00c37fa66f703037e
00cc8031ff81cf6ee
00951ff84f8dbf8e3
002acfd05ff03f7e6
009cefcb401f4f736
0fe9cff1703c0f8f5
0005002f00d18e807
0fe6e04971058ee75
005c6fd7f0eb8ebb6
00012062c1b36f23e
0fd3e07801d16fd75
0ecb90639212404ca
0f26c083a1af20fa8
0ecfe04c91316133a
0edb6fdb50f3e1418
0e51cfd9d0ada0fa7
0e82bf35005351174
0ee6ee773f9721172
0f850ed8df87a06be
0f90fe8baf8c90219
0032de552febaff14
00986eb4dfe3aff30
0065eec7803def4c5
00736f12c0591f654
01250fe550462f893
005220182089fff48
0ff56031508bd06df
0feed09b5059704b2
0fcd5006b0895fc83
0f43b02e3ff850997
0f71205cdfbfb04f8
0efe5fb02fe3c03e5
0f4ddf60ef23efeed
0fb62f478f8a6f905
0faacf5c7f4b1ef5e
001d6fbbb0100eab8
00801f9a60062e847
0ffa6fe780260ee62
0fea9043d0acceedf
00318072b0d01f150
0fcd00f1b0f5bf555
0eee50d9f0f35fd34
0ee8f05ad1207fe3d
0e97909a10dc60079
0e983086e09fd03ea
0e79ef3950bae006d
0f0cbf3760d6b04fe
0f4efee3100ab02c0
0f69ff0e7fe6702f7
0fae4f1dcfaf30000
0fd90ed67fd070394
00645f039fb7cfc55
006e3fb3502940170
0029ef1cc010002ed
00348fd1a04b601b5
0fe52fc3df92afe04
00581fd64f8ddf86a
0fdd100f9f585fce9
0fa4affeef619f254
0f826ff96f029fa68
0fcbc0059f3e0f177
0f98703eef43feddd
0fb51ff00f584e9f6
0ffa5034202a8ec09
0f700092b0720e9fb
0f5520aa50893e825
0ef120e3b0f90edd2
0efd20bec11fefbe6
0f0d0088b0d25fe27
0e965fedd0bb5fb21
0e62dfb020566fe5a
0e857f81aff1a00e1
0f2a6f3b9fe9a002f
0f2b7f2e9f7fb02f9
0f761f3f0fa0f03eb
0fcebf367f6c5fcdc
0fe2cf99bf633ff9a
00784f98af861fd25
007b5fc03f65ffb4e
005a106f6f587f753
002af0741f9a9f94b
0010b09c3f788fb30
0fb6908ce02f1fe87
0fe2f0929fa44f9f3
0fdbb04fb0099fdeb
0f829007ef2ca0124
0fb47010ef2020267
0f977055fed0cfbca
0ff070289f2c6fa07
0fabb03e9f05ff9df
0f3a2031ff707f244
0ff5b03b8f80df98b
0f8140a3cff61fbed
0f56202b2fe19fef7
0efad0e7f0c140292
0f9c603a602c90692
0f66407f307dc0c3d
0f37afb4efc731021
0f581024df63e0a0e
0f744f990f5580a1d
0025cfae8ef6b0739
0010e003eecf80330
0074a0437ec92ff9d
0018b06e3f276fcd8
0ff620d52eea6f137
002cb15c0f777ecbb
0f83314a5fe61f59b
0fdcb17bc04c0f435
0f4b70ff90fd5f4d5
0ee2b078e10bafa75
0e7b500f10af70654
0f3fef989135a0724
0ee34fe310d5f13ed
0f5b4f5400398141f
0f93bf01603dd13f4
0fd56f5c0fb7c18e7
006d6f803ed80173d
0102ff9e5ed540c19
0140e075eed9b0c97
00d590806ef2e0771
009251097ef6102fc
002e1157aefe8fe97
0fe281c0afdc80094
002e91712f50402d8
0f1131554fb22fa28
0eece1014fc920052
0f2560db500900605
0f6f209fafb78049d
0f0520582ff5b0154
0fc7d01e5f7f1fe2f
0f5740178fab80101
0faa00428fe4ef44b
0fb8ffd530081fece
0f95803ed0d58f94f
0fe7409db0924feea
0fc26046a0e5dfa2d
0fbd202f40d2400b8
0febe00ec0f05088e
0fb7400e40efb0eb4
00049f9450f640e25
001b6f8730be51116
00b9e057f0915130b
00a6afa040abc1999
00d1f030ffb93135e
00e1e0707fe6c1227
0138a0c4eff280f55
00c9d0a5ef97910cf
0030b0f72f5c305f1
000331a1ffb30fd93
001c81a55fbe302cf
0fee21317f9ab025f
0f5a01139fa90fc51
0f1310f2b0400018d
0f6980b53ff2006c5
0f85d03e203d102e2
0f8420590fb99fe05
0fee503c6ffcffb55
0f867ff83035f0223
00043002e0097f813
0ffeffefafffa01f0
000b6fbe20398f784
002d1068505d1f2f2
0033404ae0aa9f7db
0ffde01830919ff6d
0fcebfcfb08e8fb91
005c904971543fd71
00401fed811b30348
00a49fc4112990815
00ab5f8d10ec7099c
009bdf78a16a4076f
0148fff1204a309dd
00b32070c023a0412
0136404e607a9072b
0142808f10b320082
00ecb0a18061008ec
0057f0f9805610695
00a660d7f093a010c
0070612d007b7077e
00944112906c30b02
0fea6079105290be1
0028f02d202be0e00
001ac0b18fd790b4e
003860b01ef0404da
000480a9ef13b0924
0fe740761ecfaf5e0
004c10803f2b1f7b4
0fc660b8dea15ed2c
0fb8c012ff531e5cc
0f5150678f9aae364
0f1bb022a0151e49b
0fcc3faae025ee2c4
0f531f85719abe288
0fa5ff0b21e56eacb
0021eea372525f02f
00879e3cc268bf3e2
00dc2eaf92358fc7e
01852ec1d28050903
02585f2f11a1c0d73
02119f6d015881066
022fe04e20e0b138f
0207614bd09551352
01bef196afbf20998
014dd17e0f8c306e8
0070619f0f5ec05af
006ec184ded300696
0f77a12d7f8f004da
0f2050ff9f9430220
0f0960b36f940fa0e
0efdb0288f652f65b
0f0f2fbebf2bdf998
0f8c6fbc4f9d3f8e9
0fc12f4c0f5a5f4c6
0f709f238f882ee7d
0f959f444f5f9f1ca
004c3f958f1ebecbd
00721f24af3c4e70f
00322f23df7ede8f5
00520ee7cfa74dceb
00465f35c0723e4ee
007def0500e9eed28
00b13eec80e8aee42
010e5eb4f1694f07d
014aaf62d16b0fc20
01791f4641a86034f
01c42fead0cb01037
02113fcba116509a6
01bf803c204f21003
0150e0f4f00fc0dc2
016e91694fb6414cc
00d721672f580129f
0010b18d4f4450736
001dc1432ee4e02c4
0f5250df3ee30fdcf
0edd006d7f0f8fae6
0f1ec00b3f0ecfee2
0f478f430f68cfc8a
0f42bf414f53cf765
0f74fee9ef7c4fa30
0fafdf2c0fa3bff53
0ffc8ed64f33afb71
00314f2f8f8b5f9d9
00521ed59f46ff717
0056cf432eb4ff8c2
00961f644f2a4fbf3
00928f4d7f5e7f758
0091af68bf623f410
000b1f7dffcc7f54e
00890fa5af7bff019
007b1fc3c03a1f661
00c71f73c050ef1af
0091ff50e0312ff2e
00c78f8d502e60152
0077ff7d50433fe17
01040fb36019505b1
00abf0426023500c9
00d09ff3c0093074d
005230574fab001b1
009770332f67208a0
0fdf709fdfca8090f
0fefc03b1fe3e0754
0f8e5fbf8fdec0dfd
0fc55010c008f0870
0f8c6f9cbff590dca
0f9f3004300560869
0fd19fe90fb030896
0f6ebf769f0330ec5
0f91aff01ed660a80
0fc02f47cede40cc2
0fae0f558e8250909
0f642facee238fe4f
0f844f4a2e84dfc56
0f88eed5de3f6f3be
0f67af768ed2dea7f
00010f211f22eefd2
0ffbbe750fe12ebbb
0084ae69c0ab4e9c3
00becec180fcdeabb
00ea9e89c096ef75e
00dfdf57d1425fe06
01b3bfa6e0fd906ca
0164e04890fcd084f
014b002a60f7411e4
00d46130a07001417
0000c1282013b16c5
0fee511ec01aa1184
0f5a0122ef8c30b53
0efd804cbfc470d19
0ea57ffa4f49308a2
0e7ec02cafc12096a
0eec9f7dffca607ad
0eff3ec45fe6c0e19
0f220eed4f99007d2
0f6ecef56fc390dd4
0fb9bf023fb2c0c09
0f883efedf4540cda
007e0f558fc800b56
001a3f249f56d0281
000c6fd9ef34705ee
00012f64afc210073
0fe89f31af51d0245
0fd4ff354f6fef7fe
0021bf690fc5bf882
003e7ef810374f496
0106df2110880f55a
00d22f5ef0947fcd2
004d8f31c143cff57
00bbffd211e35ff3d
0080106ca192205d2
00f4609a016360d76
000e70a6e0bb01319
0f9f80dc305871991
0f1ba11820781172c
0ee880335ff970f10
0e8120634f926094c
0e7d1f81dfac50cf1
0ea53f78df406046f
0eceeeccdf8cf0008
0f79ce73cf9dbfd27
00037edf203f7f7fa
0ffd5eb9b0ccd01c8
0fe84f0fb0770f92b
0099df4f60fbef903
0098df8c70f8c0533
003a2fea81480082e
000bc0789085b0fa4
001070d5e04be08d9
0f2f1073803a2086d
0f4ca05d105740a41
0f16e06e1fd1f055f
0f101ff57fd6c06f4
0f2bffb91fe64049c
0ee4df484ff2500ca
0f3d8faf3ffc1f6f4
0fe73013607c4ff10
0fac3f762045ffe8a
003fdf9fb05aaf8d5
0fd97fa82014bf8ec
0fc4403410c6dfbc0
002390189093ffd4e
00228033d009e0181
0fd6c002b013dfa2f
0f422ff10025ff4b9
0fe3ffff103cef0f4
0ffab05b70bd0f684
0fea0fb7e1260f80a
0feca01910922f3f2
0fc07fd401262f877
0fd1302d9173af7be
0f89e06a413a30522
0f88c04210f8d0886
0f86c06f80bba0884
0ee6700e002ad0a3b
0ee9200ad00fe0ba4
0eeb7fc47fd5c08ad
0efa7fe5afd230342
0f0e3f993f83dfcb1
0f8f2f665f7eaf6e9
0fccaf680f942f642
0fea5f8a8fb05ef79
0fd38fb4ffed4f31d
0074bf9e90509f31a
001d0f9f803f4f684
0066403870cb6f2bf
00225037104cff85b
0001a0c7b06c7fd4c
0f81e1068fef7f8ac
0ff400c5f0009fc41
0f4040da2fb5ef8b0
0ed780801fa0bf8da
0f12c0347faaaf3ec
0f349044f006af388
0f78bfd89f68ff634
0f9fc00470437f1bb
0fe6e06550582fb1e
0fa7b04370352f234
0f8ff06c90a1cf4d4
0fc840911092cfa04
0fa720a9103a6fdfd
0f4ab0a210d8b037d
0f872040801190985
0ef1a091df688019c
0e7bd0313fc0401f8
0f254fb5ef6dcfe43
0f714f680f5fcfb7d
0fb22faacf7defdcd
00049f2b5f58cf71a
00574fc31f4cef4fe
006f8fecbfcf8f901
0014704e802f1f7ca
0013b02a3fe24faa5
00523093c014afaa6
001260ad1fc62f6f4
0fb8d0ec1fca30462
0f8ae0badfc400c2e
0f60d028bf5a50a00
0f63b09d7e9710496
1f243fdaeec250072
20dba000101900040
0ff8901aafc5a027b
0fd1f0229029df8d8
0fa6c0227ff70017a
0ff1709ef0a7bfa7b
0f363024304fefb50
0fe9f044e023500df
0027dfb0e00edfa4c
0083cfd1afd91fdca
0ffb4f679fc1b056a
00f75fc9e0105fc93
00dcbfd63fd91004b
00286fb65f82d08f8
0051405bbfd910b0d
003e7fc57f9be0484
0fd1b0461fdb2fd7f
0f581081a099dfe6e
0f375016d043efbcf
0f72704db01cef7a2
0f7b9052c081cfb4b
0fda6fda405c7f7a7
0041303810639fe06
0027ff7eb00a2067f
0038bf802055e0281
0074ffa9afbb10665
00c02fde4fdce06fb
00809f9f5f40907f2
0075602f9fa4c0e8f
0003203b1f7ec0635
0fd2e0339f8fe023d
0f85509d2fd05ff62
0f81e0b3ff4bafa5b
0f16d020b062cf798
0fd92028f0191face
0f44b0e900484f796
0f92efa4e0208efe8
0fa94fd0a01f6ffa1
0008bfb3b07b6ff86
00af9f40a080a0517
005edf9ed010f02fb
00935fd93ff011618
00617f814066f07ab
00538fea603620bd2
00324072e02ea0777
0011600f3f7cd0542
005eb10cffd6cfceb
0ff101425fb7efe43
0f7440dd2fdb200cc
0fd0d0a4af00bf085
0fc8d01f1ffd4f528
0f86a00f00305fb62
00140fb4f0354fa6b
00881f46e0ed1f998
002c0f9e30661052c
0044bf256054106c2
00de9fae606250fe5
00128042d100a0743
005cb01b8057b0b08
0028c094fff6e04f1
0f71c055eff1aff29
00acc1173f690fde7
0fe5914cfedf9fdf6
0f9580b83f148f0ef
0f6d1065bf4def3e7
102adfcdefac7fb73
20e0a0000fcdf0001
1f106da62f8822793
20e1600080a280100
0f3370205e1e41cc2
0ecc6011ae7831da6
0f28afb9ee47616d0
0f497f2a9e5201345
0f701f2e0e77c133f
0f702f0bfe8c009bb
0febdf06dea09069f
0ff60f167ef40fe3c
0fd3ef348ef9af704
003ccf0baf7dcf681
00065f73e010df781
004a9f76802e1f23c
00249f54c088bf199
0016cf3fb0c7df98d
0fe58f2240ba1f688
0fcfef2430cb2f9c3
0fd0eebb60d6dfb46
0ffb9e7af10e0fe1f
0fe9be8150fd9fd3a
003d3e3400ee902e1
004e4e2990b20fcc5
0094ce49d08baff6b
00d21ec4506210137
00c81eff908f3ff69
01275f3c20da4f76a
011b5fb530c5af9fc
00ca300c311adfa13
007f80e3613dbf70f
002c50f821778f6bd
0f7671561151ffe0e
0f51218c31b46f80c
0edfd16aa17d3fc6a
0ed07187b1afefbd1
0e53a16a815910254
0e1fe17e2136f0541
0e3ca130c12a007f6
0e4c90e6d050006b8
0e73c0b95019f0c36
0e98705c3f75f0b41
0edc206aaf26f0e1f
0f7d70d2de93b0d97
0f85a0e46e3ac08fc
0f9f40a19e06b0730
0fe4c0c0ddd0b0243
000d00ebbd98dfdfc
0fff10aaadd4dfa8f
000ed0d10dd46fe40
0043109cce0f101ad
003e904dbe908ff77
003b00085eaa2fe8d
0042dfb04f050060c
00788f811f16c04e6
0078df115f6bd0763
0084beff7f971091b
01017ee46ffbd0fa0
0134be6d2fc740843
01741ec8ffe190ef6
019caea8e01ac091c
01ec8f341ff14044e
01ae6f22f06a10381
01992fc2002e3f762
0181803d204e4f9f9
012bc06e50759f43f
00ecb0e2f0c99ec91
00f4410360f87ecf1
001c10ebe11bce80e
0fc97180014ade835
0f3f912ec1a8de9a5
0efe70f6c1a1becfd
0eeee08f01eabf17f
0ee1009691b04f835
0eb8305211f66f9f9
0f1a004b315c4ff9d
0f1abff1e17f5047c
0f52903800daa07bd
0f857fe020a290e99
0f59a035703ee130a
0fc7304dbfda315f2
0fa30fedefaef1105
0fc3a018af750147a
0fb0301fdef871009
0fc680529f2c50f95
0f29e0194f0cf078c
0f450fd31f48906c9
0f2cbfb4bf59209eb
0f450f41bf381085f
0f777f285fe1b0704
0fb2bef2900c60476
0fcd3ed00ffcf02a4
003cdeb76004c06af
006ebea7ff90709f1
00cefef61f9ce01e4
0132bf62cf92d0745
0190afa18f8be0af8
0187b03c4f53c099f
01d030613ee58073e
018a30d7cef270302
016371321ef08fa93
016341cb5eaf6f972
012051cb7ee79f4da
008721ff3f210f024
009ab1b71fac8ea3e
006a41c2afad8e724
005541898ff56e7f0
0040b16b3073ae887
007700f220a15eb14
00a9c0e351784ebe5
0083b042f1536ed23
00ec002951afdf28e
00996fda120cff879
0133ffdfb1d72f537
0106c00801c2ef6df
012b7fddb1ad4fe37
00e91fa1a1b68fdc4
00c1af460164af884
00679f7311165f926
0014bee050ba1f913
00051ec0b0832f885
0fb0ce74effa9f535
0f85be0fafebef12d
0faaae15dfc47ea33
0fa1fd6b2fb8bee25
0f98ed374f7c9efbb
0fdc4d0b6f544f3fc
0fb17ce21f3aaf5c7
00085cfdff2ecfb23
0053cd5c5f0be01fe
00cbad997f05907a3
00df7e0f9e9890d0d
00e41e92de52013ae
00711f402e42517ef
00796f956e0761974
0030200abdcb11dd0
004fe00c6db4d19c8
0f925072bd5f21e70
0f8100ce7d87e16bd
0f4a70b3ed9e414b8
0e9f50a91debd1142
0ede106ade36b0f84
0ec9806aae3fb0e44
0ee9c045ceeaf06b3
0f0ffff0ef081febf
0f1b00309f7b80048
0f35a060d0491fbaa
0f64e022809d4fef8
0f5ac02d20b70ff06
0f6ae001e14abfae7
0f4fe0ad6128b02ca
0ee70053915e9045a
0eaa505cd1084ff8e
0ead309700e6307c8
0e4fa0223134e0457
0e0db0150115502a4
0e289fc1107f80217
0de87f9d00fe8ffd9
0e202f6ef0e0c01ba
0e4fef3b70c64fad9
0e3d4ef590c97fa57
0eadeec3e10f9fc53
0f48af050135dfb06
0fc89ef51187efec2
00576f3b31967facf
00830f8dd1c660399
00b94ff901e2c08be
00bfd03ef1d5207c5
00ea50ca41e5e08bf
00d370dde1d4f0daa
012ef107c17280e57
00bb61306180710ce
006d818460d0b15a1
00c0514ef027610a0
00697155d00cb0ea1
0ff7411adfc8407c3
0fec00e4af91504e9
003d207bdf23c032e
001da06e9ee65f883
001560940edfff6b4
0023305aae94cf451
00537043aeb98f1f0
002960695ed92ef5e
0fe5306f0f3ebef2e
0fabe0586f590f36c
0f8960c94f381f1ff
0f16805bbf9a7f404
0ee100b9ff7ccf66e
0e6ff0740f8a1f95f
0dedc05aafcc2fc34
0dd49fe08fa26fe2f
0da56fe24f96efe76
0da55fdbf00b0fb6c
0db31f9c5fd29ff27
0e0fbf67dfe4dfe47
0e2fef5d2febef653
0e48bf56e03b4f1f5
0f33af9300586f111
0f7ecf5440a1ae808
0fd9a00f20d6de5f7
0025c06520d67e0d8
007ac07f311f1e57a
00cba13221465e34f
010ae176a1747e43b
00f17189918fee65e
00fa022191970eb05
013a6211d1568ecce
00ecd24bf0f82ef31
00f3f1fdf0e45f518
00da3214f0647fe36
00c811c8dfe07054d
00e8a1b27f3e002a8
00f02141eede40779
010e417dce29a07ce
013ca12e9e620091b
0131016f8dbd10e93
0141c162ce0b809f1
01a8e1182dbff08c6
0172411afded30ede
00f2c19c0db6f0f43
01145142de2b10e56
00a1c1869eb820dcc
0074313f9e7bb1085
0ff6f12e5ece91941
0f6b10d7cee54143a
0fc8209beefe2181e
0f869021ef1cf1a3e
0fa8cfdfef06e1b32
0fa56f4a8eed61c34
001acf307f39d1a03
003c3ea72ecd516b4
00799edf5f11b1635
00be6ebe7ec07100c
01586e4b5ec9f0955
01984ea8ef30206f5
02061eef9f4f4fd93
0235fede4f7b2f9a0
02684ed860025f96e
02397f41a0456f44f
0246df51f0ba3f18c
01edbf7940fdcf4b8
01d8dfaf01893f73e
01cb6f5671b15fdd1
01725f5a71de7fd8d
00ecaf29e22450370
00d90eeda28c6041a
00ae3ec6527510cf7
00acdea122b210cfe
00b26ee4627eb0f30
00d50eda025c20a35
00695f195209107e4
0063ff24f1af70832
0011dfbd91c4e0633
002feff501d4f00ce
0fca9fd5c17e7f6d8
0f83101b01390f948
0ec3908c71644f560
0eb59081e1247f022
1e40709421428f28d
20f18fffbfed401e0
0f343052d12d20ebd
0e9a90e791aea161a
0e27f09a214971c51
0df320c0b0ed723cf
0d9f00325034122a8
0dbf8fa4dfb751d27
0e3c6f107f03d16ed
0ee35e705e7970e5e
000b6e2c3e1a3fc8f
00cc6e4fbe4ebec0b
0184cec02e9bae15b
026e5f5d6f617db49
0266cffe0fbdbd8e7
02682117506bedcc5
01dbd16230db4e59c
010871a971371f4d9
00919181d10a2fef1
0f9c7122808e60ab0
0f391043ffcf112e7
0ed17f879f5a81bd8
0ef24e932e7a717a0
0f9a3e11ee04d153c
0fd4bdbf7de8a0d26
007a3dc53e1be070d
00c0cde80e6e8054d
00a53e61df0e906e1
006f9f09ffbd80878
0ff18f76701f4112e
0f209f97406e7187c
0e4f9f2e408692c1a
0da2ef081056d3484
0d1e5e533fb1c3b0a
0d407db1beef53d24
0d74bcba2e66238e4
0e3cfc29ada193564
0ee42c42fd4bd2708
0fe99c402d3a4166e
00e2acc9cd7f004a8
013e7d89fe273fad1
01859ea8ae922f1e5
019e8f5a1f4fbf0b8
013fd0202fc74f0cb
00e3f079c0381f022
00a930c6e03b4f567
004fb0b57fd0af9a6
001d904b2f6bffb6d
00752fe76f20afc76
00ecff8d1e471f3c5
01cb7f90bde1fecc0
02514f915e1b8e229
02e5901d9e134d4ab
034040c61e66fd1af
032de17d6f0c1cb49
02ec62050f7bad01e
0262023f40061d41a
018c525240cd0dea1
00f0121ef0a2de96b
001851cec0916f516
0fe9e0fe1005d0635
0fa6b01b1fc400f90
0fe3df6cdeff41137
00284ed36ec2e13af
00709e72ae57e11e9
00f23e3cae01b0da3
01299e1ade05d0ab9
01696e779e62306aa
013e1eadbe9bc08ec
01176efcff0670740
00cdbf18cf51808a5
0043af278fadf0fa9
002bcf0c3faff12e0
0fcfcee10f9b315bd
0fd05e9d2f256157e
000a8e53aee09151c
00478e53de94811d5
010c1ea77e6b2061e
01356f0b6e4d40064
01951f98de6fdef4c
0210504f2e8b6e63b
01d8b0b0eef69dba5
01e45185ef608d635
0184d2430ffe4d0bb
013e929930455cae8
00b1f309c0458cf3b
0094d2efe0ccad326
0034b30e40be9d137
001d932640bdbd25b
0000d32400c11d397
000f52ac50813d3ad
0030b2e11067cd545
002a92a1808e9d8ef
000ba2a130624d7e7
0018c26ad0a1cdba9
0fdf927160a53ddd3
0fc5022250bf9e3f2
0fd191f990ce4e9ba
0f94519bf0e2fec0e
0fa0a139e0929f582
0f51d0e390c52fdbd
0f335072d0b6a058a
0f59a0022074c0c39
0f577f6bf05f60c20
0fb12f2d802de147a
0faeeec8efdde1630
0fe4eefa6fcb817f2
0fd31e8b4fa421833
001d7e86ff3a518b2
009cfe866f7c414bf
005d0e94df67a1365
00a76ee73f3d90eb9
00c83f50af7420314
009b2fb4ef8a7000d
0083e02fafc40f828
0021003cbff9ff2fb
0ff2f0bcb057feedd
0f73910dd09aeea44
0f2c416991106e6ad
0f3361888130ee5e4
0ea501698144ee651
0e6ea16b61732e5f2
0e61317bb1759e587
0e667195e1233e38f
0e52c1ed51399d9dd
0e90d1e331411d824
0e75b20ba13c4d518
0e39226a2194bd162
0df8227ff1b8dd35b
0df2f28f0212bd5cf
0d56225a427b2dc5a
0d05a1be82b91e4cd
0cbcc14252a4eee90
0ce1d09062ce5fd6e
0d2edfbe72712075f
0dc21f3d51ce31081
0e7eeea33149f177d
0eecee4b1091a1e32
0fa5fe06b02661f3c
00557e0bafc4c1ce0
00935e681f8fb1b96
00c66e707fc37158c
00e1def83fc881310
007c5eaa7feb4150c
007c4ee3506de1794
00087eb740e811eb1
0ff8ce17f0e1322d3
00169dc0d0d322a71
006b8d60b068e2a03
00967d3b200672d4d
01064d7a4f83b292f
01828db57f3002025
018d2e796eedc1559
019aff174f00f053b
012f50091f52df766
007bb0bd1fe12eca7
0fb530f770a8ee7ef
0ee87145e15f7e221
0dfde14892050e3bb
0d5530b68295ae6dc
0cdb2030e304ff264
0ce7ff4812fb4faf3
0d596ef7f2965fd8d
0d9cbea0a23ba03b0
0e15ceca6186f0417
0efe2e90c0e64044a
0f7dcf5b807c4fd7d
0f854fb4e05a7f75f
0f871031508e1ef22
0f20d06340d77eece
0efa503ea13a0f1bf
0e84bfe1d1a8bfd9a
0e641f80121760492
0ed8ee99121301490
0f018dafb1a32259e
000f4d561124e38e8
00d71cd5705533f9d
020d4cf23f50643d2
0322ed3f3e5854208
04160de08d9c33edd
0482eea19d08f32ba
04314f45ecdc929e3
03c9e06dad3492074
0324609f4dc721331
026fd096ee7a81155
01e7e0b54f3d71020
015acfdf9f9b812b2
00ebaf5c900791acc
0169deee603231cfb
0167febe1ff0a2454
01a15ec17f6c023a6
0228defc4eef81e23
01de2f88fe9d21807
022baffdde7e207e5
01bf60d37e763f91f
00ac81506ee0ae972
0fbf419e6f90ee2e2
0ec0d1bca0504d716
0e39613bc12c9d964
0d6c10b981a9de07a
0d4e2fd1724c6eae5
0d55aef442613f453
0e076e5fe24ae00c1
0eb15e0641c480821
0f9e0e1e410670e8b
000c7eac900dc137b
00d4cf14cf3171251
01676028cf0f80eda
017c208a8e70304b6
0132e124ee7320073
00c6f1484e990fcb5
008c11875ecfffce3
00851141bf61f04d3
008930c2ef77d0baf
00ec104c4f39618dd
01b770019ef001f7d
01e5dfdf1e65a29fe
02e110091df0a2d60
035b209ccd8352d0d
03b8d152ccc672fb1
040fa2075c4bd276c
0375a28e1c0aa193f
02d6e301fc5bc0d4b
0202a354dc80703ff
01209328fd135f8e8
00a552ecfe18ef1ff
0fd5c2636eed8f0fe
0f58018b6f83df05b
0f4d20e5efc9df274
0f5b1088402f7f8c3
0f93e00af000ff8cc
0fbb0ff84ff6afae6
0fb5afd42fe8af951
0f93200b6fb7ef0e4
0f5f607d4f68eea09
0edb10d16f9c6e4af
0e3700b13fc23dcd2
0dda30a0effbdd811
0dbb106fc096ad976
0d3f9fff6104dd75c
0d763fa541280dca3
0d84cee5019bee310
0df91ef6e14ccea7d
0e7a1eff90fd4f24e
0eed8ee9b0b55ffdd
0f5d5f651ff1d01d8
0fe33fcc8f6340774
007040910f0d40464
004810ec2e7a502fe
0055a1785e26fffb3
005c6200fe080ff01
0fcfe2059dce1fb35
0ff1822cbde93fb32
0fc6020ebe2a3ffa2
0fbde20dae54ffe68
0fd811eb4e525fff6
0010819d1e2d801a2
0ffda1c73e53d0491
002561ac1e2030527
0fdee1ccce3e301b3
0fa961d5ae58afed7
0fdea1b2fe72dfa01
0ffff1cfdebadf9ef
0f6051476eb8aed30
0f0db1266f66eed76
0eb0c0caef999ece3
0e90007580183e507
0e5f2fdaf06aae193
0e2e4f4e00eb8df1e
0e121eb7912c4df28
0e041e97915cddae4
0e478e53c1ca7d8af
0e748df612182ddbe
0e4f8da5c2246e027
0e5a1d69820c8e39b
0e99dd6282322e199
0edb3d4dd2492e648
0f176d9791f9febd6
0f06ddb6f19c2ecb4
0f3cbdce115e0ef38
0f2c3e13c1274ef4b
0f2b9e7480e0af0a0
0f21beb830825f00f
0f2adef8b0651f24f
0f47cf2220618ed67
0f0a5f5de07a6effe
0f23bf7d005bef293
0f2f5f9310318f84a
0fa6bf85802d9fbdd
0fae8fee1fe900526
002eb01c8f6fd099b
005cc0617f75e0a94
0088d0c74f38b0fb1
005861470ecf30df4
0029c1982ea7a08e6
0fea11bcfe70103ea
0f8671663e95cfb66
0f62c143ceea2f94e
0f12e0b40f64cf318
0edc2011a00a9f1f7
0f145f8750c5fed70
0f734eee3175ff279
0feaee8eb1cd3f357
007c0e32d20edfb29
00dd5dce62381fff2
0116ce4992339032a
01a8fe5f41ec403b2
0178ae91c1e2d05c5
014f9ea761706fd65
00eaee92219d7f5c6
00826e5d61e81edc7
003f4e6b51d53e622
00256d6932659e332
0025fd34b2e64e4eb
001d3cef6330fe671
00afcca193755eeb9
01532c6b03452f7be
01d59cfbe3079066b
02606dd9328c30ed2
02841e7101ce319aa
02406f9100d4a1569
01bab018301101762
0134d0fc7f52c0c7e
00a3d1222eec30a16
0fb8d1451eed6047a
0f6160e81ef3ffdea
0f2100b1bf7a7f8f5
0f203014bfa75fafc
0faf2fdce035bfe38
00019fb0c095c07b5
00c9700a20c9014dd
0155106fa07d41ebc
018e0100affb726bc
018551b88fa0728fc
0156d2476f0f5293f
00f98268eea9724c1
0076627e8eaf71b7c
0ff5d23d4e910123f
0f8e71b4ff0d30850
0f58f0cc7fd33fc38
0f93a01db0c7cf66d
00333efe718a0f5c9
00dddeacb2449fbec
01c86e9d92f3a07bd
02a29ec542eff1196
02f89f4f2300b1cb5
034b7fd882754257a
0326405fb1f2d2153
028100e7612991f63
0210011fd062f188f
0164614c902f60eb9
00cec08f7fe3b04ec
002c8052c0491f6f3
0fc49fa8b0bcff4db
001beef60103df13b
007d6eb86155df577
01127e94e1a69fb04
018b5f15419910931
01a93fb1014c0177a
01bea073c0b6a1de6
015201608fece2558
00ddf233eef1626b5
0fc8f2ac3df7f2482
0ee592998d4121d7f
0e41a2ae3ce9c16b0
0d8a01f74d1940a84
0d5681ad8d5f70278
0d1c70f9dddaffb44
0dcc7079ce878fded
0e8c103f9f327047a
0f1b30574f93f0b6c
0fee10c31fa3d18b0
00172163af8bd2360
0010120c8f56728fd
0ffbd28dff4242bc3
0fe1e2eb0e9222bba
0f35d2e79e3eb251e
0eaa22985e49d18be
0e32d2228e5f10e89
0e6e11629e9cc04f9
0eae60b3af2ebfcdd
0f1ce014dfdeff975
0fc59f86d0a87f7b6
0063ff37b157efda3
01186f6261c030092
017d8fec61d1107ca
01c1a054d161e10b5
017a50c540ea0129e
010f8112105b31343
007b01425fae1108a
0fb2113f3eeb20673
0f32f09e7ebd2022e
0e8d40238e6bcf8e1
0e68cfa19e7ceeb86
0e535ef89ebb8ea16
0e7a8ec7ef191ebe5
0f457eac7f616ebd0
0f572e6c3f740efeb
0f90df101f842f7ff
0fbd4f58bf5a6fd5e
0f612f953ec80049d
0ee110549e28e0e75
0e7380702de5e0d06
0e1a8095ed71d0bea
0d746046dd5470800
0cfa405c8cae90503
0cf47fe90d0a700bb
0d092f69dd3f8fabb
0d43bf5adda86f78d
0da2bf1d7e354f9d6
0e3f4f169eafafbd1
0ed8ffa17f396fdaf
0edb2f8a0f34c0457
0f255fe0bf5ff0821
0f461028ff5c40d16
0f3320a28f0f70974
0f4880a4df59f07c0
0f20e0774f3090649
0f37703ecf39e03b4
0f24effd1f573fb31
0f739fa71fb09f5a6
0f70ef4a2fc78efca
0fd4bf3530013edcb
00327edd10307e879
00adbe8f20874e80b
00efeed4b086ee7b0
0112fed860cc2e8bb
01518ebd10a43e537
00e60edf009b9e97a
01083ecd4072ae540
01197eb65009be984
00f26e9b7fe2be7e2
00969ea47fd6ce416
0094be757f8d5e760
00585e866f86fe439
001d7e331f5c8e420
00171e4ebf6fbe3d2
00141e34cf407e911
0010ee386f037e529
0fdcce1fcf214eaf8
0fbfde46bf1c9eb35
000fce654f0feeeed
0fc44e792f32ef1f8
0fd9eea8bf3fef45a
00112f17bf377f9b8
0fd53f589f7a8fdb7
0fa1dfb6ff94e0022
0f790fc13f62a0662
0f709fd5ef79303a0
0f4b6ff67f6fa06bb
0f340fba0f34c04ea
0f358fe29f550fe22
0f71af886f806fb7b
0f831fa5efbe1f785
0ffd0f8b8fdf4f3ca
005e4f814061ceffe
00ed0f61b0eb5f20c
01667fb1814b9ec9c
01dac00cc1ba5f049
01c4304a31e30f354
01fc708242135f418
01d620d5d1e63f4bc
01d460c8b15eaf5ae
018fc0afc1359f032
0186107671039edaa
0192200e20f21e9ef
018c3fb3b0dabe062
01ceaf51a0ccdda29
0232ef32c13e4d7c7
02a43f24619bed537
02f11f7f21cbbd939
02eeffb3c24fcdfd5
03016016121fce6ac
02851073c1f2af3f0
020d3115f1abbfa11
017c012d61334051e
00a5511fa075e0841
002300c2801f7090f
0f5690823f5b50b3f
0f3770015f0e20a0b
0f3bdf826f10ffd01
1f878f4a2f4abf917
