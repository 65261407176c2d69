source flow/open.tcl
source flow/post_place.tcl
source flow/names.tcl
open_corners 5_3_detail_route.odb
puts "eco: [rename_cells_off_nets] cells renamed off the names of nets"
set block [ord::get_db_block]
set before [instance_names]
set_routing_layers -signal M2-M7 -clock M4-M7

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

set nets_before [net_pins]
set places_before [inst_places]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_4_eco_before.spef
read_spef -corner slow $results/5_4_eco_before.spef
read_spef -corner fast $results/5_4_eco_before.spef
read_built_sdc $::env(FLOW_SDC)
report_corners 5_4_eco_before

# REPAIR
# repair_timing estimates the nets that it changes by the incremental global router, and keeps the extracted figures
# of the others.
global_route -start_incremental
# repair_design runs without a parasitics source (EST-0027), so the few buffers that it adds see no wire until the
# final extraction. With the routed source it estimates every net from the stored guides first, and stops on some
# two-pin nets inside one gcell (RSZ-0074).
repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp -max_passes 200 -verbose
repair_timing -hold -hold_margin 8 -max_passes 400 -verbose

# Cells that the repair left alone are locked, so that legalization moves only new and resized ones.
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
source flow/connect_supplies.tcl

# ROUTING
# Wires of nets whose pins were added, removed, moved or resized are removed, and only those nets are routed again.
set places_after [inst_places]
set changed_insts {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set changed_insts $name 1
  }
}
set rerouted 0
dict for {name pins} [net_pins] {
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed_insts [lindex $pin 0]]} {
      set touched 1
      break
    }
  }
  set net [$block findNet $name]
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $changed_insts] cells new or changed, wires of $rerouted nets removed"
global_route -end_incremental -congestion_report_file $reports/5_4_congestion.rpt
# The router runs in the session that removed the wires. Started from a saved copy of this database, it ended its
# first pass with 4.5 million markers and then stopped on broken nets that the repair had not touched.
# Markers that the first detailed route left stand here as well, so the pass limit is the one that stage has.
detailed_route -output_drc $reports/5_4_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 24 -verbose 1
write_db $results/5_4_eco.odb

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_4_eco.spef
read_spef -corner slow $results/5_4_eco.spef
read_spef -corner fast $results/5_4_eco.spef
report_corners 5_4_eco
report_design_rules $reports/5_4_design_rules.rpt
