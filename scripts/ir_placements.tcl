set placement $::env(IR_PLACEMENT)
set out $::env(IR_OUT)
set scale $::env(IR_SCALE)

proc plain {name} {
  string map {\\ {}} $name
}

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# TOP AND TILE DATABASES
read_db $::env(IR_TOP_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $::env(IR_TILE_ODB)
set tile_block [[$tile_db getChip] getBlock]

# TILE UNDER STUDY
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scd_tile"} {
    lappend names [$inst getName]
  }
}
set names [lsort -dictionary $names]
if {[llength $names] != 8} {
  error "expected eight scd_tile instances in the top, found [llength $names]"
}
set tile [$block findInst [lindex $names $placement]]
set tile_name [$tile getName]
if {[$tile getOrient] ne "R0"} {
  error "$tile_name is not R0"
}
set outline [$tile_block getDieArea]
set master [$tile getMaster]
if {[$outline dx] != [$master getWidth] || [$outline dy] != [$master getHeight]} {
  error "the tile database is [microns [$outline dx]] x [microns [$outline dy]] um and the top's scd_tile\
    [microns [$master getWidth]] x [microns [$master getHeight]] um"
}
set box [$tile getBBox]
set tile_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set dx [expr {[$box xMin] - [$outline xMin]}]
set dy [expr {[$box yMin] - [$outline yMin]}]
puts "placement $placement: $tile_name at ([microns [$box xMin]], [microns [$box yMin]])"

# OUTLINES FOR THE MAP
set sink [open $out/outline.tsv w]
set die [$block getDieArea]
puts $sink [join [list die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
foreach name $names {
  set box [[$block findInst $name] getBBox]
  puts $sink [join [list tile $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
foreach inst [$tile_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $sink [join [list macro [plain $tile_name/[$inst getName]] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]] \t]
  }
}
puts $sink [join [list dbu $dbu] \t]
close $sink

# CELLS ON ROWS
# A database before detailed placement has cells between rows, whose supply
# pins then touch no rail. Each such cell is moved to the nearest row that
# spans it, and the count and the longest move are printed.
proc snap_to_rows {owner} {
  set rows [dict create]
  set height 0
  foreach row [$owner getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set height [[$row getSite] getHeight]
  }
  if {$height == 0} {
    error "[$owner getName] has no rows"
  }
  set base [lindex [lsort -integer [dict keys $rows]] 0]
  set row_count [dict size $rows]
  set moved 0
  set farthest 0
  foreach inst [$owner getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    set index [expr {round(double($y - $base) / $height)}]
    set found {}
    set best inf
    for {set step 0} {$step * $height < $best && $step <= $row_count} {incr step} {
      foreach candidate [list [expr {$index - $step}] [expr {$index + $step}]] {
        set row_y [expr {$base + $candidate * $height}]
        if {![dict exists $rows $row_y]} continue
        foreach span [dict get $rows $row_y] {
          lassign $span left right orient
          set shift [expr {max(0, $left - $x0) - max(0, $x1 - $right)}]
          set cost [expr {abs($row_y - $y) + abs($shift)}]
          if {$cost < $best} {
            set best $cost
            set found [list [expr {$x0 + $shift}] $row_y $orient]
          }
        }
      }
    }
    if {$found eq ""} {
      error "[$inst getName] lies near no row"
    }
    lassign $found x row_y orient
    set wanted $orient
    if {[$inst getOrient] in {MY R180}} {
      set wanted [dict get {R0 MY MX R180} $orient]
    }
    if {$x != $x0 || $row_y != $y || $wanted ne [$inst getOrient]} {
      $inst setOrient $wanted
      $inst setLocation $x $row_y
      incr moved
      set farthest [expr {max($farthest, $best)}]
    }
  }
  puts [format "%s: %d cells moved onto rows, the farthest by %.3f um" [$owner getName] $moved \
    [expr {double($farthest) / [$owner getDbUnitsPerMicron]}]]
}
snap_to_rows $block
snap_to_rows $tile_block

# POWER OF EACH INSTANCE
# A figure in mW is spread over the logic cells by their area, an estimate
# until a per-instance table of the peak workload exists. SRAMs draw the
# specification's figures, which the solver spreads over their supply pins.
proc instance_power {owner figure} {
  global macro_mw
  set powers [dict create]
  if {[string is double -strict $figure]} {
    set area 0.0
    foreach inst [$owner getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE"} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    foreach inst [$owner getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE"} {
        dict set powers [plain [$inst getName]] [expr {$figure * 1e-3 * [$master getWidth] * [$master getHeight] / $area}]
      }
    }
  } else {
    set known [dict create]
    foreach inst [$owner getInsts] {
      dict set known [plain [$inst getName]] 1
    }
    set source [open $figure]
    set header [split [gets $source] \t]
    set name_column [lsearch $header instance]
    set watts_column [lsearch $header total_w]
    if {$name_column < 0 || $watts_column < 0} {
      error "$figure has no instance and total_w columns"
    }
    while {[gets $source line] >= 0} {
      set fields [split $line \t]
      set name [plain [lindex $fields $name_column]]
      if {![dict exists $known $name]} {
        error "$figure names $name, which [$owner getName] does not hold"
      }
      dict set powers $name [lindex $fields $watts_column]
    }
    close $source
  }
  foreach inst [$owner getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $macro_mw $name]} {
      dict set powers [plain [$inst getName]] [expr {[dict get $macro_mw $name] * 1e-3}]
    }
  }
  return $powers
}
set macro_mw $::env(IR_MACRO_MW)
set tile_powers [instance_power $tile_block $::env(IR_TILE_POWER)]
set top_powers [instance_power $block $::env(IR_TOP_POWER)]
foreach name $names {
  dict unset top_powers [plain $name]
}
set tile_total 0.0
foreach watts [dict values $tile_powers] {
  set tile_total [expr {$tile_total + $watts}]
}
set top_total 0.0
foreach watts [dict values $top_powers] {
  set top_total [expr {$top_total + $watts}]
}
puts [format "peak power: tile %.3f mW, top %.3f mW, scaled by %s" [expr {$tile_total * 1e3}] [expr {$top_total * 1e3}] $scale]

