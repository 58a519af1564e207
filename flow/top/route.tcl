source [file dirname [info script]]/common.tcl

# FAST CORNER
# As in the tree stage: SS and FF views, each a scene, so that repair after
# global routing holds at both corners.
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

read_db $build/6_cts.odb
require_legal_tiles
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
# The HB delay cells stay unusable outside the hold repair (repair_hold).

# CONSTRAINTS
# As in the tree stage: scan_en free, arriving with the mean register clock,
# so that shift paths keep their hold repair.
set ::clock_tree_built 1
read_constraints constraints/scd_top_func.sdc
set_flow_reset_target
set_port_hold_allowance
unset_case_analysis [get_ports scan_en]
set_input_delay 0 {*}[at_mean_arrival clk] [get_ports scan_en]
set_input_delay 0 {*}[at_mean_arrival ring_clk] -add_delay [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

proc report_scenes {label} {
  puts "$label:"
  foreach scene {SS FF} {
    foreach delay {max min} {
      puts [format "  %s %s: worst slack %s ps, total negative slack %s ps" $scene $delay \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] $delay] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay] 1]]
    }
  }
}

# ROUTING LAYERS
# Top signals stop at M7, as the specification's layer limit says. M8 and M9
# carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# global_route stops with an error while any overflow is left.
tee -file $build/7_route_global.rpt [list global_route -congestion_report_file $build/7_route_congestion.rpt \
  -congestion_iterations 50 -verbose]
estimate_parasitics -global_routing
report_scenes "after global route"

# REPAIR ON GLOBAL ROUTES
# The tree stage repaired on placement estimates; the global routes read up to
# 75 ps worse in setup and 50 ps worse in hold. Legalization after each
# repair, and an incremental global route of the nets that it touched.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 20
repair_hold 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_route_congestion_repair.rpt
check_placement
global_connect
require_supplies
estimate_parasitics -global_routing
report_scenes "after repair on global routes"

# DETAILED ROUTE
# Should the router stop (it stopped in pin access while the tile's abstract
# had M3 pins wider than the layer's width table allows), the stage keeps the
# global routes alone and says so in 7_route.incomplete, so that the later
# stages and sign-off still run and report the open nets.
file delete -force $build/7_route.incomplete
if {[catch {detailed_route -output_drc $build/7_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  puts "detailed routing stopped: $message"
  set sink [open $build/7_route.incomplete w]
  puts $sink $message
  close $sink
}
set violations 0
if {[file exists $build/7_route_drc.rpt]} {
  set source [open $build/7_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $source]]
  close $source
}
puts "router violations: $violations"

write_db $build/7_route.odb
