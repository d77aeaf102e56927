203e8010000000078
01632158c04992430
0113022a7010726ac
00aa529b1001f2b44
0047c2cc300a82b92
0f8b128a101f12957
0f27b23d1ffa72095
0ec7217fefd1c1cbe
0e9ea0738f5bb151f
0e95cf700ed3d0a71
0ee5fe2e9e24e061e
0f92edab2d76e01bd
0ff05cff6d26aff61
00c6dcb9ccb6300dd
0181bcbbdc8f404b8
01b1bd1b0ca0203a8
021bedaf5cf1704ad
01e5ee82fd59f040f
01ce0f5d2dedb0063
017830366e5f7fcca
010f60aa2efc3f573
005251414f3c7eef4
0fdf515f3f6b6ed31
0f79c14ebfc79ebcc
0f0140faffbafeafb
0ef140999fec1ee9e
0ee4f02510054f05f
0f56cf9390489f247
0f61af21c0d17f4e2
0f8ffed0d10d2f253
0fc94e8a7115ef265
0fea1e4221546ed76
0fd11e5080f8bec81
00085e84f09b6ead3
0ff69e97203ffea1f
0fc2cf0d4feb6ee7f
0fd69f54cf89af20c
0f927fda6f74ffd16
0fb5502edfdbb0697
0f5f609b2ffbf0a64
0f5e711b608151243
0f4d312d100000000
0f1f21cb600000000
0f0a11e2500000000
0ed4e1cbc00000000
0e811196700000000
0e75111c800000000
0e3210a4000000000
0e568fc3400000000
0e631f26800000000
0ea7ee78200000000
0f02be0f800000000
0f74adc5500000000
00646dd2800000000
00fc7e49700000000
0170aee7900000000
01b66fa4d00000000
01d5e0a5d00000000
01cef1ca600000000
0179f29e500000000
011d131df00000000
006e239a9d2102378
0ffd3372cd74b2459
0f7493298d96624ac
0f0832849e0c82263
0efe71ba1e8951939
0f0500c67eddd0d51
0f2c7fe9cf1fa06b9
0f879f486f41bf916
0ff6ded3af653f0d5
00582e82df6bced97
008c1e7b3f123e880
01029ecfaf150e90a
01087f271f75aeed8
010c1fa83f818efba
00d5a022dfa76f35e
0074807c7031bf3f7
002cf08d90517f67c
0fd9708110634f7f6
000be064605c3f738
00350066d00b1fb03
003dafdc2fd03ffc0
008c9f847f6de052a
00fedf79cf3300d01
01275f3dff5261531
016f0ef1bf5b81842
0191df258f7d81e3b
0198df2c6fd5c1df3
01601f52004351b38
0100ef40009e2143e
00a8bf92d083b0b5c
0fff8f8060952037c
0faf1f7ff030cfdad
0f2c2fab70158f580
0f1eaf71cfc37f246
0f22bf688f4dff07a
0ef02f552f4aaf5db
0f642facdf394f7b5
0f820fb38f67bfa58
0fd7afc28f9b7fb2d
0ff5200eaff58fde5
0011400c1016cfeee
00232029d042eff28
000be01900273015e
0fe7dff8701bdff9c
0fb40fd8efeb10378
0f57ef9acfd6007ed
0f4daf62bfdd10ed7
0ee9ff2e6fe6c1146
0ed90ef4000e9181d
0ec43efb005a817e6
0ec27f2210add147c
0ec16f34610b213d7
0ec15fa9514140940
0eee4fd83159503b5
0f0d0009f12a1fc52
0f3fb04360dcdf3d1
0f398088605c9f156
0fbfd082300def38c
0facb0657f6c3f70d
1014102d2fabdfe88
20460010000000096
0e4680700e7c5f7d6
0e421076be5e0fc1d
0e9530631e9b8fe79
0f5070028f44502a5
00721fe3804d4fc30
014a4fd62103ff396
02351fd301e67e990
0301b03a420a5de91
0389f066f21ccd439
0360e0b1c1d19d1c3
02e1f0e581697d6a1
0244b13fb109bdb9c
013771543101ce75f
003b715b00f8bf313
0f48f14c716a1fd80
0ed5310981aaeffb4
0ebdf0d04193cfbdf
0efc80c351540f723
0f75a11fb098ef219
0004e1188fdd7f05d
00e11149becadef53
019541bbddea0f23d
01e921ecdd3c6fb05
01e7c1fcfd0520320
018da21a2d75104d8
00fe61c6ede5305f0
001b81878e6e600d5
0f1d50e03f07ef91c
0e70e0402f7a4ebe0
0e06bf8e6f4cfe0a8
0db04ee13f4f7d889
0db90ec11ee7dd949
0e4d3ee24efa1ddfe
0ed4aeed6ef04e7d4
0fbb3f49ff535f192
0069efb5e035cfa92
00faf05d50b2effb1
0160009d014eefe3a
018b90c591947fb75
012ca0a7014b7f6ad
011a4049d00000000
00c31fa7200000000
006e7ee3f00000000
0fdf5e56500000000
0fd8bde4300000000
0fd84daa500000000
0ff5ddf3400000000
00209e3e400000000
00b4df23400000000
007ee018a00000000
00f330d7300000000
0107c16c800000000
012951f3600000000
00ec8243600000000
00c02207f00000000
0081118d400000000
007780e6400000000
00359047300000000
0fcf6f92d00000000
0fc07f2c100000000
0f7b5eea700000000
0f32ceff700000000
0ed0bf6e000000000
0e7f0fd0200000000
0e5a4059800000000
0e1da0b7f00000000
0e3c2128900000000
0e3540fae00000000
0e4cc11c200000000
0ecab0ac300000000
0ef3f018100000000
0f28bfbd300000000
0f845ef3800000000
0f943e5d000000000
0f8f4e0d100000000
0f8b8dd5f00000000
0f56cde5800000000
0ef53dea100000000
0ee69e4da00000000
0e9a4e7b500000000
0e982efb600000000
0ea42f60000000000
0efbdfb0000000000
0f8c3ffce00000000
0fe88045a00000000
007ef010600000000
00d96025900000000
0115b02d800000000
011c8013500000000
00e8dfbc000000000
00b96fc3a00000000
0058bf6a300000000
0f842f87a00000000
0f2fafa1100000000
0ead6f8c300000000
0e7d1fc9400000000
0e6f0069c00000000
0e66708f200000000
0ecb4116d00000000
0f1bc19e500000000
0f5751d8300000000
0f87a1f8100000000
0f6c71f4100000000
0f45518f600000000
0f2170dd500000000
0ee23035c00000000
0e6fdf86600000000
0e320eddf00000000
0e3d5e6e400000000
0e1f6e1be00000000
0e2fbe14210302773
0e506e6a717c11f96
0e8f9f0671787141f
0ec29fb271650078a
0f45901c20eb6f7a9
0f7140d680432f09c
0f9f00f70f9fdf18a
0fb9f0e73f4b1f384
0fa390b3bf55ef78d
0002dff49fceffd06
0008df47e0591003f
0065ae83e10cfff87
00b0ddee81d93fbf2
00b3fdb3822cef493
00e9fdd2e2558ef89
00e1ae46e1de5ed93
01349ec3816cdef39
00c51fe8b1169f903
009590cf70d480336
004471ad80f3212b8
001722205162a1c3a
0fbe7281417682143
0fc15281b1c9a1db9
0fc89227720161524
0f95a177a1bd10acb
001e70ae210f700b0
00964fb2c036af9fe
00e4ef7a0f93af85f
013e5f2d9eaacf8f5
010baf125e998f9a4
00df7f459eabaff4d
0090dfe48f3110203
0fdb40794fe3ffeca
0f3c011b30864f565
0e52617a70ea2ecd8
0e11319df1080dfc1
0dbc4160d0e18d9b2
0def311d90d2bd7b5
0e396070806a4de3d
1ef5ffb480ac6e932
204f6ff0000280064
002800c340ea802b9
0fc3d0aa5088a0901
0f7820b89fb1a0c4c
0f050021bf26a099d
0e91affd9e88701ea
0e6dbf8cfe8eefaf0
0e6d4f85ae91af0ed
0ef2ef516ee8eec80
0efe4fa6ff6b6f09a
0f9c5fccefc0ffa34
0032307edfafc065c
009cd0f97f5d610c4
00e591a1dea80139a
01312209de29a10be
0129222c0da080978
00aa924e3dabbfb31
0ffff2100de14ee6a
0f6611b68f33de9a5
0ecf90ec70401eaeb
0e5d207091074ef86
0e601fd4b1bbafdbf
0e503f0b31b310bb3
0ebd8e9a913b8182e
0f5d9e4a503461eeb
0ff7fe1d2f3fe1a29
00ca9e11ce480140c
013e6e5c7de8f02cf
01b2ee9bcdf83f3ec
01d42eef4e4caeb5c
01e2df325ec33e354
018fbf10e00000000
00fcaf2da00000000
00704f16b00000000
0fdceef5600000000
0f8faeea000000000
0f32dee4e00000000
0f52aef0200000000
0fc23f2b000000000
00257f85000000000
00b69017300000000
012800a0400000000
0171e120300000000
01adf1cdd00000000
0169123b000000000
00b642c4100000000
0ffd6304ecfbe0d67
0f1673083ce26f42c
0e6122cacd93edd3c
0da2125d3ec72cd8e
0d0bc1c6bfee9c8bd
0d2640ff317cad178
0d4f703dc202cdf21
0db0bfcbf1f0cf5b5
0e6fcf3a61a68053b
0f695ec090a001347
003bde9e1f6f51759
00f4de6b9e7c911ee
01a7de6c1dfa40975
01a58ea2edd290216
01a74eb71e0effaac
0132feda9e62afb37
00b74ed33e98dfa4a
00396ef58ed6e0151
0fea8ed32ee6f00c9
0fb8ee9b5e9abffe9
0fb40e6dfe8f1f885
00231e719ed52f07c
00982e5b6f619e5a5
0134fe6a903bfdf93
01b37ed4b12d1e2d9
021f1f2a3204af0ff
0248ffb202506ff44
020420721201a0e5b
01a39123d0fe21b04
00ef518c0f8cd2094
0ff9f246ce5d21920
0f1c92903d26b0b76
0e3ed2c13cc20f80c
0d94028bcd046e2ff
0d3d1261ddd4ed480
0d3b2183fedd1cfe5
0d83b1067fc1ad5ce
0e13504e10953e17e
0ef65016208bdf4c6
0f810f89c069c025d
00441f521fe7d0ae3
00bcaf4e8f7f20d5d
00f9bf879f0500694
01147fc19eebb0215
00cbcff38f409fd80
0082403effae7f892
0007606bb019df8f8
0fa7106d706e2018a
0f52f0226054506b0
0f7b3fccdfcd40a9b
0fb31f55bf59904ba
0ff0aed15e9feffb1
0066ae3f7e83df100
01137e0d7ec4ce294
11713de1af695d812
