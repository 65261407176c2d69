source flow/open.tcl
source flow/post_place.tcl
source flow/names.tcl
open_corners $::env(FINAL_INPUT)
set block [ord::get_db_block]

# FILL
# Every row is filled. The decap cells draw M1 beside their rails, which can meet the routed wires, so only plain
# fillers go in after routing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# SUPPLIES
global_connect
source flow/connect_supplies.tcl

# NAMES
puts "final: [rename_cells_off_nets] cells renamed off the names of nets"

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/6_final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the slow and the fast corner read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef

# TIMING
read_built_sdc $::env(FLOW_SDC)
report_corners 6_final
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 -group_path_count 5 \
  > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 -group_path_count 5 \
  > $reports/6_final_hold.rpt
report_design_rules $reports/6_final_design_rules.rpt
report_design_area
