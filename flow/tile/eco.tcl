# Repair on the routed tile with its extracted parasitics, then incremental routing
source [file dirname [info script]]/session.tcl
open_stage $build/7_route.odb
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef $build/7_route.spef
report_stage 7_eco_before
set block [ord::get_db_block]

# CELLS BEFORE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 5

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "[llength $changed] new or changed cells"

# An incremental detailed route over the old wires started at 1.2 million
# markers, so every signal wire is rebuilt from a new global route.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# FILL
# Fillers go back before routing, so that the router sees them.
set fill {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_iterations 50
detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

global_connect
check_placement

write_db $build/7_eco.odb
