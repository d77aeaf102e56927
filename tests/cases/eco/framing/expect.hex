0673b3b96400f6158
067423b95400f6204
0674a3b95400f61dc
067513b95400f6162
067593b95400f60ce
067603b95400f6060
067683b95400f601a
067703b95400f6020
067773b95400f6028
0677f3b95400f5fb0
067863b95400f5f36
0678e3b95400f5ed6
067953b95400f5e9c
0679d3b95400f5e82
067a53b94400f5e94
067ac3b94c00f5e62
067b43b94c00f5e26
067bb3b94c00f5dd6
067c33b94c00f5d80
067ca3b94c00f5d2c
067d23b94c00f5cf2
067d93b94c00f5cc2
067e13b94c00f5c7c
067e93b94c00f5c16
067f03b94c00f5b9a
067f83b94c00f5b6c
067ff3b93c00f5b54
068073b93c00f5b2c
0680e3b93c00f5ae0
068163b93c00f5a4e
0681e3b93c00f593c
068253b93c00f58d0
0682d3b93c00f5824
068343b93c00f578c
0683c3b93c00f5708
068433b93c00f56c6
0684b3b93c00f5604
068523b93c00f549c
0685a3b93c00f536a
068623b92c00f5194
068693b92c00f5064
068713b92c00f4f66
068783b92c00f4ea0
068803b92c00f4db2
068873b92c00f4d7c
0688f3b92c00f4d2c
068973b92c00f4d2c
0689e3b92c00f4ce2
068a63b92c00f4cee
068ad3b92c00f4cee
068b53b92c00f4cf2
068bc3b92c00f4cd8
068c43b91c00f4ca6
068cb3b91c00f4c7c
068d33b91c00f4c18
068db3b91c00f4c0a
068e23b91c00f4bbc
068ea3b91c00f4b5a
068f13b91c00f4ae6
068f93b91c00f4bc6
069003b91c00f4bbc
069083b91c00f4cce
069103b91400f4cce
169173b91400f4f7c
03f29c26c40102706
03f30c26c401024a2
03f38c26c401025e8
03f3fc26c4010235e
03f47c26b4010234a
03f4ec26b40102304
03f56c26b40102346
03f5dc26b401023d8
03f65c26b40102388
03f6cc26b40102366
03f74c26b40102338
03f7bc26b401022f4
03f83c26b40102318
03f8ac26b401022f2
03f92c26b401022f2
03f99c26bc01022f2
03fa1c26ac01022c4
03fa8c26ac01022d8
03fb0c26ac01022bc
03fb7c26ac01022e6
03fbfc26ac01022e0
03fc6c26ac01022e8
03fcec26ac01022bc
03fd5c26ac01021f0
03fddc26a401021d2
03fe4c26a40102180
03fecc26a40102176
03ff3c26a401022e4
03ffbc26a401020fa
14002c26940104706
04494c25d4011556c
0449cc25d4011550a
044a3c25d40115494
044abc25d40115472
044b2c25d40115448
044bac25d4011542a
044c1c25d401153ce
044c9c25d401153a8
044d0c25d4011531e
044d8c25d401152e6
044dfc25d401152ea
044e7c25c401152e6
044eec25c401152d8
044f6c25c401152a6
044fdc25c40115238
04505c25cc01151ea
0450cc25cc0115158
04514c25cc01150ea
0451bc25cc01150dc
04523c25cc01150d6
0452ac25cc01150be
04532c25cc011506e
04539c25cc011500c
04541c25bc0114f4c
04548c25bc0114f1e
04550c25bc0114f04
04557c25bc0114ec2
0455fc25bc0114eae
04566c25bc0114e86
0456ec25bc0114e46
04575c25bc0114eb0
0457dc25b40114f48
04584c25b40114d92
0458cc25b40114706
14593c25b40114706
075ccc1da401025ac
075ccc1da40102400
075ccc1da401025ca
075ccc1da4010259e
075ccc1da401024fc
075ccc1da401024b4
075ccc1da40102484
075ccc1da40102448
075ccc1da40102410
075ccc1da401023e2
075ccc1da401023c2
075ccc1da401023aa
075ccc1da401023a2
075ccc1da4010238e
075ccc1da40102382
075ccc1dac0102370
075ccc1dac010230e
075ccc1dac0102294
075ccc1dac0102062
075ccc1dac0101e76
075ccc1dac0101cca
075ccc1dac0101b66
075ccc1dac0101a4a
075ccc1dac0101a2c
075ccc1dac01019ba
075ccc1dac01019c4
075ccc1dac010199c
075ccc1dac010191e
075ccc1dac0101864
075ccc1dac0101748
075ccc1dac0101612
075ccc1dac0101570
075ccc1dac01014b6
075ccc1dac010143c
075ccc1dac01013b2
075ccc1dac0101356
075ccc1dac0101322
075ccc1dac0101288
075ccc1dac010120e
075ccc1dac010118c
075ccc1dac01010ea
075ccc1dac0101064
075ccc1dac0100fe0
075ccc1dac0100f78
075ccc1dac0100ebc
075ccc1dac0100e14
075ccc1dac0100d8a
075ccc1dac0100c90
075ccc1dac0100bb8
075ccc1dac0100ab6
075ccc1dac0100a5a
075ccc1dac01009d6
075ccc1dac0100968
075ccc1dac010094a
075ccc1dac01008fa
075ccc1dac01007e2
075ccc1dac010074e
075ccc1dac010065e
075ccc1dac010054c
075ccc1dac01003d2
075ccc1dac0100304
075ccc1dac010020a
075ccc1dac01000d8
079283b66ff0fffe8
079283b66c00fff3e
079283b66c00fff0c
079283b66c00ffe7c
079283b66c00ffdf4
079283b66c00ffd68
079283b66c00ffc4a
079283b66c00ffbb2
079283b66c00ffb1a
079283b66c00ffa28
079283b66c00ff966
079283b66c00ff8e8
079283b66c00ff842
079283b66c00ff76e
079283b66c00ff6c6
079283b66c00ff658
079283b66c00ff628
079283b66c00ff5d4
079283b66c00ff562
079283b66c00ff4ea
079283b66c00ff450
079283b66c00ff36c
079283b66c00ff2b8
079283b66c00ff1b4
079283b66c00ff0e4
079283b66c00ff05c
079283b66c00fefde
079283b66c00fef2a
079283b66c00feefc
079283b66c00fee9e
079283b66c00fee58
079283b66c00fedd0
079283b66c00fecfc
079283b66c00fec1c
079283b66c00feb5c
079283b66c00fea4a
079283b66c00fe8fc
079283b66c00fe822
079283b66c00fe74a
079283b66c00fe678
079283b66c00fe5c0
079283b66c00fe546
079283b66c00fe4b2
079283b66c00fe430
079283b66c00fe376
079283b66c00fe304
079283b66c00fe236
079283b66c00fe188
079283b66c00fe0a8
079283b66c00fdf9c
079283b66c00fde9e
079283b66c00fdd9e
079283b66c00fdcd2
079283b66c00fdc1e
079283b66c00fdbae
079283b66c00fdb20
079283b66c00fdad8
079283b66c00fda8a
079283b66c00fda12
079283b66c00fd92a
079283b66c00fd842
079283b66c00fd74c
079283b66c00fd672
079283b66c00fd592
079283b66c00fd50a
079283b66c00fd4a2
079283b66c00fd402
079283b66c00fd3b4
079283b66c00fd37c
079283b66c00fd314
079283b66c00fd2ee
079283b66c00fd2bc
079283b66c00fd25e
079283b66c00fd1ca
079283b66c00fd10c
079283b66c00fd084
079283b66c00fcfae
079283b66c00fcedc
079283b66c00fcdaa
079283b66c00fccf6
079283b66c00fcc9e
079283b66c00fcc78
079283b66c00fcc82
079283b66c00fcc2a
079283b66c00fcba4
079283b66c00fca60
079283b66c00fc878
079283b66c00fc5e4
079283b66c00fc456
079283b66c00fc2f4
079283b66c00fc25c
079283b66c00fc1ac
079283b66c00fc160
079283b66c00fc0e2
079283b66c00fc0c0
079283b66c00fc0cc
079283b66c00fc0c6
079283b66c00fc066
079283b66c00fbf5a
079283b66c00fbe64
079283b66c00fbda6
079283b66c00fbd28
079283b66c00fbca0
079283b66c00fbcba
079283b66c00fbc34
079283b66c00fbbf6
079283b66c00fbb2c
079283b66c00fba6c
079283b66c00fb9c8
079283b66c00fb974
079283b66c00fb938
079283b66c00fb8da
079283b66c00fb840
079283b66c00fb772
079283b66c00fb6c2
079283b66c00fb652
079283b66c00fb506
079283b66c00fb3fe
079283b66c00fb356
079283b66c00fb29c
079283b66c00fb278
079283b66c00fb1da
079283b66c00fb114
079283b66c00fb080
079283b66c00faec4
079283b66c00fad08
079283b66c00faafe
079283b66c00faa00
079283b66c00fa95a
079283b66c00fa7f0
079283b66c00fa706
079283b66c00fa610
079283b66c00fa5a8
079283b66c00fa556
079283b66c00fa54a
079283b66c00fa5de
079283b66c00fa512
079283b66c00fa3e2
079283b66c00fa3ae
079283b66c00fa310
079283b66c00fa2b4
079283b66c00fa29c
079283b66c00fa280
079283b66c00fa1f0
079283b66c00fa11a
079283b66c00fa078
079283b66c00fa026
079283b66c00f9fe4
079283b66c00f9f7e
079283b66c00f9f00
079283b66c00f9ef0
079283b66c00f9e42
079283b66c00f9dde
079283b66c00f9df6
079283b66c00f9c8e
079283b66c00f9b8c
079283b66c00f9ad8
079283b66c00f97dc
079283b66c00f9604
079283b66c00f9566
079283b66c00f94f4
079283b66c00f9478
079283b66c00f937e
079283b66c00f9294
079283b66c00f9206
079283b66c00f91ce
079283b66c00f907a
079283b66c00f8f98
079283b66c00f8ef6
079283b66c00f8db4
079283b66c00f8d26
079283b66c00f8ca6
079283b66c00f8c30
079283b66c00f8c1c
079283b66c00f8bfa
079283b66c00f8b5a
079283b66c00f8a6c
079283b66c00f8a24
079283b66c00f8984
079283b66c00f893a
079283b66c00f88e8
079283b66c00f88b6
079283b66c00f88a6
079283b66c00f885a
079283b66c00f8786
079283b66c00f8710
079283b66c00f866c
079283b66c00f85fa
079283b66c00f8570
079283b66c00f8512
079283b66c00f850a
079283b66c00f84e2
079283b66c00f844c
079283b66c00f82ac
079283b66c00f8196
079283b66c00f7efe
079283b66c00f7d50
079283b66c00f7b94
079283b66c00f7a4c
079283b66c00f79a0
079283b66c00f795e
079283b66c00f7944
079283b66c00f7912
079283b66c00f790e
079283b66c00f7810
079283b66c00f774e
079283b66c00f768a
079283b66c00f75c8
079283b66c00f7554
079283b66c00f74fc
079283b66c00f7478
079283b66c00f742a
079283b66c00f73ac
079283b66c00f7336
079283b66c00f72ac
079283b66c00f7210
079283b66c00f7150
079283b66c00f70e2
079283b66c00f708e
079283b66c00f7028
079283b66c00f701e
079283b66c00f6f92
079283b66c00f6eec
079283b66c00f6e2a
079283b66c00f6d1e
079283b66c00f6bca
079283b66c00f6b30
079283b66c00f6a9a
079283b66c00f6a5c
079283b66c00f6a3e
079283b66c00f6a50
079283b66c00f6996
079283b66c00f681c
079283b66c00f6654
079283b66c00f6486
079283b66c00f6270
079283b66c00f604e
079283b66c00f5f9c
079283b66c00f5f32
079283b66c00f5eda
079283b66c00f5e92
079283b66c00f5e32
079283b66c00f5dbe
079283b66c00f5d48
079283b66c00f5cb8
079283b66c00f5c0c
079283b66c00f5b62
079283b66c00f5b0e
079283b66c00f5a92
079283b66c00f5a2a
079283b66c00f5986
079283b66c00f58f0
079283b66c00f5894
079283b66c00f57be
079283b66c00f5702
079283b66c00f5670
079283b66c00f5616
079283b66c00f55b8
079283b66c00f5546
079283b66c00f54ae
079283b66c00f53f6
079283b66c00f5328
079283b66c00f5224
079283b66c00f50c2
079283b66c00f5000
079283b66c00f4ef6
079283b66c00f4ea8
079283b66c00f4e56
079283b66c00f4e26
079283b66c00f4e2c
079283b66c00f4dc0
079283b66c00f4d1e
079283b66c00f4c02
079283b66c00f4abc
079283b66c00f49aa
079283b66c00f4856
079283b66c00f4752
079283b66c00f46b2
079283b66c00f460a
079283b66c00f45a6
079283b66c00f452c
079283b66c00f44ea
079283b66c00f4462
079283b66c00f43c0
079283b66c00f4346
079283b66c00f428c
079283b66c00f41f8
079283b66c00f417c
079283b66c00f40e2
079283b66c00f4038
079283b66c00f3f96
079283b66c00f3ef6
079283b66c00f3e4a
079283b66c00f3da6
079283b66c00f3d72
079283b66c00f3d16
079283b66c00f3cd2
079283b66c00f3c5e
079283b66c00f3bd2
079283b66c00f3b08
079283b66c00f39fc
079283b66c00f3922
079283b66c00f382a
079283b66c00f371e
079283b66c00f3638
079283b66c00f3574
079283b66c00f34dc
079283b66c00f347e
079283b66c00f3436
079283b66c00f33b6
079283b66c00f32e4
079283b66c00f320a
079283b66c00f3146
079283b66c00f2f8c
079283b66c00f2e96
079283b66c00f2dce
079283b66c00f2cc6
079283b66c00f2bf4
079283b66c00f2b5a
079283b66c00f2af4
079283b66c00f2a7e
079283b66c00f2a20
079283b66c00f2986
079283b66c00f2952
079283b66c00f28e8
079283b66c00f281c
079283b66c00f279a
079283b66c00f270e
079283b66c00f2602
079283b66c00f2536
079283b66c00f241a
079283b66c00f2372
079283b66c00f22e2
079283b66c00f2290
079283b66c00f2266
079283b66c00f2218
079283b66c00f21c2
079283b66c00f2128
079283b66c00f209c
079283b66c00f1fc6
079283b66c00f1eb4
079283b66c00f1db4
079283b66c00f1cb4
079283b66c00f1bf4
079283b66c00f1b4c
079283b66c00f1ae4
079283b66c00f1a40
079283b66c00f199a
079283b66c00f1946
079283b66c00f1936
079283b66c00f192a
079283b66c00f18c6
079283b66c00f1794
079283b66c00f16f8
079283b66c00f15c4
079283b66c00f149c
079283b66c00f13a2
079283b66c00f1334
079283b66c00f1278
079283b66c00f11b2
079283b66c00f10e6
079283b66c00f1038
079283b66c00f0fb4
079283b66c00f0f5e
079283b66c00f0ed0
079283b66c00f0e44
079283b66c00f0d88
079283b66c00f0ca6
079283b66c00f0c04
079283b66c00f0ae4
079283b66c00f09aa
079283b66c00f08ac
079283b66c00f07d6
079283b66c00f0740
079283b66c00f06e4
079283b66c00f068e
079283b66c00f067c
079283b66c00f0622
079283b66c00f05ee
079283b66c00f0556
079283b66c00f0488
079283b66c00f0396
079283b66c00f020c
079283b66c00f00c4
079283b66ff0effa8
079283b66c00efec2
079283b66c00efdd6
079283b66c00efd38
079283b66c00efcce
079283b66c00efc42
079283b66c00efbd2
079283b66c00efb6e
079283b66c00efae8
079283b66c00efa26
079283b66c00ef97a
079283b66c00ef8d4
079283b66c00ef820
079283b66c00ef738
079283b66c00ef668
079283b66c00ef546
079283b66c00ef48a
079283b66c00ef3e2
079283b66c00ef3a2
079283b66c00ef370
079283b66c00ef334
079283b66c00ef2e0
079283b66c00ef24e
079283b66c00ef152
079283b66c00ef03c
079283b66c00eef66
079283b66c00eee58
079283b66c00eed74
079283b66c00eec82
079283b66c00eebe4
079283b66c00eeb5e
079283b66c00eeb20
079283b66c00eea9c
079283b66c00eea34
079283b66c00ee9e4
079283b66c00ee940
079283b66c00ee88e
079283b66c00ee79e
079283b66c00ee6da
079283b66c00ee5d6
079283b66c00ee4ea
079283b66c00ee3d6
079283b66c00ee2c4
079283b66c00ee1f0
079283b66c00ee176
079283b66c00ee0d2
079283b66c00ee078
079283b66c00edffc
079283b66c00edf9a
079283b66c00edf36
079283b66c00edee8
079283b66c00edea4
079283b66c00ede38
079283b66c00eddca
079283b66c00edd04
079283b66c00edc82
079283b66c00edbee
079283b66c00edb94
079283b66c00edb76
079283b66c00edb32
079283b66c00edaf8
079283b66400edafa
079283b66400eda40
079283b66400eda0e
179283b66400ed4e2
039bdc27a4010256e
039c5c27a40102780
039ccc27a4010268c
039d4c27a40102626
039dbc27a40102612
039e3c27a4010264e
039eac27a40102532
039f2c27a40102398
039f9c27a401021ea
03a01c279401021ea
03a08c279401021ea
03a10c279401021ea
03a17c279401021ea
03a1fc279401021ea
03a26c279401021ea
03a2ec279c01021ea
03a35c279c010218a
03a3dc279c01020ba
03a44c279c010208c
03a4cc279c010208c
03a53c279c010206e
03a5bc27940101ffa
03a62c27840101f42
03a6ac27840101e60
13a71c27840104706
02ba6c2a040104706
02badc2a040104706
02bb5c2a040104706
02bbcc2a040104706
02bc4c29f40104706
02bcbc29f40104706
02bd3c29f40104706
02bdac29f40104706
02be2c29f40104706
02be9c29f40104706
02bf1c29f40104706
12bf8c29f40104706
075ccc1da401027fa
075ccc1da401026e8
075ccc1da401026ca
075ccc1da4010261a
075ccc1da40102560
075ccc1da401024fe
075ccc1da401024c0
075ccc1da40102460
075ccc1da40102430
075ccc1da401023e8
075ccc1da401023de
075ccc1da401023b4
075ccc1da401023ae
075ccc1da4010239c
075ccc1da40102390
075ccc1dac0102374
075ccc1dac01022f2
075ccc1dac010229a
075ccc1dac0102210
075ccc1dac01021a8
075ccc1dac0102130
075ccc1dac01020a0
075ccc1dac0101fe8
075ccc1dac0101f6a
075ccc1dac0101ed2
075ccc1dac0101e24
075ccc1dac0101d32
075ccc1dac0101cb8
075ccc1dac0101bd2
075ccc1dac0101b48
075ccc1dac0101ace
075ccc1dac0101a6a
075ccc1dac0101a04
075ccc1dac010193c
075ccc1dac01018d2
075ccc1dac0101852
075ccc1dac01017de
075ccc1dac010177c
075ccc1dac0101738
075ccc1dac01016b2
075ccc1dac0101602
075ccc1dac01015c4
075ccc1dac010158e
075ccc1dac01014e4
075ccc1dac0101468
075ccc1dac01013d0
075ccc1dac01012fa
075ccc1dac01011de
075ccc1dac01010ea
075ccc1dac010107a
075ccc1dac0100f9c
075ccc1dac0100f5e
075ccc1dac0100ecc
075ccc1dac0100e46
075ccc1dac0100dca
075ccc1dac0100d04
075ccc1dac0100ca0
075ccc1dac0100c4c
075ccc1dac0100bc2
075ccc1dac0100b76
075ccc1dac0100b24
075ccc1dac0100a74
075ccc1dac0100a0e
075ccc1dac01009f8
075ccc1dac010098c
075ccc1dac010091a
075ccc1dac01008a8
075ccc1dac0100832
075ccc1dac01007c6
075ccc1dac0100718
075ccc1dac0100670
075ccc1dac0100612
075ccc1dac0100588
075ccc1dac01004f6
075ccc1dac0100456
075ccc1dac0100396
075ccc1dac0100268
075ccc1dac0100160
075ccc1dac01000b4
079283b66ff0ffff2
079283b66c00fff48
079283b66c00ffec2
079283b66c00ffe3e
079283b66c00ffdc2
079283b66c00ffda8
079283b66c00ffdaa
079283b66c00ffd9a
079283b66c00ffd9c
079283b66c00ffd8e
079283b66c00ffd58
079283b66c00ffd34
079283b66c00ffce4
079283b66c00ffca8
079283b66c00ffcb2
079283b66c00ffc2a
079283b66400ffb44
079283b66400ffabc
079283b66400ffa78
079283b66400ffb94
175ccc1da40104706
05faec215402026aa
05fb5c21540202584
05fbdc21540202644
05fc4c21540202612
05fccc2154020263c
05fd3c21540202644
05fdbc2154020263e
05fe2c2144020263a
05feac2144020264c
05ff1c21440202628
05ff9c2144020261e
06000c21440202628
06008c21440202622
0600fc214402025f6
06017c214402025f8
0601ec214c02025ec
06026c214c02025c8
0602dc214c020261c
06035c214c020256e
0603cc214c0202594
06044c213c0202500
0604bc213c02024f0
06053c213c020247a
0605ac213c02024c0
06062c213c02024b8
06069c213c02024d4
06071c213c02024aa
06078c213c02024b8
06080c213c02024ac
06087c213c02024ca
0608fc213c02024c4
06096c213c02024d2
0609ec213c02024d8
060a5c212c02024ca
060adc212c02024ea
060b4c212c02024be
060bcc212c02024d6
060c3c212c02024b4
060cbc212c020256e
060d2c212c0202508
060dac212c0202508
060e1c212c0202508
060e9c21240202794
060f0c21240204706
060f8c21240204706
060ffc21240204706
06107c21140204706
0610ec21140204706
06116c21140204706
0611dc21140204706
06125c21140204706
0612cc21140204706
06134c21140204706
0613bc21140204706
06143c21140204706
0614ac21140204706
06152c21140204706
06159c21140204706
06161c21040204706
16168c21040204706
062db3ba140e04706
062e33ba140e04706
062eb3ba140e04706
062f23ba140e04706
062fa3ba140e04706
063013ba140e04706
063093ba140e04706
063103ba140e04706
063183ba040e04706
0631f3ba040e04706
063273ba040e04706
0632f3ba040e04706
063363ba040e04706
0633e3ba040e04706
063453ba040e04706
0634d3ba040e04706
063543ba040e04706
0635c3ba040e04706
063643ba040e04706
0636b3ba040e04706
063733ba040e04706
0637a3b9f40e04706
063823b9f40e04706
063893b9f40e04706
063913b9f40e04706
063983b9f40e04706
063a03b9f40e04706
063a83b9f40e04706
063af3b9f40e04706
063b73b9f40e04706
063be3b9f40e04706
063c63b9f40e04706
063cd3b9f40e0144a
063d53b9f40e014d8
063dd3b9ec0e01460
063e43b9ec0e0148a
063ec3b9ec0e01420
063f33b9ec0e013d6
063fb3b9ec0e013c6
064023b9ec0e013e6
0640a3b9ec0e013f8
064113b9ec0e013f0
064193b9ec0e013f4
064213b9ec0e013f8
064283b9ec0e013e2
064303b9ec0e013bc
064373b9dc0e0139c
0643f3b9dc0e01380
064463b9dc0e01372
0644e3b9dc0e01320
064563b9dc0e012a2
0645d3b9dc0e01182
064653b9dc0e0104a
0646c3b9dc0e00f0c
064743b9dc0e00dbc
0647b3b9dc0e00cb6
064833b9dc0e00c36
0648a3b9dc0e00bf6
064923b9dc0e00bb6
1649a3b9cc0e00b7e
04d013bdb400be110
04d093bdb400be274
04d103bdb400be564
04d183bdb400be934
04d1f3bdb400beb6e
04d273bdb400becaa
04d2f3bda400bed12
04d363bda400bed30
04d3e3bda400bedce
04d453bda400bf004
04d4d3bda400bf4f6
04d543bda400bfbc8
04d5c3bda400c0358
04d633bda400c0b1a
04d6b3bda400c1304
04d733bdac00c1b90
04d7a3bdac00c2a0a
04d823bdac00c374c
04d893bd9c00c4300
04d913bd9c00c4ca4
04d983bd9c00c545c
04da03bd9c00c598c
04da83bd9c00c5d94
04daf3bd9c00c60ae
04db73bd9c00c6324
04dbe3bd9c00c6588
04dc63bd9c00c683c
04dcd3bd9c00c6ae2
04dd53bd9c00c6d58
04ddc3bd9c00c7000
04de43bd9c00c72be
04dec3bd8c00c7598
04df33bd8c00c78ca
04dfb3bd8c00c7bf0
04e023bd8c00c7f6c
04e0a3bd8c00c83b8
04e113bd8c00c8850
04e193bd8c00c8c6e
04e213bd8c00c913c
14e283bd8c00c9708
04a00c24f4013af3e
04a07c24f4013ab6e
04a0fc24f4013a662
04a16c24f4013a35e
04a1ec24f4013a0aa
04a25c24e401399f0
04a2dc24e40138da6
04a34c24e4013815c
04a3cc24e4013785e
04a43c24e40137182
04a4bc24e40136db4
04a52c24e40136c12
04a5ac24e40136ba8
04a61c24e40136b2c
04a69c24e40136984
04a70c24ec013667a
04a78c24ec01362c2
04a7fc24ec0135fda
04a87c24dc0135e64
04a8ec24dc0135d3a
04a96c24dc0135b4c
04a9dc24dc01359ae
04aa5c24dc0135660
04aacc24dc01350c2
04ab4c24dc01347e2
04abbc24dc0133bce
04ac3c24dc0132e0e
04acac24dc0132634
04ad2c24dc01324e0
04ad9c24dc01323ce
04ae1c24cc013206e
04ae8c24c40131b02
04af0c24c401312e4
04af7c24c401309b4
04affc24c401307e2
04b06c24c4013069a
04b0ec24c4012ff66
04b15c24c40134706
04b1dc24c40134706
14b24c24c40134706
06a85c1f840103544
06a8cc1f840102c12
06a94c1f84010214c
06a9bc1f840101f56
06aa3c1f8401021c8
06aaac1f8401021dc
06ab2c1f84010213e
06ab9c1f8401021f0
06ac1c1f740102200
06ac8c1f74010221c
06ad0c1f740102260
06ad7c1f74010227a
06adfc1f740102238
06ae6c1f740102220
06aeec1f7401021de
06af5c1f7c01021ca
06afdc1f7c01021b4
06b04c1f7c0102198
06b0cc1f7c0102166
06b13c1f7c010212c
06b1bc1f7c0102042
06b22c1f6c0101f6a
06b2ac1f6c0101e60
06b31c1f6c0101d84
06b39c1f6c0101cd8
06b40c1f6c0101c10
06b48c1f6c0101b7c
06b4fc1f6c0101a9a
06b57c1f6c0101a60
06b5ec1f6c01019d0
06b66c1f6c01019ae
06b6dc1f6c010199c
06b75c1f6c010199a
06b7cc1f6c0101984
06b84c1f5c0101954
06b8bc1f5c01018d4
06b93c1f5c01017aa
06b9ac1f5c01016a0
06ba2c1f5c010160c
06ba9c1f5c0101586
06bb1c1f5c01014e4
06bb8c1f5c0101492
06bc0c1f5c01013f2
06bc7c1f5c01013a8
06bcfc1f5c0101324
06bd6c1f5c0101318
06bdec1f5c010130c
06be5c1f4c0101304
06bedc1f4c01012d8
06bf4c1f4c01012dc
06bfcc1f4c01012e4
06c03c1f4c010126c
06c0bc1f4c01011ce
06c12c1f4c010101e
06c1ac1f4c0100f48
06c21c1f4c0100dba
06c29c1f4c0100c40
06c30c1f4c0100ab6
06c38c1f4c01009e8
06c3fc1f4c01009a0
06c47c1f3c0100982
06c4ec1f3401008b6
06c56c1f34010081e
06c5dc1f34010079a
06c65c1f340100832
06c6cc1f34010083c
06c74c1f340100800
06c7bc1f3401007f6
06c83c1f3401006d8
16c8ac1f340104706
052acc23840108abe
052b3c23840108c56
052bbc23840108ca6
052c2c23740108dee
052cac23740108e0c
052d1c23740108d6a
052d9c23740108c04
052e0c23740108b58
052e8c23740108b3c
052efc23740108af8
052f7c23740108adc
052fec23740108aca
05306c23740108abc
0530dc23740108a9e
05315c23740108a5c
0531cc237c01089de
05324c236c010899c
0532bc236c0108958
05333c236c0108910
0533ac236c0108876
05342c236c01087aa
05349c236c01086fa
05351c236c010869c
05358c236c01085fc
05360c236c01084a0
05367c236c010842e
0536fc236c01083b2
05376c236c010838e
0537ec236c0108382
05385c235c010831e
0538dc235c01082f2
05394c235c01082ea
0539cc235c01082b4
053a3c235c010828a
053abc235c010825a
053b2c235c010823e
053bac235c010823a
053c1c235c0108200
053c9c235c01081da
053d0c235c01081ae
053d8c235c01081cc
053dfc235c010816c
053e7c234c0108160
053eec234c010807c
053f6c23440107d7c
053fdc23440107ec2
05405c23440107ba0
1540cc23440104706
