Clean build of the RTL with the pending core reset
==================================================

A clean ``make signoff`` was started on a fresh clone of a92cf6d, whose RTL
is that of e9061db, in a build folder of its own (clean-reset). Its checkout
was fast-forwarded during detailed routing to later commits that change the
bench, the documents, the power-down bench, the sign-off record and the
``signoff`` target. None of them is an input of a layout stage, so the
stages up to detailed routing ran with the RTL, flow scripts, constraints and
settings of a92cf6d. The checkout was then brought to cba605f, which changes
only the first ECO round's choosing session, and ``make signoff`` went on from
that stage.

The build reached the first ECO round with setup at SS 61.5 ps short on its
extraction. The round then only swapped Vt, which left 58.8 ps. With a round
that also resizes, buffers, clones and swaps pins (cba605f), the extraction
after the round read 24.6 ps short. With a second timing repair in the slew
round (9dc5419), the final database met setup and hold in every mode at SS,
TT and FF. Its sign-off run (signoff-clean-reset) passed 27 checks and failed
one, the goals, since the die of 41,402.2 um2 is over the specification's
41,400 um2. The floorplan had derived a core two sites wider from the current
RTL's cell area. The layout is therefore not signed off, and a build with the
core fixed at the outline of final-slew-d70a was started (fixed-core).

Stages
------

.. list-table:: clean-reset against route-d70a's stages
   :header-rows: 1

   * - Stage
     - clean-reset
     - d70a (RTL 2327c74)
   * - Synthesis
     - 60,332 cells
     - 60,271 cells
   * - Detailed placement
     - HPWL 601,979 um, setup +27.3 ps (estimate)
     - 592,698 um
   * - Clock tree
     - 2,499 hold buffers, setup +13.8 ps, hold +6.5 ps at FF
     - 2,355 hold buffers
   * - Global route
     - 995,482 um, no overflow, setup +20.5 ps (estimate)
     - 991,565 um, no overflow
   * - Detailed route
     - no marker, 845,065 um, 2 h 33 min at 12 threads, 35.4 GB
     - no marker, 839,150 um, 1 h 55 min
   * - First ECO round, extraction before the edits
     - setup -61.5 ps, TNS -5,643 ps; hold -1.7 ps (SS), -7.6 ps (FF)
     - setup -34.7 ps in the sign-off's timing
   * - First ECO round, estimate after the edits
     - setup -58.8 ps on 101 endpoints, TNS -1,544 ps; hold +5.7 ps, +5.1 ps
     - setup +3.7 ps after the round

Detailed routing ran beside a CI dry run of three threads for its first hour,
which explains part of its longer time. Its markers fell from 62,666 after
the first pass to 17,723 after the third and to 0 in its twentieth, after four
passes at 2 markers.

The global route's estimate read setup 82 ps better than the extraction that
the ECO round made of the routes (+20.5 ps against -61.5 ps). On route-d70a
the same comparison gave 48.9 ps on average over the 300 worst endpoints
("RC correlation of the estimates with route-fifth's extraction").

The worst path
--------------

We timed the routed database with the ECO round's extraction
(``5_4_eco_before.spef``), after the round's renaming of cells, and the
flow's SDC at SS (path-clean-reset)::

    Startpoint: u_sched.g_wb[1].mask[0]$_DFF_P_
    Endpoint: u_rob.g_entry[61].result_stored[15]$_DFF_P_
                          346.1  346.1   clock network delay (propagated)
         33   53.2   17.7   22.1  996.8 v load_slew995/Y (BUFx12f_ASAP7_75t_SL)
                    230.4   76.7 1073.5 v load_slew992/A (BUFx12f_ASAP7_75t_SL)
                          306.7 1249.7   clock network delay (propagated)
                           16.3 1236.0   clock reconvergence pessimism
                                 -61.5   slack (VIOLATED)

The path runs from a WB mask register of pipe W through the scheduler's
result selection to the reorder buffer's result entries. Three things make it
61.5 ps short. The launch clock arrives 39.4 ps after the capture clock (16.3
ps of it returned as reconvergence pessimism). The net of ``load_slew995``
drives 33 loads with 53.2 fF, and one branch of it is a wire of 76.7 ps that
arrives with a slew of 230 ps. The scheduler's part of the path is already
SLVT, and the reorder buffer's last three gates, which are LVT, hold about 83
ps, so the round's Vt swaps cannot gain 61.5 ps. The round stopped with
``RSZ-0062`` (unable to repair all setup violations).

