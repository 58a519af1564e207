source [file dirname [info script]]/common.tcl

# FAST CORNER
# common.tcl has read the SS views. The FF views are read beside them, and each
# set becomes a scene, so that hold is repaired at both corners.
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

read_db $build/5_place.odb
require_legal_tiles
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WIRES AND CELLS
source $platform/setRC.tcl
# The tree is routed on M5, at 19 ohm/um against the platform's 51.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
# The HB delay cells stay unusable outside the hold repair (repair_hold).

# CONSTRAINTS
# The scan enable is freed, so that shift paths get hold repair. Their setup
# belongs to the shift mode at 10 ns. The enable itself arrives with the mean
# register clock of each domain, as every other port does, since against the
# ideal edge its hold would be short by the whole tree latency at every flop.
proc read_stage_constraints {} {
  read_constraints constraints/scd_top_func.sdc
  set_flow_reset_target
  set_port_hold_allowance
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival clk] [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival ring_clk] -add_delay [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
read_stage_constraints

# SCAN ENABLE AND TEST MODE PIN BUFFERS
# buffer_ports in the placement stage skips inputs under case analysis, so
# scan_en and test_mode kept their port nets, and repair_design hung SE pins
# on scan_en's port net. The hold repair holds port nets (repair_hold in
# common.tcl), so it could not delay those pins: top 10's tree stage left
# -112.8 ps at SS on scan_en into u_disp's SE pins (RSZ-0064), and a trial of
# this stage on tile 10's flow -110.1 ps, with scan_en straight into
# u_disp.gen_tile[5].gen_entry[1].u_entry.q[47]/SE. Each gets one buffer at
# its pin, which then drives the whole net.
proc buffer_test_ports {} {
  global block dbu
  set core [$block getCoreArea]
  foreach name {scan_en test_mode} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no port net for $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 3 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name in_buf_$name -net_name in_$name
    puts "$name: [llength $loads] loads moved behind a buffer at its pin"
  }
}
buffer_test_ports

# TILE OUTPUT REPEATERS
# The tile drives its outputs with small cells sized for the view's load, and
# the top's repair cannot resize a cell inside the tile. On top 6 the res_data
# nets, 60 to 80 um long to the merger's link slices, broke the 320 ps slew
# limit at SS (153 pins, up to 0.447 ns), and the ECO's repair_design left
# them. Every tile output whose farthest load lies more than 20 um from its
# pin gets a BUFx4 just below the pin, which then drives the wire.
proc buffer_tile_outputs {min_um} {
  global block dbu
  set repeaters 0
  foreach tile [tile_instances] {
    foreach pin [get_pins -of_objects [get_cells [$tile getName]] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] == 0} continue
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok px py
      set far 0
      foreach load $loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
        set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
      }
      if {$far <= $min_um * $dbu} continue
      set name "tilerep_[$tile getName]_[regsub -all {[^A-Za-z0-9]} [get_property $pin lib_pin_name] _]"
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $loads \
        -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu) - 1.0}]] \
        -buffer_name $name -net_name ${name}_net
      incr repeaters
    }
  }
  puts "$repeaters tile output repeaters"
}
buffer_tile_outputs 20.0

# BUFFERING AND LEGALIZATION
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
check_placement

# TILE CLOCK PINS
# The tree builder puts the tiles on one tree with the clock gates, and then
# delays every gated branch on its own to match the tiles' insertion delay.
# The tiles therefore leave the clock nets while the top's trees are built,
# and get trees of their own below.
set clocks {clk ring_clk}
foreach clock $clocks {
  set tile_pins($clock) {}
  foreach tile [tile_instances] {
    set pin [$tile findITerm $clock]
    $pin disconnect
    lappend tile_pins($clock) $pin
  }
}

# TOP CLOCK TREES
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -apply_ndr none

# TILE CLOCK TREES
# The tile pins stand in one row along the strip at an even pitch. Each clock
# reaches them through a binary tree of buffers in that row, halving the span
# at each level, with one leaf buffer under each pin, so every tile sees the
# same wire lengths and loads.
proc place_clock_buffer {name input x y} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

