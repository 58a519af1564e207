set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)
set views $::env(TILE_VIEWS)
set_thread_count 4

# LIBRARIES AT SS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $views/scd_tile.lef
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $views/scd_tile_SS.lib

# STRICT CONSTRAINTS
# OpenSTA only warns about a name that matches nothing, so the warnings are
# caught and turned into a failure.
proc read_constraints {sdc} {
  tee -variable messages -quiet [list read_sdc $sdc]
  set misses [regexp -all -inline -line {^.*(not found|STA-\d+).*$} $messages]
  if {[llength $misses] > 0} {
    puts $messages
    error "$sdc: constraints that match nothing"
  }
}

proc require_constrained {} {
  tee -variable messages -quiet {check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  if {[string trim $messages] ne ""} {
    puts $messages
    error "check_setup is not clean"
  }
}

proc require_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

# TILE INSTANCES BY QUERY
proc tile_instances {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "scd_tile"} {
      lappend names [$inst getName]
    }
  }
  set tiles {}
  foreach name [lsort -dictionary $names] {
    lappend tiles [$block findInst $name]
  }
  return $tiles
}

# TILE LEGALITY
# One row, all R0, on the site grid, in name order from west to east with
# channels of at most 10 um and end columns of at least 5 um. Every stage
# that reads a database with the tiles placed runs this.
proc require_legal_tiles {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set die [$block getDieArea]
  set tiles [tile_instances]
  if {[llength $tiles] != 8} {
    error "expected eight scd_tile instances, found [llength $tiles]"
  }
  set row_y [[[lindex $tiles 0] getBBox] yMin]
  set previous ""
  foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "[$tile getName] lies outside the die"
    }
    if {[$tile getOrient] ne "R0"} {
      error "[$tile getName] is not R0"
    }
    if {[$box xMin] % [$site getWidth] != 0 || [$box yMin] % [$site getHeight] != 0} {
      error "[$tile getName] is off the site grid"
    }
    if {[$box yMin] != $row_y} {
      error "[$tile getName] is off the row of [[lindex $tiles 0] getName]"
    }
    if {$previous ne ""} {
      set gap [expr {double([$box xMin] - [[$previous getBBox] xMax]) / $dbu}]
      if {$gap < 0 || $gap > 10.0} {
        error "channel of $gap um before [$tile getName]"
      }
    }
    set previous $tile
  }
  set first [[lindex $tiles 0] getBBox]
  set last [[lindex $tiles end] getBBox]
  if {[$first xMin] - [$die xMin] < 5.0 * $dbu || [$die xMax] - [$last xMax] < 5.0 * $dbu} {
    error "end columns narrower than 5 um"
  }
}

# HOLD REPAIR BEHIND THE INPUT BUFFERS
# A hold buffer on the long net from an input port to its input buffer drives
# the whole wire: on trial 8 two HB4 there took 285 ps at SS on syn_tdata[72]
# and broke its setup. The port nets are held while hold is repaired, so the
# buffers go behind the input buffers, where their loads are short.
# The HB delay cells are usable only here. Allowed for the whole stage, they
# were repair_design's buffers too: top 17 had 35 of them as wire and slew
# buffers, and a chain of three HB1xp67 on the reset spine drove
# u_tile1/rst_n with a 61.0 ps edge at SS against the view's 60 ps limit.
set ::hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {margin} {
  set port_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set net [get_nets -quiet [[$bterm getNet] getName]]
    if {[llength $net] != 1} { error "repair_hold: no single net for port [$bterm getName]" }
    lappend port_nets $net
  }
  set_dont_touch $port_nets
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
  unset_dont_touch $port_nets
}

