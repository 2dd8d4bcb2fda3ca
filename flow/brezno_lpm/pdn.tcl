# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump grid centred on the strip, VSS bumps offset by half a pitch in both directions
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set bump_pitch $::env(BUMP_PITCH_UM)
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# M8 and M9 carry a strap of each supply every fifth of the bump pitch, so that one strap
# of its own supply runs under the centre of every bump
set mesh_pitch [expr {$bump_pitch / 5.0}]
set mesh_width 1.6
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set m9_offset [format %.3f [expr {fmod($centre_x, $mesh_pitch)}]]
set m8_offset [format %.3f [expr {fmod($centre_y, $mesh_pitch)}]]

# the mesh starts with a ground strap where the first power strap would leave the edge bumps
# of ground without one
set m9_first POWER
set m8_first POWER
if {$m9_offset >= $mesh_pitch / 2} {
  set m9_first GROUND
  set m9_offset [format %.3f [expr {$m9_offset - $mesh_pitch / 2}]]
}
if {$m8_offset >= $mesh_pitch / 2} {
  set m8_first GROUND
  set m8_offset [format %.3f [expr {$m8_offset - $mesh_pitch / 2}]]
}

# M6 straps continue the partitions' own M6 straps across the channels, so that the partitions'
# M6 signal pins, which sit between those, stay clear of the top's
set partition [lindex [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] \
  {expr {[[$inst getMaster] getName] eq "lpm_port" ? $inst : [continue]}}]] 0]
proc m6_straps {master supply} {
  set straps {}
  foreach mpin [[$master findMTerm $supply] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$box getDY]} {
        lappend straps [list [$box yMin] [$box getDY]]
      }
    }
  }
  return [lsort -integer -index 0 -unique $straps]
}
set vdd_straps [m6_straps [$partition getMaster] VDD]
set vss_straps [m6_straps [$partition getMaster] VSS]
set strap_pitch $::env(STRAP_PITCH_UM)
if {abs(([lindex $vdd_straps 1 0] - [lindex $vdd_straps 0 0]) / double($dbu) - $strap_pitch) > 0.001} {
  error "the partition's M6 straps are not on the [format %.3f $strap_pitch] um pitch"
}
lassign [lindex $vdd_straps 0] vdd_bottom m6_width
set vss_bottom [lindex $vss_straps 0 0]
set pair_gap [expr {fmod(($vss_bottom - $vdd_bottom) / double($dbu) + 10 * $strap_pitch, $strap_pitch)}]
set m6_width [expr {$m6_width / double($dbu)}]
if {$pair_gap < $strap_pitch / 2} {
  set m6_first POWER
  set first_bottom $vdd_bottom
} else {
  set m6_first GROUND
  set first_bottom $vss_bottom
}
set m6_spacing [format %.3f [expr {($m6_first eq "POWER" ? $pair_gap : $strap_pitch - $pair_gap) - $m6_width}]]
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
set first_centre [expr {([lindex [$partition getLocation] 1] + $first_bottom) / double($dbu) + $m6_width / 2}]
set m6_offset [format %.3f [expr {fmod($first_centre - $core_bottom, $strap_pitch)}]]

# standard cells, partitions and bumps in one grid
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset -starts_with $m6_first
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset -starts_with $m8_first
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset -starts_with $m9_first
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# default V6 arrays stand closer than the deck's cut spacing allows
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# default V8 arrays break the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions join the M7 straps at their M6 supply pins
define_pdn_grid -name partitions -macro -cells lpm_port -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
