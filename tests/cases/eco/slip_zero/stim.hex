203e8000005dc0190
01cc002c4fd4b0ca0
01c3d03350b0c0965
01d0a019c12760607
01503ff3f14e5f9cf
0135c04da175df7ae
00f8205f5187ef280
00c3d12351559ec8c
00f2c159c127dea83
015981c9510e3eda5
0159e1a9a10e4ed02
01b731a5a0e61f537
01d4b140e1460f9af
01846104016e8fc9e
015260dd8206a01c6
010fd01d521defd06
00a9807c8260afaf9
005a7032d247af732
0feb3009f1fa8eee2
0f76cffdf1a8cf03d
0f9cd04c90f30f169
0f8ad084e0de4f2c2
0ff2207930241f474
004b606f4003cfc71
0101105bbff91037b
0168afeb6ffae04a2
01b9afc09060c06d6
01b2ced6a067f060b
01ad3ec7b0a92016c
019a7e5560f13fa70
01042e42409a4f155
00b8ce3b4fdd2ebe8
0043ee834f904e82f
0ffe1ec95f1e1e3d8
0fcacf632e697e454
0fdfa014de1f6e868
001410d8ce01af174
0fee81482e05bfba7
00a5d166be7fc0011
00cb11819efc00114
00f661b17fb5504c1
0128d13ff02de00d1
012900eca0a2cffb8
00a30102c10a7f96f
003ec09ca14d1f1cf
0ff2d0bda15dbeba3
0f8ca0c180ed1e927
0f5b20f060f36eafc
0f2d6137009f1ec12
0f43214dc0f02eff9
0f80d14210bebf91b
0fa0319140c17fc93
0fdc5159612c601cb
00626104614980233
009b1078316c9ffc4
00b4d05ec17df00c6
00c77fc4318c2faca
009dafc1a14aaf125
00741f9760d41f2f1
0076afa9303c9f0a1
00909ff4cff42ef9a
009d1055bf9d1f872
00a7a0b39f402f8a9
00edc1391f437fe78
013881364f468003c
020611a29f85efd55
025841897fe5efc8a
029cf1342fb9af746
0302d0e45fc10f069
02cc30a80fd6fe780
029f50214f42cde77
02347fe12f099d7b2
01991f940e6f7daa8
01166f5f4e070d8ee
0090dfb71e019dc0c
0ffe7ff81d7e9e6d0
0fa8c0460da58ef14
0f4c00ee9dda5f81b
0f67c10e0e234fe55
0f93f127fed0401ee
0fb5310aefbd7013c
000310a8700f4ffff
006530873094cfba5
006c4fa5f0933f6ee
004dcf90e09e9f4d5
0018cedfb08d0f34b
0002bf0f601e1f20c
0fa97f089fc6af3a2
0f5feef39fa21ff62
0f80df9bffaef056b
0fb63f5e4fb120809
0f998fe7afe380f20
0fcf70560018314c5
005970463071111b1
0090007ad097b0be9
00e770a5a0a3d0f22
011b6081408cb030c
012e303d903010026
0105f03e1fe00fe5b
009e60502f674fd83
00416099af12efe16
0fe0c0ec4f1f4ff6f
0f847187eed53fe2f
0f4de1eeeedb90034
0f690276ff29304e4
0f95c2a53f4d4fb66
0fb7e30def99af990
002fd35dcfa86ee49
00e062e8dfbb7ea27
013cc24b8f73ddf8f
012a71a25f4a3d7e2
0134c0ecfe9b3d815
010ee0c43e0cad4ce
00adc0238dbb8dd8e
00988fe92d874e643
002e4f9b8dad4ede8
00216fa7ddcaffd39
0fddafde6e5040009
002080312ec7a088a
002ab0764f1d809d4
008c706b3fcdb05bb
0105c0abb019e04e7
0176d054502ed034c
01ede0292045d04eb
022d4ff0e000dffa2
02455ff4df7b7ff66
02639fa42f2c30706
01fa2f552ec55098e
01e1ef69feab40e9a
01849f841ec671b61
01015fa2befca1f43
00dad013bf43b239b
0077f0767f8702850
00df20aa5f95221a9
00b940ea000721d85
00a810ef1fe211588
00f550d18ff3e133c
00a080982fd290a25
006dc04aff5f50a73
0fd65fb5bf2590759
0f5d4f566f1f70825
0f177f732f24806e9
0eafaf699f3430c42
0e2fdf982f58c07d1
0e301fdafffcb0446
0dd4c03b404fafd97
0e2c3072906bdf772
0e803118108cfef7e
0ef4a119e05c2e790
0fa6c11260366e3f6
0025c1277fca3df78
0f985f6a6f1eedd1d
00209f947ee83e4a7
000fa024becb0ea0b
002960255e895f25a
0ff670b6ee7a60290
00b6fff41eef40861
0f3e0fff2f521fde5
0064e03db03b80161
0001f01e602fafaa5
0015d026502c2026e
005830f4306b5fab2
0ff94fc8ff9cdfa00
00599ff52fa22fb48
0f4b5056b10560250
001e4082cfdb603cb
0fe77fd57fbdb05af
00ae7f8ea0009f809
0f6a708ea03ddff1a
00543fbd001b403e2
0f525053bf488fbac
002b7062906bff793
000830788fdfa03ec
0ffe8fe12ff13f55c
00499001900bafbfe
0f97afed7fcae099c
0005403010a7cf5c3
0033709f4f6f8f7bd
0072c0afffdf5f836
0fa250844f570fe42
00506f7f0ffcff70b
002d60334f8ac0473
0018cfd30fbdbfeeb
00bcf0142f8e60bc2
000adfe100426ef41
00f9afb6df88afba5
0fbc3fb2d06c3fd22
00261fa2ff78afdf3
0077af84c0a55022c
0f92c037f020a0786
0fce209d50542118c
00605f40a05cbfffd
0ff4711a006d5fa2f
0fcc6f78b049106e1
0056a024906ac0059
0fd7fff18fdcff627
00b4d00300566fd37
0f6c800280017faf7
00e54fa45f3521286
00366ff070133fe71
0065e01040751080e
0feb506ebfe3e0126
0f0e407a405810387
0f5cc071d0bf9053a
00a75f905fd0d0209
0fc7707d2001cf8e4
0f3a104b5fca9ffab
0043dffc0027d0381
0ffe20723ffe4025d
00149fece012a0739
00acd0c8110e10ccd
0ff2afd4df888fdab
00ce60327f3d5faad
0068dfd8ffc640500
0ff80fd2715c90137
0003efe4effb7f77e
007b2026d0e18fdc8
0ff73fa1af7cffc00
0f89207ec06750570
0146cff2800040892
008e0036affc8fac7
0fcef103b0468fc6f
0ff06054b017e08ee
0fec3063f015e0232
0f8b607700123113b
0094bf679fd3e0513
001dcf90b039509ae
00278fe14fc97fb40
004910755fc6407c3
00c6c084df4defe25
0ffa5fe640132ffd3
0f988014bfbe4026a
00365fc6b00d4f048
000410140f93d03ef
0fbf0018fff1d012f
0050ef3970439fca0
0fd2df8d0f507f537
0f7f9fb39f876fce4
003eff742fb4ffee8
0f91b065af75900e1
00896006a00000b40
0fb5bef540d1bfd33
0069efc2d08730ac5
00073038205a0fb8c
00d820fd2f589fd99
00556024d0c2dfc71
003ccf802ff36017a
00007f6daf8abfabc
00b35f48c1177fd78
0ff12fc8ffa3a0d76
0ff91febd03d5060a
0fcd8fb73f95cf675
0fe9bfc18fc3c048f
0fbe60698008eff21
0f8c0fbb80c40f24f
0fdc7fddcfd780440
0f4b0f79708a40038
00eddff1ff517fc57
00248f748ffeaff9f
0f900ff730b110a5b
00b4ff5f3f871fdbb
00203042c0cfcffa3
0f411fbe4fb6e089f
0f679fa00fcbb00de
00236011eff5f0ce6
0095a0254f9370372
00770f330ffaaff2b
0f26dff7706d804c3
0f3f6069a0d83fd65
000420047f8d3fe5c
0f9de049306230198
00787f9ed025efe0b
00355ff350e04f5a6
00046f667fef5079d
0fee1fafffcbefec5
0fb5f0015013d018f
0fba5fe3a06930621
00021041a031b0a51
00ceffd2dff6cf651
00457fe1906b6ff00
00a8805a4f9a4ef43
0229f0069fd43f491
01d1100a40368f0fc
019ec05cb06fb00cd
01608065d0412f6cd
013410925fd030198
011cc0e4cfe8202a7
01546114ce32ceb0c
012ab1015e8c2efa7
019600d2aeb73f034
014c70b45f399ed8d
0142804e4f5f3e99e
00e37fd4ff66ee8ac
002d9f970f537e75f
0fe37f93af5e5e8ed
0f601f62cef4ae88c
0ef47f71ff211f038
0ea48fa43f333f867
0e614fbd0f6fafc38
0e516029dfb4304cb
0ead3029302da0b6e
0f1a4021308500de4
0f4d1044012640b85
0fbaffaca14900b3c
001d1f86b192104c5
0ff7fed8f16fa05e0
0fdceefa6143f025b
0f4baeba712f1fe33
0f50ff0130648028c
0edbeef68ffe40744
0e88cf55604da08f5
0e426012d001f0ea5
0e6200bf1026d1072
0ea8d19ed0c451737
0ebc326630fcd1211
0f8732a30140a0d39
0f88832c4195f04c5
0059630bf19f8f616
007ca319417aeecb0
0096d2d1010b5dea2
00aad256a060fd4aa
003d625b3f9cbd231
006602013f30acff6
0ffb01ec3e983d06b
0f87519aee75dd8b6
0f7aa2221e522dd8f
0f46d2281e649e1be
0f9592307e97ae185
0f962222cf008e4a6
0018c241bf96ee113
007cd22a4f68ae23f
00f5419b0fb24df03
013cd0fa3f2c0def7
017f00974f0b2e273
01431fef6ec31e415
01594fb74e71de742
00ceefa4ce63ced9d
0111ffa83e91bf868
00e9cf975e71a00e1
00bb8017eec9a0ac1
00e6a014af5de0cf1
00f7005f2f6351164
0170f0a12f8cd1335
01c080adcfa6f136f
022a0071df9070eac
0264cfef1fc710ba3
0248a00b9f4a50ad7
01fa1f9caeecb0cd5
01b93f28bea98102e
0104ff05ae5cd16c7
00710ecfaeb861de9
0f656f088ed5723a0
0e9eef59af4ec23ac
0e416fbc7fe8a1f37
0dcf702d305261afd
0e1050ebc0b991327
0dd760f1a1202049f
0de37120a1514fcda
0e7a612c70e4eec5d
0e9c311510618e3c0
0ed5706bb0024df76
0ebbc02d4fae2db32
0eb9efd87f4acd981
0e840003ef1f6e1ad
0e775f669f0e2e688
0e4c8fa8af353eb57
0e2bfff26f57febb1
0e14803ecfb04eee7
0e57f0a320483ee01
0ed7f149b04f5ea19
0f16015f70567e5e4
0f9d01a2b02b4ded0
0ffe61e11ff92e540
004ea1ee6f3c9e27c
00b4a1f4eedb4e9ab
00e6819d6ebb5ebcc
009441a9ce6b3f9c4
0053a1f24e347ffc4
0058d1f11e4ee0a17
00083206ae3e60b21
0fde02b5de86c100e
000052c35eac3123d
0033634eaeb041285
007c43605ebce1328
00a00353fe71e119a
0125a318de26e10ea
01be72d3adbdb1301
01b9c216fd96017df
01a2e18a9d9d01909
0182d0bced98622c9
011320139e15225ce
0121ef7e8e4ac2b59
007ddf2b3eefe2c86
004afee0efbaf2a3a
0f9c3eff304dc246d
0fc04f3c9084c1493
0fc91f7db114310ec
0fc31f9d50e2002c4
00587fb7b0cc5fa59
009b2fd940b25f190
10fadfb4805bdf170
20578fffff7680190
01672088dfe50f219
02262077bfafef03a
027d90377f3c6f0ad
028bef7cfee6df577
02702f1f3f2fef831
01c0ef0d5faf3f591
0112feb6f0252f5ac
00716ece508b5fc3e
0fa56f29e140cf7c1
0f1abf8de1f3ef689
0ebdefccb2022efef
0eec6047d215eefef
0ee9906de1f38edbe
0f4ff02011d06ec2c
0f78703671469f0a6
0fc61fc0f0814f51e
0fe3df029ffd5f7ca
0ff34e23bf3f3fdff
0f824e079efe805b5
0fc5ddb38ea540787
0f6b0d6f1e3b00c61
0f2d9e001e2460a2b
0ef63e5f0e5d60a9b
0f3d2ea3cdeea0c31
0f449f9a9e616052d
0fb640650ea08046c
0ffc30d94ec2801fd
005101699f076020d
00d621955f602021d
00eed1b01fd2e03a2
012d01dde043c069b
011951aea07cd09f4
0105e18fc0aba0b4c
00ddb17a70c030d3f
00c060f210dda0f55
00b040e420cff0ff6
0073d079308da1035
004b8046900600f4b
00613fe0efac11009
005a4f8fcee4513f6
002fff5aaebc111ec
005aeeef8e91b1080
00336ea79ec9313e6
0018cee53f027151f
00613ef56f37b136d
008dff30f01aa0f31
00f31f7240a84071e
00f7ef95b1841fe40
0197700ae2242f313
019db02ff2501e4c6
01b03fd0f20f5de28
01cbdf82a21cdd57d
0174ef932171bd375
00f65f64110c9d43e
001e5f4160213dc2d
0f636f7fffbdbe488
0e5bdfafff295f319
0d87c0641eb97002e
0d5da1084e95e09da
0d1481742f1a2154a
0d1b024f5f44f1a24
0df4a2532fcf31734
0e93527b303121179
0fd6822a50b55057c
0051e15e70c38f60b
00f040e7b0c37e4dd
011aef8b709c7db53
016fbef4a02b5d161
01031e7c2f8e4cd5a
0071de416f0ffd12c
0fd6de920e87ed9ac
0f6bdf5eee4e7e654
0f325017ae3cdfc9d
0f5d6122eeacb0b11
0fd3e1f47efc91cab
005f827a6fca72a2a
010b82afb07183088
01d4c298e0e043338
026c5220113523246
0261a1656179029a1
01e7b033217fb1d56
014f5f0d215b7169c
006a5e4500ea40a2e
0f524dd8b026403b5
0e1c5db9bf836fd74
0d5b3e043f167fcfb
0d579e5caef13fab2
0cccff11feef9fd5f
0d45bf931f21601d6
0dcadfe64f85f04b3
0e8d30126ff6f08c8
0f3fc0220075105ea
0080bfeb3fdf00054
0076cfc21f208f594
008d9f3c3f493f523
00f94f13304c7fb29
00902f17f0545fca3
003a0f495ffaaf754
0f8dbf826053a0148
0f2f1fe5ef23f0457
0feceffd9018cffc2
00534fba8f558f505
0fd830482fd56fe15
004acf3c3f73a0651
00025f1d50c56ff89
009330106f0f3007c
0f89ffc2b09750038
0f599073ffdc504e6
0f7c5fc85fae707eb
0069ffb2f0e5902f7
006cc00600a7b0f17
00a77f48df311fffd
008a909ad145c04c7
00a16fea909a50040
0fd0c0769024efa77
001a4fc5a06d9fcde
0ffc3f89c01f10220
0f3f9fd25080106a7
0f97508daf68ff34e
0f2dc002108620a0b
0ff5500c1f97a0791
00ac80a6cfb3b04ac
002f0fa12f8470532
01074049f0d3705cc
012b4044af43d0051
00179ff88014dfe32
0f44ef69f0011fe79
0feee0f88fc0804f6
0076a0358069e05cf
0157702250353fdf5
00e5dff69fbe40857
0f4230191f9d4fd82
00456088efab20c05
0f5700144ff94f944
0f83d01eafe5efb9c
0f991fe9b01b3f8e4
000ae0107f26af9f9
0fe3ffd95037e02e5
0ff12faef08c10aaa
002b4031210750237
003710d8f0722ffb4
0068f01f4ff730891
0fea0fab50c8f0585
0fdaf0633fc3201f3
0fd4003e50a10fdf0
002fffdbafe7603ac
003b70596fa9a0233
0ff91fc7300d2fcd0
0fdd4fc5904baf143
0ff6bfe4304c1fc59
002f5fb090b0ffb3f
002bf0a9a0458f7f2
0030fff9802c3f9de
0f39ff59af8fe0152
00b61fda5f51afb7f
00e6f0ed8fe7d0b3b
0f61d06ff03cbfa74
0050a06defc230116
006120b9eff560365
002190449fdddf6bc
0f686fff6fb060217
00257fbbcfab10155
0004b063bfee7f5c3
0fd08feb610ba0aba
0002803d90b3ef1c2
0fac8fe1105e902a1
0fc00fe7604cef9d6
0eed9025b02abfb47
0013ef6d8fd85092a
003f3fcb80050f96f
0fbe7ff78f6f60d1a
0fe48092efb5d0421
0fa49f689fdf303b0
0025dff6bf478fda9
004e10048fea603b2
0fb89fd43f9d1f3f0
00472ff13fd3f0486
0fe84046604b803a4
0f133058502bbfb2c
0f746fbdc01adf7c5
0ffaff3fc00c2ff6f
0f2ebfecc0e02047b
0f74b0146ff74fab9
005a2fbd2f8c90204
00893f650fa76f8f6
0f74ffc920284014b
0fc49008afa0fff0b
0f663065a10d0fbfd
0fb9f011703210237
0f8450a1a01c7f8e8
010ee02fa07e5f30e
0f68208acf8310948
00616fd160615fea1
0f6bbfbebfd71fd14
0fa7305e30706066d
0fd0aff0403fefb5b
0008ef073faf5ffba
004c8f4190647fea9
0fd3c098b05f9fef6
0f6d90d6f0547f6c7
0fb93f7acfff4f479
0fc3308810922feb9
00893fa85f93300a4
00475fbf80e7bfb31
0fca0130604580dff
005d000aaf14afd10
0fad70fe6051c0491
0fc7dfa1ef58ffe30
0f264031208a6085d
0ff2bef9dfd2d03e5
004ab029d00dc07c5
001cb00ed06f4f7a5
0fe210002faab0210
00274f9dc00bdfdaf
00067fa91000d10fb
00a2b0a020407067d
0ff6c06a4024bfc41
007f6fb7afadf04db
0f2a505b3ed4af5b1
0f570067ffe96fa9a
008650786041906cf
0ff86fd39fe51fe16
002b2068e09e822c4
005bb048c07f51aed
0054aef08085d1d04
006e5f5c806221960
007cffcae06e7102e
00a1ef3fd03f20766
0032b0218fcc10167
0ff7c05f9fb51f4e1
0f64bde37f889eb74
0f940df4af1bee747
0fae1df94f527ea54
0f892e4dcf58de7eb
0fbdbeb5cf784e917
0f858f433fcb0f23b
0ff7cf9cd0359fa1f
0ff8c02d806560081
008500ae212e40394
00ca20ced1c9c0519
012e613ad24570257
0157a10e529bcfdf3
00d0513642240f7ac
00bab0d211df5eee8
0052104c512cfea64
0fc0d0abc04fbe286
0ef75051ef4e6de35
0e5cf0853e744dba0
0e1740a4cd5f1e1d0
0df9d1399d1c9e407
0e1ee1c3ecf77f1ab
0ebb31e7ad184f9e3
0f7fb1eafdafa0703
004191dc6e9980a04
01716131bf7270d82
022160dbe03970f12
02e57ff13154907c1
02f11f1581e9eff2f
02c89e4a021c1fbf7
0261ee2c52245f26f
0189fdbc41a8df2ea
00debe0520e1af5a1
0fdcee7fa021efb81
0f529f82cf507ff9d
0f16908ebecdf0ae5
0ef89151ae3b117a7
0f7af1d8de4b52049
0fcea2277e3252bed
000492259e9cb3166
003bc1aa1f1ec3181
0086a0e5cfebf2b2b
0051eff9a0c1f24a6
0fc73ede114e413f5
0f08be48a1c140ae2
0e1c3e0e81ff4f9ca
0d84add801db5f16c
0d597e20c1813e905
0cc33f11d1302e808
0d260fde71296ead6
0d9a00a5d0946f0e8
0e7fd130007d2fb81
0f71819f10613ff95
004e319b405580a4b
012b0169e053a1315
01467100c083d102d
01d8d0f4903a611ec
01b83073e06930e42
015cd05fd005c0547
00cc804e2fd78fef7
0055005c9f768f938
0fe2f0773f48df0f0
0fa3a0e0bf23fea95
0f9160e60eb57e787
0f6900f32e9c5e81f
0f58b1052ee5ce84f
0fb590b20eff0e702
000120139f5f2e484
0fc80fad9f93be940
00178ef5cff02eae5
0fdbde9a4ff55ec77
0fd10e791026ef13f
0ff04df250027f531
0fc16de4efe41fbd8
0fd90e0dcf5da0192
0013be1b5f340063a
003b8e11becd0102d
005a3e977ea0117bd
00618e7ffedf71958
0085cee6ef11d1aea
0027ff0e2f45f1b2e
0feb6f758f6021265
0fecafc11fe32123f
0f615ffb9ff110611
0f10705b30363fe24
0ec1811530767f56b
0ede916180a05edda
0ef071b3e0966ed50
0f1691da606ddf13f
0f63217200829f317
0f78c10c00a16fce8
0ffed0a550a5802c6
0023303a914550ca9
003fbfa9816e11419
002d4f03019f0191d
002a5ee781d1a1c42
00568f0421ea21984
0026cf0201f7517f0
00149f38c1b380f7c
007f9f943154607d0
014dcfe860e370248
01679040204f5f8d8
0226e0978fcbef1bc
022e00a54f8b7ed36
028fd04e7f182ed93
02a9cffa5f226ebf4
02922fd10f5def168
01bc5f737f92bf01e
01175f4c1faccf126
004cdf4b0017df0b1
0f8e8f861010aef46
0f3e7fb0707c8f63e
0ec7dfbef07d1f78d
0e8c6005f052df75e
0e864fd2000c5fd06
0eb64ffe2fda700a2
0f1dcfe80f190098f
0efe8fe86ee2d0abd
0fa84f69ce6c10fe8
0f5fdf6cbe7d611d3
0f4eaf476e5c01624
0f8d0f90ee71f10c4
0f9adfa91ea091126
0fbc80270eb43092f
0ff1606f1ebc201b8
005fa1000ebd0f7e6
00ce21a7fed74f2d6
0123517b4ee47f0eb
012931b1cee8ef097
011f11706ede2f1b7
0127c1801f3dcf607
00dbe135af5020284
007c214b1f7880d1c
0025b105102b912e9
000a3158c0f06202e
0f5940fbd16b221be
0f1fb15cc20081f78
0efc418f8250c19c8
0f90d131f27661173
001570e27231705cd
006f5065a1f4bf5cb
011d5f8fe1311f11e
01428eef4057aeaaa
01340e2d0f8e6e5db
01197d9caefa9e4e9
0067dd03be9ffe4dc
0f989d3b7e880ecc3
0f6d8da1deae3f386
0ef51e66bf741f7e6
0ebe8ef99046cffe8
0e8cd00f80ec4011d
0eea611471f8001e8
0f6971bcb2815fd61
0feeb21482f36f9a2
003701e9a3359f144
006491cfd2b03e8e8
00884105c2233e505
003ed09c11251e38d
0fa41f714fdd9e510
0edbbf035f2b3ec32
0dd60f121e372f7fe
0d561f304d7e6009a
0d0b6fcc3d626082b
0cca60266d4020e6b
0d6c40c61d66d151e
0e1e914f2e0221a3b
0ef0a13ecebfb1949
000da15b3f8791232
0144a14d0fd280998
0227904f505f20203
12458fd9e0d08fe6f
207080000012c0190
007500d16fa1b07cf
0ff8b0e96f5b008e2
0fb350e4af0ff03f7
0f87d0f14f0b20178
0f445086fee02ff3b
0eedd05beed44fd24
0eea7fb66f305f5ce
0f1bffc40f851f304
0f749fcb4febcf4a5
0f956f93ffe2ff164
0010cf720066cfa30
00039f717075ff877
002dbfcf906d0fa24
0007e032f03cdfd95
0fee8009c0522018a
0fac7feb7feb2fd32
0fd51fb62fefbfaf7
0fffff767fed1f70f
00143f62605ddf854
00936f1c4047ef3e6
00d9df50506a3f6ae
01549fa2b0d90f7b6
01633fe3013a3fc41
01a0f0a0e14d5090c
0185314c5142d0bad
012aa1ceb14b21492
002ee25b10fa020c4
0f87c260204482579
0e9e82531faea26be
0e3801d45ed6c23f4
0d6fa11e4e2b3257a
0ce780458da1a19c6
0d336f1f9d18e0d89
0d8f1e61ad21a03ed
0e306dd7cd491f63b
0ee6fd6dcd717e881
0fe82d5aadb51e3a9
00a15dbaee7e7db8f
00f1ce119f3b7da88
0145ce962fc6fde66
016b0f3dc0438e52f
011c9fc990af1e830
00e3cffd90b0cf26b
004d3037f09b4f892
00187ff87089afd7b
0f93ff898ffeafd04
00270f634fb32fbf8
001abf2fbf951f9d0
00adeedc1f3f4f5c3
01240f17bf7e0f047
0189cf79ef9e4e6be
01ccafdd20057e5d6
01d7a0521039fe167
01ee70e7a0caae30f
0183416b71475e4c0
0117a1edb1bd8ecb2
0079621ce1c59f3a9
0023e20c21ec4fa00
0f6d21a5c1c6b0157
0f32d163c2118031a
0f5b4130d16ab0847
0f1a209bb0ef30cb5
0f28c07ff0efc0d2d
0f04b0a580b7e0a9a
0f20605290dee0886
0f3e2050209b50db7
0f0fd07580d070d9a
0eed206bc097609d1
0ebe100780c4211b4
0e9d9fb470a911272
0ecb9eeef03bd150e
0f01aec0e022b1970
0f640e9b1f9391c0c
003eee553f06116ee
00d97e3a4ebda16e9
01320eb1be35c0d27
01f75f152e2d30704
0232f001cde57fd26
01c5e0d6fe414eef2
01976171aec5ae437
0129820a6f712e00c
004222460fca4df9e
0f77b256f09f0de47
0e7a21e2a133fde4c
0e05711db1fa0e986
0da890a1d2301f4fa
0dea2fcfd2720fc27
0e309f37426af0606
0e84eee8a1f800eda
0f5b0e3bc16fe1605
0febde72f0e64147d
0037aeeb904ba15d8
00792f16cfc3e15df
00650fe2ffbe80b8e
001d8fea9f80409db
0fd000117fdf80156
0f533fd59ffdd00c2
0f1dbf7fc0498fbad
0f074f14d0dbefe92
0ef5ce9021005047b
0f80de78019480a3e
0ffe7dd98139c10d0
00b0fd83016391eb5
0150add570b872258
01ebee2c404ee281c
027b6ebe8fea029f1
02a14f8c1f68d27a6
02b8c02b1eda62509
02c3d0b41e61820da
0254a140bdc941c4a
01e12186bda461363
014692087dadc0ac1
011eb1d5bda7c095b
00b321d4ddf9600a3
009b21d08df5f043b
0030122a1e0fcfb89
003151f62e31efadf
0fc2c21eedee3fad2
0f4b9223cdf64f6d9
0f15923cbdbe1f49b
0e824237ee092ef6b
0dfe11b2cde71e8bf
0db061484e4bbddd6
0d2e509dcea2edd54
0cf02fa06ef7edba6
0d851f055f829d590
0e07fe86903d0d322
0eb2adf390c24d698
0f529dc8513ede3fc
0fe47e3c11af4e569
0084fe6271c91f20a
00ebef1921759f8dc
00fe4f6d0186502b7
00d53020d1266068c
00746064205c50d73
0fe42088bff8b0a98
0f3cd050ff99703a0
0ee190271f04dfeee
0ed23f8d4f217f8e6
0ed50ec00f4bcee45
0f6f4e8a5f8f9ea91
0fce5e3e701c6e78c
00795e3f10a7fe44b
00ea6e5731257e970
01849ef6b194ef034
01b3ff9351fc8f6e0
01d2501c51f830094
0191e080a1e1d0bf1
00e9a149015d10c9e
005b11bbf093615f2
0fc79145904d115a5
0f61610f1f4fa1324
0efe907def3ac104a
0ed15fb7eef1106fc
0ef42f57ceb45fff1
0f7d9ec2def8af64b
0fdb9e973f0abf3d3
007b0ecb8f91ae8f2
010d6ea7aff52e74f
013f7f148023de72f
0173af8e30b8fea01
017a4fe82131fefc9
018db071013a4f3e9
0147a091b163dfa0b
010df0b0a1731fe3c
00ff40b021523fe4f
00add0bf217cf025a
00c2c0b66130e0338
00df90f0a110d009a
00b0c129e150b0044
009c119131a350407
0044e192e183807c3
0fffc1f011a5f0a07
0fcd11d491f880ea4
0f1df1e9f198d127f
0e9581b1419011c7a
0e1ef160811061f14
0dd000b480afe259b
0dd5f042f05d624e4
0dcb8f4a5f96e252f
0e68cecd4ed6a225a
0ed66e8e8edd01b31
0f8f5ea57e7f61225
0fc70eb73e66c0c58
00282f63de9ce0250
0069afadeecf1fd80
00478ff4df601f9b3
0019a0494016bf9eb
0f8900c3d013cfeee
0ec2c0307078002ee
0e977ff880af10bf1
0e6c9f5ca06241567
0e790ed1503d718da
0e906e168f8861e94
0f9cad96ff3d61c40
0ff2dd3f3e69f1e91
0121ed893deeb17cf
019a5dbc8d7080fe4
026b1e35ed3690230
02961f186d25cf989
0fe27febad93af055
0078bfd7adec4e2c0
0f559ffc0f5d8fb32
00025faa503b0fa27
0fd400cff05dc0184
005b10b58fa61fde7
0fc73fe69fd02fa21
0f880ff700a080995
0fd3ff836fe9704e7
00089f6a002a504ce
0f295f61607e7fada
0059e0545f4a4f924
0f20e03a7fb0ff56d
0f9cd01bc0882047d
0f5a30202087901ab
0f93efa0f017902c4
0f44f0126107d0a19
0fa500443fe9bfe1c
0fb6cfaf804bbfdbd
00707ff0aff960b93
0fa38008503e705a9
00300023cfd4bf565
00b3ef867fc2aff32
0fdfdfb7af6960714
00503fdac008df6d9
004fe03f00248f982
0f89202abf6bbfb7e
00850075bff4205d3
00680fd1a09dafe1c
0f47a07130d8a050e
0fece0516f592fb86
0fab6fcf7f654fe1e
002c909f40b930697
0f87bfee101040d11
00378fbcdfbd3093e
000f3049901b702d6
003c40675f9500b9d
016c70a5ff94affc3
0fbfdfd890367fd19
002c7f85dfefff3fb
0f4c8fbfb014401db
00de9fa4efc550094
0fd3ff9f0079ffb31
0f9b4f32c03370a02
00043fbbd0077024b
00168ffd00450fd0e
0fe790567fbec0932
0012bf80305980389
0fb3def46faed04e0
0fdf9f4100b4d008d
00867fdc60766fc25
0fd3903abf74dff2a
0f6710238f2d4fecd
00303fc4efbf5feaf
00a250a9cf9adfcc3
0ffbefd01fc4f0338
0ffcbfd160202036c
00487fe49fa41f487
0fe35fc26ff410058
00422fa3e04bffa59
0fcab04caf9a5fba0
004c4034d052b06bd
00414f582fc99051c
002a70113fd76ffc6
0fe7d0c1af7eff643
0f8f9f9e6067ff867
0fc69fdf605760135
0f6c903cb0b050350
0fd8304d1f4b40517
00829fdd5005307d4
006d9fb48f6d2f464
00abcf759fd99ffba
0fc69f3fbff4cfe5f
0f9d10067065903dd
0fcd3056ffcaffc10
006d10361f508f547
0053df3eeff420690
003bbfbe30700fa6b
0f581fcd803f0f957
00539f845080e070a
00174fca30d250afd
0f337fdbf00ee0496
001f1fbf3f997f75c
00324fda605090044
0faaaf5b30b21f7a9
0faae006bfabcfa6f
0fd77f32f0daa003d
0ff090072fd39fa9f
0f6b3fa9301dc051e
005c407a5fbc60957
0086efca001a00635
0fd4cfa42f95305e2
0fdaefdedff63f8d5
0f7e7f23c07e70222
009bb0c0004bdf482
0031401b80090faf0
0fbee05c300f4018a
00103f7fffe1eff5d
0f4deff49f9b30159
00c70f94ffd7bfc8e
0f385f1f4057b093e
0f9baea7401a6f907
00657e49beb3e02e0
00f33e7efea9cf72a
014d8ef00e9caecad
01d0ffa5bf16be6ea
022f304d9f8e3e104
019f80dcd03c2e1c8
01795176b0fe1e1de
00bd22228178ceaba
002301eb31f65f290
0f25b1d0f1be6f96f
0ed12164f1df604f9
0e6dd0fa91836104a
0e2c10383148519a4
0e295f7260d0819ee
0e9d8f15307431c9b
0f27fedb6fa1617df
0f746ea87f81d1721
0fee2e978f0fd1251
002fdec23ef62118e
00889ef1fee980887
0092af1b0eb55056f
00db3f528ebae0181
00afff539f0430088
00cd8f536ede40396
013dcf6f7ece5fc63
01412f724ee74fd12
016f8facfe856fc23
01aa301a3e89afa00
0205c0ca4e74ef477
01f250ddce7edee84
017c41990eb1de79c
0149422adf00be14b
00982280cf602de81
0fd1926d1fe98d788
0f55420fe0530dba3
0e88920e2106bdde4
0e32217da1975dd8b
0e35f0f291beaea5c
0e64006531cb5ef22
0e76ffe871d5dfad2
0e6b7f6ec19930019
0f536f71f156e049f
0f906fa740d5b052e
0fd0cff700a5f0457
0fe61061005060249
0f85b05d500b9fb78
0f2d10d7402b1f52f
0ee2008fe0591f160
0e03a05780bc0ebca
0dd6af8791565eb5f
0dbbef204193df209
0e5d5e2ff234af92b
0e748d7eb2a610104
0f646d0c629e70bf3
0025bcba8273c186e
012a3d06d246b25d0
01e34d5eb18862baf
02837e789125430c4
02846f04f01a53070
0299b01a7f61f3106
028180cc3ec9127e6
01e041663e3481c8d
011df1c69e10f13c3
007bb1be6e00c09f8
0fb5e165ddf6c02cc
0f847127eeab2f7be
0f7970f7ee9e9f601
0f30f0b9bf045f574
0f38c049df811f62e
0fc390347f9f6f730
0fcfffe0ffceffb12
0fd3a0263ffa4ff0b
0007401e1ffd9fab7
0015c019affe6fbf8
0fa2ffe70fa1ffe37
0f76efff50127f6a4
0fb1dfa9000e4f899
0fc5ef47c0028fb00
00029f1e30532f734
0047af1bd09f1f694
00a57f4941020faf9
01267f5ce1227ffc0
015f9fa8a11f20869
0169a02470ff50d13
0158b0cf609e2142d
00edd14b908dc1a65
007f9184b035c1b0f
000131a22f87c15a7
0f76e16c6f59a1942
0f4c3137eef17121b
0ef770af0e9f10d0b
0f241073deb1104f6
0efc20110ed7aff34
0fa1efe1af518fcdd
0ff07ff6af966f982
006490425fcbcfa34
007f80a0b00e20474
1017e0dee04220872
20898ffff0bb80190
01652f872073df89c
01777f3a60cf2f2c8
016e1e8d91642f021
01a95e3ad17d4eed2
01efeded81c2cec9d
020a0dd602248f1c1
02651e7be28c8f2fd
0263ded6e24eef6ed
020ebef202125f5bd
01f0cf19c203cf793
015fbfa6c1d6df774
010a9fda2153cf363
00440fbec1333ed28
0fc60f9131003e7ed
0f527fc710d61e43a
0f145f7800e6ddca7
0edcbf780167cdb72
0eda1f3df189bda16
0f1b6f1fe1d5bdee6
0f6a7f66d1afce3b6
0fc88f6a41d09e8f7
0fc7ffa4e1b5bf121
001f1ffd8135ff7b7
000730a9e1031fc2d
0fd18111e00f8fb97
0ff8f15fdfc8efb39
0fc641aa7f38cfab5
0fa8a20dbf082f85e
0f5d71c32ea52f4c8
0f3aa21a0eca3f2a3
0f5ea19a4f3def17b
0f4e316e0f6d0f2be
0face1281fab5f751
0f8540c58fa90fbde
0fd1a0cd700cb042f
0009c0b99feb30e64
006d50fd9febe0ff6
0054e0a18fc0916c7
0055e0c27f7f71960
0005e10fff0e01c94
001130f3bf0041bf8
0fbbc12bbee8617fb
0fa1a0a10ee5511bb
0f6370ab4ec4d0d8c
0f3450865f3cf0b90
0f21e05aaf8b30bc3
0f0170012fab30a8c
0f0e501f6fc880cc6
0f234042700690e26
0f2430530fbf8110d
0f39a0a30fd511363
0ef720dc4febe0f06
0e9dd12cafb0a0dba
0e70314d4f479074f
0e199161ff4bc07da
0e19617c4ef880063
0dbb9171cf288fef4
0d40e133ff268fc3c
0da99101bf6b4f5cc
0dd470bb5f315f5d4
0fc9ffc81f486f929
0fdc9fec2f126fc05
00160ffadef3bfe91
0ff1e02e1ea2cfbcf
0046e0046e436fb34
0fd04fbfade55f85a
0012c0bbdd600f8a7
0ff72f8d5d98dfae8
0fa080242d60af266
0f4af074cd8c3ed81
0f9d90a7adefbebc5
00ca2fe97e148ece4
003d3ff620464022c
0fc6003e8fcd705c5
0f596fd3ffbabfd7b
007390a76f4fffe8e
00a73f5b5fd18010f
0046a0514fc660b6c
001d0f1240703f66a
00162f92c01dcfbca
00861fe3bfc1e064b
0ff17ffa7f81bfade
0f42af39b0d0e11b3
003affc6205bc06ac
0fb0cf9aff9d4f27f
0f99bf33e07e2fcad
0ff36fe43075bf898
0f6e7f2d501a3fd96
00979fc83fb6ff273
0fee30461fd6efc46
00924fc56f62606de
0fe10017103c8f894
0fa6c007409e1fa24
002460347fd530327
0feb102adff02fca0
003f209c3f0f00c8f
0fdad0e4ff711fc45
0f5a009120301011a
005bc08cdfd19fea0
0f585fe6bf4a7024b
0f7a6fe88fcc602d2
0f184048008220bac
0ffb7fbb9fee5fc67
0ff02f10109ec051d
002c90518f6c5fe09
002420abaf65efc36
0f41200190454fe2f
0020202e5f8610958
00489fcd3023a0317
0fe7507b6fb12ff8b
006490707f84800ad
0fc2901e2fc510ec2
0f81c015bfe4607e3
00764f80efea7ff7b
00bb6074df5380130
0fbcefe67fee803a6
00383ff9efaea0158
0f6c2f7cbfad4fd3d
0fca3f36e03aa024c
0ff89f63e064cfe51
007c6f612fbc0efea
002acfd8205a904d2
0096200c809b60126
00afc030a007f06d4
0fd3dff9d05f804e5
005bdf8c8056202e2
0f32601e8fc74ff91
006f10a9e076f0609
002aefec20146fa33
004b405670be60e09
0ff11fad5006307eb
00b14ed88fed0067e
0fc62f8cb01c0f513
0ff1a06b9f9e7f893
0f720058c0caa004b
005ac02ce0106fd50
003b400ac0142f453
0fe41043702e8fb67
0020dfd62f7cd0086
0fc8aff6f012f01e4
005a007d20fa00e3b
000970a4def34fab3
000a407b6046ff9e2
00460030ffbd7ff5e
0f64500a7f698fcb8
0fbfe022d0a1dff9f
005fb058c03800197
00a370e40faa60194
00a1df91f0089f8ac
0f99505f9fc4bff93
00430033d0abcfc78
00242ff76f6af0336
0fd4f005c0ba705e1
0fde4fbabfd6802ae
0008204c300e2f3e8
0fe94fa23ffba01c5
0fe04fd2f08a4fc8d
0fe110009ff5afffb
0014fffe0fef701fb
0ffa7fe57f4c5f9cf
00360f8b1ff390d39
0070bf56effab02f6
0ffa00970f91e0756
0fbcafde30b26063e
0004f013efc30fc58
0fa8207490138f392
0fc09002f0d7df5a3
00728f77f05cb01c6
0fdfbfb28fefafb0c
00799fbfb061ef7cf
000f0f72e087805d1
00196f9cf0adaf43c
0014bf73efd020334
00146f69cf5a0f5f8
0fafcfde8000f05d9
0f35b0111fbf9f60f
00091fd1002f1fb52
0f9c4fc910529fc25
00e6b004cfe55feca
0fe0d0121fb3605b4
00b1afde6fec4f8fc
00d69f6fc0495f419
0fe2cfa14fc3cf991
0059ef3dfff92f6f8
0f726059d016ffefd
0ff45ff5bf6770576
00c2b045403c0fbc6
0fb2d004e0460f390
0026f11ecf7c604c8
0f7fe03b0042dfa1f
00f1eff5afb5efd64
000ca0650fc1efc12
0fc6902d3ff7cf684
007c20683047afc60
00596071902b2fbd3
0f69df54609c0fd5a
0ff6ffed0f8ed0106
001ea063af91807a4
0ffebfdbc0916fe2a
00922069bf5beff40
0fda00187fc5301c5
004cefbab0675fa5d
003450c45fdc80650
0ffe5fd32068ffd44
00231f51b05650e8a
0fcd5079804baed54
00459f797fc12f7a3
0fc55efb8004fefbd
00013fd16fbfaffb1
0fcac03310661fe8b
003bbf9bc0fff0042
0067c034102ce0143
0069a0fdd0b9001a7
000ae02d000fcfdc4
00513f2e2fef0069a
00144068ff8c0fd2d
00572f99700f6f3f5
0058a04ff0362033a
0fe9dff40f091fe36
00285fc5500d20b1b
002ffffa9f97e06d3
0ffa100b1fe67fb69
00447ff28fe05fffe
0ffff1365013cfd9f
0fbfcfaa90724fa2b
0f9cbfa8bfd2ffd2a
002d9132f046cfe15
0ffbcfe03fbd000cb
00d9dfed90d52f48c
0fa8d01160261fbd6
0f8d301290b6efae7
0fa0de9a1053df8f3
00c5cffca109b03db
0f9a1069f0f42ffe6
001b30791f7190138
0fca2f96bff75ff8b
0fb56fb42fffefd20
0fecdfb9ef49dfe41
0f7b7febc009b12ea
00077f9680c8e055f
0054dffb702e6fffa
0006808800d1efc3a
002730aeefe9cfa30
00354f8fbffae04a3
0051109d8040407be
0fa7f08bdfbbb0021
0faa0ee75f846fb4d
0011a00690ba8ff8c
00f230306ffeef5f8
002b5fd00ffd7f683
0e929fdddfe30f4fb
0e9b1fe66f7f3f336
0f07aff6f07a508e7
0f25801daf8300737
0f997033700c6f8c7
0fbbf04a10035015a
0062605a8fb03fec2
00aa40aa2eed80698
00d940df30062fb72
00c0e12eaf6eb05cf
00c1813ba0824fd36
00c4313a707080697
00f8612d0f8a41477
009bf1184f80d1231
008920b38fbc20eec
010140076fa80072b
01368f9c1ff1e0555
012f1f50c055d032e
01d09f3fe08c1fcff
01f0bf1b61236ffb3
02135f1e412e3fe64
025adf62b14fafe5c
0291ffbf81396023b
0256bfbbc129cffce
02141ffcb1629041a
01d4b05510d7400b3
01786059b0b5bf97a
00d3804da0c6df512
0066a02590931f33a
003ddfe590a3eea3c
0031ffb9d0abbe72d
00146f54a12b3df9a
0031df0f815f9df85
009f0eee11984e18a
00dbef278195ce22d
013d4f68e1da2e68b
015fdf95c1d55f024
0174d0453147af47e
01b180e021312fb45
01b0d131f0f15fd1f
0142d19a004b9fa3f
00ee01c22fff6fd3e
00d251830fdaffaf1
00b7d1503fecbf460
007c417f20000f15a
00b2f0e6600ecef66
00b24092308f0edb2
0131505220c62f218
0167d03c01493f514
020f5037d1c40fc56
0217505ab18e20543
0261906f91b910f61
024af06f11bcb155b
01e9607f813aa1876
01e3608f514ed199e
01cf8090c0c7b156d
0136b063f0cdf0e6f
0112000400e200dbe
00c9bf9720ecb08f3
00c12f73c16e003f8
00e7cec831a4402c2
00d10f11d1fbc0153
00f25edc42205038f
010feee0425b00523
00e8bf7d8283408c3
00ac1f9ed1e5a0b1c
006cefd4e19850a58
0f951038a155b0d22
0ef8e03ca13f70734
0e8cf05ee1245032c
0e09d04870bacf6ce
0de5201291021f5af
0dc97fb8c0e64edff
0e028f46b1461f377
0e2d1f02d1114ef56
0e988f581104ff2fa
0f0b2f8840d9bfa19
0f6fdffa90462f9e9
0fa7c0af2018a02c7
0fb7e164cf5c4ff9f
0f6d81eeaee2ffe5a
0f0b125e2e6a2fbdb
0edab2773e2d3f16d
0e3db23f2dda5edef
0de3c1fdee605ec54
0db411918eb03e83b
0dd100f7deb81e5fc
0e2d10658f5c7eebe
0e719fa18f590f633
0ee75fb48f8d5fe32
0fae4fb70f34d0985
0037aff3bed14126d
00968026ce1dd14ad
0050305ecdbe91660
006cc1079d52310be
0fdd611bbd0510bdf
0f5880ff6d34cffab
0ece80eb4d506f416
0ec2309ffdbf0ef9d
0deeb04abe986ee68
0e07afb2ef253ed11
0e2fef41cfbc7f430
0e2a3eebc03ebfa4f
0e514ed2d046dfe42
0ed78efdfff590763
0f200f5d9fbe01068
0f3aefe22f4140d28
0ede6037fed680823
0e8bc0b2fea4302e3
0e6080df2e668f5cd
0dfb20c7ceab3ecc7
0d6ce0acdeeb8e595
0d9590a09f8c1dd7b
0d31405b9fe06dff0
0db0ffc6102b7df73
0e50df96309b4e445
0f0d1fe7909ddec0e
0f8ee021f03c9ee3b
00186056dff25f007
009830967f191f085
006ee1630ee50efa3
007831f88e6f7e963
0095b1f66e81fe2be
0fa522098e88ededc
0f5b32153ed99db0e
0f2a615ddf7e2daea
0f1a909e9fbaedf00
0f54efcf1ffdbe630
0fca9eeb7054cf0e9
006dde5d9fcb6fb20
011e2e373f50d01bc
02027e2c1f3230b6a
0253be97be9880a1d
02ddbec66e1a007b5
028e3f399df17009c
024e1fb08e1e6fcd3
01bd60239e60ef70c
0128b015befc6f475
0050cfbcdffe0f358
0fc39f52e0afbf8b8
0f66ded4212df01a7
0f6a6ddf61823119e
0fc87dad418cb1dd3
0fc0fd4ff16e22761
0081bce4b10fb2bc2
00d97d50602f22ec3
01043dc07fb162a6a
015fae252fa442161
013e4ef21f66f1740
112cdf4b3fb811158
