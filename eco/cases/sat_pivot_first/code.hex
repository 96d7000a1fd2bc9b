f69cc0b1
d396d1eb
dad4cbe7
1fe3c882
2ee42b8f
3ffb0192
c703e2e0
c9ee223d
f8f2c064
13b43ce4
e3943958
e66d3aab
e7dfc4b9
3a82e611
2193367d
2ee42b8f
c001ff37
2d412d41
37b01f8c
3f9cf8f2
284cce47
2f6cd505
30342a1a
3f40f639
d8ef32b2
d2312cb2
3f6b089d
c237ef4f
27fe31f8
fda53ff5
db78cb73
c52de6c9
3a591a4b
c095f763
1e2b3871
ea70c3be
14d2c37b
298130b8
e83cc493
d766ce87
38fde2e0
27603274
c57e19ef
3fecfcdc
34c62435
2faf2ab0
1c6c3958
db263453
f6ffc0a3
0c7c3ec5
27af3236
243534c6
21e8c9b8
d1a6d3df
1fe3c882
3a591a4b
3b21187e
2981cf48
1937c52d
d7193139
35a5dd19
c0880839
e1243812
c506e725
1d2038fd
1112c251
c0d0f5d5
29ce3076
3fecfcdc
c52de6c9
16abc426
3ec5f384
20e736e5
dfc6c8b5
c008fe09
18213b47
c6a81c6c
c5a7e5b5
0cdfc14f
2ee42b8f
e1d53871
f25c3e88
c7ee1edc
2a652ff2
c2fdecac
348d2488
c04f0646
c57ee611
c1150bb7
1234c2a5
18db3afa
3871e1d5
3c641531
c03cfa82
c03cfa82
cd4ed8ef
d0d82b45
21e8c9b8
f572c0e0
f1fa3e72
ce0827fe
0065c000
1e2b3871
c6251b5d
cc21da82
3236d851
3fa7f956
3b21e782
c1780da4
d67f30b8
ce08d802
3daf1112
d9e03368
284c31b9
29cecf8a
f82a3f85
c91bdf19
2671ccd4
cd4ed8ef
d98f332c
f9563fa7
ce87289a
2ff2d59b
f1983e5c
0a2b3f30
27afcdca
c0e00a8e
f0d53e2d
19efc57e
d7b431b9
36e5df19
c625e4a3
d11cd471
d051d550
e0cc37e1
e66dc555
d231d34e
3fbbfa1e
3e150f8d
f0733e15
c0e0f572
cb732488
11123daf
203a374b
213d36b1
233bca92
025b3ff5
f4acc103
dad43419
1c6c3958
d2bfd2bf
f50f3f0f
f69cc0b1
3ff1fd40
c4b9e7df
d5502faf
1d2038fd
f1983e5c
ff9bc000
1294c2c1
f572c0e0
3ffbfe6e
1e843842
c163f2bf
0f8d3e15
3dc9ef4f
0f8dc1eb
c21d1050
0a8e3f20
ef4fc237
c75f1dd3
1173c26d
e955c426
2760cd8c
3fcc051a
32742760
c237ef4f
d8513236
f1fa3e72
cf482981
3c64eacf
cfcc2a1a
39b0e448
c008fe09
0000c000
c4b91821
c5d0e559
e01d377e
203a374b
db26cbad
17093bb6
38fde2e0
c426e955
2620cc98
db263453
3ff5fda5
de6d367d
c03c057e
db263453
3f40f639
3fdb0451
19373ad3
d8ef32b2
e0ccc81f
c0000065
21e8c9b8
3d2112f4
cc5dda31
0a2bc0d0
2dcf2cb2
3d21ed0c
c0e0f572
c46e1766
16ab3bda
e287c731
cc98d9e0
e7df3b47
fed2c003
39581c6c
fc78c019
3eebf449
2cb22dcf
06aa3fa7
1b5dc625
d278d306
0a2b3f30
3b921766
39b0e448
c21defb0
39b0e448
27fece08
c00b025b
f0733e15
c0b10964
3fc4fa82
3076d632
c50618db
33a3da31
f25cc178
0da43e88
03883fe7
fd40c00f
0d413e9d
32b2d8ef
ea70c3be
0388c019
051ac034
c37beb2e
c06ff88e
3368d9e0
0839c088
19933aab
2d882cfa
c045fa1e
35dc2292
3b6d17c4
