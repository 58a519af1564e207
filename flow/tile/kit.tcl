# Kit views for the slow corner, LVT first, and the run-time fakeram copies
set kit $::env(SCD_TILE_KIT)
set vts {L SL}
set lib_vts {LVT SLVT}

proc read_kit_lefs {} {
  global kit vts
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram $::env(SCD_TILE_RAMS) {
    read_lef $kit/lef/$ram.lef
  }
}

proc read_kit_libs {} {
  global kit lib_vts
  foreach vt $lib_vts {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
      read_liberty $kit/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  foreach ram $::env(SCD_TILE_RAMS) {
    read_liberty $::env(SCD_TILE_RAM_VIEWS)/$ram.lib
  }
}

# The platform's wire estimate, with signals on M2 to M5
proc set_tile_wire_rc {} {
  global kit
  source $kit/setRC.tcl
  set_routing_layers -signal M2-M5 -clock M2-M5
}
