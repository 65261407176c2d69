source flow/open.tcl
source flow/vt_swap.tcl
open_stage 4_3_scan_stitch.odb $::env(FLOW_SDC)
estimate_parasitics -placement
set before [instance_names]

# SCAN ENABLE TREE
# Loads are cut into columns and rows of at most fanout pins, each group gets
# a buffer at its centre, and the buffers are grouped the same way until the
# port drives few enough.
proc build_fanout_tree {net_name fanout buffer_cell} {
  set levels 0
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  while {[llength $loads] > $fanout} {
    incr levels
    set points {}
    foreach pin $loads {
      set bounds [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend points [list [expr {([$bounds xMin] + [$bounds xMax]) / 2}] [expr {([$bounds yMin] + [$bounds yMax]) / 2}] $pin]
    }
    set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
    set columns [expr {max(1, int(round(sqrt($groups))))}]
    set per_column [expr {$fanout * (($groups + $columns - 1) / $columns)}]
    set points [lsort -integer -index 0 $points]
    for {set first 0} {$first < [llength $points]} {incr first $per_column} {
      set column [lsort -integer -index 1 [lrange $points $first [expr {$first + $per_column - 1}]]]
      for {set start 0} {$start < [llength $column]} {incr start $fanout} {
        set group [lrange $column $start [expr {$start + $fanout - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group] / 1000.0}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group] / 1000.0}]
        insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins [lmap point $group {lindex $point 2}] \
          -location [list $x $y] -buffer_name ${net_name}_tree
      }
    }
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  }
  puts "build_fanout_tree: $net_name in $levels levels, [llength $loads] loads at the root"
}

unset_dont_touch [get_nets scan_en]
build_fanout_tree scan_en $::env(SCAN_ENABLE_FANOUT) $::env(SCAN_ENABLE_BUFFER)

# CONSTANT NETS
# Modules keep their boundaries through mapping, so a constant is not propagated from one module into the next. An AND
# in u_pool of move_target_w[0], which the scheduler ties low, drove 135 mux inputs across 230 um with 1.8 ns of slew,
# and repair_design leaves constant nets alone. Each load of such a net takes a tie cell of its own, and a driver that
# is left without loads goes.
proc tie_constant_nets {} {
  set block [ord::get_db_block]
  sta::find_logic_constants
  set drivers {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set value [sta::pin_sim_logic_value $pin]
    if {($value eq "0" || $value eq "1") && ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend drivers [sta::sta_to_db_pin $pin] $value
    }
  }
  set ties 0
  set removed 0
  foreach {driver value} $drivers {
    set net [$driver getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    lassign [expr {$value ? $::env(TIEHI_CELL) : $::env(TIELO_CELL)}] tie_cell tie_pin
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr ties
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] constant_tie_$ties]
      set tie_net [odb::dbNet_create $block constant_tie_$ties]
      [$tie findITerm $tie_pin] connect $tie_net
      $iterm disconnect
      $iterm connect $tie_net
      $tie setLocation {*}[[$iterm getInst] getLocation]
      $tie setPlacementStatus PLACED
    }
    set inst [$driver getInst]
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        incr loaded
      }
    }
    if {$loaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set old [$iterm getNet]
      if {$old ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $old
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "tie_constant_nets: [expr {[llength $drivers] / 2}] constant outputs, $ties tie cells, $removed drivers removed"
}

tie_constant_nets
estimate_parasitics -placement

# DESIGN RULES AND SETUP
buffer_ports -inputs -outputs
repair_design -verbose
repair_timing -setup -verbose

# route-fifth lost 82 ps of setup at SS between the placed estimate and its extracted routes, so paths within 40 ps
# of failing here take SLVT twins.
swap_threshold_voltage 40

# Timing repair can undo some of the slew repair on high fanout nets.
repair_design -verbose

join_power_domain [instances_since $before]
connect_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/4_4_place_repair.odb
