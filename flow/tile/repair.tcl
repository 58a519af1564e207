# Timing repair after the tree: setup at SS, hold at SS and FF
source [file dirname [info script]]/session.tcl
open_stage $build/6_tree.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 6_tree

# SETUP
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 20
detailed_placement
estimate_parasitics -placement

# HOLD
# Hold repair may not give back setup slack.
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 6_cts
puts "inputs without a pin buffer after repair: [llength [unbuffered_inputs]] [unbuffered_inputs]"

write_db $build/6_cts.odb
