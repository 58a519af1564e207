# Repair on the routed top with its extracted parasitics, then an incremental
# route of the nets that the repair touched. Every other wire stays as routed.
source [file dirname [info script]]/common.tcl

# FAST CORNER
set fast_libraries {}
set slow_libraries {}
foreach vt {LVT SLVT} {
  lappend fast_libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2*.lib*]
  lappend slow_libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
lappend fast_libraries $views/scd_tile_FF.lib
lappend slow_libraries $views/scd_tile_SS.lib
foreach lib $fast_libraries {
  read_liberty $lib
}
define_scene SS -liberty $slow_libraries
define_scene FF -liberty $fast_libraries

# STEPS
# extract: the routed top's SPEF, in a session of its own.
# repair (default): twins, repair, legalization and incremental global route;
#   writes 7_eco_repaired.odb, then runs the route step in fresh sessions.
# route: detailed routing of 7_eco_repaired.odb. Should the router stop on a
#   pin without an access point (DRT-1231), the nets that it names are listed
#   in 7_eco_retry.txt and the session ends with code 3; the next session
#   removes their wires as well and routes again. A second router run in the
#   same session started from the first one's markers and ended at 1,481.
# Rounds: the first repairs 7_route.odb with 7_route.spef. When its routed
# result still has slew or capacitance violators on the flow's extraction
# (top 10's sign-off found one net, 24.9 fF on a 23.04 fF pin after the
# ECO's detailed route) or a hold miss (top 15: -0.4 ps at FF on a scan
# path), a second round repairs 7_eco_round1.odb, which is the first round's
# 7_eco.odb, with that round's SPEF.
set step repair
if {[info exists ::env(ECO_STEP)]} { set step $::env(ECO_STEP) }
set round 1
if {[info exists ::env(ECO_ROUND)]} { set round $::env(ECO_ROUND) }
if {$round == 1} { set input 7_route } else { set input 7_eco_round[expr {$round - 1}] }
if {$step eq "route"} {
  read_db $build/7_eco_repaired.odb
} else {
  read_db $build/$input.odb
}
require_legal_tiles
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Without detailed routes there is nothing to extract: the database passes
# through unchanged, and the final stage reports the open nets.
if {[file exists $build/7_route.incomplete]} {
  puts "eco: detailed routing is incomplete, so the routed database passes through unchanged"
  write_db $build/7_eco.odb
  exit 0
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
# The HB delay cells stay unusable outside the hold repair (repair_hold).

# CONSTRAINTS
# As in the tree and route stages: scan_en free, so that shift paths keep
# their hold repair. The port budgets refer to the register whose clock
# arrival is nearest the mean when the constraints are read, so they are read
# again after each SPEF. On top 18's final database, read on the estimated
# wires, ring_in[7] had +43.4 ps of hold at FF where sign-off read +4.1 ps.
proc read_flow_constraints {} {
  set ::clock_tree_built 1
  read_constraints constraints/scd_top_func.sdc
  set_flow_reset_target
  set_port_hold_allowance
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival clk] [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival ring_clk] -add_delay [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}
read_flow_constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# EXTRACTION IN A SESSION OF ITS OWN
# Extraction drops the router's patches from the database, so it runs in a
# session of its own: the stage runs this script twice, once with
# ECO_STEP=extract, which writes the SPEF and stops, and once to repair and
# route.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/7_route.spef
  exit 0
}
proc report_scenes {label} {
  puts "$label:"
  foreach scene {SS FF} {
    foreach delay {max min} {
      puts [format "  %s %s: worst slack %s ps, total negative slack %s ps" $scene $delay \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] $delay] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay] 1]]
    }
  }
}

