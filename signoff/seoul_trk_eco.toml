include = ["signoff/seoul_trk.limits.toml", "signoff/seoul_trk_bumps.toml", "signoff/seoul_trk_setup.toml"]
design = "build/eco/seoul_trk_eco.json"
patience = 2

[files]
synth = "build/eco/seoul_trk/synth/netlist.v"
def = "build/eco/seoul_trk/6_final.def"
gds = "build/eco/seoul_trk/6_final.gds"

# The ECO starts from release 1.0's routed top, which make builds from this tree unchanged
# (eco/base.sha256). The change did not close on the released placement, so the patched top is laid out
# again on the base's floorplan (runs/eco_release_1_1.rst): ports, pins, their order and the outline stay,
# and the placement is not kept.
[frozen]
start = "build/seoul_trk/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the second attempt of the ECO lays the patched top out again on the base's floorplan, since the change did not close timing or routing on the released placement"

# the update may grow by 11 cycles, so that the iteration stays within its 640
[[goal]]
figure = "bench_update_cycles"
max = 59

# the bound of the specification (Update, Orthogonality at the pose port), in units of 2^-28
[[goal]]
figure = "bench_rotation_departure"
max = 69414
