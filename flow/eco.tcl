source flow/open.tcl
source flow/post_place.tcl
source flow/names.tcl
open_corners 5_3_detail_route.odb
puts "eco: [rename_cells_off_nets] cells renamed off the names of nets"
set block [ord::get_db_block]

# Each net's pins as instance and pin names, and each instance's master and place.
proc net_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $found
}

proc inst_places {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_4_eco_before.spef
read_spef -corner slow $results/5_4_eco_before.spef
read_spef -corner fast $results/5_4_eco_before.spef
read_built_sdc $::env(FLOW_SDC)
report_corners 5_4_eco_before

# REPAIR
# This session only chooses the edits, and flow/eco_apply.tcl makes them on the untouched routed database.
# swapMaster marks the cell's nets dirty in the global router, which crashes unless an incremental round is open
# (signal 11 in GlobalRouter::addDirtyNet), and with the round open the repair removes the wires of hundreds of nets.
# The parasitics of the nets that the repair changes are estimated from placement.
set_routing_layers -signal M2-M7 -clock M4-M7
set places_before [inst_places]
set pins_before [net_pins]
set before [instance_names]
global_route -start_incremental

# The extracted routes of final-second broke the slew limit at SS on 75 pins by up to 54 ps. After a timing repair in
# this session, repair_design stopped on a net whose stored guides no longer reach its pins (RSZ-0074), so it comes
# first.
repair_design -slew_margin 10 -verbose
repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp -max_passes 200 -verbose
repair_timing -hold -hold_margin 5 -max_passes 400 -verbose
repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp -max_passes 200 -verbose

# Cells that the repair left in place and size are locked, so that legalization moves only new and resized ones.
# A resized cell keeps its place, and when it was locked as well, on route-d70a an upsized inverter in u_sched was
# left overlapping its neighbour and the placement check failed.
set locked {}
dict for {name place} [inst_places] {
  set inst [$block findInst $name]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize [instances_since $before]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[llength [$block getInsts]] < [dict size $places_before]} {
  error "eco: the repair removed cells"
}

# EDITS
# One line an edit, in the order that they are made: new nets, new cells, changed cells, then the pins whose net
# changed. A name keeps its escaped brackets.
set file [open $results/5_4_eco_edits.txt w]
set new_nets 0
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name]} {
    puts $file "net $name [[$block findNet $name] getSigType]"
    incr new_nets
  }
}
set new_cells 0
set changed_cells 0
dict for {name place} [inst_places] {
  set inst [$block findInst $name]
  set group [expr {[$inst getGroup] eq "NULL" ? "-" : [[$inst getGroup] getName]}]
  if {![dict exists $places_before $name]} {
    puts $file "cell $name [join $place " "] $group"
    incr new_cells
  } elseif {[dict get $places_before $name] ne $place} {
    puts $file "change $name [join $place " "] $group"
    incr changed_cells
  }
}
set moved_pins 0
set pins_after [net_pins]
set owner {}
dict for {name pins} $pins_after {
  foreach pin $pins {
    dict set owner $pin $name
  }
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    puts $file "drop $name"
  }
  foreach pin $pins {
    if {![dict exists $owner $pin]} {
      puts $file "pin [join $pin " "] -"
      incr moved_pins
    }
  }
}
dict for {name pins} $pins_after {
  set old [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
  foreach pin $pins {
    if {$pin ni $old} {
      puts $file "pin [join $pin " "] $name"
      incr moved_pins
    }
  }
}
close $file
puts "eco: $new_nets nets, $new_cells cells, $changed_cells changed cells and $moved_pins pins chosen"
report_corners 5_4_eco_estimate
