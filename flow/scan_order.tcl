package require json
package require json::write

# The chains were stitched by location before the tree was built, so many links join registers on different leaf
# nets, and where the capturing register's clock comes later than the launching one the link needs hold buffers.
# Each chain is reordered so that the registers of one clock net follow each other, in the order that the stitch
# gave them. The head and the tail keep their places, which keeps the ports, pipe W's clamps and the rule that no
# chain ends on a synchronizer's first stage.
set block [ord::get_db_block]
set file [open $results/4_3_scan_chains.json]
set listing [json::json2dict [read $file]]
close $file

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
  }
}

proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc clock_changes {insts} {
  set changes 0
  foreach previous [lrange $insts 0 end-1] inst [lrange $insts 1 end] {
    incr changes [expr {[clock_net_name $previous] ne [clock_net_name $inst]}]
  }
  return $changes
}

# Buffers that only carried an old link drive nothing once it moves, and go.
proc remove_unloaded_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loaded 0
    foreach iterm [$net getITerms] {
      incr loaded [$iterm isInputSignal]
    }
    set driver [$net getFirstOutput]
    if {$loaded || $driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

set new_listing {}
set moved 0
set removed 0
set changes_before 0
set changes_after 0
dict for {chain names} [dict get $listing chains] {
  set insts {}
  foreach name $names {
    if {![dict exists $scan_flops $name]} {
      error "scan_order: chain $chain lists $name, which is not a scan flop of this database"
    }
    lappend insts [dict get $scan_flops $name]
  }
  set head [lindex $insts 0]
  set tail [lindex $insts end]

  set groups {}
  foreach inst [lrange $insts 1 end-1] {
    dict lappend groups [clock_net_name $inst] $inst
  }
  set tail_clock [clock_net_name $tail]
  set last {}
  if {[dict exists $groups $tail_clock]} {
    set last [dict get $groups $tail_clock]
    dict unset groups $tail_clock
  }
  set order [concat [list $head] {*}[dict values $groups] $last [list $tail]]

  incr changes_before [clock_changes $insts]
  incr changes_after [clock_changes $order]
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    set link [[$previous findITerm QN] getNet]
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old eq $link} {
      continue
    }
    $scan_input disconnect
    $scan_input connect $link
    incr moved
    incr removed [remove_unloaded_buffers $old]
  }
  lappend new_listing $chain [json::write array {*}[lmap inst $order {json::write string [string map {\\ {}} [$inst getName]]}]]
}

set file [open $results/5_1_scan_chains.json w]
puts $file [json::write object inverting true chains [json::write object {*}$new_listing]]
close $file
puts "scan_order: $moved links moved, $removed link buffers removed, clock changes along the chains $changes_before before and $changes_after after"
estimate_parasitics -placement
