# holds the routed partition to its clock, scan and pin targets; any finding fails the run
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

foreach lef $::env(LPM_LEFS) {
  read_lef $lef
}
read_def $::env(LPM_DEF)
set block [ord::get_db_block]
set clock_buffers $::env(LPM_CLOCK_BUFFERS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# each SRAM clock pin hangs on a leaf of the register tree: a tree buffer that also clocks flops,
# with only tree buffers between it and the clock port
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set flops [llength [lmap iterm [loads_of $net] {expr {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]]
  set depth 0
  set root ""
  while {$root eq "" && $depth < 32} {
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
    if {$root ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  puts "[$inst getName]/clk: $flops flops on its leaf, $depth tree buffers to [expr {$root eq "" ? "no port" : $root}]"
  if {$root eq "" || $depth == 0 || $flops == 0} {
    fail "[$inst getName]/clk is not on a leaf of the register tree"
  }
}

# scan_en reaches the flops through a buffer tree; the port drives the root alone
set net [[$block findBTerm scan_en] getNet]
set tree [list $net]
set widest 0
set enables 0
if {[llength [loads_of $net]] > 16} {
  fail "the scan_en port drives [llength [loads_of $net]] loads itself"
}
while {[llength $tree]} {
  set tree [lassign $tree net]
  set loads [loads_of $net]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      lappend tree [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    }
  }
}
set flops [llength [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
puts "scan_en tree: $enables of $flops scan enables, at most $widest loads a net"
if {$enables != $flops} {
  fail "scan_en reaches $enables of $flops scan flops through buffers"
}
if {$widest > 128} {
  fail "a scan_en net drives $widest loads, so it has no buffer tree"
}

# no chain ends on a synchronizer's first stage: the flop behind each scan output, through buffers
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set last ""
  for {set depth 0} {$depth < 16 && $last eq ""} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set last $inst
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  if {$last eq ""} {
    fail "no scan flop drives [$bterm getName]"
  } elseif {[regexp {(^|\.)stage1(\\?\[\d+\\?\])?(\$|$)} [$last getName]]} {
    fail "[$bterm getName] ends on the synchronizer stage [$last getName]"
  }
}

# signal pins on M5 and M6, which the top reaches, supply pins on M6 alone
foreach bterm [$block getBTerms] {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  set allowed [expr {[$bterm getSigType] in {POWER GROUND} ? {M6} : {M5 M6}}]
  foreach layer [dict keys $layers] {
    if {$layer ni $allowed} {
      fail "pin [$bterm getName] on $layer"
    }
  }
}

if {[llength $failures]} {
  puts "routed check: [llength $failures] findings"
  exit 1
}
puts "routed check: clean"
