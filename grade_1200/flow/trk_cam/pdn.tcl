source [file join [file dirname [info script]] .. common.tcl]

open_stage 2_floorplan SS

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; the M6 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# srams: the M5 straps cross their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

read_wire_rc
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
