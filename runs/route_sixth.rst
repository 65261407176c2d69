Full sign-off of final-third and a rebuild for the routing, IR and clock misses
================================================================================

These runs first take final-third, the swapped database of "Full sign-off of
the rebuild and the first ECO round" (RTL 65b3fee, ``CONTEXTS`` 14), through a
full sign-off run that records its figures. A rebuild then aims at the three
misses that need a new layout: the four M4 markers at the stacked node banks,
the drop on VSS, and the slew at the registers' clock pins behind the gate
copies. It starts from the same synthesized netlist, copied into a build folder
of its own, so that it places the same cells.

Full sign-off on final-third (signoff-fourth)
---------------------------------------------

``signoff run signoff/pcl_slice.toml -j 8 --record`` ran on final-third in
75 minutes::

    SIGNOFF OPEN pcl_slice (not signed off): 22 passed; open: routing, ir, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

No check failed. Each open check matched its row in signoff/pending, and the
figures went to runs/signoff.csv (setup -8.717 ps, hold -10.182 ps, 105.944 mW,
839,515 um of wire). The record check is not applicable to a run that writes
the record.

.. list-table:: signoff-fourth by check
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - open, 44 of 54
     - setup -8.717 ps at SS in func, hold -10.2 ps at FF
   * - electrical
     - open, 16 of 19
     - 75 pins over the slew limit at SS in each mode
   * - ir
     - open, 2 of 3
     - VSS 4.3257% (30.3 mV at ``u_pipe_a.g_node_bank[0]``)
   * - clocks
     - open
     - clock-pin slew at TT up to 171.91 ps on 1,064 of 11,323 pins in func
   * - routing
     - open, 4 of 5
     - the 4 M4 markers at the stacked node banks
   * - goals
     - open, 1 of 2
     - 2.503 cycles a packet
   * - the other 22
     - pass
     - among them lvs, equiv, gatesim, drc, mutants, power and grid

Causes and fixes in the rebuild
-------------------------------

Routing
~~~~~~~

The upper bank of each stacked pair has its ``read_data[0]`` pin 48 nm above
its lower edge on M4, and the lower bank's M4 obstruction ended at that edge.
The floorplan now leaves 0.96 um (20 M4 pitches) between the two banks. The
halos cover the gap, so no cell goes there. The floorplan check now wants
exactly that gap, and it fails on the abutting floorplan of final-third
(4 failed) and passes on the rebuild's (76 passed).

IR drop
~~~~~~~

In signoff-fourth the node bank's current reached the grid through the M5 and
M6 straps above it and ran along M6 to the nearest VSS strap on M7, 8 um east
of the macro, since each gap between M7 bands held only one pair of straps.
The cells beside the bank read 13 mV, the bank itself 30.3 mV. The grid now
has two M7 pairs in each gap, with a VDD and a VSS strap over each macro
column, and M6 straps of 0.576 um in place of 0.288 um. The grid-only
analysis of ``make ir-grid`` with the logic at 62 mW, close to the routed
design's figure, reads:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VDD_W
     - VSS
   * - fp-logic-62
     - the grid of final-third
     - 2.60%
     - 2.63%
     - 2.83%
   * - fp-pairs-62
     - two M7 pairs
     - 1.86%
     - 2.33%
     - 2.50%
   * - fp-m6-62
     - two M7 pairs, M6 0.576 um
     - 1.60%
     - 2.28%
     - 2.32%

The worst macro node on VSS in the grid-only runs fell from 15.6 mV at pipe
A's north-west bank to 10.9 mV at pipe W's bank 2. The grid-only analysis
read 2.83% where sign-off read 4.33% on the same grid, so the margin that it
shows is no proof: the sign-off ir check on the rebuild has not run.

Clock-pin slew
~~~~~~~~~~~~~~

The tree stage split a gate's registers into copies of at most 16 however
far apart they were. A copy is now split again until its registers lie within
24 um of half perimeter. An STA probe outside the flow, with the TT libraries
and the flow SDC, reproduced signoff-fourth's figure on final-third's SPEF
(1,064 pins over 60 ps, worst 171.91 ps at ``u_csr.load_data[126]``). With
placement estimates on the tree databases it read:

