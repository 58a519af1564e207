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
  # The tester launches it alike for both shift clocks, so each domain times
  # it against its own clock and no crossing bound applies to it.
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
  set_input_delay 0 -clock ring_clk -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
  source $platform/setRC.tcl
  estimate_parasitics -placement
  require_constrained
  report_worst_slack -max > $build/5_place_shift.rpt
  report_worst_slack -min >> $build/5_place_shift.rpt
  exit
}

read_db $build/4_scan.odb
require_legal_tiles
read_constraints constraints/scd_top_func.sdc
set_flow_reset_target
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# LINK SYNCHRONIZERS
# The synchronizer of each tile's links is fixed in the highest strip row under
# that tile's rst_n pin, so that its clear and its output stay beside the tile.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
proc occupied {row from to} {
  global block
  set box [$row getBBox]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] < $to && [$other xMax] > $from} {
      return [$other xMax]
    }
  }
  return -1
}
foreach tile [tile_instances] {
  regexp {(\d+)$} [$tile getName] -> index
  set pin [[$tile findITerm rst_n] getBBox]
  set target {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [[$tile getBBox] yMin] && [$box xMin] <= [$pin xMin] && [$box xMax] > [$pin xMin] \
          && ($target eq "" || [$box yMin] > [[$target getBBox] yMin])} {
      set target $row
    }
  }
  set x [expr {[$pin xMin] / $site_width * $site_width}]
  set placed 0
  foreach inst [$block getInsts] {
    if {![regexp "^gen_link_reset.$index.\\.u_rst_sync/" [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    while {[set blocker [occupied $target $x [expr {$x + $width}]]] >= 0} {
      set x [expr {($blocker + $site_width - 1) / $site_width * $site_width}]
    }
    $inst setOrient [$target getOrient]
    $inst setLocation $x [[$target getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
    incr placed
  }
  if {$placed == 0} {
    error "no link synchronizer for [$tile getName]"
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_io -density 0.6

# RESET SPINE
# repair_design buffered rst_n along its Steiner tree, which on top 14 ran
# 105 um west from the pin before it turned east, so that the path to
# u_tile7's rst_n took 460 ps at SS for 300 um of distance. The tiles' part
# of the net is therefore split off by hand: a buffer below each tile's rst_n
# pin drives that tile, its link synchronizer and the next buffer outward,
# and a root at the port drives the first buffer on each side. The port
# buffer keeps the top's own synchronizers, which lie nearer the port.
proc build_reset_spine {} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm rst_n]
  set port_net [$port getNet]
  set port_loads [$port_net getITerms]
  if {[llength $port_loads] != 1} { error "reset spine: rst_n drives [llength $port_loads] pins, where its port buffer was expected" }
  set port_buffer [[lindex $port_loads 0] getInst]
  set net [[$port_buffer findITerm Y] getNet]
  set port_x [[$port getBBox] xMin]
  set port_y [expr {[[$block getCoreArea] yMin] + $dbu}]
  $port_buffer setLocation $port_x $port_y

  # LOADS BY TILE
  set tiles {}
  foreach tile [tile_instances] {
    set pin [[$tile findITerm rst_n] getBBox]
    lappend tiles [list [$tile getName] [expr {([$pin xMin] + [$pin xMax]) / 2}] [$pin yMin]]
  }
  set tiles [lsort -integer -index 1 $tiles]
  set groups [dict create]
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {![string match u_tile*/rst_n $name] && ![string match *gen_link_reset*u_rst_sync/* $name]} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    set nearest ""
    foreach tile $tiles {
      if {$nearest eq "" || abs($x - [lindex $tile 1]) < abs($x - [lindex $nearest 1])} { set nearest $tile }
    }
    dict lappend groups [lindex $nearest 0] $pin
  }
  if {[dict size $groups] != 8} { error "reset spine: loads found for [dict size $groups] tiles, not 8" }

  # CHAINS FROM THE ENDS INWARD
  set row_y [expr {[lindex [lindex $tiles 0] 2] - 3 * $dbu}]
  set west {}
  set east {}
  foreach tile $tiles {
    if {[lindex $tile 1] < $port_x} { set west [linsert $west 0 $tile] } else { lappend east $tile }
  }
  set heads {}
  foreach side {west east} {
    set previous ""
    foreach tile [lreverse [set $side]] {
      set name [lindex $tile 0]
      set loads [dict get $groups $name]
      if {$previous ne ""} { lappend loads [get_pins [get_full_name $previous]/A] }
      set previous [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr {double([lindex $tile 1]) / $dbu}] [expr {double($row_y) / $dbu}]] \
        -buffer_name rst_spine_$name -net_name rst_spine_${name}_net]
    }
    lappend heads [get_pins [get_full_name $previous]/A]
  }

  # ROOT ON THE PORT NET
  set root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $heads \
    -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]] \
    -buffer_name rst_spine_root -net_name rst_spine_root_net]
  set root_input [[sta::sta_to_db_inst $root] findITerm A]
  $root_input disconnect
  $root_input connect $port_net
  puts "reset spine: [llength $west] buffers west and [llength $east] east of the root, [expr {[llength [$net getITerms]] - 1}] loads left on the port buffer"
}
build_reset_spine

# ELECTRICAL REPAIR
# Resets, scan enable and the dispatch buses span the whole strip, so their
# long nets are buffered before timing is read.
# The scan enable and test mode are held by case analysis here, and
# repair_design leaves a constant net alone, so both are freed while it runs.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIMING REPAIR
# The reset bound runs from the rst_n pin along the strip to each link
# synchronizer and on to the registers behind it, which the long-wire
# buffering of repair_design leaves far too slow.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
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
