# plain flops become scan flops of the same drive; SE goes to scan_en here, SI at stitching
# the kit's scan flops have QN only, so only the QN flops are swapped and chains invert at every stage
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> kind suffix]} continue
  if {![dict exists $scan_flop_map $kind]} {
    lappend unswapped "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $kind]$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops"
if {[llength $unswapped]} {
  error "scan: no scan twin for [llength $unswapped] flops, such as [lindex $unswapped 0]"
}
