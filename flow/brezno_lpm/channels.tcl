# the narrow channels beside the partitions keep no rows: the legalizer would otherwise push cells
# from a full band edge a hundred microns down into them
set block [ord::get_db_block]
set core [$block getCoreArea]
set partitions [lsort -dictionary [lmap inst [$block getInsts] \
  {expr {[[$inst getMaster] getName] eq "lpm_port" ? [$inst getName] : [continue]}}]]

set channels {}
set west [$core xMin]
for {set port 0} {$port <= [llength $partitions]} {incr port} {
  set box [[$block findInst [lindex $partitions [expr {min($port, [llength $partitions] - 1)}]]] getBBox]
  set east [expr {$port < [llength $partitions] ? [$box xMin] : [$core xMax]}]
  lappend channels [list $west [$box yMin] $east [$box yMax]]
  set west [$box xMax]
}

proc inside {box channel} {
  lassign $channel x_low y_low x_high y_high
  expr {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high}
}

set rows 0
foreach row [$block getRows] {
  foreach channel $channels {
    if {[inside [$row getBBox] $channel]} {
      odb::dbRow_destroy $row
      incr rows
      break
    }
  }
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  foreach channel $channels {
    if {[inside [$inst getBBox] $channel]} {
      odb::dbInst_destroy $inst
      incr taps
      break
    }
  }
}
puts "channels: $rows rows and $taps taps removed"
