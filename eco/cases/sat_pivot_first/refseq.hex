96c2ae07
690bc82a
943baeab
d9438bb8
0ec2964c
e8a45525
8062028e
93a9e1bb
41ba0881
bf34d61a
ba338507
fca37b75
34a46618
59bf35f7
b4790112
4d1634fd
