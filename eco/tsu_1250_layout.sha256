# final DEF of the view drop change on release 1.2's routed base (run r25), and the abstract, which equals release 1.0's
aba544b9ec6a91c65763d692c1193cd8c7a43e45a03dc3ac6c0e1e77ddd74288  final/tsu.def
0106376fefbb66b1fc3f5161bb3e8715f33b0d480b87f35424c515064b845fd4  views/tsu.lef
