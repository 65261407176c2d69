source flow/open.tcl
source flow/post_place.tcl
source flow/names.tcl
source flow/eco_edits.tcl
set stage 5_5_eco_slew
open_corners 5_4_eco.odb
puts "eco_slew: [rename_cells_off_nets] cells renamed off the names of nets"
set block [ord::get_db_block]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/${stage}_before.spef
read_spef -corner slow $results/${stage}_before.spef
read_spef -corner fast $results/${stage}_before.spef
read_built_sdc $::env(FLOW_SDC)
report_corners ${stage}_before

# SLOW NETS
# The first round's design repair judged the nets that it built by their estimate. On route-d70a it joined the
# scan-enable pins of 35 clock-gate copies and registers, spread over 70 by 34 um, into one new net, which reached
# 0.51 ns of slew once routed. Here the extracted slew is read against the cells' limit less a margin, and the loads
# of each net that breaks it are split into groups, each driven by a buffer of its own.
set limit_ps [expr {$::env(ECO_SLEW_LIMIT_PS) * (100 - $::env(ECO_SLEW_MARGIN_PCT)) / 100.0}]
set_max_transition $limit_ps [current_design]
set report $reports/${stage}_slew_before.rpt
report_check_types -max_slew -violators > $report

proc slow_pins {report} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "eco_slew: unparsed line in $report: $line"
    }
    dict set pins $name 1
  }
  return [dict keys $pins]
}

set nets {}
foreach name [slow_pins $report] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "eco_slew: the pin $name of the slew report is not found"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] ne "SIGNAL"} {
    error "eco_slew: $name breaks the slew limit on the [$net getSigType] net [$net getName]"
  }
  dict set nets [$net getName] 1
}
puts "eco_slew: [dict size $nets] nets over $limit_ps ps"

# SPLITS
# The loads are halved across the longer side of their bounding box until each group holds at most size pins within
# a half perimeter of span.
proc split_loads {iterms size span} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= 1 || ([llength $points] <= $size && $width + $height <= $span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $size $span] [split_loads [lrange $sorted $half end] $size $span]]
}

# ROUTES
# As in the first round, this session drops the wires and guides of its copy, so that the splits and the repair below
# price the nets that they change by Steiner trees.
foreach net [$block getNets] {
  $net clearGuides
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
estimate_parasitics -placement
read_spef -corner slow $results/${stage}_before.spef
read_spef -corner fast $results/${stage}_before.spef
set places_before [inst_places]
set pins_before [net_pins]
set before [instance_names]

set um [$block getDbUnitsPerMicron]
set span [expr {int($::env(ECO_SLEW_SPAN_UM) * $um)}]

# Each level buffers the groups of the net's loads, and the next level groups those buffers, until the loads left on
# the net make one group or cannot be grouped further.
set buffers 0
set left 0
foreach name [dict keys $nets] {
  set levels 0
  while {$levels < 4} {
    set loads [lmap iterm [[$block findNet $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    set groups [split_loads $loads $::env(ECO_SLEW_FANOUT) $span]
    if {[llength $groups] < 2 || [llength $groups] == [llength $loads]} {
      break
    }
    set sta_net [get_nets $name]
    set sta_pins {}
    foreach pin [get_pins -of_objects $sta_net] {
      dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group] / double($um)}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group] / double($um)}]
      set pins [lmap point $group {dict get $sta_pins [lindex $point 0]}]
      insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $sta_net -load_pins $pins -location [list $x $y] \
        -buffer_name ${name}_split
      incr buffers
    }
    incr levels
  }
  if {$levels} {
    puts "eco_slew: $name buffered in $levels levels, [llength $loads] loads left at its driver"
  } else {
    puts "eco_slew: $name left as it is, since its [llength $loads] loads make one group"
    incr left
  }
}
puts "eco_slew: $buffers buffers inserted, $left nets left as they were"

# TIMING
# On the clean build of RTL e9061db the first round's estimate read setup 34.6 ps better than the extraction after it,
# hence the margin. The repair removes no buffer, since the edits file has no line for a removed cell.
repair_timing -setup -setup_margin 30 -skip_last_gasp -skip_buffer_removal -max_passes 400 -verbose
repair_timing -hold -hold_margin 5 -max_passes 400 -verbose
repair_timing -setup -setup_margin 30 -skip_last_gasp -skip_buffer_removal -max_passes 400 -verbose

legalize_edits $places_before $before

# EDITS
write_edits $results/${stage}_edits.txt $places_before $pins_before
report_check_types -max_slew -violators > $reports/${stage}_slew_estimate.rpt
report_corners ${stage}_estimate
