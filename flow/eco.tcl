source flow/open.tcl
source flow/post_place.tcl
source flow/names.tcl
source flow/eco_edits.tcl
open_corners 5_3_detail_route.odb
puts "eco: [rename_cells_off_nets] cells renamed off the names of nets"
set block [ord::get_db_block]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_4_eco_before.spef
read_spef -corner slow $results/5_4_eco_before.spef
read_spef -corner fast $results/5_4_eco_before.spef
read_built_sdc $::env(FLOW_SDC)
report_corners 5_4_eco_before

# REPAIR
# This session only chooses the edits, and flow/eco_apply.tcl makes them on the untouched routed database. The session
# drops every net's wires and guides first, so that the repair works as it does after placement and prices the nets
# that it changes by Steiner trees. With the routes kept, rebuffering built its trees from the stored guides, and on
# the clean build of RTL e9061db it stopped on nets whose guides reach only some of their pins (RSZ-0074) or crashed.
foreach net [$block getNets] {
  $net clearGuides
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
estimate_parasitics -placement
read_spef -corner slow $results/5_4_eco_before.spef
read_spef -corner fast $results/5_4_eco_before.spef
set places_before [inst_places]
set pins_before [net_pins]
set before [instance_names]

# The edits file has no line for a removed cell, so the repair removes no buffer.
# The extracted routes of final-second broke the slew limit at SS on 75 pins by up to 54 ps, hence the slew margin.
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal -max_passes 400 -verbose
repair_timing -hold -hold_margin 5 -max_passes 400 -verbose
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal -max_passes 400 -verbose

legalize_edits $places_before $before

# EDITS
write_edits $results/5_4_eco_edits.txt $places_before $pins_before
report_corners 5_4_eco_estimate
