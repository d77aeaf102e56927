03c22c36200c14706
03c2ac36200c14706
03c31c36200c14706
03c39c36200c14706
03c40c36200c14706
03c48c36200c14706
03c4fc36200c14706
03c59c3b800c1bec2
03c60c3b000c1b382
03c68c3b080c1b3d4
03c6fc3b380c1b72c
03c77c3b380c1b6f0
03c7fc3bb80c1c020
03c86c3bf80c1c740
03c8ec3c380c1cb38
03c95c3c780c1d34a
03c9dc3ca80c1d726
03ca5c3ce80c1dd6c
03cacc3da80c1ed06
03cb4c3e580c1fcda
03cbcc3e981c20396
03cc3c3ed80c209f2
03ccbc3f580c210c0
03cd3c3f980c217a0
03cdac3fd80c21d8c
03ce2c40080c222bc
03ce9c40480c227fa
03cf1c40c80c232aa
03cf9c41880c243be
03d01c42380c2516e
03d08c42780c2588a
03d10c42b80c25d20
03d17c42f80c262fa
03d1fc43380c268a8
03d27c43680c26ee8
03d2ec43e80c276ca
03d36c44280c27eae
03d3ec44a80c285f8
03d45c44d80c28c56
03d4dc45980c29d06
03d55c46580c2ab70
03d5cc46980c2b4e6
03d64c46c80c2ba46
03d6cc47080c2bfb6
03d73c47880c2c63e
03d7bc47c80c2cbf6
03d82c48080c2d2bc
03d8ac48380c2d984
03d92c48b80c2e0fc
03d99c48f80c2ea42
03da1c49b80c2f758
03da9c4a281c30428
03db0c4aa80c30c36
03db8c4ae80c311e2
03dc0c4b280c318ec
03dc7c4b680c31ecc
03dcfc4b980c324a6
03dd7c4c180c32c1c
03ddec4c580c33246
03de6c4c980c3391e
03dedc4d180c340b0
03df5c4d480c348d4
03dfdc4dc80c35206
03e04c4e480c35b34
03e0cc4ec80c3689c
03e14c4ef80c36cb6
03e1bc4f380c373ac
03e23c4ff80c3831c
03e2bc50780c38fcc
03e32c50e80c397dc
03e3ac51280c39fa6
03e42c51a80c3a5f2
03e49c51e80c3ab6e
03e51c52280c3b198
03e58c52580c3b772
03e60c52980c3bd54
03e68c53180c3c6ec
03e6fc53980c3d0c2
03e77c54080c3dcca
03e7fc54880c3e8c6
03e86c54c80c3ef4a
03e8ec55480c3fa1c
03e96c55b81c4037e
03e9dc56380c40bca
03ea5c56780c41420
03eadc56b80c41a52
03eb4c56f80c41f7e
03ebcc57380c4248e
03ec3c57680c4290c
03ecbc57e80c43542
03ed3c59280c44c40
03edbc59580c453ee
03ee2c59980c458a0
03eeac59d80c45cfc
03ef1c5a180c4620a
03ef9c5a580c466b6
03f01c5a880c46b1c
03f08c5ac80c471b6
03f10c5b080c47928
03f18c5bc80c48898
03f1fc5c780c49922
03f27c5cf80c4a1c8
03f2fc5d380c4a776
03f36c5d780c4ad44
03f3ec5db80c4b33c
03f45c5de80c4b8ac
03f4dc5e280c4bc42
03f55c5e680c4c13e
03f5cc5f280c4d164
03f64c60180c4e5c0
03f6cc60580c4ecb4
03f73c60980c4f2c0
03f7bc60d80c4fa96
03f83c61180c4ffb8
03f8ac61881c50556
03f92c61c80c50b9c
03f99c61c80c50eb0
03fa1c62480c51764
03fa9c62f80c525c0
03fb1c63780c5330a
03fb8c63f80c53d02
03fc0c64380c54476
03fc8c64b80c54d64
03fcfc64e80c5548c
03fd7c65680c55b68
03fdec65a80c561f0
03fe6c65e80c56762
03feec66280c56cde
03ff5c66580c571e0
03ffdc66d80c57cda
04005c67d80c593f8
0400cc68480c59e24
04014c68880c5a378
0401cc68c80c5a81e
04023c69080c5ad72
0402bc69480c5b328
04032c69880c5b988
0403ac69b80c5bf62
04042c6a380c5c724
04049c6ab80c5d206
04051c6b380c5df7e
04059c6ba80c5e9e8
04060c6c280c5f0e2
04068c6c680c5f6dc
04070c6ca80c5fd10
04077c6ce81c603fa
0407fc6d180c60a3c
04087c6d980c61032
0408ec6dd80c616cc
04096c6e180c61c00
0409dc6e880c62706
040a5c6fc80c64008
040adc70480c64f7a
040b5c70880c6534c
040bcc70b80c6562a
040c4c70b80c659f0
040ccc71b80c66bc0
040d3c71b80c66dfa
040dbc71f80c671a2
040e2c72280c6772c
040eac71a00c66dfa
040f0c6ff00c64706
040f8c6ff00c64706
040ffc6ff00c64706
04107c6ff00c64706
0410ec6ff00c64706
04116c6ff00c64706
0411dc6ff00c64706
04125c6ff00c64706
04131c7ba00c74706
04138c7ba00c74706
04140c7ba00c74706
04147c7ba00c74706
0414fc7ba00c74706
04156c7ba00c74706
0415ec7b900c74706
04165c7b900c74706
0416dc7b900c74706
04174c7b900c74706
0417cc7b900c74706
04183c7b900c74706
0418bc7b900c74706
04192c7b900c74706
0419ac7b900c74706
041a1c7b900c74706
041a9c7b900c74706
041b0c7b900c74706
041b8c7b900c74706
041bfc7b800c74706
041c7c7b800c74706
041cfc7b800c74706
041d6c7b800c74706
041dec7b800c74706
041e5c7b800c74706
041edc7b800c74706
041f4c7b800c74706
041fcc7b800c74706
04203c7b800c74706
0420bc7b800c74706
04212c7b800c74706
0421ac7b800c74706
04226c87300c84706
0422dc87300c84706
04235c87300c84706
0423cc87300c84706
04244c87300c84706
0424bc87300c84706
04253c87200c84706
0425ac87200c84706
04262c87200c84706
04269c87200c84706
04271c87200c84706
04278c87200c84706
04280c87200c84706
04287c87200c84706
0428fc87200c84706
04296c87200c84706
0429ec87200c84706
042a5c87200c84706
042adc87200c84706
042b4c87100c84706
042bcc87100c84706
042c3c87100c84706
042cbc87100c84706
042d2c87100c84706
042dac87100c84706
042e1c87100c84706
042e9c87100c84706
042f0c87100c84706
042f8c87100c84706
042ffc87100c84706
04307c87100c84706
0430ec87100c84706
0431ac92c00c94706
04322c92c00c94706
04329c92c00c94706
0432fc8d200c8ccf0
04337c90583c91206
0433fc90180c90e88
04346c90480c912d0
0434ec90880c91600
04355c90880c91804
0435dc90c80c91edc
04365c91080c924cc
0436cc91880c92cb6
04374c91f80c937ce
0437cc93380c95206
04384c93a80c95dbe
0438bc93e80c963d8
04393c94680c96cb6
0439bc94a80c97146
043a2c94e80c9787a
043aac95280c97e90
043b1c95580c9844c
043b9c95d80c98b38
043c1c96180c99098
043c8c96580c99782
043d0c96980c99cca
043d8c97080c9a9ae
043dfc97c80c9ba06
043e7c98480c9c3b4
043efc98b80c9cab2
043f6c98f80c9d0b8
043fec99380c9d78e
04406c99780c9ddc2
0440dc99b80c9e39c
04415c99f80c9ea52
0441dc9a680c9f0d0
04424c9aa80c9f9b6
0442cc9b681ca09a0
04434c9bd80ca12ee
0443bc9c580ca1ac4
04443c9c980ca212c
0444bc9cd80ca27ce
04452c9d180ca2ed4
0445ac9d580ca346e
04461c9dc80ca3ada
04469c9e080ca4016
04471c9e080ca43be
04478c9f080ca5806
04480c9fb80ca689e
04488c9ff80ca6d58
04490ca0380ca743a
04497ca0b80ca7afc
0449fca0e80ca8284
044a7ca1680ca8b24
044aeca1e80ca9584
044b6ca2280ca9c8e
044beca2980caa5a2
044c5ca2d80caad76
044cdca3580cab5e6
044d4ca3980cabbfc
044dcca3d80cac2f4
044e4ca4180cac80a
044ebca4480cace88
044f3ca5080cadeb2
044fbca5c80caebea
04502ca6380caf636
0450aca6780cafb9e
04512ca6b81cb012a
04519ca6f80cb08ac
04521ca7780cb122e
04529ca7a80cb1992
04530ca8280cb2124
04538ca8680cb27fa
0453fca8a80cb2bfe
04547ca8e80cb321c
0454fca9580cb3b80
04557caa180cb4e0c
0455ecaad80cb5be2
04566cab180cb623e
0456ecab480cb674a
04575cab880cb6cc0
0457dcabc80cb7232
04584cac080cb77e0
0458ccac480cb7d94
04594cac880cb83b6
0459bcacf80cb8b2e
045a3cad780cb99da
045abcae380cba7ea
045b2cae780cbaf68
045bacaee80cbb58a
045c2caf280cbbc24
045c9caf680cbc216
045d1cafa80cbc77c
045d8cafe80cbcca6
045e0cb0180cbd0c0
045e7cb0180cbd3ee
045efcb0d80cbe2e4
045f7cb1d80cbf914
045ffcb2481cc031c
04606cb2480cc031c
0460ecb2880cc0832
04615cb2c80cc0abc
0461dcb3080cc12a8
04625cb3f80cc26b4
0462dcb4380cc2b98
04634cb4b80cc35e6
0463ccb4f80cc3f8e
04644cb5680cc48d4
0464bcb6280cc5600
04653cb6a80cc601c
0465bcb6e80cc68c6
04662cb7580cc7232
0466acb7980cc7928
04672cb7d80cc7de2
04679cb8180cc820a
04681cb8580cc85d0
04688cb8980cc8f7c
04690cb9880cca4a2
04698cba080ccaf2a
0469fcba480ccb35a
046a7cba880ccb8ae
046afcbab80ccbe7c
046b6cbaf80ccc44c
046becbb380ccca2e
046c5cbb780cccfcc
046cdcbbf80ccd566
046d5cbc680cce30e
046ddcbd680ccf604
046e4cbda80ccfda8
046eccbde81cd01c0
046f4cbe180cd06c2
046fbcbe580cd0c34
04703cbe980cd124c
0470acbed80cd199e
04712cbf180cd1f92
0471acbfc80cd2bea
04722cc0880cd3cbc
04729cc1080cd464a
04731cc1480cd4bee
04738cc1780cd5150
04740cc1b80cd56cc
04748cc2380cd64a2
0474fcc2f80cd700a
04757cc3380cd7a08
0475fcc3a80cd8116
04766cc3a80cd848a
0476ecc3e80cd88d4
04775cc4280cd8f52
0477dcc4a80cd968e
04785cc4d80cd9e24
0478ccc5580cda72e
04794cc5980cdac12
0479ccc5d80cdb30a
047a3cc6180cdba58
047abcc6c80cdca1a
047b3cc7c80cddffa
047bbcc8480cde84c
047c2cc8780cdec12
047cacc8b80cdf208
047d1cc8f80cdf8fe
047d9cc9781ce0178
047e1cc9b80ce08b4
047e8cc9f80ce0f28
047f0cca680ce1620
047f8ccaa80ce1bae
047ffccae80ce247e
04807ccba80ce3328
0480fccc180ce3e70
04816ccc980ce4672
0481ecccd80ce4c8c
04826ccd180ce5334
0482dccd580ce58fa
04835ccd880ce5f4e
0483cccdc80ce6508
04844cce080ce6a52
0484ccce880ce7264
04854ccf380ce8170
0485bccff80ce9046
04863cd0380ce9862
0486bcd0780ce9de2
04872cd0b80cea382
0487acd0e80cea9d0
04881cd1680ceb06c
04889cd1a80ceb7a6
04891cd2280cec054
04898cd2680cec5fa
048a0cd2980ceced8
048a8cd3180ced5d8
048afcd3580cedd6e
048b7cd4580cef128
048bfcd4c80cefbc8
048c6cd5081cf0326
048cecd5880cf0bb0
048d6cd5c80cf1258
048ddcd6080cf1936
048e5cd6380cf1e10
048edcd6780cf2466
048f4cd6f80cf2c08
048fccd7380cf3396
04904cd7b80cf3cd0
0490bcd8280cf4672
04913cd8680cf4d42
0491bcd8a80cf5046
04922cd8e80cf58fa
0492acd9680cf61f0
04932cda580cf7660
04939cdad80cf82d6
04941cdb580cf8b60
04949cdb880cf9272
04950cdbc80cf975a
04958cdc080cf9d1c
04960cdc480cfa218
04967cdc880cfa75a
0496fcdcc80cfacc2
04976cdcf80cfb3ac
0497ecddb80cfc1f6
04986cde780cfd290
0498ecdee80cfdb02
04995cdf280cfe0b6
0499dcdf680cfe68c
049a5cdfa80cfecd6
049accdfe80cff290
049b4ce0280cff8e0
049bbce0580cffe34
049c3ce0981d0046c
049cbce1980d01614
049d3ce2180d02204
049dace2480d02888
049e2ce2880d02eba
049e9ce2c80d034b4
049f1ce3480d03c88
049f9ce3c80d0457e
04a00ce3f80d04b9c
04a08ce4380d0534c
04a10ce4b80d05eb4
04a17ce4f80d062e6
04a1fce5780d06fe2
04a27ce6280d07d7c
04a2ece6a80d086ee
04a36ce6e80d08ed8
04a3ece7280d090c2
04a45ce7980d09f56
04a4dce7980d09d1c
04a55ce7d80d0a388
04a5cce8580d0abc0
04a64ce8180d0a8e4
04a6cce9880d0c69c
04a73cea080d0d2bc
04a7bcea480d0da9c
04a83ceac80d0e314
04a8aceaf80d0e8c6
04a92ceb380d0efd0
04a9acebb80d0f616
04aa1cebf80d0fb42
04aa9cec381d101aa
04ab0cec680d10906
04ab8ced280d1192c
04ac0cede80d12874
04ac8cee280d12e2e
04acfcee580d1322e
04ad7cee980d13824
04adeceed80d13d42
04ae6cef180d142ca
04aeecef580d148d4
04af5cef980d14e16
04afdcf0480d15d1c
04b05cf1080d16f16
04b0dcf1880d179ca
04b14cf1b80d17d7c
04b1ccf1f80d18462
04b24cf2780d18aec
04b2bcf2b80d1918c
04b33cf3380d19af8
04b3acf3680d1a304
04b42cf3a80d1aa66
04b4acf4280d1b21c
04b51cf4680d1b914
04b59cf4a80d1bdb8
04b61cf4d80d1c4b4
14b68cf5980d1d01e
04d722050005da3d8
04d7a2050005d9f24
04d812050005d9bdc
04d892050805d981a
04d912050805d903c
04d982050805d8aa8
04da0204f805d8424
04da7204f805d7e3e
04daf204f805d7bc8
04db6204f805d7426
04dbe204f805d6daa
04dc5204f805d62bc
04dcd204f805d539c
04dd4204f805d4a06
04ddc204f805d4072
04de4204f805d391e
04deb204f805d32f4
04df3204f805d2c62
04dfa204f805d25aa
04e02204e805d1e9e
04e09204e805d163c
04e11204e805d0f00
04e18204e805d080c
04e20204e805d0152
04e27204ebf5cf964
04e2f204e805cf1bc
04e37204e805ce8f8
04e3e204e805ce0ae
04e46204e805cdb36
04e4d204e805cd47c
04e55204e805ccd42
04e5c204e805cc640
04e64204d805cbc94
04e6b204d805cb128
04e73204d805cabc2
04e7a204d805ca6de
04e82204d805c9e10
04e8a204d805c999c
04e91204d805c8f2a
04e99204d805c8460
04ea0204d805c7c42
04ea8204d805c71ca
04eaf204d805c681a
04eb7204d805c6058
04ebe204d805c5880
04ec6204c805c5256
04ecd204c805c4b48
04ed5204c805c44f0
04edd204c805c3e28
04ee4204c805c35e6
04eec204c805c2ec4
04ef3204c805c26fa
04efb204c805c1f20
04f02204c805c182e
04f0a204c805c1150
04f11204c805c0978
04f19204c805c00d4
04f21204bbf5bf722
04f28204b805bef62
04f30204b805be88c
04f37204b805be27a
04f3f204b805bdd06
04f46204b805bd5d6
04f4e204b805bce5e
04f55204b805bc592
04f5d204b805bbe1e
04f64204b805bb44e
04f6c204b805ba8da
04f74204b805ba0d2
04f7b204b805b9a0e
04f83204a805b90d6
04f8a204a805b89e4
04f92204a805b81b8
04f99204a805b7a10
04fa1204a805b731e
04fa8204a805b6b70
04fb0204a805b6484
04fb7204a805b5dfc
04fbf204a805b56f4
04fc7204a805b4fa6
04fce204a805b4788
04fd6204a805b3f50
04fdd204a805b37a6
04fe52049805b2f54
04fec2049805b276c
04ff42049805b1e94
04ffb2049805b1922
050032049805b1492
0500a2049805b0284
050122049bf5af93c
0501a2049805af2aa
050212049805aedb4
050292049805ae888
050302049805ae1b4
050382049805adb12
0503f2049805ad1ee
050472048805aca42
0504e2048805ac2b6
050562048805abb8a
0505d2048805ab6b2
050652048805aac64
0506d2048805aa3c4
050742048805a9ae4
0507c2048805a9164
050832048805a894e
0508b2048805a82ac
050922048805a7c2e
0509a2048805a752a
050a12048805a6e88
050a92047805a6570
050b02047805a5ed2
050b82047805a56cc
050c02047805a4faa
050c72047805a49b4
050cf2047805a41e0
050d62047805a3bf2
050de2047805a326e
050e52047805a2706
050ed2047805a1aba
050f42047805a1132
050fc2047805a0a70
051042046805a03e6
0510b2046bf59fe70
0511320468059f78c
0511a20468059f0a2
0512220468059e952
0512920468059e202
0513120468059dbca
0513820468059d4ce
0514020468059cd7e
0514720468059c702
0514f20468059bf70
0515720468059b76e
0515e20468059b1b6
0516620458059a968
0516d20458059a240
05175204580599a90
0517c204580598b10
051842045805977ce
0518b204580596f92
05193204580596f40
0519a204580596ed8
051a22045805967e6
051aa204580596372
051b1204580595c00
051b92045805951de
051c0204580594b38
051c820448059436e
051cf204480593a44
051d7204480592ec4
051de2044805926b6
051e62044805920f0
051ed20448059199c
051f52044805910ea
051fd204480590868
052042044bf58ff3c
0520c20448058f7d8
0521320448058f1a2
0521b20448058e9b4
0522220448058e2d0
0522a20438058dcac
0523120438058d652
0523920438058cfde
0524020438058c88e
0524820438058bfa2
0525020438058b7ce
0525720438058af92
0525f20438058acde
05266204380589cca
0526e2043805893ee
05275204380588882
0527d204380587f66
052842043805878d6
0528c2042805871b6
05293204280586cca
0529b2042805866b4
052a3204280585eb4
052aa20428058567a
052b2204280584e0c
052b9204280584504
052c1204280583eae
052c8204280583912
052d0204280583086
052d7204280582780
052df2042805820aa
052e72041805818d2
052ee204180580fb8
052f6204180580bee
052fd2041805803e6
0530520418058017a
0530c204180580008
053142041bf57f870
0531b20410057e3d8
05323204100584706
0532a204100584706
05332204100584706
0533a204100584706
05341204100584706
05349204000574706
05350204000574706
05358204000574706
0535f204000574706
05367204000574706
0536e204000574706
05376204000574706
0537d204000574706
05385204000574706
0538d204000574706
05394204000574706
0539c204000574706
053a3204000574706
053ab203f00574706
053b2203f00574706
053ba203f00574706
053c1203f00574706
053c9203f00574706
053d0203f00574706
053d8203f00574706
053e0203f00574706
053e7203f00574706
053ef203f00574706
053f6203f00574706
053fe203f00574706
05405203f00574706
0540d203e00574706
05414203e00574706
0541c203e00574706
05423203e00574706
0542b203e00574706
05433203e00574706
0543a203e00564706
05442203e00564706
05449203e00564706
05451203e00564706
05458203e00564706
05460203e00564706
05467203e00564706
0546f203d00564706
05476203d00564706
0547e203d00564706
05486203d00564706
0548d203d00564706
05495203d00564706
0549c203d00564706
054a4203d00564706
054ab203d00564706
054b3203d00564706
054ba203d00564706
054c2203d00564706
054ca203c00564706
054d1203c00564706
054d9203c00564706
054e0203c00564706
054e8203c00564706
054ef203c00564706
054f7203c00564706
054fe203c00564706
05506203c00564706
0550d203c00564706
05515203c00564706
0551d203c00564706
05524203c00564706
0552c203b00554706
05533203b00554706
0553b203b00554706
05542203b00554706
0554a203b00554706
05551203b00554706
05559203b00554706
05560203b00554706
05568203b00554706
05570203b00554706
05577203b00554706
0557f203b00554706
05586203b00554706
0558e203a00554706
05595203a00554706
0559d203a00554706
055a4203a00554706
055ac203a00554706
055b3203a00554706
055bb203a00554706
055c3203a00554706
055ca203a00554706
055d2203a00554706
055d9203a00554706
055e1203a00554706
055e8203a00554706
055f0203900554706
055f720390054e008
055ff2039bd54e7aa
0560620398054e0aa
0560e20398054db86
0561620398054d42a
0561d20398054cb8c
0562520398054c366
0562c20398054bc56
0563420398054b530
0563b20398054ad3e
0564320398054a50a
0564a203980549c3c
056522038805493c4
05659203880548cc6
0566120388054864a
05669203880547f94
056702038805478ac
05678203880547010
0567f20388054699a
05687203880546336
0568e203880545c28
0569620388054543e
0569d203880544afa
056a52038805441b8
056ad2037805435e6
056b420378054335a
056bc203780542b6e
056c32037805417b4
056cb203780540f7a
056d2203780540bda
056da203780540768
056e12037bf53ff66
056e920378053f848
056f020378053f18e
056f820378053ea56
0570020378053e438
0570720378053dd1a
0570f20368053d590
0571620368053cd4c
0571e20368053c5e4
0572520368053bea0
0572d20368053b6fa
0573420368053af20
0573c20368053a724
05743203680539eb4
0574b203680539590
05753203680538cce
0575a20368053831c
05762203680537c56
057692036805374f2
05771203580536db4
057782035805366ca
05780203580535ff8
057872035805357c8
0578f203580535280
05796203580534c7e
0579e203580534622
057a6203580533f64
057ad2035805330d8
057b5203580532e4a
057bc203580532058
057c4203580531584
057cb203580531128
057d32034805309f2
057da2034805302f4
057e22034bf52fbd2
057e920348052f396
057f120348052ecde
057f920348052e580
0580020348052df38
0580820348052d81a
0580f20348052d1aa
0581720348052ca42
0581e20348052c166
0582620348052b178
0582d20348052a4f4
0583520338052a1c8
0583c2033805299f0
05844203380529388
0584c203380528d0c
05853203380528594
0585b203380527f3c
058622033805277ba
0586a20338052701e
05871203380526916
05879203380526226
05880203380525ac2
05888203380525412
05890203280524ca8
058972032805245aa
0589f203280523e9a
058a62032805238a2
058ae2032805230ec
058b520328052287e
058bd203280521dbe
058c4203280521206
058cc203280520884
058d320328052019a
058db2032bf51f9c0
058e320328051f52e
058ea20328051ee4a
058f220318051e706
058f920318051e0f0
0590120318051d858
0590820318051d164
0591020318051c8de
0591720318051bf08
0591f20318051b674
0592620318051ae6e
0592e20318051a532
05936203180519cca
0593d20318051955c
05945203180518dd6
0594c2031805187ac
05954203080518094
0595b2030805178d4
0596320308051719e
0596a203080516a0a
05972203080516354
05979203080515c82
05981203080515486
05989203080514c8e
059902030805143ea
05998203080513d02
0599f203080513412
059a7203080512daa
059ae2030805125e8
059b6202f80511ca2
059bd202f80511392
059c5202f80510cba
059cc202f80510514
059d4202fbf50fe28
059dc202f8050f754
059e3202f8050f024
059eb202f8050e844
059f2202f8050e1ae
059fa202f8050d9b0
05a01202f8050d110
05a09202f8050c8d4
05a10202f8050c0c4
05a18202e8050b84c
05a1f202e8050b164
05a27202e8050a9b8
05a2f202e8050a3d8
05a36202e80509f74
05a3e202e8050971c
05a45202e80508f52
05a4d202e80508926
05a54202e8050817a
05a5c202e80507d7c
05a63202e805074f0
05a6b202e80506d58
05a73202d80506294
05a7a202d80505112
05a82202d80504882
05a89202d80503e9a
05a91202d8050385c
05a98202d805030f6
05aa0202d80502a52
05aa7202d80502318
05aaf202d80501c4a
05ab6202d80501420
05abe202d80500a10
05ac6202d8050036e
05acd202dbf4ffbf0
05ad5202c804ff544
05adc202c804fee4a
05ae4202c804fe71a
05aeb202c804fdfda
05af3202c804fd99e
05afa202c804fd084
05b02202c804fc460
05b09202c804fbcbc
05b11202c804fb72c
05b19202c804fb21c
05b20202c804fa756
05b28202c804f9d1c
05b2f202c804f9206
05b37202b804f8924
05b3e202b804f813e
05b46202b804f7cbc
05b4d202b804f775e
05b55202b804f70d8
05b5c202b804f69ec
05b64202b804f6292
05b6c202b804f59d6
05b73202b804f5196
05b7b202b804f49e8
05b82202b804f41a8
05b8a202b804f3a30
05b91202b804f3376
05b99202a804f2c44
05ba0202a804f2482
05ba8202a804f1d50
05baf202a804f155c
05bb7202a804f0e06
05bbf202a804f054a
05bc6202abf4efc6a
05bce202a804ef51a
05bd5202a804eeec4
05bdd202a804ee5c0
05be4202a804edeb4
05bec202a804ed62a
05bf3202a804ecde2
05bfb2029804ec686
05c022029804ebf64
05c0a2029804eb83e
05c122029804eb0bc
05c192029804ea95a
05c212029804ea1be
05c282029804e99c6
05c302029804e9290
05c372029804e8b4c
05c3f2029804e84e6
05c462029804e809a
05c4e2029804e7cda
05c562028004e6cb6
05c5d2028004e4706
05c652028004e4706
05c6c2028004e4706
05c742028004e4706
05c7b2028004e4706
15c832028004e4706
05a23c31200c14706
05a2ac31200c14706
05a32c31200c14706
05a39c31200c14706
05a46c3cd00c24706
05a4dc3cd00c24706
05a55c3cd00c24706
05a5cc3cd00c24832
05a64c3e180c264f4
05a6cc3f480c27b8a
05a74c40080c28d56
05a7cc40f80c2a2c6
05a84c42780c2c1e0
05a8cc44280c2e888
05a94c45d81c30b2e
05a9cc47180c32848
05aa4c48080c33f66
05aacc49080c3542c
05ab4c49f80c367e6
05abcc4af80c37e78
05ac4c4c680c39e10
05acdc4fd80c3e5c0
05ad5c52081c415d8
05addc52f80c42ec4
05ae5c53f80c4447a
05aedc54e80c45796
05af5c55e80c46c8c
05afdc57180c487cc
05b05c59180c4b378
05b0ec5b480c4e4d6
05b16c5cb81c502ea
05b1ec5db80c51726
05b26c5e680c5290c
05b2ec5f680c53d16
05b36c60980c559c6
05b3fc64c80c5b26e
05b47c66b80c5dc28
05b4fc67680c5ef16
05b57c68280c5fb24
05b5fc68a81c606ee
05b66c69580c6194a
05b6fc6bc80c64c02
05b78c6fb80c6a240
05b80c70a80c6ba06
05b88c71680c6c69a
05b90c72280c6d78c
05b98c74c81c714e2
05ba1c77080c742c0
05ba9c78380c75d6e
05bb1c79380c772f4
05bb8c7a280c78850
05bc0c7ae80c79aaa
05bc8c7bd80c7addc
05bd0c7d180c7c67c
05bd9c7fc81c80396
05be1c82a80c841b8
05be9c83a80c85936
05bf1c84a80c86ed2
05bf9c85d80c8864a
05c01c87080c8a256
05c09c88880c8c0aa
05c12c89f80c8e1dc
05c1ac8b781c903e6
05c22c8ce80c924da
05c2ac8e180c93f7e
05c32c8f580c956c0
05c3ac90480c96f86
05c42c92f80c9a6de
05c4bc95a80c9e4cc
05c53c97181ca0358
05c5bc98180ca193c
05c63c99180ca2c62
05c6bc99c80ca3efe
05c73c9ac80ca52b2
05c7ac9bb80ca69d8
05c82c9cf80ca8134
05c8bc9e680caa47a
05c94ca3081cb0832
05c9cca4080cb1b4a
05ca4ca4c80cb2e74
05cacca5f80cb49de
05cb4ca7a80cb6b5a
05cbcca8e80cb8790
05cc4caa180cba162
05ccccab180cbb72c
05cd4cac480cbd0c0
05cddcb0781cc2c3a
05ce5cb2280cc52f8
05cedcb3580cc6b5a
05cf5cb4580cc80fe
05cfdcb5180cc953c
05d05cb6080cca84c
05d0dcb6c80ccba86
05d15cb7b80ccce5e
05d1dcb8b80cce48e
05d26cbc600cd326e
05d2ecbf481cd74be
05d36cc0880cd8c04
05d3ecc1780cda14e
05d46cc2780cdb780
05d4ecc3a80cdd21a
05d56cc4e80cdefe6
05d5ecc6981ce1014
05d66cc7d80ce2d24
05d6ecc9080ce4622
05d76cc9c80ce5a9c
05d7eccab80ce6f3e
05d86ccbb80ce836c
05d8eccce80ce9eb4
05d96ccf200cecd48
05da0cd4b00cf4706
05da8cd4b00cf4706
05dafcd4b00cf4706
05db7cd4b00cf4706
05dbecd4b00cf4706
05dc6cd4b00cf4706
05dcdcd4b00cf4706
05dd5cd4b00cf4706
05de1ce0600d04706
05de9ce0600d04706
05df0ce0600d04706
05df8ce0600d04706
05dffce0600d04706
05e07ce0600d04706
05e0ece0600d04706
05e16ce0600d04706
05e22cec200d14706
05e2acec100d14706
05e31cec100d14706
05e39cec100d14706
05e40cec100d14706
05e48cec100d14706
05e4fcec100d14706
05e57cec100d14706
05e63cf7d00d24706
05e6bcf7d00d24706
05e72cf7c00d24706
05e7acf7c00d24706
05e81cf7c00d24706
05e89cf7c00d24706
05e90cf7c00d24706
05e98cf7c00d24706
05ea4d03800d34706
05eacd03800d34706
05eb3d03800d34706
05ebbd03700d34706
05ec2d03700d34706
05ecad03700d34706
05ed1d03700d34706
05ed9d03700d34706
05ee5d0f300d44706
05eedd0f300d44706
05ef4d0f300d44706
05efcd0f200d44706
05f03d0f200d44706
05f0bd0f200d44706
05f12d0f200d44706
05f1ad0f200d44706
05f26d1ae00d54706
05f2ed1ae00d54706
05f35d1ae00d54706
05f3dd1ae00d54706
05f44d1ad00d54706
05f4cd1ad00d54706
05f53d1ad00d54706
05f5bd1ad00d54706
05f67d26900d64706
05f6fd26900d64706
05f76d26900d64706
05f7ed26900d64706
05f85d26900d64706
05f8dd26800d64706
05f94d26800d64706
05f9cd26800d64706
05fa8d32400d74706
05fb0d32400d74706
05fb7d32400d74706
05fbfd32400d74706
05fc6d32400d74706
05fced32400d74706
05fd5d32300d74706
05fddd32300d74706
05fe9d3df00d84706
05ff1d3df00d84706
05ff8d3df00d84706
06000d3df00d84706
06007d3df00d84706
0600fd3df00d84706
06016d3df00d84706
0601ed3de00d84706
0602ad49a00d94706
06032d49a00d94706
06039d49a00d94706
06041d49a00d94706
06048d49a00d94706
06050d49a00d94706
06057d49a00d94706
0605fd49900d94706
0606bd55500da4706
06072d55500da4706
0607ad55500da4706
06082d55500da4706
06089d55500da4706
06091d55500da4706
06098d55500da4706
060a0d55500da4706
060acd61000db4706
060b3d61000db4706
060bbd61000db4706
060c2d61000db4706
060cad61000db4706
060d1d61000db4706
060d9d61000db4706
060e1d61000db4706
060edd6cb00dc4706
060f4d6cb00dc4706
060fcd6cb00dc4706
06103d6cb00dc4706
0610bd6cb00dc4706
06112d6cb00dc4706
0611ad6cb00dc4706
06122d6cb00dc4706
0612ed78600dd4706
06135d78600dd4706
0613dd78600dd4706
06144d78600dd4706
0614cd78600dd4706
06154d78600dd4706
0615bd78600dd4706
06163d78600dd4706
0616fd84100de4706
06177d84100de4706
0617ed84100de4706
06186d84100de4706
0618dd84100de4706
06195d84100de4706
0619cd84100de4706
061a4d84100de4706
061b0d8fc00df4706
061b8d8fc00df4706
061bfd8fc00df4706
061c7d8fc00df4706
061ced8fc00df4706
061d6d8fc00df4706
061ddd8fc00df4706
061e5d8fc00df4706
061f1d9b800e04706
061f9d9b700e04706
06200d9b700e04706
06208d9b700e04706
0620fd9b700e04706
06217d9b700e04706
0621ed9b700e04706
06226d9b700e04706
06232da7300e14706
0623ada7300e14706
06241da7300e14706
06249da7300e14706
06250da7200e14706
06258da7200e14706
0625fda7200e14706
06267da7200e14706
06273db2e00e24706
0627bdb2e00e24706
06282db2e00e24706
0628adb2e00e24706
06291db2e00e24706
06299db2e00e24706
062a0db2e00e24706
062a8db2d00e24706
062b4dbe900e34706
062bcdbe900e34706
062c3dbe900e34706
062cbdbe900e34706
062d2dbe900e34706
062dadbe900e34706
062e1dbe900e34706
062e9dbe900e34706
062f5dca500e44706
062fddca400e44706
06304dca400e44706
0630cdca400e44706
06313dca400e44706
0631bdca400e44706
06322dca400e44706
0632adca400e44706
06336dd6000e54706
0633edd6000e54706
06345dd6000e54706
0634ddd6000e54706
06354dd5f00e54706
0635cdd5f00e54706
06363dd5f00e54706
0636bdd5f00e54706
06377de1b00e64706
0637fde1b00e64706
06386de1b00e64706
0638ede1b00e64706
06395de1b00e64706
0639dde1b00e64706
063a4de1b00e64706
063acde1a00e64706
063b9ded600e74706
063c0ded600e74706
063c8ded600e74706
063cfded600e74706
063d7ded600e74706
063deded600e74706
063e6ded600e74706
063edded600e74706
063fadf9200e84706
06401df9100e84706
06409df9100e84706
06410df9100e84706
06418df9100e84706
0641fdf9100e84706
06427df9100e84706
0642edf9100e84706
0643be04d00e94706
06442e04d00e94706
0644ae04d00e94706
06451e04d00e94706
06459e04c00e94706
06460e04c00e94706
06468e04c00e94706
0646fe04c00e94706
0647ce10800ea4706
06484e10800ea4706
0648be10800ea4706
06493e10800ea4706
0649ae10800ea4706
064a2e10800ea4706
064a9e10800ea4706
064b1e10700ea4706
064bde1c300eb4706
064c5e1c300eb4706
064cce1c300eb4706
064d4e1c300eb4706
064dbe1c300eb4706
064e3e1c300eb4706
064eae1c300eb4706
064f2e1c300eb4706
064fee27f00ec4706
06506e27e00ec4706
0650de27e00ec4706
06515e27e00ec4706
0651ce27e00ec4706
06524e27e00ec4706
0652be27e00ec4706
06533e27e00ec4706
0653fe33a00ed4706
06547e33a00ed4706
0654ee33a00ed4706
06556e33a00ed4706
0655de33900ed4706
06565e33900ed4706
0656ce33900ed4706
06574e33900ed4706
06580e3f500ee4706
06588e3f500ee4706
0658fe3f500ee4706
06597e3f500ee4706
0659ee3f500ee4706
065a6e3f500ee4706
065ade3f500ee4706
065b5e3f400ee4706
065c1e4b000ef4706
065c9e4b000ef4706
065d0e4b000ef4706
065d8e4b000ef4706
065dfe4b000ef4706
065e7e4b000ef4706
065eee4b000ef4706
065f6e4b000ef4706
06602e56c00f04706
0660ae56b00f04706
06611e56b00f04706
06619e56b00f04706
06620e56b00f04706
06628e56b00f04706
0662fe56b00f04706
06637e56b00f04706
06643e62700f14706
0664be62700f14706
06652e62700f14706
0665ae62700f14706
06661e62600f14706
06669e62600f14706
06670e62600f14706
06678e62600f14706
06685e6e200f24706
0668ce6e200f24706
06694e6e200f24706
0669be6e200f24706
066a3e6e200f24706
066aae6e200f24706
066b2e6e200f24706
066b9e6e100f24706
066c6e79d00f34706
066cde79d00f34706
066d5e79d00f34706
066dbe7669ff2fcda
066e2e76a81f302fe
066eae76e80f308ac
066f2e78180f3214c
066fbe7a580f35374
06703e7c080f37754
0670be7cc80f38a42
06713e7db80f39e42
0671be7eb80f3b146
06723e7fe80f3cc54
0672be81a80f3f21e
06733e83d81f424b6
0673ce85c80f44bc6
06744e86f80f467d2
0674ce87b80f47a08
06753e88b80f48eec
0675ce8aa80f4b5e6
06765e8d580f4f0ae
0676de8ec81f5106e
06775e90080f52b1c
0677de90f80f544b2
06785e92780f56030
0678de94280f585f8
06795e95d80f5afa6
0679de97580f5cd92
067a5e98880f5e7f0
067aee99c81f6031c
067b6e9af80f61dd4
067bee9c780f63bc8
067c6e9e680f6668c
067cee9fe80f68aa8
067d6ea1180f6a4a2
067deea2180f6b85c
067e6ea3080f6cbb2
067eeea4080f6e3d8
067f8ea8e81f74bb2
06800eaa680f76af4
06808eab580f78016
06810eac580f7967a
06818ead480f7acd0
06820eae480f7c378
06828eaf380f7d9fc
06830eb0780f7f062
06838eb1781f80832
06840eb2a80f820aa
06848eb5980f8605a
06851eb8c80f8a8da
06859eb9b80f8bec2
06861ebaf80f8d7dc
06869ebc380f8f444
06872ebda81f9139e
0687aebf580f93688
06882ec0980f9524c
0688aec1c80f96bf4
06892ec3080f98596
0689aec3f80f99f24
068a2ec5380f9ba5a
068aaec6a80f9d9e4
068b3ec9181fa0c40
068bbecad80fa335a
068c3ecc880fa55d8
068cbecdc80fa72e0
068d3ecf380fa916e
068dbed0780faab1e
068e4ed1a80fac734
068eced2e80fae2e4
068f4ed4981fb0790
068fced6480fb2d1c
06904ed7c80fb4d20
0690ced8f80fb689c
06914eda780fb8924
0691dedc280fbab84
06925edd680fbc832
0692dede580fbdcde
06935edf980fbf81e
0693eee2f81fc4116
06946ee5780fc75e6
0694eee6680fc8cba
06956ee7680fca50c
0695eee8980fcbc50
06966ee9980fcd304
0696eeea880fce682
06976eeb880fcfae2
0697eeec881fd1014
06986eed780fd276c
0698eeef680fd5490
06998ef3980fdab98
069a0ef4d80fdc768
069a8ef5c80fddc50
069b0ef7080fdf97a
069b8ef8b81fe1cca
069c0efaa80fe469a
069c9efc280fe68e4
069d1efd580fe812a
069d8efe180fe9542
069e0eff080feaa06
069e8f00480fec18e
069f0f01480fed9bc
069f8f02780fef3e8
06a01f04681ff1ae2
06a0af08580ff705c
06a12f09880ff8cf6
06a1af0a880ffa0aa
06a22f0b480ffb36e
06a2af0bf80ffc554
06a32f0d380ffdae2
06a3af0e380fff3fc
06a42f10e00002dfa
06a4bf14881007bf2
06a53f15c8000955c
16a5bf1678000a72e
06b9a1ed9003e6dfa
06ba11ebe003e4a1a
06ba91eb6003e3c42
06baf1e9e803e1cca
06bb61e8a803e00ee
06bbe1e77bf3de678
06bc41e5f803dca80
06bcb1e4b803daacc
06bd21e34803d8e7c
06bd91e20803d7396
06be01e0c803d57e6
06be71df4803d39ca
06bee1de1803d1d58
06bf51dcd803d000c
06bfc1db5bf3ce044
06c031d9a803cbc6a
06c0a1d82803c9edc
06c111d6e803c831c
06c181d5f803c6b6e
06c1f1d4b803c534a
06c261d3b803c3cda
06c2d1d23803c1eb2
06c341d10803c009a
06c3a1cbdbf3b9206
06c401ca1803b6fe2
06c471c92803b599c
06c4e1c7e803b3e1e
06c561c6e803b284c
06c5d1c5a803b0b88
06c641c47bf3af18e
06c6b1c2f803ad502
06c721c1b803ab7ce
06c791c04803a982e
06c7f1bec803a79b6
06c861bd8803a5c50
06c8d1bc1803a3ed2
06c941ba9803a1f74
06c9b1b95803a0106
06ca21b7ebf39e11e
06ca91b668039c400
06cb01b528039a678
06cb71b3e80398abc
06cbe1b2b80397084
06cc51b1380395304
06ccc1afb8039336e
06cd31ae48039105a
06cda1ad0bf38f5e6
06ce11ab48038d164
06ce71a8580389164
06cee1a6680386a7a
06cf51a5280384d6a
06cfc1a3a80382fba
06d031a2780381388
06d0a1a13bf37fa06
06d1119fb8037da96
06d1819e78037bb54
06d1f19d080379cfc
06d2619bc8037808c
06d2c19a4803761c8
06d33198d80374350
06d3a197580372464
06d411961803705e6
06d48194abf36e7d2
06d4f19328036ca8a
06d56191e8036ab56
06d5d190780368c8c
06d6418ef80366f92
06d6b18df8036559e
06d7218c880363a44
06d7918b080361922
06d801898bf35f56c
06d8618798035cb60
06d8d18598035a05a
06d94183e80357e20
06d9b182680355cde
06da2180a8035377c
06da917f780351bcc
06db017dfbf34ffe6
06db717cb8034e4d0
06dbd17b48034c494
06dc417a08034a66e
06dcb178880348786
06dd2177580346c4e
06dd9175d80344e20
06de0174580342f2e
06de7172e80340ff6
06dee171abf33f2ce
06df517068033d584
06dfc16ef8033b7f6
06e0316d780339a2c
06e0a16c080337914
06e1116ac80335e42
06e18169c8033464a
06e1f168880332f3e
06e26167180330d6a
06e2d1655bf32e7aa
06e33162a8032ad58
06e3915f780326a2a
06e4015e780325490
06e4715d780323dcc
06e4e15c080321d6e
06e5515ac80320166
06e5c1594bf31e4b6
06e6315848031cb0e
06e6a15698031a986
06e71155580318c0e
06e78153e80316ca0
06e7f152680314e36
06e86150e80312dfa
06e8d14f780310fc2
06e9414dfbf30ef92
06e9b14c78030cd22
06ea214b08030ad1c
06ea8149880308ed8
06eb014908030827a
06eb7148480307426
06ebe147c8030655a
06ec5146500304706
06ecd146500304706
06ed4146500304706
06edc146500304706
06ede13a8002f4706
06ee613a8002f4706
06eed13a8002f4706
06ef513a8002f4706
06efd13a8002f4706
06f0413a8002f4706
06f0c13a8002f4706
06f1313a7002f4706
06f1612eb002e4706
06f1d12eb002e4706
06f2512eb002e4706
06f2c12eb002e4706
06f3412eb002e4706
06f3b12eb002e4706
06f4312ea002e4706
06f4a12ea002e4706
06f4d122e002d4706
06f54122e002d4706
06f5c122e002d4706
06f63122e002d4706
06f6b122e002d4706
06f73122d002d4706
06f7a122d002d4706
06f82122d002d4706
06f841171002c4706
06f8c1171002c4706
06f931171002c4706
06f9b1171002c4706
06fa21171002c4706
06faa1170002c4706
06fb11170002c4706
06fb91170002c4706
06fbb10b4002b4706
06fc310b4002b4706
06fca10b4002b4706
06fd210b4002b4706
06fda10b3002b4706
06fe110b3002b4706
06fe910b3002b4706
06ff010b3002b4706
06ff30ff7002a4706
06ffa0ff7002a4706
070020ff7002a4706
070090ff6002a4706
070110ff6002a4706
070180ff6002a4706
070200ff6002a4706
070270ff6002a4706
0702a0f3a00294706
070310f3a00294706
070390f3900294706
070400f3900294706
070480f3900294706
0704f0f3900294706
070570f3900294706
0705e0f3900294706
070610e7d00284706
070680e7c00284706
070700e7c00284706
070770e7c00284706
0707f0e7c00284706
070860e7c00284706
0708e0e7c00284706
070950e7c00284706
070980dc000274706
0709f0dbf00274706
070a70dbf00274706
070ae0dbf00274706
070b60dbf00274706
070bd0dbf00274706
070c50dbf00274706
070cc0dbf00274706
070cf0d0200264706
070d60d0200264706
070de0d0200264706
070e50d0200264706
070ed0d0200264706
070f40d0200264706
070fc0d0200264706
071040d0200264706
071060c4500254706
0710d0c4500254706
071150c4500254706
0711c0c4500254706
071240c4500254706
0712c0c4500254706
071330c4500254706
0713b0c4500254706
0713d0b8800244706
071450b8800244706
0714c0b8800244706
071540b8800244706
0715b0b8800244706
071630b8800244706
0716a0b8800244706
071720b8800244706
071740acb00234706
0717c0acb00234706
071830acb00234706
0718b0acb00234706
071930acb00234706
0719a0acb00234706
071a20acb00234706
071a90acb00234706
071ac0a0e00224706
071b30a0e00224706
071bb0a0e00224706
071c20a0e00224706
071ca0a0e00224706
071d10a0e00224706
071d90a0e00224706
071e00a0e00224706
071e3095100214706
071ea095100214706
071f2095100214706
071f9095100214706
07201095100214706
07209095100214706
07210095100214706
07218095100214706
0721a089400204706
07222089400204706
07229089400204706
07231089400204706
07238089400204706
07240089400204706
07247089400204706
0724f089400204706
0725107d7001f4706
0725907d7001f4706
0726007d7001f4706
0726807d7001f4706
0726f07d7001f4706
0727707d7001f4706
0727f07d7001f4706
0728607d7001f4706
07288071a001e4706
07290071a001e4706
07297071a001e4706
0729f071a001e4706
072a7071a001e4706
072ae071a001e4706
072b6071a001e4706
072bd071a001e4706
072c0065d001d4706
072c7065d001d4706
072cf065d001d4706
072d6065d001d4706
072de065d001d4706
072e5065d001d4706
072ed065d001d4706
072f4065d001d4706
072f705a1001c4706
072fe05a0001c4706
0730605a0001c4706
0730d05a0001c4706
0731505a0001c4706
0731c05a0001c4706
0732405a0001c4706
0732b05a0001c4706
0732e04e4001b4706
0733504e4001b4706
0733d04e3001b4706
0734404e3001b4706
0734c04e3001b4706
0735304e3001b4706
0735b04e3001b4706
0736204e3001b4706
073650427001a4706
0736c0427001a4706
073740427001a4706
0737b0427001a4706
073830426001a4706
0738a0426001a4706
073920426001a4706
073990426001a4706
0739c036a00194706
073a3036a00194706
073ab036a00194706
073b3036a00194706
073ba036a00194706
073c2036a00194706
073c9036900194706
073d1036900194706
073d302ad00184706
073db02ad00184706
073e202ad00184706
073ea02ad00184706
073f102ad00184706
073f902ad00184706
0740002ad00184706
0740802ac00184706
0740a01f000174706
0741201f000174706
0741901f000174706
0742101f000174706
0742801f000174706
0743001f000174706
0743701f000174706
0743f01f000174706
07441013300164706
07449013300164706
07451013300164706
07458013300164706
07460013300164706
07467013300164706
0746f013300164706
07476013300164706
07479007600154706
07480007600154706
07488007600154706
0748f007600154706
07497007600154706
0749e007600154706
074a6007600154706
074ad007600154706
074b0ffba00144706
074b7ffb900144706
074bfffb900144706
074c6ffb900144706
074ceffb900144706
074d5ffb900144706
074ddffb900144706
074e4ffb900144706
074e7fefd00134706
074eefefd00134706
074f6fefc00134706
074fdfefc00134706
07505fefc00134706
0750cfefc00134706
07514fefc00134706
0751bfefc00134706
0751efe4000124706
07525fe4000124706
0752dfe4000124706
07534fe4000124706
0753cfe3f00124706
07543fe3f00124706
0754bfe3f00124706
07552fe3f00124706
07555fd8300114706
0755cfd8300114706
07564fd8300114706
0756bfd8300114706
07573fd8300114706
0757afd8300114706
07582fd8200114706
07589fd8200114706
0758cfcc600104706
07593fcc600104706
0759bfcc600104706
075a2fcc600104706
075aafcc600104706
075b1fcc600104706
075b9fcc600104706
075c0fcc500104706
075c3fc09000f4706
075cafc09000f4706
075d2fc09000f4706
075d9fc09000f4706
075e1fc09000f4706
075e8fc09000f4706
075f0fc09000f4706
075f7fc09000f4706
075fafb4c000e4706
07601fb4c000e4706
07609fb4c000e4706
07610fb4c000e4706
07618fb4c000e4706
0761ffb4c000e4706
07627fb4c000e4706
0762efb4c000e4706
07631fa8f000d4706
07638fa8f000d4706
07640fa8f000d4706
07647fa8f000d4706
0764ffa8f000d4706
07656fa8f000d4706
0765efa8f000d4706
07666fa8f000d4706
07668f9d3000c4706
0766ff9d2000c4706
07677f9d2000c4706
0767ef9d2000c4706
07686f9d2000c4706
0768df9d2000c4706
07695f9d2000c4706
0769df9d2000c4706
0769ff916000b4706
076a6f916000b4706
076aef915000b4706
076b5f915000b4706
076bdf915000b4706
076c4f915000b4706
076ccf915000b4706
076d3f915000b4706
076d6f859000a4706
076def878a00a7310
076e6f878800a72e8
076edf86c800a651c
076f4f864800a573a
076fbf858800a46e2
07702f845800a2b46
07709f82d800a0d36
07710f81abf09f014
07717f8028009d492
0771ef7f28009bc7e
07725f7d78009978c
0772bf7b380096664
07732f7988009409a
07739f778800918aa
07740f759bf08ef3e
07747f7458008d534
07746f732c008b7ce
07746f722c008a096
07745f70bc008836e
07744f6f7c00868ee
07744f6dfc0084a2e
07743f6ccc0082eee
07742f6b4c0080d40
07742f69dff07ec8c
07741f689c007d34c
07741f676c007b9b6
07740f662c0079c28
0773ff63bc00768e4
0773ef610c0072d08
0773df5f8c0070de2
0773df5e5ff06f1f4
0773cf5cdc006d2a8
0773bf5bac006b898
0773bf5a6c0069f56
0773af592c00683aa
0773af57bc0066336
07739f567c006456a
07739f550c006256e
07738f538c00607e2
07737f525ff05eb08
07737f511c005d0cc
07736f4fac005b2de
07735f4e2c0059340
07735f4cbc00573ac
07734f4b7c0055744
07734f4a3c0053c42
07733f490c0052414
07733f47cc0050976
07732f461ff04e008
07731f432c004a4ca
07730f412c0047a30
0772ff3fbc00459ee
0772ff3e7c0043e34
0772ef3d0c0041d44
0772df3b8ff03ffb8
0772df3a1c003dfc6
0772cf38dc003c4c8
0772cf37ac003a772
0772bf362c0038a16
0772bf34fc0036b38
0772af337c0034e02
07729f323c0033208
07729f30cc00313ee
07728f2f8ff02f5e6
07728f2e1c002d5d6
07727f2c9c002b844
07726f2b2c0029a18
07726f29ec0027c06
07725f287c0025ce8
07725f26fc0023eea
07724f25cc0022532
07723f248c0020a56
07723f231ff01ea28
07722f211c001bc94
07721f1eec0018c04
07720f1cfc00163d8
07720f1b7c0014248
0771ff1a0c001226a
0771ef18cc00106a6
0771ef175ff00e7fc
0771df15dc000c8d4
0771df145c000aa00
0771cf132c0008d2c
0771bf11ec0007132
0771bf107c0005492
0771af0f3c0003674
0771af0dcc00015c6
07719f0c4fffff622
07718f0adc0ffd956
07718f099c0ffbcc2
07717f082c0ff9e2e
07717f06ac0ff7f28
07716f057c0ff6176
17715f03fc0ff4298
0771bf0ff40004706
0771bf0ff40004706
0771bf0ff40004706
0771bf0ff40004706
0771bf0ff40004706
0771bf0ff40004706
0771bf0ff40004706
0771bf0ff40004706
0771bf0ff40004706
0771bf0ff40004706
0771bf0ff40004706
0771bf0ff40004706
0771bf0ff40004706
0771bf0ff40004706
07720f1bb40014706
07720f1bb40014706
07720f1bb40014706
07720f1bb40014706
07720f1bb40014706
07720f1bb40014706
07720f1bb40014706
07720f1bb40014706
07720f1bb40014706
07720f1bb40014706
07720f1bb40014706
07720f1bb40014706
07720f1bb40014706
07720f1bb40014706
07720f1bb40014706
07720f1bb40014706
07725f27740024706
07725f27740024706
07725f27740024706
07725f27740024706
07725f27740024706
07725f27740024706
07725f27740024706
07725f27740024706
07725f27740024706
07725f27740024706
07725f27740024706
07725f27740024706
07725f27740024706
07725f27740024706
07725f27740024706
07725f27740024706
0772af33340034706
0772af33340034706
0772af33340034706
0772af33340034706
0772af33340034706
0772af33340034706
0772af33340034706
0772af33340034706
0772af33340034706
0772af33340034706
0772af33340034706
0772af33340034706
0772af33340034706
0772af33340034706
0772af33340034706
0772af33340034706
0772ff3ef40044706
0772ff3ef40044706
0772ff3ef40044706
0772ff3ef40044706
0772ff3ef40044706
0772ff3ef40044706
0772ff3ef40044706
0772ff3ef40044706
0772ff3ef40044706
0772ff3ef40044706
0772ff3ef40044706
0772ff3ef40044706
0772ff3ef40044706
0772ff3ef40044706
0772ff3ef40044706
0772ff3ef40044706
07734f4ab40054706
07734f4ab40054706
07734f4ab40054706
07734f4ab40054706
07734f4ab40054706
07734f4ab40054706
07734f4ab40054706
07734f4ab40054706
07734f4ab40054706
07734f4ab40054706
07734f4ab40054706
07734f4ab40054706
07734f4ab40054706
07734f4ab40054706
07734f4ab40054706
07734f4ab40054706
07739f56740064706
07739f56740064706
07739f56740064706
07739f56740064706
07739f56740064706
07739f56740064706
07739f56740064706
07739f56740064706
07739f56740064706
07739f56740064706
07739f56740064706
07739f56740064706
07739f56740064706
07739f56740064706
07739f56740064706
07739f56740064706
0773ef62340074706
0773ef62340074706
0773ef62340074706
0773ef62340074706
0773ef62340074706
0773ef62340074706
0773ef62340074706
0773ef62340074706
0773ef62340074706
0773ff647c0077782
07740f64bc0077dae
07740f64fc0078228
07740f64fc007854c
07740f65ac0079102
07740f666c007a42a
07741f67ec007c17a
07741f68dc007d586
07742f695c007e0b4
07742f69dc007edfe
07742f6a9c007fea8
07743f6b8c108134c
07743f6c8c00826fc
07743f6d4c0083584
07744f6dcc008443a
07744f6e7c0085128
07744f6efc0085d52
07744f6f7c00867be
07745f6ffc008717e
07745f70bc00882ea
07746f72ac008add2
07746f73ac008c20a
07746f741c008ce08
07747f749c008d8e4
07747f751c008e3ec
07747f75dc008f07a
07747f765c008fef0
07748f770c1090f32
07748f780c0092152
07748f78cc0093232
07749f798c00940e2
07749f79fc0094f06
07749f7abc0095b34
0774af7b7c0096c6e
0774af7cec0098c6a
0774bf7dec009a05a
0774bf7e6c009adee
0774bf7f2c009bb44
0774cf7fac009c7b8
0774cf801c009d39c
0774cf809c009df56
0774cf811c009e984
0774cf819c009f4aa
0774df82dc10a0d36
0774ef848c00a3478
0774ef854c00a44dc
0774ef85cc00a4f4e
0774ef863c00a5a62
0774ff86fc00a6766
0774ff87bc00a76c2
0774ff887c00a87d2
07750f896c00a9b5e
07750f89ec00aa9cc
07750f8aac00ab70e
07751f8b2c00ac28a
07751f8bac00ace0c
07751f8c5c00adc1e
07752f8d5c00af070
07753f8f4c10b1c7a
07753f900c00b2b3c
07753f904c00b354e
07753f90cc00b3fb8
07753f914c00b4a42
07754f91cc00b5534
07754f927c00b6162
07754f92fc00b6dfa
07755f93bc00b7c42
07755f947c00b8d6a
07755f956c00ba124
07756f966c00bb596
07756f96ec00bc13e
07756f976c00bce88
07757f995c00bf5e6
07758f9a9c10c13c6
07758f9b1c00c1dca
07758f9b8c00c29e2
07758f9c4c00c35f0
07759f9ccc00c4316
07759f9d4c00c4eb2
07759f9e0c00c5ac4
07759f9e4c00c6522
07759f9ebc00c6e0e
0775af9f7c00c7f64
0775bfa17c00ca626
0775bfa2ac00cc00c
0775bfa32c00ccc2c
0775cfa3ac00cd71c
0775cfa42c00ce3ba
0775cfa4ec00cf21e
0775cfa59c10d0312
0775dfa69c00d15be
0775dfa75c00d25b2
0775dfa7dc00d3486
0775efa88c00d4064
0775efa8cc00d4a9e
0775efa94c00d534a
0775efaa0c00d6256
0775ffac3c00d91f2
07760fad3c00daa3e
07760fadbc00db496
07760fae3c00dbe70
07761faeac00dc8ee
07761faf2c00dd3ac
07761fafac00ddfa6
07761fb06c00deb08
07762fb12c00dfafc
07762fb21c10e12b2
07763fb35c00e2bac
07763fb41c00e3bf2
07763fb49c00e4716
07763fb54c00e5666
07764fb64c00e6e74
07764fb74c00e8484
07765fb7fc00e9490
07765fb8bc00ea188
07765fb93c00eabc6
07765fb9bc00eb6dc
07766fba3c00ec222
07766fbabc00ecba6
07766fbb2c00ed856
07767fbcac00ef77c
07768fbe5c10f1b5e
07768fbedc00f2898
07768fbf5c00f3204
07768fbfdc00f3d0c
07768fc05c00f4808
07769fc0dc00f544a
07769fc18c00f6516
07769fc28c00f7740
0776afc34c00f8a2e
0776afc40c00f9988
0776afc47c00fa4ac
0776afc4fc00faff6
0776bfc63c00fc754
0776cfc7ec00feb98
0776cfc8ac00ffc88
0776cfc96c1100ace
0776dfc9ec010162a
0776dfca6c0102196
0776dfcadc0102ca2
0776dfcb5c0103852
0776efcbdc010429e
0776efcc5c0104d92
0776efcd5c0106294
0776ffcf0c0108a94
0776ffd00c0109f42
07770fd08c010a8c6
07770fd0fc010b350
07770fd1bc010c05e
07771fd27c010d280
07771fd37c010e6de
07771fd42c010f870
07772fd4ec1110618
07772fd56c01111a0
07772fd62c0112064
07772fd6ec01130d6
07773fd79c0114462
07773fd89c011559a
07774fd95c0116842
07774fda4c0117ce4
07774fdb0c0118ac8
07775fdb8c01196e6
07775fdc0c011a380
07775fdccc011b066
07775fdd4c011bf08
07776fddfc011cda6
07776fdebc011dca2
07776fdf3c011e8c6
07777fe03c011fba0
07777fe16c112171c
07778fe22c0122706
07778fe2ac0123544
07778fe45c0125712
07779fe51c0126986
07779fe5dc0127a30
07779fe69c012877c
0777afe70c01293f8
0777afe78c0129f92
0777afe80c012a7d2
0777afe84c012adc2
1777afe88c012b4be
