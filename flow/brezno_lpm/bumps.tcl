# feed points for the drop analysis: the bumps whose centre lies on the strip, each as five points
# along the M9 strap under its pad, since one point at the pad centre overstates the drop in the
# thin top metal
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set die [$block getDieArea]
set bump_pitch $::env(BUMP_PITCH_UM)
set pad $::env(BUMP_PAD_UM)
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set die_box [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

proc m9_straps {net_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
          [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
  return $straps
}

set lines {}
lappend lines "\[power\]"
foreach {net shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2.0}]] {
  set straps [m9_straps $net]
  set points {}
  set bumps 0
  set first_x [expr {$centre_x + $shift - ceil(($centre_x + $shift - [lindex $die_box 0]) / $bump_pitch) * $bump_pitch}]
  set first_y [expr {$centre_y + $shift - ceil(($centre_y + $shift - [lindex $die_box 1]) / $bump_pitch) * $bump_pitch}]
  for {set bump_x $first_x} {$bump_x <= [lindex $die_box 2]} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $first_y} {$bump_y <= [lindex $die_box 3]} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      if {$bump_x < [lindex $die_box 0] || $bump_y < [lindex $die_box 1]} {
        continue
      }
      set low_x [expr {max($bump_x - $pad / 2.0, [lindex $die_box 0])}]
      set low_y [expr {max($bump_y - $pad / 2.0, [lindex $die_box 1])}]
      set high_x [expr {min($bump_x + $pad / 2.0, [lindex $die_box 2])}]
      set high_y [expr {min($bump_y + $pad / 2.0, [lindex $die_box 3])}]
      set found 0
      foreach strap $straps {
        lassign $strap strap_low_x strap_low_y strap_high_x strap_high_y
        if {$strap_high_x <= $low_x || $strap_low_x >= $high_x} {
          continue
        }
        set x [expr {($strap_low_x + $strap_high_x) / 2.0}]
        set top [expr {min($high_y, $strap_high_y)}]
        set bottom [expr {max($low_y, $strap_low_y)}]
        for {set step 0} {$step < 5} {incr step} {
          set y [expr {$bottom + ($top - $bottom) * $step / 4.0}]
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
        set found 1
      }
      if {!$found} {
        error "no $net strap on M9 under the bump at $bump_x $bump_y"
      }
      incr bumps
    }
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "$net: $bumps bumps, [llength $points] feed points"
}

set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources [join $lines "\n"]
close $sources
