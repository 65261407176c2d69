source flow/open.tcl
source flow/names.tcl
set stage 5_6_eco_close
read_db $results/5_5_eco_slew.odb
set block [ord::get_db_block]
puts "eco_close_apply: [rename_cells_off_nets] cells renamed off the names of nets"

proc shape {master} {
  set found [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $found
}

# SWAPS
# The swaps file holds escaped brackets, which a Tcl list read strips, so its lines are split on spaces.
set file [open $results/${stage}_swaps.txt]
set lines [split [string trim [read $file]] \n]
close $file
set swapped 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_close_apply: no cell $name or no master $master_name"
  }
  if {[shape [$inst getMaster]] ne [shape $master]} {
    error "eco_close_apply: $master_name is not a twin of [[$inst getMaster] getName] on $name"
  }
  $inst swapMaster $master
  incr swapped
}
puts "eco_close_apply: $swapped cells swapped"

write_db $results/${stage}.odb
