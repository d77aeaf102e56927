00339163b40018a1a
0033d1722400193ee
0033d1722400193ee
00341170b000192fa
00348171a0001939e
00350171e800193bc
003581732800194a6
0035f172a80019454
003671735800194b0
0036f174980019590
00377175580019628
0037f176c80019712
003871780800197f0
0039017d280019b5e
00399181180019e24
003a017f180019cca
003a717f180019cca
003af180180019d74
003b7181880019e58
003bf182880019f0a
003c6182480019ee4
003ce183080019f6a
003d6183380019f94
003de18438001a02e
003e5184b8001a08e
003ed184f8001a0d4
003f5186a8001a1e8
003fd187a8001a2a8
00405189d8001a40c
0040d18a98001a4a8
0041518c08001a5a6
0041d18df8001a6de
0042418b48001a51c
0042c18e38001a706
0043418f78001a7e6
0043c18ff8001a84c
00444190a0001a8c6
0044c192a0001aa2a
0045619bb0001b032
104611a6c0001b7ce
105173c9940084706
1043b100d00014706
0046516c50001901e
0046f172b0001947c
004761707000192ee
0047d1703000192d0
00485170f00019350
0048d171b800193c6
00495173a80019506
0049c1732800194d4
004a41746800195a4
004ac17598001967a
004b4177180019778
004bc178c80019880
004c31778800197b4
004cc17a48001999e
004d417bb80019a92
004db17af80019a00
004e317bb80019a90
004ea17bf80019ab0
004f217ca80019b34
004fa17d280019b8e
0050217de80019c0c
0050a17ee80019cca
0051117f180019cee
00519181580019e76
00521181580019e7a
00529181c80019eb4
00530180d80019e10
00538181880019e80
0054018430001a058
1054818470001a0aa
