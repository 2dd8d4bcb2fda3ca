set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAMs by bank, the bank being the instance that holds a pair
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set bank [regsub {[./][^./]*$} $name ""]
  dict lappend banks $bank $inst
}
if {[dict size $banks] != 2} {
  error "expected two SRAM banks, found [dict keys $banks]"
}

# two columns flush with the core edges, pins (left edge, M4) towards the centre; y on a
# multiple of 2.16 um keeps the pins on M4 tracks and the macro on the row grid. Stacked
# macros stand 0.24 um apart: abutted, the wire to the upper one's lowest pin (rd_out[0]) ran
# against the lower one's M4 blockage and broke the spacing rule
set sram_master [[lindex [dict values $banks] 0 0] getMaster]
set macro_height [expr {[$sram_master getHeight] / double($dbu)}]
set macro_width [expr {[$sram_master getWidth] / double($dbu)}]
set stack_pitch [expr {ceil($macro_height / 2.16) * 2.16}]
set stack_bottom [expr {floor(($core_bottom + $core_top - $stack_pitch - $macro_height) / 2 / 2.16) * 2.16}]
set column 0
foreach bank [lsort -dictionary [dict keys $banks]] {
  if {$column == 0} {
    set x $core_left
    set orientation MY
  } else {
    set x [expr {$core_right - $macro_width}]
    set orientation R0
  }
  set y $stack_bottom
  set names [lmap inst [dict get $banks $bank] {$inst getName}]
  foreach name [lsort -decreasing -dictionary $names] {
    set inst [$block findInst $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + $stack_pitch}]
  }
  incr column
}

# room for hold buffers beside the pins: about five buffers an input, placed at half density,
# kept free of other logic by a soft blockage that repair may still fill
set hold_master [[ord::get_db] findMaster [lindex $::env(LPM_HOLD_BUFFERS) 0]]
set hold_area [expr {[$hold_master getWidth] * [$hold_master getHeight] / double($dbu) / $dbu}]
foreach bank [dict keys $banks] {
  foreach inst [dict get $banks $bank] {
    set inputs 0
    foreach term [[$inst getMaster] getMTerms] {
      if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    set strip [expr {ceil(5 * $inputs * $hold_area / 0.5 / $macro_height / 0.054) * 0.054}]
    set box [$inst getBBox]
    set halo [expr {$::env(MACRO_ROWS_HALO_X) * $dbu}]
    if {[$inst getOrient] eq "MY"} {
      set left [expr {[$box xMax] + $halo}]
      set right [expr {$left + round($strip * $dbu)}]
    } else {
      set right [expr {[$box xMin] - $halo}]
      set left [expr {$right - round($strip * $dbu)}]
    }
    set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
    $blockage setSoft
    puts "[$inst getName]: $inputs inputs, hold buffer strip [format %.3f $strip] um"
  }
}
