Routing the clock-tree database
===============================

These runs take the clock-tree database of cts-first (commit 65b3fee,
``CONTEXTS`` 14) through global and detailed routing without timing repair,
and then through fill, extraction, the stream and the full sign-off run. Each
stage ran on 8 threads.

Global route without repair (grt-third)
---------------------------------------

The two earlier global-route runs repaired timing on the global routes' own
estimates and never finished. We read the paths of the unrepaired routes
before deciding how to go on. The routes themselves are the same as in
grt-first, with no overflow and 1,004,943 um of wire::

    Layer   Resource  Demand  Usage (%)
    M2        775654  317731     40.96%
    M3       1037890  444490     42.83%
    M4        800375  299006     37.36%
    M5        887512  149917     16.89%
    M6        677049  219023     32.35%
    M7        471157   12277      2.61%

The worst hold path at FF runs between two scheduler registers whose clocks
arrive 209 ps apart. The capture clock passes ``clknet_3_2_0_clk``, a
level-3 net that also feeds six macro clock buffers 45 to 85 um away, and a
gate copy whose 14 registers see a slew of 164 ps::

    placement estimate   clkbuf_4_5_0_clk/A   92.3 slew  28.0 wire delay
    global-route         clkbuf_4_5_0_clk/A  243.3 slew  78.8 wire delay
    placement estimate   state_stored[18]/CLK  46.0 slew   8.9 wire delay
    global-route         state_stored[18]/CLK 163.8 slew  53.6 wire delay

Over all 11,248 ``clk`` sinks, the routes move the late tail of the tree and
leave its bulk where the tree stage put it:

.. list-table:: Clock arrival at SS, ps
   :header-rows: 1

   * - Parasitics
     - p50
     - p90
     - p99
     - max
   * - placement estimate (clock wires as M5)
     - 352.0
     - 381.4
     - 415.2
     - 436.0
   * - global-route estimate
     - 364.0
     - 431.1
     - 502.8
     - 539.6

The tree was balanced on the placement estimate, which prices every clock wire
as M5. The long upper-level nets that the tree stage made, when it hung the
macros on the nearest leaf buffer's input net and fed late groups one level
higher, run partly on M2 to M4 and through via stacks, and come out two to
three times slower. The same routes also push clock-pin slew past the
sign-off's limit of 60 ps at the typical corner. On the typical libraries
572 of 11,347 clock pins exceed it on the placement estimate and 921 on the
global-route estimate (p99 77.8 and 92.2 ps, max 97.9 and 172.3 ps).

Timing repair on these estimates chased the late tail with thousands of hold
buffers. The global-route stage therefore no longer repairs timing, and a new
stage ``eco`` repairs it on the extracted parasitics of the routed design and
routes only the nets that it changed.

Clock tree on the platform's wire estimate (cts-second, stopped)
----------------------------------------------------------------

A trial of the tree stage priced clock wires at the platform's 51 ohm/um in
place of M5's 19, split gates into copies of at most 8 registers in place of
16, and let the tree builder group at most 4 gate copies within 25 um. The
chain at ``aclk``'s root first overshot by 2,066 ps with 105 buffers. Its
step is measured across the buffers of the previous pass, and a measure near
zero makes the next pass insert many at once. With the step held at 15 ps or
more the chain ended 10.9 ps from ``clk``'s mean. The three balancing passes then added 839, 543 and 4,370
buffers, against 530, 334 and 282 in cts-first:

.. list-table:: After the tree, before repair (placement estimate)
   :header-rows: 1

   * - Run
     - gate copies
     - SS setup WNS
     - SS hold WNS
     - FF hold WNS
     - FF hold TNS
   * - cts-first
     - 599
     - -273.4
     - -76.1
     - -88.4
     - -24,298.0
   * - cts-second
     - 1,359
     - -388.9
     - -264.4
     - -316.2
     - -139,857.6

The run was stopped before repair. None of its changes is in the flow.

Detailed route (route-first)
----------------------------

``make route`` routed the unrepaired global routes in 3 hours 11 minutes, with
a peak of 32.2 GB. The first pass left 43,736 markers and the next two 10,141
and 9,107, each pass taking 40 to 51 minutes. Later passes work only where
markers remain, and from the fourth pass on it went down to 536, 51, 13 and 7.
Four markers then stayed through the last of 64 passes:

.. list-table:: Markers left by the router
   :header-rows: 1

   * - Rule
     - Layer
     - Where
   * - metal spacing
     - M4
     - ``read_data[0]`` of node bank 0 of each pipe against node bank 1's
       obstruction, and the same for banks 2 and 3, at y = 100.8 um

The four are the same case. Each node bank's ``read_data[0]`` pin lies at the
top of the lower macro of a stacked pair, and the wire that leaves it runs too
close to the upper macro. The pairs need more room between them, or the pin a
keep-out, in the floorplan.

The routed design has 844,600 um of wire and 1,020,827 vias (M2 154,772,
M3 265,215, M4 202,628, M5 89,592, M6 126,532, M7 7,031 um), 16% less wire
than the global routes.

Final database and timing (route-first)
---------------------------------------

``make final`` filled every row with both flavours' fillers, renamed 1,143
clock delay buffers off the names of their nets, and extracted the routed
design. Its own timing, both corners in one session, on the flow's SDC::

    6_final  slow setup_wns_ps -132.8 setup_tns_ps -93616.2 hold_wns_ps -55.4 hold_tns_ps -983.7
             fast setup_wns_ps 158.5  setup_tns_ps 0.0      hold_wns_ps -74.4 hold_tns_ps -19027.6

