# gatesyn tools/synth_array.tcl OUT_DIR SDC TOP RTL_FILES..
lassign $argv out sdc top
set sources [lrange $argv 3 end]
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# the partition's settings, so that the array is built as it is in trk_cam
source flow/kit.tcl
foreach lib [kit_libs SS] {
    read_liberty $lib
}
set_dont_use $dont_use_cells
unset_dont_use ICGx1_ASAP7_75t_R

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $sources
read_sdc $sdc

synthesize
report_results > $out/results.txt
report_checks -path_count 3 > $out/paths.txt
write_netlist $out/netlist.v
