80007fff
7fff8000
80009084
800098c6
8000a108
8000a94a
8000b18c
8000b9ce
8000c210
8000ca52
8000d294
8000dad6
8000e318
8000eb5a
8000f39c
8000fbde
80000420
80000c62
800014a4
80001ce6
80002528
80002d6a
800035ac
80003dee
80004630
80004e72
800056b4
80005ef6
80006738
80006f7a
800077bc
80007ffe
7fff8000
80007fff
88429084
884298c6
8842a108
8842a94a
8842b18c
8842b9ce
8842c210
8842ca52
8842d294
8842dad6
8842e318
8842eb5a
8842f39c
8842fbde
88420420
88420c62
884214a4
88421ce6
88422528
88422d6a
884235ac
88423dee
88424630
88424e72
884256b4
88425ef6
88426738
88426f7a
884277bc
88427ffe
90848000
90848842
90849084
908498c6
9084a108
9084a94a
9084b18c
9084b9ce
9084c210
9084ca52
9084d294
9084dad6
9084e318
9084eb5a
9084f39c
9084fbde
90840420
90840c62
908414a4
90841ce6
90842528
90842d6a
908435ac
90843dee
90844630
90844e72
908456b4
90845ef6
90846738
90846f7a
908477bc
90847ffe
98c68000
98c68842
98c69084
98c698c6
98c6a108
98c6a94a
98c6b18c
98c6b9ce
98c6c210
98c6ca52
98c6d294
98c6dad6
98c6e318
98c6eb5a
98c6f39c
98c6fbde
98c60420
98c60c62
98c614a4
98c61ce6
98c62528
98c62d6a
98c635ac
98c63dee
98c64630
98c64e72
98c656b4
98c65ef6
98c66738
98c66f7a
98c677bc
98c67ffe
a1088000
a1088842
a1089084
a10898c6
a108a108
a108a94a
a108b18c
a108b9ce
a108c210
a108ca52
a108d294
a108dad6
a108e318
a108eb5a
a108f39c
a108fbde
a1080420
a1080c62
a10814a4
a1081ce6
a1082528
a1082d6a
a10835ac
a1083dee
a1084630
a1084e72
a10856b4
a1085ef6
a1086738
a1086f7a
a10877bc
a1087ffe
a94a8000
a94a8842
a94a9084
a94a98c6
a94aa108
a94aa94a
a94ab18c
a94ab9ce
a94ac210
a94aca52
a94ad294
a94adad6
a94ae318
a94aeb5a
a94af39c
a94afbde
a94a0420
a94a0c62
a94a14a4
a94a1ce6
a94a2528
a94a2d6a
a94a35ac
a94a3dee
a94a4630
a94a4e72
a94a56b4
a94a5ef6
a94a6738
a94a6f7a
a94a77bc
a94a7ffe
b18c8000
b18c8842
b18c9084
b18c98c6
b18ca108
b18ca94a
b18cb18c
b18cb9ce
b18cc210
b18cca52
b18cd294
b18cdad6
b18ce318
b18ceb5a
b18cf39c
b18cfbde
b18c0420
b18c0c62
b18c14a4
b18c1ce6
b18c2528
b18c2d6a
b18c35ac
b18c3dee
b18c4630
b18c4e72
b18c56b4
b18c5ef6
b18c6738
b18c6f7a
b18c77bc
b18c7ffe
b9ce8000
b9ce8842
b9ce9084
b9ce98c6
b9cea108
b9cea94a
b9ceb18c
b9ceb9ce
b9cec210
b9ceca52
b9ced294
b9cedad6
b9cee318
b9ceeb5a
b9cef39c
b9cefbde
b9ce0420
b9ce0c62
b9ce14a4
b9ce1ce6
b9ce2528
b9ce2d6a
b9ce35ac
b9ce3dee
b9ce4630
b9ce4e72
b9ce56b4
b9ce5ef6
b9ce6738
b9ce6f7a
b9ce77bc
b9ce7ffe
c2108000
c2108842
c2109084
c21098c6
c210a108
c210a94a
c210b18c
c210b9ce
c210c210
c210ca52
c210d294
c210dad6
c210e318
c210eb5a
c210f39c
c210fbde
c2100420
c2100c62
c21014a4
c2101ce6
c2102528
c2102d6a
c21035ac
c2103dee
c2104630
c2104e72
c21056b4
c2105ef6
c2106738
c2106f7a
c21077bc
c2107ffe
ca528000
ca528842
ca529084
ca5298c6
ca52a108
ca52a94a
ca52b18c
ca52b9ce
ca52c210
ca52ca52
ca52d294
ca52dad6
ca52e318
ca52eb5a
ca52f39c
ca52fbde
ca520420
ca520c62
ca5214a4
ca521ce6
ca522528
ca522d6a
ca5235ac
ca523dee
ca524630
ca524e72
ca5256b4
ca525ef6
ca526738
ca526f7a
ca5277bc
ca527ffe
d2948000
d2948842
d2949084
d29498c6
d294a108
d294a94a
d294b18c
d294b9ce
d294c210
d294ca52
d294d294
d294dad6
d294e318
d294eb5a
d294f39c
d294fbde
d2940420
d2940c62
d29414a4
d2941ce6
d2942528
d2942d6a
d29435ac
d2943dee
d2944630
d2944e72
d29456b4
d2945ef6
d2946738
d2946f7a
d29477bc
d2947ffe
dad68000
dad68842
dad69084
dad698c6
dad6a108
dad6a94a
dad6b18c
dad6b9ce
dad6c210
dad6ca52
dad6d294
dad6dad6
dad6e318
dad6eb5a
dad6f39c
dad6fbde
dad60420
dad60c62
dad614a4
dad61ce6
dad62528
dad62d6a
dad635ac
dad63dee
dad64630
dad64e72
dad656b4
dad65ef6
dad66738
dad66f7a
dad677bc
dad67ffe
e3188000
e3188842
e3189084
e31898c6
e318a108
e318a94a
e318b18c
e318b9ce
e318c210
e318ca52
e318d294
e318dad6
e318e318
e318eb5a
e318f39c
e318fbde
e3180420
e3180c62
e31814a4
e3181ce6
e3182528
e3182d6a
e31835ac
e3183dee
e3184630
e3184e72
e31856b4
e3185ef6
e3186738
e3186f7a
e31877bc
e3187ffe
eb5a8000
eb5a8842
eb5a9084
eb5a98c6
eb5aa108
eb5aa94a
eb5ab18c
eb5ab9ce
eb5ac210
eb5aca52
eb5ad294
eb5adad6
eb5ae318
eb5aeb5a
eb5af39c
eb5afbde
eb5a0420
eb5a0c62
eb5a14a4
eb5a1ce6
eb5a2528
eb5a2d6a
eb5a35ac
eb5a3dee
eb5a4630
eb5a4e72
eb5a56b4
eb5a5ef6
eb5a6738
eb5a6f7a
eb5a77bc
eb5a7ffe
f39c8000
f39c8842
f39c9084
f39c98c6
f39ca108
f39ca94a
f39cb18c
f39cb9ce
f39cc210
f39cca52
f39cd294
f39cdad6
f39ce318
f39ceb5a
f39cf39c
f39cfbde
f39c0420
f39c0c62
f39c14a4
f39c1ce6
f39c2528
f39c2d6a
f39c35ac
f39c3dee
f39c4630
f39c4e72
f39c56b4
f39c5ef6
f39c6738
f39c6f7a
f39c77bc
f39c7ffe
fbde8000
fbde8842
fbde9084
fbde98c6
fbdea108
fbdea94a
fbdeb18c
fbdeb9ce
fbdec210
fbdeca52
fbded294
fbdedad6
fbdee318
fbdeeb5a
fbdef39c
fbdefbde
fbde0420
fbde0c62
fbde14a4
fbde1ce6
fbde2528
fbde2d6a
fbde35ac
fbde3dee
fbde4630
fbde4e72
fbde56b4
fbde5ef6
fbde6738
fbde6f7a
fbde77bc
fbde7ffe
04208000
04208842
04209084
042098c6
0420a108
0420a94a
0420b18c
0420b9ce
0420c210
0420ca52
0420d294
0420dad6
0420e318
0420eb5a
0420f39c
0420fbde
04200420
04200c62
042014a4
04201ce6
04202528
04202d6a
042035ac
04203dee
04204630
04204e72
042056b4
04205ef6
04206738
04206f7a
042077bc
04207ffe
0c628000
0c628842
0c629084
0c6298c6
0c62a108
0c62a94a
0c62b18c
0c62b9ce
0c62c210
0c62ca52
0c62d294
0c62dad6
0c62e318
0c62eb5a
0c62f39c
0c62fbde
0c620420
0c620c62
0c6214a4
0c621ce6
0c622528
0c622d6a
0c6235ac
0c623dee
0c624630
0c624e72
0c6256b4
0c625ef6
0c626738
0c626f7a
0c6277bc
0c627ffe
14a48000
14a48842
14a49084
14a498c6
14a4a108
14a4a94a
14a4b18c
14a4b9ce
14a4c210
14a4ca52
14a4d294
14a4dad6
14a4e318
14a4eb5a
14a4f39c
14a4fbde
14a40420
14a40c62
14a414a4
14a41ce6
14a42528
14a42d6a
14a435ac
14a43dee
14a44630
14a44e72
14a456b4
14a45ef6
14a46738
14a46f7a
14a477bc
14a47ffe
1ce68000
1ce68842
1ce69084
1ce698c6
1ce6a108
1ce6a94a
1ce6b18c
1ce6b9ce
1ce6c210
1ce6ca52
1ce6d294
1ce6dad6
1ce6e318
1ce6eb5a
1ce6f39c
1ce6fbde
1ce60420
1ce60c62
1ce614a4
1ce61ce6
1ce62528
1ce62d6a
1ce635ac
1ce63dee
1ce64630
1ce64e72
1ce656b4
1ce65ef6
1ce66738
1ce66f7a
1ce677bc
1ce67ffe
25288000
25288842
25289084
252898c6
2528a108
2528a94a
2528b18c
2528b9ce
2528c210
2528ca52
2528d294
2528dad6
2528e318
2528eb5a
2528f39c
2528fbde
25280420
25280c62
252814a4
25281ce6
25282528
25282d6a
252835ac
25283dee
25284630
25284e72
252856b4
25285ef6
25286738
25286f7a
252877bc
25287ffe
2d6a8000
2d6a8842
2d6a9084
2d6a98c6
2d6aa108
2d6aa94a
2d6ab18c
2d6ab9ce
2d6ac210
2d6aca52
2d6ad294
2d6adad6
2d6ae318
2d6aeb5a
2d6af39c
2d6afbde
2d6a0420
2d6a0c62
2d6a14a4
2d6a1ce6
2d6a2528
2d6a2d6a
2d6a35ac
2d6a3dee
2d6a4630
2d6a4e72
2d6a56b4
2d6a5ef6
2d6a6738
2d6a6f7a
2d6a77bc
2d6a7ffe
35ac8000
35ac8842
35ac9084
35ac98c6
35aca108
35aca94a
35acb18c
35acb9ce
35acc210
35acca52
35acd294
35acdad6
35ace318
35aceb5a
35acf39c
35acfbde
35ac0420
35ac0c62
35ac14a4
35ac1ce6
35ac2528
35ac2d6a
35ac35ac
35ac3dee
35ac4630
35ac4e72
35ac56b4
35ac5ef6
35ac6738
35ac6f7a
35ac77bc
35ac7ffe
3dee8000
3dee8842
3dee9084
3dee98c6
3deea108
3deea94a
3deeb18c
3deeb9ce
3deec210
3deeca52
3deed294
3deedad6
3deee318
3deeeb5a
3deef39c
3deefbde
3dee0420
3dee0c62
3dee14a4
3dee1ce6
3dee2528
3dee2d6a
3dee35ac
3dee3dee
3dee4630
3dee4e72
3dee56b4
3dee5ef6
3dee6738
3dee6f7a
3dee77bc
3dee7ffe
46308000
46308842
46309084
463098c6
4630a108
4630a94a
4630b18c
4630b9ce
4630c210
4630ca52
4630d294
4630dad6
4630e318
4630eb5a
4630f39c
4630fbde
46300420
46300c62
463014a4
46301ce6
46302528
46302d6a
463035ac
46303dee
46304630
46304e72
463056b4
46305ef6
46306738
46306f7a
463077bc
46307ffe
4e728000
4e728842
4e729084
4e7298c6
4e72a108
4e72a94a
4e72b18c
4e72b9ce
4e72c210
4e72ca52
4e72d294
4e72dad6
4e72e318
4e72eb5a
4e72f39c
4e72fbde
4e720420
4e720c62
4e7214a4
4e721ce6
4e722528
4e722d6a
4e7235ac
4e723dee
4e724630
4e724e72
4e7256b4
4e725ef6
4e726738
4e726f7a
4e7277bc
4e727ffe
56b48000
56b48842
56b49084
56b498c6
56b4a108
56b4a94a
56b4b18c
56b4b9ce
56b4c210
56b4ca52
56b4d294
56b4dad6
56b4e318
56b4eb5a
56b4f39c
56b4fbde
56b40420
56b40c62
56b414a4
56b41ce6
56b42528
56b42d6a
56b435ac
56b43dee
56b44630
56b44e72
56b456b4
56b45ef6
56b46738
56b46f7a
56b477bc
56b47ffe
5ef68000
5ef68842
5ef69084
5ef698c6
5ef6a108
5ef6a94a
5ef6b18c
5ef6b9ce
5ef6c210
5ef6ca52
5ef6d294
5ef6dad6
5ef6e318
5ef6eb5a
5ef6f39c
5ef6fbde
5ef60420
5ef60c62
5ef614a4
5ef61ce6
5ef62528
5ef62d6a
5ef635ac
5ef63dee
5ef64630
5ef64e72
5ef656b4
5ef65ef6
5ef66738
5ef66f7a
5ef677bc
5ef67ffe
67388000
67388842
67389084
673898c6
6738a108
6738a94a
6738b18c
6738b9ce
6738c210
6738ca52
6738d294
6738dad6
6738e318
6738eb5a
6738f39c
6738fbde
67380420
67380c62
673814a4
67381ce6
67382528
67382d6a
673835ac
67383dee
67384630
67384e72
673856b4
67385ef6
67386738
67386f7a
673877bc
67387ffe
6f7a8000
6f7a8842
6f7a9084
6f7a98c6
6f7aa108
6f7aa94a
6f7ab18c
6f7ab9ce
6f7ac210
6f7aca52
6f7ad294
6f7adad6
6f7ae318
6f7aeb5a
6f7af39c
6f7afbde
6f7a0420
6f7a0c62
6f7a14a4
6f7a1ce6
6f7a2528
6f7a2d6a
6f7a35ac
6f7a3dee
6f7a4630
6f7a4e72
6f7a56b4
6f7a5ef6
6f7a6738
6f7a6f7a
6f7a77bc
6f7a7ffe
77bc8000
77bc8842
77bc9084
77bc98c6
77bca108
77bca94a
77bcb18c
77bcb9ce
77bcc210
77bcca52
77bcd294
77bcdad6
77bce318
77bceb5a
77bcf39c
77bcfbde
77bc0420
77bc0c62
77bc14a4
77bc1ce6
77bc2528
77bc2d6a
77bc35ac
77bc3dee
77bc4630
77bc4e72
77bc56b4
77bc5ef6
77bc6738
77bc6f7a
7fff8000
80007fff
7ffe8000
7ffe8842
7ffe9084
7ffe98c6
7ffea108
7ffea94a
7ffeb18c
7ffeb9ce
7ffec210
7ffeca52
7ffed294
7ffedad6
7ffee318
7ffeeb5a
7ffef39c
7ffefbde
7ffe0420
7ffe0c62
7ffe14a4
7ffe1ce6
7ffe2528
7ffe2d6a
7ffe35ac
7ffe3dee
7ffe4630
7ffe4e72
7ffe56b4
7ffe5ef6
7ffe6738
7ffe6f7a
80007fff
7fff8000
