# Writes one Liberty view of scd_tile for VIEW_CORNER (SS, TT or FF), and the
# abstract LEF from the SS session. Run once per corner, because a session
# with several corners loaded gives every view the slow clock-to-output.

set platform $::env(PLATFORM_DIR)
set tile_dir $::env(TILE_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count 4

# LATEST TILE DATABASE
set database ""
foreach stage {8_final 7_route 7_grt 6_cts 6_tree 5_place 4_scan 3_pdn 2_floorplan} {
  if {[file exists $tile_dir/$stage.odb]} {
    set database $tile_dir/$stage.odb
    break
  }
}
if {$database eq ""} {
  error "no scd_tile database in $tile_dir"
}
puts "tile views from $database at $corner"

# LIBRARIES OF THE CORNER
# The database holds the technology and every master, so only timing is read.
# The SRAMs are the tile's run-time copies without the kit's placeholder power.
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach ram {fakeram7_256x32 fakeram7_256x34 fakeram_256x64} {
  read_liberty $tile_dir/ram_views/$ram.lib
}
read_db $database

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts the clock port's driving cell into every arc, so
# the tile's SDC is read here without its set_driving_cell lines.
set source [open $::env(TILE_SDC)]
set text [read $source]
close $source
set sdc_file $views_dir/scd_tile_views_$corner.sdc
set sink [open $sdc_file w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sink $line
  }
}
close $sink
# A database with a clock tree is timed with propagated clocks, so that the
# views carry the tree's insertion delay.
set tree_built [regexp {6_tree|6_cts|7_grt|7_route|8_final} $database]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
source $platform/setRC.tcl
if {[string match *8_final.odb $database]} {
  read_spef $tile_dir/8_final.spef
} elseif {![regexp {2_floorplan|3_pdn} $database]} {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name scd_tile_$corner -cell_name scd_tile $views_dir/scd_tile_$corner.lib

# RESET PATH INSIDE THE TILE
# The view turns the reset bound at rst_n into a setup constraint against the
# clock of the register at its end, while the bound itself ignores clock
# latency. The top's flow needs the path inside the tile instead, with the
# derates, so its length goes into the view as a comment.
set reset_bound ""
regexp {set_max_delay\s+([0-9.]+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{rst_n ring_rst_n\}\]} $text -> reset_bound
if {$reset_bound eq ""} { error "no reset bound on rst_n in $::env(TILE_SDC)" }
set reset_end [find_timing_paths -from [get_ports rst_n] -to [all_registers -data_pins] -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {[llength $reset_end] != 1} { error "no path from rst_n to a register" }
set reset_path_ps [expr {$reset_bound - [sta::time_sta_ui [$reset_end slack]]}]
set reset_comment [format "/* rst_n to the tile's registers at %s, with the derates and the setup time: %.1f ps (%s) */" \
  $corner $reset_path_ps [get_full_name [[$reset_end path] pin]]]
puts $reset_comment

# ON-CHIP VARIATION IN THE INPUT CONSTRAINTS
# write_timing_model leaves out the SDC's timing derates (5% early and late,
# 10% on the SRAMs): on tile 11 at FF, the view's hold constraint at
# disp_data[25] was 133.2 ps, the tile's own derated timing asked 151.8 ps,
# and flat timing of top 12 found u_tile5/u_wm/events[25] 2.4 ps short of
# hold where the top's view-based timing passed. For each signal input, the
# constraint that the tile's timing sets is compared with and without the
# derates, at the input buffer behind the pin and for each edge: a hold
# constraint is the pin's earliest arrival less its hold slack, a setup
# constraint the negative of its latest arrival less its setup slack. The
# difference is added to the view's hold and removal (early) and setup and
# recovery (late) constraints of that pin and edge. The input delays cancel
# out, since the arrival and the slack move together with them.
#
# Trial 13 showed the correction's side effect at the scan inputs: the
# raised hold constraint at u_tile0/scan_in[0] took 216 ps of delay at SS,
# which the old func budget of half the period could not hold. The scan
# inputs' func budget is now a tenth of the period (constraints/scd_top_func.sdc).
set correct_derates 1
proc finite {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value] && abs($value) < 1e20}]
}
proc input_constraints {} {
  set result {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk}} continue
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction==input"]
    foreach pin $loads {
      foreach edge {rise fall} {
        set early_arrival [get_property $pin arrival_min_$edge]
        set early_slack [get_property $pin slack_min_$edge]
        set late_arrival [get_property $pin arrival_max_$edge]
        set late_slack [get_property $pin slack_max_$edge]
        if {[finite $early_arrival] && [finite $early_slack]} {
          set value [expr {$early_arrival - $early_slack}]
          if {![dict exists $result $name early $edge] || $value > [dict get $result $name early $edge]} {
            dict set result $name early $edge $value
          }
        }
        if {[finite $late_arrival] && [finite $late_slack]} {
          set value [expr {-$late_arrival - $late_slack}]
          if {![dict exists $result $name late $edge] || $value > [dict get $result $name late $edge]} {
            dict set result $name late $edge $value
          }
        }
      }
    }
  }
  return $result
}
if {$correct_derates} {
  set derated [input_constraints]
  unset_timing_derate
  set plain [input_constraints]
  if {[dict size $derated] == 0} {
    error "no input constraint found for the derate correction"
  }
  set lib_file $views_dir/scd_tile_$corner.lib
  set source [open $lib_file]
  set lines [split [read $source] "\n"]
  close $source
  set output {}
  set pin ""
  set side ""
  set edge ""
  set corrected 0
  set largest 0.0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name]} {
      set pin $name
      set side ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      if {[regexp {^(hold|removal)_} $type]} {
        set side early
      } elseif {[regexp {^(setup|recovery)_} $type]} {
        set side late
      } else {
        set side ""
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$template ne "scalar"} {
        error "$lib_file: pin $pin has a $template constraint table, where the correction expects scalars"
      }
    } elseif {$side ne "" && [regexp {^(\s*)values\("([-0-9.eE+]+)"\);\s*$} $line -> indent value]} {
      if {[dict exists $derated $pin $side $edge] && [dict exists $plain $pin $side $edge]} {
        set delta [expr {[dict get $derated $pin $side $edge] - [dict get $plain $pin $side $edge]}]
        if {$delta > 0} {
          set line [format {%svalues("%.5f");} $indent [expr {$value + $delta}]]
          incr corrected
          if {$delta > $largest} { set largest $delta }
        }
      }
    }
    lappend output $line
  }
  if {$corrected == 0} {
    error "$lib_file: no constraint was corrected for the derates"
  }
  set sink [open $lib_file w]
  puts -nonewline $sink [join $output "\n"]
  close $sink
  puts [format "view %s: %d input constraints raised by the derates, at most %.1f ps" $corner $corrected $largest]
}

