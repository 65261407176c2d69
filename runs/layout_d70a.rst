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
not ended when the session stopped.

The fourth run repeated only the applying session at 8 threads, with the two
pins of the third run already listed. Its router left 3,103, 717, 549, 257,
126, 69, 39, 37, 37, 2, 1, 1 and 0 markers, and wire length went from 839,150 um to 839,714 um. The stage's own check then
stopped it before it wrote the database::

    Error: eco_apply.tcl, 231 eco_apply: 938 untouched nets changed their wires and 0 nets are unrouted

The router repairs its markers around the new and resized cells by rerouting
parts of their neighbours, so untouched nets cannot all keep their wires when
cells are added in a routed area. The stage now writes the counts to
``5_4_eco_wires.rpt`` and stops only on a net without wires. The fifth run
gave the same markers pass by pass, routed in 54 minutes at a peak of
35.2 GB, and wrote the database::

    touched_nets_routed 180
    untouched_nets_same_length 69749
    untouched_nets_changed 938
    untouched_length_change_um 22.5
    unrouted_nets 0

The count compares each net's total wire length, so a net rerouted to the
same length counts as unchanged.

Sign-off after the ECO
----------------------

The final stage on ``5_4_eco.odb`` (final-eco-d70a) read setup +3.7 ps and
hold +6.2 ps at SS and hold +4.6 ps at FF on its own extraction. A full
``signoff run`` on it (signoff-eco-d70a, ``-j 6``) closed slack in every mode
and corner::

    PASS  slack        54 of 54 items passed, 600 s
    OPEN  electrical   10 of 19 items passed, 597 s
            fail slew/func/SS: 29 pins over; worst wire10780/A 0.4991 ns (at most 0.32), u_sched.g_context[5].u_context_gate.u_icg_copy_5/SE 0.4988 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-d70a, no ECO
     - signoff-eco-d70a
   * - setup, worst at SS
     - -34.7 ps on 368 endpoints
     - met
   * - hold, worst of SS, TT and FF
     - -22.0 ps on 4, 3 and 13 endpoints
     - met
   * - pins over the slew limit, SS, TT, FF
     - 27, 28, 43
     - 29, 30, 32
   * - worst slew
     - 0.375 ns
     - 0.509 ns (FF)

The ECO's design repair mended the scan-enable pins of ``u_pool``'s
best-match gate copies, which no longer appear, but it made new misses of
its own. It split the scan-enable net of the gate copies and drove two new
``BUFx24`` buffers, ``wire10780`` and ``wire10779``, from one new net of
39 pins driven by ``wire13495`` (``BUFx16f``) about 70 um away. On the
routes that net gives 0.50 ns at the far buffers' inputs, and their loads,
the scan-enable pins of ``u_sched``'s context gate copies and of
``g_context[3]``'s packet gate copies in ``u_pool``, follow. The repair chose
the net on estimates of the new wires, which the routes exceed. We have not
run a further ECO round on it.

ECO slew round
--------------

The slew misses of signoff-eco-d70a sat on two nets that the first round's
design repair had built, ``net13488`` (39 pins, driven by ``wire13495``) and
``net13485`` (54 pins, driven by ``wire13492``). Both carry the scan-enable of
clock-gate copies spread over 70 um or more. The repair judged them by the
placement estimate, which passed them, and the routes gave 0.50 ns.

A second ECO round, ``make eco-slew`` (``flow/eco_slew.tcl``), now runs on
``5_4_eco.odb``. It extracts the routed database, reads the slew of every pin
against the cells' 320 ps limit less 3%, and splits the loads of each net that
breaks it. The loads are halved across the longer side of their box until each
group holds at most 12 pins within 40 um of half perimeter, each group gets a
``BUFx6f`` at its centre, and the buffers are grouped the same way in the next
level. The applying session of the first round, now shared by both, makes the
edits on the routed database. On final-eco-d70a (eco-slew-d70a)::

    eco_slew: 2 nets over 310.4 ps
    eco_slew: net13488 buffered in 3 levels, 2 loads left at its driver
    eco_slew: net13485 buffered in 2 levels, 2 loads left at its driver
    eco_slew: 22 buffers inserted, 0 nets left as they were
    eco_apply: 70586 untouched nets kept their wire length, 279 changed by 6.3 um in all, 24 touched nets routed again

The router reached no marker, and the stage took 35 minutes at 8 threads. A
trial of the choosing session with a 10% margin also split a data net of
``u_sched`` at 288.7 ps, which lies on paths with 3.7 ps of setup left, so
the margin stays small and only scan-enable nets were split.

The final stage on ``5_5_eco_slew.odb`` (final-slew-d70a) read setup +4.0 ps
and hold +6.0 ps at SS and hold +4.6 ps at FF. A full ``signoff run`` on it
(signoff-slew-d70a) passed electrical in every mode and corner, and failed
only because the row that listed electrical as pending no longer had a miss
under it::

    FAIL  electrical   19 of 20 items passed, 747 s
            fail pending/*: nothing fails under the pending row pcl_slice:electrical: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-eco-d70a
     - signoff-slew-d70a
   * - pins over the slew limit, SS, TT, FF
     - 29, 30, 32
     - 0, 0, 0
   * - worst slew, SS, TT, FF
     - 0.499, 0.499, 0.509 ns
     - 0.288, 0.291, 0.302 ns
   * - setup, worst at SS
     - +3.7 ps
     - +3.95 ps
   * - hold, worst of SS, TT and FF
     - +4.6 ps
     - +4.59 ps

With the row removed, the same run with the release bars
(signoff-release-d70a, ``signoff run signoff/pcl_slice.toml -j 6
--release``) passed every check and compared its figures with the record
that signoff-slew-d70a wrote::

    PASS  electrical   19 of 19 items passed, 752 s
    PASS  slack        54 of 54 items passed, 754 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pcl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make final-checks`` on the same database (checks-final-slew-d70a) passed
the scan shift through all 8 chains, the four-state run, the SLVT share
(2.3% of 70,218), PD_W, the floorplan check (85 of 85) and the power-down
simulation at zero delay.

Not done
--------

- The database was built in steps, at 4 threads for placement, 8 for the
  tree, global routing and both ECO rounds' applying sessions, 12 for
  detailed routing and 6 for the first round's choosing session. The
  Makefile now pins these counts, but a clean ``make signoff`` has not
  rebuilt the database. The tree, global-route and detailed-route stages and
  the first ECO round repeated exactly ("Repeatable builds of one commit").
  The slew round has not been repeated.
- The slew round fixes nets that the first round's design repair built on
  estimates. Buffering the scan-enable nets of the gate copies in the tree
  stage would remove the cause, and has not been tried.
- The ECO stage's stop on unrouted nets has not been seen to fail on a bad
  input.
