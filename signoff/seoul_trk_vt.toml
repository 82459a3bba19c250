include = ["signoff/seoul_trk.limits.toml", "signoff/seoul_trk_bumps.toml", "signoff/seoul_trk_setup.toml"]
design = "build/eco/seoul_trk_eco.json"
patience = 2

# Release 1.2 is release 1.1's routed top with cells moved to higher Vt flavours of the same footprint
# (runs/vt_release_1_2.rst). Its function is release 1.1's, so the synthesized netlist is that release's.
[files]
synth = "build/eco/seoul_trk/synth/netlist.v"
def = "build/vt/seoul_trk/6_final.def"
gds = "build/vt/seoul_trk/6_final.gds"

[frozen]
start = "build/eco/seoul_trk/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "a power ECO that changes only masters, each to a higher Vt flavour of the same footprint, on release 1.1's routed top"

# release 1.1's bounds on the update and on the pose port's departure from orthogonality
[[goal]]
figure = "bench_update_cycles"
max = 59

[[goal]]
figure = "bench_rotation_departure"
max = 69414

# the standard cells' leakage per cell at TT no higher than release 1.0's top (47.148 uW over 54,460 cells),
# in nW; the top's leakage figure holds the two record SRAMs' 0.2578 mW as well
[[goal]]
figure = "cell_leakage_per_cell_nw"
value = "(leakage_power_mw - 0.2578) * 1e6 / placed_cells"
max = 0.8657
