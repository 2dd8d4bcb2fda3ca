# placement guides in the band above the partitions: each stream column and its crossbar
# destination register over its own partition, the shared units at the centre; a strip along
# the north edge stays outside them for the switch-side port buffers
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set core [$block getCoreArea]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_port"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set band_bottom [expr {[[[$block findInst [lindex $partitions 0]] getBBox] yMax] + $halo}]
set band_top [expr {[$core yMax] - round($::env(PORT_STRIP_UM) * $dbu)}]

proc make_group {name x_low x_high y_low y_high} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  return [odb::dbGroup_create $region $name]
}

# units by the path at the front of their cells' names, brackets escaped as the netlist writes them
proc add_members {group prefixes} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no cell name begins with [join $prefixes { or }]"
  }
}

# arbiter, drain marks and configuration decoder stand at the band's centre, with the flow table's
# halves on either side of them, so that only the lookups' addresses and the halves' results cross
# the middle of the strip, not the table's read multiplexers
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_half_width [expr {round($::env(TOP_CENTRE_UM) * $dbu / 2)}]
set table_width [expr {round($::env(TOP_TABLE_HALF_UM) * $dbu)}]
set centre_west [expr {$centre - $centre_half_width - $table_width}]
set centre_east [expr {$centre + $centre_half_width + $table_width}]
set group [make_group centre [expr {$centre - $centre_half_width}] [expr {$centre + $centre_half_width}] $band_bottom $band_top]
add_members $group {u_arbiter. u_config_decoder.}
lassign [split [string map {"[" "\\[" "]" "\\]"} $::env(TOP_TABLE_HALVES)]] west_half east_half
set group [make_group table_west $centre_west [expr {$centre - $centre_half_width}] $band_bottom $band_top]
add_members $group [list $west_half]
set group [make_group table_east [expr {$centre + $centre_half_width}] $centre_east $band_bottom $band_top]
add_members $group [list $east_half]

# the crossbar's register stage on the broadcast buses, when the RTL has it, stands at the centre,
# halfway from every stream to its farthest destination, each stream's on its own side of the
# middle, so that its bus crosses the middle once
set stage_cells [lmap inst [$block getInsts] {expr {[string first u_crossbar.g_bus_stage. [$inst getName]] == 0 ? $inst : [continue]}}]
if {[llength $stage_cells] > 0} {
  set group [make_group bus_stage_west $centre_west $centre $band_bottom $band_top]
  add_members $group [lmap stream {0 1 2} {expr {"u_crossbar.g_bus_stage.g_stream\\\[$stream\\\]."}}]
  set group [make_group bus_stage_east $centre $centre_east $band_bottom $band_top]
  add_members $group [lmap stream {3 4 5} {expr {"u_crossbar.g_bus_stage.g_stream\\\[$stream\\\]."}}]
}

# columns run from channel centre to channel centre, the two middle ones up to the centre region
set west [$core xMin]
for {set port 0} {$port < [llength $partitions]} {incr port} {
  set box [[$block findInst [lindex $partitions $port]] getBBox]
  if {$port + 1 < [llength $partitions]} {
    set next [[$block findInst [lindex $partitions [expr {$port + 1}]]] getBBox]
    set east [expr {([$box xMax] + [$next xMin]) / 2}]
  } else {
    set east [$core xMax]
  }
  set column_west [expr {$west < $centre_east && $west >= $centre ? $centre_east : $west}]
  set column_east [expr {$east > $centre_west && $east <= $centre ? $centre_west : $east}]
  if {$column_east - $column_west < 10 * $dbu} {
    error "column $port keeps [expr {($column_east - $column_west) / $dbu}] um beside the centre region"
  }
  set group [make_group column_$port $column_west $column_east $band_bottom $band_top]
  add_members $group [list "g_stream\\\[$port\\\].u_column." "u_crossbar.g_column\\\[$port\\\]."]
  set west $east
}

# a partition output that feeds a top pin and the centre as well gets a buffer of its own for the
# centre, in the partition's column, so that repair buffers the long branch without hanging the
# pin on its far end
foreach name $partitions {
  set group [$block findGroup column_[lsearch $partitions $name]]
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne [$iterm getInst]} {
        lappend loads [get_pins -of_objects [get_cells [[$load getInst] getName]] -filter "name == [[$load getMTerm] getName]"]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set buffer [insert_buffer -buffer_cell $::env(TOP_BRANCH_BUFFER) -load_pins $loads -buffer_name centre_branch \
      -location [list [expr {double($x) / $dbu}] [expr {double($band_bottom) / $dbu}]]]
    $group addInst [$block findInst [get_full_name $buffer]]
  }
}

# gates that drive a partition's pins join the column above it, where their far input arrives
foreach name $partitions {
  set group [$block findGroup column_[lsearch $partitions $name]]
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [$inst getGroup] eq "NULL" && [[$inst getMaster] getType] eq "CORE"} {
        $group addInst $inst
      }
    }
  }
}

# the placer keeps cells of no group out of every group's area, so the logic between units joins
# the group that most of its loads belong to, pass by pass back from the registers; a multiplexer
# then stands by the register that it feeds, not by one of its many sources
proc load_group {inst} {
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach load [$net getITerms] {
      set group [[$load getInst] getGroup]
      if {[$load isInputSignal] && $group ne "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  set best ""
  set most 0
  dict for {name count} $votes {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return $best
}
for {set pass 0} {$pass < 40} {incr pass} {
  set joining {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set name [load_group $inst]
    if {$name ne ""} {
      lappend joining $inst $name
    }
  }
  if {[llength $joining] == 0} {
    break
  }
  foreach {inst name} $joining {
    [$block findGroup $name] addInst $inst
  }
}
foreach group [$block getGroups] {
  puts "region [$group getName]: [llength [$group getInsts]] cells"
}
