Clean build of the RTL with the pending core reset
==================================================

A clean ``make signoff`` was started on a fresh clone of a92cf6d, whose RTL
is that of e9061db, in a build folder of its own (clean-reset). Its checkout
was fast-forwarded during detailed routing to later commits that change the
bench, the documents, the power-down bench, the sign-off record and the
``signoff`` target. None of them is an input of a layout stage: the RTL, the
flow scripts, the constraints and the flow settings are those of a92cf6d.

The build reached the first ECO round with setup at SS 58.8 ps short, which the
round's Vt swaps cannot mend. The layout is therefore not signed off, and the
build was stopped during the ECO's applying session when the session ended.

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

Next step
---------

The cause is the estimate at global routing, which priced this layout's
routes 82 ps light, so that the stage saw no violation. The stage repairs no
timing and swaps to SLVT only the cells of paths within 20 ps of failing on
the estimate (``swap_threshold_voltage 20``), a margin set for the 25 ps
optimism of route-fifth. Two fixes follow from this record. The stage's
margin can grow to the optimism seen here, with the SLVT share (2.3% on
final-slew-d70a against 35%) leaving room. Or the ECO round can buffer and
resize as well as swap Vt, on the routed database with only the changed nets
rerouted, which the skew and the long wire of this path call for.

We tried to gauge the second with a full ``repair_timing`` on the same
extraction. Without an incremental global route it crashed in a pin swap
(signal 11 in ``GlobalRouter::addDirtyNet``), and with one it stopped on
``RSZ-0074`` (no tree from the global routes for the net of
``u_pwr_ctrl.ctrl_w_iso``), the two faults that the ECO round's notes already
name. Neither fix was tried on the layout.

Not done
--------

- The ECO's applying session, the slew round, the final stage, the
  project's final checks and the sign-off run did not run to their end on
  this build.
- No sign-off run was made on any database of the current RTL, so its
  layout figures, IR drop and clock figures are unknown.
