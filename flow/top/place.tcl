source [file dirname [info script]]/common.tcl

# SHIFT MODE CHECK
# The placed database is held to the shift constraints in a session of its
# own, because one session reads one mode.
if {[info exists ::env(TOP_MODE)] && $::env(TOP_MODE) eq "shift"} {
  read_db $build/5_place.odb
  read_constraints constraints/scd_top_shift.sdc
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
  # would leave every gated register unclocked here. The enable is freed for
  # this check only; sign-off times the gated registers with it held.
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
  source $platform/setRC.tcl
  estimate_parasitics -placement
  require_constrained
  report_worst_slack -max > $build/5_place_shift.rpt
  report_worst_slack -min >> $build/5_place_shift.rpt
  exit
}

read_db $build/4_scan.odb
read_constraints constraints/scd_top_func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_io -density 0.6

# ELECTRICAL REPAIR
# Resets, scan enable and the dispatch buses span the whole strip, so their
# long nets are buffered before timing is read.
estimate_parasitics -placement
repair_design

global_connect
require_supplies
estimate_parasitics -placement
require_constrained

# REPORTS AT SS
set report $build/5_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} >> $report
report_design_area >> $report

write_db $build/5_place.odb
