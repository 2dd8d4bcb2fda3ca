# what the router cannot use: supply wires, the partitions' layers and the tracks of each layer
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(BLOCKAGES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    continue
  }
  set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "horizontal" : "vertical"}]
  set coordinates [expr {$direction eq "horizontal" ? [$grid getGridY] : [$grid getGridX]}]
  puts $out "tracks [$layer getName] $direction [lindex $coordinates 0] [lindex $coordinates end] [llength $coordinates]"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        puts $out "wire [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
