# Flow targets beyond the constraints, and the port-buffer query, for the
# stages from the clock tree on
# RESET TARGET OF THE FLOW
# The constraints give the tile 1000 ps of the one-period reset bound from
# rst_n. Flat timing of tile 8 in top 9a read the whole bound 229.4 ps short:
# the top took 530 ps to u_tile7's pin and the tile about 930 ps from its pin
# to the registers, through a reset tree that repair had left alone since it
# met 1000 ps. The flow holds the tile to 850 ps, so that the tile's part
# leaves the top about 400 ps. Sign-off still judges the constraints' 1000 ps.
proc set_flow_reset_target {} {
  set_max_delay 850 -ignore_clock_latency -from [get_ports rst_n]
}

# Inputs, the clocks aside, whose pin net reaches anything but a single buffer
proc unbuffered_inputs {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {clk ring_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lappend names [$bterm getName]
  }
  return $names
}
