Layout of the current RTL (cts-d70a to route-d70a)
===================================================

This record takes place-d70a ("Placement for wire and congestion") through
the tree, global and detailed routing. The build is of RTL 2327c74 at the
flow of e963179, in one build folder: placement at 4 threads, the tree and
global routing at 8 and detailed routing at 12.

Tree
----

The tree stage took 13 minutes. Its balancing passes added 1,392 buffers
(2,336 in cts-tenth), and the scan order left 2,778 clock changes along the
chains against 3,876::

    balance_skew: 630 buffers and 9 groups fed higher, towards 347.2 ps
    balance_skew: 681 buffers and 4 groups fed higher, towards 347.2 ps
    balance_skew: 81 buffers and 0 groups fed higher, towards 347.2 ps
    scan_order: 9216 links moved, 2 link buffers removed, clock changes along the chains 9454 before and 2778 after

Hold repair inserted 1,763 buffers with 20 ps of margin on every endpoint but
the scan inputs, and 592 more for the scan inputs at 10 ps::

    hold_buffers 2355
    fast min paths 737 skew_mean_ps -71.8 skew_min_ps -236.2 skew_max_ps 0.0
    slow setup_wns_ps 17.8 setup_tns_ps 0.0 hold_wns_ps 13.1 hold_tns_ps 0.0
    fast setup_wns_ps 236.5 setup_tns_ps 0.0 hold_wns_ps 2.6 hold_tns_ps 0.0

Global routing
--------------

The global-route stage took 8.6 minutes. The router cleared its overflow in
the fourth of its extra iterations and used 991,565 um of wire, against
1,603,003 um and 120 units of overflow left in grt-tenth::

    Total          5083661       1412498           27.79%             0 /  0 /  0

Design repair then inserted 196 buffers for 116 slew violations. On the
estimates of these routes setup met at SS and hold missed by up to 27.5 ps at
SS and 19.4 ps at FF on a few endpoints::

    slow setup_wns_ps 22.1 setup_tns_ps 0.0 hold_wns_ps -27.5 hold_tns_ps -28.0
    fast setup_wns_ps 241.5 setup_tns_ps 0.0 hold_wns_ps -19.4 hold_tns_ps -157.5

The stage repairs no timing, so these go to the ECO on the extracted routes.

Detailed routing
----------------

``make route`` at 12 threads took 1 hour 55 minutes and ended with no marker
in its seventeenth pass, at 35.0 GB of peak memory. The first pass left 69,228
markers, and the last hundreds stood at the foot of the channel between the
fourth and fifth macro columns (x 100 to 140 um, y 40 to 60 um), on M2 among
the scheduler's cells, which the route probe of place-d70a had shown as the
busiest place::

    [INFO DRT-0199]   Number of violations = 69228.
    [INFO DRT-0199]   Number of violations = 24572.
    [INFO DRT-0199]   Number of violations = 1211.
    [INFO DRT-0199]   Number of violations = 164.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 839150 um.

.. list-table:: Routed wire by layer (route-d70a)
   :header-rows: 1

   * - Layer
     - Wire (um)
   * - M2
     - 141,384
   * - M3
     - 264,865
   * - M4
     - 223,963
   * - M5
     - 100,596
   * - M6
     - 104,468
   * - M7
     - 3,872

Final stage and sign-off without the ECO
----------------------------------------

The ECO did not give a database in time for this sign-off (see below), so the
final stage filled and extracted route-d70a directly
(``FINAL_INPUT=5_3_detail_route.odb``, final-d70a). Its extraction read setup
-34.7 ps at SS and hold -21.9 ps at SS and -15.7 ps at FF with the flow SDC.

