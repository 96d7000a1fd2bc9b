0000001c
02180b1b
00881349
00000006
0000001c
00000026
0000000d
00000020
0000000c
0000000f
00000010
0000000c
0000001d
00000011
00000045
0000000a
00000013
00000011
00000005
0000001f
00000009
0000000f
00000021
00000006
00000006
00000007
0000001e
0000003d
0000000c
0000000f
0000004b
00000006
00000006
0000001d
0000000c
001b3b3c
007a4a63
00a26ec0
0039b5fa
008b0d46
0033c22a
0043dd36
00460968
00372a50
007b90fb
0048dce4
012663c8
002dc906
00514533
0048e96d
0018f5e0
0087b470
0029ce44
0043604a
008c8ed2
001b6be7
001bcb5b
001f0f08
0082daf7
01077216
003742f1
00429df3
014120cc
0019addd
001d8fd1
007e68b8
003356b8
