0000001c
1312080b
00294d68
0000004e
00000024
00000038
0000000c
0000001c
00000042
00000054
0000000f
00000070
0000003b
0000002e
000000b8
00000002
0000000e
00000046
00000019
0000003a
0000001f
0000005a
00000059
00000009
0000001d
0000002d
00000023
0000003f
00000026
00000011
0000000f
0000000f
0000000a
00000019
00000016
00656472
002e877f
00497d32
000fc19b
0024253d
0055fdeb
006c7c33
00144116
0090f9ec
004d62c2
003bedc3
00ee7c6a
0003209f
00131340
005ade5e
00211338
004b4dd6
00281f1b
00751cff
0073bc62
000cb9ba
0025fb73
003b1fbc
002e422d
00518d7c
003164a0
00170a7f
00147dbd
0013bd9b
000d3b1c
00216c62
001c7ed4
