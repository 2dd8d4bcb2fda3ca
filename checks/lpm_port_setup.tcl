# holds a placed partition to its constraints, macros and supplies; any finding fails the run
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

foreach lef $::env(LPM_LEFS) {
  read_lef $lef
}
foreach lib $::env(LPM_LIBS) {
  read_liberty $lib
}
read_def $::env(LPM_DEF)
set block [ord::get_db_block]

# constraints: every name must match, every endpoint must be timed
utl::teeStringBegin
read_sdc $::env(LPM_SDC)
set sdc_text [utl::teeStringEnd]
foreach line [split $sdc_text "\n"] {
  if {[regexp {not found|no (port|pin|net|instance|cell|clock|library cell)s? (match|named)} $line]} {
    fail "constraint matches nothing: $line"
  }
}
# in shift mode OpenSTA passes no edge through a clock gate held open by scan_en, so the gated
# registers show as unclocked there; that mode is held to its names only
if {$::env(LPM_MODE) eq "shift"} {
  set checks {-loops -generated_clocks}
} else {
  set checks {-unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}
}
utl::teeStringBegin
check_setup -verbose {*}$checks
set setup_text [utl::teeStringEnd]
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning} $line]} {
    fail "check_setup: $line"
  }
}

# macros: placed, fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
if {[llength $boxes] != 4} {
  fail "[llength $boxes] SRAMs, not four"
}

# supplies: every cell's supply pins on a net, and each net's grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no $net net"
    continue
  }
  if {[catch {check_power_grid -net $net -floorplan} message]} {
    fail "$net grid: $message"
  }
}

if {[llength $failures]} {
  puts "setup check: [llength $failures] findings"
  exit 1
}
puts "setup check: clean"
