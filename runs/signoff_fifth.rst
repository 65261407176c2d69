Sign-off of route-fifth, the bump map and an ECO with new cells
===============================================================

These runs take route-fifth, the routed rebuild recorded in "Full sign-off of
final-third and a rebuild for the routing, IR and clock misses" (RTL 65b3fee,
``CONTEXTS`` 14), through the ECO's threshold-voltage swaps, fill, extraction
and the stream, and then through a full sign-off run. Two misses were then
worked on that database: the drop on VSS by the bump map, and the hold and slew
misses by an ECO round that adds cells. The tree and global-route stages also
gained the SLVT swaps and the tree-quality report, which were tried on the tree
database of cts-seventh.

ECO, fill and stream of route-fifth
-----------------------------------

``make eco final gds`` ran on route-fifth with the tree stage of that build.
The ECO stage's extraction read, on the flow's SDC::

    slow setup_wns_ps -74.7 setup_tns_ps -18289.6 hold_wns_ps 10.1 hold_tns_ps 0.0
    fast setup_wns_ps 115.9 setup_tns_ps 0.0 hold_wns_ps -10.9 hold_tns_ps -192.5

and after 265 swaps to SLVT twins::

    slow setup_wns_ps -54.7 setup_tns_ps -1980.7 hold_wns_ps 10.1 hold_tns_ps 0.0
    eco_apply: 265 cells swapped to a faster twin, routes unchanged (73020 11544239 nets and dbu)

