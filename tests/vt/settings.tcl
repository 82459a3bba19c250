set vt_setup_margin 40
set vt_setup_tolerance 0.5
set vt_hold_margin 15
set vt_hold_tolerance 0.5
