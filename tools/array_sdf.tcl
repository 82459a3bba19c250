# laypnr tools/array_sdf.tcl, with ARRAY_NETLIST, ARRAY_TOP, ARRAY_SDC and ARRAY_SDF set
source flow/kit.tcl
foreach lib [kit_libs TT {RVT LVT}] {
    read_liberty $lib
}
read_verilog $::env(ARRAY_NETLIST)
link_design $::env(ARRAY_TOP)
read_sdc $::env(ARRAY_SDC)

# no wires, and the inputs driven as from a register
set_input_transition 15 [all_inputs]
report_checks -path_delay max -format end -group_path_count 3
write_sdf -divider . $::env(ARRAY_SDF)
