# shift for flat timing of the top with the partitions' netlists: the top's constraints, with the
# tester's budgets counted as in the top's own view
source [file join [file dirname [info script]] brezno_lpm.flat.tcl]
source_top_constraints [file join [file dirname [info script]] brezno_lpm.shift.sdc]

# scan flops in shift
# scan_en holds every scan flop's SE at 1, and the flop then takes SI whatever D holds: the cells'
# Liberty gives SDFH* the state function IQN = !D!SE + !D!SI + SE!SI, which is !SI once SE is 1. Their
# hold check on D carries no condition on SE, so the timer checks D as if it were captured. Flat, the
# functional paths between a partition's two clock domains then miss hold, since the top's scan_clk
# reaches the partition's two clock pins at different times. D keeps its hold check on every flop
# whose SE the case analysis does not hold at 1, and on every flop of another kind
set shift_d_pins {}
set shift_d_kept 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
  set name [get_full_name $cell]
  if {[sta::pin_sim_logic_value [get_pins $name/SE]] eq "1"} {
    lappend shift_d_pins [get_pins $name/D]
  } else {
    incr shift_d_kept
  }
}
puts "shift: [llength $shift_d_pins] scan flops with SE held at 1 lose D's hold check, $shift_d_kept keep it"
set_false_path -hold -to $shift_d_pins

