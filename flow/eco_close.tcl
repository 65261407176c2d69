source flow/open.tcl
source flow/post_place.tcl
source flow/names.tcl
source flow/vt_swap.tcl
set stage 5_6_eco_close
open_corners 5_5_eco_slew.odb
puts "eco_close: [rename_cells_off_nets] cells renamed off the names of nets"
set block [ord::get_db_block]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/${stage}_before.spef
read_spef -corner slow $results/${stage}_before.spef
read_spef -corner fast $results/${stage}_before.spef
read_built_sdc $::env(FLOW_SDC)
report_corners ${stage}_before

# THRESHOLD VOLTAGE
# This round only swaps cells to twins of another Vt on the routed design. Every wire stays, so the extraction above
# still holds after it and nothing is routed again. Extraction drops the router's patches from the database, so this
# session writes only the swaps, and a fresh session checks that each is a twin and makes it on the routed database.
set masters_before [dict create {*}[concat {*}[lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName]}]]]

# The resizer marks the nets of each swapped cell dirty in the global router, and crashed there (signal 11 in
# GlobalRouter::addDirtyNet) while the router was not set up. The incremental global route is opened for that alone.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
swap_threshold_voltage $::env(ECO_CLOSE_MARGIN_PS)

set swaps [open $results/${stage}_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  if {[dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $swaps "[$inst getName] [[$inst getMaster] getName]"
    incr swapped
  }
}
close $swaps
puts "eco_close: $swapped cells swapped"

# TIMING
# The resizer priced the nets of the swapped cells by its own estimate, so the extraction is read again.
read_spef -corner slow $results/${stage}_before.spef
read_spef -corner fast $results/${stage}_before.spef
report_corners ${stage}_after
foreach corner {slow fast} {
  if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0} {
    error "eco_close: hold fails at the $corner corner after the swaps"
  }
}
