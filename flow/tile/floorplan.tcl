source [file dirname [info script]]/kit.tcl
set_thread_count 4
set build $::env(SCD_TILE_BUILD)

read_kit_lefs
read_kit_libs
read_verilog $build/1_synth.v
link_design scd_tile
set block [ord::get_db_block]

# CELL AREA
# The outline is sized for the placed scan netlist: each DFFHQN becomes the SDFH
# of the same drive, and the taps come on top.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$scan getWidth] * [$scan getHeight] / 1e6}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# Long axis north-south at about 4:1, but never shorter than the macro stack:
# two banks, the seam window, two banks, a gap and the north row.
set row 0.27
set site 0.054
set pitch_y 2.16 ;# rows and M4 tracks meet every 2.16 um, so macro pins land on track
set halo 2.0
set window 18.0
set ram_height 42.0
set utilization 0.52
set tap_share 0.014 ;# endcaps and taps every 25 um, 109 um2 on 7,773 um2 of cells in the first outline
set need [expr {($cell_area * (1 + $tap_share) + $macro_area) / $utilization}]
set stack [expr {4 * $ram_height + $window + 2 * $halo + $ram_height + 4 * $pitch_y}]

# The outline is fixed since RTL freeze. At freeze, a core of twice the square root
# of the needed area in height, at 52% utilization, gave these figures; the
# estimate is still printed against them.
set width 71.928
set height 291.600
if {$height < $stack} { error "the fixed outline is shorter than the macro stack" }
puts [format "outline: cells %.1f um2 (%d flops as SDFH), macros %.1f um2, core %.3f x %.3f um, %.1f%% estimated" \
  $cell_area $flops $macro_area $width $height [expr {100 * $need * $utilization / ($width * $height)}]]

# The south pins get one grid step of die below the core, so that they leave the
# bottom rail's M5 vias free. The side margins keep the rails off the die edge, where
# pdngen would make M1 and M2 supply pins of them.
set south_margin $pitch_y
set side_margin [expr {10 * $site}]
set die_height [expr {$height + $south_margin}]
set die_width [expr {$width + 2 * $side_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $south_margin [expr {$side_margin + $width}] $die_height]
source $kit/openRoad/make_tracks.tcl

# MACROS
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc snap {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

# Vertex banks: four west facing east (MY), four east facing west (R0), the seam
# window between the second and third of each column.
set banks [macros_of fakeram7_256x32]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / 1e3}]
set bank_y [list 0.0 [expr {$ram_height + $pitch_y / 2}]]
set upper [expr {ceil(([lindex $bank_y 1] + $ram_height + $window) / $pitch_y) * $pitch_y}]
lappend bank_y $upper [expr {$upper + ceil($ram_height / $pitch_y) * $pitch_y}]
set bank_y [lmap y $bank_y {expr {$south_margin + ceil($y / $pitch_y) * $pitch_y}}]
set west_x $side_margin
set east_x [expr {$side_margin + [snap [expr {$width - $bank_width}] $site]}]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set y [lindex $bank_y [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
  }
}
set window_low [expr {[lindex $bank_y 1] + $ram_height}]
set window_high [lindex $bank_y 2]

# North row: bucket queue 0 (MY), region table, bucket queue 1 (R0), with equal
# channels between them for their pins.
set queues [macros_of fakeram7_256x34]
set table [lindex [macros_of fakeram_256x64] 0]
set queue_width [expr {[[[lindex $queues 0] getMaster] getWidth] / 1e3}]
set table_width [expr {[[$table getMaster] getWidth] / 1e3}]
set north_y [expr {$south_margin + [snap [expr {$height - $ram_height}] $pitch_y]}]
set channel [expr {($width - 2 * $queue_width - $table_width) / 2}]
place_macro -macro_name [[lindex $queues 0] getName] -location [list $west_x $north_y] -orientation MY
place_macro -macro_name [$table getName] -location [list [expr {$west_x + [snap [expr {$queue_width + $channel}] $site]}] $north_y] -orientation R0
place_macro -macro_name [[lindex $queues 1] getName] -location [list [expr {$west_x + [snap [expr {$width - $queue_width}] $site]}] $north_y] -orientation R0

# MACRO CHECK
# Every macro must be firm, inside the core, on the row and site grid, and clear of
# the others.
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  set dbu [$block getDbUnitsPerMicron]
  if {[$box xMin] % round($site * $dbu) || [$box yMin] % round($row * $dbu)} {
    error "macro $name is off the placement grid at ([$box xMin], [$box yMin])"
  }
  foreach {other other_box} $boxes {
    lassign $other_box x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ROWS AND TAPS
# Rows end a halo short of each macro, which keeps cells off the pin edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# SEAM PINS
# M4 on the long edges inside the seam window. Position k on the east edge holds the
# name that the east neighbour has at position k on its west edge, so tiles abut
# pin for pin at the same height.
proc bits {name width} {
  set found {}
  for {set k 0} {$k < $width} {incr k} { lappend found "$name\[$k\]" }
  return $found
}
set east [concat [bits seam_e_tx_data 64] seam_e_tx_valid seam_e_tx_credit [bits seam_e_rx_data 64] seam_e_rx_valid seam_e_rx_credit]
set west [concat [bits seam_w_rx_data 64] seam_w_rx_valid seam_w_rx_credit [bits seam_w_tx_data 64] seam_w_tx_valid seam_w_tx_credit]
set seam_pitch 0.096 ;# two M4 tracks
set span [expr {([llength $east] - 1) * $seam_pitch}]
set first [expr {($window_low + $window_high - $span) / 2}]
set first [expr {0.012 + ceil(($first - 0.012) / 0.048) * 0.048}]
foreach east_pin $east west_pin $west {
  set y [expr {$first + [lsearch $east $east_pin] * $seam_pitch}]
  place_pin -pin_name $east_pin -layer M4 -location [list $die_width $y] -pin_size {0.2 0.024} -force_to_die_boundary
  place_pin -pin_name $west_pin -layer M4 -location [list 0 $y] -pin_size {0.2 0.024} -force_to_die_boundary
}

# SOUTH PINS
# Between the bank columns, clocks and resets in the middle, alternating M3 and M5.
set south [concat [bits disp_data 64] disp_valid disp_ready [bits ring_in 8] [bits ring_out 8] \
  seam_w_merge seam_w_present scan_en test_mode [bits scan_in 4] ring_rst_n ring_clk clk rst_n [bits scan_out 4] seam_e_present seam_e_merge \
  res_valid res_ready [bits res_data 64]]
set left [expr {$west_x + $bank_width + $halo}]
set right [expr {$east_x - $halo}]
set south_pitch [expr {($right - $left) / [llength $south]}]
if {$south_pitch < 0.072} { error "south edge too short for [llength $south] pins" }
set index 0
foreach pin $south {
  set x [expr {$left + ($index + 0.5) * $south_pitch}]
  if {$index % 2} {
    set layer M5
    set width 0.024
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  } else {
    # M3's width table allows 0.018 um only.
    set layer M3
    set width 0.018
    set x [expr {0.009 + round(($x - 0.009) / 0.036) * 0.036}]
  }
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -pin_size [list $width 0.2] -force_to_die_boundary
  incr index
}

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $build/2_floorplan.odb
