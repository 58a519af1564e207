source [file dirname [info script]]/common.tcl

# FAST CORNER
set fast_libraries {}
set slow_libraries {}
foreach vt {LVT SLVT} {
  lappend fast_libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2*.lib*]
  lappend slow_libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
lappend fast_libraries $views/scd_tile_FF.lib
lappend slow_libraries $views/scd_tile_SS.lib
foreach lib $fast_libraries {
  read_liberty $lib
}
define_scene SS -liberty $slow_libraries
define_scene FF -liberty $fast_libraries

read_db $build/7_eco.odb
require_legal_tiles

# FILL
# Fillers and decaps of both flavours close every gap in the rows.
set fill {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
set cells 0
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $fill [[$inst getMaster] getName]] >= 0} {
    incr fillers
  } else {
    incr cells
  }
}
puts "cells: $cells, fillers and decaps: $fillers"
global_connect
require_supplies
check_placement

# HAND-OFF FILES
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves both corners.
# Without detailed routes there is nothing to extract, and the reports below use
# the placement estimate.
set routed [expr {![file exists $build/7_route.incomplete]}]
if {!$routed} {
  puts "detailed routing is incomplete: no extraction, and 8_final.spef holds no parasitics"
  set sink [open $build/8_final.spef w]
  puts $sink "// no extraction: detailed routing of scd_top is incomplete"
  close $sink
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/8_final.spef
}

# TIMING ON EXTRACTED PARASITICS
# The port budgets refer to the register whose clock arrival is nearest the
# mean when the constraints are read, so they are read after the SPEF. On top
# 18, read before it, ring_in[7] had +43.4 ps of hold at FF where sign-off
# read +4.1 ps.
set ::clock_tree_built 1
if {$routed} {
  foreach scene {SS FF} {
    read_spef -corner $scene $build/8_final.spef
  }
}
read_constraints constraints/scd_top_func.sdc
set_propagated_clock [all_clocks]
if {!$routed} {
  estimate_parasitics -placement
}
require_constrained

set report $build/8_final_timing.rpt
set sink [open $report w]
foreach scene {SS FF} {
  foreach delay {max min} {
    set line [format "%s %s: worst slack %s ps, total negative slack %s ps" $scene $delay \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] $delay] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay] 1]]
    puts $line
    puts $sink $line
  }
}
close $sink
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -scenes SS >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -scenes FF >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
