source [file join [file dirname [info script]] .. flow names.tcl]
read_db $::env(DATABASE)

# Icarus rejects a cell that has the name of a net, as placement repair gives
# its tie cells. The final stage renames such cells too, and the database is
# not written back.
puts "write_netlist: [rename_cells_off_nets] cells renamed off the names of nets"

# Cells without a signal pin (taps, fill, decap) have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# PD_W MEMBERS
set block [ord::get_db_block]
set group [$block findGroup PD_W]
if {$group eq "NULL"} {
  puts "write_netlist: no group PD_W"
  exit 1
}
set file [open $::env(DOMAIN_CELLS) w]
foreach inst [$group getInsts] {
  if {[[$inst getMaster] getName] ni $physical} {
    puts $file [string map {\\ {}} [$inst getName]]
  }
}
close $file
