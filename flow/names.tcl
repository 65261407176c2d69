# insert_buffer gives a clock delay buffer and its output net the same name. Yosys cannot read such a netlist back,
# and OpenSTA takes the net's SPEF nodes for the cell's pins (STA-1652), so the cells are renamed before extraction.
proc rename_cells_off_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      set suffix 0
      while {[$block findInst ${name}_cell$suffix] ne "NULL" || [$block findNet ${name}_cell$suffix] ne "NULL"} {
        incr suffix
      }
      $inst rename ${name}_cell$suffix
      incr renamed
    }
  }
  return $renamed
}
