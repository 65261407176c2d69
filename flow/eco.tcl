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
# swapMaster marks the cell's nets dirty in the global router, which crashes unless an incremental round is open
# (signal 11 in GlobalRouter::addDirtyNet). With the round open the repair removes the wires of 462 nets and half of
# the routed length, so this session only chooses the swaps, and flow/eco_apply.tcl makes them on the routed
# database.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp -max_passes 200 -verbose

set file [open $results/5_4_eco_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set old [dict get $masters_before [$inst getName]]
  set new [$inst getMaster]
  if {$old ne $new} {
    puts $file "[$inst getName] [$new getName]"
    incr swapped
  }
}
close $file
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "eco: the repair added or removed cells"
}
puts "eco: $swapped swaps chosen"
report_corners 5_4_eco_estimate