proc build_tile_tree {name input pins y} {
  set xs {}
  foreach pin $pins {
    lappend xs [lindex [$pin getAvgXY] 1]
  }
  if {[llength $pins] == 1} {
    set tile [[$pin getInst] getName]
    $pin connect [place_clock_buffer clkbuf_${tile}_[[$pin getMTerm] getName] $input $xs $y]
    return
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set output [place_clock_buffer $name $input $x $y]
  set half [expr {[llength $pins] / 2}]
  build_tile_tree ${name}_0 $output [lrange $pins 0 [expr {$half - 1}]] $y
  build_tile_tree ${name}_1 $output [lrange $pins $half end] $y
}

foreach clock $clocks {
  set pin [lindex $tile_pins($clock) 0]
  set y [expr {[lindex [$pin getAvgXY] 2] - 2 * $dbu}]
  build_tile_tree clkbuf_tiles_$clock [[$block findBTerm $clock] getNet] $tile_pins($clock) $y
}
set_propagated_clock [all_clocks]
repair_clock_nets

# WIDE CLOCK LEAVES
# The strip's registers are sparse, and the tree builder gave some leaves
# sinks up to 195 um apart along the strip (top 6: 192 ps of clock slew at TT
# on 75 pins, against 60 ps). A leaf's register sinks are cut into groups
# along x, at most 40 um wide. The group nearest the leaf buffer keeps it;
# each other group gets a twin of the buffer on the same parent net, at the
# group's centre. A twin adds no stage.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc split_wide_leaves {span_um} {
  global block dbu
  set span [expr {int($span_um * $dbu)}]
  set twins 0
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend leaves $net }
  }
  foreach net $leaves {
    set driver ""
    set sinks {}
    set blocks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        # Leaves only: nets into tiles, or into buffers and inverters that
        # drive a net, belong to the trees themselves. The tree builder's
        # dummy loads (inverters with no output net) go with any group.
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} { incr blocks }
        if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr blocks }
          }
        }
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || $blocks > 0 || [llength $sinks] < 2} continue
    set source_inst [$driver getInst]
    if {![string match BUF* [[$source_inst getMaster] getName]]} continue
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
    lassign [centre $source_inst] dx dy
    set keep 0
    set best 1e18
    set index 0
    foreach group $groups {
      set cx 0; set cy 0
      foreach sink $group { incr cx [lindex $sink 0]; incr cy [lindex $sink 1] }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance < $best} { set best $distance; set keep $index; set keep_x $cx; set keep_y $cy }
      incr index
    }
    # One narrow group near its buffer: nothing to do.
    if {[llength $groups] == 1 && $best <= $span / 2} continue
    set input ""
    foreach iterm [$source_inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    set parent [$input getNet]
    set index 0
    foreach group $groups {
      if {$index != $keep} {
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
        }
        $twin setLocation [expr {$cx / [llength $group]}] [expr {$cy / [llength $group]}]
        $twin setPlacementStatus PLACED
        incr twins
      }
      incr index
    }
    # The tree builder can leave a leaf buffer well away from its sinks (top 7
    # trial: 140 um from its four ring_out registers, 196 ps of slew at SS):
    # the buffer moves to the centre of the group it keeps.
    set moved ""
    if {$best > $span / 2} {
      $source_inst setLocation $keep_x $keep_y
      set moved ", buffer moved [format %.1f [expr {double($best) / $dbu}]] um to its sinks"
    }
    puts "clock leaf [$net getName]: [llength $sinks] sinks over [format %.1f [expr {double([lindex $ranked end 0] - [lindex $ranked 0 0]) / $dbu}]] um, [expr {[llength $groups] - 1}] twins$moved"
  }
  puts "$twins twin clock buffers"
  global_connect
}
split_wide_leaves 40.0
detailed_placement
estimate_parasitics -placement

# TILE INSERTION DELAY
# Each view gives the range of each clock pin's internal latency to the
# tile's registers as min_ and max_clock_tree_path, for the rising edge that
# clocks them. The tile holds its port registers near its mean latency, and
# the midpoint of the range stands for that mean.
proc tile_insertion_delay {lib_file clock} {
  set min [tile_clock_tree_path $lib_file $clock min]
  set max [tile_clock_tree_path $lib_file $clock max]
  return [expr {($min + $max) / 2.0}]
}

