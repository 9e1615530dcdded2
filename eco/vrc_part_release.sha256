# SHA-256 of the partition files as released, written by scripts/partition_unchanged.py --write-manifest.
# In a GDS the library and structure dates are read as zero.
6c2d9562c4f2dd40498ff1ead4b3c1dbe3825b8a3c252a99ab4282765da2a13c  build/vrc_part/views/vrc_part.lef
5a125b86507d58a08d836d4fc016d9b426debbccb36a6043eb640060f4afc2cf  build/vrc_part/views/vrc_part_SS.lib
4b4e533cee3583b93fa041aa1ecb25263986827cd8b1c88f9713e122268d41b8  build/vrc_part/views/vrc_part_TT.lib
6a0b84391fdf515129da3820f0e997b89f86e66e73c95c58d7e5f91dc9afc9bc  build/vrc_part/views/vrc_part_FF.lib
33701a48879adc8b7439f8edd40f356f088e19d54acf98af852c2678fd75e5ed  build/vrc_part/final.gds
c3cf9fe6594d7455b5f8d157698cadda4ae7d6ace3bc4191d50326250e638339  build/vrc_part/final.v
cdc1d60a70e56fc63b6cacc2e6d5850ce828af86a3ad11565c9fdce3df128449  build/vrc_part/final.def
51e3683a328a453f0c7a34d510311356274036c6506a7a61a2a369f0605f499d  build/vrc_part/final.spef
