0190c310
01a4c6f8
01b8cae0
01cccec9
01e0d2b2
01f4d69b
0208da84
021cde6e
0230e258
0244e642
0258ea2c
026cee17
0280f202
0294f5ed
02a8f9d8
02bcfdc4
02d001b0
02e4059c
02f80988
030c0d75
03201162
0334154f
0348193c
035c1d2a
03702118
03842506
039828f4
03ac2ce3
03c030d2
03d434c1
03e838b0
03fc3ca0
0550c306
0564c6ee
0578cad6
058ccebf
05a1d2a8
05b5d691
05c9da7a
05ddde64
05f2e24e
0606e638
061aea22
062eee0d
0643f1f8
0657f5e3
066bf9ce
067ffdba
069401a6
06a80592
06bc097e
06d00d6b
06e51158
06f91545
070d1932
07211d20
0736210e
074a24fc
075e28ea
07722cd9
078730c8
079b34b7
07af38a6
07c33c96
0910c2fc
0924c6e4
0939cacc
094dceb5
0962d29e
0976d687
098bda70
099fde5a
09b4e244
09c8e62e
09ddea18
09f1ee03
0a06f1ee
0a1af5d9
0a2ff9c4
0a43fdb0
0a58019c
0a6c0588
0a810974
0a950d61
0aaa114e
0abe153b
0ad31928
0ae71d16
0afc2104
0b1024f2
0b2528e0
0b392ccf
0b4e30be
0b6234ad
0b77389c
0b8b3c8c
0cd0c2f2
0ce4c6da
0cf9cac2
0d0eceab
0d23d294
0d37d67d
0d4cda66
0d61de50
0d76e23a
0d8ae624
0d9fea0e
0db4edf9
0dc9f1e4
0dddf5cf
0df2f9ba
0e07fda6
0e1c0192
0e30057e
0e45096a
0e5a0d57
0e6f1144
0e831531
0e98191e
0ead1d0c
0ec220fa
0ed624e8
0eeb28d6
0f002cc5
0f1530b4
0f2934a3
0f3e3892
0f533c82
1090c2e8
10a5c6d0
10bacab8
10cfcea1
10e4d28a
10f9d673
110eda5c
1123de46
1138e230
114de61a
1162ea04
1177edef
118cf1da
11a1f5c5
11b6f9b0
11cbfd9c
11e00188
11f50574
120a0960
121f0d4d
1234113a
12491527
125e1914
12731d02
128820f0
129d24de
12b228cc
12c72cbb
12dc30aa
12f13499
13063888
131b3c78
1450c2de
1465c6c6
147acaae
148fce97
14a5d280
14bad669
14cfda52
14e4de3c
14fae226
150fe610
1524e9fa
1539ede5
154ff1d0
1564f5bb
1579f9a6
158efd92
15a4017e
15b9056a
15ce0956
15e30d43
15f91130
160e151d
1623190a
16381cf8
164e20e6
166324d4
167828c2
168d2cb1
16a330a0
16b8348f
16cd387e
16e23c6e
1810c2d4
1825c6bc
183bcaa4
1850ce8d
1866d276
187bd65f
1891da48
18a6de32
18bce21c
18d1e606
18e7e9f0
18fceddb
1912f1c6
1927f5b1
193df99c
1952fd88
19680174
197d0560
1993094c
19a80d39
19be1126
19d31513
19e91900
19fe1cee
1a1420dc
1a2924ca
1a3f28b8
1a542ca7
1a6a3096
1a7f3485
1a953874
1aaa3c64
1bd0c2ca
1be5c6b2
1bfbca9a
1c11ce83
1c27d26c
1c3cd655
1c52da3e
1c68de28
1c7ee212
1c93e5fc
1ca9e9e6
1cbfedd1
1cd5f1bc
1ceaf5a7
1d00f992
1d16fd7e
1d2c016a
1d410556
1d570942
1d6d0d2f
1d83111c
1d981509
1dae18f6
1dc41ce4
1dda20d2
1def24c0
1e0528ae
1e1b2c9d
1e31308c
1e46347b
1e5c386a
1e723c5a
1f90c2c0
1fa6c6a8
1fbcca90
1fd2ce79
1fe8d262
1ffed64b
2014da34
202ade1e
2040e208
2056e5f2
206ce9dc
2082edc7
2098f1b2
20aef59d
20c4f988
20dafd74
20f00160
2106054c
211c0938
21320d25
21481112
215e14ff
217418ec
218a1cda
21a020c8
21b624b6
21cc28a4
21e22c93
21f83082
220e3471
22243860
223a3c50
2350c2b6
2366c69e
237cca86
2392ce6f
23a9d258
23bfd641
23d5da2a
23ebde14
2402e1fe
2418e5e8
242ee9d2
2444edbd
245bf1a8
2471f593
2487f97e
249dfd6a
24b40156
24ca0542
24e0092e
24f60d1b
250d1108
252314f5
253918e2
254f1cd0
256620be
257c24ac
2592289a
25a82c89
25bf3078
25d53467
25eb3856
26013c46
2710c2ac
2726c694
273dca7c
2753ce65
276ad24e
2780d637
2797da20
27adde0a
27c4e1f4
27dae5de
27f1e9c8
2807edb3
281ef19e
2834f589
284bf974
2861fd60
2878014c
288e0538
28a50924
28bb0d11
28d210fe
28e814eb
28ff18d8
29151cc6
292c20b4
294224a2
29592890
296f2c7f
2986306e
299c345d
29b3384c
29c93c3c
2ad0c2a2
2ae6c68a
2afdca72
2b14ce5b
2b2bd244
2b41d62d
2b58da16
2b6fde00
2b86e1ea
2b9ce5d4
2bb3e9be
2bcaeda9
2be1f194
2bf7f57f
2c0ef96a
2c25fd56
2c3c0142
2c52052e
2c69091a
2c800d07
2c9710f4
2cad14e1
2cc418ce
2cdb1cbc
2cf220aa
2d082498
2d1f2886
2d362c75
2d4d3064
2d633453
2d7a3842
2d913c32
2e90c298
2ea7c680
2ebeca68
2ed5ce51
2eecd23a
2f03d623
2f1ada0c
2f31ddf6
2f48e1e0
2f5fe5ca
2f76e9b4
2f8ded9f
2fa4f18a
2fbbf575
2fd2f960
2fe9fd4c
30000138
30170524
302e0910
30450cfd
305c10ea
307314d7
308a18c4
30a11cb2
30b820a0
30cf248e
30e6287c
30fd2c6b
3114305a
312b3449
31423838
31593c28
3250c28e
3267c676
327eca5e
3295ce47
32add230
32c4d619
32dbda02
32f2ddec
330ae1d6
3321e5c0
3338e9aa
334fed95
3367f180
337ef56b
3395f956
33acfd42
33c4012e
33db051a
33f20906
34090cf3
342110e0
343814cd
344f18ba
34661ca8
347e2096
34952484
34ac2872
34c32c61
34db3050
34f2343f
3509382e
35203c1e
3610c284
3627c66c
363fca54
3656ce3d
366ed226
3685d60f
369dd9f8
36b4dde2
36cce1cc
36e3e5b6
36fbe9a0
3712ed8b
372af176
3741f561
3759f94c
3770fd38
37880124
379f0510
37b708fc
37ce0ce9
37e610d6
37fd14c3
381518b0
382c1c9e
3844208c
385b247a
38732868
388a2c57
38a23046
38b93435
38d13824
38e83c14
39d0c27a
39e7c662
39ffca4a
3a17ce33
3a2fd21c
3a46d605
3a5ed9ee
3a76ddd8
3a8ee1c2
3aa5e5ac
3abde996
3ad5ed81
3aedf16c
3b04f557
3b1cf942
3b34fd2e
3b4c011a
3b630506
3b7b08f2
3b930cdf
3bab10cc
3bc214b9
3bda18a6
3bf21c94
3c0a2082
3c212470
3c39285e
3c512c4d
3c69303c
3c80342b
3c98381a
3cb03c0a
3d90c270
3da8c658
3dc0ca40
3dd8ce29
3df0d212
3e08d5fb
3e20d9e4
3e38ddce
3e50e1b8
3e68e5a2
3e80e98c
3e98ed77
3eb0f162
3ec8f54d
3ee0f938
3ef8fd24
3f100110
3f2804fc
3f4008e8
3f580cd5
3f7010c2
3f8814af
3fa0189c
3fb81c8a
3fd02078
3fe82466
40002854
40182c43
40303032
40483421
40603810
40783c00
4150c266
4168c64e
4180ca36
4198ce1f
41b1d208
41c9d5f1
41e1d9da
41f9ddc4
4212e1ae
422ae598
4242e982
425aed6d
4273f158
428bf543
42a3f92e
42bbfd1a
42d40106
42ec04f2
430408de
431c0ccb
433510b8
434d14a5
43651892
437d1c80
4396206e
43ae245c
43c6284a
43de2c39
43f73028
440f3417
44273806
443f3bf6
4510c25c
4528c644
4541ca2c
4559ce15
4572d1fe
458ad5e7
45a3d9d0
45bbddba
45d4e1a4
45ece58e
4605e978
461ded63
4636f14e
464ef539
4667f924
467ffd10
469800fc
46b004e8
46c908d4
46e10cc1
46fa10ae
4712149b
472b1888
47431c76
475c2064
47742452
478d2840
47a52c2f
47be301e
47d6340d
47ef37fc
48073bec
48d0c252
48e8c63a
4901ca22
491ace0b
4933d1f4
494bd5dd
4964d9c6
497dddb0
4996e19a
49aee584
49c7e96e
49e0ed59
49f9f144
4a11f52f
4a2af91a
4a43fd06
4a5c00f2
4a7404de
4a8d08ca
4aa60cb7
4abf10a4
4ad71491
4af0187e
4b091c6c
4b22205a
4b3a2448
4b532836
4b6c2c25
4b853014
4b9d3403
4bb637f2
4bcf3be2
4c90c248
4ca9c630
4cc2ca18
4cdbce01
4cf4d1ea
4d0dd5d3
4d26d9bc
4d3fdda6
4d58e190
4d71e57a
4d8ae964
4da3ed4f
4dbcf13a
4dd5f525
4deef910
4e07fcfc
4e2000e8
4e3904d4
4e5208c0
4e6b0cad
4e84109a
4e9d1487
4eb61874
4ecf1c62
4ee82050
4f01243e
4f1a282c
4f332c1b
4f4c300a
4f6533f9
4f7e37e8
4f973bd8
5050c23e
5069c626
5082ca0e
509bcdf7
50b5d1e0
50ced5c9
50e7d9b2
5100dd9c
511ae186
5133e570
514ce95a
5165ed45
517ff130
5198f51b
51b1f906
51cafcf2
51e400de
51fd04ca
521608b6
522f0ca3
52491090
5262147d
527b186a
52941c58
52ae2046
52c72434
52e02822
52f92c11
53133000
532c33ef
534537de
535e3bce
5410c234
5429c61c
5443ca04
545ccded
5476d1d6
548fd5bf
54a9d9a8
54c2dd92
54dce17c
54f5e566
550fe950
5528ed3b
5542f126
555bf511
5575f8fc
558efce8
55a800d4
55c104c0
55db08ac
55f40c99
560e1086
56271473
56411860
565a1c4e
5674203c
568d242a
56a72818
56c02c07
56da2ff6
56f333e5
570d37d4
57263bc4
57d0c22a
57e9c612
5803c9fa
581dcde3
5837d1cc
5850d5b5
586ad99e
5884dd88
589ee172
58b7e55c
58d1e946
58ebed31
5905f11c
591ef507
5938f8f2
5952fcde
596c00ca
598504b6
599f08a2
59b90c8f
59d3107c
59ec1469
5a061856
5a201c44
5a3a2032
5a532420
5a6d280e
5a872bfd
5aa12fec
5aba33db
5ad437ca
5aee3bba
5b90c220
5baac608
5bc4c9f0
5bdecdd9
5bf8d1c2
5c12d5ab
5c2cd994
5c46dd7e
5c60e168
5c7ae552
5c94e93c
5caeed27
5cc8f112
5ce2f4fd
5cfcf8e8
5d16fcd4
5d3000c0
5d4a04ac
5d640898
5d7e0c85
5d981072
5db2145f
5dcc184c
5de61c3a
5e002028
5e1a2416
5e342804
5e4e2bf3
5e682fe2
5e8233d1
5e9c37c0
5eb63bb0
5f50c216
5f6ac5fe
5f84c9e6
5f9ecdcf
5fb9d1b8
5fd3d5a1
5fedd98a
6007dd74
6022e15e
603ce548
6056e932
6070ed1d
608bf108
60a5f4f3
60bff8de
60d9fcca
60f400b6
610e04a2
6128088e
61420c7b
615d1068
61771455
61911842
61ab1c30
61c6201e
61e0240c
61fa27fa
62142be9
622f2fd8
624933c7
626337b6
627d3ba6
6310c20c
632ac5f4
6345c9dc
635fcdc5
637ad1ae
6394d597
63afd980
63c9dd6a
63e4e154
63fee53e
6419e928
6433ed13
644ef0fe
6468f4e9
6483f8d4
649dfcc0
64b800ac
64d20498
64ed0884
65070c71
6522105e
653c144b
65571838
65711c26
658c2014
65a62402
65c127f0
65db2bdf
65f62fce
661033bd
662b37ac
66453b9c
66d0c202
66eac5ea
6705c9d2
6720cdbb
673bd1a4
6755d58d
6770d976
678bdd60
67a6e14a
67c0e534
67dbe91e
67f6ed09
6811f0f4
682bf4df
6846f8ca
6861fcb6
687c00a2
6896048e
68b1087a
68cc0c67
68e71054
69011441
691c182e
69371c1c
6952200a
696c23f8
698727e6
69a22bd5
69bd2fc4
69d733b3
69f237a2
6a0d3b92
6a90c1f8
6aabc5e0
6ac6c9c8
6ae1cdb1
6afcd19a
6b17d583
6b32d96c
6b4ddd56
6b68e140
6b83e52a
6b9ee914
6bb9ecff
6bd4f0ea
6beff4d5
6c0af8c0
6c25fcac
6c400098
6c5b0484
6c760870
6c910c5d
6cac104a
6cc71437
6ce21824
6cfd1c12
6d182000
6d3323ee
6d4e27dc
6d692bcb
6d842fba
6d9f33a9
6dba3798
6dd53b88
6e50c1ee
6e6bc5d6
6e86c9be
6ea1cda7
6ebdd190
6ed8d579
6ef3d962
6f0edd4c
6f2ae136
6f45e520
6f60e90a
6f7becf5
6f97f0e0
6fb2f4cb
6fcdf8b6
6fe8fca2
7004008e
701f047a
703a0866
70550c53
70711040
708c142d
70a7181a
70c21c08
70de1ff6
70f923e4
711427d2
712f2bc1
714b2fb0
7166339f
7181378e
719c3b7e
7210c1e4
722bc5cc
7247c9b4
7262cd9d
727ed186
7299d56f
72b5d958
72d0dd42
72ece12c
7307e516
7323e900
733eeceb
735af0d6
7375f4c1
7391f8ac
73acfc98
73c80084
73e30470
73ff085c
741a0c49
74361036
74511423
746d1810
74881bfe
74a41fec
74bf23da
74db27c8
74f62bb7
75122fa6
752d3395
75493784
75643b74
75d0c1da
75ebc5c2
7607c9aa
7623cd93
763fd17c
765ad565
7676d94e
7692dd38
76aee122
76c9e50c
76e5e8f6
7701ece1
771df0cc
7738f4b7
7754f8a2
7770fc8e
778c007a
77a70466
77c30852
77df0c3f
77fb102c
78161419
78321806
784e1bf4
786a1fe2
788523d0
78a127be
78bd2bad
78d92f9c
78f4338b
7910377a
792c3b6a