# TILE CLOCK LATENCY
# A view gives the range of a clock pin's internal latency to the tile's
# registers as min_ and max_clock_tree_path; this returns one end of it, for
# the rising edge that clocks them, in the view's unit (ps).
proc tile_clock_tree_path {lib_file clock end} {
  set source [open $lib_file]
  set text [read $source]
  close $source
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} { error "$lib_file does not give its times in ps" }
  set start [string first "pin(\"$clock\")" $text]
  set at [string first cell_rise $text [string first ${end}_clock_tree_path $text $start]]
  if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.eE+-]+)"\)} $text -> delay]} {
    error "$lib_file gives no ${end}_clock_tree_path for $clock"
  }
  return $delay
}

# RESET TARGET OF THE FLOW
# The reset bound of one core period runs from rst_n through the top into
# each tile's registers. The tile's view turns its part into a setup check at
# its rst_n pin, taken against the clock of the register at the path's end,
# which the bound's -ignore_clock_latency then drops: flat timing of tile 8
# in top 9a read the whole bound 229.4 ps short, where the top's own check
# passed with 151 ps to spare. The view also carries the path inside the tile
# as a comment, so the flow's bound to the tiles' rst_n pins leaves the top
# 1250 ps less that path, as flat timing does. The setup check at the pin is
# added back, since the timer takes it off the bound. The bound used to take
# off the view's longest clock path instead, which overstated tile 13's part
# by 115 ps, since its reset path ends at a register clocked 115 ps before
# the latest one. Sign-off judges the constraints as they are.
proc set_flow_reset_target {} {
  global views
  set lib_file $views/scd_tile_SS.lib
  set source [open $lib_file]
  set text [read $source]
  close $source
  if {![regexp {rst_n to the tile's registers at SS, with the derates and the setup time: ([0-9.]+) ps} $text -> inside]} {
    error "$lib_file gives no reset path inside the tile"
  }
  set start [string first {pin("rst_n")} $text]
  set at [string first fall_constraint $text [string first setup_rising $text $start]]
  if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.eE+-]+)"\)} $text -> setup]} {
    error "$lib_file gives no falling setup constraint at rst_n"
  }
  set pins [get_pins -quiet u_tile*/rst_n]
  if {[llength $pins] != 8} { error "the reset target found [llength $pins] tile rst_n pins, not 8" }
  set bound [expr {1250.0 - $inside + $setup}]
  set_max_delay -ignore_clock_latency $bound -from [get_ports rst_n] -to $pins
  puts [format "flow reset bound to the tiles' rst_n pins: %.1f ps at the pins (1250 ps less the tile's %.1f ps), set as %.1f ps with the pin's %.1f ps setup" \
    [expr {1250.0 - $inside}] $inside $bound $setup]
}

# HOLD ALLOWANCE AT THE INPUT PORTS
# The port budgets count from the mean clock arrival at the registers. The
# top's own sessions see the tiles as macros, so that mean is over the top's
# registers; across the whole hierarchy it is over the tiles' registers too,
# and on top 11 it came 15.5 ps earlier at SS (664.4 against 679.9 ps), so
# that flat timing found syn_tdata[69] 2.5 ps short of hold where the top's
# sign-off read +13.0 ps. The flow's hold repair therefore works to a minimum
# input delay 20 ps below the budget's 0 on every clocked input with a
# budget; sign-off reads the SDC as written.
proc set_port_hold_allowance {} {
  set allowance 20
  set core_inputs [get_ports {syn_tdata[*] syn_tvalid syn_tlast cor_tready scan_in[0] scan_in[1] scan_in[2]}]
  set ring_inputs [get_ports {ring_in[*] scan_in[3]}]
  if {[llength $core_inputs] == 0 || [llength $ring_inputs] == 0} { error "set_port_hold_allowance: inputs not found" }
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$allowance}] $core_inputs
  set_input_delay {*}[at_mean_arrival ring_clk] -min [expr {-$allowance}] $ring_inputs
  puts "port hold allowance: $allowance ps below the budget on [llength $core_inputs] clk and [llength $ring_inputs] ring_clk inputs"
}
