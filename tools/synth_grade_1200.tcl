# PARTITION_LIB=LIB gatesyn tools/synth_grade_1200.tcl LEVEL OUT_DIR SDC RTL_FILES..
lassign $argv level out sdc
set sources [lrange $argv 3 end]
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries at SS, LVT and RVT, SRAMs and the partition last
source flow/kit.tcl
foreach lib [kit_libs SS] {
    read_liberty $lib
}
if {$level eq "seoul_trk" && $::env(PARTITION_LIB) ne ""} {
    read_liberty $::env(PARTITION_LIB)
}
# the kit bars every clock gate, so the one that the RTL instantiates is freed again
set_dont_use $dont_use_cells
unset_dont_use ICGx1_ASAP7_75t_R

# registers as written, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$level eq "seoul_trk"} {
    read_rtl -top seoul_trk -blackbox trk_cam $sources
} else {
    read_rtl -top $level $sources
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 5000 -format end > $out/endpoints.txt
write_register_record $out/registers.tsv
write_netlist $out/netlist.v
