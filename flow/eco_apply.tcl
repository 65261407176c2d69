source flow/names.tcl
read_db $::env(RESULTS_DIR)/5_3_detail_route.odb
set block [ord::get_db_block]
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

proc wire_total {} {
  set nets 0
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr nets
      incr length [$wire length]
    }
  }
  return [list $nets $length]
}
set wires_before [wire_total]

# SWAPS
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set swapped 0
foreach line [split [string trim [read $file]] \n] {
  # split keeps the escaped brackets of a name, which lassign would strip
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: no cell $name or master $master_name"
  }
  if {[shapes [$inst getMaster]] ne [shapes $master]} {
    error "eco_apply: $name would go from [[$inst getMaster] getName] to $master_name, whose outline or pins differ"
  }
  $inst swapMaster $master
  incr swapped
}
close $file

if {[wire_total] ne $wires_before} {
  error "eco_apply: the routed nets and their length went from $wires_before to [wire_total]"
}
puts "eco_apply: $swapped cells swapped to a faster twin, routes unchanged ($wires_before nets and dbu)"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
