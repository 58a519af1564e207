# Extraction, the final reports and the hand-off database, DEF, netlist and SPEF
source [file dirname [info script]]/session.tcl
open_stage $build/7_eco.odb
set_propagated_clock [all_clocks]
global_connect

# DATABASE AND NETLIST
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v

# EXTRACTION
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/8_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/8_final.spef
}
report_stage 8_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