Repair in the ECO round
-----------------------

The global route's estimate priced this layout's routes 82 ps light, so that
the stage saw no violation. The ECO round only swapped Vt, but the worst
path loses its time in clock skew and a long wire, which Vt swaps cannot
mend. We therefore let the round resize, buffer, clone and swap pins as well.
The probes below ran ``repair_timing`` at SS on the round's extraction of the
routed database, at 4 threads, and wrote nothing back.

.. list-table:: Probes of a full timing repair on the routed database (estimates)
   :header-rows: 1

   * - Probe
     - Set-up
     - Result
   * - eco-probe-incremental-reset
     - routes kept, incremental global route open, all moves
     - -22.5 ps after 10 passes, then stopped on ``GRT-0703``
   * - eco-probe-no-incremental-reset
     - routes kept, no incremental global route
     - crashed in the first pass (signal 11 in ``GlobalRouter::addDirtyNet``
       from a pin swap, or in ``GlobalRouter::getPinGridPositions`` from
       rebuffering)
   * - eco-probe-no-buffering-reset
     - incremental global route, no pin swap, no buffering
     - -9.3 ps after 275 passes, then stopped on ``RSZ-0074``
   * - eco-probe-retry-reset
     - incremental global route, no pin swap; each net named by
       ``RSZ-0074`` held with ``set_dont_touch`` and the repair started again
     - -14.2 ps in its third start, then crashed (signal 11)
   * - eco-probe-unrouted-reset
     - wires and guides of every net dropped in the session, Steiner
       estimates for changed nets, all moves
     - setup +5.2 ps, hold +5.1 ps; 76 cells resized, 25 buffers,
       16 pin swaps, 6 buffers removed, 36 hold buffers

With routes in the database the resizer builds its buffer trees from the
stored guides. Some nets' guides reach only some of their pins, such as those
of ``u_sched._247_`` and of the net driven by ``u_pwr_ctrl.ctrl_w_iso``, and
rebuffering then stops on ``RSZ-0074``. Without routes the repair works as it
does after placement. The choosing session of ``make eco`` now drops the
wires and guides of its own copy, estimates the nets it changes by Steiner
trees with the correlated RC values, and runs the full setup repair, a hold
repair and the setup repair again, with a setup margin of 10 ps. It removes no
buffer, since the edits file has no line for a removed cell. The applying
session and its router are unchanged.

The first round of cba605f on this layout
-----------------------------------------

The choosing session (eco-choose-repair-reset) took 12 minutes at 6 threads
and chose 111 new cells, 119 changed cells and 898 pin changes. Its repair
made these edits::

    [INFO RSZ-0038] Inserted 36 buffers in 26 nets.
    [INFO RSZ-0040] Inserted 36 buffers.
    [INFO RSZ-0051] Resized 133 instances: 60 up, 0 up match, 0 down, 73 VT
    [INFO RSZ-0043] Swapped pins on 27 instances.
    [INFO RSZ-0049] Cloned 3 instances.
    [INFO RSZ-0032] Inserted 36 hold buffers.
    slow setup_wns_ps 10.0 setup_tns_ps 0.0 hold_wns_ps 5.7 hold_tns_ps 0.0
    fast setup_wns_ps 248.0 setup_tns_ps 0.0 hold_wns_ps 5.1 hold_tns_ps 0.0

The applying session stopped once on a pin of an untouched flop without an
access point (``DRT-1231`` on ``u_pool.g_context[8].packet0[99]/SE``), and the
stage ran it again with that pin's net rerouted, as it provides. The second
run's router took about 2 h 20 min at 8 threads, at a peak of 34 GB. The last
markers stood in the scheduler's channel between the fourth and fifth macro
columns (x 124 to 132 um, y 40 to 46 um), mostly shorts of the new buffers'
nets, and single passes there took up to 20 minutes on one thread::

    [INFO DRT-0199]   Number of violations = 4003.
    [INFO DRT-0199]   Number of violations = 558.
    [INFO DRT-0199]   Number of violations = 351.
    [INFO DRT-0199]   Number of violations = 78.
    [INFO DRT-0199]   Number of violations = 55.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

    touched_nets_routed 402
    untouched_nets_same_length 70496
    untouched_nets_changed 562
    untouched_length_change_um 14.4
    unrouted_nets 0

