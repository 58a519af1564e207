set_thread_count 4
set build $::env(SCD_TILE_BUILD)
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# Follow each flop's clock back through buffers and clock gates to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# FLOP SWAP
# The kit has no scan_replace, so each DFFHQN becomes the SDFH of the same drive and
# Vt under the same name. Reset synchronizers stay plain flops.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set name [$inst getName]
  if {[string match *rst_sync* $name]} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $scan setLocation {*}$location
  $scan setOrient $orient
  $scan setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  lappend flops $scan
}
global_connect
puts "scan flops: [llength $flops]"

# PRELIMINARY PLACEMENT
# Chains are stitched by location, so the cells get a quick global placement first.
source [file dirname [info script]]/kit.tcl
global_placement -density 0.60 -skip_io

# CHAINS
# Three chains in clk by vertical strips and one in ring_clk. Each runs north up the
# west half of its strip and back down the east half, so both ends are near the south
# pins. A synchronizer's first stage is always followed by its own second stage, so no
# chain ends on it and its output feeds nothing but the second stage.
set domains {clk {} ring_clk {}}
foreach flop $flops {
  set port [clock_port [$flop findITerm CLK]]
  if {$port ni {clk ring_clk}} { error "[$flop getName] is clocked from '$port'" }
  dict lappend domains $port $flop
}

proc unit_order {units xmin xmax} {
  set middle [expr {($xmin + $xmax) / 2}]
  set up {}
  set down {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    if {$x < $middle} { lappend up [list $y $x $unit] } else { lappend down [list $y $x $unit] }
  }
  set order {}
  foreach entry [lsort -real -index 0 $up] { lappend order [lindex $entry 2] }
  foreach entry [lsort -real -decreasing -index 0 $down] { lappend order [lindex $entry 2] }
  return $order
}

proc units_of {flops} {
  set block [ord::get_db_block]
  set partners {}
  foreach flop $flops {
    set name [$flop getName]
    if {[regsub {\.meta\$} $name {.q$} partner]} {
      set second [$block findInst $partner]
      if {$second eq "NULL"} { error "no second stage $partner for $name" }
      dict set partners $partner 1
    }
  }
  set units {}
  foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $partners $name]} continue
    if {[regsub {\.meta\$} $name {.q$} partner]} {
      lappend units [list $flop [$block findInst $partner]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { return }
    }
    if {$driver eq ""} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} return
    set input [expr {[string match BUF* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc stitch {index flops} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[llength [$block getNets]]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low, through buffers after synthesis. The dead drivers go,
  # or the old net keeps driving the port's name in the netlist.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_dead_drivers $old
  }
  $port connect $previous
  puts "chain $index: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

set core [$block getCoreArea]
set core_flops [dict get $domains clk]
set strip [expr {([$core xMax] - [$core xMin]) / 3.0}]
for {set index 0} {$index < 3} {incr index} {
  set xmin [expr {[$core xMin] + $index * $strip}]
  set xmax [expr {$xmin + $strip}]
  set units {}
  foreach unit [units_of $core_flops] {
    set x [lindex [[lindex $unit 0] getLocation] 0]
    if {$x >= $xmin && ($x < $xmax || $index == 2)} { lappend units $unit }
  }
  stitch $index [concat {*}[unit_order $units $xmin $xmax]]
}
stitch 3 [concat {*}[unit_order [units_of [dict get $domains ring_clk]] [$core xMin] [$core xMax]]]

write_db $build/4_scan.odb
