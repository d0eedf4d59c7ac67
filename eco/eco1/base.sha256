bc3e385d16f4a02a23ef70bc3427dfeca2a254b33fd3809b54061531fdb07874  build/dds_tile/final/dds_tile.def
e927acea1cf5c84f1fb5e24b32e6357b9d12b32c62909f60d63c58f753158a54  build/dds_tile_1250/final/dds_tile.def
90a38d8c53cc8eddc26ed4dc883867aa3fa5ac3641798032acd9146e025d5d08  build/dds_top/final/dds_top.def
25c6d44c1afce562cd63b62786f298bc319e4971f79d6653168cd66477c99840  build/dds_top_1250/final/dds_top.def
