# Shared opening of the post-placement stages: views at SS and FF, the wire
# estimate with the tree on M5, and the functional constraints with port budgets
# against the built tree. scan_en is left free so that shift paths get hold
# repair. Its setup is judged in the shift mode at 10 ns, not here.
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/targets.tcl
set_thread_count 4
set build $::env(SCD_TILE_BUILD)
set reports $build/reports
file mkdir $reports

proc open_stage {database} {
  read_kit_libs {SS FF}
  read_db $database
  set_tile_wire_rc
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set ::clock_tree_built 1
  read_sdc constraints/scd_tile_func.sdc
  set_flow_reset_target
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

proc report_stage {stage} {
  global reports
  puts "$stage:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  tee -quiet -file $reports/${stage}_setup.rpt {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
  }
  tee -quiet -file $reports/${stage}_hold.rpt {
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
  }
}
