source flow/open.tcl
source flow/post_place.tcl
source flow/vt_swap.tcl
open_corners 4_5_place_detail.odb
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set before [instance_names]

# MACRO CLOCK PINS
# The tree builder gives the macros a tree of their own that reaches them well before the registers. Their clock pins
# are taken off here and hung on the register tree once it stands.
set macro_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set macro_nets [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

# CLOCK GATES
# A gate's enable is timed against the gate's own clock pin, which the tree builder puts as far ahead of the gate's
# registers as the tree below the gate is deep. Each gate is therefore split into copies that drive at most
# group_size registers each within a box of group_span um half perimeter, stand among them and get no tree below them,
# so that a gate leads its registers by its own delay alone. The gate that stops pipe W's clock stays whole, because it
# belongs to the always-on domain.
set group_size 16
set group_span 24
set w_gate [$block findInst u_pwr_ctrl.u_w_clock_gate.u_icg]

# Halves a list of pins across the longer side of their bounding box until each part holds at most size pins within
# a half perimeter of span DBU.
proc split_pins {pins size span} {
  set points {}
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    lappend points [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $pins] <= 1 || ([llength $pins] <= $size && $width + $height <= $span)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 $half-1] $size $span] [split_pins [lrange $sorted $half end] $size $span]]
}

proc centre_of {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

set gate_nets {}
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate eq $w_gate} {
    continue
  }
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set index 0
  foreach part [split_pins $sinks $group_size [expr {round($group_span * [$block getDbUnitsPerMicron])}]] {
    if {$index == 0} {
      set copy $gate
      set copy_net $net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      set copy_net [odb::dbNet_create $block "[$net getName]_copy_$index"]
      $copy_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      if {[$gate getGroup] ne "NULL"} {
        [$gate getGroup] addInst $copy
      }
      foreach sink $part {
        $sink disconnect
        $sink connect $copy_net
      }
      incr copies
    }
    set drive [expr {[llength $part] <= 6 ? 2 : [llength $part] <= 12 ? 3 : 4}]
    $copy swapMaster [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_L]
    $copy setLocation {*}[centre_of $part]
    $copy setPlacementStatus PLACED
    lappend gate_nets [$copy_net getName]
    incr index
  }
}
puts "cts: $copies gate copies, [llength $gate_nets] gated nets left without a tree"

# CLOCK TREE
set tree_buffer BUFx12_ASAP7_75t_L

# set_cts_config -skip_nets cannot be used here, as its own loop over the nets does not run in this build.
foreach name $gate_nets {
  cts::set_skip_clock_nets [$block findNet $name]
}

# The gates count as macros to the tree builder, which by default groups four of them over up to 176 um. Its own
# latency balancing is left out, since it works from estimates and left subtrees up to 140 ps apart at the slow
# corner. The section SKEW below balances on the timer's figures instead.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $tree_buffer -root_buf BUFx16f_ASAP7_75t_L \
  -macro_clustering_size 8 -macro_clustering_max_diameter 40 -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PIPE W'S GATE
