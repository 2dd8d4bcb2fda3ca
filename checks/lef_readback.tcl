set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}
proc finish {} {
  if {[llength $::failures]} {
    puts "abstract check: [llength $::failures] findings"
    exit 1
  }
  puts "abstract check: clean"
  exit 0
}

set design $::env(LPM_DESIGN)
foreach name {LPM_TECH_LEF LPM_LEF LPM_DEF} {
  if {![file readable $::env($name)]} {
    fail "$name: no file $::env($name)"
  }
}
if {[llength $failures]} {
  finish
}

# the layout's die and pins, from the DEF header and PINS section
set die {}
set layout_pins {}
set def [open $::env(LPM_DEF)]
set in_pins 0
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  } elseif {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*- (\S+) .*DIRECTION (\w+)} $line -> pin direction]} {
    dict set layout_pins $pin $direction
  }
}
close $def
if {![llength $die] || ![dict size $layout_pins]} {
  fail "no die area or pins read from $::env(LPM_DEF)"
  finish
}

read_lef $::env(LPM_TECH_LEF)
read_lef $::env(LPM_LEF)
source $::env(LPM_EDIT)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master ""
foreach lib [$db getLibs] {
  if {[set found [$lib findMaster $design]] ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "no macro $design in $::env(LPM_LEF)"
  finish
}

# size and class
set width [$master getWidth]
set height [$master getHeight]
if {[$master getType] ne "BLOCK"} {
  fail "$design is of class [$master getType], not BLOCK"
}
if {abs($width - [lindex $die 0]) > 1 || abs($height - [lindex $die 1]) > 1} {
  fail [format "size %.3f x %.3f um, the layout's die %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
    [expr {double([lindex $die 0]) / $dbu}] [expr {double([lindex $die 1]) / $dbu}]]
}

# pins: the layout's, with the same direction, each on an allowed layer and at the block's edge
set pin_layers $::env(LPM_PIN_LAYERS)
set abstract_pins {}
set off_edge {}
set off_layer {}
foreach term [$master getMTerms] {
  set name [$term getName]
  dict set abstract_pins $name [$term getIoType]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set at_edge 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      if {[[$box getTechLayer] getName] ni $pin_layers} {
        lappend off_layer "$name on [[$box getTechLayer] getName]"
      }
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
        set at_edge 1
      }
    }
  }
  if {!$at_edge} {
    lappend off_edge $name
  }
}
set missing [lmap pin [dict keys $layout_pins] {expr {[dict exists $abstract_pins $pin] ? [continue] : $pin}}]
set extra [lmap pin [dict keys $abstract_pins] {expr {[dict exists $layout_pins $pin] ? [continue] : $pin}}]
set turned {}
dict for {pin direction} $layout_pins {
  if {[dict exists $abstract_pins $pin] && [dict get $abstract_pins $pin] ne $direction} {
    lappend turned "$pin [dict get $abstract_pins $pin], $direction in the layout"
  }
}
foreach {list text} [list $missing "layout pins missing from the abstract" $extra "abstract pins not in the layout" \
  $turned "pins of another direction" $off_layer "pin shapes off the layers $pin_layers" $off_edge "pins off the block's edge"] {
  if {[llength $list]} {
    fail "[llength $list] $text, e.g. [lrange $list 0 2]"
  }
}

# obstructions: each layer that the block owns covered over its whole area, the layers above it open
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    dict set covered [$layer getName] 1
  }
}
foreach layer $::env(LPM_BLOCKED_LAYERS) {
  if {![dict exists $covered $layer]} {
    fail "$layer is not blocked over the whole block"
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] ni $::env(LPM_BLOCKED_LAYERS) && [$layer getType] eq "ROUTING"} {
    fail "[$layer getName] is blocked, though the level above routes on it"
  }
}

# one instance placed on a die of its own, 10 um of margin round it
set margin [expr {10 * $dbu}]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip ${design}_placed]
$block setDieArea [odb::Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set inst [odb::dbInst_create $block $master u_block]
$inst setLocation $margin $margin
$inst setPlacementStatus PLACED
set box [$inst getBBox]
if {[$box xMin] != $margin || [$box yMin] != $margin || [$box getDX] != $width || [$box getDY] != $height} {
  fail "the placed instance stands at [$box xMin] [$box yMin], [$box getDX] x [$box getDY]"
}
set iterms [llength [$inst getITerms]]
if {$iterms != [dict size $abstract_pins]} {
  fail "the placed instance has $iterms pins, the abstract [dict size $abstract_pins]"
}
puts [format "abstract %s: %.3f x %.3f um, %d pins (%d in the layout), %d routing layers blocked, placed at (10, 10) with %d pins" \
  $design [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [dict size $abstract_pins] [dict size $layout_pins] \
  [dict size $covered] $iterms]
finish
