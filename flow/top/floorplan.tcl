source [file dirname [info script]]/common.tcl

read_verilog $build/1_synth.v
link_design scd_top
read_constraints constraints/scd_top_func.sdc

# TILE OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster scd_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set site_width 0.054
set row_height 0.270

# DIE OUTLINE
# Every tile origin sits on a common multiple of the site width and the M3 and
# M5 track pitches (0.432 um), so that the tile's south pins stay on the top's
# tracks. Off that grid the router found no access point for some of them
# (DRT-0073). The tile width is such a multiple too.
set x_grid 0.432
set channel [expr {floor(10.0 / $x_grid) * $x_grid}]
set end_margin [expr {ceil(5.0 / $x_grid) * $x_grid}]
set die_width [expr {8 * $tile_width + 7 * $channel + 2 * $end_margin}]

# South strip from the synthesized cell area, with the growth of the scan
# flops added, at 40% utilization over the full width.
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set strip_rows [expr {int(ceil(($cell_area + $scan_growth) / 0.40 / $die_width / $row_height / 2.0)) * 2}]
# The tiles block M1 to M6, so every east-west top wire runs in the strip. A strip
# of 38 rows overflowed by 52,286 in global routing on M2, M4 and M6, with about
# 500 usable tracks against some 1,000 link wires and the syndrome bus. 200 rows
# give about 2,300 tracks.
set strip_rows [expr {max($strip_rows, 200)}]
# Two rows of margin under the strip keep the lowest rail's vias inside the die.
# The tiles' row starts on a multiple of 2.16 um, where rows and the M4 tracks
# meet, so that their side pins stay on the top's tracks.
set south_margin [expr {2 * $row_height}]
while {fmod($south_margin + $strip_rows * $row_height + 1e-6, 2.16) > 2e-6} {
  incr strip_rows
}
set strip_height [expr {$south_margin + $strip_rows * $row_height}]
set die_height [expr {$tile_height + $strip_height}]
puts [format "outline: tile %.3f x %.3f, channel %.3f, ends %.3f, cells %.1f um2 + scan %.1f um2" \
  $tile_width $tile_height $channel $end_margin $cell_area $scan_growth]
puts [format "outline: strip %d rows %.3f, die %.3f x %.3f" $strip_rows $strip_height $die_width $die_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 $south_margin $die_width $die_height" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# TILES
# One row, all R0, flush with the north edge above the strip.
set index 0
foreach tile [tile_instances] {
  set x [expr {$end_margin + $index * ($tile_width + $channel)}]
  place_macro -macro_name [$tile getName] -location "$x $strip_height" -orientation R0 -exact
  $tile setPlacementStatus FIRM
  incr index
}

# MACRO LEGALITY
require_legal_tiles

# ROWS
# Rows stay in the south strip and in the two end columns, which hold the
# end-seam ties. The channels get none, so no cell lands between two tiles.
cut_rows -halo_width_x 0 -halo_width_y 0.54
set west_end [[[lindex [tile_instances] 0] getBBox] xMin]
set east_end [[[lindex [tile_instances] end] getBBox] xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_height * $dbu && [$box xMin] >= $west_end && [$box xMax] <= $east_end} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# TOP PINS
# All on the south edge: the syndrome input west of centre towards the
# ingress, corrections east of it, and the rest beside them. rst_n enters at
# the centre, between the two, because its clear must reach every link
# synchronizer along the strip within one core period.
proc south_span {from to} {
  global die_width
  return [format "bottom:%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]]
}
set_io_pin_constraint -pin_names [get_ports {syn_*}] -region [south_span 0.25 0.50]
set_io_pin_constraint -pin_names [get_ports {cor_*}] -region [south_span 0.50 0.66]
set_io_pin_constraint -pin_names [get_ports rst_n] -region [south_span 0.49 0.51]
set_io_pin_constraint -pin_names [get_ports {clk ring_clk ring_rst_n ring_in* ring_out* scan_en test_mode}] \
  -region [south_span 0.66 0.76]
# Every chain enters at u_tile0, so the scan inputs sit below that tile's own
# scan_in pins. Beside the other test pins they were 396 um away, and top 8
# missed setup on scan_in[0] by 11.8 ps behind three repeaters.
set first_scan_in [[[lindex [tile_instances] 0] findITerm {scan_in[0]}] getBBox]
set scan_x [expr {double([$first_scan_in xMin] + [$first_scan_in xMax]) / 2 / $dbu}]
set_io_pin_constraint -pin_names [get_ports {scan_in*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$scan_x - 6}] [expr {$scan_x + 6}]]
# Each chain leaves u_tile7 and runs through the top's own flops from east to
# west (scan stage), so it ends at the west end of the strip, and its scan_out
# sits just east of the scan inputs. Beside the other test pins, 455 um east
# of the last flop, scan_out[2] took 460.7 ps of wire at SS behind its output
# buffer on top 11, the top's worst setup path in func (+3.5 ps).
set_io_pin_constraint -pin_names [get_ports {scan_out*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$scan_x + 6}] [expr {$scan_x + 18}]]
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude top:*

# TIES
# One tie cell a load, so the idle end seams are tied beside their own tile.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

write_db $build/2_floorplan.odb
