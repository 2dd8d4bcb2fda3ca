# the flow table's read multiplexers put more pins on each site than the lower layers can reach, so
# the halves' cells keep empty sites beside them in global and detailed placement
set prefixes [split [string map {"[" "\\[" "]" "\\]"} $::env(TOP_TABLE_HALVES)]]
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach prefix $prefixes {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend cells [get_cells [$inst getName]]
      break
    }
  }
}
if {[llength $cells] == 0} {
  error "no cell of the flow table's halves"
}
set_placement_padding -instances $cells -left $::env(TOP_TABLE_PADDING_SITES) -right $::env(TOP_TABLE_PADDING_SITES)
puts "[llength $cells] cells of the flow table keep $::env(TOP_TABLE_PADDING_SITES) site each side"