``signoff run signoff/pcl_slice.toml -j 6 --record`` took 32 minutes::

    SIGNOFF FAIL pcl_slice (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check failed on its pending row alone, since nothing under it
failed any more::

    slew/func/TT pass 51.528 ps (at most 60), u_pipe_w.mem_select_address$_DFF_P_/CLK; 0 of 11325 pins over
    port_skew/func/SS/clk pass 0.026522 ns (at most 0.04715), u_pipe_w.mem_key0[20]$_DFF_P_/CLK at 0.3505, mean 0.324; 0 of 288 port registers over
    fail pending/*: nothing fails under the pending row pcl_slice:clocks: remove the row

.. list-table:: signoff-d70a against signoff-fifth
   :header-rows: 1

   * - Check
     - signoff-fifth (route-fifth, RTL 65b3fee)
     - signoff-d70a (final-d70a, RTL 2327c74)
   * - setup at SS, func
     - -54.7 ps on 135 endpoints
     - -34.7 ps on 368 endpoints
   * - hold at FF
     - -10.9 ps on 45 endpoints
     - -15.9 ps on 13 endpoints
   * - hold at SS
     - met
     - -22.0 ps on 4 endpoints
   * - slew, pins over at SS / TT / FF
     - 80 / 70 / 78
     - 27 / 28 / 43
   * - clock-pin slew at TT
     - 62.4 ps, 2 pins over
     - 51.5 ps, none over
   * - port skew of ``clk`` at SS
     - 50.4 ps against 47.15 ps
     - 26.5 ps
   * - IR drop, VDD / VDD_W / VSS
     - 1.77% / 0.77% / 2.02% (ir-trial-c)
     - 1.62% / 0.86% / 2.09% at 116.93 mW
   * - routed wire
     - 859,756 um
     - 839,150 um

The setup misses run from ``u_sched``'s live flags into ``u_pool``'s
best-match registers, and the hold misses from ``scan_in[1]`` and
``key_data`` into their first registers and from ``u_csr``'s load data into a
macro. The ECO chose edits for all of them on these extracted routes (below).
The slew misses are again at the scan-enable pins of ``u_pool``'s best-match
gate copies, worst 0.375 ns at FF against 0.32 ns.

The project's own checks on final-d70a: ``make check-vt`` passed at 2.1%
SLVT, ``make check-domain`` and the floorplan check (85 items) passed, and
the scan shift simulation shifted all 8 chains (``SCAN SHIFT PASS``, 4,106
cycles), the four-state run passed (``XPROP PASS``, 400 results), and the
power-down simulation passed all five phases (recorded in "Power-down
simulation on the final netlist of final-third").

ECO
---

The ECO stage chose its edits on the extraction of route-d70a::

    eco: 73 nets, 73 cells, 172 changed cells and 573 pins chosen
    slow setup_wns_ps 5.0 setup_tns_ps 0.0 hold_wns_ps 6.4 hold_tns_ps 0.0
    fast setup_wns_ps 242.0 setup_tns_ps 0.0 hold_wns_ps 5.0 hold_tns_ps 0.0

Its first run stopped in legalization::

    wire2910 (BUFx12f_ASAP7_75t_SL) overlaps u_sched._20814_ (INVx2_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The stage locks every cell that its repair left in place, so that
legalization moves only new and resized cells. It compared places without the
master, so a cell that ``repair_design`` had upsized in place was locked over
its neighbour. It now locks a cell only when its place and its master are
unchanged. The second run chose the same edits and legalized them. Its
detailed route was killed for memory at 32.5 GB while the sign-off run of
final-d70a used the rest of the machine. The third run needed two retries for
pins without access points on untouched flops (``DRT-1231`` on
``u_pool.g_context[5].packet1[71]/D`` and ``u_pool.g_context[6].packet0[53]/SE``),
as the stage provides, and its router's first pass left 3,103 markers. It had
not ended when this record was written, so the ECO's routed database, its
wire check on untouched nets and its timing are not known.

Not done
--------

- No sign-off run was made on an ECO database of this layout, so the slack
  and electrical figures above are those without the ECO.
- The tree and routing stages were run once. Whether a second build at the
  same thread counts gives the same databases was not checked, and
  ``make signoff`` runs every stage at one thread count, so it would route
  this layout at 8 threads, not 12.
- The RC correlation of the estimates against this extraction was not
  repeated. Setup read +22.1 ps on the global-route estimates and -34.7 ps on
  the extraction.
- The hand-off views were not rebuilt from this layout.
