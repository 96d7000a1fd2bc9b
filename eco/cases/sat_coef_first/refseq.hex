c27d5871
d2fa6ae9
ff203daa
11d20d46
eb32f5c0
35bf8688
4599e743
d74bfe43
a0fce7ee
20e10c4e
56f77292
fc29c1d3
8ffe1ddc
bbc2a86c
bae44e9e
428b4c36
