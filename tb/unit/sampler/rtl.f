rtl/trk_clock_gate.sv
rtl/trk_csa_tree.sv
rtl/trk_booth_multiplier.sv
rtl/trk_warp.sv
rtl/trk_divider_step.sv
rtl/trk_divider.sv
rtl/trk_project.sv
rtl/trk_tile_address.sv
rtl/trk_issue_window.sv
rtl/trk_bank_arbiter.sv
rtl/trk_gather.sv
rtl/trk_interpolator.sv
rtl/trk_accumulator.sv
rtl/trk_lane.sv
rtl/trk_sampler.sv