.. list-table::
   :header-rows: 1

   * - Tree
     - Gate copies
     - Register clock pins over 60 ps at TT
     - Worst clock pin
   * - cts-sixth (final-third's tree)
     - 836
     - 557
     - 186.5 ps at ``u_csr.load_data[126]``
   * - cts-seventh (the rebuild)
     - 1,898
     - 2 (66.1 ps)
     - 282.6 ps at a gate copy's own clock pin

The split moved the problem up a level. The tree builder hung the copies
straight on its upper nets, and two of those nets (``clknet_6_20__leaf_clk``
and ``clknet_6_21__leaf_clk``) fed 25 copies each across the die. The tree
stage now feeds the copies of a tree net in parts of eight within 40 um, each
through a BUFx12. On cts-seventh's database the same probe then found
3 pins over 60 ps, worst 72.0 ps at pipe W's own gate, which hangs on the
root net. The tree stage has not run with that step, so the rebuild's routes
do not have it.

Margins
~~~~~~~

final-third missed hold by 9.8 ps at FF and broke the slew limit on 75 pins
at SS, all on nets whose estimates were short. The tree stage now repairs hold
with 20 ps of margin in place of 10, and the design-rule repair on the global
routes uses a slew margin of 20%.

The rebuild through global routing
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - previous build
     - rebuild
   * - Tree run
     - cts-sixth
     - cts-seventh
   * - Gate copies
     - 836
     - 1,898
   * - Hold buffers in the tree stage
     - 1,199
     - 7,021
   * - After the tree, SS setup WNS / TNS
     - -3.7 / -8.3 ps
     - -47.9 / -821.4 ps
   * - After the tree, hold WNS SS / FF
     - +7.3 ps, one figure recorded
     - +24.9 / +19.2 ps
   * - Tree stage time, 8 threads
     - 23 min
     - 68 min
   * - Global route run
     - grt-eighth
     - grt-ninth
   * - Global wire, overflow
     - 983,328 um, 0
     - 1,015,100 um, 0
   * - Design repair on the routes
     - 11 buffers in 6 nets
     - 64 buffers in 40 nets
   * - Global route, SS setup WNS / TNS
     - -36.0 / -2,710.2 ps
     - -50.2 / -9,389.0 ps
   * - Global route, hold WNS SS / FF
     - +1.0 / -7.7 ps
     - +12.5 / -16.8 ps
   * - Design area, utilization
     - 21,512 um2, 54%
     - 22,523 um2, 57%

The price of the split is in setup and hold buffers. Each enable now fans out
to more than twice as many copies, and after the tree the setup misses lay on
the copies' enables (worst ``u_key_in.g_entry[0].u_entry_gate.u_icg_copy_5``,
after repair). The stage's report before timing repair read -264.7 ps. On
the tree database before design repair, an OR3x1 in the scheduler drove the
enables of 33 copies at 1 ns of slew. Hold repair with 20 ps of margin added
7,021 buffers and still left 16.8 ps at FF on the global routes. We have not
traced that miss.

The global routes by layer::

    M2              881397        351227           39.85%             0 /  0 /  0
    M3             1131413        460195           40.67%             0 /  0 /  0
    M4              890719        318837           35.80%             0 /  0 /  0
    M5             1004665        126839           12.63%             0 /  0 /  0
    M6              680939        193032           28.35%             0 /  0 /  0
    M7              492441          3991            0.81%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1015100 um

The wider M6 straps cost 91,557 of M6's 772,496 units of resource (12%), and
the second M7 pair 44,636 of M7's 537,077 (8%). The demand map still shows the channel between pipe A's macros and PD_W full::

    congestion_tiles: 1555 tiles of 5 um, busiest layer share median 0.43, 90th percentile 0.90, max 1.13

.. image:: pcl_slice_congestion_grt_ninth.png
   :width: 480

Detailed route of grt-ninth (route-fifth)
-----------------------------------------

``make route`` routed grt-ninth on 12 threads in 1 hour 50 minutes, with a
peak of 35.7 GB, and left no marker::

    [INFO DRT-0199]   Number of violations = 62199.
    ...
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 18:43:24, elapsed time = 01:49:32, memory = 25865.82 (MB), peak = 35747.44 (MB)
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-fourth
     - route-fifth
   * - Markers after the first pass
     - 54,617
     - 62,199
   * - Markers at the end
     - 4 (M4, at the stacked node banks)
     - 0
   * - Time on 12 threads
     - 2 h 1 min
     - 1 h 50 min

The gap between the stacked banks removed the four M4 markers. The ECO
stage, fill, extraction, the stream and the sign-off have not run on
route-fifth, so its timing, IR and clock-pin slew on the routes are not known.

Checks on final-third
---------------------

``scripts/check_floorplan.py`` completed on a routed database for the first
time, on final-third: 81 items passed and 4 failed. The four failures are the
macro columns, since the check now asks for the 0.96 um gap that final-third
predates. The power-down simulation of final-third's netlist passed::

    POWERDOWN PASS: 600 results match, 268 while W was off, no unknown at 9946 always-on flop bits or the outputs, W restarted

What failed or went unchecked
-----------------------------

- No sign-off check has run on the rebuild. The IR and clock-pin figures
  above come from the grid-only analysis and from an STA probe with placement
  estimates.
- The gate-feed step of the tree stage was judged on cts-seventh's database
  only. The rebuild's tree does not have it, and its two upper nets with 25
  copies each stand in route-fifth.
- The span split made setup worse after the tree (-47.9 against -3.7 ps) and
  on the global routes (-50.2 against -36.0 ps), and the 20 ps hold margin
  cost 7,021 buffers. Both need another look before the next rebuild.
- A dry run of .ci/run on a fresh clone passed all seven steps at ff1380e, the
  last commit that changes the floorplan or the grid, in 92 minutes beside
  the rebuild. Later commits change the tree and global-route stages, which CI
  does not run, and records.
