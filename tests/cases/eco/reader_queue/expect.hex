00270eef200ffdeb2
00272ef3d00ffe1f0
00278efc600ffe7c8
00279efdd00ffe8b8
0027ef01400ffeb08
0027ef03800ffec8c
00283f05300ffedc6
00283f06300ffee7c
00287f06e00ffeeec
00287f07680ffef2c
0028cf09580fff084
0028df0d480fff34a
00292f11b80fff646
00295f1af80fffc8e
0029bf22d810001d6
0029df29e800006ba
002a3f30880000b4c
002a5f35380000e5c
002aaf38d800010d6
002abf3c880001358
002b0f403800015e6
002b1f445800018c0
002b7f49880001c32
002b8f4d280001ed2
002bdf50980002124
002bef54480002398
002c2f56b8000253c
002c3f59a80002730
002c8f5c980002940
002c9f5f880002b30
002cef62b80002d68
002cff65e80002fa8
002d3f691800031cc
002d5f6d08000345a
002daf7168000375a
002dbf76180003a96
002e1f7bf80003e80
002e3f81180004214
002e8f86b800045f0
002eaf8dd80004ad2
002f0f92f80004e50
002f1f9798000515c
002f7f9c8800054b2
002f8f9fe80005710
002fdfa41800059fa
002fefa8880005cf2
00304faf180006174
00306fb5b800065fc
0030cfbb6800069ce
0030dfc0480006d26
00313fc4b80007020
00313fc76800071fc
00318fc998000736e
00318fcb08000747a
0031cfcc480007536
0031dfcdf80007656
00321fcf38000772e
00322fd16800078ce
00327fd5180007b32
00328fd8c80007dcc
0032efdea800081b4
00330fe6880008702
00336fee580008c74
00338ff438000906e
0033dff66800091de
0033dff8a80009356
00343ffe080009712
00345004680009b76
0034b00a080009f42
0034d011e8000a4a2
0035301788000a878
0035401ab8000aa80
0035801be8000ab5a
0035801da8000ac88
0035d01ed8000ad72
0035d02018000ae4a
0036102188000af34
0036202388000b086
0036702928000b47e
0036902dc8000b7a2
0036e03338000bb4c
0037103bc8000c10c
0037704368000c636
00377043d8000c68a
0037c04658000c82c
0037c04788000c91a
00381049b8000ca80
0038204ce8000ccba
0038604f28000ce32
00387050d8000cf76
0038b052c8000d0c0
0038c055f8000d2fa
0039105968000d53c
0039205cd8000d7a2
0039706048000d9e2
00399064b8000dcf6
0039d06858000df7a
0039e06ad8000e128
003a306c88000e234
003a306e48000e372
003a706f38000e414
003a706f78000e43e
003ab070f8000e530
003ad07458000e78c
003b207908000eac0
003b307b78000ec78
003b707ee8000eec4
003b808198000f090
003bd08358000f1cc
003bd084c8000f2d4
003c208878000f52e
003c308c68000f7e8
003c808f18000f9b6
003c909308000fc6a
003ce095f8000fe62
003ce097e8000ffb6
003d30995810100b8
003d309a980010190
003d709b1800101e0
003d709b580010220
003db09c4800102ca
003dc09d88001039c
003e00a038001055c
003e10a1f80010690
003e60a56800108f2
003e70a8980010b24
003eb0aa880010c7c
003ec0ac780010dd4
003f00adb80010e88
003f00ae380010ee2
003f40ae780010f16
003f40af680010fcc
003f80b028001104e
003f90b228001119e
003fd0b2d8001121e
003fd0b4980011346
004020b6c800114b6
004020b6080011454
004060b84800115b8
004080be2800119b2
0040c0c0580011b4a
0040d0c2980011cca
004110c2180011c78
004110c3c80011d82
004150c2880011cb6
004140c1d80011c50
0041a0c6b80011f92
004190c5b80011ef4
0041d0c5780011eb2
0041d0c4c80011e32
004210c6780011f6e
004210c6780011f6a
004250c6b80011f84
004250c6b80011f86
004290c6b80011f9a
004290c6f80011fce
0042c0c5b80011eea
0042c0c6380011f34
004300c6b80011fa6
004300c7380011ff8
004340c5780011ebc
004340c5b80011efa
004380c5f80011f1a
004380c6380011f4c
0043c0c778001200e
0043c0c82800120a0
004400c928001214e
004400c8a800120dc
004440c86800120b6
004440c82800120aa
004470c7a80012048
004470c7a8001202c
0044b0c6f80011fac
0044a0c5f80011f10
0044e0c5780011eb2
0044e0c5380011e9c
004520c4f80011e68
004520c4b80011e4a
004550c3f80011dce
004550c3480011d38
004580c1c80011c46
004580c0480011b3c
0045b0bf580011a86
0045b0c0480011b36
0045f0bf180011a5e
0045e0bba8001181c
004610ba280011712
004610b928001167c
004640b8e8001162e
004640b7b8001155e
004670b67800114a6
004670b6380011474
0046b0b5080011394
0046a0b3c800112ca
0046d0b20800111aa
0046d0b11800110e6
004710b018001104a
004700af180010f9a
004740ada80010e9c
004730aca80010df2
004770ac680010dac
004760aa780010c76
0047a0a9b80010bf8
004790a8380010af2
0047d0a7b80010a82
0047d0a7080010a12
004800a54800108f6
0047f0a2980010724
004820a0d800105e4
004820a09800105b2
0048509cb80010312
004840998800100ee
004860949bf00fd82
00485091a8000fb80
0048808eb8000f996
0048708cf8000f85c
0048b08bc8000f794
0048a08a88000f6d2
0048e08958000f5f8
0048d08898000f576
0049108818000f504
00491086d8000f446
0049408618000f3bc
00494084a8000f2b4
00497082e8000f1a0
0049608078000effc
0049907c48000ed08
00497077e8000ea2a
0049b07768000e9b8
0049b07768000e9cc
0049f07728000e990
0049e07578000e856
004a1072b8000e6aa
004a007008000e4c2
004a306d18000e2be
004a206a28000e0ca
004a5068b8000dfc4
004a506738000decc
004a806638000de12
004a806488000dcea
004ab06408000dc80
004ab062c8000dbce
004ae06218000db4c
004ae06118000da96
004b206058000da10
004b105f18000d950
004b405ca8000d7a0
004b405ab8000d652
004b605588000d2b2
004b5051e8000d040
004b704f28000ce72
004b604c38000cc60
004ba04ac8000cb58
004ba04a48000cb24
004bd04908000ca44
004bd04858000c9ae
004c004658000c878
004bf043e8000c6ba
004c204178000c518
004c103ef8000c358
004c403b88000c126
004c303918000bf5c
004c603768000be4a
004c603568000bcee
004c903478000bc54
004c9033b8000bbbe
004cd03378000bb8a
004cd032f8000bb3c
004d0031b8000ba66
004cf02fc8000b920
004d202d18000b740
004d202b98000b63a
004d402738000b332
004d302488000b17a
004d6021c8000af92
004d602058000ae9c
004d901f58000ade6
004d901e28000ad08
004dc01ce8000ac4e
004db019b8000aa22
004df019b8000aa22
004de01838000a910
004e2016c8000a828
004e101608000a78a
004e501608000a780
004e501418000a63a
004e9014c8000a6b0
004e8011d8000a4cc
004eb010e8000a41e
004ea00d78000a1b8
004ed00a480009f80
004ec009080009ebc
004f0007c80009dfa
004ef006d80009d3a
004f3005d80009ca2
004f2005180009c14
004f6003d80009b4a
004f6003680009afe
004f9002a80009a56
004f9002280009a1e
004fd001a800099b8
004fc0007800098fc
00500fff780009838
004ffffe78000978e
00503ffdb80009718
00503ffdb80009704
00507ffdb8000970c
00506ffcf800096a2
00509ffa4800094ba
00508ff7d80009322
0050cff62800091de
0050aff1f80008f00
0050fff368000901e
00510ff658000921a
00513ff4e8000910e
00512ff3280008ff6
00516ff2780008f66
00516ff1f80008f14
00519ff2380008f44
10519ff2380008f42
10574100a00014706
00574100a00014706
10578100a00014706
0059d173b00019534
0059d169600018e36
0059d169600018e36
005a1169600018e36
105a1169600018e36
00583100a00014706
00583100a00014706
10587100a00014706
10587100a00014706
005ae16f100019206
005ae16f100019206
005b216f000019206
105b216f000019206
10592100a00014706
005ae15540001809c
005b315ba000184dc
005b6164400018abc
005bb167e00018d42
005bb168600018da6
005bf168600018da6
005bf168200018d68
005c3168200018d56
005c3168200018d56
005c6168280018d72
005c6168680018d98
005ca168e80018df8
005ca168e80018dfe
005ce169680018e34
005cf16a280018eb6
005d216a680018ed6
005d316b180018f5c
005d716b980018fc8
005d716c580019032
005db16cd80019098
005db16dc80019146
005df16ec800191e2
005df16fc800192a4
005e31700800192bc
005e316f080019206
005e7170f80019378
005e8171f8001941c
005ec17378001950c
005ec174a800195d8
005f0175a800196a2
005f1176a80019744
005f5177180019790
005f5178580019858
005f917a0800199a8
005fa17c080019afc
005fd17b080019a46
005fe17c480019b06
0060117c080019ad8
0060117b080019a54
0060517c880019b36
0060617fb80019d58
0060d18708001a260
0060d189f8001a45a
0061218cf8001a66e
0061318e28001a746
0061719028001a8a2
0061719158001a968
0061b191d8001a9ae
0061b191d8001a9c2
0061f19258001aa1e
00620193c8001ab28
0062419548001ac16
0062519838001ae18
0062a19c28001b0b6
0062b1a0d8001b3f4
006301a408001b610
006311a6b8001b7e4
006351a8a8001b946
006361a9e8001ba1a
0063a1aaa8001ba84
0063a1ab58001bb14
0063e1ad18001bc44
0063f1af88001bdf6
006441b1f8001bfa0
006451b4b8001c176
006491b7a8001c36e
0064a1b998001c4c8
0064e1ba98001c56a
0064f1bc88001c6c4
006531bff8001c924
006551c428001cbe4
0065b1cc88001d190
0065d1d3a8001d670
006621d758001d8ee
006641db78001dbb2
006691dee8001de22
006691e028001dee4
0066d1e168001dfca
0066e1e258001e06c
006721e298001e096
006721e318001e0ea
006761e458001e1b6
006771e708001e394
0067c1eb38001e678
0067e1f0d8001ea32
006831f678001ee10
006851fca8001f254
0068a20018001f4a8
0068b201c8001f5c2
0068f20288001f64e
0068f202c8001f666
0069320348001f6c4
0069320438001f77e
0069720578001f848
00698207a8001f9ca
1069c20928001fad0
00647100800014706
1064b100800014706
1064b100800014706
0064f100800014706
0064f100800014706
10653100800014706
10653100800014706
006430c5200011eb2
006460cdf000124ca
0064a0ce70001251e
0064a0cfe00012612
0064c0cac00012292
0064e0d0600012664
006520cfe00012612
006520d22000127aa
0065a0dce00012eec
0065b0e0580013150
006620e9e800137c4
006630ece800139b6
006660ed1800139f2
006670ed980013a44
0066b0ef980013ba4
0066b0efd80013bcc
0066f0f0080013bdc
006700f2480013d72
006740f4780013ed6
006760f8e800141ec
0067a0fad80014330
0067b0fd0800144b4
00682105e80014abc
0068510ef800150fe
0068911168001529e
0068b1165800155d8
0069011a7800158c8
0069011b780015974
00696120680015cc6
00696122d80015e62
0069b125080015fe6
0069c127f800161f0
006a112ba80016458
006a212f5800166ea
006a7134080016a00
006a8135f80016b6e
006ac136f80016c26
006ac138a80016d3e
006b0138e80016d68
106b0139a80016df2
