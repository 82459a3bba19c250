# Vt recovery of release 1.1's routed top: only masters change, so cells, wires and fill stay

# setup at SS: an endpoint keeps min(margin, its starting slack) less the tolerance, in ps
set vt_setup_margin 40
set vt_setup_tolerance 0.5
# spare slack beyond the margin that each batch asks of a cell, in ps, largest first
set vt_slack_steps {200 120 80 50 30 15 5}

# hold at FF, in func and shift: an endpoint keeps min(margin, its starting slack) less the tolerance, in ps
set vt_hold_margin 15
set vt_hold_tolerance 0.5

# endpoints whose starting slack is written down, in ps; the rest start above it and get the full margin
set vt_watch 200

# not candidates: the synchronizers' flops, since a slower first stage resolves more slowly at SS
set vt_keep_registers {^(u_config\.u_sync|u_status_sync\.u_levels|u_core_reset|u_ring_reset)\.}
set vt_keep_masters {ICG* TAPCELL* FILLER* DECAP*}

# flavours in order of rising threshold
set vt_flavours {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
