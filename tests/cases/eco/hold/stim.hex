20258ff8008340200
027f8cbbd1121e903
01fa4c46e0afef213
0138cbf4a0712f98c
0095abd7f052404e0
0029bc7a307f8114b
0f910d2130ee41863
0f728df201d67237e
0f8e1edc427e62558
00107fbe23418264f
00b7805513d9a1e32
0194509394237155b
023ea08a240000bc6
0314403f53aeb03e4
0338ff9512e76f4d3
031ebee6222a3f532
02dc3e42814eef972
02546df030611ffb2
015c9db68fd8b0b79
005bcdeeaf66f15a1
0fad8e848f82020e9
0f001f21efc722b8c
0edc7fdb2059a32d7
0ec5a0c4b10923305
0f29116e418c82cb1
0f9601f2c225d24ba
005011fd522311a0b
00cb51e3c23560993
015b016d21952f93b
01b5311db0f87f18e
018d403860370eeb3
014e9f904f6f6ec26
00f96f62bea5af204
00814f31ae36cf9d1
0fc0beec8df8bff49
0f2def714ddee0c42
0f086fb07e68f12f3
0f0a50281f0231a9d
0f3830a92f7c01c7a
0f7e5145905041695
0ffa217f8088d1034
00a721904104706fc
010641ab20ec200c5
0161718120e42f41a
01c9f16670576ef7e
01ce41272fd8fef28
01a370ec6f4f1ef25
01b000a33ee4cf61b
017ff0cfae9b1fdea
013ea0d47e4d50468
011b71036e3030b76
012571380e565133a
00ece15aaea2918b7
00fad1b5eebb419b5
0111b1e9eec231ae5
00e89208cee381b7c
00e2a2303f2d615a8
00be42155eeb71414
00e1d25a3ed711126
00cae2990ef9c0d8c
009792656e89e0dba
00abf28f6e37909c3
00c5b2be7e04a0b49
009a12818de5c0af0
00d0e270ddb850a09
00d902225da990769
00dc41c92dc3304dc
00a7a1440d50604dc
009b511e0d80603fb
004f609d6d578013f
0fa920449d23303c8
0f4bb0345d514020b
0edc4038fd660039c
0e6750761dcd9052e
0e3e30bcce03b0755
0e89e1194e6fa0683
0eb931753f0030625
0efd418cef66b014f
0fb471a47fb26f9c6
004af1420ffb2f49c
00add0c13006bed44
0105a03d8fecde823
012adf7c6f9a1e3aa
00ee4ee94f49ce241
005cce606effae5bd
0fd64e2c7ec25ed1e
0f1ecdfd7e8f7f342
0e670e57cebe7fe67
0dfc5f117ee970740
0d9bcfb26f6a50ef6
0dbc8085c029f14ad
0df2c13060c2b1421
0eae1185215860f01
0f4631ec51de40874
0021f1da42389fc04
00ab6161b213af310
00f150c0d1a9ee5bd
00e1000e31157e300
0086ff29905bfdb0c
0ff61e842f892dcc5
0edb4e170ee3ee058
0e141e221e6dbe977
0cf8be85ee3d6f5cf
0c60cf213e6da0031
0bdaefd33ed12090a
0c05b0c4ffaee0deb
0c4d9151608d70e3e
0d0dc1dfc17f405e9
0d9821c5820defc7c
0e75b19102ad1eefc
0efe113222978decb
0f9f905b52762d5c3
0fc7bf6cb1da7c694
0f7e9e7ec118fbffa
0f27fdd82053ec0b4
0e77bd821fb42c375
0dbb4d435f66dd21c
0d2e4d838f4f7dcb8
0ca9fdec4f721ecee
0c978eb40fcf9f927
0cdc2f561096000a1
0d3c2ffc0182f05b3
0df2c07b0255f044d
0ec220840329500d8
0fafa07f035ddf561
0070e05623974eb14
00ee1fc113745e30d
01218f41c2da3dcbb
01064e8e6234dd887
00de6e5881753d994
005bbe2cb0bf3e1d2
003b4e2e9042ee9e8
0fb8ae7befb48f77a
0f628ec8ffbf503c1
0f588f5f5fb5f0fc7
0f6f6ff23ff7b1399
0f7df041b063b1bc8
0011007250be11bc1
003c7090a12e017df
009e50b22182413d1
00ccb088217790ab8
01125035e13490486
010b900c1120bfdc1
01003fedf0864f90f
00dbbf95701d9f8c8
00b2af5adfa11f8cd
00ab7f4d6f614f9d5
00815f42af3af0175
00ac6f1a9f2d2056e
00527ed53f07f09a3
00869ee05f13d0b60
006f0ecf0fb8d0f0d
006c8ef68fa9f1060
005fae996ffc90fa6
00897e8eb02af0ebf
0077fe8f504940fd5
00626ecd906a610e1
009a2eaf406e90f39
00eabeea104cf10cd
0132ef03108cb12c4
016ccef7308f41338
01dd8f07508dc162f
02258ec0e09c4144e
027b4e8ec09d91315
029d9e49c06621462
027efde2f05531832
025a8d7c901bd13e7
020c1d8affadb15c0
018a1d814f6d319b3
0115adc98f22b1d18
00d8fe44cef9725a0
00956ed52ee3d298f
0088cf780eed32fae
0093e03d4efd733e7
010f70d40f5143380
019bf1048fe6231fe
022520fe8fe432e9c
027380db2045324f1
02c570971038e19f9
02b5400cefec70fc8
026eff5e6f9500398
01dc8eecbf216fe9d
0124eea6fea640057
00677eb83e3e3fb66
0f7fcefefda15ff41
0edf9f84ad73703ce
0e5ca0178d6020ca9
0e5850f2bd8d516f6
0ea6517afe30218ba
0f1cd235fed861ba6
0f9c42623fb4e194a
007a1234503a61741
0117c1c1d0f130b1b
0179c12791274fe3e
019680987158ef24b
01694fbf11214e64e
0122af1ab0a99e074
006a1edfb009cd9a5
0fd34eceff69edc26
0f124ef2cec6be152
0e918fb63e4a7ec75
0e61506b4e3daf4c3
0e78e1416e5490240
0ee581e35ec500cdd
0f76025ebf54f10a5
005792db700c9154c
00dae2ac90a4710da
018b827ef13080aac
02044213016efff5f
0245c16061ad6f208
01f930f5b132de4f0
0176f07920affdc9b
0111205a8fe52d687
00722075ef1edd613
0fae70caee7e9d913
0f663199ae07ade22
0f02b1d2fda0ae4c4
0f2e9271adb91ef89
0f38230b3df52f5dc
0fab234bae6fefadf
001ca3774ee84fb92
006dd3245fa1df92e
00861301c0551f079
00d1027d3092be793
00c7b1e500cb2e1b8
0090715920e75d585
001ec0fb408cace31
0fcdd0cb506d6cb23
0f2410d33000bc8eb
0efbd0edafb21cb5b
0eccf0ef7f544d36c
0ebd5102cf534d76f
0ec12134cf8d7e240
0f09013dffafaebae
0f1a112290124f0b2
0f56f0d900af0f1c2
0f7440cb20e8ff5ec
0f8f8046b142bf3bb
0f9e702491650f3e4
0fa00ffde18f7f2bb
0f610fd1b1809ee9d
0f81df9fb1469f039
0f7cbfc3811c4f0b7
0f6c4fb720d52f35a
0fa11fe6808aef7b7
0fc12fde2078fff81
0ff2ffb2e0517018a
001eafb7e05af04b3
00184f4a9062506b3
0ff53f5e40589080c
0fcefef8905300813
0f7fdf32b070d06c6
0f365f2b00497039c
0f12ef4fd014f059b
0ebf9f8b700ec04d5
0eaf5fa43fd6f074c
0ea1302a2fa150bc6
0ed18068dfa88105a
0efcc069efd020dce
0f5f4066cfef81210
0f8600579044a1312
0fd33ff650b8111fc
0f8affa960e6d0cec
0f61cef4011b70b55
0ee0fe9df148f0555
0e8dee5b912800320
0e18de50d105900fc
0d753e7ee0da40199
0d29eeb8c06ef032e
0d0dbf5ab04400736
0d18bf6a8ff230b07
0d40bfd40fe88141a
0d92f01c400e21cc7
0e17902e104a9242c
0ecb9fd1b0c59293a
0f387f88a12102e0f
0f8a3ef1518022c2d
0fd9be6971d9c293c
0fc22de7021062515
0f713d4c4206d1b74
0ef09d5c21aab1591
0e95ad43914590fed
0e51fd9c20a4d0daa
0e091e2d5fe650f3d
0e23eeb88f4f411b9
0e4e6f733f04316d8
0eef5fe87e8731dd0
0f7b7019deafe24fb
0018606f1edaa2be7
00bd203f0f0a52e17
01299fbfbf6c82c1f
017caf899fec429be
0179ff198064121fb
01148e96808131649
00ce0e9c208dd0c1a
00621e66e05a801ef
00148ec0101adf76b
0f9a8f11efb34f1b6
0f866fca8f125ed7e
0f86703a7e9c3f0b5
0f9ae0988e58df4f4
000b2109de210fb86
009270e0be51afffd
0127f1073e89b0455
015050e6dec5c0a78
0166f06faf7a10cb4
0185bfda4022f07ae
015c4f5f30686032e
010fef0320c7ffc7c
00b63f04e0cdcf4f7
00623ef380e34f31e
002c2f14a0610ea94
002cbf212ffe2e7e8
00450f68cf97ee7fa
0058efb8ff463ec6c
00f9afe9deed8ef07
010fffca9eb69f527
01651faa2ea55fa9e
01d9cf644edf1fe43
01d5ff18ff1bd009b
0214decf1f41affd8
01f92e7f9f736fe42
01b82ea54fd99f987
01bb0e6e5fb1ff05b
018b8ea70f829eed2
017ddf00df479e928
01a74f46feface52c
019f9f970ea95e375
01f8ffc13e98de30f
022370139e6f6e467
0261cfbb9e632e613
0266ffddeebb0e942
026a9f978ecf3e815
026caf8b9f222e96b
02495f565f5c6e364
01bd5f70ffd04e4c5
014cbfa520084de41
00eb8fa5f039ad92d
009a902990139da19
005810885fe00d780
007f40f48fee9d657
009f81543fbc6dbaf
00bf415ebf81fdee7
00d21187afab5e79c
0137e1136fcf1ef1d
015780d120211f264
0121506d006cbf8fe
00b1e026b0d19fe8c
0031afcc713eefcfd
001daf9a11831fb64
0f772f8fb1af8f6b4
0ee97fc0c1b9ef510
0eb2500ec1418f2cb
0e7b8097e0f71f26e
0e8420dd20807efce
0ef7b14720334f5d4
0f5bb19eefcd9f938
0fc581862f72eff85
001fa15a2f5f20978
006fc0ea8f5c510c6
00c4b05a2f9e617d0
00daa00f301571d00
0094cfc3506e71c60
0027cfa720c55178a
0fe48fb7e114613b5
0f3acfdcd15520b9a
0f11505af16820511
0ea950e82101afeb0
0ebd516980e3ff5ab
0f0501ed20679f735
0f6fd25fcfc45f532
0feb8298afa9ffcd7
0053d2a83f9050181
00b4525c7f7bd0d81
00d0f21aafbd41211
00d3a1e240164190f
009f0165009b21f8e
0027314b713592284
0fd790e9618c11d2d
0f56012a71e7c1cf9
0eec716a1206a1929
0ebc018e521ea0fab
0e80c1f861d5a0e6b
0e826258b194d09a9
0ebcb290310e30937
0ee7f29eb0ae50c92
0f3a2246a078f11cd
0f62b2392fc8f181b
0f66e1ad4fd341de4
0fa0c149efb4325df
0f8761041ff832ab7
0f44e085f0042298a
0f1b4097806402b33
0ee9d01e805c62987
0ecae043c07c824fa
0ebe2039305b91e5a
0ece6061905551848
0ed1f06ac01f914de
0f10003c2fa67104f
0f739038bf7540982
0f97d0002f0ba0857
0f96cfa8af0770c2f
0fe1ff78af0c70bca
0fb4ff350ed110b3c
0fcc9f21aed630bbc
0f931eeaef1b60a1d
0f6a9f2acf385057a
0f709f767f758017b
0f4f4f923f929fd9e
0f8d7f871f8a2f995
0fef6fe93fb77f65c
001010069fc90f300
0025dff3df557f55d
0050afd7ff7bcf19c
0079df377f453f35c
005e9ef28f5f8f701
000d9eac8f9a4f84f
0fa79ea0bfd5bfca6
0f4b8e8b70029fe65
0eab5e86502b8fe4b
0e85eee6807b8f94f
0e5aef7bd0608f60b
0e2c0fae205a2f24d
0e641002301f7ee22
0ec3600d8fe05eae1
0f2220046f834e5b7
0f67efe2ef031e994
0fd16f949e9abeae4
0fe11ee92e467efb9
0fc4be536e653f528
0f802da7ee512facb
0f12fd61cec61fe4b
0e904d3afef44fdf3
0e260d54cf2d1fe0a
0dc3bdae6feaef9ad
0d726e1860299f2e0
0d64fe9c9050be5bf
0dc3cf00006fbe074
0e4f3f8a403e6d618
0ee91fd1dfe5ed120
0fa02fbb2f69fcc64
00512f631ee2ecd6d
00d8ef0fbe7efcd9b
01288e7dee660d6fe
011bddda0e6e2e1f5
00ca8d809e75aec6e
00872d672ede6f07f
0ff20d5ecfa83f9d4
0f660da600746fc2c
0ef93e1201117faba
0ee03eb721b4bf7f9
0f04af9d12065f294
0f03105d22313eba7
0fcfc0fbc229de0f6
0069b118c1e06dc14
012c912e51428de6d
01b900d6b0941dd80
01ef9068b030ee4e5
01f3d006bf936ed06
0200bf9e3f33bf791
019c3f47bf34b038f
012b9f019f5820f20
007cbf0ccfad715c7
0ff94f19102091d0c
0f9f0f9db0cdc1d6a
0f4a600eb11e21c4f
0f73f08a11595181e
0fb4d0d8318e30f42
0013c105216a00461
0075b15ab164fff06
00ed513970be4f900
011e00acf03c4f5ef
01b71041efd6cf681
01ac9fe4cf438fb49
01c12f8b5ef0900f0
01e3ff35fedfb0750
014f3f01df08e0e30
01436edcff37015d2
01147f038fa331ab7
00d6cf62c00441d14
00faff77709071887
00fb9f9231035189c
01349ff5813e41354
0157fffca15e41163
017dc029613461075
01ef502e813060adb
0226c021613910cba
0236aff540ce20cea
0258a01a406cf0d10
022a502fb04600e3a
0201e02e80607159d
02297032404d01a86
023bd059700551d0b
0205a0673051b1ead
01f52078701d02181
020dd068b02462132
01d7004ae0224243c
01b9304e3fe832002
0156e0399fce02118
01043047cf9272150
009ee040df89721f3
004ef05adf80a2081
0ffe40917f5121b09
0ff1510a9f6c01f41
0fcb0167bf68016ea
0fdc6168ef79e15c0
000b21b8ef9a4118b
0055a19adf7970997
0072b15acfa6a07d0
00c860ebef69cff7e
0097b085ff010fc0d
00956fffbec96f6da
1047cfa53ebb9f843
20458ff8007340001
11e43eae7067cf422
20459ff8007340001
111f9f31f03361651
2045aff8007330100
0f135116dfacde8f8
0f4ee0a8ef0b3e5c7
0fb23feceeb2de212
0022ff909e9d5de8c
0079ff165e8abddc8
0096fed6aeb83dde9
00cb1ece4f163e13a
00b42edeef567e7ec
008e9f0b5fd77ef9e
0fe50f261033bfad5
0f832f56f083c04f0
0ed2bf68506d80c2b
0e407f9eb08d912c8
0dcbdf8d306b91713
0dd14fb3405d114f4
0daf1f83f0a2d111b
0deddf8e106910a1b
0e726f8f90d4c003f
0f03efa7711b4fa4f
0fc84fe391757f1b3
006a204661ce5ec2f
00c840aa51fbaea9f
0151d0e3b218eea78
019fb133b1d59f173
019ee12c4196ef4a5
016fe0f3110fef835
0169e098203dcfb91
01336028af9bbfe3b
00ef7f776f257ff32
00e44eecae668fd3f
00bcde5e3e268fd0d
00db3e004e1ecfd21
00ec6d916e2f0fd3a
00e22db11e5acffe6
00d52dce7eb1806d2
00ca4e695f2cf0f86
00b69f14cfaa1136b
003a1f477ff621dbb
001170101fe7023b5
0fcc40741016d2972
0f86d0eb2feca28db
0f4370d89fd7a26bb
0f6081239fb4b1d4d
0f4cb0fb6f9e61425
0fc7b0da7fb2e0d2e
0023108b6fd5f0152
00c30062a01cef815
0132dfefb0624f44d
01b1e02e00a66f14d
0222fff200799edec
0244500390a4ef0ba
0240201c404c5f54f
021810284fe31f94a
014480146f450fb81
00b8501f8ec68fd8d
001ecfcdfe4f8fed9
0f863fb7fe17effb0
0f2b2f494da25fcd1
0e831f130dd0dfa4c
0e90dee8fe050fabe
0e763efc5e891fa96
0ea69f5d3ef74fbf4
0ed97fa54fb8e0056
0f1ce02d105b204bf
0f5580b240de50adc
0f5ce15190fc712a8
0f8171e191273150c
0fa77256413cb1481
0f85625440f6b1374
0f78f22af10dc0c7d
0f74422860eec0136
0f4a219fe0cc1fb65
0f80510b4104cf12c
0fdc1075e1128e9a3
0019fff771596e1de
00895f9a018cfdf98
009bcf4b4183fe380
00a7bf3321695e812
008a3f4db12c2ed37
00634f4a211d0f404
0055ffae308caf997
0fd6ffbd4fe76016a
0f32e0259f7050436
0ec1f040ff3010557
0e3ca036aecb80577
0e19405d2ec4f02cd
0dfff06a9f2820594
0e08e0027f89404a5
0e4ddff1a00260271
0ec1800c4085a088d
0f568003f139d0a9f
0fd7102af17631201
0096a064f1aa514cb
010f7064f19431809
016b00b8815ce16ef
01425097910501467
014ae0e9a0dbd1048
0124b0ad3064e08e2
00b4101ab0158ff0f
00a5afbe0fdb7f6b2
00658f40e0105ef79
00185eaf0011ee89a
000ebe0c10021e49c
0fea2dc5900d4e779
00418dc8100ddea50
0030adb2cfc9ef3da
000e2dd9bfaadf94c
004a1e9a4f4b4024c
003c4f012ea640627
001a7f8b0e44c0ac1
0fdea010bdd1e0d3a
0f9aa04c9db930c48
0f5b108fddcdd081d
0f35a0c56e10b0745
0f52c0993e711042d
0f71806ecee51fd57
0fa1bfe7cf83d0316
00063fbed012b020f
00a6af87105d80217
01263f6080b6308f7
01a8af74e0cc3099b
01c39f682099d0a2d
01f0cf6a40aed0a95
019e6f8fd019a02bc
016e6fd07fdb8fe60
00f64fee2f8bff4af
00808ffd0f5cfef84
0fda4f8f4f808e4ba
0f558fa0ef83ce3d0
0ec75f67afa09e2d2
0ed23f2f7fe3fe671
0e930f291fe17e707
0ed81f6f7fec0f216
0f038f841fde9f89e
0f863fef3fcc900df
0fb8c05def6390a4b
002610bb7f4400f06
003511490ef1b1136
003811b4beeea109d
0071622bbf0d00f7a
0031021adf51f0bf1
001d220fdfd380661
0fee01d6303b404b1
001a416270e220293
0030d0b54146f05d3
0fff608851c8d0984
003a5fc831fef09c3
007a6f95f1ef70fc8
0086af5a31e5a0f08
00f19f7921ac90cc0
00c0ef74e13d209a2
00965fcfa0c6104e0
0060f02d107880147
0000307d60287fac6
0fa200bd9fff7f2e6
0f21b0d4bfdc8eff3
0ec030f120187f03e
0e9200dac0713f286
0e71c0a2005bff9ff
0e79209ef058efcde
0ec2d051a042a0826
0f20704c202120c8c
0fd2d01f1ff02169e
003ef02b9fbaf16f9
009c60328f5e31974
012150695f5c5184c
013710ba6f45712f1
013770a81f51e0fa7
00e390a4ef82509c8
00a59051afd4b04cc
00231008e0a8efe85
0fe9dfa3f0e06fcb8
0f933f24715c3fe8f
0f585ee86154b025c
0f4e9e6291441ffef
0f5a6e1d51190ffc6
0f48edf4e0a540268
0fa9ce3f80230011d
0fa9be5e8fd38f95d
0fbb8ed41f2fcf44f
0fc75f75ceeb8f04e
0fcc4fcfaebb2e978
0fa5f0333ed1ee2c8
0f61606ecf0d0e1fe
0f46c097ef29ee536
0f08809dbf651e755
0f2b40742f830f17b
0f641000ffae2f6dd
0f57efba7fa28fdd2
0fb5af4cdf884029d
002f3f4a9f6490748
007c5ebedf34009ea
01057edcaf5180841
0149ef19bf0bd0490
01314f40bf5cfff19
01406f73ff867f8f8
00d4dfbbdfe3bf5e3
00717fcfe0514ef96
0fdd9fd500bf0f27b
0f892fb9211e9eec5
0f2c2fd1812e3f173
0f106f7ea1525f64d
0f000f9121391f667
0f0d7f6300ceffa7f
0f44af5f90573fd4e
0fb45f66c00ecfd51
0ffb8fc16f99cfbc8
006560223f62bf654
00ac30b10f259f508
0102a0f93f1f6f280
011f01827f785ef74
00e7418adf982f4a2
00dab1bbdfcf5f9bc
009d21aff0172fee4
00b8f150702eb072c
003f20d1203470c70
0068406d90651172f
00820ff5202c91d8b
00795facf006c1c05
00bd1f9d9fe821e72
00dacf62bfc4f1aa3
01104f777fa2d1305
01033fadafc720e7c
00d5c007bffe906dc
00c7c07d9074a0677
006890f1d0a1d0329
0ffd711f90c84012e
0faad15c511720050
0f26313d6103c05cc
0f40412180fb50864
0f2570ff9081b0c3a
0f00c094bff510da1
0f81e05eefb270d75
0f9bc051ef17b0b39
005470230edcc077e
0085f0447e98e04c8
00e4b01eeeaafff0d
010a706b9e9d2fd85
010980732f155fbc5
00d4f0b8cf6d7fc87
006d209a0fd730072
0027009ac014f04e5
0fa6206e7ff86091d
0f3e5ffe6014a105d
0ee16f9dc01a21297
0edccf4d5fd9a1411
0ed03ee6bfd7c102c
0eec7ecaefa3a0acd
0eef8e9f6f72f041e
0f50ce9c2fabbfa5d
0f52ff0c6fcdef1d5
0f755f87602e2ec5b
0f905fcc30561ec3c
0f81b02dd0b6fea73
0f55b074e112feac4
1f57208191059eebb
2055aff8006b30200
00553f303f8cf1568
00238f412fbce1a14
0fe9df40ffc381b1b
0fcaaf813fe8c1adc
0fd3ff98802001796
0ff2cfa9605b00f75
005b4fdb20a000ad5
00e09fea00a220534
010ce017b0bbcff3c
0167902070e02fcfc
016bdffba0ba7f9b9
01a0d014e0740fd66
01934ffdf03fa02a8
0172301f0ffe10697
01462fbb4ff3c0bfc
01121fbc6fc2411d6
01331fbc7fa3216aa
01189f5d3f89018d8
01115f332f93e1b21
00fa0ef8afab4199d
00edde875fb451682
00e22e262fdd9118c
00bf4dc5dfcfe14d2
00876db6700df1267
0029cdb6b049713a8
0ffa0dc440a4511aa
0f7f0e3e00b851510
0f6dce957117b1745
0f4ddf3af15c81b6b
0f4fe02361b221972
0f6e3070a209f18d9
0fc7b0f3f1c5814ab
0001f128e1ff40c85
00c480d1718640874
00d6d04b713f60077
01112fe930a15f718
01285f3ff02edf3da
01192e71efcf2f462
00c0edfc2f397f5ec
002d2da68f1d8fb05
0fd28d8a1f1010128
0f3fdda7cf2fd09dd
0f040e614f94d1401
0ef4ef16403b2171f
0f1d6fc1d07721db8
0f46c023e14681e9a
0fb070d021b5b1bde
0fdb40e381d5816f9
0041f0f401ede0f83
0065009191b760692
0067b0384143403a4
00789fd390c4cf8cf
0032bf7d302eaf427
0fe15f27bfb31f339
0f953f071f648f1ee
0f8c9f254f3b2fa5d
0faebf49bf4a6fde6
0fce3f862fa4502a9
003d50059fc1f085b
00ea1fe1f02a90b31
01550007a0a8b0b7b
018c1fe5d0bc60b67
01d73f3b80b740a21
01e82efaa08770680
019c5ea7501c50448
01145e385fa4002c5
000c0e02feebf0580
0f6e4de29ece50a66
0e9d2e184e57c116b
0e358e7c0e582154a
0dc09f29fe81a1a06
0de36fa82f0d220aa
0e6ca0343fac62255
0f4990822091a22b1
000290a6e16c41d75
00db0036d1dbf1824
017b8fbaa23630f93
01ef0f5a8246307b0
01f5ae93b1d0dff91
01eb5e2f61616fbb9
00ee5db970732fadd
005cdd851fbeafc66
0f686d809ec00fd1e
0e9b0dfbce3c5070e
0e07de55ce12b0f14
0da49ef89e1d018ef
0d75bf810e82e1fea
0dac8fdd1f0d12618
0e3ef00db001a2786
0eb98029709a7275f
0f370fef316df21b1
0f943fb6d1e1a194e
0fd34f56f259112ff
0ff2ef23822df0de1
0fd05f195218e06ac
0f994f534172103cd
0f774f5fd118f02fd
0f1e2fb96064f051f
0f00a00cd02290646
0f40f09a6fd540a60
0f2300cf0fb8d0d39
0f87e0fb4fead0ee3
0fb6c0b00042b0dc0
001f60716052b09e0
003d0fe7d0e11057c
002b5f30112c8006f
000c1ea660eeffa9a
0fc57e2d10f2af804
0f4d1e2af0aacf7f3
0ef90e5b50692fa02
0ecb2ea17fe32ff19
0e8eff1a1f9d906a9
0ea34fc91f5d90f6b
0eeea03b4f0e41636
0f2fb11b8f5de196b
0fa0a15cff77f1bc5
000e617f0fe5c1b4f
00670141b02171a7c
0095e0d090a9d1545
00bb8055711370afa
00a32faed11a80526
007eeef8a11dafb5a
0025de7e613cff2bd
0fe5ce3830c20ed5d
0f660e1900772ee94
0f62ce056fe31f233
0f056e460f5dffa01
0edd2e95bf0e40146
0f0e4ed9cec600977
0ef33f255ebab0d31
0f1a2f7d3ecbf177d
0f1a8fb65ec05198c
0f14bfe99edb51a44
0ee420236f4041a55
0ebe802f6f9051889
0e8ee038bfc8b171c
0ea0306c9ffb612df
0e79f0690020710c1
0e9b204c404420e76
0ebca04e5064411f1
0f22f054208a30f59
0f52dff060cd7126a
0f738fbf10cc912ef
0fc7cf7870e8115c4
0fedbf7940ea41477
0fa34f3f80b1a131f
0fa20f47e07910e65
0f4c4f610063e0d42
0ef1ff695feb50aa0
0eacffd92fe6d0698
0e665ff47f96b0350
0e1bb0d82f6ec0779
0e2a71267f7c90566
0e4661336f365089a
0e9ae16adf9d30de6
0eb491138fcb61385
0ef5412b805e218fb
0f4230dbd0b2d1a94
0f7a1092910361b6a
0fac805ba13ea1b60
0fea502c617bb17a5
0ffe3024516771208
0027304c8136b13ad
0029704e60d4a0def
001fa073b0a060994
0048b09e30a04074d
0073c0bbc03be06c2
00880076002ba0104
00336056003c4ff8f
000b901af03e8ff6e
0fcb2fd6308a7fefa
0f910f88e0ae1fe06
0f179f44c0c6bfabb
0eca7ef350da1fe39
0e680f57e0bd8fafa
0e1f1f81003a9fd33
0e106fdaffef4fca8
0e36e0293f8f80281
0eae30f32f130072f
0f3ff1640ef040bed
0fe3018a0e8f31419
0074a187eeaf916be
010ef12eff0391c99
013e00cb7fa0d1c14
01209036101121b3b
00c97fad10b311460
00566f45d11250cbc
0f9edeede175805ec
0ed91ed23174bfd63
0e20ff08c1937f681
0d90df44d111ef444
0d5c2fd2a059ff2a5
0d8620758fcc8f594
0dcac0c8bf3a7fa2d
0e4ff123ce74c02b8
0eeca166be4420d48
0fac118bfdf5e148e
0fea8148de28d1d0c
004bb13ade9cc2377
007070ec9f39f2395
0043c0e09fb22246f
0014f09f304211cc8
0f7610bbb0a731966
0f2450db711af0f5b
0ebd2137711d40a57
0ed4a18cc1165076e
0edf61e220b540507
0f3d71e8506e3056d
0fc9c17f1035b0bcd
0055215f900181347
00c030d52fca9175c
00ff608bbffb71b36
011acfd4003931efc
00dfbf742064f1b97
0067ff50209ba1715
00180f5891210106b
0f921fc5a0ea30825
0f27104e011e9fed5
0ea1f113a0d09f66b
0edf51b77087af3f3
0edc0251701adf3a0
0f7bc298cfe54f874
000ca2bdff7afffd6
00da126b1f3bd08f5
011a21c82f6081407
01c170fe0f9562032
01da102f4fd9227c5
01b02f67707132bcf
01638ebd60e2e27e4
00d37e54d15c02158
0049ae5d91b2f15f3
0fcf7eb8d1ebb0b39
0f4dff49f1c56fbd4
0f1a0fe3615cef21c
0ee8808d412bce96f
0ee29140107a9e2c5
0f16d182a009ee31d
0f7c41c3af8d4e815
0fb201ad1f0aef0e6
0008c17fff1ddff9e
0016611ddede208d0
001550969f00c1413
0006705e9f99b1c2c
0fe9b00c2f8f31913
0fd15ff1100fb1daa
0faea044b01a3180c
0fc0e054403731072
0fe9c0a3704260d2d
001f30d9ffddc0648
005d712fafedf052c
0094813b1fc140021
00e0b122df7460176
00f910ffafab804b1
00ce00c76fc97081d
006d708ff02cb0ce7
00348075b05c51170
0fd300490099b13b2
0f79c052c0c5315d4
0eed6050e0b8a1249
0edab07c40c060f40
0ee2812290a7e0982
0f405128202820752
0fcac1a74fe80036d
0063b1ba7f69d032e
00f4f1c1eefb10410
016a919b5ec0209b2
01fe017f5ed1a0d29
0249714f3f07e100d
0232c0e13f46015cc
02084094afcb71d1d
01ae803f503e32057
014b6009511641f7c
00e78ffe5167a2008
009d1ff001abf1d7d
0042fff5c1cf11873
00185ffe21b4812f8
0ffb9fe751a870de0
0ffb7fd4114840c2b
00210fb5a10d40553
00335fc49096402b1
003fefbe5058000a0
008ca00ba01880079
0064a05d602cdfdee
00908078c01a1fe4f
00b520acc0354fbeb
010f50a4c0501ff58
010630e7305ec0108
01360117007290533
0125b112307190785
0127e0c5206a708fb
01000065003810f99
01066ff3302f00ec1
00b4ef88605671528
00900f29b04b017e9
00067edbc072517f3
00080eddb08121403
0f8d0ef610c9610b3
0f51df3bd0e3b07de
0f91afa270c3a0000
0f7f400790fe1fab9
0fba608fd0e39f579
001c60f450acef0a5
0073214e40803ed3d
00a5d15ea031ef0fd
00d9d13c5fe28f532
010221280fab1f96e
00e4c1179f501053f
00cb40afef6630ba5
00d5408d3f54a116e
00ace03c0f8a516d3
0049a03d2f8bb1a78
004440130fb0d18ed
009010742fe65167c
00b9903a9005512a8
00ffb03e402a00c61
0169a03e101fe08ca
0199400a501e50750
01923ff03015806bd
01cebfb4700b30719
01c72f77802bf095d
01501f63704ab1086
00cc1f80b08d01444
003dff8e00cb214cb
0fb36fc7d1225187e
0fa8603d715d3127c
0f85e0b8212ed11b2
0fa450e5813460f9c
0020010eb10bd09b0
00aee1111060ffddf
016280e4b004bfc30
0235508caf8e5fcb3
027d4fd66f55cfd18
02a87f237ef47036b
02b14e908ee3e09c0
0265ddf62f4d91263
01de5dac0fab0189a
00fb5dd8005861fe0
002dfdd6811e7249f
0f87be7331c7e222b
0f0acf05825311ec3
0eef8fbff293a184a
0edaf04e62ace0d6f
0f6ff08912809024e
0f86d0dc92070f968
001c10b02132df45c
00b22069d06beee45
00f60002c008fee74
010b5f7fef53df099
00d1fedaaf591f63f
00f8ced91ef1ffa11
00badecd9f3f90317
005e2eda7fd4109a5
000bff59706370d1d
00155fb3c0c860ee4
0fe7002d710ff0d31
000fd08d11ba80b50
0059d0d6017610580
009c00b0c10e2029f
00ab8096a0b5c01bd
00ed5012104f9ff89
00ddafa62fc7d0073
008c6ee7dfa77056c
003dfe7b9f4ea07ec
0fe5de877f5470ae0
0f72ee5c7fd360e92
0f3d4ed6301d20cd5
0f3dff7e409ed0ae3
0f63cfefd121b093f
0fc740bf0133b039e
0059710d01930fe09
00dbf169917b5f78d
0182314c111c7f2da
0212514040cb8f273
023c40aa6ffebf46a
023b900ebf79dfb25
01f80f26cef39041b
01d25e784e9ad109a
0100ce039e7e5185f
006bcdbb7ed1f2069
0fd53dce1f5072767
0f524df7e003725d8
0f17ae30f0b3b2262
0efc5ec5c16521df9
0f57df5aa1dab1397
0fbe8f913233f0bcd
00297fcad256bfe9b
00a7cfd5f1fbafb00
00f74fd231c31f626
00cdefcab1885f51d
011edf7af0e84f846
00d02f29e0992fc70
0070df1fc02fd0079
0027af237fed008a6
0ffbef024ff0c0e72
0faddef6701050e69
0f74bf07903af1075
0f81ef12508610e7d
0faa0f02b0c0d0a1a
0fd92f0180e540634
0ff13ecb90f92ff70
00053ea421275fe5c
0038ee7e80fcafc69
0019ce7f11196fc65
0fcb3e9110e73ff7e
0f8e2ec2f0eb20237
0f68af005119d03b2
0f1c5f64810f50972
0eeedfe3513890aa0
0edf405bd16af0910
0ec44096218fe068f
0f01d0d231528fe92
0f4140ce4147afb87
0f87f0d2f0f90f57a
0ff6006320aa5ef30
00573ffb5035eeefd
008f1f9f1feb0eb47
009e2f40afc9dedf5
008b4f095f9c3f323
009f2ef20fa48f604
0087fedf9f94ffe1c
005dced42fbf2032b
00455ee8a01b90a43
0029cf30905d91000
0001df62a07650f60
0fe6df99d0b0b11c0
0fc22f7ad0b3f11a2
0fa83fc3a0c7e0ce4
0f766f7a00a610ce2
0f5bdf7e9099e057a
0f2c3fafe089f034e
0f576f83308b4010f
0f180fab60648fdef
0f9c3fd5c06ecfd09
0fbe3fb770894f96e
00293fc490b53f782
00744fbe30c40f783
00c0ef9e90becf895
00e53f6cf09a7fa9c
0120cf13d0b78fdb9
00fefeecd05280184
00832e9ba01920160
005c5e4d0fdfd07e5
0fb13e314fea00df7
0f025e4c6fb9514bd
0ea52e7da017d182a
0dfd1ecb6074a1603
0dab5f1ec0cd5169e
0db20f62110e7124a
0deaefc0c195f0c18
0e62b00c51c8e0435
0ea5effae2259f9b9
0f74a01cc24ebf3fb
0fb1500081f42ed3d
00229fcec1a8ae968
000b5f6871628ed37
001e9f6d70f79eaad
0fa9cf8a308c5f11d
0f846f8de0468f7e1
0f3cbf83b0138fd90
0ef10fdf4043f0442
0ee06037b014e0529
0ee4304ad0412053d
0eedd075a088d02a6
0f2d405ab0c3afff4
0f38304090b96f916
0f5d5016e0b45f46f
0f8e0faae0a89effb
0fa4df29f07a1edff
0f7b6f1b6093eefbd
0f50fef740654f1a2
0f05ef0ed0567f424
0ed0cf8be07acfd17
0ea7dfe8d0a2a0452
0ed2109f50d110481
0eefc13b410c10607
0f5a5192c13ca040a
0f9701ef91502fe95
003061c3b13f2f8f8
00a3c1865108af0f1
00fcf0f0f09d3e8d3
0119802dd00ace3f1
0110ff5fdf677e18d
00ce1e937eda0e559
00182e0a4eb27ee05
0f89bdb80e6bcf6b3
0ec2adbcaecf003ce
0e92be468f3cf0c28
0e570eb35fb93153d
0e3a3f7ee065d1726
0e433049415091afb
0ea3e0cd01ea41581
0f39b12ca21990ff4
0f920158b22100626
000f313f51fecfe01
003e20db91b31f4ab
002ea05ce0f5beb45
0fe96ff93057ee86d
0f999f7affc7eeb92
0f3a0f210f6c0ed62
0ef02f106f4a1f1a5
0e893f36bf61cf7c9
0e947f449fb96fcc2
0e8befb2d0287021a
0eb1201e40cb002d8
0f2ae02e314d80510
0f71e066d157e00c1
0fc5705341bcd00b0
0fcdb04371acffd29
0ffe0031814d9f47e
0fb1600f80caff400
0f521fdf70714f40f
1eb5cfe8a0144f4b8
