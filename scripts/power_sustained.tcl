# Typical corner, functional mode. power_sustained.sh sets the environment.
set kit $::env(POWER_KIT)
set report $::env(POWER_REPORT)
set rams {fakeram7_256x32 fakeram7_256x34 fakeram_256x64}

# LIBRARIES AT TT
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
# The run-time SRAM copies carry no power, so their share is added below.
foreach ram $rams {
  read_liberty $::env(POWER_RAM_VIEWS)/$ram.lib
}

# NETLISTS
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design scd_top
set tiles [get_cells -filter "ref_name == scd_tile" *]
if {[llength $tiles] != 8} {
  error "expected eight scd_tile instances in scd_top, found [llength $tiles]"
}

# PARASITICS
if {$::env(POWER_TOP_SPEF) ne "none"} {
  read_spef $::env(POWER_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }
}

# CONSTRAINTS
# The SDC gives the clocks, drivers and loads. Clocks are propagated once the
# tree is built.
set ::clock_tree_built [expr {$::env(POWER_IDEAL_CLOCKS) ? 0 : 1}]
read_sdc constraints/scd_top_func.sdc

# ACTIVITY
# read_saif takes no name that holds a slash, and synthesis leaves escaped
# names such as u_cres/commit_index[0]$_SDFFE_PN0P_ on every flattened cell.
# The SAIF is read here instead, and each leaf pin that it names gets its
# toggle density and duty, as read_saif would give it.
proc annotate_saif {file scope} {
  set scope [split $scope /]
  set depth [llength $scope]
  set path {}
  set kinds {}
  set scale 1e-9
  set duration 0
  set clock_toggles 0
  array set annotated {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq ")"} {
      if {[lindex $kinds end] eq "instance"} {
        set path [lrange $path 0 end-1]
      }
      set kinds [lrange $kinds 0 end-1]
    } elseif {$line eq "(NET"} {
      lappend kinds net
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend kinds instance
      lappend path [string map {\\ ""} $name]
    } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$} $line -> name t1 toggles]} {
      if {[lrange $path 0 [expr {$depth - 1}]] ne $scope} {
        continue
      }
      set name [string map {\\ ""} $name]
      set inner [lrange $path $depth end]
      if {$inner eq {} && $name eq "clk"} {
        set clock_toggles $toggles
      }
      set pin [sta::find_pin [join [concat $inner [list $name]] /]]
      if {$pin eq "NULL" || $pin eq "" || [get_property $pin is_hierarchical] || [get_property $pin direction] eq "internal"} {
        continue
      }
      sta::set_power_pin_activity $pin [expr {$toggles / ($duration * $scale)}] [expr {double($t1) / $duration}]
      set annotated($pin) 1
    } elseif {[regexp {^\(TIMESCALE\s*(\d+)\s*(\w+)\)$} $line -> multiplier unit]} {
      set scale [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
    } else {
      regexp {^\(DURATION\s+(\d+)\)$} $line -> duration
    }
  }
  close $stream
  if {$duration == 0} {
    error "$file has no DURATION"
  }
  return [list [array size annotated] [expr {$clock_toggles ? 2.0 * $duration * $scale / $clock_toggles * 1e9 : 0}] [expr {$duration * $scale * 1e9}]]
}
lassign [annotate_saif $::env(POWER_SAIF) $::env(POWER_SCOPE)] annotated clock_period_ns duration_ns

# Every leaf pin and top port counts, clock pins included. Internal pins
# (the latch node of an ICG) are left out, as read_saif leaves them out.
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] ne "internal"} {
    incr pins
  }
}
incr pins [llength [get_ports *]]

# REPORT
set stream [open $report w]
puts $stream "pins $pins"
puts $stream "saif pins $annotated"
puts $stream "saif duration_ns $duration_ns"
puts $stream "saif clk_period_ns $clock_period_ns"
foreach ram $rams {
  puts $stream "macro $ram [llength [get_cells -hierarchical -filter "ref_name == $ram" *]]"
}
close $stream
report_power -digits 4 >> $report
