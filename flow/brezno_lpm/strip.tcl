# partition origins on every track grid that the partition shares with the top and on the rows,
# and one partition pitch that also keeps the supply straps in phase, so that the partitions'
# pins sit on the top's tracks and the top's straps continue the partitions' own
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

proc place_site {} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $::env(PLACE_SITE)"
}

proc partition_grid {master} {
  set tech [ord::get_db_tech]
  set site [place_site]
  set x_step [$site getWidth]
  set y_step [$site getHeight]
  set top_level [[$tech findLayer $::env(PARTITION_TOP_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level || [$layer getPitch] == 0} {
      continue
    }
    if {[$layer getDirection] eq "VERTICAL"} {
      set x_step [lcm $x_step [$layer getPitchX]]
    } else {
      set y_step [lcm $y_step [$layer getPitchY]]
    }
  }
  set dbu [$tech getDbUnitsPerMicron]
  set strap_pitch [expr {round($::env(STRAP_PITCH_UM) * $dbu)}]
  set pitch_step [lcm $x_step $strap_pitch]
  set pitch [expr {([$master getWidth] + round($::env(PARTITION_CHANNEL_UM) * $dbu)) / $pitch_step * $pitch_step}]
  if {$pitch <= [$master getWidth]} {
    error "no channel of at most $::env(PARTITION_CHANNEL_UM) um keeps the partitions on the grid"
  }
  set x0 [expr {int(ceil($::env(STRIP_EDGE_UM) * $dbu / $x_step)) * $x_step}]
  set y0 [expr {int(ceil($::env(SOUTH_BAND_UM) * $dbu / $y_step)) * $y_step}]
  return [list $x0 $y0 $pitch]
}
