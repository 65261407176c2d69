Clean build on the fixed core
=============================

A clean ``make signoff`` of a6b8ed5, with the core fixed at 281.124 x
140.670 um and the RTL of e9061db, runs in a build folder of its own
(fixed-core). Its checkout was brought forward between stages to commits that
change no input of a stage already run: d2a4555 renews the bump sources,
94e787f runs the ECO rounds at 12 threads instead of 8, and 7064036 allows
the ECO applying session five attempts instead of three. The thread counts are
not part of a stage's stamp. No stage of this build has been run twice.

The build spanned sessions. It stopped when a session ended and went on from
the last database written.

Stages
------

.. list-table:: fixed-core
   :header-rows: 1

   * - Stage
     - Threads
     - Result
   * - floorplan
     - 8
     - 52.02% of the fixed core (fp-fixed-core)
   * - global route
     - 8
     - 1,009,529 um, no overflow, estimate setup +14.9 ps and hold -4.9 ps
       at SS
   * - detailed route
     - 12
     - 855,987 um, 0 markers after 19 iterations, 0 antenna violations,
       3 h 25 min, peak 35.4 GB
   * - extraction of the routed design
     - 6
     - setup -57.4 ps at SS (TNS -7,168.3 ps), hold -0.1 ps at SS and
       -3.7 ps at FF
   * - first ECO round, choice
     - 6
     - 60 new cells (14 slew buffers, 22 setup buffers, 20 hold buffers and
       4 clones), 44 changed cells, 13 pin swaps, estimate setup +10.2 ps,
       hold +11.2 ps at SS and +5.3 ps at FF
   * - first ECO round, applying
     - 12
     - 196 nets routed again, 2,733 markers to none in seven passes,
       1 h 1 min, peak 37.3 GB
   * - extraction after the first round
     - 12
     - setup -3.0 ps at SS (TNS -10.9 ps), hold +10.8 ps at SS and +5.1 ps
       at FF
   * - slew round, choice
     - 12
     - 37 slew buffers on 5 nets, 104 new cells, 193 changed cells, estimate
       setup +30.1 ps and hold +10.8 ps at SS
   * - slew round, applying
     - 12
     - 452 nets routed again, 5,682 markers to none in ten passes,
       1 h 13 min, peak 37.6 GB
   * - closing round
     - 12
     - setup -8.9 ps at SS before and +12.6 ps after 3 Vt swaps
   * - final stage
     - 8
     - setup +12.6 ps, hold +11.3 ps at SS, hold +5.3 ps at FF

The detailed route took an hour longer than clean-reset's, whose 2 h 33 min
ran beside nothing else. Its first two iterations here shared the machine
with two probe sessions and the hand-off views of clean-reset.

The routed design is 4.1 ps better at SS than clean-reset's (-61.5 ps). The
first ECO round's choice is smaller than there (111 new and 119 changed
cells), with about the same estimate. On clean-reset the extraction after
that round read 34.6 ps worse than its estimate, so we expect the slew
round's repair with its 30 ps margin, and then the closing round of Vt
swaps, to be needed here too.

The first round's applying session
----------------------------------