Route-fifth starts 20.8 ps worse than final-third did after its swaps. The
worst endpoints are enables of gate copies, which the span split made more
numerous ("Full sign-off of final-third and a rebuild for the routing, IR and
clock misses"). The run record "Late decisions on clock-gate enables, and the
steady-state throughput" groups the 798 failing endpoints by gate and traces
them to late decisions in the RTL.

Full sign-off on route-fifth (signoff-fifth)
--------------------------------------------

``signoff run signoff/pcl_slice.toml -D build=FOLDER -j 6 --record`` took 90
minutes beside other work::

    SIGNOFF FAIL pcl_slice (not signed off): 22 passed; failed: routing; open: ir, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failure is the pending row of routing, under which nothing failed any
more. The row has been removed.

.. list-table:: signoff-fifth against signoff-fourth
   :header-rows: 1

   * - Check
     - signoff-fourth (final-third)
     - signoff-fifth (route-fifth)
   * - routing
     - 4 M4 markers
     - pass, no marker
   * - ir, VSS
     - 4.3257% (30.3 mV at ``u_pipe_a.g_node_bank[0]``)
     - 2.456% (17.2 mV at PD_W's north edge)
   * - clocks, pin slew at TT
     - 171.91 ps on 1,064 of 11,323 pins
     - 62.364 ps on 2 pins
   * - clocks, port skew at SS
     - pass
     - 50.4 ps against 47.15 ps on 2 of 286 port registers
   * - slack, setup SS
     - -8.717 ps on 10 endpoints
     - -54.706 ps on 135 endpoints (func), -30.0 ps on 29 (func_woff)
   * - slack, hold
     - -10.182 ps
     - -10.885 ps at FF on 45 endpoints, -1.7 ps at TT on 3
   * - electrical
     - 75 pins at SS
     - 80 at SS, 70 at TT, 78 at FF, worst 0.418 ns at gate copies' ``SE``
   * - power
     - 105.944 mW
     - 113.953 mW
   * - signal wire
     - 839,515 um
     - 859,756 um

The worst slew pins are the scan-enable pins of u_pool's best-match gate
copies. Placement builds the scan-enable tree before the clock tree, and the
tree stage then hangs the new gate copies on the leaf nets of the original
gates, far from where those nets were buffered. The clock-pin slew misses sit
on pipe W's memory port registers, and so do the two port registers over the
skew limit.

Bump map (ir-trial-b, ir-trial-c)
---------------------------------

The drop map of signoff-fifth peaks over PD_W, whose four bump sites all carry
VDD_W, so that pipe W's ground current leaves the region through the VSS
bridges. The M9 straps of both nets run under every site, so a site changes
its net in the sources alone and the layout stays. We gave the two VDD sites
beside PD_W's own in its rows to VSS, which leaves 9 sites on VSS and 5 on VDD,
and ran ``signoff run --only ir`` on route-fifth with each map in a checkout
of its own.

- ir-trial-b, sources written by hand: the first attempt stopped on a point
  at x = 260.036 um, where the VSS strap under the east site ends at PD_W's
  edge (``lies on no wire of VSS``). Without the points of that strap the
  check passed all three nets.
- ir-trial-c, sources written by ``flow/ir_grid.py`` from the new rule in
  ``flow/floorplan_common.py``, which keeps only points on the net's wires
  (64 points on VSS).

.. list-table:: Sign-off drop on route-fifth at 113.95 mW
   :header-rows: 1

   * - Net
     - signoff-fifth, checkerboard
     - ir-trial-c, VSS beside PD_W
   * - VDD
     - pass
     - 1.7696% (12.4 mV)
   * - VDD_W
     - pass
     - 0.7743% (5.42 mV)
   * - VSS
     - 2.456% (17.2 mV)
     - 2.0244% (14.2 mV at ``u_pipe_w.g_node_bank[2]``)

The limit is 2.4% on each net. The ir row has left signoff/pending. A
full sign-off run with the new sources has not run yet.

Tree report and SLVT swaps (cts-seventh probe)
----------------------------------------------

The tree stage now writes the hold buffers that its repair adds and the clock
skew on the worst paths, before and after hold repair. We ran the report and
the new swap step in a probe on the tree database of cts-seventh, with
placement estimates::

    hold_buffers 7021
    fast min paths 737 skew_mean_ps -71.0 skew_min_ps -232.4 skew_max_ps 0.0
    slow max paths 839 skew_mean_ps 26.9 skew_min_ps -296.0 skew_max_ps 173.3
    swap_threshold_voltage: SLVT on 639 of 72233 cells, 0.9%

The hold count is the stage's own from cts-seventh. On the worst hold paths the
capture clock comes 71 ps later than the launch clock on average, which is
what the hold buffers pay for. The swap at a 20 ps margin barely moved setup
there (TNS -2,173 to -2,074 ps), because the failing paths end at gate enables
behind the key port and pipe W's return register.

ECO with new cells (eco-cells-first)
------------------------------------

Hold at FF and the slew misses need new or resized cells. The earlier rounds
repaired and routed in one session, and the repair's estimates removed the
wires of hundreds of nets, after which the router stood at millions of
markers ("Full sign-off of the rebuild and the first ECO round"). The stage now
works as the swaps do. The first session (``flow/eco.tcl``) repairs on the
extracted routes, legalizes the new and resized cells with every other cell
locked, and writes its edits to ``5_4_eco_edits.txt``. The second
(``flow/eco_apply.tcl``) reads the untouched routed database, makes the edits,
removes the wires of the nets whose pins changed, routes those nets globally
and in detail, and stops if any other net changed its wire length.

The first session on route-fifth chose::

    eco: 126 nets, 126 cells, 296 changed cells and 512 pins chosen
    slow setup_wns_ps -54.7 setup_tns_ps -1849.9 hold_wns_ps 10.1 hold_tns_ps 0.0
    fast setup_wns_ps 115.9 setup_tns_ps 0.0 hold_wns_ps 5.0 hold_tns_ps 0.0

The 296 changed cells were all swaps to SLVT twins. The 126 new cells are
hold buffers and slew buffers, and FF hold read +5.0 ps on their estimates
against -10.9 ps before. Its first attempt stopped in ``repair_design`` on a
net whose guides no longer reached its pins (RSZ-0074), after a timing repair
in the same session. The slew repair now comes first.

The second session removed the wires of 122 nets and routed 248 again. Three
attempts of the router stopped in its first pass, each on scan pins of
untouched flops that had no access point::

    [ERROR DRT-1231] Pin u_pool.g_context\[7\].packet0\[108\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_pipe_w.mem_key0\[44\]$_DFF_P_/SI does not have access point

None of the three flops stands near a new cell, and ``pin_access`` over the
whole block beforehand did not help. The incremental global route moved the
guides of no untouched net, so that is not the cause either. The Makefile now
collects such pins from the log, and the stage runs again with their nets
rerouted too, up to three times. With the three pins listed, the router passed
its first pass with 816 markers, against 54,617 after the first pass of the
full route and 1,723,981 in the earlier ECO round, at 35 GB. The next passes
left 125 and 94 markers, and the fourth stood at 53 when this record was
written, about 10 to 20 minutes a pass. So the round has not ended, and its
last markers, the check of the untouched wires and its timing are not known.
