source $::env(LPM_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]

# a first placement gives the flops the places that the chains follow
set flops [scan_flops]
if {![[lindex $flops 0] isPlaced]} {
  global_placement -density $::env(PLACE_DENSITY)
}

# every scan flop of the top is on core_clk, so all chains belong to that domain
set core_flops [lmap inst [all_registers -clock core_clk -edge_triggered] {sta::sta_to_db_inst $inst}]
set core_flops [lsort $core_flops]
foreach inst $flops {
  if {[lsearch -sorted $core_flops $inst] < 0} {
    error "scan flop [$inst getName] is not clocked by core_clk"
  }
}

# the top's own chains are the scan ports that the RTL leaves open; the others feed the partitions
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend chains $index
    }
  }
}
set chains [lsort -integer $chains]
set length [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
if {$length > $::env(TOP_SCAN_MAX_FLOPS)} {
  error "[llength $flops] flops in [llength $chains] chains, $length a chain, above $::env(TOP_SCAN_MAX_FLOPS)"
}

# chains take upright slices of the strip from west to east, each walked from the
# north edge down in bands of eight, alternately east and west
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
set orders {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set slice [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set by_y [lsort -integer -decreasing -index 2 $slice]
  set order {}
  for {set start 0} {$start < [llength $by_y]} {incr start 8} {
    set band [lsort -integer -index 1 [lrange $by_y $start [expr {$start + 7}]]]
    if {($start / 8) % 2} {
      set band [lreverse $band]
    }
    lappend order {*}[lmap entry $band {lindex $entry 0}]
  }
  while {[is_sync_first_stage [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  lappend orders $order
}

# scan enable to every scan flop; placement repair builds its buffer tree
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  [$inst findITerm SE] connect $scan_enable
}

# stitch: scan_in to SI, QN to the next SI, the last QN to scan_out in place of the RTL's tie
set links 0
foreach index $chains order $orders {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[incr links]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan chain $index: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
