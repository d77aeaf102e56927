030b1d68c00fd4706
030c0d68c00fd4706
030cfd68c00fd4706
030dfd68c00fd4706
030eed68b00fd4706
030fdd68b00fd4706
0310cd68b00fd4706
0311bd68b00fd4706
0312ad68b00fd4706
03139d68b00fd4706
03148d68a00fd4706
0314ed51f00fd2fce
0315bd4a980fd287e
03169d49980fd2742
03178d49980fd2776
03187d49d80fd2786
03196d49580fd272e
031a5d49180fd26de
031b4d48980fd267e
031c3d47580fd2508
031d3d4bf80fd29c2
031e3d4e680fd2c6e
031f2d4e280fd2c12
03201d4da80fd2b84
03210d4e280fd2c12
03222d55380fd3346
03231d55780fd33ac
03240d55b80fd33e4
0324fd56680fd3494
0325ed55380fd335c
0326dd56680fd34bc
0327cd56280fd347e
0328cd57180fd355a
0329ad56680fd348a
032aad57580fd35b6
032b9d58180fd364e
032c8d57980fd35e4
032d9d5c780fd3af4
032e8d5e680fd3cf8
032f8d60d80fd3f58
03308d62080fd40b0
03317d62080fd40ba
03326d61480fd3ff4
03334d60880fd3f38
03344d61c80fd404c
03352d60480fd3ed4
03361d5fc80fd3e5e
03370d60080fd3e96
0337fd5ec80fd3d5a
0338ed5f080fd3db4
0339dd60380fd3ef4
033aed64680fd4326
033bed68080fd46ec
033cdd68480fd4712
033dcd68880fd4740
033ebd67880fd4646
033fad68780fd4762
0340ad6a680fd4942
0341ad6b680fd4a4e
03428d6ae80fd49c6
03438d6b280fd4a3c
03447d6c180fd4b1c
03456d6c180fd4b38
03466d6e080fd4d2a
03475d6ec80fd4dde
03483d6d080fd4c30
03492d6d080fd4c04
034a3d70a80fd4fd4
034b2d71280fd5050
034c2d73d80fd5300
034d1d74180fd5364
034e1d75480fd548e
034f0d75480fd54ac
034ffd75080fd5472
0350ed75480fd54b4
0351dd75380fd549e
0352cd75b80fd5504
0353bd75b80fd5538
0354ad76a80fd5602
03559d76e80fd5672
03569d77e80fd574e
03578d78980fd5826
03588d7a480fd59c2
03598d7cb80fd5c7a
035a8d7fe80fd5fbe
035b7d7ee80fd5e98
035c6d80d80fd60be
035d5d81180fd60e2
035e4d80d80fd60a4
035f4d81180fd60f0
03603d81180fd60ec
03612d81480fd6108
03621d81080fd60e2
03630d82480fd621e
0363fd81880fd6154
0364ed81480fd612e
0365dd82780fd6254
0366cd82f80fd62c0
0367cd84a80fd64a8
0368cd88180fd6830
0369cd88480fd684c
036aad87180fd670e
036bad88080fd682e
036c9d89480fd6952
036d8d8a380fd6a66
036e9d8d280fd6d6c
036f8d8da80fd6dfe
03706d8ce80fd6d3a
03716d8f580fd6fa6
03726d91480fd7192
03735d91480fd7184
03744d90880fd70d4
03753d90b80fd7100
03761d8e880fd6ec4
03770d8ec80fd6f16
03782d95d80fd7652
03791d95d80fd7642
037a0d95d80fd7656
037afd95980fd7604
037bfd97880fd781e
037ced97880fd7814
037ddd97480fd77f2
037ecd98f80fd7994
037fad96480fd76f6
03809d95080fd7580
03819d96780fd7704
03829d99e80fd7a82
03835d91580fd71ca
03842d8d280fd6d9e
03854d94080fd74a0
03864d96e80fd7798
03874d9a580fd7b28
03884d9d880fd7e50
03893d9c480fd7d26
038a2d9d380fd7e1e
038b2d9f280fd8038
038c2da0e80fd81f8
038d1da1180fd8214
038e0da1d80fd82cc
038efda2980fd8382
038ffda2c80fd83ea
0390eda4c80fd85dc
0391eda5f80fd8708
0392dda5b80fd86ea
0393cda6a80fd87d4
0394cda8a80fd89fc
0395bda8d80fd8a22
0396ada8d80fd8a2c
03979da9180fd8a6a
03988da9c80fd8b38
03998daac80fd8c22
039a7dab880fd8cea
039b6dabb80fd8d22
039c5dabf80fd8d76
039d5dade80fd8f56
039e4dad280fd8e96
039f3dac680fd8dea
03a02dac680fd8de4
03a10dac280fd8da6
03a20dad680fd8ee0
03a2fdae580fd8fc2
03a3fdb0880fd9230
03a4fdb1880fd931c
03a5edb3b80fd9548
03a6edb5e80fd97ac
03a7edb7d80fd99b2
03a8ddb8580fd9a0c
03a9cdb8880fd9a52
03aabdb8880fd9a72
03abbdb8880fd9a64
03acadb9080fd9ade
03ad9db9b80fd9ba4
03ae8dba380fd9c02
03af7db9380fd9b2e
03b06db8b80fd9ab0
03b14db6c80fd9898
03b23db5480fd9712
03b32db6480fd982e
03b42db7b80fd9992
03b51db9680fd9b72
03b61dbb980fd9d96
03b71dbcd80fd9efa
03b80dbe080fda024
03b8fdbf080fda124
03b9fdc0f80fda33c
03bafdc3280fda570
03bbfdc5d80fda81c
03bcfdc7c80fdaa02
03bdddc6480fda8ba
03becdc6480fda8ba
03bfcdc6880fda8c2
03c0adc6080fda878
03c1adc6880fda8ee
03c29dc6380fda89c
03c38dc6b80fda91c
03c47dc6f80fda96a
03c56dc6f80fda96c
03c65dc7380fda9aa
03c74dc7a80fdaa1a
03c84dc9580fdabfe
03c93dca580fdacfc
03ca3dcc480fdaef8
03cb2dcbc80fdae6a
03cc1dcc880fdaf0c
03cd1dcf380fdb1f4
03ce1dd1280fdb3f2
03cf0dd1280fdb3f2
03cffdd0a80fdb360
03d0fdd3180fdb5c0
03d1fdd5b80fdb884
03d2fdd7380fdba30
03d3edd6f80fdb9ca
03d4ddd6b80fdb9b6
03d5cdd6e80fdb9c8
03d6bdd7280fdba26
03d7add7e80fdbac0
03d89dd8580fdbb5a
03d98dd7d80fdbaee
03da7dd8180fdbb2e
03db7dda080fdbd24
03dc7ddbc80fdbed6
03dd6ddd380fdc056
03de6dde680fdc1b6
03df5ddfa80fdc2ce
03e04ddfa80fdc2ec
03e14de0980fdc3d2
03e23de1980fdc4dc
03e32de2080fdc542
03e42de2480fdc58c
03e51de2480fdc5b6
03e60de2c80fdc638
03e6fde3780fdc6c6
03e7fde4e80fdc870
03e8ede4e80fdc864
03e9cde2f80fdc64a
03eacde5280fdc88e
03ebdde9880fdcd18
03eccdeb380fdced8
03edbdeab80fdce5e
03eeadea380fdcdee
03ef8de9080fdcca6
03f07de9080fdcc82
03f16de8f80fdcca6
03f25de8f80fdccb8
03f35de9b80fdcd40
03f44deae80fdceb2
03f54dec680fdd016
03f63dedd80fdd1a8
03f73df0080fdd3cc
03f83df1f80fdd5d8
03f93df3e80fdd7e8
03fa3df6d80fddae0
03fb3dfa480fdde76
03fc4dfe280fde27e
03fd3dfe280fde26a
03fe0df7c80fddbe2
03feedf5d80fdd9fa
03ffedf9380fddd4e
0400edfab80fdded4
0401ddfb280fddf6e
0402cdfb680fddf9e
0403bdfb680fddfa2
0404adfba80fddfe4
0405adfd180fde154
04069dfd980fde1d2
04077dfb980fddfc6
04086dfb980fddffa
04095dfb180fddf60
040a5dfdc80fde218
040b5dfe880fde2f2
040c4dffb80fde426
040d3e00380fde486
040e2dfff80fde47a
040f2e00e80fde54a
04101e01280fde59e
04110e02180fde68c
0411fe01d80fde674
0412fe03580fde7d0
0413fe05c80fdea58
0414fe07f80fdecb4
0415fe0aa80fdef7c
0416ee0b180fdeffc
0417ce09a80fdee68
0418ce0a980fdef72
0419be0b180fdefec
041aae0ad80fdefb0
041b9e0b880fdf05c
041c9e0cc80fdf18e
041d8e0d780fdf27a
041e7e0d380fdf23e
041f6e0db80fdf28c
04205e0d780fdf248
04214e0db80fdf2bc
04224e0e680fdf37e
04232e0de80fdf2de
04242e0e680fdf368
04250e0de80fdf2f6
04261e10d80fdf5d4
04271e13f80fdf900
14281e16e80fdfc06
04316e60300fe4706
04325e60300fe4706
04334e60300fe4706
04343e60300fe4706
04352e60300fe4706
04361e60200fe4706
04370e60200fe4706
0437fe60200fe4706
0438ee60200fe4706
04392e42800fe28e4
043aae5bb00fe4284
043b6e52e00fe39b6
043aae0de00fdf310
043b6e06500fdeb6e
043c7e0af80fdf032
043d5e08080fded06
143e5e09f80fdef16
045abe5fc00fe4706
045bae5fc00fe4706
045c9e5fc00fe4706
045d8e5fc00fe4706
045e7e5fc00fe4706
045f6e5fc00fe4706
0462dec5c00feaf40
04638ebb080fea47a
04646eb8480fea19e
04657ebcb80fea63a
04665eb9880fea2e6
04672eb5d80fe9f04
04682eb6880fe9fe4
04691eb8480fea1a0
0469feb4d80fe9e24
046afeb7f80fea14e
046bfebaa80fea42a
046cfebcd80fea658
046dfebe180fea7aa
046efec0080fea986
046feebf880fea936
0470debfc80fea94e
0471cec1b80feab46
0472bec1b80feab7a
0473bec1f80feab98
04749ec1780feab3c
0475aec4280feadfa
0476bec9c80feb396
0477aec9480feb332
04789ec9f80feb3c0
04799ecce80feb6dc
047a9ecf180feb93c
047b9ed1480febb62
047c8ed1480febb6c
047d7ed0c80febac0
047e5ecf180feb928
047f5ed1880febb8a
04806ed6280fec048
04814ed3b80febdf6
04823ed2b80febce4
04830ecc980feb688
0483aec0180fea9d6
0484decbd80feb5e6
04862ed9080fec344
04870ed7880fec1e2
04881edb780fec5fa
04890edbe80fec672
0489fedaf80fec57e
048adeda780fec4fa
048bdedc680fec6e2
048cbeda280fec494
048d9ed7b80fec228
048e9ed8780fec2d6
048f7ed7780fec1e2
04906ed6f80fec166
04915ed7380fec190
04924ed6780fec0ec
04933ed6a80fec116
04944edb580fec5d0
04956ee2280feccf6
04964ee0b80fecb60
04973ee0380fecad2
04982edf780feca1a
04991edfe80fecabe
049a1ee0680fecb38
049afeddb80fec85a
049bfee2180feccf0
049ceee0680fecb0e
049deee3180fecdf8
049f0eea280fed50c
04a00eec180fed73a
04a0eeeb580fed648
04a1deead80fed5f6
04a2deec180fed730
04a3beeb580fed652
04a4beeb980fed698
04a5beee080fed90e
04a69eec080fed726
04a78eec080fed726
04a88eee780fed99c
04a99ef4180fedf56
04aa7ef0e80fedc28
04ab4eebf80fed712
04ac8ef8f80fee47a
04ad5ef2180fedd6e
04ae6ef6b80fee22c
04af4ef5080fee05a
04b03ef5380fee0aa
04b12ef5f80fee16c
04b22ef6380fee180
04b31ef7a80fee32c
04b41ef8a80fee422
04b50ef9980fee532
04b5fef9980fee512
04b6eef9d80fee570
04b7eefb080fee68c
04b8defc080fee794
04b9defdf80fee99a
04bacefcb80fee84c
04bbbefdf80fee9ae
04bccf03180feeef8
04bdbf01d80feed94
04beaf02d80feeea6
04bf9f02580feee22
04c08f01580feed30
04c17f02480feee0e
04c27f03880feef5e
04c35f02080feede6
04c43eff980feeb46
04c55f06e80fef2c0
04c65f07e80fef3fc
04c74f08980fef4a0
04c84f0a480fef67e
04c93f0c080fef834
04ca3f0d380fef966
04cb3f0ee80fefb3e
04cc1f0df80fefa36
04cd0f0da80fef9ca
04ce0f0e280fefa58
04ceff0f280fefb76
04cfef0f280fefb4e
04d0df0f180fefb4c
04d1cf0e280fefa64
04d2bf0ed80fefb38
04d3bf11c80fefe1e
04d4bf12480fefe9a
04d5bf15381ff0190
04d6bf18980ff0518
04d7af18d80ff057e
04d89f18580ff04f0
04d99f1a880ff073e
04da7f16d80ff036c
04db5f15d80ff025c
04dc5f17d80ff0460
04dd4f17180ff03be
04de2f15180ff01b8
04df2f17080ff0396
04e01f16880ff0312
04e10f17480ff03e6
04e20f18380ff04f0
04e31f1d980ff0a42
04e3ff1c280ff08d4
04e4ef1aa80ff0740
04e5df1ae80ff0790
04e6cf1c180ff08e8
04e7cf1d980ff0a56
04e8bf1c580ff093a
04e9af1c180ff08fc
04ea8f1b580ff0832
04eb9f1e880ff0b74
04ec9f21b80ff0e86
04edbf29480ff1652
04eecf2da80ff1ae2
04ef9f29f80ff171c
04f0af2d280ff1a40
04f1af2f180ff1c64
04f28f2e580ff1b9a
04f36f2a380ff174e
04f46f2dd80ff1b36
04f54f2ae80ff1838
04f62f28e80ff1634
04f72f2aa80ff17dc
04f81f2a280ff1744
04f90f29680ff16a2
04f9ff29a80ff16d6
04faef2a980ff17d2
04fbdf29980ff16d6
04fccf2ad80ff1810
04fddf2d480ff1aa6
04fecf2ef80ff1c7a
04ffdf32280ff1f92
0500df36880ff2414
0501bf33180ff2082
05029f30280ff1dbe
05038f30280ff1d96
05047f2ee80ff1c7a
05055f2de80ff1b72
05064f2de80ff1b5e
05075f31580ff1edc
05084f31980ff1f2e
05095f36b80ff2452
050a6f3ad80ff28b2
050b4f3a580ff282e
050c5f3d080ff2ac6
050d4f3cc80ff2a9a
050e3f3cc80ff2a86
050f1f3b880ff2964
05101f3c880ff2a42
05110f3c480ff2a1e
0511ef3bf80ff29e2
0512ef3db80ff2b84
0513df3bf80ff29d8
0514cf3de80ff2bea
0515cf3f680ff2d58
0516ef46780ff348c
0517ff4bd80ff3a30
0518ff4e880ff3cda
0519ef4d880ff3bc8
051aef50780ff3ec2
051bbf4b580ff39b6
051caf4a180ff3848
051d9f4a980ff38fe
051e8f4b880ff39f2
051f8f4c080ff3a64
05206f4ac80ff3928
05215f4a480ff38b6
05223f48c80ff3736
05233f4a080ff3848
05243f4b780ff39e8
05252f4c780ff3afc
05263f50980ff3f28
05273f54080ff4284
05284f57780ff4622
05294f59a80ff4846
052a2f57e80ff46b0
052b0f56a80ff457e
052bff56280ff44c8
052cef55680ff440a
052ddf54380ff42ca
052ecf53f80ff4298
052faf53b80ff4270
0530af54680ff4326
0531cf5b480ff4a2e
0532bf5bb80ff4abc
05339f59480ff480a
05349f5af80ff49c8
05358f5bb80ff4a9e
05367f5bb80ff4abc
05376f5af80ff49c8
05385f5b780ff4a6a
05394f5ab80ff4982
053a3f5b680ff4a76
053b5f62480ff5164
053c4f62f80ff5206
053d3f62380ff5164
053e3f63b80ff52fa
053f3f66680ff5584
05400f61f80ff513c
0540ff61b80ff50c0
05420f65d80ff5534
0542ff65280ff5468
05441f6c780ff5bd6
0544ff6a480ff599c
0545ef6a380ff599c
0546df6b780ff5ace
0547df6ca80ff5c28
0548bf6a780ff59da
05499f67480ff56b6
054a7f64c80ff543e
054b5f61d80ff5128
054c6f66f80ff567a
054d8f6d180ff5ca2
054e6f6c580ff5bc2
054f5f6c580ff5bd6
05504f6c580ff5bd0
05514f6d880ff5d1a
05523f6e880ff5e1e
05533f6f780ff5f04
05542f6ff80ff5f82
05551f6e380ff5dd8
05560f6f380ff5edc
0556ff6fb80ff5f56
0557ff71e80ff61aa
0558ff73d80ff6388
055a0f77880ff6742
055aff78f80ff68ee
055bbf6fe80ff5f92
055c9f6f680ff5f1a
055d8f6ee80ff5eb2
055e8f70d80ff60a0
055f7f70180ff5fee
05605f6e980ff5e42
05614f6ed80ff5e8a
05626f73b80ff63b0
05637f7a180ff6a3e
05647f7c080ff6c1c
05657f7e780ff6eb0
05666f7eb80ff6ece
05675f7ef80ff6f20
05685f7fe80ff7034
05694f81280ff7178
056a3f7ee80ff6f3e
056b2f7fe80ff7028
056c2f83180ff7350
056d1f81980ff71cc
056e1f84480ff7496
056f0f85380ff75a0
05700f85f80ff7674
0570ff85b80ff7638
0571ff88680ff78ea
0572df86380ff769e
0573df89980ff7a08
0574ff8f380ff7ff8
0575ff91680ff8234
0576df8fb80ff8048
0577df91280ff81f6
0578ef95580ff8626
0579cf93d80ff84b2
057abf94180ff84c4
057baf93180ff83f0
057c9f93180ff83f4
057d8f92580ff8330
057e9f97380ff8832
057f7f96b80ff8790
05803f8d680ff7e34
05813f8f580ff8034
05821f8e180ff7ec2
05833f93f80ff84dc
05841f91480ff820a
05850f92b80ff8396
0585ef90c80ff81b8
0586ef92780ff836e
0587ef94e80ff85f8
05890f9bc80ff8cf6
058a3fa5180ff9652
058b2fa6080ff9762
058c0fa2580ff9388
058cef9fe80ff9128
058dcf9cf80ff8e36
058ebf9da80ff8ed8
058fcfa0d80ff9206
05909f9d680ff8e9c
0591afa0980ff91e8
05929fa0980ff91de
05939fa3f80ff9548
05949fa6a80ff9804
05959fa7e80ff994c
05968fa8980ff9a28
05977fa8980ff9a3c
05988fabc80ff9d66
05997fad480ff9ef0
059a7faf780ffa106
059b6faf780ffa138
059c6fb0a80ffa26a
059d7fb6480ffa824
059e5fb2980ffa448
059f4fb3580ffa508
05a02fb0980ffa240
05a11faee80ffa0be
05a20faf980ffa14c
05a30fb1180ffa2da
05a3efaf980ffa176
05a4dfaed80ffa0aa
05a5cfaed80ffa08c
05a6afad980ff9f4c
05a78faa280ff9bd8
05a89faec80ffa0aa
05a99fb0480ffa236
05aa8fb0f80ffa2e4
05ab8fb2b80ffa4a2
05ac7fb3a80ffa584
05ad8fb6580ffa860
05ae7fb6d80ffa8d0
05af8fbbb80ffadd2
05b07fbaf80ffad3a
05b16fbc380ffae60
05b27fc0180ffb246
05b37fc3480ffb596
05b47fc5f80ffb870
05b58fc8e80ffbb4e
05b67fca580ffbcda
05b77fcc580ffbec2
05b85fc9580ffbbc8
05b94fc7e80ffba5a
05ba3fc8d80ffbb58
05bb3fca980ffbd02
05bc2fcb880ffbe00
05bd1fcbc80ffbe70
05be1fcc480ffbec6
05beffcb880ffbe1e
05bfefcb080ffbdb8
05c0efcb780ffbe00
05c1cfcaf80ffbdb4
05c2bfca380ffbce0
05c3afc9880ffbc1a
05c48fc7c80ffba78
05c56fc5180ffb792
05c66fc7080ffb98e
05c76fc8f80ffbb9e
05c86fcc280ffbec2
05c96fce980ffc166
05ca5fcd980ffc072
05cb4fcc580ffbf12
05cc3fcd580ffc008
05cd3fce880ffc166
05ce2fcfc80ffc284
05cf2fd0780ffc36c
05cfffccc80ffbfa2
05d0efcc080ffbeea
05d1ffcfb80ffc2ac
05d2ffd2e80ffc5d0
05d3ffd5180ffc80a
05d4dfd2e80ffc5fa
05d5bfd0e80ffc3fa
05d6afd0680ffc358
05d7afd3980ffc69a
05d8bfd7880ffca80
05d9bfd9f80ffcd0c
05da9fd7f80ffcb38
05db7fd4480ffc740
05dc8fd8b80ffcbc6
05ddafdf080ffd256
05debfe3b80ffd712
05dfcfe8d80ffdc50
05e0dfeeb80ffe26a
05e1afe8980ffdc28
05e29fe9c80ffdd44
05e3afed380ffe0d2
05e49fed780ffe13c
05e58fecb80ffe07e
05e67fede80ffe1a0
05e76feda80ffe14c
05e85fece80ffe088
05e95ff0180ffe3fa
05ea5ff0d80ffe4a2
05eb2fed980ffe14c
05ec0feae80ffdeb4
05ed0fec280ffdfee
05eddfe8380ffdbec
05eedfe9680ffdd1a
05efcfeaa80ffde6c
05f0bfe8680ffdc00
05f1afe9680ffdd06
05f2afea580ffde38
05f39feb180ffdec8
05f49fee080ffe1f0
05f59fef780ffe35e
05f6bff7c80ffebea
05f77feff80ffe3d8
05f8bffb380ffef40
05f9bffd280fff164
05fabfff180fff35a
05fbaffed80fff328
05fc8ffd680fff1a2
05fd8ffe980fff2c0
05fe6ffba80ffefce
05ff4ffaa80ffeec8
06003ffa280ffee56
06013ffb280ffef6c
06022ffb580ffefba
06031ffc580fff09a
06040ffb180ffef6c
0604fffa980ffeee6
0605effb980ffefd8
0606effe480fff2a0
0607e000b80fff524
0608d000380fff4a0
0609bffe380fff2aa
060a9ffb080ffef40
060bc003580fff7ce
060cd008380fffcda
060dd00a380fffec2
060eb007780fffc2e
060f8003880fff820
06107002580fff6c6
06116001d80fff674
06125002c80fff740
06135004480fff8d6
06145007e80fffc94
06155009d80fffe86
0616500b58100000c
0617600f0800003d2
0618400d480000228
0619300d880000252
061a200db80000298
061b100df800002ca
061c000c480000120
061cf00b88000004a
061de00b880000048
061e7fff3bffff3d4
061f7000b80fff544
061fdfeb180ffdf56
06203fd5800ffc976
0621fff4600ffe8e4
0623b013081000832
0624f01e8800013c6
0625f0217800016f4
0626c01c9800011de
0627d01ff8000157a
0628c01f7800014ce
0629a01d8800012ee
062a801c8800011e8
062b701bc80001112
062c601a880000fce
062d4019880000ed8
062e401a880000fce
062f1015580000a80
062ff012280000740
0630e013680000898
063230206800015d8
06334025480001ae4
06343025880001b36
0635102388000190e
063600230800018be
0636f02288000182e
0637e0230800018aa
0638e024f80001a90
0639f029180001ef0
063ad026680001c28
063bb025a80001b54
063ca024e80001aba
063da025680001b0c
063e9027180001cfc
063f9027980001d72
06408027980001d68
06415024680001a30
06425025d80001baa
06435027880001d44
06444029080001ec8
06454029b80001fbc
06462028b80001eb4
16472028b80001eb2
065d329810002999e
0657d1a890001a5c0
0658f1b030001ad80
0659d1ad00001aa66
065ab1a940001a696
065ba1a940001a682
066322a310002a4f6
065d71a888001a5fc
065e71a888001a5cc
065f61a988001a6c0
066051a978001a6ea
066141a978001a6f2
066241aa78001a7f2
066331ab38001a89a
066431ace8001aa40
066521ad68001aad4
066621af98001ad1c
066711afd8001ad62
066811b208001afb0
066921b578001b308
066a11b5a8001b378
066b01b4b8001b250
066bf1b4e8001b2be
066ce1b528001b2e8
066dd1b4e8001b2be
066ed1b5a8001b36e
066fc1b658001b408
0670a1b4a8001b264
0671a1b618001b3c0
0672a1b6d8001b4be
0673a1ba08001b7ce
067491bab8001b890
067591bc78001ba46
067681bce8001bada
067781bd68001bb4e
067871be68001bc4a
067961be98001bca6
067a61c018001be1c
067b51c018001be3e
067c51c108001bf1e
067d41c1c8001bff0
067e41c2f8001c13e
067f31c3f8001c208
068031c478001c2a8
068121c5a8001c3d2
068211c5e8001c424
068311c6d8001c504
068401c758001c592
0684f1c718001c546
0685d1c498001c2fe
0686d1c718001c574
0687d1c708001c54a
0688c1c708001c55c
0689c1c978001c7e0
068ab1c9f8001c878
068bb1cab8001c92c
068c91ca78001c8f6
068d91cc28001ca8e
068e91cc68001cad2
068f91d058001cef6
0690b1d678001d534
0691a1d6a8001d556
0692a1d728001d5f0
069391d8a8001d74c
069491d918001d7e6
069581d998001d878
069671d9d8001d886
069761da48001d912
069861da88001d958
069951db08001d9ec
069a51dcb8001db98
069b41dd78001dc78
069c31dd38001dc32
069d11da08001d8e0
069e11dbf8001dae4
069f01dbb8001da92
069ff1dca8001dba4
06a0f1de68001dd40
06a1f1df58001de50
06a2e1e118001e036
06a3e1e2c8001e1d4
06a4e1e4b8001e3d8
06a5e1e538001e44e
06a6d1e668001e5ac
06a7d1e7a8001e6e6
06a8c1e898001e7d2
06a9c1e9d8001e932
06aab1e958001e880
06aba1e898001e7fa
06ac81e818001e752
06ad81e918001e874
06ae81eac8001ea00
06af71ea88001e9f2
06b061eb38001eaa4
06b151eab8001ea18
06b241eb38001eab8
06b351eda8001ed3e
06b441ef28001ee9c
06b541f098001f000
06b621ede8001ed58
06b731f1c8001f164
06b821f308001f2b4
06b931f5b8001f544
06ba31f7a8001f74a
06bb21f928001f8c8
06bc11f8a8001f870
06bd01f868001f80a
06bdf1f898001f878
06bee1f858001f810
06bfe1f958001f900
06c0d1fa08001f9fa
06c1c1fa48001fa36
06c2c1fa48001fa1c
06c3b1fb08001fae4
06c4b1fc38001fc04
06c5a1fd38001fd28
06c6a1ffa8001ff96
06c791ff68001ff66
06c881ff28001ff1a
06c98200181020010
06ca720118002013a
06cb6200180020034
06cc5200180020034
06cd31fe9bf01fe86
06ce21fe50001fe48
06cf52057000205a8
06d1f245c00024706
16d2e245c00024706
06dbe235b000236dc
06dcd23340002346e
06ddd235b000236c0
06deb234f0002360e
06dfb235e00023720
06e0b2376000238a8
06e1a237e00023908
06e2923858002398e
06e382385800239a4
06e482389800239c8
06e57238580023998
06e66239880023af0
06e7623a080023b5c
06e8523a480023b9e
06e9423ab80023c34
06ea323b380023c84
06eb323bb80023d0c
06ec223ca80023e02
06ed223d680023efe
06ee123da80023f14
06ef023e980024016
06eff23e980024024
06f0f23ed80024048
06f1e23ed80024054
06f2f2443800245d0
06f3f2462800247c2
06f4e245e80024786
06f5d24668002483e
06f6c24668002481c
06f7c246a80024850
06f8b247580024902
06f9a247580024918
06fa92471800248d4
06fb824758002493a
06fc8248880024a76
06fd824a880024c7c
06fe824d380024f02
06ff824e680025070
0700724ee800250ca
0701624ee800250ec
0702524f18002511a
0703524f98002518c
07044250580025272
07053250d800252e0
0706325108002531a
07071250880025294
070812518800253a8
07091253380025570
070a02537800255a8
070af253b800255d8
070be253b800255f6
070ce254e8002573a
070dd254a800256e0
070ed2579800259da
070fd259480025b8a
0710c258180025a72
0711b259080025b62
0712a259880025bcc
0713a259c80025c1e
0714925ab80025d30
0715925ca80025f04
0716925da8002603e
0717825d680025fcc
0718825fd8002625c
0719726018002629e
071a7261880026434
071b7263880026612
071c62643800266e8
071d6264f800267aa
071e6267680026a3e
071f6269180026bd2
07205269d80026c92
07214269580026c12
07223269980026c7c
0723326bc80026e82
0724226bc80026e88
0725226cf80026fe2
0726126d380027000
0727026db80027090
0728026db800270b8
0728f26ee800271fe
0729e26e68002717a
072ad26e680027146
072be271580027478
072cd273080027618
072dd274480027772
072ec274b800277ce
072fc274f8002781e
0730b276380027968
0731b276e80027a3a
0732a277e80027b0a
0733a278980027bd8
07349279180027c44
07358278d80027c2e
0736827a180027d56
0737727b880027ed8
0738627b480027e86
0739627bc80027f32
073a527c780027ff4
073b527db8002812e
073c527fa8002831c
073d42812800284b4
073e4281d80028574
073f32825800285f8
074032834800286ec
07412284080028790
07421283c8002877c
074312844800287f6
074402853800288c0
07450286f80028ab2
07460288280028bc2
0746f288680028c26
0747e288e80028c8e
0748e289d80028d80
0749d28a180028dee
074ad28b880028f40
074bb28ad80028e92
074cb28b080028ed8
074da28b080028efa
074e928bc80028f98
074f928cb800290ac
0750828db8002918a
0751828eb800292b8
0752728ea800292b4
0753729068002945e
07546290d800294ce
07555290d800294c4
07564291180029534
07574292180029612
0758429408002983a
07593295380029950
075a3296b80029aca
075b2297380029b4a
075c1297280029b64
075d1298e80029d06
075e0298680029c92
075ef298680029ca6
075fe297e80029c32
0760f29ad80029f1a
0761f29d08002a14c
0762e29dc8002a204
0763e29ef8002a35e
0764d29f78002a3de
0765c29ff8002a47a
0766c2a0e8002a572
0767b2a0e8002a546
0768a2a1e8002a652
0769a2a258002a6d2
076aa2a3d8002a84c
076b92a4c8002a95e
076c92a6c8002ab6e
076d82a6f8002ab8a
076e72a678002ab38
076f72a838002acca
077062a7f8002ac8c
077162a9e8002aeba
077262abd8002b0bc
077352ab98002b066
077432aa58002af1a
077532ab18002afe6
077622ab18002afe2
077722ac48002b104
077822ae88002b35c
077912aeb8002b38e
077a02af38002b41a
077af2af78002b458
077bf2af78002b44c
077ce2b028002b524
077dd2b0e8002b5da
077ed2b1a8002b6be
077fd2b418002b908
0780d2b688002bbb4
0781d2b7f8002bd0e
0782d2b8f8002be0c
0783c2b978002bea4
0784b2ba28002bf52
0785b2ba68002bf84
0786a2bb28002c072
078792bb68002c0b6
078882bb98002c0fc
078982bc58002c1ae
078a82be08002c348
078b82c008002c554
078b92b9dc002bf28
078bc2c0fc002c65e
078be2c5ec002cb56
078be2c52c002ca94
078bd2c46c002c9f8
078be2c56c002caf6
078be2c4ec002ca68
078bf2c72c002cc92
078bf2c85c002cdda
078c02c91c002ceaa
078bf2c89c002ce36
078c02ca1c002cf9a
078c02cb1c002d098
078c12cc0c002d19e
078c12cd4c002d2fa
078c12cc4c002d1f8
078c12cccc002d25a
078c12cc8c002d20c
078c12cd4c002d2f2
078c12cd0c002d288
078c12cd4c002d2c6
078c12cccc002d26c
078c12cc8c002d224
078c32d03c002d5ec
078c22ce4c002d3ee
078c52d5ec002db86
078c82dd0c002e2c6
078c82dc0c002e1fe
078c92dd8c002e34a
078c92dd4c002e316
078c82dc4c002e204
078c82dc8c002e26a
078c82dc8c002e258
078c82dc8c002e25c
078c82dc0c002e1c8
078c82dc8c002e258
078c82dc0c002e1dc
078c82dc0c002e1f0
078c92defc002e4c0
078c92debc002e48e
078ca2e07c002e678
078cb2e1ec002e7fa
078cb2e2ac002e8b2
078cb2e2ec002e8c6
078cb2e2ac002e89e
078cb2e2ac002e8b2
078cb2e2ec002e8da
078cc2e52c002eb08
078cc2e4ec002eae0
078cd2e7dc002edd2
078cd2e6dc002ecde
078cd2e79c002eda8
078ce2e89c002ee9c
078ce2ea0c002f032
078cf2eb0c002f100
078cd2e69c002ec8c
078cd2e65c002ec64
078cd2e79c002ed80
078cd2e69c002ecb6
078d12ef3c002f542
078d22f1ac002f7ce
078d12f12c002f768
078d22f32c002f97a
078d32f42c002fa44
078d32f55c002fbb8
078d42f69c002fcda
078d52f90c002ff64
078d52f98c002ffce
078d52f9cc103001c
078d62fa8c00300f4
078d62fb4c0030190
078d62fb4c003019c
078d62fcbc003032e
078d72fe3c00304aa
078d72fe7c00304dc
078d82ffec003066e
078d83002c00306a6
078d82ff7c00305c6
078d82ff3c00305b4
078d83002c0030690
078d82ffec0030674
078d82ffec0030660
078d83006c00306c2
078d82ff3c00305a8
078d82ff3c003059c
078d9302ac003092c
078da304dc0030b4c
078da3049c0030b04
078db306dc0030d4c
078db3069c0030d16
078db3074c0030de2
078dc3094c0030fde
078dc30a8c0031112
078dd30afc00311be
078dd30bbc0031246
078dd30c7c0031320
078de30d3c00313c4
078de30e6c0031536
078de30f2c00315f4
078df30fac003165a
078df30fec0031696
078df3106c0031738
078df310ac003177a
078df310ec0031798
078e0311ec0031888
078e0311ec00318a2
078e03139c0031a40
078e2316cc0031dbe
078e33194c0032016
078e331a7c003216c
078e431c3c0032336
078e531e2c003251c
078e531dac003249e
078e431d2c0032434
078e431d2c0032430
078e431c7c003237c
078e431cfc00323c2
078e531dec00324c8
078e531e6c0032544
078e531eac0032586
078e531eac0032598
078e531f2c0032606
078e631fec00326cc
078e73221c003290c
078e73241c0032b36
078e83248c0032bac
078e73241c0032b32
078e73239c0032aa4
078e73239c0032ab8
078e73239c0032aa8
078e73235c0032a62
078e73235c0032a52
078e83250c0032c26
078e9326cc0032ddc
078eb32cac00333d4
078ec32f9c00336d0
078eb32cec0033408
078ec32e2c0033558
078ec32eac00335e6
078ec32f2c0033660
078ec32eec003360e
078ec32eec0033612
078ec32fdc003371e
078ed3301c0033762
078ee3329c00339ce
078ee3335c0033aac
078ef334cc0033c2a
078f03377c0033efe
078f0338fc003404a
078f03387c0033fd2
078f03387c0033fe0
078f03387c0033fec
078f03387c0033fca
078f0338bc003400a
078f13397c00340f8
078f0338fc003404a
078f133a3c00341b2
078f333e2c00345a6
078f43401c0034790
078f53440c0034b88
078f63467c0034e36
078f73477c0034f0a
078f7348fc00350b0
078f8349ac003516e
078f7347fc0034fba
078f73473c0034ee0
078f73483c0034fcc
078f7348fc003508a
078f73487c0035030
078f73487c003501e
078f73483c0034fe0
078f7347bc0034f68
078f7348fc0035084
078f934b6c0035318
078f834b2c00352cc
078f834aac0035248
078f934d5c0035520
078fa34e5c003563e
078fa34e9c003567a
078fa34f1c00356ca
078fa34f9c003577e
078fb34fdc0035782
078fb3509c003587c
078fb351cc00359bc
078fc3524c0035a08
078fb3520c00359e4
078fc3528c0035a4a
078fd354bc0035c98
078fd3548c0035c74
078fd3567c0035e7a
078fe356bc0035ebc
078fe356fc0035ee6
078fe357fc0035fc4
078ff359ec00361ce
0790035b6c0036364
0790035b2c003630e
0790035c9c00364ac
0790035bec00363c4
0790135e9c00366aa
07902360cc00368ea
079033624c0036a48
079033630c0036b06
079033628c0036a90
07903362cc0036afa
079033634c0036b44
079033637c0036b86
079033637c0036bbc
07903363fc0036c10
079043643c0036c50
07903363bc0036bea
079043653c0036d58
07904365bc0036df0
07905367ec0037032
078f333f940034706
078f333f940034706
078f333f940034706
178f333f940034706
