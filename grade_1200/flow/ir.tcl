source [file join [file dirname [info script]] common.tcl]

# static drop of the placed level at typical, an estimate until the workload's activity is read
open_stage 3_place TT
read_sdc $::env(SDC)
read_wire_rc
estimate_parasitics -placement
set block [ord::get_db_block]
set reports $build/reports

# power: the same activity on every net, and each macro at its stated figure
set_power_activity -global -activity $ir_activity -duty 0.5
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists partition_power_file] && $master eq $partition_master} {
    regexp {^power ([0-9.e+-]+) W} [read [open $partition_power_file]] -> power
  } elseif {[dict exists $sram_power_mw $master]} {
    set power [expr {[dict get $sram_power_mw $master] / 1000.0}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_power [expr {$macro_power + $power}]
}
tee -variable power_report -quiet {report_power}
set cell_power 0.0
foreach group {Sequential Combinational Clock} {
  regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_report -> power
  set cell_power [expr {$cell_power + $power}]
}
set total_power [expr {$cell_power + $macro_power}]
set out [open $reports/3_place_power.txt w]
puts $out [format "power %.6e W at activity %.2f, cells %.3f mW, macros %.3f mW" \
  $total_power $ir_activity [expr {1e3 * $cell_power}] [expr {1e3 * $macro_power}]]
close $out

# sources: the bumps' feed points at the top, the partition's own pins in a partition
set sources {}
if {[info exists bump_file]} {
  if {[read [open $bump_file]] ne [read [open $build/bumps.toml]]} {
    error "ir: $bump_file differs from the grid's feed points in $build/bumps.toml (make grade-bumps)"
  }
  set points {VDD {} VSS {}}
  foreach line [split [read [open $bump_file]] \n] {
    regexp {^sources\.(\w+) =} $line -> net_name
    if {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
      dict lappend points $net_name [list $x $y]
    }
  }
  foreach net_name {VDD VSS} {
    set file $build/ir_$net_name.vsrc
    set vsrc [open $file w]
    set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    foreach point [dict get $points $net_name] {
      puts $vsrc "[join $point {, }], $m9_width, $volts"
    }
    close $vsrc
    dict set sources $net_name [list -vsrc $file]
  }
} else {
  foreach net_name {VDD VSS} {
    dict set sources $net_name {-source_type STRAPS}
  }
}

# the drop is linear in the current, so the figure at 1.25 times the power is scaled from this one
# Before the clock tree each clock gate drives its whole gated net, so its own drop is also given apart.
set out [open $reports/3_place_ir.txt w]
foreach net_name {VDD VSS} {
  set voltages $reports/3_place_ir_$net_name.csv
  tee -variable ir_log -quiet [list analyze_power_grid -net $net_name {*}[dict get $sources $net_name] -voltage_file $voltages]
  if {![regexp {Worstcase IR drop:\s+([0-9.e+-]+)\s*V} $ir_log]} {
    error "ir: no result for $net_name in the analysis log"
  }
  set worst {}
  foreach line [lrange [split [read [open $voltages]] \n] 1 end] {
    lassign [split $line ,] name - - x y volts
    if {$name eq ""} continue
    set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
    set kind [expr {[string match ICG* [[[$block findInst $name] getMaster] getName]] ? "clock gate" : "cell"}]
    if {![dict exists $worst $kind] || $drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop [string map {\\ {}} $name] $x $y]
    }
  }
  foreach kind {cell "clock gate"} {
    if {![dict exists $worst $kind]} continue
    lassign [dict get $worst $kind] drop name x y
    puts $out [format "%s, worst %s: %.2f mV at the estimated power, %.2f%% of %.2f V at %.2f times it (limit %.1f%%), %s at (%.1f, %.1f)" \
      $net_name $kind [expr {1e3 * $drop}] [expr {100.0 * $drop * $ir_scale / $supply_volts}] $supply_volts $ir_scale \
      $ir_limit_pct $name $x $y]
  }
}
close $out
puts [exec cat $reports/3_place_power.txt $reports/3_place_ir.txt]
