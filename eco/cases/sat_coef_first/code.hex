c7eee124
c75fe22d
e1d53871
271132b2
cac9238e
f5723f20
d5502faf
cf8ad632
c3e015ee
089d3f6b
3de3efb0
ebedc33b
1d20c703
1050c21d
2488cb73
35dc2292
00c9c001
238ecac9
c9832193
c0e00a8e
c00b025b
c3e015ee
1b5dc625
cbaddb26
2981cf48
c0f10af1
19ef3a82
f3e6c128
2fafd550
3f20f572
cf482981
31f827fe
3f91f88e
3f30f5d5
3ce4ec4c
289a3179
d505d094
c4b9e7df
e83cc493
0646c04f
31f8d802
3648de18
c1eb0f8d
3ff801f7
2ff2d59b
c91bdf19
c13bf384
dec336b1
c21defb0
187e3b21
3a59e5b5
1e84c7be
28e73139
3f5d0901
31f8d802
1766c46e
e1d53871
3bfd164c
1aa7c5d0
c1bbf136
051ac034
012e3ffd
e01d377e
cc21257e
d00ed59b
c650e448
f5723f20
e07437b0
f82a3f85
d550d051
e7823b21
02c03ff1
dd6e35dc
c000ff9b
36e5df19
f0123dfc
c115f449
d719cec7
31b9d7b4
0a8e3f20
fae6c034
3419dad4
2a1acfcc
c39c1531
f321c14f
c095f763
d6cbcf07
35a5dd19
3d2112f4
14133cc5
e955c426
cc98d9e0
3c42ea70
1f3437e1
fc78c019
2f6cd505
c5d01aa7
d1eb2c6a
c1280c1a
c2fdecac
30342a1a
33a3da31
2a1a3034
c44ae8f7
1d7938cf
367d2193
d505d094
19373ad3
cd8c2760
d3df2e5a
cb732488
1766c46e
ee2d3d78
c35beb8d
27603274
f1fa3e72
14733ca5
c91bdf19
2935cf07
36b1dec3
e07437b0
f0123dfc
e6c9c52d
3a82e611
d9e0cc98
eb2e3c85
ff373fff
12343d5b
32ef26c1
2d41d2bf
2e9fd428
c2a51234
3efdf4ac
f0d53e2d
0bb7c115
c57e19ef
cf072935
2ab02faf
d8ef32b2
0e68c1a4
d6cb30f9
ce0827fe
dd6eca24
3ca51473
12943d3f
c1780da4
30342a1a
c1d30f2b
26c132ef
2d882cfa
22e7ca5b
3f300a2b
c005fe6e
fed2c003
3ed80c1a
3dfc0fee
c49317c4
c8821fe3
3f300a2b
d00e2a65
e33a392b
3fbb05e2
dad4cbe7
f82a3f85
051a3fcc
3fe1fc13
e7df3b47
3f5d0901
c21defb0
0a2bc0d0
c37beb2e
fe09c008
d306d278
dfc6374b
c9eeddc3
3ce4ec4c
271132b2
d8ef32b2
0f8dc1eb
c37beb2e
2f6c2afb
0f8dc1eb
392b1cc6
d0512ab0
1dd3c75f
c39c1531
f4493eeb
fa82c03c
f9bac04f
3fffff37
c204f012
c39ceacf
ee2dc288
2cb2d231
284cce47
3f4f0964
3a82e611
293530f9
377ee01d
c75fe22d
c2a5edcc
3e9d0d41
3419252c
3b47e7df
d67f30b8
16abc426
1b02c5fa
089d3f6b
3a30e559
c8b5dfc6
20913718
3fc4fa82
dad4cbe7
dd6e35dc
c1150bb7
e0ccc81f
1f8cc850
012ec003
2435cb3a
c00ffd40
18213b47
1c6c3958
1f3437e1
2ab02faf
3c85eb2e
3b92e89a
30342a1a
c1280c1a
c06ff88e
1d79c731
1c12c67c
3a82e611
3648de18
03243fec
32ef26c1
2d882cfa
4000ff9b
cc21257e
cdcad851
ed6c3d3f
10503de3
3e5c0e68
fe09c008
12f43d21
187e3b21
3ec5f384
3fe103ed
223d3612
09643f4f
37e1e0cc
d4bb2f28
d6cbcf07
c37b14d2
c8e8df6f
f1fa3e72
1b5dc625
