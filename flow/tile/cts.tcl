# Clock trees, with the SRAMs hung on the register tree
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/targets.tcl
set_thread_count 4
set build $::env(SCD_TILE_BUILD)
set reports $build/reports
file mkdir $reports

# Liberty goes in ahead of the database, or the tree builder finds no master for
# its dummy loads (CTS-0118).
read_kit_libs {SS FF}
read_db $build/5_place.odb
set_tile_wire_rc
# The tree is routed on M5, 19 ohm/um against the platform's 51 estimate.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Cells that the platform bars, and flops without a scan twin. The HB delay cells
# stay free for hold repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# CONSTRAINTS
# Functional constraints with scan_en free, so that shift paths get hold repair.
# Its setup is judged in the shift mode at 10 ns, not here.
read_sdc constraints/scd_tile_func.sdc
set_flow_reset_target
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# BUFFERING AND LEGALIZATION
# Every output gets a buffer at its pin, so that the top sees one known driver
# there, not a small cell far inside the tile (res_data[3] and res_data[13] of
# tile 4 broke the top's slew limit even into a repeater at the pin).
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
# Every input that reaches logic gets a buffer at its pin too: tile 9's
# sign-off found 63 ports that met logic or a hold cell with no buffer between
# (disp_data[*] into u_wm's gates, seam_w_rx_data[*] into u_seam's registers).
# buffer_ports skips inputs under case analysis (test_mode), so each net gets
# insert_buffer by hand. The clocks keep their own pin buffers (clk below, and
# the tree's root for ring_clk).
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk ring_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 3 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
  # Without -buffer_name the command crashed in its naming (tile 10's first
  # tree stage); it appends a number to the names that it is given.
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ stem
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name in_buf_$stem -net_name in_$stem
  incr port_buffers
}
puts "$port_buffers input ports given a buffer at the pin"
if {[llength [unbuffered_inputs]]} { error "inputs still without a pin buffer: [unbuffered_inputs]" }
# test_mode is held by case analysis in both modes' constraints, so the timer
# propagates no slew on its net and repair_design left it alone: tile 8's
# sign-off read 0.536 ns at SS on its three loads, 226 um from the pin. The
# case analysis is lifted for this repair, so that the net gets repeaters like
# any other input's.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
# The pin's own net must now be short: one repeater near the pin, or loads
# that sit close to it.
set test_mode_net [[$block findBTerm test_mode] getNet]
set tm_box [[$block findBTerm test_mode] getBBox]
set far 0
foreach iterm [$test_mode_net getITerms] {
  lassign [$iterm getAvgXY] ok x y
  set distance [expr {(abs($x - [$tm_box xMin]) + abs($y - [$tm_box yMin])) / double([$block getDbUnitsPerMicron])}]
  set far [expr {max($far, $distance)}]
}
puts [format "test_mode's pin net: %d loads, the farthest %.1f um from the pin" [llength [$test_mode_net getITerms]] $far]
if {$far > 100} { error "test_mode's pin net still reaches [format %.1f $far] um into the tile" }
estimate_parasitics -placement
puts "before the tree:"
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked well ahead of the
# flops. The SRAMs leave the clock net for the build and join the nearest leaf of
# the register tree after it.
set clk_net [[$block findBTerm clk] getNet]
set rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clk_net} { error "[$inst getName]/clk is not on the clk net" }
  $pin disconnect
  lappend rams $inst
}

# CLOCK TREES
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none

# The builder splits clk into a tree for the clock gates, with leaves named
# clkbuf_leaf_<n>_clk, and a tree for the registers, clkbuf_leaf_<n>_clk_regs.
# Tile 12 matched only the first: bank 2 hung 88.8 um from a clock-gate leaf,
# at 321 ps of slew and 77 ps after the registers' mean clock at FF, and the
# global route's hold repair put up to six hold cells before its pins, which
# cost 279.4 ps of setup. The SRAMs join the register tree's leaves.
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_clk_regs$} [$inst getName]]} { lappend leaves $inst }
}
if {![llength $leaves]} { error "no leaf buffers of the register tree of clk (clkbuf_leaf_*_clk_regs)" }
puts "[llength $leaves] leaf buffers of the register tree of clk"
set ram_leaves {}
set db [ord::get_db]
foreach ram $rams {
  set pin [$ram findITerm clk]
  lassign [$pin getAvgXY] ok x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
  }
  set net [[$best findITerm Y] getNet]
  $pin connect $net
  puts [format "%s/clk on %s, %.1f um away" [$ram getName] [$net getName] [expr {$best_distance / 1000.0}]]
  lappend ram_leaves $best
}
# A BUFx8 leaf with two SRAMs on it drove 70 fF at 128 ps of slew in tile 8,
# and the registers behind it were clocked 68.3 ps after the mean of the port
# registers (u_xbar/g_rdata[4].word_q[21], 62.5 ps allowed). Each leaf that
# carries an SRAM is made a BUFx16f, which has the same pins; the legalization
# below makes room for its greater width.
set strong [$db findMaster BUFx16f_ASAP7_75t_L]
if {$strong eq "NULL"} { error "no BUFx16f_ASAP7_75t_L in the libraries" }
foreach leaf [lsort -unique $ram_leaves] {
  set before [[$leaf getMaster] getName]
  if {![$leaf swapMaster $strong]} { error "[$leaf getName] could not take BUFx16f_ASAP7_75t_L" }
  puts "[$leaf getName]: $before -> BUFx16f_ASAP7_75t_L (drives an SRAM)"
}

