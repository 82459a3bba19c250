include = ["signoff/seoul_trk.limits.toml", "signoff/seoul_trk_bumps.toml", "signoff/seoul_trk_setup.toml"]
design = "designs/seoul_trk.json"
# the top is timed, simulated and traced with its four partitions, so every tool gets twice its time-out
patience = 2

[files]
synth = "build/seoul_trk/synth/netlist.v"
def = "build/seoul_trk/6_final.def"
gds = "build/seoul_trk/6_final.gds"
