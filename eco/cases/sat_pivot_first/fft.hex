ed710f89105d11df
f01ceeeaf035edb1
115610ac1161efc1
1053ef4f1169ee8d
eeb1efe30f68ef32
12720fd6ee25eec1
f06e12041001edab
0e13ecc9f0d3133f
0ebdebe90efaec60
ebeff1970e16ec4e
0d37eb9deb6ff2fb
14200caaeb2cf372
0bc3eab9144c0d3e
eb48f3baeb80f2c4
0b02eb52f3da158a
f45915730b91e919
0a33e99b16920ac0
0a42ebb609a8ead4
15130949092beabf
0787ebd5095ceb24
077ceae413390907
ec00f98413a8075c
f9d5140bebadf921
054ceba0faa013bc
04faec5aec79f997
0390ec6e11d80522
0403edc113cb04f9
0246ed28edc5fcad
ede0fc9c1246032e
fd7311f7ee14fe22
ffe9eeaffe701284
101700a900031125
0387f2c5fd4d0d85
0af6032cfcd90b5b
0a4303edf50afd4e
f5cffccf099c04c6
fceb0849f7a0fcd2
02eff905fe0107f1
0303fab1f9cdfd09
ff17053ffd410551
036f023b042f01bd
fd6d0129fdd4fe14
012800e2028300a5
0118ffd400300074
fe6dffe1ff6dfecd
012200f6023400ce
02f102c701cefd76
fe3303d303d901b1
fdff047903570239
04c7035702effb1b
045df9ab04ec03b2
04c8f9200424f906
059cf758079304d7
f79af986089d05f3
06fbf589065df579
0ab507b10859f4fb
0b430729f7cc0a7a
0c0a098af74e0c72
0978f330f3c9f5bd
f52e0cfe0c160a98
0cd30bc9f3b2f3e0
0ee70d5b0dad0cbf
0c95f359f3340cfe
0d460e9ef1b9f19f
313ef4ecf3d9ce25
0a04300c3124f572
089a2df430a2f6ae
2d2cf7f62dfdf7b9
05d92ceb05992e17
03fb2ad9d5f5053b
2964fc80fcb2d592
fe55d919282cfd3e
01e0253600b52691
23d700a1ff99dab7
0123de75ff4e23a2
dfdbfdb50203df5d
0335e1bb1ee80342
1c240358e2d6fd0e
e6b9fab1e53afb30
fa4617fce76bfac7
071eea7ceab7f901
1226087414ff07f9
07fceff207dfef81
f85f0e43100e08d8
0bae096ef495f64f
0a620a7ef4e1f621
f4f707a5f5170931
f5020478f9c7f48b
0bb9fced0ba7fb87
0c5bfe7bff91f433
f3eafca600cef39c
0c4f05930395f32d
fa360d3e05b2f39a
f321f6e7f2f3f7f1
0aa3f363f5780c38
0d59f2fb0ca0f31e
da43f8bff81427ec
fbd82614255f06ad
24850529db23fb61
23970219da30fc66
224a0094fdcf235b
de630063de0bff17
1f2fff7100e920b7
031d1ecbfe44dffe
1d8cfc74fbaee14e
f98ae40afa65e301
1adef7c41a44f7a8
0a68191cf74de691
f456e920f55ce71e
e9030d85f300e952
ebed0fdf1402f232
145aef6012c6f04c
120e0feaefba11ca
14bb0ebb104ded3b
15fc0e220e96ebf4
18010b8f16a40c32
f62319450b0be7d7
086ee6b0e595f66d
07bae23e1c7f074d
fb701ed4e1aafadc
e0a3fd4f0407e1c9
ddd1fecddfd6fd5c
ff9ddcef21b40164
246cfe42dbad001b
fbf6d9b8030525a3
27cdfb93fba9d85d
d71306bdfa9fd805
f72dd5172adff89d
0373e407e3f0fcf6
19f6029c1a21040d
e7d4fd66fd1319fb
fe5816bafe25179b
14a802e8fe211557
eb08fe7013d602ec
005eed94fdfe137a
fe3c0ffa015bee8f
fd180f1cfed20eda
0d2b0189fd640d9a
fe030abd0d50013c
f775ff290a3e00de
fe040774f733fda1
065901610671014f
feb8032e0136faee
00d0fdccff6903eb
fe31018fff47ff91
005eff24ff2bfe71
0346ffdcff4bfd0b
00f6fb0aff18fd74
ff51f95905a3ff47
f6d2002a07dbff71
ffef0b3ff5fb0091
00a7f2dd00f40ca0
0140f13cf15d008b
fff8ef2e0f880192
00efee2112a60190
0139eb87eccfff07
e97dfdf515090147
fd4c17bae89cfcc6
02b3e621fe6e1944
1c3b0269fdfa1bbc
1ede1042e1e3f18b
efab1edbe0b8f068
ef4a1fd4119fe10f
13cfdfe3ed2420b4
defdeb4f13fbdec7
21851695ded4ea34
2086176815d9dee7
dd2fe7c3decbe9b3
e6fb21abe6292229
dcede55d1981dd43
e4842272e562227c
e3b22190e4112203
e1a2223cde31e32d
1e22de1c1db5de55
1f88de42dfe5e191
21ec1e3e1f5edea8
20aa209a2082dfe6
21fbdf9fde57deab
e018de56223be0af
e032dca8e030dd5a
e109dcfd239ce184
dbb61dc02487e1b3
e332dc02e2c1dacd
263ae36ae371dbfb
2555e4f11b4123f9
26ace45e1b1a2562
e717daf1da921a56
18982608261ce710
2685e82bd989196f
261de9c925e6e9c0
eaa7dabf16642550
253eebb8db14140c
f3ab06ad08a90b91
f8caf328f3a80796
f788f5c4f43507fb
f6fe060cf5d90763
f90bf705f94bf68d
f917f7310882f968
f89e079c07e1065d
061206cef99e06b6
f9a0fa80f9f5fac3
fc4d051b05ce0570
05a202b0fb7bfc91
01befab804ed030b
036e014afe2605c6
009c033a0016fc70
ff98fbfefefcfc44
fbeb01b7ff12fc98
034efd1efccafd28
05d204180425030b
045bf96d02ccfb72
fcf405d007640452
074b0449f8c9fb73
09f7021ff823fc8f
fbe50a59fb8a0a64
fcf30b4df5d9fd1b
0487f40d02fbf499
02e7f223f3a6fd98
fc7b0e93f13dfd75
02c5efcdf0ccfdb4
10bd02d1f03efd5e
fda91221fd68119a
ed69fcf1117c03a4
ecabfc5fee14fdea
132001760388ece0
0169eca9ed31ff17
ee40feda130601a0
eff90041113bffc3
f03801caff70ef9e
0ff6fec20eefff07
f2970385fd04f1ae
fcd1f291020e0dda
f33704bb04820c8e
02d70b1f04400b6a
f68d0693f65e0596
f962f77c0561097b
06cb080706b10807
06caf89606d30665
053cf666fa8608a2
fbfd096dfad40936
f603fcb90380f62a
f56ffdfffd490917
f43bff37fedd0abb
f35b00fff48bff9d
ff14f266ffcb0bdb
01970e9f0dd8fe30
04460dcaf22102d9
fb69f0990fc1fcdd
0fbff8e106b40fd6
1027f95f1015f9ab
07d30fd9eed70685
ecd0083810a5f7b1
088b1261f7c1ed45
ed520994092d113d
135ff5190b1d12fb
0d871229ed6d0c59
e267094d09671dc5
f798e33cf7bee458
08611b311d1cf7ac
1d3ff83d1d03f8a5
fa14e3b41cabf96b
05b51b49f909e327
e4b006cc1c14f9f6
1a34fba4e5ca03e6
1aa4fba21b19fbf3
fcb0e69819f0fca6
1929fc61fc98e64e
017418c8fdc4e6c2
16defc9401f217c2
ff08e8f6fe75e94b
15a1ffa3e9fa01f0
ecab005514eaffb6
12af0007fff813b0
11e001ae147a00c2
ff3611b2123d0143
111c001c120201e8
0fd2026efd690f9f
02e8f190fe260f2e
f35bfca702fff207
0c940350f2dcfc7e
0ae9046303cef536
095d04ebfa630a93
07eb046bfb710977
0734056a043af786
05bdfb57fa5106bd
fc98fb660683fa7d
04500644fd01fa31
f90d017dfd50fa82
ef11e8fd11861766
1757f0430eda16f2
1791f05de93f0f0f
e7d70e851721f181
0de2171ee8da0d24
f4a7e89d0d021728
f4e7e83be7b00c4e
09a118870a5b18bb
17eef62a17cbf651
079719a1e81007a8
174ef9ac1708f928
1838fa281624f9ea
163efada048718cd
e8ce0384e956032e
e8b7033f03991671
fe2ce958ea640162
001deaedea79005f
eb33ffadffc714df
fde71329eb8bfd27
fcb613f8fd3212e8
faba139cec87fba5
121a0528ecc2fb06
f9a010eef9fb11df
f048f7daf94f1047
f055f819083df0f3
f17cf54609a3f165
f69b0ce70df90b4b
0b32f3eef305f48b
f541f3050a7d0cc9
f6f5f27ff528f1fe
f0b707f10e93f6f9
f877f11b08ce0f08
d6c6d4e2d50f27fb
2a78d61cd6c6d5d2
2bd3d4a1d54cd4dc
d2a8d34ad3d9d529
2b5dd2432b01d147
2d24cfae2e3e2be6
ce4cd3fed3ba2f48
d4e33247ce0ad5b6
2c12cc662a57cc9b
cbddd4bbd3b43432
d42435362ab2cbc6
35ac2af2d4aa3600
d53d36c5ca25d67d
c880d59a37112b43
36bf295b378c2a7a
29a4c79439b82a12
d6fd37d738c529c3
c6a1d83bc7ccd77c
d8173903d86a37d0
2651c6fdc7bfd7dd
c6e1d9a339ce25d0
c73eda72387626a4
2353c6d92663c6dd
239ac6ba38b12429
de8738dbde403958
dd7737fb37b92275
2018c8de37c71fc9
e13e358437012103
ca23e105378b1f9b
1ca2ca2c1dcac9cc
35441bc6caa9e455
331b192134a91a0b
111df36bf42bed29
f2a0edf4edc10d2f
ed660e40121ef152
f0130fad10fbf101
ef40119eef75f0fd
0f3cecb81016ee52
f21d1451eba6f25e
ea5ff2d713e00dc8
f396162816fb0d95
16eb0c4316470bf5
f4671951f3c018a6
e551f58719550b29
1b02083c1b340988
07dbe4a91b5d091d
08d5e3a7f8321cce
facb1d3bf7f71c11
e13bfa7f067ce2de
e141fae5fa1e1e58
e047fd75fbb61f76
df65fe37e060fbcc
0172df22fd4320bf
fff6227021380196
00c623badf1a00c0
fdb9dddd22bcfec8
23f2fd82025b2207
250dfc432432fb08
04962524dba60336
db89062d23dbfb07
06e225a2f9c6da70
d93707c7070c2568
2541f5c508a72543
0a30249cd9b408f6
fe3ceec6ed880134
137afe6011eeff18
ece5008501cf1345
01f711a3017b1147
11b9fe4701d9121b
ee2900ef11dafece
ffe4ee48024e10a6
019811c6fd9befb3
01f9106d0136106e
1076fe8802100f3c
025b0f870fc7fe71
f1e101210efdfec5
01950d09f169023d
0dadfdd30c8dfd97
02bd0d91fd5ef254
fddff2b3028a0d76
018c0b76f44d03bd
02d80aac02980b34
f56a02a404350a5b
047608b4039709af
03c50863f7390407
06c4fc0af8400400
fd93f9f90805fc2d
040105e1fce1f911
04e2054c0525fbad
042e03e4fa2202b6
044f0431fc2f0421
046b035b0259faf5
026bfbc9fcbf04d7
fb66fe7800e3fa81
05f00016fb9fff29
ff6e053afa820088
efe4f13a102d0d69
0eb0eff410970f55
1019eebdf16c10de
eda010be106bf011
10b41284ee0c11ac
f000ec8a10f611f6
ee67eba3ec2510f7
10c314eb116d15ab
1574ee4414c8f06c
120116d3e9e6105a
1793eea3167fee71
1781eeb317ffee63
1821ee2d11fa17e6
e63a1070e78f0fd7
e671110d11781a48
ef2ce4f0e70910bf
f0efe617e56d1069
e4c00fec102a1b28
0f3e1a50e4260f72
0e6f1ba10f261b5a
0f071abfe49d0ed3
1a9af1e6e5470d77
0da51b2f0da11bfb
e5340cec0c881b16
e4270cbdf329e4f7
e3f00be6f51ee50c
0b2a19e01c2df333
f500e450e5dd0b29
e5150ad31a25f4cd
e6660958e6500ae4
09531917f6cbe6fd
e74d09031878f5ec
ed7a0e420e6d1357
f33ded8bee030e5d
f2f8eec2eda40dc2
eefa0c1aef380d2a
f61eef52f4feeecc
f5f8f1180eeef53e
f09d09cf095b0e11
09320e30f1e909d3
f7abf3f3f79ef24e
f4ca063606ab0b03
05e80ab2f977f57f
0975fb9706480932
04640828f7320566
f933041f05fefbfa
05e4fd5a0599fd65
fde2fc660548fdd6
029103b7053afe92
fd7f0045fd1fffef
ff7f00c1fffe0276
00aa001affffff39
015ffed7ff1700eb
0254fdd6fecc017a
032c037403040342
030e0690facb02cb
fc64f8b6fcc6fa5e
fbedf84ff8cb043b
05d708dff72f0563
f983f5e7f7100504
0b51fa41f48d05bf
07570b35062c0bec
f23706ad0c30f7fc
f12e06e2f1d3081b
f1faf8baf7c70d5d
fbcd0f2f0e5f05c3
0f58015af1f9fd37
1016fe1ef09c0024
0fadfc17022910b9
ee950767eed40516
116cf6ba0887131f
0b1112a7f4dbed71
145af13ef236eb56
eed9ebfdf037eb87
14aeeca8161bed95
15be152aea64e944
e70ae8dee882e9fa
e8531ab7e5a2e83c
e81f1cf7181ce316
17e2e02e17d4e1d0
234e18aae73820c4
24791a2d1976dc2e
26591a7f19eedb04
26911a7f27bb19af
e4d02afe1a69d5d1
1ab3d449d4b4e5ce
1c63d2772ccb1add
e3d82f56cff9e43d
cdc1e48b1b5bceeb
ccdbe329cd0ae48a
1c39cbe333ad1c6d
36b61dc6cae2e386
1b76c912e3a23714
377b1d571c6bc859
c663e3831c4dc61b
1c60c560393d1c3f
0a21159916b6f6f8
e9470aa9ea100b48
1529f487f4feebfc
f3f7ed93f3a6ebac
ed530c3ff434ecee
1175f205ef270d65
0f2b0fd7f1adef05
f02bf17b0f440f66
efedf239f068f0d6
f1fc1202ee93f315
edc1f4cbf32410a0
09d0ede2f5fc126a
ed9bf7df0b22ecf4
f7561242f71514c7
ebdcf87c144c0862
14bb069beb74f980
eabefbb40548eb0a
ead8fc66e928fbba
0247ea2dea2ffd11
ea31fec3e9b5fead
e8380032003de9e3
00bc16d8ff5be965
1647fded0135170b
e817047f1662fcb0
e89006c404251771
e77d0647f945e833
e8440764f848e932
e9b007ba087a176e
09cb17f5f628e730
1774f58209d617a6
e72b0c6f18fef4e4
f330e916182bf337
d673036b2970fe00
f898d75428cffa0b
f77ad7ac07cb274b
0beb288bf580d874
2648f28e0b4a273a
db420eba2521f0ad
da58113c1020266a
24a4eada248aedce
e982dac0eb6cdbd0
23b9e739177a2310
e4dcddf2e590dd60
e357dfd9e4a8df0c
e029dfe31f96e1f0
21e920331ff51fcb
21f51de31f0adda2
e329248f248b1e2d
e54e270825261bae
28501a901be0d848
1873d4f12a3418da
1754d3fe1a14d45e
1622d1562d51182b
cfe2e95e2ef91511
151ecfba14c3cf9d
31eb13911470ceb8
33b912d9eca73367
342a1104ef84346a
0f7dca7dcab1ee99
f185375d363c0ffc
389e0c52c810f1d6
39690ce738410b8b
0b1fc71df3663a22
3aed081fc466f674
05301a4a18f9fa83
e820045e051217f6
ea6704af044c1674
046613ec03c8145c
eea00372ecce03c2
ee47034dfb4bef2b
04930eeb1069fcfd
0cf6fd9804740df8
f5e30355f4150489
0347090b098dfd55
087bfcbff6d602bc
fe92fa2806cdfc51
04a9fcc30316051c
02bf01e1fd3dfb95
fdc2ffa8fe18fede
01fb0311fd260076
fd5cfcaafdd700d3
0330fb6a03f6fb80
fa62fca8f94ffd41
07ce02c003d4f826
0384f63efddf0935
04c7f3c7fca50a8f
0ce403d60b8b0231
0d3b0475fc0f0f69
ef06fbb6f057fb93
ef57fc87fb8a112a
12d0044efcdf121b
ebbbfc1bfc2e1518
035fe937fafc1576
157c041e1499044b
fb57186f03eae936
fc6018a8fb08192c
f8371c1d1df80818
1c6b05a30693e489
0459e3e7fae01c7e
01dfe53bfbe61c66
02e7e4f31b3b0419
ff571a21fe9f1ab9
ffaee4d619e100ed
1898fe48e5b90311
fd72e88ae77002e8
e8a804a0e93f0357
f9a2e84cfb46e908
166cf858e8700674
ea4307d5e9c1086b
08cc14e2ea4309a7
0acf142df569ec0d
f386ece2f4b0ed12
1142f25c0c4711c5
10b0f0faf313ee19
0fe0f0c0f19deefb
0e91ef4b1108f0e6
122e0dc6eedff167
eebef43cf22710ff
ef03f43b0c8aed64
14450a6df47513f9
f6a71457eb5ef4bc
f7ea15a6f7661554
e9e7f92f0866e990
0608e8a8f88015d0
e6e5fb05178804fe
03ece58ae6eefa8e
fe07198de672fd54
e545fe810101e52b
d6e60d3c0d8c2912
f2b8d6a0f425d591
0cb32a752be1f3f1
2ad3f4152b26f2fc
f497d2e92c8bf3cb
0bdf2bcff3b0d404
d4f40b282bfbf3e1
2d6ef65cd3890a11
2bdef5ee2ca5f4c5
f6d8d2882df6f4b8
2bfff489f641d22f
08da2b44f6cfd355
2c07f7730a032b7b
f7e4d2bef783d45b
29cbf831d54807f8
d622075a2aaef7de
291ef9260716297c
28dff9cb2a6cf9a0
053a279028aefa44
27b9fa6d27a7fa57
267cfaf8052d26f7
fabedb32046025d0
dc280388fc54dca2
228dfce3dc8c0296
208afd8efc3bdea1
20bdfe5701302074
1e6dfe7301911f37
1e10fe98fea8e2d0
fe6fe507ff5a1cc4
e649ff71fe59e5e7
189c0148e87e0004
ff6e16f0e83dffe3
d9e4fec4257a00c2
ffb1d6e327d500a1
ffdbd557ff662a36
ff542ca40074d366
2d920046ff522dd8
d048fe6e2f4f01b5
cdfb0003fefd3109
34d9ff4332f0fffa
00a3ca53009ecc14
3683010bfe72374c
0108c65e01b7c729
0087c5150137c6e9
00f1c4d73a550157
fda33d63fdef3c4d
ff673bb13d170019
c261fe9500093e5d
c029fea7fdcb3e59
ff4a409e40a301f9
40cf00e3fe284110
414b017b410d021d
40f60162feab4245
0209be99fe9342c7
437700a142c40142
fe88431c42c3023b
fe7342f7bdbffec9
fff04278bc89ffb5
44300188ffd9bcf3
bcd7fecffe6143d1
fe4842ce014cbde2
ffcf4271feb241a2
418f0091be12005a
006b421fffa9be9b
0d7ed7bcd6ddf277
27000c160b91d779
25160c4c0c7ad9c6
0ad8db480ca4db3c
22480a82231a0b44
20c30a71f5222140
0971e041dffdf6bd
e26bf84509b3e195
1ae408841c5608ba
0703e52fe4a4f93a
e6eaf8f619ae072c
facd1623e8b4fa9a
eb1efacc0557e9b5
03e6ec8afc1b13cd
fd951297fcec115c
0f9402dafd7010e6
f1e7fe2dfefe0ebc
005ff40900eef44a
f6a70097f47500f9
08b4fe38fdf4f6c6
fc63f9c9025a07f6
fcb9fb270358062e
0200fad603b0fbf0
003cfae604e30051
fff50683ff1706bb
027607ec07b1fe67
fcdcf68e086bfc81
052b0a110848fd14
f61506ff0ae0f8f8
f6dff439f7fff4b5
0c8bf6ddf3f407ae
0e03f52f0d16f5ec
f3001aca1a8d0ba5
1a8b0b990bece370
0c42e492f44d1bb3
0a6be2c1f6351cd7
093ee17e1d7908ab
f6891f59f6041e32
08e7e11d1f710889
1e8908a1e08df6b7
06f7df9bdffbf71f
df4af8e8df59f877
07f6deb0076edf7e
22130783df2ef900
e027f9cddfe2f944
fb5b215dde3dfad9
fb6b2191043ddd85
050bdd93048dddef
221203befbba2210
225a04360394de5a
21e6035c02b9dd8b
21fa01cc22b70195
fe9e21040202de54
01e6ddf8de41fe7f
0075deaf20490057
007a21ecdef6ff96
e015018f0014df3a
e09901c5dea8022c
fe67dff31ed5fea9
1e4cfc30e07b0269
fbdee0e8032b1fd7
1f3bfc23fa8ee206
e18404d0fad3e18d
f999e2931d4efb34
eebfcd0fcc8b1241
32caedf832abeeb7
cd9d116b11f93129
1173321f1253317d
2fecee6011b8305e
d1e611e62fa3ee39
ee11d24911ab2f7d
125a2c9cee0fd297
13332b0312262caa
29a9edad125f2bd3
11da28de2a05eecb
d93e114e28b7ef3f
10c22602d8c51161
24ccee6a2539ee0f
10a2234cef06dd32
ee99de5f120e2358
11801f4ede7211c8
10751e0111cc1ff4
e31e10ce119f1cc5
0fa51a9311021c4c
101118d9e5ca111a
1717f05be7da1008
efcbe99f15bef046
0f581376eee8ebbc
0f1d10e512d7f04b
0fcb0f3def930ffd
0e9c0c9cf1621048
0e340b020c44f0fa
097bf04df4cc0fa2
f1fcf94a07dcf202
0d99052ff21bf9f9
fbba0dcaf3fafc32
1be6f3e8e3d80ca8
09ff1c15e41c0a52
09031d75f56de2f5
f6a2e2c609031cad
e2ed0803f611e275
1c77f871e3550707
1d2bf983f8e0e3aa
e2fb05fbe3b4067e
04c31d0b05ea1c52
e442032cfbd3e2f1
01ef1d0503be1ca0
01a41b86026a1c6a
01471acde55500eb
ffa9e5d7014de609
00d8e5dae68afe52
18cb02b902c2e73a
192803560109e78d
04e2e896e84ffc39
e95bfc2503cde849
ea10fa98e92dfa37
ec09f9430660ea8e
f7e8141607a8ebf0
eccdf72fec63f857
099dee6dedccf7f2
09eceed6127a0a88
09f6f03411580978
f038f49af5460ee0
0d490c650b64f250
0c8bf459f5520d52
0c1af4340d2cf462
f50cf2740a020d0e
0db7f721f2c608f6
9e1f123f12336155
ec2f9dbf9dfd1323
e9ce9d429f4b159f
9ef816aa9e201666
e7189f38e7359e37
e5b99fa35fe0e73a
a0111b9f1a2d5eeb
1ce85fdca1041c00
e181a17be1b4a1f8
a41720851f695e65
20cb5afbdeaaa2ee
5982dd68221e5a6c
2340587aa6da21e0
a944255e57a9dc1b
54edd9a55674dabe
d978ad6a527bd9fb
27e351275140d8dc
b1272a3bb0a62824
2a004c1429ba4d82
d55ab66cb5fc2a7c
b7ef2b0d4861d367
baae2cd64681d51b
d16ebf5ed352bd08
d1fbc1294215d281
2f203c622ec93d91
2f513939398ed0b6
d01aca70367ecfd2
303f316533ebcf7f
d07a304230efcf19
ce8bd449cea8d358
290acdd6d59932a7
25b3cd032732cd38
edabffe9004011bc
00460f2610e600ae
0f33ff81f09800f0
0dc3fe67f0ef00e9
0d3afe4202cd0e11
f42d017df27a02ae
0aeffb6103000b18
03e10987fbcef416
08c1f9d5facaf582
fa5ff743f988f768
0763faed0814fa5a
05ee0678fa03f83f
f8bff941f8f6fa06
fce006a8f9bffb5d
fd3a080a048df7a7
02eef7e20234f6f2
087e00e2fe5009e0
0a6000a800baf73c
0a98fdf0ffa6f4e4
0ac3fe410a84fe52
03880c00fc77f53b
fb1af4cef4930337
fabcf2280bf7fc23
048f0d63f29506e7
f1ef058bfa46f306
f17f0733f17a076e
f7b7f2550dbaf826
0f1df671f1ef098b
f46ef16e0b190f5f
0fc2f510f597efe7
f0930c39f44bf07d
f37bf0531008f304
0525ce8dcd9cfb12
3165055b32a4051c
ce87fb3bfadb3161
fda52ebbfc1930dd
2e0a0424fbed2ee3
d229fcc32fb703e5
0224d36efcc72c2f
fd7d2abd020fd49b
fe9f288dfd0a2b1c
27df0213fd292913
fe4327ab2754014c
dac3fec725950127
ffe4247eda56ffd0
228bff55213d0071
00f21fdaffabde7f
fe51e09b02162060
03081d32e17001a0
01f01ac802151d57
e5b4033403151a47
03b9187303331943
04a5159de8ec0392
1529fb77eac8041c
fb40ee081433fb01
06b41168fb72ee2c
06d30f410ffdfb1b
06bd0bd9f2320592
07790addf373075b
07cf09730b64f8a8
08a2f824f7be08b0
f8acf9520742f7b4
08380404f7ccfaf8
fe3c08d0f779fd11
0083ff3fff3d0169
02f1004fff000160
033b009bfca7fedf
f9f2ffb004a6014e
ff58068af924fe94
0098f64eff6708b1
005cf568f6a0004c
00120a84ff3c0b90
0e47ffa70cf3004b
ffab0fa5f10dff6f
116b016910df0147
12b600bc128d005b
1491014dfdfd125b
e9f9ff85ea25fe87
e8a0fe68fecf1657
00c1e79fe66afee2
00ede661e733ff45
e4d1febbfebc1906
fdfa1d78e3f4fc5a
fe4a1cc4fde81e14
fd231fe3e0fcfdfa
2176022edfbbfd2f
fd4121e5fc3c2046
dc3bfdc9fc7322e1
dd52fc8a039edcb4
da77fd41026adbc2
fd7624f82650034a
02cfd7ebd8eefd5c
d870fc9027640228
d80cfb1cd854fcb6
fade28da043dd739
d61cfb7828a504ef
e943f1b7f09817ba
0e80e7e4e9b2f0ac
0d51ea5de8f1f267
eb58f328ea6ff1c1
0bf7ead10cadea59
0b4deba515830b9f
eca5f5b3f5f6142c
f6c11283ec4cf5b0
085aeda208f7edd1
ee86f93ef86211c4
fa6e1030084defa7
108c0608f8e81034
fba90d2bf0a9fc2b
f197fd9d0f80043a
0dbe02240da301df
0109f3590cc90257
00550bfb0c8b00c9
f4e801e2f44200e4
03dc0a2001c20b5a
fd51f68bf6e603da
f80903cb0a3dfb79
f83305d30918faba
fa6ef86cf974f832
f80bfa190601f81b
0825074f0951068f
092b05390486f6d6
f613faab0447f507
0ca604c803e6f5aa
fcff0c8f02cbf3c7
f1b9fdc3f352fd2c
0208f0a6fdd80e62
0101f12101f0ef84
1f6ff383f46bdff3
f22ee072e0160cfa
e13c0ffc2012f0c4
e0ac121e2030eee4
e129134fed79dfaf
1d71eac11e4aeafa
e1da170ee9d4e162
e7e3e31917911e81
e21b1af519ac1f00
1cd71d671a571d0f
e3d01d30e3c01ce0
e0f8e3901ecf1cc7
20231b7f21171c51
1ae2dd9220561ad8
1999dbcbe5a923ab
e6192565e5d62414
d8e8e72818acd97a
d775e8bbe813279f
d62ae99ae7e6287c
d561ea1fd5f0e8ee
15a3d3f1ea542c30
eb722d1e2c1e1522
ec712dd9d1dceb66
129ed0143001142b
307611baed623070
308a10ec302511ed
f0b63162ce55eed7
cda2f08a329c0fa6
f2de32bc0e69cba3
cc75f30df1d43396
34ee0bacf4443474
f40d3657cb77f453
3ebbfeeb0068bff4
00a23e0c00093ee1
fe4dc3bdc1df026f
c3f6035ac3210365
0389398bc4630463
f8d3c7e105d338db
36a8f8eec89706f3
ca5508c1357ff871
cb840adacb27087b
0acd326fccf609a2
cfd30bb90bd73007
f35dd0d90d392e57
d4190e93f185d245
0f042a8e0f542bb4
d70d11ad296df049
260beeb5d91b1179
dbce1344ed95da09
ddad14f3dd1612b2
eb34e068de341526
e2bb1561e0d6165a
e51816fee9f5e37d
17d117c3e9f2e61e
15b5e7d7179e17b6
ebbb191d151be6db
ed3e1a04197a124e
f11d1afde49cef64
f4021b96e4b0f15e
f55d1bb91af80ac6
1c560872e435f777
056de2cd1cbf072b
fd481d2a0485e315
e154ff62024ce262
fd23237b0375dd99
dd1ffe07040fde21
dd33fbcf22e401b8
217c039edd41fcc5
029fde3d225301a9
fe38209e01dfde6d
fe1a2272230b0191
006fdf71013ddf6b
df78fdcedef5fedd
018ce0a420ad0083
e07cff1adf8cff4c
e1650097e164ff9c
e133006bffffe099
1ecefea81dc0fee6
1d85fed5fec3e333
01141dfc1d72fe0e
028b1d691c6ffded
1c74fde0fd2de579
fb26e4ca1a58fd42
fc39e605fc78e64e
fc67e665189ffd67
e83d03df187afca4
fc8de72bfa8de813
16a8fb9cfb0be825
1586fb6e05121688
1526fb2a040a14d0
f9daecaeeae4053a
04c6137e139ef930
1285f9f9eed506f5
1107f8b91150f99c
f84ef06006d310c1
0faef894f0b6083e
14a42c1c2d5fe9d7
d43d16fb15db2b51
d7ab160d15f12a0d
175129fb16e7289f
d916180ed87518e1
db441986e710da12
194323eb23e8e764
2164e73c194e2266
e0381b94dfb81a20
1b561dd21edde43f
1cd6e3f2e3251ac5
e254e50a1c22e3a6
190ae3a01b7f1a19
1d851711e2a3e84b
e163ea1be28dea5f
ebbd1eb3e1dced08
1145e0b9e1eeedd2
1faa107c1f750f87
0e45e0850e1de03b
f4341f08207b0d3b
2199095dde0bf4e9
2054091addc5f6c7
f972225ef89b2175
fb4d220fdda3fa63
0277de810425dee1
00b8ddf0de1efe86
000f2205ddf5007f
fe3bdda1dc8401b6
23cdfc59ddca02c4
06c9233905af229f
de1d08452252f996
dc080962df1b0907
0739ee7bef9ff85b
ef15f707f7f40fa6
f72d11950970eec4
f62310ff0a57ee6b
f5211081eedaf5c0
09ecee500a07edfb
f3461266ee07f435
ee37f48d11770c83
f278116212490cb3
124c0e2012cf0eeb
f0ad11bff1e1118b
ee73f1d710ab0e99
118d0ef511e20eec
104ff0f911600e4e
0ffbee63f141116b
ef2d0fe5ee9a0f7a
f0eceee01075efd3
ef90ef4aef100e7e
f03eee7ced6f0eeb
f13aeec6f1a7ed57
12ddf1a1ed290df3
ee620dba0d1e11ea
eddc0cdaf1d2ecfe
13fff43b0bdb12d9
0b3f13d9ed720bbc
0ace11780a901348
ed5e0a5cf4e2ed04
f6d8ec6a0ae01296
ed2808341280f762
f6ceeceeecf008b8
072d123feddb06eb
ed140598f9e9eebf
eb540ba40bfa154a
f56cea9ef410ea0e
0c6e152415f8f362
14fff37b15a3f33f
f33fe8bd16f8f336
0b861830f33ce796
e7f70bf9197ef33a
18c8f42ce83a0c84
17bef3381960f39e
f326e638183cf3da
1a11f38bf2b2e658
0ca3183df409e76b
1a77f3d10cb31a79
f498e4ccf3dde55d
1a50f582e4cd0c89
e4cf0cfd1af9f50b
19d0f4200bcd1ae1
1b39f5051b30f4a6
0b681c181bcbf523
1ad3f5391af7f559
1b2cf5800a8c1bc0
f6bce4fc0a741b12
e4850a7bf594e46a
191df6a1e4b008ce
1ba3f655f6fae58c
1b50f66a092c1a5a
1a21f72709d01a3a
1947f7b3f747e5f5
f850e62c07901920
e7df07cdf813e7d9
18e1f999e87206d2
05e51713e8ef0613
2ffe29a0d060d630
d5f63380ce0dd629
d75235fe28e3cb79
2788c8f4d8433759
c707d94f26e0c71e
3dd52565c4f7d9af
3e06230e2443c2db
bf7addbac162dcf0
dec14253dd3341b1
baf9e0ad1fb0bab4
e0d2476ce0f2465a
e3154923e21346eb
e4b349a7b6dae38a
1984b56e1be0b528
1825b3e9b31be7a9
4f751749181fb177
5056161214e1afad
13deaf4cadddeb47
ae38eea2137fad3d
aba3f06dac86ef50
ab07f10d0eacadf6
f38455980db7aaff
a9b4f52aaa40f382
08dea9b8aabdf501
0788a9ac55d9083f
051fa94f568b072d
a978fd08fadc5782
5601032b0376a98a
ffb1a949feac5730
ff34aa420008a756
a95a03145690fec2
fca3a97f02a05684
000a264a2599ff7d
d834ff7600c22698
d869005d00042792
00f228fc001727c9
d6110025d549ff03
d648fee0009ed5b4
fff52aad2a880174
2b790093fedd2aeb
d509fdb9d4c9fe6b
fdf52c6b2bbb0177
2baf02a1d3ccfd98
02f4d3a02b370335
2bb8036cfcae2c3a
fd612b010481d36f
03b8d3180348d4b4
d59cfba00481d567
2bd304790484d59e
fb0f2a83fabf29c5
28b504432a180474
d7d0f9f2fa5728c3
fa1a2702070bd8f1
f9c8270e0616d986
dbd3fa0dda2ffb0f
dd8df96906f1dc4d
21be067a22d30749
20d406bc05f5e083
e0fcf94e0615e133
1d650697056be181
f92e1bb805f4e328
e6daf84ce502f884
0598e83af9241870
0614e9b40748e8b8
f2ffd7d3d83e0ce2
d7300d5a0c7a27fa
0e7227c0f23dd809
0dac2814f1e5d769
0e132819d9480e78
f0c6d9f4f141d907
0f2d274bd9f10f43
da1d0e59260af176
0ed1247d2605f135
2405f10124aef0c8
0f4423860fe1239b
de670f31224ef062
223aef982236f000
f0e7e0551fa9f0b1
f07ce2200f6e1fc2
0f751f4f10241fb6
e2fb0efdf036e2e2
e43f0f0710931cc7
e4fa0e480f401b1c
e634103ee5b90ef9
ef15e88f0f2b17fd
0e9315df1700f004
0e2c154aea2c103a
f27bec4b13f1f24d
113bf0b50d5111b1
112ef1d810f0f1d2
0ea40e8af0a10dbb
f3f80dc80d3df1b3
0cea09d0f331f421
f6f70d950c1b0a0b
062df3d10b94082c
0c980704f93b0b97
0ef70e010dd1eed9
f3020e02f2570d6b
0b6af40af39ef222
f644f37ef5fff297
f4fc0782f87af4d4
0a80fa20f45c06e2
03ea0952fb8ff46d
fd12f64a03fe0b04
ff7ff5c7ff1ef6cc
f6c2ff3e007bf7c3
031df839f7c3fcef
073a0612f828fcf0
0669fa4d06d205a8
fbf0f786fa3af9a0
0a54fc2ef7260496
f56204220a67fc15
0bfafdc602be0cba
0ea2fe6e0e8afd1c
ffc00f620f8b000f
10dd00af1013ff59
11de0238ffc6113e
0233eca9fe34120e
ea89fd2d03a0ebda
15500486eaaafb5e
169e050a031be959
17080672fa7118b9
18c50859f8ab1985
1b1a07a807c2e482
0984e4d6f7951ba1
e3cbf55b0a98e416
1c620af4e393f435
f3c41ddce2fcf3f0
f0bffcfd0f3a0356
001bf1f90fba0144
ff5ff06b00d70f0b
02af0e31fdc1f05b
0f39fa1703c60ec2
f05404c20fbcf996
f0b007f807700e30
0feef5480f3ff5bb
f47bf191f4f6f13e
0ea0f2380ddf0dd9
ef06f2e2f117f133
ee69f213ef01f0df
ecccf2620f7eed08
15900e7613570e4f
16930ca70d2ee9f2
f1cc180e16f80e88
f300199e18b90df1
1a4a0bea0ebae534
0cb1e3b31b190d65
0ea3e26b0f1ae304
0e05dfeb1ed10ed5
df57f0e91f860d48
0cfdde850ce6df68
23a20be60cb4de5e
249a0d88f17623ea
24980bc8f3e724f9
0c2bd907d9f8f43c
f3b02660267c0c80
28310be3d87cf34c
27940afa28420c92
0bd3d707f4022934
290b0b37d670f4be
160d238d234eeae2
dd571649150722a7
ded715a11595219b
15a12065167e1ff6
e04b14c3e0b91737
e2fc14daeaafe1f3
159f1b751d10eb50
1a91ea8515471b9d
e64f1453e5f314c1
150f18f919f0eb90
16a1ebcde882143c
ebf5eb091627ea73
140fea6b150713c9
1475115dec78ed46
ebdff04fec21eecf
f13c135cebe6f07a
0da5ec07ec31f235
13dc0aba12e10b51
092aed0c0ae7ee23
f85f132911d6090e
11a90629edc1f829
11e804deedddf9fb
fe38125efcf911b1
fe840ff8ef67fedb
ff14f02eff38efa8
fc92eee2ee7101c7
04221016ef3f0405
f978f0f6ef9f0499
0f6df7a5f1720602
0a620e62090e0f12
f1280b060ecff45d
f2080d28f2200bc2
0ad1f5f7f785f379
f506f61af4f109e7
f8d20dc40949f45d
f9c10fa30715f111
f9f20f84ef50f9be
03eeedd00636ee5a
fcfb141dec81fc99
eb5afe1e14b60250
0185182f173800d6
18e4ff46182bfeeb
025a1a2e01841900
e47603541a4afe20
1d5bfa151cbdfb33
f996e0901d95fa1d
f83ddf8307521e8a
09ae208408c420b0
de8a0990f654de66
dbb60b3c0ba22356
da960c5e0cbb23fb
d9600cf6dbc80e48
f131d97b0e0525e1
10f2273627ebf041
105c280ed81a0ffc
ed7fd61f29b6eed8
2a37ecbf12692a1f
2b5cec462b22ed2c
13982b4cd359135b
d46b15af2cb7eb5f
16292bbbea4ed32a
d227155716e22bea
2ce8e89c17a02d06
17802e02d317185d
d6a5e3e7e5972853
1980d6fa1bb2d832
e63e2944274d1b8d
28f01a3c28b01a24
1bd3d73f297c1bb6
e595275b1a46d808
d889e5b327aa1ba8
25b41a64da14e582
25721b3a265d1a5d
1aa0da3e256019ac
251518e91bdddac9
e829246f193adb22
23941936e6462354
18d7deb5184edc5e
21af17f5de48e79c
de53e92120541818
201a1740e85c2130
1f3b16531f2516e7
e8991d131e9e16fc
1be915a31d0b1563
1ad9152beae41be2
1483e575ec601be0
e699ed3713bbe6d9
16aa12a2e8e3eda5
1580122012c1e9f9
14761112eefa169c
11d90e69efea1562
12640f200ef9ed2f
0d7bef95f08f1181
f0c4f34a0c23f0d9
0d550b35f224f40e
f6bb0bc3f401f64d
e3351e011cd3e29f
e0d1e3771aeae17c
e0d7e44f1ef41cac
1e491a6be0f3e5e5
1b2bdfbb1eef1a3b
e5091fbd199de013
e6b5212b20141988
17f1df61186fe04d
de81e74bdf20e7dc
16b5dfeb1f521824
df65e9fbdf85e9df
e0acea00dfbfe9c9
dfb4eca615bfe025
2039130f20c913e3
201c12da1481df71
eef61fc01e76130c
ef6620401ed2116e
1fa90fa71123e25b
0fa7e25b1e680f98
0dc3e1830e83e18d
0cd6e30c1def0de3
e360f45e1e2d0e33
0a9be4310ac9e1ef
1d0109850973e3c3
1b1d0891f6e91bfd
1b0605faf89d1a73
0543e5afe605f9f1
fc33193f19cf04ed
1954034ce6c3fd67
183e01cc18040260
00d8ea28ff60174e
1628ff58e8f30043
fc812d252d4205ec
d27dfc41fc752e09
d309ff69feab2d61
ff382c9aff522d68
d2e50181d36c017a
d3ef01bbfdf4d350
05b82c702bc5fc2b
2a14fa08058e2b50
d4b80714d50f05ed
071129a12aa1f88d
2949f567d66909af
f58bd77b297cf4d6
2795f2fb0c5c293a
0ce62846f42bd73f
f1acda26f2cad84e
da7e1000f13ed8ce
2509ee6bef2ddb3f
130a24cc12392587
245cee202424ec5e
dd4b147d13622362
155121fbea97dcf1
160520f3ec9dde29
df331615e0ca15dc
dfc61732e98ae13c
1dc4e8801ddbe9af
1b8ee78ae88be3b7
e51a195ce6e8e3c0
197ce6cee5a1e533
19d518c9e6afe5d9
e90719dfe7a519d5
e595e9551a49162f
e51eeb42e6b4e9d2
f5871ee71ee70a2b
1efb09830883e11b
08d8e140f7151dbf
0874e2a4f6e91d97
0854e2021dc10883
f85e1d7cf6e91d71
088de22f1e0a0854
1d89084de303f90f
07f4e380e371f78f
e3c0f8a6e448f782
0708e53a06cae35c
1ba106d9e483f865
e4b7f865e604f85c
fa671a59e55cf940
fb07196b0758e6aa
066fe6c306a1e6eb
16f40536fb6817dc
1841047505a2e7f8
15f20512061be8ed
159003bc157e0406
fcd81438038eeafa
0366eb60ebd7fd37
0151ed2914db0245
fe3a11a6ed0ffddb
edeefffc01b4ef30
f126ffb2f0a9fec3
ffa6f0b40f4900d9
0edeff0cf19e00bc
ff10f2d8fff00df8
0c3dfdfdfd8cf2b6
f4b901e3fd89f489
fcfef49a0ae8fd54