# The tiles' clock arrival at one corner, their internal latency included
proc tile_latency {clock scene internal} {
  set total 0.0
  foreach tile [tile_instances] {
    set vertex [lindex [[get_pins [$tile getName]/$clock] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock $scene]
    set total [expr {$total + [sta::time_sta_ui $arrival] + $internal}]
  }
  return [expr {$total / [llength [tile_instances]]}]
}

# TREE BALANCE
# Buffers go in series in front of whichever tree is earlier, until the mean
# arrival at the tiles' registers and at the top's own registers differ by
# less than half a buffer. The tiles' trees scale less from SS to FF than the
# top's buffers, so the difference is taken as the mean of the two corners,
# which splits the rest evenly between them.
proc latency_difference {clock} {
  global internal
  set differences {}
  foreach scene {SS FF} {
    # mean_clock_arrival brings the timing up to date, so it goes first.
    set top [mean_clock_arrival $clock $scene]
    lappend differences [expr {[tile_latency $clock $scene $internal($clock,$scene)] - $top}]
  }
  return $differences
}

# The trees fork on the net that drives the tiles' root: on top 18's first
# run repair_design had put a wire buffer on the port net in front of both
# roots, so that buffers in front of it delayed both trees alike and the loop
# ran out. The top's roots are therefore the other loads of the fork net.
proc balance_trees {clock} {
  global block
  set tile_root [[$block findInst clkbuf_tiles_$clock] findITerm A]
  set fork_net [$tile_root getNet]
  if {$fork_net eq "NULL"} { error "$clock: the tiles' root has no input net" }
  set top_roots {}
  foreach pin [$fork_net getITerms] {
    if {$pin ne $tile_root && [$pin isInputSignal]} {
      lappend top_roots [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    }
  }
  set tile_roots [list [get_pins clkbuf_tiles_$clock/A]]
  set step 0.0
  for {set index 0} {$index < 100} {incr index} {
    lassign [latency_difference $clock] slow fast
    set difference [expr {($slow + $fast) / 2}]
    puts [format "%s: tiles later than the top's registers by %.1f ps at SS and %.1f ps at FF" $clock $slow $fast]
    if {abs($difference) <= $step / 2} {
      return
    }
    if {$difference > 0} {
      set roots $top_roots
      set side top
    } else {
      set roots $tile_roots
      set side tiles
    }
    set first [lindex $roots 0]
    set location [[$block findInst [get_full_name [get_cells -of_objects $first]]] getLocation]
    # insert_buffer appends a number to the names it is given.
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $first] -load_pins $roots \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name clkdelay_${side}_$clock -net_name clkdelay_${side}_${clock}_net]
    set new_root [list [get_pins [get_full_name $buffer]/A]]
    if {$side eq "top"} {
      set top_roots $new_root
    } else {
      set tile_roots $new_root
    }
    estimate_parasitics -placement
    lassign [latency_difference $clock] slow_after fast_after
    set step [expr {abs(($slow_after + $fast_after) / 2 - $difference)}]
  }
  error "$clock: the trees did not balance"
}

# repair_clock_nets can also buffer the port net in front of some of the
# top's roots only. In top 19's first tree stage wire1863 drove the tiles'
# root and the clock gates' tree, while the register tree stayed on the port
# net, so the delay buffers moved the two top trees 200 ps apart. Every root
# between the port and the fork is therefore moved onto the fork net first.
proc gather_top_roots {clock} {
  global block
  set fork_net [[[$block findInst clkbuf_tiles_$clock] findITerm A] getNet]
  set net $fork_net
  set moved {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "$clock: [$net getName] has no driver" }
    set buffer [$driver getInst]
    set input ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    set net [$input getNet]
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [$pin getInst] ne $buffer} {
        $pin disconnect
        $pin connect $fork_net
        lappend moved [[$pin getInst] getName]
      }
    }
  }
  puts "$clock: roots moved onto the fork net [$fork_net getName]: [llength $moved] $moved"
}

