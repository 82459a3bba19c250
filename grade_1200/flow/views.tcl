source [file join [file dirname [info script]] common.tcl]

# the abstract and each corner's timing view come from a session of their own
# With several corners loaded, the fast view took the slow clock-to-output, which hides hold misses at the top.
set view $::env(VIEW)
set corner [dict get {lef SS slow SS fast FF typical TT} $view]
set out $build/views
file mkdir $out

# an earlier stage gives views with estimated wires, and with ideal clocks before the tree
set stage [expr {[info exists ::env(VIEW_FROM)] ? $::env(VIEW_FROM) : "6_final"}]
open_stage $stage $corner

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
} else {
  # a driving cell on the clock ports would be counted into every arc of the view
  set ::sdc_without_drivers 1
  set tree_built [expr {$stage ni {3_place_gp 3_place}}]
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$stage eq "6_final"} {
    read_spef $build/6_final.spef
  } else {
    read_wire_rc
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$view $out/${design}_$view.lib
}
