source flow/open.tcl
source flow/post_place.tcl
open_corners 5_4_eco_repair.odb
set_routing_layers -signal M2-M7 -clock M4-M7

set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "eco_route: $unguided nets without guides"

# The router works through every gcell again and needs as much memory as the first detailed route, so the repaired
# database is a stage of its own. Markers that the first detailed route left stand here as well, so the pass limit is
# the one that stage has.
detailed_route -output_drc $reports/5_4_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 24 -verbose 1
write_db $results/5_4_eco.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_4_eco.spef
read_spef -corner slow $results/5_4_eco.spef
read_spef -corner fast $results/5_4_eco.spef
read_built_sdc $::env(FLOW_SDC)
report_corners 5_4_eco
report_design_rules $reports/5_4_design_rules.rpt
