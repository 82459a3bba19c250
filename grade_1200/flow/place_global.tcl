source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn SS
read_sdc $::env(SDC)
read_wire_rc
set_dont_use [concat $dont_use_cells $slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer at each port, as the stock flow puts them
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density

# buffers from the timing-driven passes need their supplies too
global_connect

source $flow_dir/scan_stitch.tcl

save_stage 3_place_gp
