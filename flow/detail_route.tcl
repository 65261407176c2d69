source flow/open.tcl
source flow/post_place.tcl
open_corners 5_2_global_route.odb

# This build refuses the router's own layer options, so the layers are set as for global routing.
set_routing_layers -signal M2-M7 -clock M4-M7

# On the first routed database the same four markers stood from pass 8 to the last of the default 64 passes, so the
# router stops at pass 24.
detailed_route -output_drc $reports/5_3_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 24 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this check can only find nothing. It runs to show that.
check_antennas -report_file $reports/5_3_antennas.rpt

write_db $results/5_3_detail_route.odb
