# Writes one Liberty view of scd_tile for VIEW_CORNER (SS, TT or FF), and the
# abstract LEF from the SS session. Run once per corner, because a session
# with several corners loaded gives every view the slow clock-to-output.

set platform $::env(PLATFORM_DIR)
set tile_dir $::env(TILE_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count 4

# LATEST TILE DATABASE
set database ""
foreach stage {6_final 5_place 4_scan 3_pdn 2_floorplan} {
  if {[file exists $tile_dir/$stage.odb]} {
    set database $tile_dir/$stage.odb
    break
  }
}
if {$database eq ""} {
  error "no scd_tile database in $tile_dir"
}
puts "tile views from $database at $corner"

# LIBRARIES OF THE CORNER
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach ram {fakeram7_256x32 fakeram7_256x34 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
read_db $database

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts the clock port's driving cell into every arc, so
# the tile's SDC is read here without its set_driving_cell lines.
set source [open $::env(TILE_SDC)]
set text [read $source]
close $source
set sdc_file $views_dir/scd_tile_views_$corner.sdc
set sink [open $sdc_file w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sink $line
  }
}
close $sink
read_sdc $sdc_file

# PARASITICS
source $platform/setRC.tcl
if {![regexp {2_floorplan|3_pdn} $database]} {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name scd_tile_$corner -cell_name scd_tile $views_dir/scd_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/scd_tile.lef
}
