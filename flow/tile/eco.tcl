# Repair on the routed tile with its extracted parasitics. Setup is repaired by
# threshold-voltage swaps only, which keep every cell's outline, pins and wires,
# so the routing stays as it is and the router only clears what is left. Only
# a slew miss whose driver is SLVT already gets a larger cell.
source [file dirname [info script]]/session.tcl

# SS and FF as in every stage, and TT for the clock slew limit, which the
# specification sets at the typical corner.
# STEPS
# extract: the routed tile's SPEF, in a session of its own.
# repair (default): swaps and checks; writes 7_eco_repaired.odb, then runs the
#   route step in fresh sessions.
# route: detailed routing of 7_eco_repaired.odb on its kept wires. Should the
#   router stop on a pin without an access point (DRT-1231), the nets that it
#   names are listed in 7_eco_retry.txt and the session ends with code 3; the
#   next session removes their wires as well and routes again. A second router
#   run in the same session started from the first one's markers and did not
#   recover.
# after: the route step without the router, when the first route left no
#   marker and no cell was swapped.
set step repair
if {[info exists ::env(ECO_STEP)]} { set step $::env(ECO_STEP) }
read_kit_libs {SS FF TT}
if {$step in {route after}} {
  read_db $build/7_eco_repaired.odb
} else {
  read_db $build/7_route.odb
}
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
set_propagated_clock [all_clocks]

# EXTRACTION IN A SESSION OF ITS OWN
# Extraction drops the router's patches from the database, so it runs in a
# session of its own: the stage runs this script twice, once with
# ECO_STEP=extract, which writes the SPEF and stops, and once to repair and
# route.
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $build/7_route.spef
  exit 0
}
set block [ord::get_db_block]

# CONSTRAINTS ON THE EXTRACTED TILE
# The port budgets refer to the register whose clock arrival is nearest the
# mean, chosen when the constraints are read. Chosen on the estimated wires,
# tile 14's reference read the hold of scan_in[1] into a lane's scan input at
# +17.0 ps where sign-off read -1.9 ps at FF, so the constraints are read
# again once the SPEF is in.
proc read_constraints_again {} {
  read_sdc constraints/scd_tile_func.sdc
  set_flow_reset_target
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# ROUTE STEP
# The after step takes the place of the route step when no cell was swapped
# and the first route left no marker.
if {$step in {route after}} {
  set violations 0
  if {$step eq "route"} {
    set retry_file $build/7_eco_retry.txt
    set retry {}
    if {[file exists $retry_file]} {
      set source [open $retry_file]
      set retry [split [string trim [read $source]] "\n"]
      close $source
    }
    foreach name $retry {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco: no net $name to route again" }
      if {[$net getWire] ne "NULL"} {
        puts "removing the wires of $name, which the router could not reach before"
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {[catch {tee -file $build/logs/7_eco_route.log [list detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
      puts "detailed routing stopped: $message"
      # The router names the pin or net in its log, which tee keeps.
      set source [open $build/logs/7_eco_route.log]
      set routed [read $source]
      close $source
      set names {}
      foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $routed] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
      }
      foreach {all name} [regexp -all -inline {checkConnectivity break, net (\S+)} $routed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net ne "NULL"} { lappend names [$net getName] }
      }
      set names [lsort -unique [concat $retry $names]]
      if {[llength $names] == [llength $retry]} { error "eco: detailed routing failed with no new net to route again: $message" }
      set sink [open $retry_file w]
      puts $sink [join $names "\n"]
      close $sink
      puts "[llength $names] nets listed to route again in a new session"
      exit 3
    }
    if {[file exists $reports/7_eco_drc.rpt]} {
      set source [open $reports/7_eco_drc.rpt]
      set violations [regexp -all -line {^\s*violation type} [read $source]]
      close $source
    }
  }
  puts "router violations: $violations"
  check_placement

  # The database is written before extraction, which drops the router's patches.
  write_db $build/7_eco.odb

  # AFTER
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $build/7_eco.spef
  foreach corner {SS FF TT} {
    read_spef -corner $corner $build/7_eco.spef
  }
  read_constraints_again
  report_stage 7_eco_after
  report_check_types -max_slew -max_capacitance -violators
  exit 0
}

# One read for each corner, as at the top. Read once, the fast corner can keep
# the slow corner's reduced parasitics: tile 13a's flow read FF hold +5.7 ps
# where its sign-off read +0.5 ps.
foreach corner {SS FF TT} {
  read_spef -corner $corner $build/7_route.spef
}
read_constraints_again
report_stage 7_eco_before

# SWAPS
# The LVT and SLVT cells of the kit differ only in their implant layers, so a
# swap leaves the layout as it is. The global router is opened only because
# a swap reports its nets to it. Tile 6's full repair (305 buffers, 82 hold
# buffers and 222 resized cells) left a route that did not converge.
proc footprint {inst} {
  regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {} name
  return [list $name [$inst getLocation] [$inst getOrient]]
}
set before {}
set masters {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Hold buffers stay as they are: their SLVT twins are barred, and a swap to
# another buffer would change the outline.
set hold_cells {}
foreach cell [get_cells *] {
  if {[string match HB* [get_property $cell ref_name]]} { lappend hold_cells $cell }
}
set_dont_touch $hold_cells
global_route -start_incremental
# The last-gasp pass sizes cells up and swaps pins, so it is skipped. The
# critical-cone swap pass cost tile 6 5 ps of WNS against the plain one.
repair_timing -setup -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_size_down -skip_crit_vt_swap \
  -setup_margin 20 -repair_tns 100 -max_passes 20

# HOLD CELLS ON SETUP MISSES
# Hold repair at global route put HB4xp67 cells on SRAM address pins, some on
# paths that then missed setup: tile 10's ECO left -27.7 ps on
# u_xbar/g_bank[4].u_bank/u_ram/addr_in[4] behind hold4334, a 122 ps hold cell
# where the pin kept 63.3 ps of hold slack at FF. A hold cell on a path that
# still misses setup goes when the hold slack at its output, less its own
# least delay, keeps 6 ps (flat timing reads hold inside a block 4 to 6 ps
# worse than the block alone); its output's loads move to its input net.
# Tile 10's cell would leave 9.4 ps.
set hold_keep_ps 6.0
set removed_holds {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![string match HB* [get_property $cell ref_name]] || $name in $removed_holds} continue
    set out [get_pins $name/Y]
    set in [get_pins $name/A]
    set least [expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise], \
                         [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
    set after [expr {[get_property $out slack_min] - $least}]
    if {$after < $hold_keep_ps} {
      puts [format "hold cell %s stays: %.1f ps of hold would be left" $name $after]
      continue
    }
    # The database keeps the hierarchy's brackets escaped in the name.
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} { error "eco: no database instance for $name" }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]]} { puts "hold cell $name drives a port and stays"; continue }
    set setup [get_property $out slack_max]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    puts [format "hold cell %s removed (%.1f ps of setup slack, %.1f ps of hold left)" $name $setup $after]
    # The hold cells are dont_touch for the swaps above.
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    lappend removed_holds $name
    break
  }
}
puts "hold cells removed: [llength $removed_holds]"

