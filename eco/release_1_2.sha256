3b78cf46adfb31fd10ed0c842d16a23d0fca2ae03f1b1d66212771c3276b9fec  build/vt/seoul_trk/6_final.gds
09ca67d10f5f8db714fd3d690b6a3faeb68249ffa413804fc6658829c0c9be78  build/vt/seoul_trk/6_final.def
87ee20a116effe125a035435cdb523b0b79990a7c5f3238e4665c1f8bcf399a4  build/vt/seoul_trk/6_final.v
d3ad22c18da2e080bc5fff75cd93d9d1d954dc41218b823d409e5fb7afaa8839  build/vt/seoul_trk/6_final.spef
4f493e8978bc06ba1eaacb3b61e95de6d2f8e560dc3adc9c659ef247f8861410  build/eco/seoul_trk/synth/netlist.v
