# M7 STRAPS REMOVED OVER THE TILE
# The straps and every via that lands on them go, so the tile's M6 straps
# lose their way up to the bumps.
lassign $tile_area x0 y0 x1 y1
set m7 [$tech findLayer M7]
foreach net_name {VDD VSS} {
  set doomed {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1} continue
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7} {
          lappend doomed $shape
        }
      } elseif {[$shape getTechLayer] eq $m7} {
        lappend doomed $shape
      }
    }
  }
  foreach shape $doomed {
    odb::dbSBox_destroy $shape
  }
  puts "removed over $tile_name on $net_name: [llength $doomed] M7 shapes and vias"
}