# SLEW SWAPS
# Tile 9's sign-off read 0.349 ns at SS (0.32 allowed) on the four loads of
# u_wm/_3228_, an LVT AND3x1 driving 22 fF of routed wire. Swapping that
# driver to its SLVT twin, which has the same outline, brought all four under
# the limit on the extracted tile. Each driver of a pin over the slew limit is
# swapped so, where it has an SLVT twin.
proc slew_drivers {} {
  global block
  tee -quiet -variable report_text {report_check_types -max_slew -violators -digits 3}
  set drivers {}
  foreach {all pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report_text] {
    # The report prints the brackets of generated names bare, and the database
    # keeps them escaped (g_lane\[3\].u_lane/...), so the timer finds the pin.
    set sta_pin [get_pins -quiet $pin]
    if {[llength $sta_pin] != 1} { error "eco: no pin $pin in the database" }
    set iterm [sta::sta_to_db_pin $sta_pin]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
    }
  }
  return [lsort -unique $drivers]
}
set slew_swaps 0
for {set round 1} {$round <= 2} {incr round} {
  set drivers [slew_drivers]
  if {![llength $drivers]} break
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL" || [string match HB* $master]} continue
    if {![$inst swapMaster $twin_master]} { error "eco: [$inst getName] could not take $twin" }
    puts "slew: [$inst getName] $master -> $twin"
    incr slew_swaps
  }
}
puts "slew swaps: $slew_swaps"

# SLEW UPSIZING
# A driver that is SLVT already takes the next drive strength of its function.
# Tile 13's sign-off read 0.344 ns on _1909_/A behind an SLVT AO32x1 at the end
# of 87 um of wire; an AO32x2 read 0.227 ns on the same parasitics. The larger
# cell is a site or more wider, so the fillers of its row within 5 um make
# room, every other cell is locked while it is legalized, the gaps are filled
# again, and its nets lose their wires so that the router connects the new pins.
set upsized {}
set fillers_removed 0
foreach inst [slew_drivers] {
  set master [[$inst getMaster] getName]
  if {[string match HB* $master] || ![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_SL$} $master -> function drive suffix]} continue
  set larger NULL
  for {set next [expr {$drive + 1}]} {$next <= $drive + 3 && $larger eq "NULL"} {incr next} {
    set larger [[ord::get_db] findMaster ${function}x${next}${suffix}_ASAP7_75t_SL]
  }
  if {$larger eq "NULL"} {
    puts "slew: no larger cell for [$inst getName] ($master)"
    continue
  }
  set box [$inst getBBox]
  set from [expr {[$box xMin] - 5000}]
  set to [expr {[$box xMin] + [$larger getWidth] + 5000}]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isFiller]} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] == [$box yMin] && [$other_box xMax] > $from && [$other_box xMin] < $to} {
      odb::dbInst_destroy $other
      incr fillers_removed
    }
  }
  if {![$inst swapMaster $larger]} { error "eco: [$inst getName] could not take [$larger getName]" }
  puts "slew: [$inst getName] $master -> [$larger getName]"
  lappend upsized $inst
}
if {[llength $upsized]} {
  set held {}
  foreach inst [$block getInsts] {
    if {$inst in $upsized || ![$inst isPlaced] || [$inst isFixed]} continue
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  set fill {}
  foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill
  global_connect
  foreach inst $upsized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "slew: [$inst getName] at [$inst getLocation]"
  }
}
puts "cells upsized for slew: [llength $upsized], fillers removed beside them: $fillers_removed"
report_check_types -max_slew -violators -digits 3

