# One mode and one corner a session. flat_timing.sh sets the environment.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set kit $::env(FLAT_KIT)
set report $::env(FLAT_REPORT)
set rams {fakeram7_256x32 fakeram7_256x34 fakeram_256x64}

# LIBRARIES
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
# The SRAMs have a typical view only, which is read at every corner.
foreach ram $rams {
  read_liberty $::env(FLAT_RAM_VIEWS)/$ram.lib
}

# NETLISTS
# The tile is read as a module, so that its cells are timed in place.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design scd_top

# Only the kit's physical cells (taps, fill, decap) may stay without a timing view.
set instances [get_cells -hierarchical *]
set unbound {}
foreach inst $instances {
  set cell [get_property $inst ref_name]
  if {[get_property $inst is_hierarchical] || [get_lib_cells -quiet */$cell] ne ""} {
    continue
  }
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    lappend unbound $cell
  }
}
if {[llength $unbound]} {
  error "cells without a timing view: [lsort -unique $unbound]"
}

set tiles [get_cells -filter "ref_name == scd_tile" *]
if {[llength $tiles] != 8} {
  error "expected eight scd_tile instances in scd_top, found [llength $tiles]"
}

# PARASITICS
# The top's SPEF ends at the tile pins, and each tile instance takes the tile's
# own SPEF under its path. A SPEF that names what the netlists lack is stale.
set spef_messages {}
if {$::env(FLAT_TOP_SPEF) ne "none"} {
  sta::redirect_string_begin
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
  set spef_messages [split [string trim [sta::redirect_string_end]] \n]
}

# CONSTRAINTS
# Clocks are propagated once the tree is built, as the SDC's port budgets expect.
set ::clock_tree_built [expr {$::env(FLAT_IDEAL_CLOCKS) ? 0 : 1}]
sta::redirect_string_begin
read_sdc constraints/scd_top_$mode.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages

# The SDC's false paths to the tiles' handshake inputs end at pins of the tile's
# timing model. Flat, those pins are hierarchical and end no path (warning
# 1551), so the same paths are cut through them instead. Any other message
# means a name that matches nothing.
set tile_endpoints 0
foreach line [split [string trim $messages] \n] {
  if {[regexp {^Warning 1551: .* 'u_tile\d+/[^']+' is not a valid endpoint} $line]} {
    incr tile_endpoints
  } elseif {$line ne ""} {
    error "constraints/scd_top_$mode.sdc: $line"
  }
}
if {$tile_endpoints} {
  if {![info exists tile_handshake_inputs]} {
    error "constraints/scd_top_$mode.sdc: tile endpoints without \$tile_handshake_inputs"
  }
  set_false_path -setup -from [get_ports rst_n] -through $tile_handshake_inputs
}

# The top's SDC sees the tile as a timing model and so leaves out the 10%
# that the tile's own SDC puts on the typical-only SRAM views.
set sram_cells [get_lib_cells [lmap ram $rams { string cat */ $ram }]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SHIFT MODE ENABLE
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so every
# gated register would go unclocked with scan_en under case analysis. As in the
# top's flow, scan_en is freed and launched by both shift clocks, each timed
# against its own clock only. Like every other port, it arrives with the mean
# register clock of each domain (the first runs launched it at the ideal edge
# and so read a hold miss of the whole tree latency, -648.6 ps).
set notes {}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival clk] [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival ring_clk] -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
  lappend notes "shift: scan_en freed and launched by both clocks at their mean register arrival, since OpenSTA stops the edge at an ICG with SE at 1"
}
if {$::env(FLAT_IDEAL_CLOCKS)} {
  lappend notes "ideal clocks"
}
if {$::env(FLAT_TOP_SPEF) eq "none"} {
  lappend notes "no parasitics"
}

# REPORT
sta::redirect_string_begin
check_setup -no_clock -unconstrained_endpoints
set problems [string trim [sta::redirect_string_end]]

set stream [open $report w]
puts $stream "mode $mode"
puts $stream "corner $corner"
puts $stream "instances [llength $instances]"
foreach note $notes {
  puts $stream "note $note"
}
puts $stream "check_setup [expr {$problems eq "" ? "clean" : "not clean"}]"
if {$problems ne ""} {
  puts $stream $problems
}
puts $stream "spef_messages [llength $spef_messages]"
foreach line [lrange $spef_messages 0 9] {
  puts $stream "  $line"
}
foreach {check delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$worst ne ""} {
    puts $stream "worst $check at [get_full_name [$worst pin]]"
  }
}
close $stream

report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