set ::clock_tree_built 1
foreach clock $clocks {
  set internal($clock,SS) [tile_insertion_delay $views/scd_tile_SS.lib $clock]
  set internal($clock,FF) [tile_insertion_delay $views/scd_tile_FF.lib $clock]
  gather_top_roots $clock
  estimate_parasitics -placement
  balance_trees $clock
}
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again so that its port delays count from the mean register
# arrival of the tree.
read_stage_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK REPORTS
set report $build/6_cts_clock.rpt
set sink [open $report w]
foreach clock $clocks {
  foreach scene {SS FF} {
    puts $sink [format "%s at %s: top registers %.1f ps, tile registers %.1f ps (%.1f ps inside the tile)" $clock $scene \
      [mean_clock_arrival $clock $scene] [tile_latency $clock $scene $internal($clock,$scene)] $internal($clock,$scene)]
  }
  foreach tile [tile_instances] {
    puts $sink [format "  %s/%s %.1f ps at SS" [$tile getName] $clock [get_property [get_pins [$tile getName]/$clock] arrival_max_rise]]
  }
}
close $sink
foreach scene {SS FF} {
  report_clock_latency -include_internal_latency -scenes $scene >> $report
  report_clock_skew -include_internal_latency -scenes $scene >> $report
}
puts "after the tree:"
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -max_passes 20
detailed_placement
estimate_parasitics -placement

# PATHS THAT DOUBLE BACK
# A buffer or inverter with loads in two places sits between them, so a path
# through it to the far side can run out and back. In top 19's tree stage,
# u_tile6/res_ready (-147.5 ps at SS after the repair) ran from its link reset
# synchronizer beside the tile to an INVx13 164 um west, shared with the
# dispatch FIFOs, and back. On each path still short of setup, such a cell
# gets a copy beside the path's next cell, which alone it drives. A copy
# moves the far end of the path one cell a pass, and the repair between passes
# undid them, so it runs once after the last pass (top 19: -147.5 ps to +4.0
# ps at SS after five copies in three passes).
proc pull_path_gates {limit_um} {
  global block dbu
  set limit [expr {int($limit_um * $dbu)}]
  set copies 0
  set done {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack -slack_max 0] {
    # The pins run from the endpoint back, so the cell nearest the endpoint
    # is taken first, one a path and pass: its copy is then the load that
    # the next pass sees upstream.
    set pins [[$path_end path] pins]
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set cell [get_cells -of_objects [lindex $pins $index]]
      set next_cell [get_cells -of_objects [lindex $pins [expr {$index - 1}]]]
      if {[llength $cell] == 0 || [llength $next_cell] == 0 || [get_full_name $cell] eq [get_full_name $next_cell]} continue
      set inst [$block findInst [get_full_name $cell]]
      set load_inst [$block findInst [get_full_name $next_cell]]
      if {$inst eq "NULL" || $load_inst eq "NULL" || [lsearch -exact $done [$inst getName]] >= 0} continue
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
      set input ""
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
      }
      set net [$output getNet]
      if {$input eq "" || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] < 3} continue
      set load ""
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $load_inst && [$iterm isInputSignal]} { set load $iterm }
      }
      if {$load eq ""} continue
      lassign [$inst getLocation] x y
      lassign [$load_inst getLocation] load_x load_y
      if {abs($x - $load_x) + abs($y - $load_y) <= $limit} continue
      set name "[$inst getName]_pull[incr ::path_copies]"
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block "${name}_net"]
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      $load disconnect
      $load connect $copy_net
      $copy setLocation $load_x $load_y
      $copy setPlacementStatus PLACED
      lappend done [$inst getName]
      incr copies
      puts [format "path copy of %s (%s) beside %s, %.1f um away" [$inst getName] [$master getName] [$load_inst getName] \
        [expr {double(abs($x - $load_x) + abs($y - $load_y)) / $dbu}]]
      break
    }
  }
  return $copies
}
set ::path_copies 0
for {set pass 0} {$pass < 8} {incr pass} {
  if {[pull_path_gates 50.0] == 0} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "after $::path_copies path copies:"
report_worst_slack -max
repair_timing -setup -repair_tns 100 -max_passes 20
detailed_placement
estimate_parasitics -placement
repair_hold 15
detailed_placement
check_placement
global_connect
require_supplies
estimate_parasitics -placement
require_constrained

# REPORTS AT SS AND FF
set report $build/6_cts_timing.rpt
set sink [open $report w]
foreach scene {SS FF} {
  foreach delay {max min} {
    set line [format "%s %s: worst slack %s ps, total negative slack %s ps" $scene $delay \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] $delay] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay] 1]]
    puts $line
    puts $sink $line
  }
}
close $sink
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -scenes SS >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -scenes FF >> $report
report_design_area

write_db $build/6_cts.odb