# Pipe W's registers sit behind two gates and the longest wires of the tree, and come out 140 ps after the others. Its
# gate is therefore fed from the first level of the tree, the net that the root buffer drives.
set w_clock_pin [$w_gate findITerm CLK]
set net [$w_clock_pin getNet]
while {1} {
  set input [[[$net getFirstOutput] getInst] findITerm A]
  if {[llength [[$input getNet] getBTerms]]} {
    break
  }
  set net [$input getNet]
}
$w_clock_pin disconnect
$w_clock_pin connect $net
puts "cts: pipe W's gate moved to [$net getName]"
estimate_parasitics -placement

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pin, fed from the input net of the nearest leaf buffer that
# clocks registers, so that it sits at the registers' depth and adds no load to a leaf net.
proc tree_buffers {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match BUF* [$master getName]]} {
        lappend found $inst
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

proc clocks_registers {buffer} {
  foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && [$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set macro_buffer_count 0
dict for {name root} $macro_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach buffer [tree_buffers [$block findNet $root]] {
    if {![clocks_registers $buffer]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer under $root for $name"
  }
  set feed [[[$nearest findITerm A] getNet] getName]
  incr macro_buffer_count
  set macro_box [$inst getBBox]
  set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
  set x [expr {$pin_x + $side * 3000}]
  set buffer_name macro_clock_buffer_$macro_buffer_count
  set buffer [odb::dbInst_create $block [$nearest getMaster] $buffer_name]
  set net [odb::dbNet_create $block macro_clock_$macro_buffer_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $feed]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x [expr {$pin_y - 500}]
  $buffer setPlacementStatus PLACED
  puts "cts: $name hung on $feed beside [$nearest getName] by $buffer_name"
}
estimate_parasitics -placement

# GATES ON THE TREE
# The tree builder hangs gate copies straight on its upper nets, and on cts-seventh two of them fed 25 copies each
# across the die, with up to 283 ps of slew at the copies' clock pins at TT. Each tree net with more than
# gate_fanout copies feeds them in parts of that many within gate_span um, each through a buffer of its own.
set gate_fanout 8
set gate_span 40
set gate_feeds 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    }
  }
  if {[llength $gates] <= $gate_fanout} {
    continue
  }
  foreach part [split_pins $gates $gate_fanout [expr {round($gate_span * [$block getDbUnitsPerMicron])}]] {
    lassign [centre_of $part] x y
    set pins [lmap iterm $part {get_pins [string map {\\ {}} [[$iterm getInst] getName]]/CLK}]
    insert_buffer -buffer_cell $tree_buffer -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name gate_feed
    incr gate_feeds
  }
}
puts "cts: $gate_feeds buffers feed gate copies"
estimate_parasitics -placement

# CLOCK ARRIVALS
# The mean clock arrival at the slow corner, over every fourth register of a clock, or of those whose names start with
# a prefix.
proc mean_arrival {clock {prefix ""}} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  set index 0
  foreach pin [all_registers -edge_triggered -clock [get_clocks $clock] -clock_pins] {
    if {![string match "$prefix*" [get_full_name $pin]] || [incr index] % 4} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrivals $clock slow]} {
      set sum [expr {$sum + [dict get $arrivals $clock slow]}]
      incr count
    }
  }
  return [expr {1e12 * $sum / $count}]
}

# Buffers go in at the root of a subtree while its registers stay earlier than clk's mean by more than half a
# buffer's delay. The first buffer can speed up the root's driver, so the step is taken from later ones.
proc delay_subtree {net_name clock prefix master} {
  set block [ord::get_db_block]
  set um [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver ne "NULL"} {
    set x [[[$driver getInst] getBBox] xMin]
    set y [[[$driver getInst] getBBox] yMin]
  } else {
    set port_box [[[$block findNet $net_name] get1stBTerm] getBBox]
    set x [$port_box xMin]
    set y [$port_box yMin]
  }
  set added 0
  set step 0.0
  set early [expr {[mean_arrival clk] - [mean_arrival $clock $prefix]}]
  while {$early > $step / 2 && $added < 60} {
    set count [expr {$step > 0 ? max(1, int(0.7 * $early / $step)) : 1}]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [insert_buffer -buffer_cell $master -net [get_nets $net_name] -buffer_name ${net_name}_delay \
        -net_name ${net_name}_delay -location [list [expr {$x * $um}] [expr {$y * $um}]]]
      [[[$block findInst [get_full_name $buffer]] getFirstOutput] getNet] setSigType CLOCK
      incr added
    }
    estimate_parasitics -placement
    set now [expr {[mean_arrival clk] - [mean_arrival $clock $prefix]}]
    if {$added > 1 && $early - $now > 0} {
      set step [expr {($early - $now) / $count}]
    }
    set early $now
  }
  puts [format "cts: %d buffers at the root of %s, %s%s now %.1f ps from the mean of clk" $added $net_name $clock \
    [expr {$prefix eq "" ? "" : " $prefix"}] [expr {-$early}]]
}

