# final DEF of the view drop change on release 1.2's routed base (run r25), and the abstract, which equals release 1.0's
bd27d9bcb0bfa0a0d56a8091aa7aca59b27fa304d850c92154e8e7891d332d6a  final/tsu.def
0106376fefbb66b1fc3f5161bb3e8715f33b0d480b87f35424c515064b845fd4  views/tsu.lef
