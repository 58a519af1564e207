# Repair on the routed tile with its extracted parasitics, then an incremental
# route of the nets that the repair touched. Every other wire stays as routed.
source [file dirname [info script]]/session.tcl

# SS and FF as in every stage, and TT for the clock slew limit, which the
# specification sets at the typical corner.
# STEPS
# extract: the routed tile's SPEF, in a session of its own.
# repair (default): repair, legalization and incremental global route; writes
#   7_eco_repaired.odb, then runs the route step in fresh sessions.
# route: detailed routing of 7_eco_repaired.odb. Should the router stop on a
#   pin without an access point (DRT-1231), the nets that it names are listed
#   in 7_eco_retry.txt and the session ends with code 3; the next session
#   removes their wires as well and routes again. A second router run in the
#   same session started from the first one's markers and did not recover.
set step repair
if {[info exists ::env(ECO_STEP)]} { set step $::env(ECO_STEP) }
read_kit_libs {SS FF TT}
if {$step eq "route"} {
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

# ROUTE STEP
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
  set violations 0
  if {[file exists $reports/7_eco_drc.rpt]} {
    set source [open $reports/7_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $source]]
    close $source
  }
  puts "router violations: $violations"
  check_placement

  # The database is written before extraction, which drops the router's patches.
  write_db $build/7_eco.odb

  # AFTER
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $build/7_eco.spef
  read_spef $build/7_eco.spef
  report_stage 7_eco_after
  report_check_types -max_slew -max_capacitance -violators
  exit 0
}

read_spef $build/7_route.spef
report_stage 7_eco_before

# STATE BEFORE
# Each instance's master and place, and each net's pins, so that the nets whose
# pins changed or moved can be found after the repair.
proc inst_key {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [inst_key $inst]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [inst_key $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_key $net]
}

remove_fillers
global_route -start_incremental

# CLOCK LEAVES OVER THE TYPICAL SLEW LIMIT
# A leaf whose far sinks see more than 54 ps at TT (the limit is 60 ps) gets a
# twin buffer on the same parent net, placed among its far sinks, which take
# it as their driver. The twin adds no stage, so latency stays within a few ps.
proc slew_tt {pin} {
  tee -quiet -variable text [list report_slews -corner TT $pin]
  set worst 0.0
  foreach {all late} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    if {$late > $worst} { set worst $late }
  }
  return $worst
}
# Register clock pins only: the limit is not the SRAMs'.
set hot {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set slew [slew_tt $pin]
  if {$slew <= 54.0} continue
  set net [$iterm getNet]
  set net_name [$net getName]
  if {![dict exists $hot $net_name] || [lindex [dict get $hot $net_name] 1] < $slew} {
    dict set hot $net_name [list $net $slew]
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set twins 0
dict for {net_name entry} $hot {
  lassign $entry net worst
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    puts "clock leaf $net_name: [format %.1f $worst] ps at TT, no driver or too few sinks to split"
    continue
  }
  set source_inst [$driver getInst]
  if {![string match BUF* [[$source_inst getMaster] getName]]} {
    puts "clock leaf $net_name: [format %.1f $worst] ps at TT, driven by [[$source_inst getMaster] getName], not split"
    continue
  }
  # Far half of the sinks by distance from the driver
  lassign [centre [$driver getInst]] dx dy
  set ranked {}
  foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
  set cx 0; set cy 0
  foreach entry $far { incr cx [lindex $entry 2]; incr cy [lindex $entry 3] }
  set cx [expr {$cx / [llength $far]}]
  set cy [expr {$cy / [llength $far]}]
  # The twin hangs on the parent net, where the leaf buffer's input is
  set input ""
  foreach iterm [$source_inst getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  set parent [$input getNet]
  set master [$source_inst getMaster]
  set name "[$source_inst getName]_twin"
  set twin [odb::dbInst_create $block $master $name]
  set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm [[$input getMTerm] getName]] connect $parent
  [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation $cx $cy
  $twin setPlacementStatus PLACED
  puts "clock leaf [$net getName]: [format %.1f $worst] ps at TT, [llength $far] of [llength $sinks] sinks moved to $name"
  incr twins
}
puts "$twins clock leaves split"
global_connect

# REPAIR
# Margins: sign-off's extraction read the routed tile 17 ps worse in setup
# than this session's, and flat timing reads hold inside a block a few ps
# worse than the block alone.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10

# Only new and resized cells move in legalization.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [inst_key $inst]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "$changed new or changed cells"

# DIRTY NETS
# A net whose pins changed, or whose cells moved or changed master, loses its
# wires; global_route -end_incremental gives it new guides.
set dirty 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_key $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr dirty
}
puts "$dirty nets to route again"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# EVERY SIGNAL WIRE GOES
# With the untouched nets' wires kept, tile 6's ECO route started at 45,688
# markers, crowded into the middle of the tile around the new cells, and
# stood at 7,106 after nine iterations of about seven minutes each (its first
# route was at 1,979 after four). The router now routes every signal net
# again on the guides, the dirty nets' new ones and the rest as the global
# route stage left them.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "wires of $cleared nets removed"

# FILL
# Fillers go back before detailed routing, as in the route stage.
set fill {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect

# DETAILED ROUTE IN NEW SESSIONS
write_db $build/7_eco_repaired.odb
file delete -force $build/7_eco_retry.txt $build/7_eco.odb
set script [info script]
for {set attempt 1} {1} {incr attempt} {
  set status [catch {exec env ECO_STEP=route openroad -exit -no_init -threads 4 $script >@ stdout 2>@ stderr} message options]
  if {!$status} break
  set code [lindex [dict get $options -errorcode] end]
  if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 3 || $attempt >= 4} {
    error "eco: the route session failed: $message"
  }
  puts "route session $attempt stopped in pin access; routing again"
}
if {![file exists $build/7_eco.odb]} { error "eco: the route session wrote no 7_eco.odb" }
