source flow/open.tcl
source flow/post_place.tcl
source flow/names.tcl
open_corners 5_3_detail_route.odb
puts "eco: [rename_cells_off_nets] cells renamed off the names of nets"
set block [ord::get_db_block]

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_4_eco_before.spef
read_spef -corner slow $results/5_4_eco_before.spef
read_spef -corner fast $results/5_4_eco_before.spef
read_built_sdc $::env(FLOW_SDC)
report_corners 5_4_eco_before

# REPAIR
# Only threshold-voltage swaps, whose twins have the same outline and pins, so the routes stay as they are. A round
# with new buffers and resized cells rerouted its 491 changed nets in the same session, and the router stood at
# 1.7 million markers and 43 GB halfway through its first pass. Hold and slew misses need such a round and stay open.
# repair_timing estimates the nets of the swapped cells by the incremental global router, and keeps the extracted
# figures of the others.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp -max_passes 200 -verbose
global_route -end_incremental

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

set swapped 0
foreach inst [$block getInsts] {
  set old [dict get $masters_before [$inst getName]]
  set new [$inst getMaster]
  if {$old ne $new} {
    if {[shapes $old] ne [shapes $new]} {
      error "eco: [$inst getName] went from [$old getName] to [$new getName], whose outline or pins differ"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "eco: the repair added or removed cells"
}
puts "eco: $swapped cells swapped to a faster twin"
write_db $results/5_4_eco.odb

# REPORTS
# The wires are those of the extraction above.
read_spef -corner slow $results/5_4_eco_before.spef
read_spef -corner fast $results/5_4_eco_before.spef
report_corners 5_4_eco
report_design_rules $reports/5_4_design_rules.rpt
