580f141473bc335829b229e454c1f3b0c99861aeb8cd5ed481f6edcbb39bd50c  build/trk_cam/6_final.gds
c2e81c34fbef5d0d4ab4a5140d1a07615f2e391a87e736743b1a9f758fd89348  build/vt/seoul_trk/6_final.gds
29fc2e4cdf5c7e565298bc41b9034ca68941ccb79c5d43e4b5ab4e9ba4bd0513  build/trk_cam/6_final.def
1270ef042bc384c94787b26eb14ca216ea936b4f972118fe2601ba07198f915d  build/vt/seoul_trk/6_final.def
631efb102c771c2b1776ad52b69fde08b8ab6a99b5e4f94c7f1dd3e6b3143b90  build/trk_cam/6_final.v
ee12caa80a62260c3da646b4ae7610cbb7d518ffe5f0a6a200c272b710a363ae  build/vt/seoul_trk/6_final.v
c70b1beaf81c5aca6701eacf2a259afa7c435224a6a49bb45aae1c01faa09e8c  build/trk_cam/6_final.spef
2a9f878f194a3a4a0e28915238dd05c853bfa8b9a244a858a17540c4b0b0d051  build/vt/seoul_trk/6_final.spef
e81d1eab5cd180c0abefd07700a197073833b762f1bfec6d5d19666d9ed3feda  build/trk_cam/synth/netlist.v
3b24e8c05edbff4b3a4b09a0eb2d06ecef14d0d40943bfb1d5f985e58d1a3a95  build/eco/seoul_trk/synth/netlist.v
