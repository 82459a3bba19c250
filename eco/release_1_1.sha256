ea75b5b2d671420c73de59f29b2b737cc663d6d74ccab016f11104fe2485feff  build/eco/seoul_trk/6_final.gds
ab9ae611e353832cd76b0d1c9433dcd280465311efdc625589511c0239ab2d27  build/eco/seoul_trk/6_final.def
189dce7134a3e2c2ea6f6bf887028cb9f7744389861a24968031cdcdf7f6cc7e  build/eco/seoul_trk/6_final.v
0aa471bb72eb87adabd6ce589de1778992a32b9db59e1b09e80ce308fbd19fc0  build/eco/seoul_trk/6_final.spef
4f493e8978bc06ba1eaacb3b61e95de6d2f8e560dc3adc9c659ef247f8861410  build/eco/seoul_trk/synth/netlist.v