# MACRO MASTERS
# The top holds only the tile's abstract, so the tile's SRAMs come from the kit.
foreach inst [$tile_block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$db findMaster $name] eq "NULL"} {
    set lef $::env(IR_PLATFORM)/lef/$name.lef
    if {![file exists $lef]} {
      error "no LEF for $name in the kit"
    }
    read_lef -library $lef
  }
}

# TILE CELLS
set prefix $tile_name/
foreach inst [$tile_block getInsts] {
  set copy [odb::dbInst_create $block [$db findMaster [[$inst getMaster] getName]] $prefix[$inst getName]]
  if {$copy eq "NULL"} {
    error "cannot add $prefix[$inst getName] to the top"
  }
  lassign [$inst getLocation] x y
  $copy setOrient [$inst getOrient]
  $copy setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $copy setPlacementStatus FIRM
}
odb::dbInst_destroy $tile
set pattern "^[string map {/ \\/} $prefix].*"
add_global_connection -net VDD -inst_pattern $pattern -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern $pattern -pin_pattern {^VSS$} -ground
global_connect

# TILE GRID
# Block vias are copied by their shapes, and tech vias found by name.
proc top_via {shape} {
  global tech block
  set tech_via [$shape getTechVia]
  if {$tech_via ne "NULL"} {
    return [$tech findVia [$tech_via getName]]
  }
  set source [$shape getBlockVia]
  set name tile_[$source getName]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    foreach box [$source getBoxes] {
      odb::dbBox_create $via [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $via
}
foreach net_name {VDD VSS} {
  set tile_net [$tile_block findNet $net_name]
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach swire [$tile_net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $wire [top_via $shape] [expr {$x + $dx}] [expr {$y + $dy}] [$shape getWireShapeType]
      } else {
        odb::dbSBox_create $wire [$tech findLayer [[$shape getTechLayer] getName]] \
          [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
          [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}] [$shape getWireShapeType]
      }
    }
  }
  foreach port [$tile_net getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        odb::dbSBox_create $wire [$tech findLayer [[$shape getTechLayer] getName]] \
          [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
          [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}] STRIPE
      }
    }
  }
}

if {$::env(IR_HOOK) ne ""} {
  source $::env(IR_HOOK)
}

