# asap7 views, read at run time from the installed platform
set kit $::env(FLOW_HOME)/platforms/asap7
set kit_lib $kit/lib/NLDM

set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef]
# SLVT is left to repair in layout, so synthesis never reads it
set slvt_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set sram_lefs [list \
  $kit/lef/fakeram_256x128.lef \
  $kit/lef/fakeram7_2048x39.lef]

# corner letters of the cell libraries: SS for setup, FF for hold, TT for power
proc kit_libs {corner {vts {LVT RVT}}} {
  global kit_lib
  set libs {}
  foreach vt $vts {
    lappend libs \
      $kit_lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $kit_lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the SRAMs have a typical view only, so every corner reads it
  lappend libs $kit_lib/fakeram_256x128.lib $kit_lib/fakeram7_2048x39.lib
  return $libs
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set rc_script $kit/setRC.tcl
# the platform gives M8 and M9 no resistance, which the grid analysis needs (kohm per um, as setRC.tcl)
set power_layer_rc {M8 8.4e-3 M9 8.9e-3}
set tracks_script $kit/openRoad/make_tracks.tcl
# fill without decaps, whose metal can break spacing to wires already routed
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set rcx_rules $kit/rcx_patterns.rules
set kit_gds [list $kit/gds/asap7sc7p5t_28_R_220121a.gds $kit/gds/asap7sc7p5t_28_L_220121a.gds \
  $kit/gds/asap7sc7p5t_28_SL_220121a.gds]
set klayout_tech $kit/KLayout/asap7.lyt