The extracted figures confirm the global-route estimates (-117.6 ps setup and
-92.3 ps hold there). The worst setup paths start at
``u_sched.g_read[0].read_state[53]`` and end on the enables of the gate copies
of ``u_pool.g_context[13].g_best[0]``, which are clocked ahead of their
registers. The worst hold paths run between the scheduler's context and read
registers, whose clocks pass the long nets above. We did not report the key
port's paths, which led after the tree, on this database.

Clock-tree trials on the placed database (cts-rc1 to cts-rc3)
-------------------------------------------------------------

Three further trials of the tree stage ran on 5 threads, each stopped after
the tree and taken through global routing without repair, so that the tree
is judged on the routes' estimates. All three price clock wires at the
platform's 51 ohm/um. On cts-first that estimate came within 2 ps of the
global-route figure at the 90th percentile and within 12 ps at the latest
pin, where M5's 19 ohm/um was 50 and 104 ps short. They differ from the
committed stage as follows:

- Every clock pin over 60 ps at the typical corner sat behind a gate copy
  whose registers spread over 33 to 105 um. A copy now spans at most 30 um
  (half the perimeter of its registers), and its drive counts the wire. That
  makes 1,403 copies in place of 599.
- Sinks more than 20 um from their tree buffer get a buffer of their own.
- Late groups get a stronger driver in place of a feed from one level higher.
- cts-rc1 fed each macro from the nearest net, and cts-rc2 put its buffer
  beside that net. cts-rc3 feeds a macro only from a net that arrives early
  enough, and repeats a wire longer than 40 um.

.. list-table:: Trees on global-route estimates, before repair
   :header-rows: 1

   * - Run
     - SS arrival p50 / p90 / p99 / max
     - clock pins over 60 ps (TT)
     - SS setup WNS
     - FF hold WNS / TNS
   * - cts-first (after repair)
     - 364.0 / 431.1 / 502.8 / 539.6
     - 921
     - -117.6
     - -92.3 / -36,942
   * - cts-rc1
     - 365.4 / 381.4 / 453.2 / 504.5
     - 8
     - -364.0
     - -74.9 / -20,794
   * - cts-rc2
     - 362.4 / 378.7 / 445.6 / 463.2
     - 20
     - -395.5
     - -86.3 / -19,098
   * - cts-rc3
     - 361.6 / 378.0 / 448.1 / 466.4
     - 2
     - -397.4
     - -73.4 / -16,553

cts-first's figures are those of its repaired database, which holds 6,885
hold buffers, and the trials had no repair at all. Arrivals and slews compare
directly, and setup and hold do not. cts-rc3 holds its tree on the routes and
meets the slew limit but for two pipe W gate copies. Its setup stays far off:

- With ideal clocks the data paths read -187.0 ps at SS on placement and
  -212.5 ps on the global routes, against +76.3 and +12.4 ps for cts-first's
  repaired database. The trials had no timing repair, and their extra gate
  copies load the enable nets. Which of the two makes the gap was not traced.
- Pipe W's registers arrive 40 to 45 ps after the rest in every run, and pipe
  W's two rule-bank macros about 100 ps after the other macros in cts-rc3.
  The pipe W gate (ICGx1) and the slow upper nets of W's tree are the likely
  cause. It was not tested.

None of these changes is in the flow yet. The tree builder's own balancing,
repair after the trial trees, detailed routing and the sign-off were not run
on any of them.

Sign-off run on the final database (signoff-first, cut off)
-----------------------------------------------------------

``signoff run signoff/pcl_slice.toml --record -j 10`` ran on the final
database of route-first and was cut off, with the database, before it printed
a verdict. Its report and ``runs/signoff.csv`` were therefore never written,
and the figures below are those that the run had printed by then.

.. list-table:: Checks that had ended
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size, structure, design, bench (15 of 15), placement, crossings,
       coverage, equiv, lvs (7 of 7), rtl, grid, parasitics, corners,
       macros, gatesim (22 of 22), power, drc (3 of 3)
   * - N/A
     - antenna (ASAP7 has no antenna rules), frozen, rebuilt
   * - fail
     - slack, electrical
   * - not reached
     - ir, routing, clocks, sdc, mutants, goals and the rest

The two failures:

- slack. Setup in ``func`` at SS missed by 132.75 ps on 3,008 of 24,623
  endpoints, worst from ``u_sched.g_read[0].read_state[53]`` to the enable of a
  gate copy of ``u_pool``'s best-rule registers. Hold in ``func`` missed by
  74.4 ps at FF on 946 endpoints, 55.4 ps at SS on 63 and 52.7 ps at TT on 344.
  ``func_woff`` missed setup on 1,837 endpoints and hold at FF on 704, and
  ``shift`` missed hold as ``func`` did.
- electrical. 331 pins broke the slew limit at SS and 229 at TT and FF. The
  worst was ``u_pipe_w.mem_mask[1]/SE`` at 0.718 ns against 0.32 ns, on the
  scan-enable tree inside PD_W. No stage after the clock tree repairs design
  rules on routed wires, and the ECO stage, which does, has not run.

Neither failure points at the RTL. Both lie in the clock tree and in repair
after routing.
