ea88fb4afa471475
fa41147b13760594
06ddeba3ebd1f9e1
f8fb1387f98c1468
137e0662f8a313cb
f89f1249125106a7
edf2f7e206dbedd3
10970865efacf846
0823eec9f8a71165
0ffd076d0763f03b
0949f191087ef0ee
f7450d350804f1fc
082ff32308e7f2fd
0af4092e0c0c09ba
f5eff74b08c1f4a9
08b5092bf78807a0
0704fa44088af7f0
07c0fada0725f8ed
04740742f9ad04c9
fcc6fa3a047e075e
fd86f900fd64f9e4
012cf93e07150093
ff1e056affac0586
fc3b050ffe1404e8
fc23fa9d053e041e
fc61f92f05c3fc2b
f7ef0233fe6ef8e6
0952ffac083afda6
0b47fe6f006909c1
f3bffec5fff8f42a
0e18028001c6f28a
0ea1037d033af194
16bfefb717a5eef7
e7931013186befcf
f1bde705f1ace74c
e5c00d78e5790f3f
1c0ff3d90d321abc
1d05f65fe3ec0bec
09901ed4e1d20872
e1b0070807621efa
04f21ff01ea5f967
02e11f1d1f71fb89
fdfbe12304141f66
0050207620d2fedc
df63fd87e058001a
fba01ed6e0a8fc98
0530dfea053ce152
1ee00874e09cfa18
1f1a08bae1d0f7a6
0c71e3111d080b24
0e30e41ae302f30c
e4cbf021f1a81af6
eeb418e60fdae59e
ecc7181711cbe761
14c2ea76137de8fd
149eebb015401712
11be16a6ebc4ea00
18b9f011118f182f
f22ae646e64e0e02
f545e455f339e58d
e3dd083df6cee3d6
1c04f9e4076f1cd7
1d2dfc65facfe34d
fed0e1201e0dfd6d
0c55e767e896f4be
0d2be9ffe99bf3b7
15200fbc0f06ea16
1202ed62ec6ef00a
12eceefced9b10ad
156ef026144af082
e99a0d7ce9de0eb2
f3c5e7cff40be88b
191ef786f627e7a1
08311afbe60e083a
1afbfbbfe4930563
e42603c4e48c044c
e551010701c61b12
1c9b028f0035e3b9
e38efb18e41bfd25
e26bfadd0505e40d
e434f6c406ffe41b
0afae35cf5d01af2
e3ebf3c70b38e49c
f1da1ae81c470d85
f0011a151b7c0ec8
18b311d71aa8110c
eb6918a912eee736
e9f11727eb94176a
eb5ce934169916ef
13fc180ee8131437
edd1e5e7e7551433
0fcb1ac9ef00e468
1c57f24de4b40f9a
f2e0e3d61bf6f28c
0b671cbff40de221
096f1e0f09ec1c0a
0eb80752ef68f8cc
0c600982f6ee0dc0
0ac90a67f4da0cd8
f7edf35bf4f909cf
044f0d050dd0fa4e
021c100e02ab0e15
ffbd0e6d00210f2f
107b03490186f070
f88510eb0473efc1
eedcf7f2114307d1
111d0ce70bcfee19
10df0f1510cf0e59
1136edf811d80fe6
ebc510991342ef0e
1112173cea1c1102
108f1ac3e8371083
e2b40f6e10261b04
0e4d1ec1ef62e26e
dda50e3d0f9820ca
f283db4322eff2f7
f39edb0623b3f389
d7b709f90bdc25dc
098429e6097e282a
06a42a2cd5b20908
fa95d3f706c92b79
2e14fc5cd3d80442
d25f01552d46fcee
0096d0a82db8fe94
fdf3301fd13ffde1
fd3730872f7e0258
2f8505edfc972fd9
07b4d07e30f005ee
11af0da10adfeecb
0f83f011ee44f156
ee560eca0fe90f71
13c0f268137ff1df
f597e94d1599f42f
1917f4e9f5e2e770
07251a3fe7b70883
fae4e46407121a48
e1de02741de5fb4b
fe58dfe8e05b0251
e030ff8edf940070
236c030add82fe6c
dc04fa56de1cfba0
090cdbba0672dc8e
f4d02520db5df699
0da4d9d425600bb6
da74f07cda8df20b
d976eea4db0befcd
1408d9c4266d136d
e96224ba154bdab5
e78724f7e7d82552
e4bd24d7db81e5cf
1d9edd101c13db37
1f53dd051e48dbf0
20de20d8de41ded9
1eee22b8dc192057
240ce1901eb723a3
d9821c38daaf1cad
d86219dae529d9bf
299de81318e628ec
d5d2157e177e2964
d4fa12cc14d92af7
d85adde2d53adea2
25532431da5bdb89
d93f2173db0123e3
1e8d28cb20a527bf
e56bd5d52a65e341
e8f2d3cc19312b49
2d2beb1915472c6d
10c02e5c2cc7ecf9
2f2cf2bef09ed17c
2ef0f632f47cd180
cfa1062d3007f87f
2f64fdc2fb35cf41
ff8f3055007b2f1d
2f910471fcfe2f30
d1e5f767d1d0f9c0
0bf2d272f5912db9
0e43d3cff3472bf3
d516eec00eded4b2
d6e9ec05ed6a292e
e80c26ba2819158f
250a1936d9c1e74f
22b31c3fdc06e432
df66e186de0ce314
e1bbdf77200fe0bf
2301e383de031d65
e791dc692428e4fc
da9d1767163b24dd
d9691451da0b158b
107c2826d91b1333
f242d7da28bcf094
f409d79fd6840cbc
d6a507ddf59ad5b0
095bfaf3fa74f44a
08f4fc82fb8af628
01ef09990a22fdda
0a3bfe23fd7cf5d6
098bff61f7af00f3
092affd60851ff63
f830fdd8f995ffbd
0176f97a0103f871
050d02b502a8f8a0
fc36061efa13fcf1
05d404f6fb09fd1f
fb18fb08fc1dfb29
fdb6fac8fb460358
01c905770492fcd0
fcfafa2afcf0fab8
fef3f95b06e1ff8d
ffd6f8a8070dff7b
06d200def9240044
0290f94c05b2022e
f979fd55fd810703
f95ffc6ffc0f0789
fbbb067ffbf90675
f92bfa5105860692
fa7cf944f974f8b4
0709fa67f88b0631
f7db04d9f9f3f79d
08e1fb89fb3df763
f559047708fbfaa3
04980b02fb16f62e
0b49fd3704110a13
f51e01fa0bd5fd3f
f4cb00e1f51001f0
fe30dd1802b1229b
0012deaa224900a5
01badfac20c0016e
f97f1efd21500520
084de371e0ccf998
09a3e3f5087fe347
0be8e6160a2de3db
e7def184f1e61aa0
1062e9cef14d1749
14091415ea4eeef6
eee2eb18eb4512a3
f052e90cef56ea6a
e6ee0c86f1e6e77c
1ad6f4b2e7670c69
f6d5e3e11b94f5b6
fa96e30a1ca7fa77
1f69fc65fb16e274
fef1df77012c1efa
20a30045011ee028
fb042172dfbdfc91
f87c224add62f9c4
236f0a6b08c6de74
0c7fdcd50aaadd0c
1097dcb924180e36
ee662436103edd70
dc0deb6523601280
237c1602de2fea97
e7782242dc8de837
199ddd9b229c1a0a
1decdf0add5de439
df5fe19d1d10e002
dea11fd1e115df53
05e22b022af3f8c9
2be5fcb3fb47d4f7
d4d2ffc0006c2b9c
2c3b01c72b29025f
07bdd5472cad055f
2c47096707afd527
f3b52a5bd422f43c
103cd49cf3772b65
d58deea329d710fb
146ad69ad617ec15
d80ee8eed859e95b
273d1b5bd88ae734
dadde225d9cde3a9
1f89dbcb1d0cdbd2
de7e23b4dc03de1b
23efde3920bd22e5
dfbfda0be0e8db38
e365d7c9e22bd7a3
2ac4e4f61bd62872
d3c2190e2c05e53d
d34314cdd340178e
d156136aea71d18b
2fbfefad2e44ee6e
3024f18e2f90efe6
0cae30f2f1e7cf85
09fb318bcc7a0ac2
3355f98b08a231aa
cccd0403cd4c05da
cc7b01affdafcc65
3233009f00b23286
cdb1fb99fdf5328d
ce1ff9e7fbc83196
150ed5701310d534
e9f928fb1559d789
d824e704d75ce8cc
e54c2548e5a02696
1c51db8d24941cc0
1e7adf50e3072271
20111efbe142208e
e05a1c601f581ee4
18f6220e20cbe499
172120612209e759
ebf3ddd5155c21ae
11612219224ded85
de240db0dcd30eef
096e21d4df120c3c
f93cdf2ef747dc71
2028fc96de560556
1f60ff74df4c0270
022de1fb1f160142
0571e2b9e1a0fa94
e40cf720f91d1d77
f3dc1a540a91e4b1
f0e419540cd6e84e
12baea7e1009e9c9
1436ebda14d712af
10c01666ecd1ea5d
1981f2770fbd18e9
f554e436e44d0c79
f68fe35ff692e316
df0505d5f817e09d
2086fe0005072157
2415ffebfe07de49
0447dc63235c022a
03c41f122030f9d8
02641f461f18fb60
e25cfff0001f1eeb
fe681dae1e1701ed
fafe1c220336e2ec
f8eb1ad5fa3b1bed
09aee58e09c4e4ce
18410b9319eb0ac7
f1da16c217fd0c61
e9f5f0030e11e937
ec5113c1114cea4a
149dec831419eb47
1628ede8ee95ea6d
e7360fbe0f3e16d8
1838f30219bbf297
1b60f4100b5e1b1e
1b78f6f609e41bee
07851d53f6e2e3ae
1e0efb6a05ea1e80
fe28e100e1690485
00bfe027e0ae0116
df24fdbae0d1feff
03dadefefe53211f
05b1df93053adf64
20de08fcdef1f9f1
df52f5f608f1dd87
21310bed0bccdebe
dea5f22720660c5a
f01220c60f5de053
1ff31243efb81ff6
e08beb191f82144e
e1ade9d1e0e6eb24
f311fdf70c5b0125
f537fc07028bf367
f6c7faab0405f659
088f08370727f6b5
f9edf6c9f73c0790
fb37f48ffabcf528
fb60f0eafb4af320
f074018803040d00
009fef0d00f50f3d
120f016feefb0053
eda7fba5fe291281
ebcafb76ec36fac0
f7e414aae9a0f902
0939e8a9f6ca1614
e758f4c608fbe8df
e87df2310c63e6cd
0f90e5fce635f147
e5bfee671a4310cd
13e3e4bbe51cee66
1af61606eb7f1abd
1ada1734ea471a97
18f2e4bce45ae744
e4d5e58be5bbe761
e5b5e46d1bfae494
1b231d4de4b6e32c
e0b119d11edae634
202be6a1de5e1a1c
18aa22b4df38182a
e829dc272327e833
e957db3fdb8c1818
dad11589e922dbbc
14ea26aada481392
188ff87bf6e3e825
f7ffe79de94906f9
05e118e716effa6d
fabae720fa79e743
e6b30263fb59e6f9
fdd9e67de6a20418
17e7ff3101f818be
e6be00321a31ff5d
fdc8190e00d9e645
e71cfe36ff3b19ab
fcba187efd6a1998
0556e72efb62181e
fad01888fb8d1951
e77af976e871f9b3
18ac079cfa2c1858
e977f703077ae89e
f676176af77e1636
f6371689f660156e
eb26f4260ad3eb11
13aa0be8ea84f574
127b0c5913bf0c1b
11d90c07f2d31165
ef1af22eed62f3f0
ef47f199efe4f1f2
0eb2f132f11d0f4f
0de1f2450dfa0f70
f3d8f0d40f54f2ac
0c200f4c0bab0f6b
09cd0f03f0260a36
f78ef022112bf69d
081e0ecc0f71f781
062b10390fb5f807
e277fe45e247fe9d
1ccd0467e274fc5c
fa581b76fad91c5d
1b0908f91bff06b5
e5c8f5860798e4fc
e6c8f3f619450a53
0da1e79f1ab10d13
17fc0f120ec3e85f
10e2eb26e95ff03d
11f6eb52eb07ee19
ecb7118d129dec59
1319ef07edb8ec88
0f5713230f8f13b9
155cf2f80e001486
eaa80bd2ea860c58
f505ea0b0b1b1577
f8b0eb0408db1613
eada05d8f8fdeb0b
ebd10439061f14a9
036414e414bdfc59
132dfe89ea8f028b
12fe0014ed820076
ed5cfe30ee5effa4
edfefdba0276eda4
04dcefdcfc101024
f1d1fa2705abf075
f9b30cb90cb006a2
f8710b63f9fb0d45
09e308edf83c08ee
f6c4f712098bf6b7
fa29f6d9f5980642
f584047af9fef722
f680f33ef2800988
f522f1f2f2c60a5a
0eeef4bcf54ff28f
f4dcf1acf0a50aa7
f4f1f12d0b460ed4
f4fff1b7f3f3f19d
0a730f490ae00f68
f0ca0ae2f1d70a61
f6ddefe9f1680960
0f4ef7c209c50e7b
f6b8f0ac09760eec
07940e3a087c0fd2
083c0d9a1004f7a6
f8cbf08ff1df07cf
073f0ec706460da2
05d60decf29b05e5
053a0d24f21506d3
f31805320d89fb41
03610c4df47b0467
0c1cfd70fd23f391
0ac0fed4fcabf405
ffb5f5cdfeb0f4b2
09e7003df6f4009e
093c014a0aa30159
fd05091d0147f681
0210f8ce08b9043b
fb8305cd0771031f
03e1fab5fa9f06fb
fb64fa4c03b30535
f8250301fb60f8ec
0802fe64f78602ac
081fff6d084effa0
11b90d2def3af3a0
10040ddaf36510cd
0e360cd6f2f10f1d
f308f234f1e10e2b
0a0c0d140bbff52f
08b20cd00a270d7d
06250b5507e60c4a
0a9efbf6f8daf420
01c50a49fc35f401
f59500d30a26fd66
08c90059ff5cf5ba
08f102f5088801c6
0330f8fa076e0418
f9b1060504b8facc
051e0912f948065c
03a008c2f6c20504
f50303f902b6098c
00ef0cc5feb7f513
f2f60026013f0d6b
0191f20d0e09005b
02d3f0d90e9e0208
ef63fc29fc211111
fa511257fb04122a
f6f912d3ee71f8b5
08dbec59f5a31377
13e30ad7ec6af608
ebeaf37e14f20c42
0d18ea6614300db8
efe51559ec24f1b0
ee651539147c1054
155311edee9a157e
1480eb661606136e
0956135c1477f4fb
144ff671f6bfeb61
eb3409f808a01654
1467f8871531f7ad
f759e9f1159cf752
1761f867f90ce872
071116f5e91e080c
f9e3e8b7069c17c0
e94005a01746f914
fb0de723e8fc0536
e955048de7d80602
177ffb27e83b03a9
e81e012ae87102b9
fd36e7dafc7fe793
00b517b5e87600ce
fec6e86217f8ffb2
e845fe71e919ff19
e867fe97e920ff70
028ce9ac170100f1
fc8415cc0272eab6
fb8e1504fc2a1568
fb6a1530eab9fb8b
0565eb99058fec5f
06ecec94071becb3
1413080dece0f94e
12100952f72f12dd
0a05ee3b116b0963
f5fd0fe3f5321148
f3ef0ffdf027f4e7
0c32f1aa0ea90ba7
f1720cda0ed40d20
f2140c8c0bb60d7c
146b0ae713810a79
ec0bf305154e0bb2
0d32eb6a0bdeeb58
eb41f259eb81f371
14130ec5f19c153a
158f0fb7eb2ef10e
ee321568e9e4f08a
eb74ef50f08014a6
ee1e1530146f1283
ef1e14d214481286
12e3ea17ed82150a
ecc014d2160d1255
ebdfeaabeba0ecd8
eb5b1493ebc1ec25
13bdebbb1460ec00
131914d7ec20eb5a
13741556ec6fea87
1572ecd213f9147b
148aed2eecfeeb3c
ec79ea69eb0412a8
ead0140614ebed6d
eb7911631640ed5c
1514edfa13c9ee07
14c7eded128c15fa
11ec15baee67eb3f
15b2efba1119152d
efb5ebc3eb6910ad
efe6ea8af0daeb28
eb390e9bf015eb1d
13e6f12c0f871523
1331f0f3f11eebf6
f342ec7c143df26b
1e94f286f1f7e1a3
21f1f4a5f440de5e
0ad923d12401f43d
255df741f675db47
26fcf9b8d8cb0823
2863f9f32845f971
d5d005a0d5ce0412
fe34d56efca7d657
2adbfefbff4cd382
ff742c16d534004a
2bdf0385d322fdfc
d31ffa61d2ebfacb
d180f870f8c92d0d
2ccd0815080cd2b0
d2a8f50ed3b7f6cf
d431f3790b00d426
d3ddf2410c7fd381
0fa6d534f1032b27
d7afef09102dd685
ed3126c527f812f6
ebf12663274213f4
2436154a25491419
e87222801573dbf1
e7a5202fe971220b
e100e85c1e6617e6
1c1e1916e8021d48
e60ce5a8e6251a23
180c1a6ae87ee60e
1988ebf2e66215f8
ee33e62d1b0cebb2
0f9219eaef2ee58a
0bad1a510d221a8a
dfbfb7e521f6482c
e672b73047d5e32d
ecd8b71c4759e909
0e754683463aef5c
f809b9c9b9f00c5a
fdf3bc63f971bbd5
02cfbde90068bdd0
c0f6f702f9ec4180
0eeac2acf4bc3e38
392f149dc4f5ef0d
ca0be557e81338c3
cd65e011cc03e40d
db3f2e81cfe5ddc3
2934d654d8732d43
d97cd1f82baad6fa
df41cd1d303cdc74
3777e43fe1eacb22
e8fdc5371a9138fd
3eadee7bec05c183
0b3b411bc05d0e3d
071e4516bcb607ba
476affa2fd27b975
04f0b67003ddb6e1
0b20b4ac4a9f0823
ef1c4d140e46b45e
b075e9094db813b8
4e6e1cd6b0d7e677
ddea4e7eb0e4dff6
281db1c14e2625d0
2d4fb14db169d515
b2d0cd0e2fd6b182
c7834c3db3adcbf7
1901fbf9fbaee734
fcbde779e75b038f
02c918ad19fefdf8
ff4ce81c0010e6d2
e82fff290072e656
0204e6d6e7d8ff6a
18560344fe2c1816
e8dafbac17c10439
fadc17860453e98f
ead7fa9bfa2815a6
f7bf1567f8781528
07aceba0f92a1488
f70a12a2f71812ac
ee4ff58feefff52b
10140b18f62f1123
f0e1f4bb0bf0f054
f3e10e61f4760df8
f3100a72f2dc0c5e
f591f1a10e13f421
09eb0dd5f662f23a
080d0f4d082d0df9
05250f53f1560712
fbcff213fb71f1b9
fd9bf197fd4df1a7
0f2cfe98ef860272
0ea6ff58ff760efa
03bcf0d60f64007a
fba50e65fc820e22
fbe30f1df135faff
069bf1370dd706db
f7f20c420da30755
f6410da90dd309a5
12400daa12500d2c
ed70f06a11be0f62
11e9ed9f10d8ee88
ecdeecf8ee6cee5a
11d914b1eb931309
11df1695ecfaea4a
e9701230edf3e7f1
ee1be609e71411cc
e605116b12a519ed
e29f116311321c40
1c9befcde2dc12a4
dfe2113210dc1e76
f072e080f012dff2
de6a0fdcefc3ded9
2420f17a21e8f070
0e5624aef203dbbd
0da5249df2a8dacc
24cef41a0c9123c7
2689f475f55bda6b
f64ad880d9bc0ba8
d7c008a427c5f633
d83c079c280ef79e
27c3f9bf26b0f93a
29b0faa006f4292a
02f228fefbbcd678
27c3fddf031c292e
fe8ad7aad628014c
0187d80bff33d7ff
d840fe400154d816
2750046efc9b280d
27b0067a04f1d827
06b9d97127020602
de36fb5afcf222be
dd4df8c5fa6822ba
08d9dcd5dd1ff751
dc67f2d1f4dd2235
dcabf19122990dab
dc6feeaddeb5eff7
239d13fd23ec1266
e9f42268eae323c3
df48e75ce8cf2213
1ab4df34224c1b46
e02be48321661c0a
1f391eaf1f851efd
1e3322571f80e13c
e3f7dc25ddc81d84
1b1625441cb524f5
18fb2627d93819d2
17e92825d9021812
d62715c92853ea97
13b72a23d60212f8
2bc3ef5ded25d46f
2aebf197f0d3d40b
f336d480f1fcd3b8
2c87f5c9d3280b20
2e12f84a2e3df815
05412e3bfaafd3e3
fda9d2672f02fca2
00812d232cd9ff23
03abd3f1fe2a2c74
d54cf9ee2cb00496
f7d72b01d690f8b8
0bccd7bef66729f7
0d71d7a10c81d88f
10e01806eef7e9c3
0f381954e6990fdf
0d651b99e6100f0c
f493e37be4650cab
087c1e4c1c91f4b9
07db1f6508041dca
053c1f4e05d71de5
2027fd6dfb66dff6
004621fafdecdf9e
de5dfe5920f700bf
225b0331038bde65
22bd068d236a0404
07dfde09224f07d5
f43323090a14ddbc
218a0e32f30a2294
216c0fdef055222b
ec4f21632115123d
1fdc15f4df99eb61
e8cd203b1fee164a
e115e5651a16e148
e287e4a71b81e257
e1571c1d1cb21dd2
1939217f1b151eb7
18ae238cdf0318e9
e97ddbb317702382
2646eb80daea1372
d94611a42647ed49
f07ed8642877efeb
0de22b7cd69c0e0c
0a702bda2b98f476
2d2cf8360a082d4a
fa12d2ec2dcdf881
fc80174016ac0458
18b405d4057de851
e816f766f8341882
198c0a40189e0a32
0c4ce6221a170bcd
1a7d0e650d86e722
ef4a1a92e604f202
1190e53cef061978
e74fed0919ae141c
15fbe6e9e633eb19
e6b7e8a9e6a1e9c1
17051983e813e6bb
e921e553e826e602
1ae7eac11a71ea07
e4281520ea71e299
1d98eb82137f1d9b
edfbe131ec55e157
ee69dfddee4fdf2b
20ecf152111e2154
df100d2020c6f18e
dccc0b3cde600af8
dd7308e1f520ddb8
231cf7b8230cf6e2
22caf95e2390f8b8
03e621aefb9ddcc5
02c92233dcd2043a
2196ff4201912087
dfecfededeaffe9d
e0fbfb5b0341dfa9
1d81058bfbb81fb6
e181f72bf8fc1e98
e43ef63cf6871d09
2571158d25cc14b8
dcaee84e24a116ad
19fadf6c181cde2a
e277e5d3e1a3e58d
1af31db1e4a11cdb
18ce1da0e5dfe229
e0d4146ee8cde1af
ed0de061df9f1427
de9c0ea01115221b
de230ab70cbc224a
249df7f5dce00ad2
dd4304b307832373
ffbbdb8bfcdadc12
dc97fe410086dc58
239804e623070373
f6d723ed0897dc3b
f2a622d80c75dcd9
221810eef15c22a6
216c134a1214dd2e
16f7df77ddd7e95d
df45e5871f9318c3
e264e2581ecf1d57
1d20237c1cca204a
1a702476dd7c1b5e
d85818b226fae55c
16b729e1d72a1734
2d75eb5be96fd497
2e69eccf2e4bec51
eefccea62f7dee83
0d573343ccf70f03
0ae835e2346cf39c
36d8f76009d936f7
1c4800e601d1e313
1d9a01800210e24c
fcce1ef01edc01d4
205c03800424e048
22c305c1e042fabe
21c1055d20ae05ca
de68f904dea0f980
0695dda707e8de4e
230608f207b3dd11
f5d122ffde06f6d4
23c40a24dbeaf588
dd54f5eedc60f5f0
dc4df4eff4c023ce
23620cf00cb1dc6f
deb1f29ddef7f3cd
decaf1820c9dde5f
df6df17d0cdadf52
0e85e0b1f13c20d6
e1daf1de0f26e142
f0391cef1dea0fd8
f0161c301c750f31
1b9b0f4b1bb30ee9
f0fc189a0feae744
ef7b17a1ef8c18c0
e9dfef3117740f74
14ed0e5ff13e152a
ed6af0e6efac12e8
10fb0fe1ef6ff12d
0f3df24ff1aa0ee8
f39af22c0ec4f1c2
0b170d3ff4f3f303
07fc0cfc08bf0c33
f75a263608bed808
f5472465d977f61b
f34523f9dba9f2cf
0e73dd65dd45f191
ee8e202821fa0f9a
ed981d7aee031e87
ec721c54ec5f1c71
1a1f1489155ce644
e983157d15e7e74b
ec44e7f415841780
11de18be18f9ec37
0ec6193c112a1a06
18bcf2fc0cdd1aed
e5350a791b02f526
07881a94e5a8089c
036f1c11e4310563
e3fc023401ec1c0a
fe5f1cef0029e3cf
e426fc62fddd1c2b
06a7e4811c6a05f0
09bde55f1b000942
e664f3c0f4f51aaf
f0931a69f31e194c
ee041810e623ee93
13ece8b2ed1b1777
16c8176ee88eeb4a
ebcbe7d3165217a6
1afded2914771871
e23811beeda7e341
e0bb0f9310a51e2d
0e841f74e0ca101c
2166f3240d9c2112
1fb1f85df6cee0b8
f9d2e0eee0c207c8
014a1fc02014fbee
00c6e02affb3e1ab
e0b0fd740121e08d
0619e2a1dffffb9f
1f7e07ecf9951edf
e2dff4f91dd709fb
f3551d4b0c0fe35d
e399ef4bf2051c0f
ee661b84eea41c34
135be78dec5d1997
ea131689eae51907
ea97e867e974e778
14871af5e66a152e
ef0be5d11a46ec94
e40a10bae3de11b4
e2350e97e2f30fe1
f4cde10b1d9bf3ff
0aac1e20f58ae0bc
0803207f091d1fc3
064f1fb3dfe20654
fc62df0efc22df12
fe7fdf07fe3ede7c
207601ecde93ff57
1fa90303fd821fc2
06b5df71204103f9
f82d1fbff9cb1f71
f6d41e20e0e2f8e4
0b5ee2061d210acd
f2201d3a1cb40c68
f11c1b9c1be90e8d
e0731a85e0021bc4
2025e5efdfe91a35
1954219219fc21dc
238ae6b82307e6e3
dc6916e5e85cdcf6
da3c16a2241ce95c
eae7dafb2547ea51
262eebc4ec12da98
ee34d93edb0a1376
ee40da56da9410ec
101326d7efa3db1f
f09ddba5db740ebc
2454f2ae237ff1ed
f57bdc6722bff3df
09c621b40ac02306
deb508152146f596
df96069620bbf853
04b41e2ce0470735
03461eaa1f28fbb2
1c46fc1cfd24e3b8
ff26e5ec01b41ad4
0000e73200cc1918
ff5414a4001c1660
fd601444ec09fd6b
ef02fcea12520250
fbc60edcef40fc5e
0c9f05570410f274
0b1404f20cc40566
058ef91809500634
f88004bcf886f8ac
f9850205043307e7
01f70823f96d0233
01e40550031ffe1d
ffe304330364ffb6
fc2600ac014b04b5
000e04660427fea5
ff9a048c0107fcff
ff2603d4ffa50333
00fdfbe50082fb62
030c01e203810119
ff0c02d80207021b
fe4efdb80171fda3
fd69018301c5fd87
0424fdae02ebfdcf
03befea6fe53fc4f
fc00015400f2040a
0429febd0339ff61
04fbffcfff500518
03df00cbfed604b0
fe9904a900b9fa4d
054b01d5fef70405
020ffb5dfb46fea0
026ef950f974ff1c
fae9fcf3fa88fd94
03cdf88dfd3105e5
03ccf95e0455fa27
05df044ff8c5fc63
f9ebfb2104aef8f4
06a904b10659f99d
f970f9fa05de0636
f9610741071af8b2
05ea06f0f91107c9
f8a3f7dd05c50625
f9a0f788f987f78b
e59f0b751ad7f279
e4fc0838f592e496
e49905fbf891e48f
19affcddfc66e4e4
e587ffd5027a1a2a
e786fdc8e637ff3d
e68ffa1be6a5fc23
f601175719c30705
e8d1f33518520a5c
0f09e95bf34a161e
ef0913db15091067
ebb51395ee12139e
11fa178aea0b1323
ee34e69211d517fd
e5a40f90efb3e4d1
e1bb0dbff185e3c1
f484e0f4e1da0c48
dd5f0a0b2051f5a3
f952dc90ddd60870
254ff9ab071c2436
25b3fd0905532655
feabd783da02031e
d6b3ff73d7bfffe7
d562fd1a019dd71f
2aa50485d5e6fcea
f96e2b56055ed532
092ad4d4f7ea2c64
2af90b5bf5d42bec
d424f3940babd3cf
d433f08df2c22c20
ef312b13d3ecf0a2
2a6a130eef842bda
ea670a3109db15b5
0859153d150cf6ae
f6f2ec1eea72091c
083b14cf09441502
14dbf95b06b2155c
05fd135713c8f980
ec4f04cdf9ebec61
1136fb1ceec704f7
fbb1f07505401138
0f86fc06fc81efb9
fe35f1f5ff2af0ca
02480d42fdfff185
ff73f2c1ff3cf3fe
0a67ff8f0aae0042
f5f9ff69009df5a1
0732fff0ff830a33
0126f938014bf841
0158f9b0022df989
050e0164fe6c0548
fc9afe42049102e9
fea0fcbcfe23fdeb
fec0fe52030efe12
fe890333fef103ad
fdae01f0fe440310
fd20fad4026902b5
fc6efac60446fbf4
fa0f03ebfc84fa1a
0711fdf3075efc7a
08fafd7202520808
f66801befdbaf69e
09c9fea5fe9ef5b2
0b11fefffc76f616
2ca4feac2bf5fdc7
d381ff152b8000fc
035fd42f02b9d42f
d55af9e2d49af9b8
296a09faf9112b3f
2a0e0b2cd53ef54e
f068294ed787f1b5
d8b8ef8cefd92789
eb86269c271d1425
e9f323c5270715c7
18d4ddd2e9112319
e52720df217719d1
e165e2d3e16ee2ea
dff51a6de319e26f
2280e730218be46f
17c7245fe834dcba
1317243febbcdc50
2590ef7412f62674
2827f31befcad72e
f4d7d691d68f0c41
d56306f92a1ef664
d40d034d2b20fa5e
2cdcff162dd7fead
2e3003c4ff762cdc
fa2b2d71059ed2b8
2e790a0bf8002ecc
0e90d1e4d3d3f487
1127d3cb0f01d247
d193eb4912d7d233
2c9c190ce9e22c42
2bd71c4f1a32d4b4
1f16d6782a6b1cdb
042f1c451b4afa3a
04031d151caafc56
e11c033601dc1eae
00141f421fceff28
fe5b2079ffd9ded1
fcf32247feaf229f
0415dce503f6dccc
22f2066822450467
f90a23d623040690
dc02f69808a1db3b
f59624b009ecdb24
0d66db8a0bcfdbc5
0db1db83dbd3f131
ef68229a23c80f06
1249dcd711e7dc4b
13d5de6f228512f1
14e3df9121a51375
1fd115bbdf29ea69
1814df9e1fe817be
e3d8e5aee6f71cd1
e586e490e6751c6f
e45718bfe52919cd
e889e32318151c5d
eb9ee350e8dbe2ed
1e10ebe2e1691373
e0e70f17ee20e1d4
1f96f292f1b1e203
e05c0ade1f3ff3ab
092d202df5bbdfeb
1fe6fa0c0752209c
e10201f01f3ffa0b
dfacff6ae1cd01a7
21de0fb2dce6f1e0
207211a6f076219a
1f9d157bec181fcc
e2cde62de9d51ea1
1b961b6e1a2be4cd
18361ec21a3f1ce1
161a219017d7206d
23e4ed18eae0dfca
111425a0ed8fdbc3
d8380e04261ff0ff
2864f568f393d77f
2c19f7852aa8f6b2
faadd30b2c31fa9f
00b42fa0fe65d16b
2fd4029cfe732fc7
2f8f058bfad92fb9
f845310931e4073e
31eb0c69cdc7f685
f0ca323631f90de5
cd7ced5a120fcda9
ceeae9ae14ebcda3
e683324b327b1863
30171deb30e01b56
2ec91f75e1102fb6
d1d6db902f7e202e
2596d254daea2e0a
d7e42b5a260bd34b
d60cd66e2936d55c
272b2c59d47f2851
26132f532dedd975
30dcdc6824fa300c
dfebcc99321edc40
1fc0da18d89ce3a2
dbfcdd1eddfd2629
222b24b52310dd48
ded8d756de40da60
d6631e11e058d762
e333d43fd5cb1cd3
2d71e6131b5c2da6
cfd717732e79e7ed
13ac3282ea10cea0
cea31065127b3285
0eae34120ffc32f2
f4f2cc140c833403
079934fd091632c4
cc460586cbe2063c
34f0ff4a02633475
c9e3fe0dffa6cbf4
fb2434b8fcd43572
f80132cbf969330d
cde7f4d309ddcc0b
31ec0e18cdc7f3e9
308f0fc33096102c
2cf413daec372e9d
d364e964d2f5ea55
d64ae60ed58ee706
1cb4d838e5a02966
1ebada9626721cd0
dd2ce0061e9ddced
1f5823f020e2208a
1c2b2539dc3b1e61
e72cd96c250ae57c
156a277e27d4e8b6
13c0286a281aec44
e6dbf559e7adf681
18250ca9e7a6f30c
f27f16bff24d17ad
163f0f7b17080f32
ed2eee1c117aea50
ec7debfd148911bb
14f2ee4212ea1504
0f7b16d9153aef00
1830f130f20ae738
1a70f4a6f3aae634
e5f608a61a4cf4d6
1cc4f79ef6e2e514
051c1cb806651cc7
1c97fc2704e21c76
e2f100b9e251029b
0247e0cdfffc1cf0
0279e17ffd5e1f14
e10bfa05044be08b
e15af694f88f1df5
f5671f9b200809b6
1dc30c4be0eff4e3
1d860f34e19cf2aa
e293ee41e30aef9c
e41eed84120fe2f3
14a8e558eb3f1bd3
e4e3e8151566e4a0
e77917ef1a5317bb
e58e178ee633184d
16921c78e48f169d
ebd6e1561d6ceb52
edcbe0c9e227143b
defd10b1ede9df81
06ae1c341cc5f84d
05101de01ceffbdb
e220046e04f71e8d
02781e3a1dccfc90
01cd1e77fc8fe19b
004b1fd300a01e20
002de1fd001de09f
1e1001f81f9c010a
fc441f081e640300
e112f9fc04e7e217
f9a61cf4080fe17d
095de24707ece2ae
09dee324e29ff6a1
f4c61d221e0f0ac9
0d98e4fe0cfae47a
0e69e4c91b080dec
0ea8e66a1a6b0fa9
17be1188e716f076
12a3e8931822128e
e9f1ecffed49177d
e9f8eae8eb00157c
e8b91383e9681282
ed6be89d11f81874
efbbe767efe0e7de
1948f224e6640fb8
e4810d35f2b6e47c
1c6bf66bf3e4e524
e36c088a1c7ef698
072e1d7ef7fbe37b
1d38fc72042b1e31
e01402241ef8fcd6
e16f0007e11d0003
12aef5a0ed0f0d6d
13e0f6980a2213aa
13f7fa4f08711571
ec040582061b148f
1416fdfafd45eaf5
15a801581577fff7
15110401156c0250
0421e9f9e976fae2
156507d9ea7cf854
f57e14e40908eb14
0c32e9c6ec28f53a
0f8cebc00d1fead5
eccfeecb10abebe9
140a13f8ed52edf8
146aeeb2122a1354
1718ee8411b516ab
104d1a2f18cdef25
1b02f19ce6d71071
0db61c9e1b17f1c3
e1830d97f23fe237
df500b08f4fce0f6
093420101fc5f53d
2052f918204ef7d4
2309f955078821b6
dc9104d92268fb6a
fd31dd0d036523c5
015423b2fe46dc56
dccfff47004edbf4
241f022bfd18247a
230802d002c1dc5d
0678dd5022e9057d
dc2df835071edd5a
f5001a8c1be708f9
19bd0aa30b18e560
e74af334f4da1800
16360cae16d40ca4
0e27e9d116e20d26
13ca0ca20e7feae7
ef86138aed05f157
10b2f02cefaa12c6
f178efb410470fdf
10e5f175f1eeeeee
f3beef86f39cef38
0a3a1058f682eec8
f74befa5f7f5eed5
110cfa70108bf865
f04a02a0fbadef07
0f70ff04029b0eab
0165ef73ff94efce
0263f00f01e7f02d
0f2d0553fbeb0f4b
f114f8a20ff804fa
f1c1f77bf180f8aa
f3e5f42f09bcf3f0
0a4b0c510c580cc4
086f0dad09780dd0
efd208680faaf676
ed7907bbf869ee93
05971209eeab0687
fc54ea6afa53ec37
fc81ea2b1613fc4f
01af172dea2801dc
0020e7fae848004c
0248e874e74efd5e
080df8a707a9f6d3
f5eb08ad08b3f7db
f85bf611f761f507
f495060df4f40718
0d0ef976074c0ba6
0d70fa9ef4500648
05470d9ff14005de
f090054a049e0ec2
03ff108710d7fa9b
01f60f860fd1fc0b
fcf5ee4f02f510c5
018411761288fe0a
ef2600baee0d01ef
fed2120aee65ff3f
0104eedc0065edb5
12d00220edddfefb
120d0369eecdfd43
039feecf11ec02fa
04a0edf8ed81fbf5
ef95faa7fb1a1192
fa270ffd064bef5b
f8f70fe5055bf027
08b4f0e408ccf0c2
09a0f2d80e3f0817
0d360b56f1a5f7bf
09f6f31a0bc50913
f44cf5f4f57e0d90
f4f2f550f494f4fa
f61d08cdf660f50c
0ab3f7c7086c0b26
0b13fa41f945f501
fb8ef4240c0dfb2d
ee1ce982ebf31415
ee9ce8cce9891237
1957f0e5ef76e6d6
f176e628e5590ee1
f3ebe5630d301b34
f6b3e51df49de3ab
07cb1b8109ba1be4
e38806d2e1820804
fabde28be3d90595
1d51fdc504c31ddf
ff13e0df02d01eb6
fe331eb9009e1e4a
fd0d1d711e270209
04f0e1c6e2dcfbc2
f7b21dc6f8cc1d94
f5921d04e1b7f8df
f47e1ce6e383f5bd
e47df2ef1c950c83
f0471be5e3cef1c2
1ab210d60fdde675
19a312fb110ce508
131ae824121ee7ea
175f1537e8fceaf6
145f182b16981544
e55e13f218e8eb26
1960edbe12de19be
e48f104111a419dc
1c84f036e3b80fb4
f2b1e2650d9f1ca3
e29309b1f550e0c0
203bf671e0590a0f
207ef8bc1fddf835
c15009023f02f530
c1eb0455f8fcc13c
c3c500edfe47c3d7
3a0a0482011ac562
c86bf7aff96638b8
c9f3f489c85af518
cc94eed2cb09f255
eab72fdf31d01314
d3cee7462d87174f
1b78d704e5082a40
e0ec25b427d31e25
dd83223ddfd8241e
1d792641dc461fae
e5c1d70b1b9a268e
d651155be8e2d578
d3d90fb7ee05d41d
f4aad112d3a50e91
cf4b06a33005f7ab
ff74cef0cedb045d
32a4029eff8f32bb
335e07bcfafb3387
0aeccbb8cb76f64e
cbfbf06fcac7f23f
cdb8ebc21234ccd6
33431963cbe2e87c
e15f32df1c62cd6c
22f7ce17e12732dd
31c02656dbff301b
d0d0d6282831d06d
d49bd2c3d55d2d31
cf59293bd5a6d0b0
27b93415cbf72935
e49af792f7ce1c44
f7441af21a79080f
0818e5e0e671f859
f71a16fef96d1869
15a9075bf92e156e
f871136112ef07b7
eec4f8ec0590ed74
0faf05afefadfa53
069df347f9960f84
0c44057a05eff335
04aaf7360618f4ca
fb11079f04e0f794
03cff9cd0346f95c
03bf036d04eb04c5
feb2fe1402c6fd1c
00130111fe03017d
fff70263005d01cd
ffb40448007702bd
f972feee026dfb49
08bc02d6f7f7fe1f
0a7c041808d60278
0c6b0533fa7d0ae1
f1bbfa3bf227fa39
f03ff883f264f9dc
0795ee9ff92e0fb2
0974ed6a12910999
ec63f4f50abbecbf
160a0cdc14560b82
16ab0d7df3091723
e890f0a40e1ae846
18e50f910f90e6f8
1b0f10c71074e7ae
23d11cd1258a1d2a
ddbbe16d23131fd9
2065df832109dec3
e334dc8ce07fde7b
1b6323ffdd2a1cf6
1967253be6a5db69
d9531515e91eda80
ee02d8a0d86d14b7
d7b50f7f11c72749
d7190ca10e6a2780
29c8f74ad6eb0b47
d6bf079707e52953
fe20d738fc6fd6d1
d8eefec0ff59d787
260e04ac291c03b2
f79e26a806abd839
f3dd2681097ed8b8
24930e0ff29d25cb
22dd1207111cdba0
14cade4edc51ec87
e02ce6aa229e1758
e181e3a920041aba
1bb61e741d091d63
19c520d9e0181b6a
db421700227fe90b
14d22710dade1624
29caeeaeec18d834
2bb5f0752a4cef5c
f3ecd3862c16f19a
075c2facd1780ada
051c329a30ebf82f
3183fe0104263322
f2b70889071e0b4c
f24805fc07b10c35
f925f1cbf2b6069c
f19c05fa078a0f5a
f1dc083e0f43f865
f1a5084ff182080e
0f46f7fa0eeaf724
08ab0f43087b0f19
f08f098d08ce0f0e
f753eea70fa0f758
f092092e0ea9f7dd
0fe0f6dc0f0ff759
0f03f58bf821f037
eefb08b1099510dd
1014f5da107ef6ce
10bdf5e109bc11ba
1078f6bc087f1083
095410fcf5bdeee7
1102f62e08f11057
f612ef08eebd09b5
f726ef3aee7209e4
ee8d0a4feee30993
f6a1eeb70aed1149
f745ee01f6c0ee5c
11c5f6abee040a1c
eed1090bf706eeac
1210f678f67fed8d
eeb408be116df763
09df1187f82fee7b
116ff88d09011129
ef01073b104bf83b
ef520840ee9a07f8
2adc15cad2c8e99c
292d177fe69f2ad5
24b2198ce7d42836
dd7de517e4e424ba
1ee11b991c82de22
1b6d1e2f1cd01d32
18cc1d2e19da1cfe
1f88eb6ae965e0c5
111d1f5ded16e0f2
e0300cc01e61f0a1
1f01f773f516dffa
2044f9761f0ff96b
fe1bdf411f5bfd11
fd411f9d015fe10f
200f071bfab31fcb
1f360a12f8281e6a
f3361e801e390aff
1d6311e9e255f18f
ec051c131c8d1297
e5b4e80c1693e48d
e6cce4ca1972e5b8
e057180b171c1cf2
160e22aa17881fda
15322456dc4c15c2
ee22d88a120d2567
2ac9ef47d71611e2
d4fb0db12b4ff06b
f421d1ed2c52f2a4
0b872fc5d06e0cc8
07d132a5314cf628
33effa59080d314f
fc83cbbb33c6fa38
