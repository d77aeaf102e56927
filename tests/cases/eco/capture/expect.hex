003130be00001199c
003170bd500011918
0031b0bf000011a38
0031f0bfc00011ace
0031f0c1700011bfe
003240c3300011d06
003280c3700011d3c
0032b0c3780011d4c
0032c0c4280011dbc
003300c5e80011ee2
003350c8d800120dc
0033a0ce38001248a
0033c0d32800127f2
003400d6980012a32
003450d8c80012bc2
0034a0db380012d64
0034a0dc780012e2e
0034e0dda80012f18
003530e0d80013132
003580e5880013462
0035a0eb280013852
003600f2880013d38
003660f8e80014186
0036b0fc5800143fa
0036b0fec8001459c
003701008800146ca
00374101f800147c2
00378103f8001491e
00379106e80014b20
0037e10a180014d40
0038410f3800150ae
0038a116d800155f0
0038e122d80015e1a
0039512d28001651c
0039a1311800167b4
0039e1315800167dc
0039e1328800168c6
003a4138a80016cfc
003aa141080017296
003b4152e80017eae
003b81602800187cc
003c016f680019206
003c6174880019590
003cb1793800198d2
003cc17ca80019b10
003d1181080019e1a
003d5181c80019ea2
103d9182c80019f4c
0036c02c50000b6a8
0037002c50000b6a8
1037402c50000b6a8
0037e04020000c40e
0037e040a0000c460
0038404840000c9a0
00388049b0000caa8
0038d04ce0000ccce
0038e05050000cf0a
0039305400000d18c
0039805878000d4a6
0039e05ec8000d8fa
003a0065e8000ddb4
003a606b48000e170
003ac072e8000e686
003b207948000eae0
003b4080d8000f014
003ba086f8000f430
003c008d18000f870
003c5092c8000fc54
003c709868101000a
003cd09dc800103b4
003d20a338001076e
003d80a8d80010b32
003d90adf80010eca
003df0b4580011308
003e40b88800115ec
003e90bd28001190e
003eb0c1d80011c3a
003f00c6080011f16
003f50c9b80012194
003fa0cce800123d0
003fb0d108001268c
004000d3f80012888
004050d8680012ba0
0040a0dc580012e4a
0040b0e04800130ec
004120e8d800136c6
004190f4d80013eea
0041f0fb380014344
004200fdf80014522
004240ff680014622
00429102980014846
0042d104480014962
0042f108b80014c60
0043410d680014fa4
0043a114480015440
004401196800157b4
0044111c5800159c6
0044511f080015b8a
00449120880015c86
0044d121780015d4a
0044e122780015df6
00452124680015f4a
00456125680015ff4
0045b12728001611e
0045b129180016262
0045f12a980016372
0046412c480016484
0046912ff8001671a
0046a134580016a00
0046e136580016b6e
00472136580016b5a
00475132a800168ee
00474130e800167be
004781312800167ec
1047c1312800167dc
103f8f88400004706
00405fb39000064a2
00408fb0600006274
0040cfafb000061fe
00410fafe00006220
0040ffafa000061fe
00413faeb00006136
00417fae3000060f0
0041afadf800060b6
0041afad78000606e
0041efad380006034
00421fabc80005f44
00424fa7d80005c8e
00421f9ff80005750
00423f999800052ee
00425f93780004ec0
00427f90080004c6a
00427f8ed80004ba4
0042af8dd80004ade
0042df8a680004896
0042ff83c8000440c
0042cf7bb80003e90
0042df7428000395a
00430f6ff8000368a
10433f6e7800035a4
