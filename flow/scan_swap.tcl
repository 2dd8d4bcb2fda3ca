source [file join [file dirname [info script]] scan_common.tcl]

# plain rising-edge flops become scan flops of the same drive; flops with an asynchronous
# clear (the reset synchronizers) have no scan twin and stay off the chains
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    incr swapped
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    lappend kept "[$inst getName] ($master)"
  }
}
puts "scan swap: $swapped flops swapped, [llength $kept] left plain"
foreach line $kept {
  puts "  plain: $line"
}
