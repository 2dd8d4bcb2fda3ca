# top pins above and below the partition pins they feed
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_layer $::env(TOP_PIN_LAYER)
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_pitch [$layer getPitchX]
set track_offset [lindex [[$block findTrackGrid $layer] getGridX] 0]
set pin_width [$layer getWidth]
set pin_length [expr {4 * $track_pitch}]

# pin centres half a pin inside the die edge
set ::pin_grid [list $dbu [expr {[$die yMin] + $pin_length / 2}] [expr {[$die yMax] - $pin_length / 2}] \
  $pin_layer $track_offset $track_pitch $pin_width $pin_length]

# no pin on a track that a supply strap of the pin layer covers
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        set first [expr {int(ceil(double([$wire xMin] - $pin_width - $track_offset) / $track_pitch))}]
        set last [expr {int(floor(double([$wire xMax] + $pin_width - $track_offset) / $track_pitch))}]
        for {set track $first} {$track <= $last} {incr track} {
          lappend blocked $track
        }
      }
    }
  }
}
set blocked [lsort -integer -unique $blocked]
set ::used_tracks(north) $blocked
set ::used_tracks(south) $blocked
set ::placed_pins {}

# the nearest free track; neighbouring tracks may both hold pins, as at the partition's edges,
# so that the wires to the partition pins run straight
proc free_track {edge x} {
  lassign $::pin_grid dbu south north layer offset pitch
  set wanted [expr {round(double($x - $offset) / $pitch)}]
  for {set step 0} {$step < 4000} {incr step} {
    foreach track [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
      if {[lsearch -sorted -integer $::used_tracks($edge) $track] < 0} {
        set ::used_tracks($edge) [lsort -integer [concat $::used_tracks($edge) $track]]
        return [expr {$offset + $track * $pitch}]
      }
    }
  }
  error "no free track on the $edge edge near [expr {double($x) / $dbu}] um"
}

proc put_pin {name edge x} {
  lassign $::pin_grid dbu south north layer offset pitch width length
  set x [free_track $edge $x]
  set y [expr {$edge eq "north" ? $north : $south}]
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
  lappend ::placed_pins $name
}

proc partner_x {partition pin} {
  set iterm [[ord::get_db_block] findITerm "$partition/$pin"]
  if {$iterm eq "NULL"} {
    error "$partition has no pin $pin"
  }
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_port"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]

# stream and lane buses: top port, partition pin, bits a port, first top bit that has a partner, edge
set buses {
  sw_tx_valid      host_tx_valid    1   0  north
  sw_tx_ready      host_tx_credit   1   0  north
  sw_tx_data       host_tx_data     256 32 north
  sw_wake_hint     host_wake_hint   1   0  north
  sw_port_state    host_port_state  2   0  north
  sw_rx_valid      host_rx_valid    1   0  north
  sw_rx_crc_err    host_rx_crc_err  1   0  north
  sw_rx_data       host_rx_data     256 0  north
  lane_tx_valid    lane_tx_valid    4   0  south
  lane_tx_data     lane_tx_data     256 0  south
  lane_pd_req      lane_pd_req      4   0  south
  lane_relock_done lane_relock_done 4   0  south
  lane_rx_valid    lane_rx_valid    4   0  south
  lane_rx_data     lane_rx_data     256 0  south
}
set unpartnered {}
foreach {top_port partition_pin bits first edge} $buses {
  for {set port 0} {$port < 6} {incr port} {
    set partition [lindex $partitions $port]
    for {set bit 0} {$bit < $bits} {incr bit} {
      set name "$top_port\[[expr {$port * $bits + $bit}]\]"
      if {$bits == 1} {
        set partner $partition_pin
      } else {
        set partner "$partition_pin\[[expr {$bit - $first}]\]"
      }
      if {$bit < $first} {
        lappend unpartnered [list $name $edge $partition $partition_pin [expr {$first - $bit}]]
      } else {
        put_pin $name $edge [partner_x $partition $partner]
      }
    }
  }
}

# flit bits the partition never sees continue the bit order past the first bit that it does
foreach entry $unpartnered {
  lassign $entry name edge partition partition_pin distance
  set step [expr {[partner_x $partition "$partition_pin\[1\]"] - [partner_x $partition "$partition_pin\[0\]"]}]
  put_pin $name $edge [expr {[partner_x $partition "$partition_pin\[0\]"] - $distance * $step}]
}

# PHY clocks and resets below their partition
for {set port 0} {$port < 6} {incr port} {
  set partition [lindex $partitions $port]
  put_pin phy_clk_$port south [partner_x $partition phy_clk]
  put_pin phy_rst_n_$port south [partner_x $partition phy_rst_n]
}

# scan chains of the partitions above their partition, whose scan pins stand on its north edge so
# that their wires cross the band, where buffers have rows
set port_chains [llength [get_pins [lindex $partitions 0]/scan_in*]]
set top_chains [expr {[llength [get_ports scan_in*]] - 6 * $port_chains}]
for {set port 0} {$port < 6} {incr port} {
  set partition [lindex $partitions $port]
  for {set chain 0} {$chain < $port_chains} {incr chain} {
    set bit [expr {$top_chains + $port * $port_chains + $chain}]
    put_pin "scan_in\[$bit\]" north [partner_x $partition "scan_in\[$chain\]"]
    put_pin "scan_out\[$bit\]" north [partner_x $partition "scan_out\[$chain\]"]
  }
}

# north gaps above the channels and at both ends of the row
set gaps {}
set west [$die xMin]
foreach partition $partitions {
  set box [[$block findInst $partition] getBBox]
  lappend gaps [expr {($west + [$box xMin]) / 2}]
  set west [$box xMax]
}
lappend gaps [expr {($west + [$die xMax]) / 2}]

# core clock, reset and test controls at the centre, beside the core clock mux
set centre [lindex $gaps [expr {[llength $gaps] / 2}]]
foreach name {core_clk core_rst_n scan_clk scan_mode scan_en} {
  put_pin $name north $centre
}

# each of the top's own chains starts and ends in the gap nearest its slice of the strip
set width [expr {[$die xMax] - [$die xMin]}]
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set slice [expr {[$die xMin] + ($chain + 0.5) * $width / $top_chains}]
  set nearest [lindex $gaps 0]
  foreach gap $gaps {
    if {abs($gap - $slice) < abs($nearest - $slice)} {
      set nearest $gap
    }
  }
  put_pin "scan_in\[$chain\]" north $nearest
  put_pin "scan_out\[$chain\]" north $nearest
}

# every port has its place
set placed [lsort $::placed_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -sorted $placed [$bterm getName]] < 0} {
    error "pin [$bterm getName] has no rule in pins.tcl"
  }
}