The applying session made the 22 twin swaps, changed 22 cells and removed the
wires of 133 of the 193 touched nets. Its router then stopped twice on pins
of untouched cells without an access point, which the Makefile collects and
whose nets it routes again in the next attempt::

    [ERROR DRT-1231] Pin u_pipe_a.u_node_decode.cut_key1\[25\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_rob.g_entry\[37\].result_stored\[1\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_pool.g_context\[11\].packet1\[42\]$_DFF_P_/SE does not have access point

The first attempt stopped in the router's first pass and the second in its
second pass, after 2,553 markers in the first. clean-reset's first round
needed one such rerun. The Makefile allowed three attempts, so one more stop
would have ended the stage, and it now allows five. The third attempt, with
the nets of the three pins touched as well (196 nets), finished its first pass
with 2,570 markers at 12 threads in 23 min 51 s, with a peak of 36.0 GB, and
its second and third passes with 388 and 237 markers. It was stopped in its
fourth pass at the end of the session.

The choice and the access file remained in the build folder. Since the choice
is the same at the same thread count and the access file is what the loop
would have collected, the round went on in the next session with the third
attempt alone, which ``make`` then took as up to date. Its router went from
2,733 markers to none in seven passes, in 1 h 0 min 51 s at a peak of
37.3 GB::

    [INFO DRT-0199]   Number of violations = 2733.
    [INFO DRT-0199]   Number of violations = 388.
    [INFO DRT-0199]   Number of violations = 237.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 0.
    eco_apply: 70796 untouched nets kept their wire length, 331 changed by 7.6 um in all, 196 touched nets routed again

The second and third passes gave the same counts as in the stopped run, but
the first pass gave 2,733 markers instead of 2,570. We have not found the
cause of that difference. The result has no marker either way, and the
extraction below is of the database that this run wrote.

The slew round
--------------

The slew round's choosing session extracted the first round's database::

    slow setup_wns_ps -3.0 setup_tns_ps -10.9 hold_wns_ps 10.8 hold_tns_ps 0.0
    fast setup_wns_ps 253.1 setup_tns_ps 0.0 hold_wns_ps 5.1 hold_tns_ps 0.0

The first round thus gained 54.4 ps at SS, 13.2 ps less than its estimate.
The slew round split five nets whose slew was over 310.4 ps with 37 buffers,
and its repair then resized 213 cells, inserted 54 buffers, cloned 13 cells
and swapped pins on 39. It chose 104 new cells, 193 changed cells and 919
pins, with an estimate of setup +30.1 ps and hold +10.8 ps at SS::

    eco: 104 nets, 104 cells, 193 changed cells and 919 pins chosen
    slow setup_wns_ps 30.1 setup_tns_ps 0.0 hold_wns_ps 10.8 hold_tns_ps 0.0
    fast setup_wns_ps 253.1 setup_tns_ps 0.0 hold_wns_ps 5.1 hold_tns_ps 0.0

Its applying session made 117 twin swaps, changed 76 cells and touched 452
nets. It needed no rerun. The router went from 5,682 markers to none in ten
passes, in 1 h 12 min 39 s at a peak of 37.6 GB::

    [INFO DRT-0199]   Number of violations = 5682.
    [INFO DRT-0199]   Number of violations = 928.
    [INFO DRT-0199]   Number of violations = 625.
    [INFO DRT-0199]   Number of violations = 209.
    [INFO DRT-0199]   Number of violations = 70.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    eco_apply: 70130 untouched nets kept their wire length, 845 changed by 21.0 um in all, 452 touched nets routed again

The closing round and the final stage
-------------------------------------

The closing round's extraction of the slew round's database read setup
-8.9 ps at SS, 39.0 ps worse than the slew round's estimate. On clean-reset
the same round came out 24.0 ps under its estimate. Its repair log names the
scheduler's ``u_sched.ready`` and ``u_sched.live`` flops as the worst of the
23 failing endpoints. Three Vt swaps, which change no wire, closed them all::

    slow setup_wns_ps -8.9 setup_tns_ps -28.7 hold_wns_ps 11.3 hold_tns_ps 0.0
    eco_close: 3 cells swapped
    slow setup_wns_ps 12.6 setup_tns_ps 0.0 hold_wns_ps 11.3 hold_tns_ps 0.0
    fast setup_wns_ps 253.7 setup_tns_ps 0.0 hold_wns_ps 5.3 hold_tns_ps 0.0

The final stage placed 454,349 filler cells, extracted the filled design and
read the same figures with the flow's SDC (final-fixed-core). SLVT cells are
2,837 of 70,778, or 4.0%.

Final checks and sign-off
-------------------------

``make -j3 signoff`` then ran the final timing, the project's final checks
and the sign-off run side by side on final-fixed-core. The final timing
passed in every mode. ``make final-checks`` passed every check
(checks-final-fixed-core)::

    SCAN SHIFT PASS: 8 chains shifted 4108 cycles at 10 ns, w_pwr_req high throughout
    XPROP PASS: no control output unknown in 46300 cycles from reset, 400 results match
    VT PASS: SLVT 4.0% of 70778 instances (limit 35%); LVT 67941, SLVT 2837
    DOMAIN PASS: 0 failed checks on build/pcl_slice/6_final.odb
    POWERDOWN PASS: 1100 results match in 222352 cycles, no unknown at the known always-on flop bits or outputs after 3 rail drops, W restarted 3 times
    85 passed, 0 failed

The sign-off run of the build folder (signoff-fixed-core) passed 27 checks
and failed only the record, whose wire length was that of final-slew-d70a::

    fail wire_length_um: 8.5871e+05, recorded as 8.401e+05 (within 1.68e+04)
    SIGNOFF FAIL pcl_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run from the project's folder on the same database, with ``--record``
(signoff-record-fixed-core), compared the lock and renewed
``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        54 of 54 items passed, 1347 s
    PASS  routing      5 of 5 items passed, 3403 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pcl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the record renewed and pulled into the build's checkout, ``make
signoff-run`` in the build folder ran the sign-off again on the same database
(signoff-make-fixed-core). Every check passed, the record among them::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pcl_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures of final-fixed-core
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +12.6 ps
     - +181.1 ps
     - +253.3 ps
   * - setup, ``func_woff``
     - +12.6 ps
     - +184.1 ps
     - +254.5 ps
   * - hold, worst of the three modes
     - +8.6 ps
     - +8.7 ps
     - +4.3 ps
   * - worst slew, against 0.32 ns
     - 0.292 ns
     - 0.293 ns
     - 0.302 ns
   * - port register skew of ``clk``, against 47.15 ps
     - 23.5 ps
     - 20.6 ps
     - 18.6 ps

The worst setup path at SS runs from ``u_sched.live[12]`` to
``u_sched.live[10]``, the endpoint that the closing round's repair log
also ends on. The static IR drop is 1.49% on VDD, 0.83% on VDD_W and 2.10% on VSS
at 117.9 mW, and the drc check sampled 87 of the die's 435 windows.

Not done
--------

- No run with the release bars has been made on final-fixed-core, because
  signoff/pending still lists the bench time. The power-down simulation with
  the slow corner's SDF passed on it ("Slow corner on fixed-core" in the
  record of the power-down simulation).
- The ECO stage's stop on an unrouted net was to be probed beside the
  sign-off runs, on a copy of clean-reset's database after its slew round, with one net's
  wires and guides removed. Its router reached 32.6 GB at 3 threads in the
  first pass, and the machine stopped it for lack of memory. A rerun at 12
  threads, with only a one-thread simulation beside it, still had 25 markers after 4 router passes and
  was stopped at the end of the session, so the stop has still not been seen
  to fail.
- The first pass of the first round's rerun gave 2,733 markers where the
  stopped run gave 2,570 with the same inputs and thread count. We have not
  found the cause.
