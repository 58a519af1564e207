# Global routing, repair on its parasitics, and fill ahead of detailed routing
source [file dirname [info script]]/session.tcl
open_stage $build/6_cts.odb
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# 0.25 left 16 gcells over by one vertical track each around y = 133 um
# (tile 5, beside u_seam); the router asked for 0.18, and 0.20 is taken.
set_global_routing_layer_adjustment M2-M5 0.20
global_route -congestion_report_file $reports/7_grt_congestion.rpt -congestion_iterations 50
estimate_parasitics -global_routing
report_stage 7_grt_before_repair

# REPAIR
# Even with the scaled estimate, tile 6's extracted slews would spread about
# 15% either way of it.
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
# Tile 9's extraction read hold at -1.6 ps on four ring_clk scan paths after
# a margin of 10 ps here, so the margin is that of the tree stage.
repair_timing -hold -hold_margin 15 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 7_grt
puts "inputs without a pin buffer after repair: [llength [unbuffered_inputs]] [unbuffered_inputs]"

# FILL
# Fillers and decaps go in before detailed routing, so that the router sees them.
set fill {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement

write_db $build/7_grt.odb
