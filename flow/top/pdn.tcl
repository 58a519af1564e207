source [file dirname [info script]]/common.tcl

read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP AND DIE GRID
# The M7 straps and the M8 and M9 meshes start at the die origin, so their
# pitch is fixed to the die and to the bump array, not to any tile.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The stock M6 to M7 vias stand closer than the V6 spacing rule allows.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# The stock M8 to M9 via arrays break the deck's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# The tile's supply pins are its M6 straps across its full width, so the M7
# straps land on them at whatever offset each tile sees.
define_pdn_grid -name tiles -macro -cells scd_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# SUPPLY CHECKS
require_supplies
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/3_pdn_$net.rpt
}

# BUMP FEED POINTS
# Bumps sit on a 50 um array from the die origin, VDD where column + row is
# even. Each pad is a 20 um square on M9, and the feed points are the M9
# straps of the pad's net under it, at three heights across the pad.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach net {VDD VSS} {
  set centres($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend centres($net) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set sources($net) {}
}
for {set column 0} {25.0 + 50 * $column + 10 <= $die_width} {incr column} {
  for {set row 0} {25.0 + 50 * $row + 10 <= $die_height} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x0 [expr {25.0 + 50 * $column}]
    set y0 [expr {25.0 + 50 * $row}]
    foreach x [lsort -real -unique $centres($net)] {
      if {abs($x - $x0) <= 10.0} {
        foreach y [list [expr {$y0 - 8}] $y0 [expr {$y0 + 8}]] {
          lappend sources($net) [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
}
set sink [open $build/power_sources.toml w]
puts $sink {[power.sources]}
foreach net {VDD VSS} {
  puts $sink "$net = \[[join $sources($net) {, }]\]"
  puts "bump feed points on $net: [llength $sources($net)]"
}
close $sink

# Sign-off reads the same points from its configuration.
set source [open signoff/scd_top.toml]
set configuration [read $source]
close $source
foreach net {VDD VSS} {
  if {[string first "$net = \[[join $sources($net) {, }]\]" $configuration] < 0} {
    error "signoff/scd_top.toml has other feed points on $net than $build/power_sources.toml"
  }
}

write_db $build/3_pdn.odb
