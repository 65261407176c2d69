Full sign-off of the rebuild and the first ECO round
====================================================

These runs take the final database of the rebuild (final-second, recorded in
"Rebuild with the raised PD_W edge and scan chains reordered after the tree",
RTL 65b3fee, ``CONTEXTS`` 14) through a full sign-off run in every mode, and
then through the ECO stage for the first time. The build folder of the last
session was still on the machine.

Full sign-off on final-second (signoff-second)
----------------------------------------------

We copied ``6_final.odb`` and ``6_final.gds`` to a folder of their own and ran
``signoff run signoff/pcl_slice.toml -D build=FOLDER -j 6`` on them, so that
the ECO could work in the build folder at the same time. The run ended after
75 minutes with the verdict::

    SIGNOFF FAIL pcl_slice (not signed off): 22 passed; failed: routing, ir, clocks, record; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

It is the first sign-off run of this design that completed in every mode on
a routed database.

.. list-table:: signoff-second by check
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, size, structure, design, placement, bench, crossings, coverage
     - pass
     - bench 15 of 15, coverage 3 of 3
   * - lvs, equiv, parasitics, corners, grid, rtl, power, macros
     - pass
     - 105.94 mW in the workload window
   * - gatesim, exceptions, constrained, sdc, drc, mutants
     - pass
     - drc on 87 of the die's 435 windows
   * - electrical
     - open
     - 75 pins over the slew limit at SS in each mode, worst 0.3736 ns
       against 0.32 ns at ``place14503/A``
   * - slack
     - open
     - setup -97.9 ps at SS (482 of 24,623 endpoints in func), hold
       -7.4 ps at SS, -2.5 ps at TT and -9.8 ps at FF
   * - ir
     - fail
     - VSS 4.33% against 2.4%, VDD and VDD_W within the limit
   * - clocks
     - fail
     - clock-pin slew at TT up to 171.9 ps against 60 ps on 1,064 of
       11,323 pins
   * - routing
     - fail
     - 4 M4 spacing markers
   * - goals
     - open
     - 2.503 cycles a packet against 2.5
   * - record
     - error
     - runs/signoff.csv had no row, as the run was not asked to record

The port-skew items of ``clocks`` passed at every corner. The worst port
register of ``clk`` sits 41.6 ps from the mean arrival at SS, against
47.15 ps.

IR drop on VSS
~~~~~~~~~~~~~~

The sign-off's IR check found::

    fail drop/VSS: 4.3257 % (at most 2.4), 30.3 mV at u_pipe_a.g_node_bank[0].u_node_bank.u_macro (10.52, 121.584)

VSS carries 106 mW in the workload window. The grid was sized at the
floorplan stage for 69 mW, with 25 mW of logic, and the logic in fact draws
about 62 mW. We read the check's voltage file. The worst node is the supply
node of pipe A's north-west node bank, and the bank below it is next at
25.9 mV. Pipe A's other two node banks read 11.0 and 10.3 mV. The cells beside
the two west banks read 13 mV, and the worst cell in the block reads 18.7 mV
(2.67%) at PD_W's north edge. So the drop misses on the cells as well, and
the west banks add about 17 mV of their own. Our grid-only analysis at 62 mW
of logic gives 2.83% on VSS, with the logic spread over the tap cells. A
wider grid near the west macro column and a bump map that gives VSS more
sites are the two changes to try. Both change the layout.

Clock-pin slew
~~~~~~~~~~~~~~

Every clock pin over the 60 ps limit at TT sits behind a gate copy that has
no tree below it. The worst, ``u_csr.load_data[126]``, is one of 16 registers
on the copy ``u_csr.g_data[3].u_data_gate.u_icg_copy_1`` (ICGx4), and those
registers spread over 123 by 64 um. The tree stage halves each gate's
registers along the wider side of their box until a part holds at most 16,
however wide that part still is, and puts a copy at the centre of each part.
It must also split a part whose box is wide, or buffer it.

Routing markers
~~~~~~~~~~~~~~~

The four M4 markers lie at ``read_data[0]`` of the upper bank of each
stacked pair of node banks, not the lower bank as "Rebuild with the raised PD_W
edge and scan chains reordered after the tree" says. The pin lies 48 nm above
the pair's common edge at y = 100.8 um, and the lower macro's M4 obstruction
covers that macro whole, because the two macros abut. A gap between the macros
of each pair removes the markers.

