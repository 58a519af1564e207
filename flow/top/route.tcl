source [file dirname [info script]]/common.tcl

read_db $build/6_cts.odb
require_legal_tiles

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints constraints/scd_top_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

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
puts "after global route at SS:"
report_worst_slack -max
report_tns
report_worst_slack -min

# DETAILED ROUTE
# The router stops in pin access on u_tile0/disp_data[0] (DRT-0073), for every
# tile placement tried. The stage then keeps the global routes alone and says
# so in 7_route.incomplete, so that the later stages and sign-off still run and
# report the open nets.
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
