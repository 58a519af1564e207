# Detailed routing
# Tile 5 held 2 markers from the 41st iteration on and stalled in the 53rd, so
# the stage stops at 40; the ECO stage's detailed route, in a fresh session,
# clears what is left.
source [file dirname [info script]]/session.tcl
open_stage $build/7_grt.odb
set_propagated_clock [all_clocks]

if {![grt::have_routes]} { error "7_grt.odb holds no global routes" }
detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 40 -verbose 1

write_db $build/7_route.odb
