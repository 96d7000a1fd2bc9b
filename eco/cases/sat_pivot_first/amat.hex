ecac3d03
c21defb0
ff9b4000
27af3236
c2fd1354
15ee3c20
d8ef32b2
012e3ffd
c00f02c0
1937c52d
012ec003
c49317c4
1d79c731
c7bee17c
0f2bc1d3
0e683e5c
33df257e
24dacbad
3fd404b5
2d41d2bf
1473c35b
e394c6a8
f82a3f85
e9b4c403
3c20ea12
345324da
27afcdca
3ff5fda5
26c132ef
1aa7c5d0
e5b53a59
3a30e559
c0000065
f198c1a4
14d23c85
00654000
c0c0f639
3eebf449
e5b53a59
252ccbe7
3612ddc3
02c0c00f
c555e66d
06aac059
2fafd550
c2c1ed6c
e44839b0
c07bf82a
f6393f40
1c123984
1c6cc6a8
2c212e5a
c2fd1354
eb8d3ca5
d2bfd2bf
d396d1eb
e01dc882
2ee42b8f
cbe7dad4
3fc4057e
c1d30f2b
c0050192
070ec064
cf8ad632
3ff8fe09
e1243812
3c421590
d5052f6c
3aabe66d
0964c0b1
1709c44a
3bb6e8f7
22e735a5
fe6e3ffb
f1983e5c
3ed80c1a
4000ff9b
3d031354
13b43ce4
c0a3f6ff
2760cd8c
c8e82091
3d03ecac
0964c0b1
c403e9b4
f6ffc0a3
fcdc3fec
c0e00a8e
c52d1937
22e735a5
c02cfb4b
d67fcf48
3a061b02
09013f5d
c555e66d
db78cb73
e0ccc81f
3e880da4
12943d3f
3fa7f956
07723f91
00000000
38421e84
2fafd550
39b0e448
3718df6f
3ca5eb8d
32ef26c1
3aabe66d
00000000
38fde2e0
f4493eeb
eeee3daf
c6251b5d
3e15f073
1f8cc850
d719cec7
00000000
0772c06f
0839c088
3179289a
02c0c00f
3453db26
c0f1f50f
2488cb73
00000000
c2511112
2c6ad1eb
c1ebf073
c00f02c0
2e5a2c21
fd403ff1
f1983e5c
00000000
d11cd471
2b8fd11c
fe093ff8
cd4ed8ef
0eca3e45
c493e83c
289a3179
00000000
21e83648
dad4cbe7
3fe103ed
3ec5f384
38cfe287
f5723f20
0d41c163
00000000
3139d719
3179289a
3b47e7df
392be33a
eeeec251
3d3fed6c
c034fae6
00000000
d93f32ef
d231d34e
3ffdfed2
c1a4f198
2afbd094
2cfad278
2a1a3034
00000000
d5e63034
d67f30b8
c35b1473
e01d377e
f449c115
3e450eca
1d79c731
00000000
e22d38a1
d9e03368
d231d34e
dd19ca5b
3b921766
ed0c3d21
ca5b22e7
00000000
c6a8e394
3a591a4b
c07bf82a
12f43d21
32742760
dc72cac9
ea123c20
00000000
c03cfa82
c555e66d
36e5df19
df1936e5
1d5d6f65
c1bb0eca
1d79c731
da3133a3
f50f3f0f
df19c91b
38711e2b
3fecfcdc
d6899485
c00f02c0
3ed80c1a
3bb61709
11d3c288
ddc33612
c115f449
eacf3c64
13008e60
c28811d3
e7823b21
e5b5c5a7
c7eee124
26c1cd11
c01ffc13
3dc9ef4f
8f28e8d5
c00b025b
3afa18db
3bfde9b4
f073c1eb
229235dc
e01d377e
12f4c2df
ef1971f5
27fece08
2e5ad3df
d93fcd11
14d2c37b
2711cd4e
3c20ea12
cb3adbcb
67873287
28e73139
fcdcc014
c1a4f198
03883fe7
c1780da4
c064f8f2
3f30f5d5
fa598cf1
2d41d2bf
3e5cf198
c00bfda5
cc982620
c6d5e33a
3718df6f
1dd338a1
1f69912b
fed2c003
fb4b3fd4
e01d377e
2dcfd34e
dd1935a5
1d7938cf
1cc6c6d5
a037c000
c44a1709
3ff102c0
17093bb6
3c85eb2e
1531c39c
243534c6
f69c3f4f
8d49f569
d3962e15
d8efcd4e
da31cc5d
14133cc5
cf072935
d1a62c21
09643f4f
ab1e4de3
c21d1050
03edc01f
25cf33a3
2cb2d231
164cc403
c00100c9
12343d5b
954d2b6f
3f300a2b
d5502faf
0e683e5c
3a301aa7
3fbb05e2
f82ac07b
05e23fbb
8d05f8ef
3d2112f4
efb0c21d
00000000
07d63f85
c8821fe3
c2dfed0c
c00100c9
51f5af0b
c0000000
c5fa1b02
00000000
233b356e
2193c983
377ee01d
d428d161
b11553eb
3fd404b5
2ff22a65
00000000
00c9c001
c059f956
e3ee3984
1edc3812
5ad1b920
fbafc025
1d20c703
00000000
025bc00b
e2e038fd
3419252c
3179d766
c2f89e4b
d094d505
eb2e3c85
00000000
3fecfcdc
c8e82091
c5a7e5b5
f4acc103
8df2efcb
f0123dfc
3fc4fa82
00000000
19373ad3
2faf2ab0
04b53fd4
dad43419
e772708e
40000000
3e5cf198
00000000
d3962e15
3d7811d3
0451c025
0772c06f
a2a2437c
19373ad3
f69c3f4f
00000000
ed0cc2df
13b4c31c
348ddb78
e2e038fd
9a11ca51
cbe7252c
e3ee3984
00000000
c088f7c7
38421e84
c237ef4f
10b13dc9
130071a0
3d3f1294
d11cd471
00000000
c5a7e5b5
c7bee17c
c115f449
e4a339db
31416824
0bb7c115
05e23fbb
00000000
3eb1f321
ce08d802
e22d38a1
cc98d9e0
632b3a9f
3fccfae6
cf48d67f
00000000
2bd82e9f
05e23fbb
