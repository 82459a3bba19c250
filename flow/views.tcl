source [file join [file dirname [info script]] common.tcl]

# the abstract and each corner's timing view come from a session of their own
# With several corners loaded, the fast view took the slow clock-to-output, which hides hold misses at the top.
set view $::env(VIEW)
set corner [dict get {lef SS slow SS fast FF typical TT} $view]
set out $build/views
file mkdir $out

open_stage 6_final $corner

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
} else {
  # a driving cell on the clock ports would be counted into every arc of the view
  set ::sdc_without_drivers 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
  write_timing_model -library_name ${design}_$view $out/${design}_$view.lib
}
