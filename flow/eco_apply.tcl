source flow/names.tcl
set stage $::env(ECO_NAME)
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco_apply: [rename_cells_off_nets] cells renamed off the names of nets"

# Each swapped cell must keep its outline and every pin shape, or its wires no longer meet it.
proc shapes {master} {
  set found [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

proc wire_lengths {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set found [$net getName] [$wire length]
    }
  }
  return $found
}
set wires_before [wire_lengths]

# The edits file keeps escaped brackets, which a Tcl list read strips, so its lines are split on spaces.
set file [open $::env(RESULTS_DIR)/${stage}_edits.txt]
set edits [lmap line [split [string trim [read $file]] \n] {split $line " "}]
close $file

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no cell $name"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco_apply: no master $name"
  }
  return $master
}

# TWIN SWAPS
# A cell that keeps its place and changes to a twin of the same outline and pins keeps its wires.
set swapped 0
set changes {}
foreach edit $edits {
  if {[lindex $edit 0] ne "change"} {
    continue
  }
  lassign $edit - name master_name x y orient
  set inst [find_inst $name]
  set master [find_master $master_name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient] && [shapes [$inst getMaster]] eq [shapes $master]} {
    $inst swapMaster $master
    incr swapped
  } else {
    lappend changes $edit
  }
}
if {[wire_lengths] ne $wires_before} {
  error "eco_apply: the twin swaps changed routed nets"
}

# Each net's count of guides with its first and last guide, to find the nets that the incremental global route moves.
proc guide_marks {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    if {[$net isSpecial] || ![llength $guides]} {
      continue
    }
    set mark [llength $guides]
    foreach guide [list [lindex $guides 0] [lindex $guides end]] {
      set box [$guide getBox]
      lappend mark [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    dict set found [$net getName] $mark
  }
  return $found
}
set guides_before [guide_marks]

# NEW AND CHANGED CELLS
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set touched {}
foreach edit $edits {
  switch [lindex $edit 0] {
    net {
      lassign $edit - name type
      set net [odb::dbNet_create $block $name]
      $net setSigType $type
    }
    cell {
      lassign $edit - name master_name x y orient group
      set inst [odb::dbInst_create $block [find_master $master_name] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$group ne "-"} {
        [$block findGroup $group] addInst $inst
      }
    }
  }
}
foreach edit $changes {
  lassign $edit - name master_name x y orient group
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  $inst swapMaster [find_master $master_name]
  $inst setOrient $orient
  $inst setLocation $x $y
}
foreach edit $edits {
  switch [lindex $edit 0] {
    pin {
      lassign $edit - inst_name mterm_name net_name
      set iterm [[find_inst $inst_name] findITerm $mterm_name]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      if {$net_name ne "-"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          error "eco_apply: no net $net_name"
        }
        $iterm connect $net
        dict set touched $net_name 1
      }
    }
    drop {
      set net [$block findNet [lindex $edit 1]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      odb::dbNet_destroy $net
    }
  }
}
source flow/connect_supplies.tcl

# ROUTING
# Only the nets whose pins were added, removed, moved or resized lose their wires, and the router keeps the others.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_apply: $swapped twin swaps, [llength $changes] cells changed, wires of $rerouted of [dict size $touched] touched nets removed"

# The router can stop on pins of untouched cells that have no access point (DRT-1231), even after pin_access for the
# whole block. The Makefile then lists those pins in the stage's access file and runs this stage again, and their
# nets lose their wires as well.
set access_file $::env(RESULTS_DIR)/${stage}_access.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  set pins [split [string trim [read $file]] \n]
  close $file
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL"} {
      error "eco_apply: no cell for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
    if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco_apply: [llength $pins] pins without access, [dict size $touched] nets now touched"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt

# The incremental global route also moves the guides of some untouched nets, and the router then stopped on their pins
# (DRT-1231), so those nets are routed again too.
set moved 0
dict for {name mark} [guide_marks] {
  if {![dict exists $touched $name] && (![dict exists $guides_before $name] || [dict get $guides_before $name] ne $mark)} {
    dict set touched $name 1
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr moved
  }
}
puts "eco_apply: $moved untouched nets got new guides, [dict size $touched] nets now touched"
detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 24 -verbose 1

# UNTOUCHED WIRES
# The router repairs its markers around the new and resized cells by rerouting parts of neighbouring nets too, so
# the untouched nets whose wire length changed are counted in a report. Only a net left without wires stops the stage.
set wires_after [wire_lengths]
set um [$block getDbUnitsPerMicron]
set kept 0
set changed 0
set change_length 0
dict for {name length} $wires_before {
  if {[dict exists $touched $name] || ![dict exists $wires_after $name]} {
    continue
  }
  set after [dict get $wires_after $name]
  if {$after == $length} {
    incr kept
  } else {
    incr changed
    incr change_length [expr {abs($after - $length)}]
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco_apply: [$net getName] has no wires"
    incr unrouted
  }
}
set report [open $::env(REPORTS_DIR)/${stage}_wires.rpt w]
puts $report "touched_nets_routed [dict size $touched]"
puts $report "untouched_nets_same_length $kept"
puts $report "untouched_nets_changed $changed"
puts $report [format "untouched_length_change_um %.1f" [expr {double($change_length) / $um}]]
puts $report "unrouted_nets $unrouted"
close $report
puts "eco_apply: $kept untouched nets kept their wire length, $changed changed by [format %.1f [expr {double($change_length) / $um}]] um in all, [dict size $touched] touched nets routed again"
if {$unrouted} {
  error "eco_apply: $unrouted nets are unrouted"
}
write_db $::env(RESULTS_DIR)/$stage.odb
