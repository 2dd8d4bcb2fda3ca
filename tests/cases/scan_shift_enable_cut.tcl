# the tenth flop of chain 3 loses scan_en, so it takes its functional input while shifting
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      return $inst
    }
    if {$pin eq "A" && [string match BUF* $master]} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set step 0} {$step < 10} {incr step} {
  set flop [next_flop $net]
  if {$flop eq ""} {
    error "chain 3 has no scan flop at step $step"
  }
  set net [[$flop findITerm QN] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "scan case: [$flop getName] takes SE from a tie-low cell"
