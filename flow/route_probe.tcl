source flow/open.tcl
source flow/post_place.tcl
open_corners $::env(PROBE_DB)

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
pin_access
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/route_probe_congestion.rpt -verbose
write_db $results/route_probe.odb
