Rebuild with the raised PD_W edge and scan chains reordered after the tree
==========================================================================

The machine again came without a build folder, so these runs rebuild the
design from a clean checkout (RTL 65b3fee, ``CONTEXTS`` 14). Two builds ran
side by side through placement on 7 threads each. The baseline build used the
flow of commit 60d81a0. The edge build added the PD_W edge change of commit
c3399c4. The clock-tree stage then had to be repaired for the installed
OpenROAD, and a reorder of the scan chains after the tree was added and
judged on the edge build's placed database. The tree and global route of that
build ran on 8 threads.

Clock-tree stage on the installed OpenROAD
------------------------------------------

The first tree run of the edge build stopped after three minutes::

    cts: 36 buffers at the root of aclk, aclk now 554.0 ps from the mean of clk
    [ERROR EST-0104] inconsistent parasitics state

The first buffer at ``aclk``'s root gained only 4.4 ps, because it relieves
the port's driver, and the stage took its step from that buffer and asked for
35 more at once. The stage comment already said that the step should come
from later buffers. It now does, and ``aclk`` lands 0.7 ps from ``clk``'s
mean with 11 buffers. The error came from ``insert_buffer``, which in this
build refuses to run while a net that the script rewired (a hoisted group)
still has invalid parasitics. The stage now estimates again after each hoist.

The repaired run then finished its repair and stopped in the last report::

    slow setup_wns_ps -3.6 setup_tns_ps -8.1 hold_wns_ps 12.1 hold_tns_ps 0.0
    fast setup_wns_ps 199.1 setup_tns_ps 0.0 hold_wns_ps 4.7 hold_tns_ps 0.0
    Error: cts.tcl, 392 invalid command name "violators"

The database was written after that report, so make deleted it with the
stage's 68 minutes. The same command ran without error in a separate session
on the tree's database, so the cause is not known. The stage now writes its
database before its reports, and the tree, global-route and final stages
report design rules through one procedure that prints a failure with its
trace and goes on. The baseline build's tree stage ran with the old script on
its own database and passed both points.

Synthesis is not repeatable
---------------------------

The two builds synthesized the same RTL with the same script into netlists
of the same 59,880 cells and 19,486.7 um2, but with different internal net
numbers (265,505 lines of ``diff``). The placer sees the cells in a different
order, and the two placements part from the start. This may be much of the
unexplained spread between route-first and the rebuilds before. It also
means that the baseline and the edge build differ in more than the edge, so
the placed wire below does not measure the edge alone. The earlier pair of
placements in which only the edge differed gave 601,253 um against
620,694 um.

Hold on the scan links
----------------------

Hold repair after the tree inserted 7,328 buffers in the baseline build and
8,154 in cts-third, and they make up much of the routes. A probe outside the
flow read the edge build's tree database before repair, with the flow's
constraints and propagated clocks, and counted the register inputs within
10 ps of their hold check. Scan inputs were 3,216 of them, data inputs 546
and macro inputs 24. The chains had been stitched by location before the
tree, and 9,105 of their 11,315 links joined registers on different clock
nets. Where the capturing register is clocked later than the launching one,
the link needs delay.

``flow/scan_order.tcl`` now runs in the tree stage after skew balancing. It
groups each chain's registers by clock net, in the order that the stitch gave
them, and keeps each chain's head and tail. On the same database the probe
then counted 259 scan inputs, 500 data inputs and 13 macro inputs, and the
clock changes along the chains fell to 1,245::

    scan_order: 9065 links moved, 0 link buffers removed, clock changes along the chains 9105 before and 1245 after

A scan shift simulation of the reordered tree netlist, against the new
``5_1_scan_chains.json``, passed::

    SCAN TRACE PASS: 8 chains, 11323 flops
    SCAN SHIFT PASS: 8 chains shifted 4106 cycles at 10 ns, w_pwr_req high throughout

Results
-------

