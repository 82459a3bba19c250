072ec296f3fd3660f104115e1d6e3cbb4ad7c81895925f0aecb9330557471df0  build/trk_cam/synth/netlist.v
6b0bdb05acf00fd50274e103bbdb08e2ea7915a7c2e132bb829bb386028c536c  build/trk_cam/6_final.v
ec34d217e4e1e0ad239f0fafe6190c17bfc88e78dd6fccbeecc1749c319f6af5  build/trk_cam/6_final.def
7b62f0f4ac5736263d2ade97d07870ca1054d46f10200d66b289d230c9e00ae0  build/trk_cam/6_final.spef
f2233908043cd2712afc41780f00a2d94019eacc4b47c99be10d045b7cd7fa3d  build/trk_cam/6_final.gds
193cb9f6065887ae04d03c5ecaee59d0aec17b3f882a2d5c0b9b36abf49b314b  build/seoul_trk/synth/netlist.v
bd310c25261fbc277c4cbb8059ba2dc3c961b9308212a2410f960b25d0abb5a2  build/seoul_trk/6_final.v
27232d06ff1076b02d2718be647302fadec56e927175d9b5e005ef114775510a  build/seoul_trk/6_final.def
0389d591e984c085133c1473112231f051f1b38306944e07bb03170106424b57  build/seoul_trk/6_final.spef
1bad50b9a678dffb3b77809179b38ef739cfe66c7a70782318410b6ad2c14a3f  build/seoul_trk/6_final.gds