The slew round's choosing session extracted the result
(``5_5_eco_slew_before.rpt``)::

    slow setup_wns_ps -24.6 setup_tns_ps -1034.8 hold_wns_ps 5.5 hold_tns_ps 0.0
    fast setup_wns_ps 251.4 setup_tns_ps 0.0 hold_wns_ps 2.6 hold_tns_ps 0.0

It found 2 nets over its slew bar of 310.4 ps, both built by the first
round's buffering (``net13940`` and ``net13943``), and split them with 24
buffers.

.. list-table:: Setup and hold at SS on the extraction of the routed database
   :header-rows: 1

   * - Database
     - Setup WNS
     - Setup TNS
     - Failing endpoints
     - Hold WNS (SS, FF)
   * - ``5_3_detail_route.odb``
     - -61.5 ps
     - -5,642.7 ps
     - 736
     - -1.7 ps, -7.6 ps
   * - ``5_4_eco.odb`` of cba605f
     - -24.6 ps
     - -1,034.8 ps
     - 159
     - +5.5 ps, +2.6 ps

The worst path after the round is the same one as before it, now into
``u_rob.g_entry[46].result_stored[15]`` (path-repair-reset, same method as
path-clean-reset). Its arrival fell from 1,281.3 ps to 1,244.3 ps, by
upsizing and Vt swaps upstream, but the net of ``load_slew995`` with its 33
loads is unchanged, and the stage of ``load_slew992`` that it feeds still
takes 122.6 ps. Of the 159 failing endpoints 143 are result entries of the
reorder buffer, 10 are key registers of pipe W and 6 are clock-gate enables.

The round's estimate was 34.6 ps better than the extraction that followed.
The resizer prices every net whose driver or loads it changes by a Steiner
tree and so loses that net's extracted wire. We take this to be the cause,
since the long nets that this path crosses detour through the busy channel,
but we have not compared estimate and extraction net by net. Two remedies
follow: a timing repair
in the second round on the first round's extraction, so that each round
starts from routed wires, and a setup margin for the first round's choice
that covers the optimism on the nets that it changes.

A second timing repair
----------------------

We took the first remedy. The slew round's choosing session now drops its
copy's routes as the first round does, makes its splits, and then repairs
setup with a margin of 30 ps, hold, and setup again, on the extraction of the
first round's database. A probe of that repair alone on ``5_4_eco.odb`` and
its extraction, at 4 threads (eco-probe-second-round-reset), chose 77 buffers,
356 resized cells (273 of them Vt swaps), 42 pin swaps, 6 clones and 1 hold
buffer, and estimated setup +30.0 ps and hold +5.1 ps at SS. The round's
choosing session as committed then ran on a copy of that database at 4
threads (eco-slew-choose-repair-reset). It split the same 2 nets with 24
buffers, made the same repair, and chose 108 new cells, 328 changed cells and
707 pin changes::

    slow setup_wns_ps 30.0 setup_tns_ps 0.0 hold_wns_ps 5.5 hold_tns_ps 0.0
    fast setup_wns_ps 256.3 setup_tns_ps 0.0 hold_wns_ps 5.1 hold_tns_ps 0.0

The stage runs this session at 8 threads, so its own choice may differ a
little. Whether the extraction after the round keeps a positive slack, with
an optimism of the size seen in the first round, is not known until the round
is applied.

Estimate against extraction on the first round's nets
------------------------------------------------------

We compared the two on ``5_4_eco.odb`` at SS (eco-probe-gap-reset, 4
threads). The session read the slew round's extraction of that database, then
dropped every route and timed the same database on placement estimates. The
567 signal nets that touch a cell or pin of the first round's edits have
2,654.4 fF of extracted wire capacitance and 2,662.9 fF estimated, so the
estimate does not price these wires light in capacitance. The slack of the 40
worst endpoints is another matter::

    u_rob.g_entry[46].result_stored[15]$_DFF_P_/D -24.6 44.2
    u_rob.g_entry[61].result_stored[15]$_DFF_P_/D -24.4 43.4
    u_pipe_w.mem_key1[79]$_DFF_P_/D -13.9 29.0

Each line gives the endpoint, then the slack in ps on extraction and on the
estimate. The estimate's worst path in ``clk`` read +12.4 ps. The gap thus
lies in the delay of long wires rather than in their capacitance. The stage of
``load_slew992`` on the worst path, at the far end of the 33-load net of
``load_slew995``, takes 122.6 ps on extraction. We did not split the gap
further into resistance, vias and tree shape.