# aclk is clk divided by two outside the block, and its registers are timed against clk's in one core period. Its own
# tree is small, so it is brought to clk's mean arrival by a chain at its root.
delay_subtree aclk aclk "" $tree_buffer

# SKEW
# The unbalanced tree leaves groups of registers up to 130 ps apart at the slow corner. Each cell that drives register
# or macro clock pins is brought towards a common target, the 90th percentile of the arrivals, by a chain of buffers:
# in front of its clock input when it drives only such pins, so that a gate keeps its lead on its registers, and in
# front of those pins otherwise. The first pass stays short of the target, and the later ones measure again and close
# the rest.
proc clock_groups {} {
  set groups {}
  set pins {}
  foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach pin [dict values $pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict size $arrivals] != 1} {
      continue
    }
    dict lappend groups $driver [list $iterm [expr {1e12 * [dict get [lindex [dict values $arrivals] 0] slow]}]]
  }
  return $groups
}

proc balance_skew {input_buffer sink_buffer step share macro_lead hoist {target ""}} {
  set block [ord::get_db_block]
  set um [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  sta::worst_slack_cmd max
  set groups [clock_groups]
  set all [lsort -real [concat {*}[lmap sinks [dict values $groups] {lmap sink $sinks {lindex $sink 1}}]]]
  if {$target eq ""} {
    set target [lindex $all [expr {int(0.9 * [llength $all])}]]
  }
  set added 0
  set hoisted 0
  set moves {}
  set pending {}
  dict for {driver sinks} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set sink_terms [lmap sink $sinks {lindex $sink 0}]
    set goal [expr {[[[[lindex $sink_terms 0] getInst] getMaster] isBlock] ? $target - $macro_lead : $target}]
    set count [expr {int($share * ($goal - $mean) / $step)}]
    set inst [$driver getInst]
    set net [$driver getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set only_sinks [expr {$loads == [llength $sink_terms] && [llength [$net getBTerms]] == 0
                          && [$inst getFirstOutput] eq $driver}]
    set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]

    # A group later than the target by more than a step is fed one level higher in the tree, unless that net already
    # has hoist_loads loads. Without the limit, late gate copies climbed back past their feed buffers, and one tree
    # net drove 37 of them with 565 ps of slew at the slow corner.
    if {$hoist && $only_sinks && $goal - $mean < -$step && $input ne "NULL"} {
      set parent [[$input getNet] getFirstOutput]
      if {$parent ne "NULL" && [[$parent getInst] findITerm A] ne "NULL"} {
        set higher [[[$parent getInst] findITerm A] getNet]
        set higher_loads [expr {[dict exists $pending $higher] ? [dict get $pending $higher] : 0}]
        foreach iterm [$higher getITerms] {
          incr higher_loads [$iterm isInputSignal]
        }
        if {$higher_loads < $::hoist_loads} {
          lappend moves $input $higher
          dict incr pending $higher
        }
      }
      continue
    }
    if {$count <= 0} {
      continue
    }
    if {$only_sinks} {
      set branch [list $input]
      set buffer $input_buffer
    } else {
      set branch $sink_terms
      set buffer $sink_buffer
    }
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([[$inst getBBox] xMin], [$core xMin])}]
    set y [expr {max([[$inst getBBox] yMin], [$core yMin])}]
    set pins [lmap iterm $branch {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set branch_net [[lindex $branch 0] getNet]
    for {set i 0} {$i < $count} {incr i} {
      set new [insert_buffer -buffer_cell $buffer -net [get_nets [$branch_net getName]] -load_pins $pins \
        -buffer_name clock_delay -net_name clock_delay -location [list [expr {$x * $um}] [expr {$y * $um}]]]
      set branch_net [[[$block findInst [get_full_name $new]] getFirstOutput] getNet]
      $branch_net setSigType CLOCK
      incr added
    }
  }

  # The moves wait until every buffer is in, since insert_buffer stops on the parasitics that a move leaves invalid
  # (EST-0104), and estimating them again after each move costs a pass over the whole design.
  foreach {input higher} $moves {
    $input disconnect
    $input connect $higher
    incr hoisted
  }
  estimate_parasitics -placement
  puts [format "balance_skew: %d buffers and %d groups fed higher, towards %.1f ps" $added $hoisted $target]
  return $target
}

