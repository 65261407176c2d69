Placement for wire and congestion (place-a to place-d70a)
==========================================================

The RTL with registered enables failed global routing in grt-tenth, and its
placements took between 0.62 and 1.36 million um of wire for netlists that
differed by a flop. This record finds the cause in the last spreading of
global placement, fixes it with the target density, and takes the reset of
the return word and a restructured reorder-buffer room into the same build.
Every run below was placed from a clean build folder at 4 threads with
``CONTEXTS`` 14. Global routing was judged with ``make route-probe`` (five
congestion passes on the placed database).

Cause
-----

Three placements of RTL f2430d4, which differs from 1192817 only in the reset
of the return word, were compared:

- place-a, the flow as it stood (timing-driven, the placer's own estimate of
  congestion, density 0.62).
- place-b, the same with the global router judging congestion. It stopped with
  a floating-point exception in the second timing-driven pass's
  ``repair_design`` and gave no database.
- place-c, without timing-driven mode and with the global router judging
  congestion.

place-a came out with 1,312,843 um of HPWL and 18,464 units of overflow in
the probe, the worst placement of this design so far. place-c came out with
620,265 um and no overflow. The same settings on the next RTL (place-next,
with the restructured room for a pair) gave 972,233 um and 31 units of
overflow on M4, so timing-driven mode was not the cause, or not the only one.

Up to iteration 780 the logs of place-c and place-next stay within 3% of each
other, at an overflow of 0.19 and about 450,000 um. The log of place-c breaks
off there. In place-next the last 72 iterations took HPWL from 452,084 to
767,510 um while overflow fell from 0.19 to 0.10::

       780 |   0.1896 |  4.520843e+05 |   +2.28% |  6.21e-06 |
       852 |   0.0997 |  7.675099e+05 |          |  1.01e-04 |

The placer reports a minimum feasible density of 0.52 for these cells. A
target of 0.62 leaves the last spreading little room, and it moved logic out
of the band below the macros into the channels between them and the column
east of them. In place-a and place-next the cells of ``u_rob`` spread up that
column (a standard deviation of 33 to 35 um in y against 21 um in place-c),
and repair then needed 10,479 buffers in 2,032 nets against 8,249 in 1,337.

Fix
---

The target density is now 0.70. The placer keeps the global router's view of
congestion and stays out of timing-driven mode. Timing-driven mode weighted
nets by a slack taken while cells still overlapped and unbuffered nets read
-2.5 ns, and repair after placement meets setup without it.

.. list-table:: Detailed placement and route probe, SS, flow SDC
   :header-rows: 1

   * - Run
     - RTL
     - Density
     - HPWL (um)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Probe wire (um)
     - Probe overflow
   * - place-a
     - f2430d4
     - 0.62, timing-driven
     - 1,312,843
     - -47.8
     - -335.7
     - 1,916,343
     - 18,464
   * - place-c
     - f2430d4
     - 0.62
     - 620,265
     - -57.9
     - -57.9
     - 895,483
     - 0
   * - place-next
     - 2327c74
     - 0.62
     - 972,233
     - -54.6
     - -307.2
     - 1,335,348
     - 31
   * - place-d70b
     - f2430d4
     - 0.70
     - 606,631
     - -52.7
     - -1,092.0
     - not run
     - not run
   * - place-d70a
     - 2327c74
     - 0.70
     - 592,698
     - +25.9
     - 0
     - 860,282
     - 0

At 0.70 both netlists placed with about 0.6 million um, so the density, not
the draw, now sets the wire. The busiest-layer share of the probe's tiles has
a median of 0.42 in place-d70a against 0.70 in place-a
(pcl_slice_congestion_place_d70a.png, pcl_slice_congestion_place_a.png). The
hot spot left is the channel between the fourth and fifth macro columns, where
the scheduler's contexts meet both pipes, at up to 1.25 of the busiest layer
in single tiles.

Room for a pair
---------------

The only failing endpoint of place-c was ``u_rob.alloc_room``, from
``result_ready``, whose input delay is 380 ps, through the occupancy adder::

    -57.9 result_ready -> u_rob.alloc_room$_SDFF_PP1_/D

The register now takes one of two comparisons made without the release, and
the release selects between them (2327c74). A Yosys equivalence check of the
new ``pcl_rob`` against the old, with a plain stand-in for the clock gate on
both sides, proved all 6,116 compared signals equal. A first version, which
compared the allocated occupancy against ``ENTRIES - 1``, left ``alloc_room``
unproven, since it differs where a release meets an empty buffer, and was not
used. The check was run by hand and is not part of the flow.

Hold buffers on scan inputs
---------------------------

3,281 of the 5,636 hold buffers of cts-tenth fed scan inputs. Under the OCV
derates of the SDC, a scan link between two registers of one leaf net has 10
to 20 ps of hold slack at FF, so the 20 ps margin gave almost every link a
buffer. Scan inputs now take a margin of 10 ps, after every other endpoint has
taken its 20. On cts-tenth's tree, hold repair alone inserted 2,873 buffers
this way against 5,651 with one margin. Ordering each chain's clock groups by
latency within runs of eight groups was also tried on that tree. It cut the
links under 20 ps from 1,697 to 1,499 and added 5,286 um of link wire, and was
not kept.

Not done
--------

- place-b gave no database, so the effect of the router's view of congestion
  alone is not measured.
- place-d70b was not probed, since its netlist is not the one taken on.
- The reset of the return word (f2430d4) is in every run here. Its function
  checks are recorded with the power-down simulation.
