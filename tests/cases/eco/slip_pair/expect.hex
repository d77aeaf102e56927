01fc4ee3300ff1bc2
01fe2f20e000017dc
01fe9f212000018d2
01ff1f2168000190e
0200ef5f9810117f0
02016f5fd800118d2
0201df5f5800116cc
02024f5ed80011490
0202df60880011b86
02034f61080011dc0
0203cf61c80012030
02043f61880011ffa
0204bf60c80011c28
02052f60480011a40
0205af6008001197e
02061f60480011a18
02069f600800119f0
02070f60480011a0e
02078f60780011b5e
02083f6b400014706
0208bf6b400014706
020a8fa9f00024706
020b0fa9f00024706
020b7fa9f00024706
020d5fe8b00034706
020d8fdd200031858
020f601b283041534
020fd01b280041534
0210501b280041534
0210c01a6000412a8
02118027600044706
02136066200054706
0213d066200054706
02156098e820616a2
0215e098e8006167a
02166099280061782
0216d09958006186c
02175099580061862
0217c09998006197e
0218409998006199e
0218b098d800616a2
0219309a580061c00
0219b099d80061ae2
021a2099d80061ace
021aa099d80061ae2
021b1099580061804
021b8099180061796
121c0099180061782
