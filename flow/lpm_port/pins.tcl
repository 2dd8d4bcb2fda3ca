set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# bits of each bus in index order
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# buses interleaved bit by bit from the west end, the single pins and clocks in the middle
proc edge_order {buses singles} {
  set width [tcl::mathfunc::max {*}[lmap bus $buses {llength [bus_bits $bus]}]]
  set bits {}
  for {set index 0} {$index < $width} {incr index} {
    foreach bus $buses {
      set name [lindex [bus_bits $bus] $index]
      if {$name ne ""} {
        lappend bits $name
      }
    }
  }
  set singles_found {}
  foreach single $singles {
    set bus [bus_bits $single]
    if {[llength $bus]} {
      lappend singles_found {*}$bus
    } elseif {[[ord::get_db_block] findBTerm $single] ne "NULL"} {
      lappend singles_found $single
    }
  }
  set half [expr {[llength $bits] / 2}]
  return [concat [lrange $bits 0 $half-1] $singles_found [lrange $bits $half end]]
}

# free tracks of a layer between two coordinates, clear of the supply straps
proc free_tracks {low high offset pitch strap_origin strap} {
  lassign $strap width spacing strap_pitch strap_offset
  set pair [expr {2 * $width + $spacing}]
  set tracks {}
  for {set position [expr {$offset + ceil(($low - $offset) / $pitch) * $pitch}]} {$position <= $high} {set position [expr {$position + $pitch}]} {
    set into [expr {fmod($position - $strap_origin - $strap_offset + 2 * $pitch, $strap_pitch)}]
    if {$into > $pair + 2 * $pitch && $into < $strap_pitch - 2 * $pitch} {
      lappend tracks $position
    }
  }
  return $tracks
}

# pins spread evenly over the tracks, in order
proc spread {pins tracks} {
  set count [llength $pins]
  if {$count > [llength $tracks]} {
    error "[llength $tracks] tracks for $count pins"
  }
  set slots {}
  set last -1
  set step [expr {double([llength $tracks]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set slot [expr {max($last + 1, int(($index + 0.5) * $step))}]
    lappend slots [lindex $tracks $slot]
    set last $slot
  }
  return $slots
}

# the logic lies between the SRAM columns and their hold-buffer strips
set sram_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set sram_width [microns [[$inst getMaster] getWidth]]
  }
}
set keep_clear [expr {$sram_width + $::env(MACRO_ROWS_HALO_X)}]
set logic_left [expr {[microns [$core xMin]] + $keep_clear}]
set logic_right [expr {[microns [$core xMax]] - $keep_clear}]
set die_top [microns [$die yMax]]
set die_right [microns [$die xMax]]

# north edge, switch-core side, M5; the scan pins stand here too, since the top has rows for their
# buffers only in its band to the north, and none in the narrow channels beside the partition
set north [edge_order {host_tx_data host_rx_data} {host_tx_valid host_tx_credit host_rx_valid host_rx_crc_err host_wake_hint host_port_state host_cfg_valid host_cfg_addr core_clk core_rst_n host_cfg_data scan_mode scan_en scan_in scan_out}]
set tracks [free_tracks $logic_left $logic_right 0.012 0.048 [microns [$core xMin]] $::env(LPM_M5_STRAP)]
foreach pin $north x [spread $north $tracks] {
  place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_top - 0.048}]] -pin_size {0.024 0.096}
}

# south edge, PHY side, M5
set south [edge_order {lane_tx_data lane_rx_data} {lane_tx_valid lane_rx_valid phy_clk phy_rst_n lane_pd_req lane_relock_done}]
foreach pin $south x [spread $south $tracks] {
  place_pin -pin_name $pin -layer M5 -location [list $x 0.048] -pin_size {0.024 0.096}
}

set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
  error "pins left unplaced: $unplaced"
}
