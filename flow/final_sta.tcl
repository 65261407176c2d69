source flow/open.tcl
source flow/post_place.tcl
set mode $::env(MODE)
open_corners 6_final.odb
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_$mode.sdc
if {$mode eq "shift"} {
  open_clock_gates
}

report_corners 6_final_$mode
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 -group_path_count 5 \
  > $reports/6_final_${mode}_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 -group_path_count 5 \
  > $reports/6_final_${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_${mode}_design_rules.rpt

# INTERFACES
# The worst path from and to each port group, against the budgets of the mode's SDC.
set file [open $reports/6_final_${mode}_ports.rpt w]
foreach group {key result s_axi} {
  set inputs [get_ports -quiet -filter "direction == input" ${group}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${group}_*]
  foreach {kind scene} {max slow min fast} {
    foreach {side ports} [list from $inputs to $outputs] {
      set path [lindex [find_timing_paths -path_delay $kind -scenes $scene -$side $ports -group_path_count 1] 0]
      if {$path eq ""} {
        puts $file [format "%-6s %-4s %-4s none" $group $side $kind]
      } else {
        puts $file [format "%-6s %-4s %-4s %8.1f ps  %s" $group $side $kind [sta::time_sta_ui [$path slack]] \
          [get_full_name [$path pin]]]
      }
    }
  }
}
close $file