# ROUTE STEP
if {$step eq "route"} {
  set retry_file $build/7_eco_retry.txt
  set retry {}
  if {[file exists $retry_file]} {
    set source [open $retry_file]
    set retry [split [string trim [read $source]] "\n"]
    close $source
  }
  # SCAN ENABLE NETS
  # Every router stop so far (DRT-1231) was on the SE pin of a scan flop whose
  # net still had its wires from the first route, and a new session routed
  # the same pin once that net's wires were gone. The scan enable nets are
  # therefore routed afresh in every route step.
  set scan_enable_nets {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set scan_enable_nets [$net getName] $net }
  }
  set removed 0
  dict for {name net} $scan_enable_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "scan enable nets routed afresh: $removed of [dict size $scan_enable_nets]"

  foreach name $retry {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name to route again" }
    if {[$net getWire] ne "NULL"} {
      puts "removing the wires of $name, which the router could not reach before"
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[catch {tee -file $build/7_eco_route.log [list detailed_route -output_drc $build/7_eco_drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
    puts "detailed routing stopped: $message"
    # The router names the pin or net in its log, which tee keeps.
    set source [open $build/7_eco_route.log]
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
  if {[file exists $build/7_eco_drc.rpt]} {
    set source [open $build/7_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $source]]
    close $source
  }
  puts "router violations: $violations"
  check_placement

  # The database is written before extraction, which drops the router's patches.
  write_db $build/7_eco.odb

  # AFTER
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/7_eco.spef
  foreach scene {SS FF} {
    read_spef -corner $scene $build/7_eco.spef
  }
  read_flow_constraints
  report_scenes "after repair"
  # Electrical violators on the flow's extraction, against the Liberty limits
  # without margin; the repair step reads the counts to decide on a round.
  set slew_violators [sta::max_slew_violation_count]
  set cap_violators [sta::max_capacitance_violation_count]
  puts "after repair: $slew_violators slew and $cap_violators capacitance violators"
  report_check_types -max_slew -max_capacitance -violators
  set hold_ps 1e9
  foreach scene {SS FF} {
    set hold_ps [expr {min($hold_ps, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]])}]
  }
  set sink [open $build/7_eco_check.txt w]
  puts $sink "$slew_violators $cap_violators $hold_ps"
  close $sink
  exit 0
}

puts "eco round $round on $input"
foreach scene {SS FF} {
  read_spef -corner $scene $build/$input.spef
}
read_flow_constraints
report_scenes "routed, before repair"
report_check_types -max_slew -max_capacitance -violators

# STATE BEFORE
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

global_route -start_incremental

# WIDE CLOCK NETS
# A twin of a leaf hangs on its parent net, so a level above the leaves can
# span the strip: on top 19's routed top clknet_1_1_1_clk_regs drove 19 leaf
# buffers over 301 um and clknet_1_0_1_clk_regs 27 over 329 um, and their
# inputs read up to 435.7 ps at SS (320 ps allowed). Such nets are found
# here, on the SPEF, and split below, after the leaves' twins have joined
# them: a net of the top's trees whose loads are all buffers and read more
# than 160 ps has them cut into groups along x at most 100 um wide, and each
# group gets a buffer of its own at its centre. Every leaf below the net
# then has one level more.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match clkbuf_tiles* [[$driver getInst] getName]]} continue
  set worst 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    # A net that drives the group buffers of an earlier round stays as it is.
    if {[$master isBlock] || ![string match BUF* [$master getName]] || [string match *_split* [[$iterm getInst] getName]]} {
      set loads -1
      break
    }
    incr loads
    set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
  }
  if {$loads >= 4 && $worst > 160.0} {
    lappend wide_nets [list $net $worst]
  }
}

