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
# This session only chooses the edits, and flow/eco_apply.tcl makes them on the untouched routed database.
# swapMaster marks the cell's nets dirty in the global router, which crashes unless an incremental round is open
# (signal 11 in GlobalRouter::addDirtyNet), and with the round open the repair removes the wires of hundreds of nets.
# The parasitics of the nets that the repair changes are estimated from placement.
set_routing_layers -signal M2-M7 -clock M4-M7
set places_before [inst_places]
set pins_before [net_pins]
set before [instance_names]
global_route -start_incremental

# The extracted routes of final-second broke the slew limit at SS on 75 pins by up to 54 ps. After a timing repair in
# this session, repair_design stopped on a net whose stored guides no longer reach its pins (RSZ-0074), so it comes
# first.
repair_design -slew_margin 10 -verbose
repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp -max_passes 200 -verbose
repair_timing -hold -hold_margin 5 -max_passes 400 -verbose
repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp -max_passes 200 -verbose

legalize_edits $places_before $before

# EDITS
write_edits $results/5_4_eco_edits.txt $places_before $pins_before
report_corners 5_4_eco_estimate
