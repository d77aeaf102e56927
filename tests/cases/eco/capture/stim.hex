202bcff6002570030
0fd93225a1a7d00f4
0f60f2b4417840c0c
0ed3431e613a81a0f
0e8db337f1172280e
0e4fc2c4e10c730c3
0e5d523d70f6f361d
0ee3317a30cad34c6
0f3d506940bca3016
0fa36f70e079a223f
0ff8ae757fe1a1441
004ead7cff66105a9
00c46c971edb8f37a
01025c915e423e735
011bfcb8bdc38dd80
015dcd220d708d8d7
01d60dfc8d495d8b5
01e01ee0eda98d61d
01ee5ff84e1e9dc38
020a210a6ef3ae11c
025321ea10163e3ac
0268529bc0ebcdd9d
025052fc21df3db2b
023272d8e272dd9fa
0201d2af22aebd3ba
01a2420e32603d248
0137f172b22b5d33b
00acc0e6317ded8a8
0049f04e40fbee1bf
0f85bfb7906cfea92
0f42ef52cff6af810
0f13df11e02790602
0ee98f59bfe060e66
0f2b4f2f9025d1120
0f490fc7e072711d6
0fb32fed5087a0eec
0fcfdffba07360d91
00351013507b00318
008bd023f023300ac
00c99fe00fcb4fea2
00d84fa1df716ff8d
00ecaf20af69903a7
00c01efb0f6430a62
00aa4e8d7f7930c42
00c37e60dfec513a4
00a6ee3f104b917fe
0111ce0ce08e01b4c
01278e45c0c4918bf
1197be86f0f651daa
202ecfe7b02390003
0e90a2c6bd2c3d528
0ebc51f89d381dc5b
1eeb71648dd0ee226
202effd8f02350040
0fe9f0bdce9150a6b
0f73f0a65eda708d3
0f51603f4f0b7017b
0f049045bf524f8d8
0f0ef02fdf4ccf7da
0eb7902d9f84af3be
0ed3d0353f4edf1f1
0eb8601f7f557f118
0ec030388f2bff493
0e9c804c1f054f345
0e99f0720ee23f773
0e91a06e3eb5af942
0ea2d0886ea71fe93
0e7320a15e6ae00b0
0e51a09fbea0204f0
0e41408e0e59307f6
0e15907cee3d808dc
0ddad0457e28b0bd0
0d8a001dbe1b80d87
0d8adfd2bde480c34
0d72cf8b2dbd40dd9
0d46af609d9c30f02
0d5b7f1f6d6e1116c
0d785f437d7a21162
0db82f306d6ab161e
0deacf227dc3313d9
0e264f629df7a1755
0e66bf982e54c15bd
0eea1fcd5e90e1478
0f109ff89ef3d134e
0f9bc0355f6970fc4
0fcb608c7fee80be9
001040d0605d90895
0024c0d640903059f
005690f030d36fe96
0076c12470fb9fd11
007cc0e8f10c2f6f2
008670a4e101ff40d
0090907fc0d79f43c
00a3602550718f47f
00682f9e00407f387
00924f563f916f887
009eaeafdf896fc67
00ae2e796eeadfea9
00b95e469ea2b020d
00deae07ce92006fd
00e10e1ace1340806
00ef3e226e0380983
01025e357dd880c9d
00ee9e95ae2040a9a
00ef1f114e2dd07b6
00cd0f3ede80a067c
00c8bfadeeb3b03df
00789fda9eeda016b
002d4025bf74dffc6
0fef30465f7acff4e
0f70d046ffe7cfd2f
0f26003b6043bfd41
0efa9ff9a0813020f
0ed3cfcaf0e090476
0e704f7a70eac09b5
0e6d7f4090d7310da
0e72aef270f7c1695
1e533ea350c681aac
2032ffce201980001
1e09eea530a9f1a11
20330fcc301950018
0e56bf1eb0b460b2c
0def5ecc00d3e167d
0dad7e5270b2c1f69
0dfb6e2dd097b2634
0e17ddee806a229af
0e844e2a503122b28
0f36ee720fd2c2a47
0f8beef1bf4f020a8
00519fb5df5ca1680
0088a05c2f7cd07d3
0099310dffd01fbe8
008c81d330541f1e1
006d9217c1041eaa8
000ea20531ad7ec43
0fb6e204e207ef22c
0f42c1a412203f9b3
0f0ba0a2e1ce50731
0f03dfb8611ab0cdf
0f245ebd200db109e
0f6c8d9ceeea50c40
0ff5cd136e08e07c6
00ad7c7fcd2f2f9c0
011dcca1dd26aea78
11a23cdbad2f5dd74
