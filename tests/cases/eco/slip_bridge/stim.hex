207d00100f8300200
00ac21163fe48108c
01bc817010b9008e1
0241b1b740d60fc65
02a6217e111a5f834
02b34145d062ded28
029180b500023ee93
023a30596fefdef9a
018ed017cfc47f5ef
00e8ff891fc19f97a
00255f46efc2ff8e0
0fb00f242ffbcf6f1
0f231f248fbcbf48c
0f13ff551f908ef92
0f165f6ddf3b6ef69
0f11cfaa1ebf1f2d1
0f603fdcbe996f8da
0fa30fc93e9b5ff6a
0fd72f7aef1a4043b
0fba2f6c5fd1e0696
0fae1ef43091004cc
0fba9eecd0fff00e2
0fa16eae917dbf3eb
0f65feb0018c7eacc
0f369e94819d3e4e5
0f59bf001180fe0d2
0f8cdf6361480e09f
0f96b01670ecddfaf
0fb5b09c8093de463
0fe6e14b70481e92c
0fe461ac0ff03f11a
0fe9b2019f9d6fdda
0001627adfd700c07
0fb4625bbff8b1c4a
0f72c239e089b2270
0f4091ea818c92c95
0f40c191525022b91
0f46011ed2f401ecb
0fbbe09e833a70e2c
0036701752d3efb5a
01152f9bc2165ef5b
01ae2ef7204c2e6aa
0267ceb81f227eb68
02c79e2a3ded0f752
02ed5df23d67e07be
02cf1db68d9111c7d
021b5ddd0e256281d
01757e056f18f2b45
00889e3a90303274e
0f7b1ec290cdc1ce7
0e8d8f3e3123d0e64
0d97efc110fa00298
0d357008209c9fbf0
0cf420a2d0323f64d
0d3e3128c00d7f94d
0d8d41334f97efc1d
0e39015eaf827fe00
0ef6e1411fa840080
0f90111bef8fe0109
0ff070cb5f92c0211
005aa09aaf4e3feec
00a0d05c8f1ca0528
00727021eeded0991
007fdfedceb470f13
0052efeaeedc71465
0054dfcd7f1771400
002abfdcaf52a1001
00913fde9f71e0e12
00d6d033ff90a049e
013650326f762fd30
0156104d2f6ddf8f2
01865066cf71df581
0196f075cf1f3ef93
015f60809f2edec00
00e560b4af307e8b8
0048e0830f543e480
00163084beec7df2b
0f96b061deb81dfb3
0f15f0297e5fbe4d3
0ee99fac3e8e6ef45
0ee6ff3b5edcef900
0efb5ef79fb7f033f
0f837e2b908f3055a
0fcb1dc751b7805a0
0ffeada8f24a2fb65
00461da3029caf43f
003d6de862894e6b0
0ff9fe97221fedf62
0fc88f37d1190de1c
0f96f01b905dde372
0f7e11001f777f0e2
0f2101dacf40100df
0f043278cf7800d3e
0f0552c93ffae144b
0f5db2ff40c05163f
0f860297411061081
0ffb41f7714f905f6
0062715c7101e01ef
00a0e0a700a94f9f9
00bd5ff1c01bffdff
00cfef2c7ff97fd6c
00a9eeb9901e0028a
00a24e92d031d06ae
0051aea7708e0073e
00030edc80e200505
0fb96f1eb15ac0044
0fe26f79a1329fa42
0fdbdfcab0ee2fabd
0fe98fd9d0b8dfa28
003eb003706f4fe01
00b5003350248042f
00d6a015a007c06a1
012a7fe64ff4a0cf1
01370ff85fd7d14b8
01128fe6bfee819ac
00e5701bdffc11fa7
00928016902e021c6
0051501bd02a52360
0faa20108066721ce
0f5b703500c001bd6
0ed1a03340ba411a8
0e816fc440a5d088d
0e4e1f60a0153f986
0e2e0ed8af378f103
0e277eac4e210eb55
0e6a8e708d487f19e
0e899e83ac86cfabb
0ed4cec7ec8d406ce
0f446f7c8ce9e1588
0f7c60116e1831e17
0013c1085f6031ea5
008471e1a0471112c
00f5a2a1510430425
01573318b14d4f098
0189d31c010e8e1d7
01cc72fc105dfda88
01c502639facfd84a
0188719aff3a6e258
016820652eddae93b
00f00f9d8efe1f567
0068eea82f5ddfaa8
00255e0b3f8e9fb34
0fadedb3efbd9ff1e
0f9a8da0efd34fe32
0f782dd30fba900eb
0f5f1e27cfa49fe22
0f73deaa6fba6044a
0f8baf027ff1e05a8
0fc37f73802d207b7
0feaffa1a0a660241
00371fe0b10dafacd
0015cfadc00000000
00114fbdd00000000
0ff9af94900000000
0fba4f92000000000
0f914fd8400000000
0f97103d100000000
0f44e047c00000000
0f1d00c7600000000
0f249151900000000
0f4031b5c00000000
0f0f61f2200000000
0ef601a4900000000
0f3e6185700000000
0f201136400000000
0f5a60d6400000000
0f7aa03de00000000
0fdb8fd2b00000000
00384fd8a00000000
00d8af95800000000
0184af8e900000000
021fef8c500000000
02854f97e00000000
02f63fa8f00000000
031fdfbbc00000000
02cd4faf800000000
025c9fbaf00000000
01664f56800000000
007dff2a800000000
0f39bebd100000000
0e2bce9aa00000000
0d63de93500000000
0cae3e8f100000000
0c55aedc200000000
0c65df71b00000000
0d2abfaf900000000
0dca2004300000000
0e97d0ead00000000
0f862132100000000
00803124c00000000
01121107600000000
017bb117600000000
019a80f4a00000000
01624086f00000000
014f5083300000000
0117b067700000000
00d3604ea00000000
00982033e00000000
0075b069c00000000
00796074c00000000
00679066e00000000
00732072b00000000
0055706a800000000
004c206e100000000
00105035600000000
0ff89ff9400000000
0f98cfaac00000000
0f5fef6a900000000
0f4a4f27e00000000
0f5bef00000000000
0f5f1ebe200000000
0fee7e9b500000000
00605ed4500000000
00be6e8d100000000
00ff5ebe500000000
0135eeced00000000
011f2f2c600000000
00cecf76c00000000
00593fd8300000000
0fba0050100000000
0efa60bf800000000
0e306113200000000
0d96815b600000000
0d72719d500000000
0d6311bc500000000
0dfe4198200000000
0eac8148500000000
0f82e0dc400000000
00307058800000000
010b3fe9f00000000
01a75f8bd00000000
02182f4ac00ac06a5
02033f1c300620c1b
01e29f07b05060b6e
0185ff1c605e607f9
00ea0f5d9090c01ec
006cbfe560804fb2d
0055100dc0350fd20
0fcec06b6fcccfcae
0fd240b18f9aafde3
0fdfc0c47fc1405e8
0ff950b8cfc910b39
00477066100611326
006c2038405911334
00544037f0af51564
00357fdb20f03141f
00151fa5d12bd1403
00040f91010531007
0fac6f68e0ff60e2e
0f655f3ee104c0a88
0f2f2ed9b0b7706c2
0f19aee64033affa3
0f404ebedf954fcb9
0f1dbec4eeac2f90c
0f631eb65de19ffe3
0f95cea74d3330887
0fc8fef15d03c144b
0ff3bf616d3c3233f
0fe44fe81e2792943
0fa750b19f27f28c6
0fd0c17d504961dc4
0faef21310e700bfc
0f7ad2e921296f7c9
0f7ed36000bbbe204
0f9d935480119d4f6
0fe3331f1ef41cf70
005482628df1fd175
008b01be5dc25e0cb
010870997d95ff041
013f3f7feddd9fb85
0193ae292ea190493
017e6d6c7fe780735
018ddd00104c90473
01653ccd90cf70012
0134acf640f39f957
00ba5d84c119cf96a
00056e4870e1cf5a4
0008fee6c0da5f4e3
0fc3bfb0d0fc8f627
0f8b0058a0df7f618
0f4e009dd0c0ff10f
0f4760c41081eec3d
0f27c0b47040aecdc
0f0330c84f8f5ebf5
0f47a03bff100ef7d
0eecc04f5f0e5f42b
0efd2020ef12bfef9
0ec0703ccf2ed0227
0ebe70495fce205d4
0ec97068005f80704
0f0f109870ad80434
0f1650d9411950148
0f7270e5c150dfcbc
0f8e80c3f18d6fc4d
0fc2a06f41b4bf9fd
00209048f1ce4f596
00ab401821f12f21e
00d0cfe6c1d8bef23
013bbfdf11780edf2
0153dfdee0c8ded4a
01b28ffc1028ff2da
01f130615f754fe32
01d250dcdf2a40ef3
01fda0de2f22a1ee4
01ca70f76f97c2f6e
016280db606fe3764
012a2062c163838a6
009540279225a2c4d
000b4f376279b1a22
0f592e7f521b609ae
0ec8cde041449f89d
0e226d256fedcee09
0dc62d261eb3cec62
0d7c3d3a6dcf7f723
0da44dd4cd47002d2
0dc12e756d5cf0f2d
0e464f3d2dd511a22
0eef404afe8741a81
0fb35136df26f16fb
0048c2071fc810fd4
00b7a2745fec30721
010c0297d0322ffb7
0133a260bfd03fa5c
0132a2220fcf2f9b3
0103a1ad8fdb4fa55
00ce00ecafd2afa17
005fa07e6fc97fa29
003860018fe5dfda1
0fdacfcbdfdc1f95b
0fcd5fac1f94af9fb
0fca1f716f5cdf966
0006bf91ef4d5fc3b
0fc6afb5df3ce0288
000acfb88f13902e7
0fe47f832f1d80374
00228f61ff2f1ff19
00466f625f0f0ff15
00117f3d6ef0afbba
00261f455efd5fba3
001e3f60aed3bfa3c
00499f283f31bfff9
00a13f763f8ba00cb
00c32fc9f0230fc63
00f70fd540ab8f5d0
010ee015a0f33e959
015b0069a104cdf85
010b6071d0b89d338
008f902f4017cd252
0fff104a5f5d2d6c8
0f2f101b4f0a9e352
0eb50fca9f115f0fe
0dd82f948f6880395
0d6a4faaf055b0e4f
0d389fa5816fe1555
0d49df9f8268c0d77
0d98efcab2d4808ba
0e537014e2bfcfe39
0f69a05d22576f562
0057a0ae81ac5f314
012fb0c0a0fd2f373
022990d53052efbc0
029f70e76ff8004e9
02d140bb101140d18
025a60b3602311096
020e9089c036d0d8c
015de0a2404d809db
00c0a050504a308aa
0008c0097fe3a0939
0f40200e2fa7907c9
0f20cfed7f8d40d0d
0ef6cffd5fa9c1072
0f130faadfcb513e0
0f5d0fbe8034311a9
0fa43fa0507bb0e72
002a6f6680ebc09a6
00503f3440e310583
00645f20d0d31ff45
006caeeea0c97fcbe
00375ee930524fbc6
00027ed2e04fafc43
0ff96effdfcb5fec0
0fb73eeebf8780229
0f9cdf288f414049d
0fad5f4bded1d0c15
0fb73f825e8cf0ddd
0fe18fbf3e618195f
0fc2e01dbea8421d8
0fb7a0206f09e2944
0fa3d0b63fdbd2aec
0f5941294084d21fb
0f1d8147111281336
0ea1e1bb61299ffd6
0e6ec200909c0e9f5
0e2a91f62fa5bdaf8
0e6f52164e558d4fa
0eed52021d34dd7b0
0f5081798c7c9e4ff
0032a1210c4f7f7fa
012f709a8ce6306a2
020a3f9c5dc04120a
02b7ff003f3b012bc
03435e71907090c6d
034b9e16b1256fefa
031caddb719acf5c2
026b8dc6a18fbe4b3
01d5ae06e1631de0c
00c94e71c0d03dc40
0fcd0ef6704f9deb9
0eeeffb170070e4a4
0e385ff0201a0ed6a
0df1d05f9fd27f069
0d5eb072bff5df3f9
0d9b007e1fd0ff747
0ddb907d1fc79fcde
0e33c021cfe380160
0e846ff4bfcc608e5
0f086fe1e015c0c7c
0f4dcfb21069a0b9c
0fc08fec60bd00a96
0f9fe014b157d053f
0fb1f0412140ffd6c
00267075f11f5fa33
001450c5212f7f222
0059f0dcd0d2aee57
0081c0ff208ddee37
00d480d7805c2f01a
00f600b1f079bf20c
012210bd70621f33b
0157805e30596f4f1
01425051c05cafa8a
011ff08e502a6fae5
00d5209d9ff5a07f6
00de908fafff60ee7
009450bb205cc1c48
004cf0a87128323bb
000b509cd1ddf24f7
0feed02fa256e2085
0fef0f9982cef17d2
0ffc3f17c27a70a9e
0fe46e61f1efff9bf
0fe51d9ef0d7ef344
0fec6d24af5cdf311
0fa6acb7ae554fc37
0f9b4ce1bd7d80c04
0f84dd7c0d6f31b58
0f671e145db4027d1
0f1bdf46cea232e84
0f28a042af8122bba
0f00917e6ff991d7f
0f15a26bc06710f59
0f5162f8d04d302d9
0f5a9341afd2cf665
0fa392fa4f694f255
0fca22a02f180f0fc
0ff9b1e7fee05f1f7
000d4128eed96f6c1
004da03d2effcf885
0045ef7a3f3d0f92e
003a6f013f4f8fa13
00377eaa7f8a0f709
00664ea9af923faca
008ceed7ff8ecfc65
008cef034fa24ff1e
00a8bf4b6fb29016d
008cbfca4fb5902d3
00b8ffdc3fb960072
00953fe0efaed009b
00a150242fc4ffd7a
0092efed2f98cfec4
0063affb8f807fbf0
004c600cff9d7feaf
001b601dbf9e1ff5a
003f7fedcfed4fcb1
0050006eb04f4f34f
0ffc6074f07d7ebb5
003d808a203efe440
0023f075af91edc1f
0fe5c0345f18ddbe7
0fdb9ffe3e76ce23e
0f6bdf85de530ece7
0f2b6eff3ec49f92e
0edb5e8a0f8830669
0e5e6e19208240d31
0e406e3a11b2f0e2a
0e611e5c72b770228
0e8d5eb4a331ef42c
0eeb6f7272df4ed72
0f67f043124abe0db
0ff650f5c1803e0da
00a011ca508eae866
0111f28e40114f52e
018fc2aad007201d5
01b2c294dfea61031
01afd258903891770
0191b1e7a0cf31b51
00f8d12680adb1728
006a607cf0d0e1540
0ff86fb970b5c118a
0f7bdf07b06b41179
0f5efec9b05361443
0f583e595045d116f
0f739e491047a115b
0fd50e5e106df101e
00120ea4909d10748
00813ea9a0b7d0474
00e38f0570122fcef
0103af49fff20f7dd
010d5f6e8f6aaf9f8
00c0df99af4b6fca2
0083ef895efd90046
00293f9dff0740800
0fdc6fa12f3bc095a
1f66bfb24f70b0e99
209d0ff000bb80200
01bed08551f600e8c
01eecff1d170a0858
01cf2f7a114640649
017c5f11d105b030a
00f39ec450b1c02ab
00c5fedbc0231034b
004d5efbdfd4f0640
000dff388f76f03a9
00265f8c7f06a057a
00367fdb6ede906ae
007d1016fea6a0ccd
00d3b00f0e83f0e3f
0130dfc9ce8da1048
01564f3d4e9fe131c
01625eb40ec3e1698
0126fe4d5edde1458
00afbdd48f086160d
0ff33d942f71811c7
0f396db43f9dc0d0b
0ea0fe061f9870b58
0e034e9aefa470531
0dc87f5ecfac9fd82
0dc22019bf866f7f4
0df220cacf9a5f363
0e9b918c4f747ed6b
0f3511b10f2b4ebd2
001951c32f0e2e52b
007b3169bea99e408
00f49123be3a9e664
011fd097fe1b5e805
0113eff51de93eb19
00c0cfdb0db63edd2
00ca0f9d0d9f0f2cb
006bdf6abdc63fdff
00529f66cdc75ff85
0043dfb7ce208087d
003adfbbce26306ef
00729fd39e8a81178
009a0fcddec01116c
00d87f6a0f30715b0
00bf0f34ef8761644
00b7be96cfc3a13ef
003dbe32dfb6c11ef
0fcf3e39001e50e4b
0ef91de9701090d99
0e9bbe3a002490b7c
0dcd3ebe302040699
0d967f5a9ffbf0450
0d89a00dafd5d0251
0d7851122f9850597
0e318197ff478066e
0ec54225df24c0a1a
0fa4b2572ebcf089c
005f7241be87d0f3f
012551a5ce71f10fb
0196011a9e828153d
01e80082ce8771da5
01c80fb99ebe91ed6
01885f55df05c2217
01263f064f14e29cd
00a2feda7f751281b
0036bef39fbee254e
000e2ef3a029a2742
00048f3ed09732493
0fe24f4530fa821de
0feebf65c13221cf2
00399f2ea1956183e
0040eee3e1960140a
0022eeceb19e41003
0fd13e7d71ba20955
0f434e3111b890557
0edc6e327153bfe30
0df1de78b1440fddf
0d93defe010ccff94
0d60ff8af0bc3fda3
0d08e066d0b5affc2
0d248120c0b4301c9
0d9b51a7c0ad70849
0e592214e0a7f0d6b
0f0792586094e127f
0fb52252a0ba7136c
0049f206c11511a60
00c5014ca136e1d96
00eab0f9b17021ced
00c9308431bb51e8c
006a6044422401fe4
000850324259f1c4a
0fc090297266019b8
0f87007cb2a691730
0f5060c232770136c
0f967139727a50e53
0fe4b18ef25870def
0038419aa221008d6
00ce0172c1c3c02ec
0134e118315dc042a
016f70830128601c0
015c302f20b26fec0
0128dfb7203d9013f
00b11f77bfc8302a2
005aef524f84303a5
0f851f50df3ea09fe
0f46bfa6df23709f4
0f5510424f1e012cb
0f30f0d0cef4414e1
0f61f15b1f2a11565
0fa0d1d34f62817c4
006ae1db1f5851817
00e9c1c5dfc641590
0145a1725fe4b13dc
01aad0e3c02830e96
01951086f02a50b12
019d900820a5905a0
0153501450becfe76
01173fb2a0c14f7e0
00d8efd690be2eea9
00b2e020109d0ea2c
00dba054308aae60e
012b709190467e3f5
0174409080311e2c6
01e79081dfeade0ba
0258c020cfed5e089
029ebf777fba0e359
028ebefb1fa1ce377
02663e321fe06e888
0221dd966fdbbefdc
0162cd03e029ff19b
008f2cd1104a2f59e
0fd63d07407ecf5a9
0f204d3871002fae7
0e7a7dfd816efff3d
0e5dde7cd1ef001a3
0e592f35423d3feb9
0e92bfd4927d6fc03
0ee6302362c6af99c
0f40104803134f712
0faf9048f3227f45d
0fae6fef931a6f1cc
0fdf7fc69307eee08
0ffe0f8312b01e902
0f820f3be26f7e8cc
0f5d1f64e248ce941
0f2def59f1b3ae933
0ef4cff5c160bebd4
0f1c303e91169ec42
0f48107c50baef03c
0f9360bfc0828f64c
0ffdb0be3032bfcd1
006bc084501a00203
00d8002f7ffaf0289
00efcfa62ff54091d
00dd6f24300700cc3
00982e98203f80ab2
00009e7af06be0efa
0f40ee77309760dfa
0eb1be5650b1e093a
0e2f1eeab0c240b58
0deacf9460b5e05dc
0e0c004350bc300b5
0e0470e0c0acefa41
0ea6515660928f500
0f0231984074df2c1
0fc0d17400049ecff
004c412d4f92fe9e6
00b6e0b0ff657e740
008d90567f3d6e6ef
00892fef6ec62e577
002fafa48eb68e88d
0fe5bf738e557ebce
0f6d1f910e203ee15
0f272ff30e380f411
0f0e905cbe1d7f7e1
0f1e20b33e671fe99
0f7930fcbe59000ac
0ffcc13bfee28050b
003d01082ef840656
0087b0dcef5f10908
00eb207f8fd6b0750
00c05005603c60862
00bd6f9f2079704ab
007b3f6dd0b19048b
001acf5c40b10fd34
0f9f5f6220ee0fc22
0f4f0fb760fb3f8dc
0f4b400200fabf2f5
0f7cb04430a6ff13e
0fb1a0c530790f0f5
001b5106a05e3ef84
005750f4b01d5f105
00f4f09b6000ff17e
01246ffd4f85ff3e9
0129cf597f735f64c
00cb8ed44f3b1fbe7
00656e923f3d6ffa7
0f912e51ff77b0461
0ed3de59af5a407bf
0e3eceb00fb870bd0
0ddbcf3f6ff960ccc
0d7bcfe9f03520e35
0d7900cab07f30c19
0dedb190f0bbc0a77
0e58d224f00000000
0f08b25dd00000000
0f886270200000000
0040321af00000000
00cab1bae00000000
00d0f15ba00000000
00ed810a500000000
00dd10d9a00000000
00a450bab00000000
008da096900000000
007b40ed000000000
00a16127a00000000
0128612d200000000
016480fc600000000
018d30bb100000000
01eef034900000000
01c2dfa7b00000000
01c46f15f00000000
01997e94e00000000
00e20e14a00000000
00227e1ca00000000
0f70ae5ff00000000
0ed6cec3400000000
0e57ff80600000000
0e541010900000000
0e7590da700000000
0eed31ce300000000
0f898246f00000000
0056d24bc00000000
0149022df00000000
01bea1bb100000000
0244b0fa600000000
026f9072400000000
024ebfe4200000000
02140f51b00000000
01cedf19d00000000
0177eefd800000000
01375f0c700000000
013b6ed9500000000
015cff28900000000
0153af33100000000
017c5ea1500000000
01574e88e00000000
015c2e1a400000000
01083dcd700000000
00bc6d11100000000
00136cd6100000000
0f457ce5900000000
0e9acd14500000000
0df8ad83900000000
0d899e28000000000
0d45ff03000000000
0d694fd9e00000000
0de28099a00000000
0e3ff0eac00000000
0edc7123f00000000
0f7e30f1c00000000
0ffee0c9b00000000
001b5052d00000000
004d4fdfd00000000
0ffe5f96700000000
0f6fff33500000000
0f5a2f52600000000
0efd3f83600000000
0eb5cfdbf00000000
0ebd0046100000000
0effb0a3200000000
0f7490e3900000000
0fba911a200000000
004b60d0900000000
0073d07b400000000
00a7d016800000000
00529f4b000000000
0026df0da00000000
0f90cee9100000000
0f17eef4f00000000
0e8a7f4dc00000000
0e4c8f8d600000000
0deb4036b00000000
0de7b0e6200000000
0e50f135800000000
0ee391a5500000000
0f5a01bcf00000000
0fb861b5200000000
003a2175c00000000
0068d126000000000
0063f0c3100000000
003d809dc00000000
0ffb2092400000000
0fae7086300000000
0f6ac095d00000000
0f79b125a00000000
0faad18d400000000
0020f1c9000000000
00ba01d7c00000000
0163a1c8b00000000
01bd8151100000000
023cc0c9b00000000
0270efeb500000000
020e1f30100000000
01ce7e883f6b40285
0128be277f0ed038f
0083bdf63ec3805da
0fb55e2b5e58f0a66
0f1fde733e3cf0863
0ebbbeca1e0e80db2
0e8d1f7addfe31316
0ebfc000de4411886
0f0a80827e1d31b59
0f6db09ede5871eca
0fd480b6beb331e3e
0ffe00832eeef21bc
0031b05b6f7ae21ba
00260043cfe5b21b1
0ff99fff901761f05
0fe16ffb907a11938
0f807011b092c17c8
0f33607550ea71312
0f4b10d880f970ca8
0f82c11d80fc40749
0fecc175d0d89043f
005c9191b08df0617
00f31182d0871fe1e
0191a12b2017f0102
01c8e0b22017fff42
01f480065fcd0010f
01c62f67cf94b06a4
01687eb98f7830537
00d5aeaedf8140c1f
0031ee9caf8ff10a8
0f960ebdff8dc148e
0f100f335f864180f
0ecc6f991fe3d1c2a
0f0350672036b1d66
0f4860b8c07e71de8
0f9be140f087b1b8d
0052514ae0fc91ccc
00bee115310c715cd
013360d3a13f013a6
0135f03bc14f70f25
015a2fbb31535074b
01079f60016290015
00e83f05e1002fd7b
00749f3750e06f5cb
0ff1cf7430c11ef93
0fbb6f85f070fee9a
0fc47fd3302c4ec72
0ff25036cfb4fed04
000a7089af804ec5c
00a46076af3b0ed11
00ea00488ee74ee8b
014210195f126f664
015f5f8beeeacf5ff
014b3f1c3eeb8fa88
00fd8ebe0f515fef5
00887e434f440fe3d
000cfe951fb320213
0fbb0e81d00e303be
0f62dec2707050324
0f3a2f72c0dc9010d
0f716fc1d12f001b0
0fe3f02541364fcd3
002a3ffad1376f9a4
00b83fd4e1790f42d
00eadf92e1826f54b
014fdf2f8153eefa8
00f67e5e412cbed75
00bd7dbd311b5ec86
0005cd6270d82f287
0f44cd42e07c1f13e
0e92dd61b0541f4dd
0dcfdd8cb0344fd33
0d4aae76efead00d2
0d059f0d2fda40af9
0d19dfe51fb7f0e06
0d4d308e1f8de16f3
0dd810f28fbb91dd9
0e2bc157cff69253c
0ea7915c9024426f1
0ef91137f06b82d66
0f6750e820b152d78
0f6400c1d0c912eae
0f5f80b0111863194
0f5a00b55144e2dd3
0f4140dd315d52872
0f3d8113d187b25b5
0f2bb10d613f0218f
0f9751a8014b01c15
0fdfd19e0137e1926
00780199b0c521534
00f52162f0713111a
013830b7100e7105a
016b4018202ab0f8a
01346f63afc470d9e
00c4dee68f3a00e94
0013de7d6f4751029
0f6a7e8d1f22c0fa2
0e9f2e983f0f2127f
0df64f3cef382164a
0d96d0257f4a61544
0d5280d08f820168d
0dc981a12fefd16e8
0e1c6230d02d415ae
0edec2d020a0e10de
0fbf430100fb20e33
0044b2e3917780a1c
00f9d29a51bac042a
015a920f71e83fc3c
0196316ec219ef8d3
01a2f12822190ed89
016ee0acc2270e991
016ee0b4f205ae2ed
0142f0afb1f7bde58
016760d501c90db28
016b40b7d17fada5d
018780d3a1935d5bf
01e1208c4146ed6ea
024aa03371011da41
02576fe270f73de88
026d4f1a20f90e047
01f33e7bd0cc8ea41
0189cdfa90fd4ea52
00f87db09118af051
00447d75a1278f6e8
0f5aadaa315e8f633
0ec00e39818aaf9b1
0e56deb7d1f42fbab
0e601f8c32216fc48
0e6a704512527f963
0eb890f512a3ef4d0
0f42512022588f45d
0fefa13fc2704ee90
0065c12e12310eb7d
00b860bcb2060e96a
00e0c03f4199be715
00f89fef517ade3c1
0091ef8b01327e525
006e5f7580bc6e2a4
0fe86f6de0463e687
0f983fb35ff07e8db
0fa570104f611ea77
0fd02066bf23cef91
0003a0ac2f25bf627
006680d86efadfb29
00ec20c1fef0ffeef
015ab060befb101f6
017f4fe84f7790678
01a6af7a5f8490461
013cdedd00008047e
00e83e7fd007705f6
00458e49504b801f5
0fb9de1c2054e00bd
0f4e8e9a50a60fdbb
0ed74ef660e52f6cf
0ec46f88f0f12f4ee
0ea1d02320d14eecd
0f014085b0d3eeb0e
0f8ac0ab70a10e50d
0ff1d0adf07b2e34d
0049a06e602c5e3f1
0097302a201dee245
0090cfe79fda7e3e8
006f5f810f929ea55
00067f8b2f4eaebb0
0f8f3f70ff274ecaa
0f621f7acef19f538
0f2a5007eef4af7cd
0f5a109d8f2a7fcc2
0f98a0d0df5c2011b
0fdfe11c9f942043c
0087a17cbfb590843
014a212db000807e6
01b310b1a04e50619
020b802ec062605fb
01febf61f09f50385
01c67e9a00b990263
01537e1600c0bfc62
00dc2d91b0b32f728
0004ed6f60b56f037
0f5fcd6710293edfe
0ead1dec8fef2e85e
0e633e904f957e5a4
0e4c2ef89f577e5b7
0e811f7e8ed3ee263
0e988fe40e96be354
0eb9bfe8be54be756
0f037ffa8e016e8a9
0f660fcc0dbbcec2b
0f203f75cdc18f067
0f04ef878d9dcf3fc
0ed19f83cdcd9f6e7
0e4b8fa55db50fbb6
0e0caffb3e246f9c7
0df06059de67bfd10
0e22b0ee5eb1cfbe5
0e50f1721ec6ff92a
0eef71d9df499f6b1
0f7591fb0f576f64a
002731e3afab8f11b
008d517e6fafbedef
011bb1079fcb4e625
01169081dfcdde51d
01082fea3fdcee462
009fbf4d7fd09df12
0fe59f4def842deed
0f518f28ff692e0af
0ed52f60ef3dae005
0e956fe6ff103e419
0e3fa08eaeeece771
0e7241133f071ea94
0eced1a53ee57f550
1f2fe1f6cef19f91f
20bd00400f8300200
018b5f6220e89fa18
02230edb510bdec4c
01e72ec530170e92d
01fe5ea91fd03e6dd
0182af349f437e639
011dffd97e669e434
00d0004aad8f0f446
003250ebdd0f50d74
0f74912d6e281271f
0ee991047ffd02c40
0eb030c3913371a3b
0e3ed01e50e510a27
0e787f1d60aae0a94
0e8e7e3ad0cbf141b
0ebe4d83621cb0df1
0efacd0f32858f7e9
0f64fd369189fdd01
0ff35db3a02a1d9f3
00624e6e9f514e6d2
00acbf8c3f409ecdc
011810a9bf10aedc4
010d21721e73bf617
0112e2277e3d30254
00d712a3deb28134e
006cd28f2fa61130b
0fd25210e03f70982
0f32712d6fd1d04e3
0eb6107f1f76e0c0f
0e463fa87fdc9157d
0e394f6570e6e1158
0e84ef0b6147801ff
0ef3ff2a209a8f975
0f77df44301bafcec
002b2fb88043d0638
00abd022c0d8a0387
00b9c09960eb0f89d
010d40d4a05f1f09d
011b90d52ffe4f69a
00ba308110617f79c
00479043d0814ead8
0fafbfc64f8c5e205
0f82afaace4cae661
0f726f30fd686fd90
0f7edf265e1eb154c
0ff22f45ff6851aa8
0075ff9f4fe9c0edf
016e101ebf5ca0cba
01d3c0925f6471a60
023b21106058523f8
0205915521c402069
01c6c16fd2bb70940
0124111a62971f199
006220c271c2be331
0f1c608851056df60
0e418fea202dedb3e
0d840f26bf111dd91
0d94aec34e1a0eadc
0df09e3fbe39dff3a
0e6b6df44eea305d0
0f65bd944f3ae0052
0076bda6ce805febc
01355df6bdec50dec
01b18e708ebfc2b73
02156f10a0ad13496
01cdafb4029501bda
011f6061c26b8f98b
001860e0a111fe9d9
0f17717fdfd58f137
0e4131c9601550349
0da0a1de30ccb027e
0d5271fdf11b4f906
0da0f1a4a0bbdf012
0e00b1402fffeed95
0ecf00d97f48fee17
0f76a084cf116f3ba
006e801afedbdfc25
00f60fe1bf0ea0793
0156dffc6fdc10b41
0118403fc0750ffdf
0132007b60051ee69
00e740cd1e482ef3d
005ef11e3d8830b1c
005d51179e85b2c86
0043e0e650e1d303d
0065608cb27d61705
00c0efc12228ffa12
011f4f2190b76f1e5
01ab8e7af0389ff63
02007de870a950742
02379d9ed1e1effe1
02222dc781c15e1df
01b66e55307c5d58a
0106befe1ef56d535
00927fb3ee1cde0a4
0fa340a35d214eff0
0eba51221d3410cf2
0e06f11cedcf9216f
0d6f6116df851292d
0d16309490a061dc6
0d0b0fbdc0a770ba7
0d3c2eded00000000
0d9bce27600000000
0e26dda5800000000
0ee27d86700000000
0f57be1ef00000000
001fced1300000000
0065efd3f00000000
00f4b137e00000000
011e1233700000000
012d1311500000000
0128c357000000000
00eac364300000000
009752e6900000000
00144225a00000000
0ffdd11c000000000
0fecf009c00000000
0fa6ef62800000000
0ff03ef7000000000
003b9ef2700000000
007deefc300000000
00fc5f50900000000
0171bfe1000000000
018fc03ff00000000
01810039500000000
0123f015f00000000
00b20fe6800000000
00246f46300000000
0f84eeb0d00000000
0f25fe33500000000
0eea1dbf500000000
0ebaadbbd00000000
0f402ddd700000000
0fab7e98800000000
001fdf29500000000
00bdfff0700000000
00fee0f4d00000000
0139e187400000000
011701e6b00000000
00340214f00000000
0f798221100000000
0e8b81a7000000000
0db0310b900000000
0d48a061200000000
0d10cfca200000000
0d5adf55100000000
0df32eeb600000000
0f182efa300000000
001d7ec1d00000000
015f2eff100000000
02354f55800000000
02b03faa100000000
02bf8036500000000
0227307cc00000000
017e90d0a00000000
0065715c600000000
0f877169d00000000
0ee96159700000000
0e9bd133000000000
0e6260f2600000000
0eea406b200000000
0f5d6036700000000
00425fa8a00000000
00bb0f89000000000
012b1f59e00000000
01595f5da00000000
015ebf7de00000000
00aeffda700000000
0015f005300000000
0fd5d025c00000000
0f38a072b00000000
0efd802d500000000
0eeb2fc8700000000
0f390f34900000000
002b3f0e800000000
00945e5c300000000
013a4e22f00000000
01954deea00000000
01c3de16c00000000
01a44ee3b00000000
01558fb4b00000000
007da071400000000
0fa3c10f800000000
0ebd71d9000000000
0dfa2250300000000
0d5c321d800000000
0d3361ade00000000
0d4490e5e00000000
0d967027600000000
0e102f27900000000
0ec49e78500000000
0f814e1dc00000000
0024de40700000000
00b24ed7f00000000
013fbfb0e00000000
0170e098700000000
019a11c2300000000
01965267c00000000
017c52fc400000000
017632d7700000000
0128b23fc00000000
00efc187a00000000
009ec0c2b00000000
009ddf9f000000000
00973ec5300000000
0063ee38900000000
009e0e3d100000000
00798e5b000000000
00bd7ec1700000000
00e65f4f900000000
00c3cfa0900000000
006cffec200000000
0ffa2020900000000
0fabcfb6300000000
0f360f3f300000000
0e9fcea4900000000
0e288e02000000000
0e2b8d8bd00000000
0e1a3d68e00000000
0e726dd4300000000
0efa1e8b000000000
0fa6bf64100000000
00318076b00000000
00ab2185c00000000
00de9279c00000000
00e56305800000000
00b45356700000000
0fff7333a00000000
0f4612cb800000000
0eafc1fd100000000
0e00d14e400000000
0dfd10a3300000000
0e216fd9500000000
0ed2ef47000000000
0fc34f1d400000000
00cf7f0cb00000000
01d79f0bc00000000
02a8bf3d300000000
0363ff59a00000000
0330ffac300000000
02ed8fd6c00000000
0260cfccc00000000
01556fe0900000000
004a3feb700000000
0f785fc2e00000000
0eda9f9f700000000
0e94afb2200000000
0ea5af55c00000000
0f1b6f77a00000000
0f506f50500000000
0fdbdf45400000000
007eaf6e800000000
00838f92000000000
00311faa100000000
0fc98fdec00000000
0f24a049900000000
0e83506c400000000
0dd2d090a00000000
0db63094500000000
0ddb6060600000000
0e58a02ba00000000
0f201fb5a00000000
0017ff39200000000
00de7f22400000000
01a0ef30600000000
024acf52100000000
023f1fbc500000000
020b004b100000000
016f70ff500000000
00bb01b2c00000000
0fe5f1ff900000000
0f1cd25ea00000000
0ea2f258e00000000
0e6d11e0100000000
0e648149c00000000
0eb5e017b00000000
0f0f0f4fb00000000
0fc36e5c900000000
0009ce15a00000000
00b1fdd2300000000
00d48e05d00000000
01207e88e00000000
013f6f60200000000
01073027900000000
00ec20dc700000000
00f6e147700000000
00b7c160500000000
0081215c100000000
0054b0c6f00000000
0075b025600000000
0067bf60700000000
00118eff300000000
00025e4f600000000
00120e96200000000
00038edff00000000
0fa1cf3b900000000
0fc34ff0100000000
0f810076b00000000
0f6bd0d1e00000000
0f2cd0c3900000000
0f0740a9500000000
0e9fa035600000000
0e754f74800000000
0e97dee1500000000
0e6cde5db00000000
0ea5fe32400000000
0f086e5bf00000000
0f826ee8e00000000
00174fb3400000000
00bb708b500000000
013c819f600000000
0192d268800000000
01a402d5400000000
01884314d00000000
0109d2f2300000000
0081e259500000000
0fe311dd800000000
0f3f10d2a00000000
0ee9d02ab00000000
0ee44f83900000000
0f35eeee900000000
0f83aea3b00000000
00793e91900000000
01403e7b400000000
01bebeb5f00000000
02572ede800000000
024f7ed9900000000
02457ef0100000000
01a71eeb800000000
00d1af02000000000
000adef2b00000000
0f1e9ed5e00000000
0e8d5ef9400000000
0e3eaf30900000000
0e523f58a00000000
0e62ff8db00000000
0ed34ff9200000000
0f510021200000000
0f93f064700000000
0fb030b9900000000
0face0baa00000000
0f3f40d9a00000000
0ede1131100000000
0e68e102c00000000
0e266113f00000000
0db1c14a400000000
0e36d10c000000000
0e9fd0be000000000
0fa60080e00000000
007ac048300000000
01887fc7800000000
02790fd3300000000
0325afb3b00000000
0327cfb4800000000
03145fdbc00000000
0295d060d00000000
01e090a8b00000000
00fec12f400000000
00327126500000000
0f80613e100000000
0f4630ba400000000
0effc052200000000
0f01ef8b600000000
0efd8ecd400000000
0f63fe3cc00000000
0f889d74800000000
0fbc6d22000000000
0fea3d37900000000
0fb22dc7200000000
0fb89e51d00000000
0f91cf21200000000
0f749ffe400000000
0f8ab0ba800000000
0f7dd125100000000
0fd5d11bc00000000
0fbed121c00000000
0fcc50fd800000000
0ff5b06a200000000
0029b00d800000000
002edff9600000000
002d5ff2000000000
000fbfe9b00000000
0ff900a0c00000000
0fb300f9200000000
0fa7f16a300000000
0f9841a8400000000
0fa27178800000000
0f98915f600000000
0fd4d0bc100000000
0fe0802d100000000
0fbcdf60700000000
0002febed00000000
0ffd7e31e00000000
0037de0c500000000
0052fe2ce00000000
00869ed7e00000000
011fcf74400000000
0125803b300000000
01a1f104a00000000
01b72184800000000
0175c1a6d00000000
0139f1a810722131a
009d6158a0325093d
002270eacfec40cc4
0f9bd04a606c914aa
0ed51fd59173c1068
0ec9df5121e09ff1f
0e99beeda1349efc8
0eb41edd20539ee22
0efe1ea1cfdaced7a
0f9a2f092fb75f358
004d9ef61f3fcf371
0096ef247edb5fc8b
01052f692edc808fd
010e9f461fdce120c
00eeff3770bc906b7
005baf5300775f556
00128f154f55cf3ca
0f6d7f4e5ecf304fe
0edebf8fdfb181392
0ed23fb0b0dbb0af1
0ea1602711219f867
0ee6a09c8fc1beed8
0f5940dfbeb00f8d6
0fbc51534ee9b1268
001a317e2fe311818
00327147013131324
00254159214920354
0020815bf1269fbae
0fb1110540d9cf2d2
0f3c110730557e871
0f11d0ed6fa88ea6d
0eef10871efd3f4eb
0edf807f3f44002d9
0f43104edfad803e1
00087017cfef2f513
007f6fd68efa8ef9d
0197ffae1dbc801ce
02314f50bded520fa
02b16efdc0256326e
02ffbf10e2590203c
02dc9ed032d64fb7a
027e1f4cc15bfe93b
01d89f641fe2aec5c
01169fa04fddefd0d
003cafeb106bcff93
0f69803e90b90f6b2
0ef0304400246ee03
0e9c4021cf578e9b1
0eb58fdbae943f358
0eb47f704e37cfad4
0eaa1f161e4570d2a
0edf1e9ddf16b1fa8
0ed31e2410875212d
0ea50e60a1e4a0fef
0ec84e6631d45f1f4
0e843ea46035be679
0eb56f691ee1ff64a
0e8990044f1ba0e0f
0ed530ae20956166a
0f07513ee18f0ff68
0f98c196b0c4ae6d9
0fe6b1d7af0a3e985
008461bc7e37e01ed
00c751aaff1c31718
0113611280912153d
013730fb4158f061f
0103f0c741136f445
00fc30e6b0911ec64
00e5d0fc5fb80ea66
00b380d87f208ef0a
007b4122cecdefcc4
0039c14f0ed910b2d
003e4120ffe8210c0
0057d0fdf08ab09c4
007a702bb0455f920
0070af875f098f975
00843ee2bee361095
00746e15502872505
0058ed99b1fa11831
00557d4382dd8f52b
002d8d2df165adb3e
00200d8bff800da94
0fecbe4c7eb12f209
0ff76eba5f03fff22
00381f75ffa40025f
005da038ff847faef
005e50ecef2fffa6c
0046910f1f1b60a48
0feec113bf6c90f26
0f8081059fd360ebc
0f1be0bd9022510ff
0ec3507740a301255
0e50c034719e40cc4
0dd25020c1ec8f74d
0dfe702dc1355e3d6
0e21405bdf6e2e476
0e909077be829f887
0f2a00910f0a70c20
0fc6107d501d108ff
00629063c05b6f99c
00b160404f860f650
010aefe01f17805a7
0145ff8a3f9d50fdf
00eaef88d09fb134d
00d6af74610bf0262
00b20f97b07cef9b7
004eefdf70276f903
003d5021bfe58fc12
003e407ee00b0f5ac
005930ca0f877f5ae
008bd0ff5f082fcbc
109601087f09a0a25
20dd0fc0007d00200
00473fd38152e0a49
0082dfcdd063014b6
008f50401f40710e5
00fb1066af005ff81
00e56096dfa47f711
00f0f0cf70753f649
01196121605e102da
00f67141d006b065a
00bea1963f917ff37
0083a1b68feb7f61c
004bf19a90b21f803
0fe531c010f58079e
0ff0317c9037e15fe
0fb8d17bcf07e0fc1
0f93e15f1e978fbbf
0f7321319f151e85d
0f63a0f0a08b0e7fc
0f47809b61bf0fb65
0f784067b16170fd2
0fa7b032ffccf1c94
0fbd301d2ecb30e31
0ff30ff7fe9e0f6cb
00296fe24fcc4ea0f
006a5ff8f0beff0f4
009f4ff5a0ec400d5
00da601c90ac90a18
012c7066efb4e08a9
011e807faf7ea01ad
017890ee5ffa3ff7f
0134f12ebfec9032c
013a31489fc02035c
00fe41bb5f813ff1c
00c0b1e66f973f43f
007ec1f7b06e5f27d
002c523341541f8f1
0004820e111d40eef
0fd372186fd2619d8
0f8c61e9fe9e30f33
0f6721f72e455f5c3
0f073173df7e1e1a6
0f00717381652e7bc
0f10a126420f4002f
0f4c60ea0116d1ade
0f4700d3df5421ecc
0f6950b58e2e20e84
0f8c0089fe69beea9
0010206c3fd37e118
002a2091e11d1ec85
005040b84194b035b
009670e670db10e4c
00bfc104cfb0e0fc2
00ed9163ef46d06f5
00c041a13f631fefd
00ced1e27f8d6fa27
00f0a2389faf4f90e
00a6527c3fe70f2ce
008822a0c07ccf06f
001de2c5d139afa05
000b42d9617230b4d
0fdaf2c57053d1ea3
0fa0a2b9def2b1a2f
0f4922906dab00158
0f16b2583e3ede3e0
0f0c622d005b8d625
0f17023a5271fea5c
0ee591ec32a130ef3
0f0e71a9610962b25
0f31911c9e84c281a
0f7fd12ecd40c0513
0fa821156ded2e43f
000fa0ffcffb2d773
004c90f631b54e5ff
006f3130721c20259
00961148711c9164a
00d4017fafd4219f5
0143a1cb9eff60cce
00ff91df8ef1803e7
011932422f0ccf76e
00c72261bf0c3efb3
00c7c2af100b8e9f9
00aed2bc00ff4ed47
006c32f6d1de6fe50
003152b551c0514fa
0feb22c3300c02435
0fb6d2a04e3f91ab9
0f8dd25a3d873faed
0f42e22cae6b2dca2
0f33f1d650985d398
0f1db1b5828d9ec54
0f1d616d025a51424
0f08313db0aaa2a26
0f6a10bd0e7fb200e
0f78006b4d97700bd
0fd93095ae843e72e
0fe4a04d504e4e164
0041f06a8179bf678
00601036e15ad0660
00acd052e05bd1022
00b0f077df9d509eb
009e20adcf98d0275
00d8d1031fcf2011a
00a050fc9faacff73
0096b150ff9bbfd47
007e113b5fceff4fe
0037c16eb04fff409
0fded17f60ca2fc9c
0f95318be0e930be4
0f63018caffdc14e6
0f0f01430edf00c94
0ecb511fdea9ff8bd
0e9f01055f9a3e8d7
0e5650cd70e50edac
0e399049e18ff008b
0df8701f40c5f1619
0e3e4fc9df1641691
0e4d2fc21e7ad039d
0e99ef59cef84ebbb
0eaf0f31905b3e4a2
0ebe7f1771c4ff5db
0f12df5fb197c1135
0f21df3b800000000
0f502f71d00000000
0f929fb0a00000000
0f830fc2200000000
0f91800bf00000000
0f4d9044a00000000
0f107051e00000000
0ed5c0b8200000000
0ec3e0d6100000000
0e9f70e4900000000
0e52310cd00000000
0de700c7b00000000
0db890ef200000000
0d75009fa00000000
0d0f6085500000000
0d0c6057600000000
0d16ffe7c00000000
0cf07fe0100000000
0d026fa9800000000
0d3b4f5da00000000
0d4acf38300000000
0d9e7f2cd00000000
0de2df21f00000000
0e199f44300000000
0e312f31800000000
0e710f7f700000000
0eb66fdcc00000000
0ed95ff0900000000
0eac6039500000000
0f086082100000000
0ebc90a4e00000000
0e9ad0be300000000
0e473110800000000
0e40f142b00000000
0dfe6129200000000
0dd2a10ba00000000
0d66c10c300000000
0d465109100000000
0d38a06c900000000
0d362062600000000
0d126056200000000
0d247000700000000
0d377fc9700000000
0d932f6b700000000
0dd8ff63600000000
0e058f2b100000000
0e76ef27200000000
0eba4f29e00000000
0ed44f4d700000000
0f23df4c200000000
0f51dfb0000000000
0f5f6fbd400000000
0fbb5015000000000
0f702032600000000
0f57905df00000000
0f4c809b800000000
0f2a60b9200000000
0f0430c5800000000
0ee680b9200000000
0e8220b6400000000
0e59d081600000000
0e171053200000000
0dfd300ba00000000
0df1dfd6e00000000
0df94f8c300000000
0dfd4f47b00000000
0e081f11100000000
0e5f3ede200000000
0eb16ea6500000000
0ec71e99800000000
0f3f6e57100000000
0f78ce91500000000
0fb7fe9c600000000
0fcc6eb0f00000000
000d3ede500000000
00359f39500000000
00504f64000000000
0022af9ab00000000
00119fca000000000
0fd9e016800000000
0fae9058100000000
0f777057800000000
0f5c803cb00000000
0f19b03b000000000
0eda2035d00000000
0eb4a006e00000000
0e942fc5900000000
0e97ffa8e00000000
0ea12f66f00000000
0ea75f27300000000
0eb58f05c00000000
0f26bebf900000000
0f18eed8200000000
0f862ea7300000000
0fc7ee84900000000
0ff36ebf200000000
00576ef8800000000
004c3ee6600000000
00cbdf43b00000000
00ee9f95500000000
00eeffe7a00000000
00f8f03f400000000
00b25059500000000
00ae70ac800000000
007f00c4400000000
005c50f0600000000
0018710e600000000
0fffb0ee800000000
0fe7f0edc00000000
0fb5c0bde00000000
0fa4b07bb00000000
0fb07052400000000
0fc33024f00000000
0fdda00d000000000
0ff50fb1000000000
00502f77000000000
0071ef77300000000
00d01f62500000000
010d1f5bc00000000
018cbf77b00000000
01e57f89000000000
02052fe7e00000000
02396013b00000000
026b3033e00000000
027820a3000000000
0275a0cb000000000
0273910ec00000000
02509140a00000000
022fa143d00000000
02244185a00000000
01efd161100000000
01bc915e900000000
0176812e500000000
0170c115500000000
0166e0cf100000000
015dd0a7400000000
0169506a500000000
01910016b00000000
01af7fd4100000000
01f0cfb6f00000000
022f1f86b00000000
0278ff66200000000
02da8f6da00000000
03285f6c100000000
033a5f7f200000000
03873f90800000000
03bfffe7300000000
03be400da00000000
03b46047200000000
03dac091200000000
03ac10c3a00000000
036a60f5e00000000
032fe111b00000000
0305210a500000000
02ae40fe400000000
027d50ecf00000000
0234d0a6300000000
0204009a900000000
01d15045400000000
01d00ff6e00000000
01cedfac500000000
01ccaf86f00000000
01eddf4c200000000
021d6f2b900000000
024fdef4700000000
028a1efad00000000
02baeeddf00000000
0302dece400000000
03307f25500000000
033e7f4bf00000000
035daf76f00000000
03477fcd000000000
034cd014100000000
03300063c00000000
02f790acf00000000
02e600e3c00000000
0284f108200000000
0238f12d000000000
01f3b11d300000000
0184a119a00000000
0162a0dc700000000
0138b0b5f00000000
011b307a300000000
00f18023700000000
00f83024300000000
00e1bff4400000000
00f74fb8b00000000
011c3f74200000000
01568fb7b00000000
01a55f6ab00000000
01bb5f97500000000
01f29f9cb00000000
01fa7fe9900000000
02523fdf900000000
025fb059b00000000
0299309c300000000
0285b0d2100000000
0258f12ab00000000
02444160700000000
01e0b1a0000000000
019fd1bb200000000
014fb1ca900000000
011c81f8400000000
00ef21cd300000000
00a1418ae00000000
0056a178f00000000
0054a15a600000000
0037610b100000000
0025e0c2e00000000
00511086a00000000
0078507f000000000
0090a034300000000
00e0f031200000000
00ea501f100000000
01443ffea00000000
01955020d00000000
01a4906bc00000000
01cdf086000000000
01e550c5900000000
01d2310af00000000
01eca13c500000000
01f661af600000000
01ba91a6e00000000
015ce1e3200000000
01450201700000000
00d2f1f1400000000
00956211000000000
0032f1da000000000
000651a8d00000000
0fc3218d800000000
0fcef12e000000000
0f9690cf900000000
0f68a0a4800000000
0f9d304fb00000000
0fbfb02b800000000
0001ffcbf00000000
0feadfe2600000000
0058cfa0a00000000
00a63fd5f00000000
009aafdd500000000
00c94004100000000
01051044100000000
00fe207bf00000000
00cdf091200000000
00ee00ca300000000
00eeb12d100000000
0097c168600000000
005ec169900000000
000f5188e00000000
0f978160500000000
0f6fe189400000000
0ee91172100000000
0ec09167000000000
0eac711c500000000
0e7780f7000000000
0e6cc097200000000
0e7d0077500000000
0e85403e400000000
0e7b7004c00000000
0e9effd0600000000
0ec87fd8100000000
0f1f5faf900000000
0f453f93500000000
0f6cffd1b00000000
0fbe1031d00000000
0f841016400000000
0fd82093200000000
0fb570be000000000
0fc76122c00000000
0fb1312f200000000
0f68f184400000000
0f336187a00000000
0f04e1c4400000000
0ecea1c7d00000000
0e5841af400000000
0e4231b4300000000
0e130196900000000
0de06190f00000000
0dd1b135200000000
0dc680f1900000000
0dce30d5200000000
0ddc2087500000000
0e38c050f00000000
0e2f404b500000000
0e9f501ee00000000
0ee8503dd00000000
0f03e039900000000
0f617033d00000000
0fa1e06c600000000
0fc7e098400000000
0fd460b7c00000000
0ff2f113200000000
0007113b500000000
00009180100000000
0fe05181400000000
0fc231be900000000
0f9b41bd800000000
0f5061bab00000000
0f3ef1d8a00000000
0ed661add00000000
0ec4517b614a6e81d
0eac7154d1fce01c0
0e8240da11194182e
0ec2708e9f6861b80
0e8e90847e742077c
0edbe0118ed5bf224
0f25ffd9a0014ed18
0f331fae70a91fa4b
0f8c7f82008770571
0fcf3f6fcfa2f0baf
0ff2df6dbf624fe4c
007a9f61afc1df520
00c9cfa0e08b7fb83
00d42fa330cca08c0
01168ffad01880d5f
0106a0445f11d0a2d
0105104adf337f989
00fb50831fa94f044
00d0607c80911f207
00ac008fd0fa1012e
008430c6708980c1e
005730c3af8780c76
000ac074af5ab0004
0fdc70852fa2ff82e
0fdc101c705bdfaa2
0f6fffd16056d02bf
0f65ff5f6f97b0610
0f66af650f360fbdc
0f8a6efdefb80f27c
0f823e8a10e06efcf
0fe37e6c7179f00dc
0ff66e3dc0da71624
000e5e20ef8371b76
0071ede9be52a0a85
00ae3e23ee762ed98
00ed0e0e2fd5ee04c
012f3e3231ad8e8d7
01700e59c202a03de
0134ceb2a0dab1c7a
0166fedf5f5341c4d
01429f02be4b30864
0126cf1fae913f193
012aaf72afc24e9ea
00ceaf7840b19f0c6
00620f8780c90fdde
004a7f8a309b7035c
00052f7dd060b05e0
0fdc6f477033d0be7
0fa72f1cbff980c4d
0f825eed9f3220b25
0f6fbed98ecdf0126
0f46fe69bef88ef8e
0f748e45b0201e47e
0f834de2f1bd9f073
0fa2cde6f217b099b
0fe95dc040b5b2273
0026ad69fefd221f1
00547d998d8bf0553
00e18d837e16ce58b
00d19da29000fd9e8
013d0de4d2072ea84
012d5df8423580951
01639e5480d9f209f
014a8e85cefea1d40
014c8ec04e45c061c
01357ef31ec60ef9a
01233f4260029ea44
0102df6e20b14f127
009d1f5cf0c64fd3e
008faf8e70a1306c1
004dcf77206bd096d
00131f41400280b4f
0fdf4f0f0f9990c6b
0fb7ff1b0f03005f6
0fc59eb7eedbdf83b
0fb9ee7e8f71ae822
0fa7ae55b0a17e8d5
0fefce03c1f9df964
00354dab519e9163e
005b5db11fe33276b
00b2cd5b8e1a319c3
00efad965d69ff7ba
01284d943ee5edace
0160bdb58124fda76
01a39dd152800f21a
01c9edd28234d17fd
01c10e4f1029c2823
01e10e89fe62b1a54
01dd4ebb6db4ffe9e
01af6eeb3ec45e626
01975f097078de375
11707f4011529f0bf
20fd002000000012c
0ff31e7ba00000000
003c5dd9900000000
003e4d96900000000
0016fd98d00000000
0ff89dee800000000
0f9dee49e00000000
0f4f3ea9a00000000
0ec6ff30f00000000
0e615f67d00000000
0e601f80300000000
0e7eafb5d00000000
0eed6007100000000
0f63302e100000000
005c2077800000000
01094073400000000
01df60b5800000000
027f30d6d00000000
02f58112600000000
0317b0e4a00000000
02c5c0cb200000000
0240c080e00000000
01b5501e500000000
00eb3fb4100000000
0ff0cf2de00000000
0f8b3eb6700000000
0eb78ea0400000000
0e7f1ef8d00000000
0e1f8f7b700000000
0e19b068800000000
0e0fa11c200000000
0e4281c5800000000
0e98929b000000000
0eed5305500000000
0f4e1318d00000000
0f84327dc00000000
0fef222c800000000
0075c0e5d00000000
00e1dfc9200000000
01256ea4200000000
011feda5f00000000
01415ce3700000000
00d83ca1800000000
007d1c80b00000000
0faa1ce0200000000
0f1ebd85600000000
0e8c2e6b600000000
0e1d9f27c00000000
0dae4fe9900000000
0dd92091a00000000
0e4120ded00000000
0f215188300000000
0035b183e00000000
0154f19b600000000
025ec16d100000000
03457133400000000
03a43112500000000
03d41092e00000000
0342f02c600000000
02d51fa8500000000
01a98f77800000000
008c8f0ed00000000
0f72bf06a00000000
0e861ee2400000000
0db0feee400000000
0d4c4f31500000000
0d4afff0900000000
0d94607b900000000
0df57151300000000
0e72b1cf000000000
0f058271100000000
0fd712a6500000000
0fd2829bf00000000
00158232600000000
0061314d900000000
0051506fe00000000
008cff45a00000000
00848e59000000000
007cdd7af00000000
00820d1ab00000000
00931cda200000000
00606d37100000000
00167d60100000000
0fd35e19e00000000
0f6b6ed2d00000000
0f5e4fbf400000000
0f19a02f100000000
0ee1207aa00000000
0f0fb0b4d00000000
0f8190db900000000
0ffdb0d4b00000000
00c360fe600000000
015300d1700000000
021cb0d0300000000
025470f2900000000
027da0e8a00000000
026290fdd00000000
02307100700000000
0165f0b0900000000
0102807d700000000
00067030b00000000
0f60afe3600000000
0ea3cf67b00000000
0e566f23900000000
0df4bf06600000000
0ded5f24a00000000
0e0f1f8f400000000
0e39b010100000000
0e82409b500000000
0eba115a700000000
0eeec1c0000000000
0f0b41c1b00000000
0f6211c8d00000000
0fd8e157700000000
00056098900000000
00977f9d600000000
00f3fecd700000000
017badf4700000000
018c2d57400000000
01b12d18e00000000
01805cf9400000000
011c3d368de9c2a3c
007aedbb6f6572bb6
0fbf7e4c50a002158
0f6b8f2e015a90b6e
0e9a7fcf30f53f530
0e5050ac5fdb5ea1b
0e89413dee831ed77
0ecf01a00e05800e1
0f7631db5e70a12ea
0080321a400b01ccc
01448213715ac1807
0242c1edb281eff97
02d9b1aa325dfe285
03075185f128ed061
030d512ebf7dbcbb4
025a60920e394d665
015d2000ad9d2ed09
00829f91be9420332
0f77df07afe260da4
0e92aec3f136effef
0d95ee9f31859e7bc
0cfffeadb0f00d67b
0cf39edddf504cebf
0d044f7bbdf4fd60c
0d7fe0416d22defa0
0dd33115cd8550ddb
0e77e1c11edbe215f
0f29b1f1907862069
0fc4023cf1d6f126a
0076c1d8b1fb9fbd9
00ba217951545ed37
00eb606f70215e90a
0119ff505f123f53c
01520e613f10609a4
01210d72afe801e27
011c4cf4714662780
0128acb7b2c801b36
00f9bce37376c018f
005cdd821328eeb6f
003fae4141f91de1d
0fe74f0c60810de2c
0f5b6fff2f8e2f0e5
0f41a0d15f9f20124
0f36d15fa029f0f29
0f3c81d10152f0f2d
0f80d1d5b1dd70524
001081eb41d18f31e
009341a5210a3e54b
014181363fb9de2bb
01c090e34e9ceef1c
022ed0ddadfbb0273
0217108c7e4f21590
01b280b13f0bb2001
01544057601831f15
009a606bf09da177a
0fcc204fc096809b6
0f00a017d018d07a8
0e468fa94f82104d2
0dfa5f95fee270c2d
0dae7f69dedbb1939
0db8df55df3e022ca
0df59f67b007129c1
0e622f78b0e09214a
0ed18faf014781674
0f328022615a30861
0fb1406d31073fd40
0fe4f09120232f5df
0029a0952fa89f5fd
002d60b0cf504fd15
000ad06fbf5aa04f1
00590fec2fba307a0
0071bf61c02ff023b
00b4fec8803b3fa6d
00db5e60e0355ee15
014fadf1cf9a8e5d0
01766e10ceee4e24a
01b7de2c5dedcea06
0165de701d9d3f5bb
0139af087db030101
00e99f7f6e2a0096d
0039cffefee7e0b9d
0fb980b74fb0b0549
0f2fb104ffc57fca9
0f0b01451f9a3f222
0efec152eeeb1f3ba
0f416184ce8b1fad7
0fa94186be47606c2
00387195eeef91276
00cd41922fe421963
01469163910611351
018b1160c1b79056e
01a7c141f2029f398
015710f041264e891
00f6707d20768dfc4
0008cff3bfb4fe908
0f60cf7eaf9bcf6da
0e924ef6200f20423
0e1ece68d1156051d
0d91be1b3210df7d8
0d9a1e1f62478e530
0d8a6e7911a52d671
0dffbef89063ad109
0e708fae7f342d6ae
0f09c0438e510eace
0f9c40d8be6f2fecb
0ffef1599f4f60cfa
00ac614fd0b2d0ec8
00b15115c15bf0429
01386072913f9f498
016f9feae061bead5
01a09f3e0f5beec1f
01b7be4dfead7fd68
01896da7debd413dd
01a49d82bf795279b
013c8d8560e322cdd
01210e06c20222156
008d5ea2c275e0ebb
002b9f8e5205fff06
0fc3406d313cef6ac
0f4de152803d6fb22
0ef201df3f9920a48
0ee0123b8fe6e1a90
0f3ef271b0f0520b1
0f702263a212c1ae1
0ffb4213c2c3d0921
0098a18af230ef3dc
0119d12d714a5e86a
0192309b9fc0ce436
0171a04d2eafbf167
0143d0146e8c80414
00b56fc6fee330f4c
00114f9d9fc1c1265
0f604f6ae052a098f
0e58ff745035afe1b
0e018f898fc8cf1ca
0d544f33eeba6f1f8
0d736f26fda43fc71
0d8eef484d6c20ecc
0e04bf5dcddb11bfb
0ead7f78bec2f23a0
0f761f8fcf91a21ec
003f7fdc705ee18af
00cbe01b1041a0c32
010bd0223fe0f00d5
0179d0385f512ff9d
01668018fef66096f
01057fd1ef2091007
00e1df926fcc912a1
00959f11209361090
00932ea501012070a
008bbe9381104fa16
00951e9400cabee48
00a2eee570330e5e3
00e0ff5dcf967e892
01003fc29f621eeb9
01057065af1faf142
00b280bf8f6b5f12f
008bb1527f990f0e2
0036e1eddfc64f005
0ff251b71fb21e915
0f8a61acaf4abe8ef
0f5ee16d3ef1fea30
0f5780fd6ebddeb06
0f3920d4aea60f280
0f99d0849ec49fb4f
0ff890398edf9024e
000440365f76b039b
0039e0826fd450436
001820529018b03ee
0010305c303d10175
0fd0003b401a40095
0f45400bd04820023
0f08bfd9206ec0227
0eb1ff7ec07cd055d
0e648efc90d150802
0e65ee8fb13c305c1
0ea41e5621b400453
0ed5ee6e11fe4fea0
0f3b9e84e22b0f73f
1fc54eca61c66f02f