Port budgets
~~~~~~~~~~~~

We added a report of the worst path from and to each port group to
``make final-sta`` and ran it on final-second in ``func``:

.. list-table:: Port groups on final-second, func
   :header-rows: 1

   * - Group
     - From inputs, setup SS
     - To outputs, setup SS
     - From inputs, hold FF
     - To outputs, hold FF
   * - ``key_*``
     - +38.1 ps
     - +162.6 ps
     - -4.4 ps
     - +144.8 ps
   * - ``result_*``
     - +95.1 ps
     - +366.2 ps
     - +7.3 ps
     - +40.8 ps
   * - ``s_axi_*``
     - +318.8 ps
     - +728.6 ps
     - +5.0 ps
     - +39.0 ps

The ``s_axi`` outputs all leave from ``aclk`` registers and meet their budget
by 728.6 ps, which closes the case of DR-10 on the routed design. The hold
miss on ``key_data`` is the one that the sign-off lists under slack.

ECO stage
---------

The ECO stage had never run. It reads the routed database, extracts it,
repairs timing and design rules on those parasitics, removes the wires of
each net whose pins changed or moved, and routes again. Four attempts
failed before the stage took its present form.

- The first extraction lost the parasitics of 1,035 clock delay nets
  (STA-1652, ``pin clock_delay16646:74 not found``). Each clock delay buffer
  has its output net's name, so OpenSTA read the net's SPEF nodes as the
  buffer's pins. The final stage already renamed those cells. The rename now
  lives in ``flow/names.tcl``, and both stages run it before extraction.
  The ECO's starting figures then equal the final stage's to 0.1 ps.
- With the routed parasitics source set for ``repair_design`` as well, the
  stage stopped at once on a net whose stored guides do not reach both of
  its pins (RSZ-0074, ``u_rob._102_``). ``repair_design`` runs without a
  source again.
- The repair then met setup with 5 ps of margin and hold with 8 ps, and
  removed the wires of 491 nets::

      final |       0 |     138 |        0 |      1 |    30 |    +0.0% |    6.080 |   -12600.6 |        0.0 |      0 | u_rob.g_entry\[8\].u_result_gate.u_icg_copy_1/ENA
      [INFO RSZ-0051] Resized 138 instances: 35 up, 0 up match, 0 down, 103 VT
      [INFO RSZ-0032] Inserted 126 hold buffers.
      eco: 269 cells new or changed, wires of 491 nets removed

  Its router was killed by the kernel for memory at 20% of its first pass,
  beside the sign-off run.
- We split the stage so that the repaired database was saved before
  routing. Started from that saved copy, the router ended its first pass
  with 4,490,991 markers and stopped on broken nets that the repair had not
  touched (``checkConnectivity break``), with a segmentation fault.
- In one session again, on 8 threads and with nothing else running, the
  router stood at 1,723,981 markers halfway through its first pass, at
  43 GB of the machine's 47. The first detailed route of the whole design
  had 54,617 markers after its first pass. We stopped it.

The cause of the router's markers was not found. The stage now changes only
the threshold voltage of cells. ``repair_timing -sequence vt_swap`` swaps a
cell for its SLVT twin, which has the same outline and pin shapes, so the
routes stay as they are and nothing is routed again. The stage checks every
swapped cell's outline and pin shapes against its old master, and stops if a
cell was added or removed. We saw that check tell twins from different sizes
on the kit's LEFs (``BUFx2_ASAP7_75t_L`` against ``_SL`` the same,
``BUFx2`` against ``BUFx3`` and ``AO21x1`` against ``AO21x2`` different).
Hold and slew misses need new cells and stay open until a round with new
cells can be routed.

The first swap round kept the incremental global router around the repair,
as the earlier rounds had. It swapped 190 cells, and its final database
read +18.0 ps of SS setup. But its DEF held 216,905 routed segments against
2,104,868 in final-second, and a count on the databases gave 64,106 routed
nets and 4,606,704 dbu of wire after the ECO against 64,568 nets and
10,733,804 dbu before it. We stopped the sign-off run on it.