# INPUT SLEW LIMIT
# The model's setup and hold constraints are scalars, taken at the ideal slew
# that an input without a driving cell gets. At the top, a slow edge at a tile
# input lengthens the path inside the tile beyond what the view says: top 11
# drove u_tile7/res_ready with a 298 ps edge, its input buffer took 84 ps
# from the pin, and flat timing found the path 83 ps shorter of its capture
# than the view's 249.5 ps setup constraint allowed. Every signal input of
# the view therefore carries a max_transition of 60 ps, which the top's
# repair and sign-off then hold the top's drivers to. Clock and supply pins
# keep none.
set input_slew_limit_ps 60.0
set lib_file $views_dir/scd_tile_$corner.lib
set source [open $lib_file]
set lines [split [read $source] "\n"]
close $source
set limited 0
set pin ""
set output {}
foreach line $lines {
  lappend output $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name]} {
    set pin $name
    continue
  }
  if {$pin ne "" && [regexp {^(\s*)direction : input;\s*$} $line -> indent]} {
    if {$pin ni {clk ring_clk VDD VSS}} {
      lappend output "${indent}max_transition : $input_slew_limit_ps;"
      incr limited
    }
  }
  set pin ""
}
if {$limited == 0} {
  error "no input pin found in $lib_file for the slew limit"
}
set output [linsert $output 1 $reset_comment]
set sink [open $lib_file w]
puts -nonewline $sink [join $output "\n"]
close $sink
puts "view $corner: max_transition $input_slew_limit_ps ps on $limited input pins"
if {$corner eq "SS"} {
  # PIN WIDTHS FOR THE ROUTER
  # The south signal pins on M3 are 0.024 um wide, which M3's width table (0.018,
  # 0.09, ...) does not allow, so the top's pin access finds no legal access
  # point on them (DRT-0073). The abstract gives each such pin a centred
  # rectangle at the layer's width, which lies inside the drawn pin; the GDS
  # keeps the drawn pin.
  set narrowed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set changed 0
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set width [$layer getWidth]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$layer getDirection] eq "VERTICAL" && $x1 - $x0 > $width} {
          set centre [expr {($x0 + $x1) / 2}]
          set x0 [expr {$centre - $width / 2}]
          set x1 [expr {$x0 + $width}]
          set changed 1
        } elseif {[$layer getDirection] eq "HORIZONTAL" && $y1 - $y0 > $width} {
          set centre [expr {($y0 + $y1) / 2}]
          set y0 [expr {$centre - $width / 2}]
          set y1 [expr {$y0 + $width}]
          set changed 1
        }
        lappend boxes [list $layer $x0 $y0 $x1 $y1]
      }
      if {!$changed} continue
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
      incr narrowed
    }
  }
  puts "abstract: $narrowed pins narrowed to their layer's width"
  write_abstract_lef -bloat_occupied_layers $views_dir/scd_tile.lef
}