The slew round on this layout
-----------------------------

The stage's choosing session at 8 threads made the same choice as the probe at
4 threads (108 new cells, 328 changed cells and 707 pin changes, estimate
+30.0 ps setup and +5.5 ps hold at SS) in 10 minutes. The applying session
made 243 twin swaps and changed 85 cells, routed 454 nets again with no
rerun, and its router took 1 h 36 min at 8 threads::

    [INFO DRT-0199]   Number of violations = 4109.
    [INFO DRT-0199]   Number of violations = 532.
    [INFO DRT-0199]   Number of violations = 357.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 0.

    touched_nets_routed 454
    untouched_nets_same_length 70558
    untouched_nets_changed 556
    untouched_length_change_um 13.2
    unrouted_nets 0

The final stage filled and extracted the result (final-clean-reset,
``6_final.rpt``, the flow's SDC)::

    slow setup_wns_ps 6.0 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0
    fast setup_wns_ps 256.8 setup_tns_ps 0.0 hold_wns_ps 4.4 hold_tns_ps 0.0

The round's estimate was 24.0 ps better than this extraction, against 34.6 ps
in the first round, and the 30 ps margin covered it.

.. list-table:: Setup and hold on the extraction after each stage (flow SDC)
   :header-rows: 1

   * - Database
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS (SS, FF)
   * - ``5_3_detail_route.odb``
     - -61.5 ps
     - -5,642.7 ps
     - -1.7 ps, -7.6 ps
   * - ``5_4_eco.odb``
     - -24.6 ps
     - -1,034.8 ps
     - +5.5 ps, +2.6 ps
   * - ``6_final.odb``
     - +6.0 ps
     - 0
     - +6.1 ps, +4.4 ps

A closing round of Vt swaps
---------------------------

A swap to a Vt twin keeps the cell's outline and pins, so it changes no wire,
and the extraction of the routed design prices it exactly. We tried such a
round on ``5_4_eco.odb`` at SS with the flow's ``swap_threshold_voltage`` and
a 10 ps margin, at 4 threads, with routes kept (eco-probe-vt-close-reset). The
first attempt crashed in the first swap::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

The resizer marks the nets of a swapped cell dirty in the global router, which
had not been set up. With an incremental global route opened first, the round
swapped 479 cells in 15 minutes. Timed again on the same extraction::

    slow setup_wns_ps -18.7 setup_tns_ps -158.4 hold_wns_ps 5.5 hold_tns_ps 0.0
    fast setup_wns_ps 253.3 setup_tns_ps 0.0 hold_wns_ps 2.6 hold_tns_ps 0.0

That is 5.9 ps on the worst endpoint and 876 ps of TNS, with hold unchanged
and SLVT at 3.3% of 70,835 cells. Swaps alone could not have closed the first
round's result, but they close a small remainder with no routing and no
estimate.

That session wrote its database after the extraction, and the final stage on
it read setup +9.6 ps, 28.3 ps better than the swaps had reached. The final
stage on the unswapped ``5_4_eco.odb`` read -24.6 ps, the same as the
extraction before the swaps (eco-probe-final-reset). The database written
after an extraction is thus not the routed design: extraction drops the
router's patches, as ``flow/final.tcl`` notes, and leaves its own network in
the database. The round therefore runs in two sessions, like the other ECO
rounds. The choosing session writes the swaps to ``5_6_eco_close_swaps.txt``,
and an applying session opens the slew round's database afresh, checks that
each new master is a twin of the old one in outline and pin shapes, and swaps
it. On ``5_4_eco.odb`` (eco-probe-vt-close-two-sessions-reset) the choosing
session made the same 479 swaps, and the final stage on the applied database
read what the choosing session had read::

    slow setup_wns_ps -18.7 setup_tns_ps -158.4 hold_wns_ps 5.5 hold_tns_ps 0.0
    fast setup_wns_ps 253.3 setup_tns_ps 0.0 hold_wns_ps 2.6 hold_tns_ps 0.0

The applying session stopped as it should on a swaps file that named
``BUFx12f_ASAP7_75t_SL`` for a ``BUFx6f_ASAP7_75t_L`` (eco-probe-twin-bad-reset)::

    Error: eco_close_apply.tcl, 41 eco_close_apply: BUFx12f_ASAP7_75t_SL is not a twin of BUFx6f_ASAP7_75t_L on wire6190

``make eco-close`` now runs this round after the slew round, and the final
stage takes its database. The choosing session stops if hold fails at either
corner after the swaps. The round did not run on clean-reset, whose final
database came from the slew round.

We ran the choosing session at 3 threads on clean-reset's routed database
before any ECO round, whose extraction reads hold -1.7 ps at SS and -7.6 ps at
FF (eco-probe-hold-bad-reset). Vt swaps for setup do not mend hold, and the
session stopped after 1,008 swaps, before the applying session could run::

    slow setup_wns_ps -58.6 setup_tns_ps -1591.5 hold_wns_ps -1.7 hold_tns_ps -3.3
    fast setup_wns_ps 230.5 setup_tns_ps 0.0 hold_wns_ps -7.6 hold_tns_ps -16.7
    Error: eco_close.tcl, 51 eco_close: hold fails at the slow corner after the swaps

Sign-off of the clean build
---------------------------

``make signoff`` went on to the final checks, the final timing and the
sign-off run in the clean clone. The project's final checks passed the scan
shift through all 8 chains, the four-state run, the Vt share (SLVT 2.9% of
70,943 instances), the PD_W checks, the floorplan, M7 band and chain checks
(85 of 85) and the power-down simulation on the final netlist at zero delay
(checks-final-clean-reset)::

    POWERDOWN PASS: 1100 results match in 222352 cycles, no unknown at the known always-on flop bits or outputs after 3 rail drops, W restarted 3 times
    power-down simulation of build/pcl_slice/6_final.odb took 5419 s

The sign-off run (signoff-clean-reset)
ended::

    FAIL  goals        2 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL pcl_slice (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The failed item is ``die_area_um2``, 41,402 against at most 41,400. Its lock
check did not apply because the clean clone lies outside the project's
folder. The other checks passed with these figures.

.. list-table:: signoff-clean-reset
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS
     - 6.0 ps in ``func``, 12.2 ps in ``func_woff``, 889.1 ps in ``shift``
   * - Hold slack
     - 3.1 ps at FF in ``func_woff``, the least of every mode and corner
   * - Static IR drop at 118.4 mW
     - VDD 1.50%, VDD_W 0.83%, VSS 2.11%
   * - Slew
     - no pin over, worst 0.309 ns against 0.32 ns at SS
   * - Clock-pin slew at TT
     - worst 41.5 ps, 0 of 11,328 pins over 60 ps
   * - Port registers from the mean clock arrival
     - at most 35.6 ps against 47.15 ps at SS
   * - Routing
     - 0 markers, 0 opens, 0 shorts, no net above M7
   * - Die
     - 285.552 x 144.990 um, 41,402.2 um2
   * - Cells
     - 70,943 placed

Die area
--------

``flow/floorplan.tcl`` derived the core from each synthesis as (cells +
macros) / 0.52 at 2:1, rounded to whole sites and rows. The current RTL's
9,333.9 um2 of cells gave a core of 281.232 x 140.670 um, two sites wider than
the 281.124 um of final-slew-d70a. The die grew from 41,386.5 um2 to
41,402.2 um2 and broke the bound by 2.2 um2. The specification fixes the core
at the first synthesis, and a chip's floorplan reserves the slice's outline,
so a later RTL should not move it.

The floorplan settings now give the core of final-slew-d70a, 281.124 x
140.670 um, and the floorplan stage stops on a core that is not whole sites
and rows. The current RTL starts at 52.02% (fp-fixed-core), within the
floorplan check's half point. A clean ``make signoff`` of that commit
(fixed-core) was started in a build folder of its own. Every stage from the
floorplan on is redone, so the timing and the ECO rounds of this record do not
carry over to it.

Not done
--------

- fixed-core stopped on the stale bump file after global placement, since
  the bumps move with the die. After ``signoff/power_sources.toml`` was
  renewed it went on from scan stitching through global routing
  (global-route-fixed-core). Its later stages are recorded in "Clean build
  on the fixed core".
- The power-down simulation on this build's final netlist passed at zero
  delay and with the slow corner's SDF and the clocks stretched
  (powerdown-sdf-slow-clean-reset). The bad inputs and the fast corner's SDF
  were not run on it.
- eco-probe-gap-reset did not split the estimate's optimism into resistance,
  vias and tree shape.
- The ECO stage's stop on an unrouted net has still not been seen to fail on a
  bad input. A probe needs a routing session of its own, about as large in
  memory as the ECO rounds', so it could not run beside fixed-core.