.. list-table:: Placement, tree and global route
   :header-rows: 1

   * - Figure
     - baseline
     - edge
     - edge with scan order
   * - PD_W region, south edge
     - 39.825 um
     - 50.625 um
     - 50.625 um
   * - Placed wire (detailed placement)
     - 856,084 um
     - 602,957 um
     - same database
   * - Placed setup WNS, SS
     - -10.4 ps
     - +3.1 ps
     - same database
   * - Tree run
     - cts-fourth
     - cts-fifth (database lost)
     - cts-sixth
   * - Skew balancing buffers
     - 1,955
     - 1,040
     - 1,040
   * - Hold endpoints before repair
     - 4,954
     - 3,775
     - 760
   * - Hold buffers
     - 7,328
     - 4,968
     - 1,199
   * - Tree stage, SS setup WNS / hold WNS
     - -58.5 / +9.9 ps
     - -3.6 / +12.1 ps
     - -3.7 / +12.1 ps
   * - Tree stage, FF hold WNS
     - +9.6 ps
     - +4.7 ps
     - +7.3 ps
   * - Tree stage time
     - 53 min
     - 68 min
     - 23 min
   * - Global route run
     - grt-seventh
     - not run
     - grt-eighth
   * - Global wire, overflow
     - 1,333,703 um, 0
     - not run
     - 983,328 um, 0
   * - Design repair on the routes
     - 207 buffers in 121 nets
     - not run
     - 11 buffers in 6 nets
   * - Global route, SS setup WNS / TNS
     - -143.5 ps / -211,784.8 ps
     - not run
     - -36.0 ps / -2,710.2 ps
   * - Global route, hold WNS SS / FF
     - -66.3 / -85.6 ps
     - not run
     - +1.0 / -7.7 ps
   * - Design area, utilization
     - 22,376 um2, 57%
     - not run
     - 21,512 um2, 54%

The global routes of grt-eighth by layer::

    M2     883447   342913   38.82%
    M3    1132837   448159   39.56%
    M4     892045   314315   35.24%
    M5    1005258   110160   10.96%
    M6     772496   203235   26.31%
    M7     537077     2806    0.52%
    [INFO GRT-0018] Total wirelength: 983328 um