# CLOCK LEAVES OVER THE SLEW LIMIT
# The limit is 60 ps at TT; a leaf whose register sinks see more than 54 ps at
# SS has its sinks cut into groups along x, at most 30 um wide. The group
# nearest the leaf buffer stays; each other group gets a twin of the buffer on
# the same parent net, placed at the group's centre. A twin adds no stage.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set hot {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  if {$slew <= 54.0} continue
  set net [$iterm getNet]
  set net_name [$net getName]
  if {![dict exists $hot $net_name] || [lindex [dict get $hot $net_name] 1] < $slew} {
    dict set hot $net_name [list $net $slew]
  }
}
set twins 0
set span [expr {30 * $dbu}]
dict for {net_name entry} $hot {
  lassign $entry net worst
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {$driver eq "" || [llength $sinks] < 2 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "clock leaf $net_name: [format %.1f $worst] ps at SS, not split"
    continue
  }
  set source_inst [$driver getInst]
  lassign [centre $source_inst] dx dy
  set ranked {}
  foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    lappend ranked [list $x $y $iterm]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set groups {}
  set group {}
  foreach sink $ranked {
    if {[llength $group] > 0 && [lindex $sink 0] - [lindex $group 0 0] > $span} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  if {[llength $groups] == 1} {
    # One narrow group: the far half by distance from the buffer moves
    set by_distance [lsort -integer -decreasing -index 0 [lmap sink $ranked {
      list [expr {abs([lindex $sink 0] - $dx) + abs([lindex $sink 1] - $dy)}] {*}$sink
    }]]
    set half [expr {[llength $by_distance] / 2}]
    set groups [list [lmap e [lrange $by_distance $half end] {lrange $e 1 end}] [lmap e [lrange $by_distance 0 [expr {$half - 1}]] {lrange $e 1 end}]]
  }
  # The group nearest the buffer keeps it
  set keep 0
  set best 1e18
  set index 0
  foreach group $groups {
    set cx 0; set cy 0
    foreach sink $group { incr cx [lindex $sink 0]; incr cy [lindex $sink 1] }
    set distance [expr {abs($cx / [llength $group] - $dx) + abs($cy / [llength $group] - $dy)}]
    if {$distance < $best} { set best $distance; set keep $index }
    incr index
  }
  set input ""
  foreach iterm [$source_inst getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  set parent [$input getNet]
  set index 0
  set moved 0
  foreach group $groups {
    if {$index == $keep} { incr index; continue }
    set cx 0; set cy 0
    foreach sink $group { incr cx [lindex $sink 0]; incr cy [lindex $sink 1] }
    set name "[$source_inst getName]_twin$index"
    set twin [odb::dbInst_create $block [$source_inst getMaster] $name]
    set twin_net [odb::dbNet_create $block "[$net getName]_twin$index"]
    $twin_net setSigType CLOCK
    [$twin findITerm [[$input getMTerm] getName]] connect $parent
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $twin_net
      incr moved
    }
    $twin setLocation [expr {$cx / [llength $group]}] [expr {$cy / [llength $group]}]
    $twin setPlacementStatus PLACED
    incr twins
    incr index
  }
  puts "clock leaf $net_name: [format %.1f $worst] ps at SS, $moved of [llength $sinks] sinks moved to [expr {[llength $groups] - 1}] twins"
}
puts "$twins twin clock buffers"

set splits 0
set group_span [expr {100 * $dbu}]
foreach entry $wide_nets {
  lassign $entry net worst
  set ranked {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend ranked [list $x $y $iterm]
    }
  }
  set ranked [lsort -integer -index 0 $ranked]
  set groups {}
  set group {}
  foreach load $ranked {
    if {[llength $group] > 0 && [lindex $load 0] - [lindex $group 0 0] > $group_span} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group
  set index 0
  foreach group $groups {
    set cx 0; set cy 0
    foreach load $group { incr cx [lindex $load 0]; incr cy [lindex $load 1] }
    # The net is not named as its buffer, since a SPEF reader takes the
    # net's node NAME:N for a pin of an instance NAME.
    set name "[$net getName]_split${round}_$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    $buffer setLocation [expr {$cx / [llength $group]}] [expr {$cy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
    incr splits
  }
  puts [format "wide clock net %s: %.1f ps at SS, %d loads over %.1f um, %d group buffers" [$net getName] $worst \
    [llength $ranked] [expr {double([lindex $ranked end 0] - [lindex $ranked 0 0]) / $dbu}] [llength $groups]]
}
puts "$splits group buffers on wide clock nets"
global_connect

# DRIVERS OF SLOW EDGES ON THE EXTRACTION
# repair_design below has no estimated parasitics here (EST-0027) and so
# judges slew without the routed wires: top 17's sign-off read 61.0 ps at
# u_tile1/rst_n against the view's 60 ps, a pin that both ECO rounds left.
# So the drivers of the pins that read more than 90% of their limit on the
# SPEF are changed first: an LVT cell takes its SLVT twin, an SLVT cell the
# next drive strength of its function. An HB delay cell that repair_design
# put in as a buffer (wire*, load_slew*) becomes a BUFx2; one that the hold
# repair put in (hold*) is only listed.
proc slow_edge_drivers {} {
  set pins {}
  tee -quiet -variable report_text {report_check_types -max_slew -violators -digits 3}
  foreach {all name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report_text] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "eco: no pin $name in the database" }
    lappend pins $pin
  }
  # Every signal input of a tile has the view's 60 ps limit.
  foreach pin [get_pins -quiet u_tile*/*] {
    if {[get_property $pin direction] ne "input"} continue
    if {[lindex [split [get_full_name $pin] /] end] in {clk ring_clk VDD VSS}} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > 54.0} { lappend pins $pin }
  }
  set drivers {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] [list [$other getInst] [get_full_name $pin] [get_property $pin slew_max]]
      }
    }
  }
  return $drivers
}
set slow_changed 0
dict for {name entry} [slow_edge_drivers] {
  lassign $entry inst pin slew
  set master [[$inst getMaster] getName]
  set target ""
  if {[string match HB* $master] && [string match hold* $name]} {
    puts [format "slow edge: %s %.1f ps behind hold cell %s (%s), left" $pin $slew $name $master]
    continue
  } elseif {[string match HB* $master]} {
    set target BUFx2_ASAP7_75t_SL
  } elseif {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    set target $twin
  } elseif {[regexp {^(.+)x(\d+)(f?)_ASAP7_75t_SL$} $master -> function drive suffix]} {
    for {set next [expr {$drive + 1}]} {$next <= $drive + 4 && $target eq ""} {incr next} {
      if {[[ord::get_db] findMaster ${function}x${next}${suffix}_ASAP7_75t_SL] ne "NULL"} { set target ${function}x${next}${suffix}_ASAP7_75t_SL }
    }
  }
  set target_master [expr {$target eq "" ? "NULL" : [[ord::get_db] findMaster $target]}]
  if {$target_master eq "NULL"} {
    puts [format "slow edge: %s %.1f ps behind %s (%s), no faster cell" $pin $slew $name $master]
    continue
  }
  if {![$inst swapMaster $target_master]} { error "eco: $name could not take $target" }
  puts [format "slow edge: %s %.1f ps, driver %s %s -> %s" $pin $slew $name $master $target]
  incr slow_changed
}
puts "drivers changed for slow edges: $slow_changed"

# REPAIR
# The same margins as after global routing, but for setup: on top 7 this
# extraction read +1.0 ps where sign-off read -8.6 ps on the same path
# (syn_tvalid into an ICG enable), so setup is repaired to 25 ps here.
# Slew and capacitance margins of 20%: top 10's ECO, at 10%, left one net
# that sign-off found 8% over its capacitance limit after detailed routing.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_passes 20
repair_hold 15

# Only new and resized cells move in legalization.
set changed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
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
global_route -end_incremental -congestion_report_file $build/7_eco_congestion.rpt
check_placement
global_connect
require_supplies

# DETAILED ROUTE IN NEW SESSIONS
write_db $build/7_eco_repaired.odb
file delete -force $build/7_eco_retry.txt $build/7_eco.odb $build/7_eco_check.txt
set script [info script]
for {set attempt 1} {1} {incr attempt} {
  set status [catch {exec env ECO_STEP=route ECO_ROUND=$round openroad -exit -no_init -threads 4 $script >@ stdout 2>@ stderr} message options]
  if {!$status} break
  set code [lindex [dict get $options -errorcode] end]
  if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 3 || $attempt >= 4} {
    error "eco: the route session failed: $message"
  }
  puts "route session $attempt stopped in pin access; routing again"
}
if {![file exists $build/7_eco.odb]} { error "eco: the route session wrote no 7_eco.odb" }
if {![file exists $build/7_eco_check.txt]} { error "eco: the route session wrote no 7_eco_check.txt" }

# SECOND ROUND
set source [open $build/7_eco_check.txt]
lassign [string trim [read $source]] slew_violators cap_violators hold_ps
close $source
if {![string is double -strict $hold_ps]} { error "eco: 7_eco_check.txt gives no hold slack" }
if {$slew_violators + $cap_violators > 0 || $hold_ps < 0} {
  if {$round >= 2} {
    puts [format "eco: %d slew and %d capacitance violators and %.1f ps of hold remain after round %d" $slew_violators $cap_violators $hold_ps $round]
  } else {
    puts [format "eco: %d slew and %d capacitance violators and %.1f ps of hold after round 1; round 2" $slew_violators $cap_violators $hold_ps]
    file rename -force $build/7_eco.odb $build/7_eco_round1.odb
    file rename -force $build/7_eco.spef $build/7_eco_round1.spef
    exec env ECO_ROUND=2 openroad -exit -no_init -threads 4 $script >@ stdout 2>@ stderr
    if {![file exists $build/7_eco.odb]} { error "eco: round 2 wrote no 7_eco.odb" }
  }
}
