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

# Cells that the edits left in place and size are locked, so that legalization moves only new and resized ones.
# A resized cell keeps its place, and when it was locked as well, on route-d70a an upsized inverter in u_sched was
# left overlapping its neighbour and the placement check failed.
proc legalize_edits {places_before names_before} {
  set block [ord::get_db_block]
  set locked {}
  dict for {name place} [inst_places] {
    set inst [$block findInst $name]
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize [instances_since $names_before]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[llength [$block getInsts]] < [dict size $places_before]} {
    error "eco: the edits removed cells"
  }
}

# One line an edit, in the order that they are made: new nets, new cells, changed cells, then the pins whose net
# changed. A name keeps its escaped brackets.
proc write_edits {path places_before pins_before} {
  set block [ord::get_db_block]
  set file [open $path w]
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
}
