source flow/open.tcl
open_stage 4_1_scan_replace.odb $::env(FLOW_SDC)

# Synthesis buffers go, so that placement and repair size the nets afresh.
remove_buffers

# The scan enable reaches every flop, and the placer's buffering strings it
# into chains. It gets its own tree after placement instead, and until then
# it is held for timing.
set_dont_touch [get_nets scan_en]
set_case_analysis 0 [get_ports scan_en]

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Placement follows wire and congestion only. In timing-driven mode the placer weighted nets by a slack taken while
# the cells still overlapped and unbuffered nets read -2.5 ns, and nearly equal netlists placed with 0.62 to 1.31
# million um of wire. Its own congestion estimate read at most 1.1 in the worst tiles while global routing overflowed
# across the band below the macros, so it judges congestion with the global router and that stage's layer adjustment.
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.15
global_placement -routability_driven -routability_use_grt -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

connect_supplies
fence_power_domain

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/4_2_place_global.odb