# HOLD BUFFERS
# Tile 14's route left -2.3 ps of hold at FF on a ring-clock scan input
# (u_ring.u_hop.address[6] into u_dst_data.q[56]/SI of the status copy, behind
# an HB4xp67) where its global route read +15.0 ps. Paths under the margin get
# hold buffers. The nets at the ports are held, so that the tile's views keep
# their port timing. The fillers near each new buffer make room, and every
# other cell is locked while the buffers are legalized.
set hold_margin_ps 8.0
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  lappend port_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE"} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend port_nets [$out getNet] }
      }
    }
  }
}
set port_sta_nets {}
foreach net [lsort -unique $port_nets] {
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} { error "eco: no single net [$net getName] in the timer" }
  lappend port_sta_nets $sta_net
}
# The hold cells are released, since the resizer inserts no buffer before a
# load that is dont_touch (RSZ-3009 on tile 14). A cell that it resizes is
# legalized with the new ones.
set_dont_touch $port_sta_nets
foreach cell [get_cells *] {
  if {[string match HB* [get_property $cell ref_name]]} { unset_dont_touch $cell }
}
repair_timing -hold -hold_margin $hold_margin_ps
unset_dont_touch $port_sta_nets
set inserted {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || $inst in $upsized} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} continue
  lappend inserted $inst
}
set fillers_removed 0
foreach inst $inserted {
  set box [$inst getBBox]
  set x_from [expr {[$box xMin] - 5000}]
  set x_to [expr {[$box xMax] + 5000}]
  set y_from [expr {[$box yMin] - 600}]
  set y_to [expr {[$box yMax] + 600}]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isFiller]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x_from && [$other_box xMin] < $x_to && [$other_box yMax] > $y_from && [$other_box yMin] < $y_to} {
      odb::dbInst_destroy $other
      incr fillers_removed
    }
  }
}
if {[llength $inserted]} {
  set held {}
  foreach inst [$block getInsts] {
    if {$inst in $inserted || ![$inst isPlaced] || [$inst isFixed]} continue
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  set fill {}
  foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill
  global_connect
  foreach inst $inserted {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "hold: [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
  }
}
puts "hold buffers: [llength $inserted], fillers removed beside them: $fillers_removed"
global_route -end_incremental

# OUTLINE CHECK
set moved 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller] || $inst in $upsized || $inst in $inserted} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [footprint $inst]} {
    puts "changed outline: $name ([dict get $before $name] to [footprint $inst])"
    incr moved
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
if {$moved} { error "eco: $moved cells changed outline or place" }
puts [format "SLVT share after the swaps: %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# DETAILED ROUTE IN NEW SESSIONS
# A route session on a routed tile spends ten minutes on pin access and, on
# tile 6, began its first pass at 3,077 markers where the first route ended
# at one, so it runs only when the first route left markers or a cell was
# swapped: the incremental global route removes the wires of a swapped cell's
# nets (tile 8 skipped the route step after one swap, and sign-off's LVS found
# both nets of that inverter open).
write_db $build/7_eco_repaired.odb
file delete -force $build/7_eco_retry.txt $build/7_eco.odb
set source [open $reports/7_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $source]]
close $source
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [[$inst getMaster] getName] ne [dict get $masters $name]} { incr swapped }
}
puts "markers left by the first route: $markers, cells swapped: $swapped"
set route_step [expr {$markers || $swapped ? "route" : "after"}]
set script [info script]
for {set attempt 1} {1} {incr attempt} {
  set status [catch {exec env ECO_STEP=$route_step openroad -exit -no_init -threads 4 $script >@ stdout 2>@ stderr} message options]
  if {!$status} break
  set code [lindex [dict get $options -errorcode] end]
  if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 3 || $attempt >= 4} {
    error "eco: the route session failed: $message"
  }
  puts "route session $attempt stopped in pin access; routing again"
}
if {![file exists $build/7_eco.odb]} { error "eco: the route session wrote no 7_eco.odb" }
