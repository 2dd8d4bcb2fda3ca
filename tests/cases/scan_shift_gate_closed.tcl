# the first FIFO entry's clock gate loses scan_en, so its flops shift only when the functional enable opens it
set block [ord::get_db_block]
set gate [$block findInst {u_tx_fifo.g_entry\[0\].u_gate.u_icg}]
if {$gate eq "NULL"} {
  error "no clock gate u_tx_fifo.g_entry\[0\].u_gate.u_icg"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low
puts "scan case: [$gate getName] takes SE from a tie-low cell"
