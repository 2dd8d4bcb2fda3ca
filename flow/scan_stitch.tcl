source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set ::scan_links 0

# a first placement gives the flops the places that the chains follow
set placed 0
foreach inst [scan_flops] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed == 0} {
  global_placement -density $::env(PLACE_DENSITY)
}

# flops by clock domain
set domains {}
foreach inst [scan_flops] {
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
}

# chains by domain in index order, as the constraints time the scan ports; the split must follow
# the flop counts to within one chain
set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
set chain_count [llength $scan_ins]
set flop_count [llength [scan_flops]]
set max_length $::env(LPM_SCAN_MAX_FLOPS)
set shares $::env(LPM_SCAN_SPLIT)
set names [dict keys $shares]
if {[lsort [dict keys $domains]] ne [lsort $names]} {
  error "flops in domains [dict keys $domains], chains split among $names"
}
if {[tcl::mathop::+ {*}[dict values $shares]] != $chain_count} {
  error "the split $shares does not add up to $chain_count chains"
}
dict for {name share} $shares {
  set flops [llength [dict get $domains $name]]
  set length [expr {int(ceil(double($flops) / $share))}]
  set even [expr {double($chain_count) * $flops / $flop_count}]
  puts "scan split: $name $share chains for $flops flops, $length a chain, [format %.2f $even] in proportion"
  if {$length > $max_length} {
    error "$name: $flops flops in $share chains, $length a chain, above $max_length"
  }
  if {abs($share - $even) > 1} {
    error "$name: $share chains where its flops ask for [format %.2f $even]"
  }
}

proc centre {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each domain in upright stripes, one a chain, each stripe walked up and down in bands
set chains {}
foreach name $names {
  set share [dict get $shares $name]
  set by_x [lsort -integer -index 1 [lmap inst [dict get $domains $name] {list $inst [centre $inst x] [centre $inst y]}]]
  set length [expr {int(ceil(double([llength $by_x]) / $share))}]
  for {set chain 0} {$chain < $share} {incr chain} {
    set stripe [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set by_y [lsort -integer -index 2 $stripe]
    set band_size 8
    set order {}
    for {set start 0} {$start < [llength $by_y]} {incr start $band_size} {
      set band [lsort -integer -index 1 [lrange $by_y $start [expr {$start + $band_size - 1}]]]
      if {($start / $band_size) % 2} {
        set band [lreverse $band]
      }
      lappend order {*}[lmap entry $band {lindex $entry 0}]
    }
    # no chain ends on the first stage of a synchronizer
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [is_sync_first_stage [lindex $order $last]]} {
      incr last -1
    }
    if {$last != [llength $order] - 1} {
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    if {[is_sync_first_stage [lindex $order end]]} {
      error "chain of $name ends on a synchronizer"
    }
    lappend chains [list $name $order]
  }
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_[incr ::scan_links]"]
    $iterm connect $net
  }
  return $net
}

# scan enable to every scan flop; repair builds its buffer tree
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [scan_flops] {
  [$inst findITerm SE] connect $scan_enable
}

# stitch: scan_in, SI through QN to SI, last QN to scan_out through a buffer
set buffer_master [$db findMaster $::env(LPM_SCAN_OUT_BUFFER)]
set index 0
set report {}
foreach chain $chains {
  lassign $chain name order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  set out_net [odb::dbNet_create $block "scan_out_${index}_port"]
  $bterm connect $out_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads [lmap term [$old_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] == 0} {
      foreach term [$old_net getITerms] {
        set driver [$term getInst]
        $term disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [lindex $order end]
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED
  lappend report "scan chain $index: $name, [llength $order] flops"
  incr index
}
foreach line $report {
  puts $line
}