Without the incremental router, the first swap crashed in the router's
callback (signal 11 in ``GlobalRouter::addDirtyNet``). With the router
opened and never closed, the new count of routed nets and length stopped the
stage::

    Error: eco.tcl, 76 eco: the routed nets and their length went from 64568 10733804 to 64106 4606704

So the repair itself removes the wires while it estimates the swapped
cells' nets. The stage now chooses the swaps in one session and writes them
to ``5_4_eco_swaps.txt``. ``flow/eco_apply.tcl`` then reads the routed
database in a session without the resizer or the router, makes the swaps,
checks each twin's outline and pin shapes, and checks the routed nets and
their length::

    eco_apply: 190 cells swapped to a faster twin, routes unchanged (64568 10733804 nets and dbu)

The applying session first failed on names with escaped brackets, which a
Tcl list read strips. After that fix we ran it alone on the swap list of the
unchanged first session, and renewed the stage's stamp by its own script,
rather than repeat the 18 minutes of the first session.

Final database after the swaps (final-third)
--------------------------------------------

``make gds`` then filled, extracted and streamed the swapped database in
11 minutes. Its DEF has the size of final-second's (166,169,564 against
166,168,480 bytes). Its own timing, both corners in one session, on the
flow's SDC::

    slow setup_wns_ps -8.7 setup_tns_ps -45.4 hold_wns_ps -7.2 hold_tns_ps -17.2
    fast setup_wns_ps 213.2 setup_tns_ps 0.0 hold_wns_ps -9.8 hold_tns_ps -54.3

.. list-table:: Before and after the ECO, flow SDC
   :header-rows: 1

   * - Figure
     - final-second
     - final-third
   * - SS setup WNS
     - -97.9 ps
     - -8.7 ps
   * - SS setup TNS
     - -11,736.2 ps
     - -45.4 ps
   * - SS hold WNS
     - -7.2 ps
     - -7.2 ps
   * - FF hold WNS
     - -9.8 ps
     - -9.8 ps
   * - Cells swapped to SLVT
     - 0
     - 190
   * - Routed nets, wire
     - 64,568, 10,733,804 dbu
     - the same

The layout picture in the README is now that of final-third.

``signoff run --only slack,electrical`` on final-third (signoff-third,
partial) agrees::

    fail setup/func/SS: -0.008717 ns (at least 0), u_pwr_ctrl.ctrl_w_iso$_SDFF_PP1_/QN to u_pool.g_context[0].u_packet1_gate.u_icg_copy_1/ENA; 10 of 24623 endpoints miss, by 0.04539 ns in all
    SIGNOFF PARTIAL pcl_slice (not signed off): 0 passed; open: slack, electrical; ...

Slack passed 44 of its 54 items against 43 on final-second, since setup in
func_woff now passes. The hold items and the 75 slew misses at SS are those
of final-second.

``make final-checks`` on final-third passed the scan shift through all 8
chains, the four-state runs, the Vt share (SLVT 0.8% of 63,573 instances)
and the PD_W checks::

    SCAN SHIFT PASS: 8 chains shifted 4106 cycles at 10 ns, w_pwr_req high throughout
    XPROP PASS: no control output unknown in 39822 cycles from reset, 400 results match
    VT PASS: SLVT 0.8% of 63573 instances (limit 35%); LVT 63057, SLVT 516

What failed or was not checked
------------------------------

- signoff-second is the full run. On final-third we ran only
  ``--only slack,electrical``, for lack of time before the stop, so its
  routing, IR, clock and DRC figures are those of final-second.
- The swaps repair none of the hold misses (-7.2 ps at SS, -9.8 ps at FF)
  or the 75 slew misses at SS. Rounds with new cells could not be routed
  again, and the cause of the router's millions of markers was not found.
- The IR, clock-slew and routing misses need changes to the grid, the tree
  stage and the floorplan, and with them a rebuild. None was made here.
- The power-down simulation and the floorplan check of ``make
  final-checks`` had not ended on final-third at the stop. The power-down
  simulation passed on final-second in this session::

      POWERDOWN PASS: 600 results match, 268 while W was off, no unknown at 9946 always-on flop bits or the outputs, W restarted

  The floorplan check has not run on a routed database.
- The CI dry run passed all seven steps at commit 639d4ff. Later commits
  change the ECO stage, which CI does not run, and the records.