The demand map of grt-eighth (``make pictures``' congestion step) still
shows the channel between pipe A's macros and PD_W full, and the band of
always-on logic under the macros busy, but far less of it red than in
cts-third's map::

    congestion_tiles: 1544 tiles of 5 um, busiest layer share median 0.47, 90th percentile 0.86, max 1.10

.. image:: pcl_slice_congestion_grt_eighth.png
   :width: 480

Two probes of global routing alone, outside the flow (0.15 held back, 10
congestion passes, no timing), gave 881,697 um on the edge build's placed
database and 928,711 um on its tree before repair. Against grt-eighth's
983,328 um, the tree, its repair and the design-rule repair together add
about 100,000 um. grt-seventh carries 350,375 um more than grt-eighth. A
third probe on cts-sixth's database, with 0.30 held back, left 2 overflows on
M6 after its 10 passes, with 1,039,188 um of wire, so the stage could hold
back more again.

Detailed route of the baseline (stopped)
----------------------------------------

To measure the router on the old routes with this build, ``make route`` ran
on grt-seventh on 10 threads while the edge build's tree ran::

    [INFO DRT-0199]   Number of violations = 68675.
    [INFO DRT-0267] cpu time = 05:47:02, elapsed time = 00:38:26, memory = 30256.78 (MB), peak = 33126.29 (MB)

It was stopped at the end of the second pass, with about 60,600 markers, to
free the memory for the routing of grt-eighth.

Detailed route of grt-eighth (route-fourth)
--------------------------------------------

``make route`` routed grt-eighth on 12 threads in 2 hours 1 minute, with a
peak of 34.7 GB. The markers fell much faster than on the earlier databases,
and from pass 8 to the last of the stage's 24 passes the same four stood:

.. list-table:: Markers after each pass
   :header-rows: 1

   * - Pass
     - route-first
     - route-third
     - route-fourth
     - minutes (route-fourth)
   * - 0
     - 43,736
     - 75,660
     - 54,617
     - 29
   * - 1
     - 10,141
     - 30,252
     - 15,339
     - 36
   * - 2
     - 9,107
     - 29,418
     - 13,214
     - 23
   * - 3
     - 536
     - 5,517
     - 1,164
     - 14
   * - 4
     - 51
     - 2,637
     - 222
     - 4
   * - 5
     - 13
     - 1,774
     - 34
     - 1
   * - 8 to 24
     - 4
     - 935 (pass 8)
     - 4
     - under 4 each

The four are the M4 spacing markers that route-first left, at
``read_data[0]`` of the lower node bank of each stacked pair, against the
upper macro::

    violation type: Metal Spacing
        srcs: inst:u_pipe_a.g_node_bank\[1\].u_node_bank.u_macro net:u_pipe_a.g_node_bank\[0\].u_node_bank.read_data\[0\]
        bbox = (18.8560, 100.8000) - (18.8800, 100.8480) on Layer M4

The routed design has 839,514 um of wire (M2 151,805, M3 261,598, M4 220,722,
M5 77,013, M6 126,148, M7 2,226 um) and 1,041,865 vias. ``check_antennas``
found no violation, which it cannot find with ASAP7's rules.

Final database (final-second)
-----------------------------

``make gds`` then filled the rows (520,855 fillers), renamed 1,035 clock
delay buffers off the names of their nets, extracted the routed design and
streamed it, in 11 minutes. Its own timing, both corners in one session, on
the flow's SDC, without the ECO stage::

    6_final  slow setup_wns_ps -97.9 setup_tns_ps -11736.2 hold_wns_ps -7.2 hold_tns_ps -17.2
             fast setup_wns_ps 211.1 setup_tns_ps 0.0      hold_wns_ps -9.8 hold_tns_ps -54.3

.. list-table:: Final timing on the flow's SDC
   :header-rows: 1

   * - Figure
     - final-first (route-first)
     - final-second (route-fourth)
   * - SS setup WNS / TNS
     - -132.8 / -93,616.2 ps
     - -97.9 / -11,736.2 ps
   * - SS hold WNS
     - -55.4 ps
     - -7.2 ps
   * - FF hold WNS / TNS
     - -74.4 / -19,027.6 ps
     - -9.8 / -54.3 ps

The worst setup paths again end on the enables of the reorder buffer's gates
(``u_rob.g_entry[39].u_result_gate.u_icg``), and the worst hold paths on pipe
W's return registers (``u_pipe_w.ret_word[127]``). The design-rule report
lists 75 slew misses at the slow corner, the worst 53.6 ps over the 320 ps
limit at ``place14503/A``.

Sign-off slack on final-second (signoff-partial)
------------------------------------------------

``signoff run signoff/pcl_slice.toml --only slack,routing,clocks`` started on
final-second 12 minutes before the end of the session. Its slack check
finished in 883 s (43 of 54 items passed, all misses open under the pending
row)::

    fail setup/func/SS: -0.097885 ns (at least 0), u_sched.g_wb[0].mask[0]$_DFF_P_/QN to u_rob.g_entry[39].u_result_gate.u_icg/ENA; 482 of 24623 endpoints miss
    fail hold/func/SS: -0.007418 ns (at least 0), key_data[0] to u_key_in.admit_key0[0]$_DFF_P_/D; 4 of 24620 endpoints miss
    fail hold/func/FF: -0.009806 ns (at least 0), u_pipe_w.cut_high[87]$_DFF_P_/QN to u_pipe_w.ret_word[127]$_SDFF_PP0_/D; 13 of 24620 endpoints miss

Its routing and clocks checks had not ended at the stop, and no verdict was
printed. ``make final-checks`` on the same database had passed the scan shift
through all 8 reordered chains, the four-state runs, the Vt share (SLVT 0.5%
of 63,573 instances) and the PD_W membership checks, and had not finished the
power-down simulation and the floorplan check.

Not run
-------

- The edge build without the scan order was not taken to global routing,
  because its tree database was lost. The edge change and the scan order are
  therefore judged together at global routing.
- The design-rule report of cts-fifth failed, so its slew figures are
  missing. The probe's counts are register inputs within 10 ps of their
  hold check, not the repair's own endpoint list.
- The cause of the ``report_check_types`` failure was not found.
- final-second has not been through the ECO stage or a full sign-off run.