# CLOCK PIN BUFFER
# The tree's root buffer sits at the sinks' centre, far from the clk pin. A
# buffer at the pin drives that trunk from inside the tile, so the top's leaf
# sees one buffer's input there and the views' latency does not depend on the
# top's driver (flat timing read the trunk 174.6 ps slower behind the top's
# leaf than the views did, which cost hold into the tile).
set clk_term [$block findBTerm clk]
set pin_box [$clk_term getBBox]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set px [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 3 * $dbu)}]
set py [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [[$clk_term getNet] getName]] \
  -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] -buffer_name clk_pin_buf -net_name clk_pin
# insert_buffer appends a number to both names.
set pin_iterms [[$clk_term getNet] getITerms]
if {[llength $pin_iterms] != 1} { error "the clk pin drives more than its buffer" }
set pin_buf [[lindex $pin_iterms 0] getInst]
if {[[$pin_buf getMaster] getName] ne "BUFx12_ASAP7_75t_L"} { error "the clk pin drives [$pin_buf getName], not its buffer" }
puts [format "clk pin buffer %s at (%.2f, %.2f) um drives %s" [$pin_buf getName] [expr {double($px) / $dbu}] \
  [expr {double($py) / $dbu}] [[[$pin_buf findITerm Y] getNet] getName]]

# CLOCK TRUNK REPEATER
# The pin buffer drives both tree roots (the clock gates' and the registers')
# over about 150 um. Global route put that trunk on M2 and M3, and in tile 12 it
# grew from 44.5 to 275.3 ps of slew between the tree stage's estimate and the
# global route. A repeater at the roots' centre splits the trunk: the pin buffer
# drives one input over the long wire, and the repeater drives the roots close
# by. It is made in the database (insert_buffer has no way to name the loads)
# and legalized with the tree's buffers below.
set trunk_net [[$pin_buf findITerm Y] getNet]
set roots {}
set sum_x 0
set sum_y 0
foreach iterm [$trunk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] ok x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  lappend roots $iterm
}
if {[llength $roots] < 2} { error "the clock trunk [$trunk_net getName] drives [llength $roots] roots, not the two trees" }
set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
set trunk_buf [odb::dbInst_create $block $trunk_master clk_trunk_buf]
set tx [expr {int($sum_x / [llength $roots])}]
set ty [expr {int($sum_y / [llength $roots])}]
$trunk_buf setLocation $tx $ty
$trunk_buf setPlacementStatus PLACED
set trunk_out [odb::dbNet_create $block clk_trunk]
$trunk_out setSigType CLOCK
foreach iterm $roots {
  $iterm disconnect
  $iterm connect $trunk_out
}
[$trunk_buf findITerm A] connect $trunk_net
[$trunk_buf findITerm Y] connect $trunk_out
puts [format "clock trunk repeater clk_trunk_buf at (%.2f, %.2f) um drives %d roots: %s" [expr {double($tx) / $dbu}] \
  [expr {double($ty) / $dbu}] [llength $roots] [join [lmap iterm $roots {[$iterm getInst] getName}]]]

# Port budgets are set against the registers' mean clock arrival, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc constraints/scd_tile_func.sdc
set_flow_reset_target
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
estimate_parasitics -placement
puts "after the tree:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
tee -quiet -file $reports/6_cts_skew.rpt { report_clock_skew -digits 1 }
tee -quiet -file $reports/6_cts_latency.rpt { report_clock_latency -digits 1 }

write_db $build/6_tree.odb