# RESISTANCE
# The kit gives resistance per um at minimum width, so a routing layer's sheet
# resistance is that times the width. M8 and M9 have no entry and take M7's
# 0.40 ohm a square, which is above the extraction rules' figures for them.
set source [open $::env(IR_PLATFORM)/setRC.tcl]
set rules [read $source]
close $source
foreach {-> kind name kohms} [regexp -all -inline {set_layer_rc\s+-(layer|via)\s+(\w+)\s+-resistance\s+([-+.0-9eE]+)} $rules] {
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    set ohms($name) [expr {$kohms * 1e3 * [$layer getWidth] / $dbu}]
  } else {
    set ohms($name) [expr {$kohms * 1e3}]
  }
}
foreach name {M8 M9} {
  set ohms($name) $ohms(M7)
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![info exists ohms($name)]} {
    error "the kit gives no resistance for $name"
  }
  [$tech findLayer $name] setResistance $ohms($name)
}
puts "ohms a square or a cut: [lmap name [lsort [array names ohms]] { format %s=%.4g $name $ohms($name) }]"

# BUMP FEED POINTS
# Each point becomes a square on its M9 strap. The solver keeps only sources
# that cover one of its nodes, which sit at the vias, so each square is
# stretched along the strap to the nearest via down to M8.
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
set source [open $::env(IR_SOURCES)]
while {[gets $source line] >= 0} {
  lassign $line net_name layer_name x y
  if {$layer_name ne "M9"} {
    error "feed point on $layer_name, not M9"
  }
  lappend points($net_name) [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $source
foreach net_name {VDD VSS} {
  if {![info exists points($net_name)]} {
    error "no feed points on $net_name"
  }
  set net [$block findNet $net_name]
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        foreach cut [$via getBoxes] {
          if {[$cut getTechLayer] eq $v8} {
            lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            break
          }
        }
      } elseif {[$shape getTechLayer] eq $m9} {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Pins become wires, so that the feed points alone hold the net.
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        odb::dbSBox_create $wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_bump]
  }
  set pin [odb::dbBPin_create $port]

  foreach point $points($net_name) {
    lassign $point x y
    set strap {}
    foreach box $straps {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        set strap $box
        break
      }
    }
    if {$strap eq ""} {
      error "feed point ([microns $x], [microns $y]) lies on no M9 strap of $net_name"
    }
    lassign $strap x0 y0 x1 y1
    set vertical [expr {$y1 - $y0 > $x1 - $x0}]
    if {$vertical} {
      set half [expr {($x1 - $x0) / 2}]
      set square [list $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
    } else {
      set half [expr {($y1 - $y0) / 2}]
      set square [list [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
    }
    set nearest {}
    set distance inf
    foreach box $vias {
      lassign $box a0 b0 a1 b1
      if {$a0 < $x0 || $a1 > $x1 || $b0 < $y0 || $b1 > $y1} continue
      set gap [expr {$vertical ? abs(($b0 + $b1) / 2 - $y) : abs(($a0 + $a1) / 2 - $x)}]
      if {$gap < $distance} {
        set distance $gap
        set nearest $box
      }
    }
    if {$nearest eq ""} {
      error "the M9 strap under ([microns $x], [microns $y]) has no via to M8"
    }
    lassign $nearest a0 b0 a1 b1
    lassign $square s0 t0 s1 t1
    odb::dbBox_create $pin $m9 [expr {min($s0, $a0)}] [expr {min($t0, $b0)}] [expr {max($s1, $a1)}] [expr {max($t1, $b1)}]
  }
  $pin setPlacementStatus FIRM
  puts "feed points on $net_name: [llength $points($net_name)]"
}

# LOADS
# The tile under study draws cell by cell, and each of the other seven draws
# its whole power at its own M6 pins.
set scene [sta::cmd_scene]
set sink [open $out/loads.tsv w]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set watts {}
  if {[string first $prefix $name] == 0} {
    set key [string range $name [string length $prefix] end]
    if {[dict exists $tile_powers $key]} {
      set watts [expr {[dict get $tile_powers $key] * $scale}]
    }
  } elseif {[[$inst getMaster] getName] eq "scd_tile"} {
    set watts [expr {$tile_total * $scale}]
  } elseif {[dict exists $top_powers $name]} {
    set watts [expr {[dict get $top_powers $name] * $scale}]
  }
  if {$watts ne ""} {
    psm::set_inst_power $inst $scene $watts
    puts $sink "$name\t$watts"
  }
}
close $sink

# SOLVE
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out/[string tolower $net_name].csv
}
puts "solved placement $placement"
