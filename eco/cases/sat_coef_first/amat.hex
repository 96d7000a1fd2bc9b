1bb8c650
2c6ad1eb
289a3179
1b02c5fa
d8513236
f3e63ed8
c67ce3ee
ee8dc26d
2ee4d471
392b1cc6
31f8d802
307629ce
33a325cf
374bdfc6
1e843842
3dc910b1
3f4ff69c
3c20ea12
dfc6374b
24dacbad
eeeec251
1c12c67c
0839c088
ebed3cc5
c178f25c
d428d161
c493e83c
c75fe22d
c0f1f50f
392be33a
3f8507d6
3ff5fda5
1e843842
c9ee223d
1413c33b
e074c850
3e9d0d41
fe6ec005
2d41d2bf
3ff5fda5
3ed8f3e6
09c7c0c0
c21d1050
3eb10cdf
ea12c3e0
c1bbf136
edcc3d5b
c0e0f572
38a1e22d
2dcf2cb2
e3ee3984
38fde2e0
fd403ff1
20e7c91b
c204f012
3a30e559
31b9d7b4
d051d550
3b921766
c52d1937
e44839b0
30b8d67f
1d7938cf
e22dc75f
cbe7252c
c0e00a8e
364821e8
dc72cac9
27fece08
2cfa2d88
fc78c019
07723f91
0f8dc1eb
c52d1937
f7633f6b
c059f956
00c9c001
c251eeee
3fe103ed
c91bdf19
3d3f1294
c1bbf136
39841c12
d98fccd4
c000ff9b
3ff5025b
c4b91821
c0050192
c1d3f0d5
164cc403
0964c0b1
3fec0324
3a301aa7
3e2d0f2b
ee8dc26d
203ac8b5
e6113a82
2193c983
57b2b54b
c03cfa82
c4b91821
238e3537
c1030b54
1c12c67c
2f6c2afb
3b6d17c4
5b40b9ae
cac9dc72
3c8514d2
2dcf2cb2
c115f449
213d36b1
3fd4fb4b
0f8d3e15
5d5ebc84
e0ccc81f
c0e00a8e
df6f3718
c28811d3
ce47284c
1234c2a5
0388c019
918fdf3c
eacfc39c
c0000000
0ecac1bb
c251eeee
238e3537
2fafd550
c064070e
3ed3608f
f69c3f4f
cb3a2435
298130b8
c04f0646
c75fe22d
2981cf48
c5d01aa7
d9db934c
fd403ff1
fa1e3fbb
19373ad3
e4a3c625
3ad31937
c115f449
cd4ed8ef
d7339444
d80231f8
ff9bc000
d094d505
1590c3be
c39c1531
c251eeee
257ecc21
b1985467
d2782cfa
1413c33b
ff373fff
356edcc5
28e73139
c506e725
d11c2b8f
c9129abc
ce87289a
0a2bc0d0
f4ac3efd
da82cc21
05e23fbb
40000000
18dbc506
eaea7141
35dcdd6e
c0050192
1b5dc625
c91b20e7
d306d278
de6d367d
e66dc555
065b8cfa
3fa7f956
3b921766
eb2e3c85
c3e015ee
20913718
ebedc33b
c5fae4fe
564db3b1
cbe7dad4
fa82c03c
03243fec
3f6b089d
c75f1dd3
c9832193
ee2d3d78
23e234ff
3ff1fd40
c37beb2e
00000000
e287c731
289a3179
2ee42b8f
c23710b1
f1fa3e72
3eb1f321
c1eb0f8d
00000000
31b9284c
21e8c9b8
1dd3c75f
3fc4057e
3fc4fa82
c81f1f34
efb0c21d
00000000
187e3b21
dfc6374b
289ace87
0a8e3f20
c7eee124
01f73ff8
1a4b3a59
00000000
d802ce08
3fecfcdc
c1030b54
e0ccc81f
2bd8d161
e448c650
c251eeee
00000000
36b1213d
c2a5edcc
3ff102c0
c44a1709
c0a3f6ff
313928e7
0c1a3ed8
00000000
de183648
fbaf3fdb
d5052f6c
f5d53f30
1edcc7ee
c9eeddc3
0192c005
00000000
0fee3dfc
3537dc72
c0000065
26203368
c7031d20
cb01dc1e
3bdae955
00000000
3f4ff69c
2f6cd505
dd6e35dc
e9b4c403
3f6b089d
3ed80c1a
3fd404b5
00000000
203a374b
f25cc178
13543d03
f572c0e0
3dfc0fee
2a65d00e
0af1c0f1
00000000
374b203a
c1630d41
c6501bb8
e33ac6d5
d719cec7
f0d53e2d
27af3236
00000000
cb73db78
c57e19ef
e66d3aab
e782c4df
3fe103ed
30b8d67f
0fee3dfc
00000000
1f8cc850
07723f91
e4fe3a06
1aa73a30
a59fb892
3a30e559
ea12c3e0
00000000
3f91f88e
0a2b3f30
e22d38a1
df1936e5
df3c6e71
d8ef32b2
313928e7
00000000
ff9bc000
187e3b21
c0d0f5d5
0388c019
723e0ecd
012e3ffd
3ad31937
00000000
c4b91821
c983de6d
c06f0772
0af13f0f
6950d152
0901c0a3
db263453
00000000
f1fa3e72
3f780839
13b4c31c
3812e124
bed45efe
f88e3f91
1d7938cf
00000000
1f8c37b0
203a374b
2d88d306
33dfda82
5275af8c
c75fe22d
cdca27af
00000000
e7dfc4b9
c2df12f4
eb8dc35b
2f282b45
5c8844a0
c9b8de18
d0d8d4bb
00000000
ec4cc31c
10b1c237
1f34c81f
1fe3377e
6bbc28cd
0e68c1a4
06aac059
00000000
d80231f8
3a59e5b5
2d41d2bf
3fa706aa
dc899266
f9563fa7
c3e015ee
00000000
dbcbcb3a
c75f1dd3
2bd82e9f
d8a03274
cf636871
0bb7c115
d59b2ff2
00000000
ef4fc237
2ff22a65
dfc6c8b5
c045fa1e
32876787
c03c057e
2cb2d231
00000000
3368d9e0
3f910772
e6c9c52d
f5d53f30
ee678e26
d6cb30f9
d719cec7
00000000
c6a81c6c
c39c1531