# The macros' inputs need 50 ps of hold, and their clocks run late at the fast corner where wires weigh more, so they
# are clocked 60 ps ahead of the registers at the slow corner.
#
# The target stays that of the first pass. Taken afresh, it rose from 366 to 408 ps between the second and the third
# pass of the first tree on the RTL with registered enables, and the third pass then added 6,700 buffers.
set hoist_loads $gate_fanout
set target [balance_skew BUFx4_ASAP7_75t_L $tree_buffer 18.0 0.7 60.0 1]
balance_skew BUFx4_ASAP7_75t_L $tree_buffer 18.0 1.0 60.0 1 $target
balance_skew BUFx4_ASAP7_75t_L $tree_buffer 18.0 1.0 60.0 0 $target

# SCAN ORDER
source flow/scan_order.tcl

# LEGALIZATION
legalize [instances_since $before]
estimate_parasitics -placement
write_db $results/5_1_cts_tree.odb

# TREE QUALITY
# Hold buffers and the skew between launch and capture clocks on the worst paths say how well a tree serves the
# registers. OpenSTA's skew is the launch clock's latency less the capture clock's, so a negative skew on a hold path
# means that the capture clock comes later.
proc report_tree_quality {name {hold_buffers ""}} {
  set file [open $::env(REPORTS_DIR)/${name}_tree_quality.rpt w]
  if {$hold_buffers ne ""} {
    puts $file "hold_buffers $hold_buffers"
  }
  foreach {corner delay} {fast min slow max} {
    set paths [find_timing_paths -path_delay $delay -scenes [sta::find_scene $corner] -group_path_count 500 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "report_tree_quality: no $delay paths at $corner"
    }
    set skews [lsort -real [lmap path $paths {expr {1e12 * [$path clk_skew]}}]]
    set sum [tcl::mathop::+ {*}$skews]
    puts $file [format "%s %s paths %d skew_mean_ps %.1f skew_min_ps %.1f skew_max_ps %.1f" $corner $delay \
      [llength $skews] [expr {$sum / [llength $skews]}] [lindex $skews 0] [lindex $skews end]]
  }
  close $file
  set file [open $::env(REPORTS_DIR)/${name}_tree_quality.rpt]
  puts -nonewline [read $file]
  close $file
}

# TIMING REPAIR
# The gate copies load their enable nets, which placement repaired for one gate each.
read_built_sdc $::env(FLOW_SDC)
repair_design -verbose

report_corners 5_1_cts_tree
repair_timing -setup -setup_margin 0 -verbose
swap_threshold_voltage 20
report_tree_quality 5_1_cts_before_hold

# With 10 ps of margin here, the extracted routes of final-second still missed hold by up to 9.8 ps at FF.
#
# Scan links take 10 ps. A link joins two neighbouring registers by a few microns of wire, so its data path has
# none of the estimate error behind the 20 ps. Under the OCV derates a link between registers of one leaf net has
# 10 to 20 ps of hold slack, and with the 20 ps margin on cts-tenth 3,281 of the 5,636 hold buffers fed scan inputs.
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SI"]
set before_hold [instance_names]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin 20 -verbose
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin 10 -verbose
set hold_buffers [llength [instances_since $before_hold]]
legalize [instances_since $before]
source flow/connect_supplies.tcl

write_db $results/5_1_cts.odb

# REPORTS
estimate_parasitics -placement
report_corners 5_1_cts
report_tree_quality 5_1_cts $hold_buffers
report_clock_skew
report_design_rules
