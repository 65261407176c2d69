Rebuilding the clock tree and global route
==========================================

No database of the earlier runs was kept, so these runs rebuild the design
from a clean checkout at commit e58ec5a (RTL 65b3fee, ``CONTEXTS`` 14). The
flow is the one that made route-first, and each stage ran under make on 8
threads unless a row says otherwise. Synthesis to detailed placement took 24
minutes.

Clock tree (cts-third)
----------------------

``flow/cts.tcl`` is unchanged since cts-first, but it met a different placed
database. The placed figures of place-csr-14 were not run again, and the
earlier database could not be compared, so we do not know where the two
placements part. The tree stage made the same 599 gate copies and then read
worse hold before repair::

    5_1_cts_tree  slow setup_wns_ps -214.6 setup_tns_ps -33900.3 hold_wns_ps -111.0 hold_tns_ps -14476.5
                  fast setup_wns_ps 99.4   setup_tns_ps 0.0      hold_wns_ps -108.5 hold_tns_ps -30420.7
    5_1_cts       slow setup_wns_ps -56.5  setup_tns_ps -314.8   hold_wns_ps 11.3   hold_tns_ps 0.0
                  fast setup_wns_ps 119.9  setup_tns_ps 0.0      hold_wns_ps 7.1    hold_tns_ps 0.0

.. list-table:: Clock-tree stage
   :header-rows: 1

   * - Run
     - aclk root buffers
     - balancing buffers
     - hold buffers
     - SS setup WNS after repair
     - failing endpoints
   * - cts-first
     - 11
     - 1,146
     - 6,885
     - -14.2
     - 10
   * - cts-third
     - 9
     - 1,861
     - 8,154
     - -56.5
     - 13

Setup repair again ended on the enables of the gate copies in ``u_key_in``
(``g_entry[1].u_entry_gate.u_icg_copy_5/ENA``). The stage took 1 hour 10
minutes, most of it in repair.

Global route with a quarter of each layer held back (grt-fourth, failed)
------------------------------------------------------------------------

``make global-route`` with the committed layer adjustment of 0.25 overflowed
on its first pass and had not cleared after the last of 50 congestion passes,
so the router stopped the stage after 1 hour 47 minutes::

    first pass   Total  4649847  1999916  43.01%  15 / 9 / 7467   wirelength 1348882 um
    pass 50      Total  4649847  2116835  45.52%   3 / 0 / 6      wirelength 1440867 um
    [ERROR GRT-0116] Global routing finished with congestion.

The first-pass line comes from a run of the stage's commands outside make,
on 2 threads and with no congestion passes. On that pass M4 carried 4,907 of
the 7,467 overflows, M2 1,711 and M6 707. The routes on the same floorplan in grt-first had no overflow and
1,004,943 um of wire.

Global route with 0.15 held back (grt-fifth)
--------------------------------------------

A run of the stage's commands with 0.15 held back, on 2 threads outside make,
had no overflow after 11 congestion passes. The stage now holds back 0.15,
and ``make global-route`` ran it on 8 threads.

The stage took 14 minutes and gave the same routes as that run::

    Layer   Resource  Demand  Usage (%)
    M2        882630  415325  47.06%
    M3       1132837  623890  55.07%
    M4        892045  390797  43.81%
    M5       1005258  273402  27.20%
    M6        772584  285206  36.92%
    M7        537077   43772   8.15%
    [INFO GRT-0018] Total wirelength: 1370957 um

    5_2_global_route  slow setup_wns_ps -121.4 setup_tns_ps -57708.8 hold_wns_ps -106.5 hold_tns_ps -1845.7
                      fast setup_wns_ps 150.1  setup_tns_ps 0.0      hold_wns_ps -118.0 hold_tns_ps -6822.2
    Design area 22410 um^2 57% utilization.

That is 36% more wire than grt-first on the same floorplan. Against grt-third,
the unrepaired routes of cts-first, setup is 3.8 ps worse and hold at FF
25.7 ps worse. The worst hold paths are scan links into
``u_pipe_a.read_key1``, whose capture clock comes 118 ps after the launch, and
the worst setup paths end on ``u_pool``'s packet registers and the enables of
``u_rob``'s and ``u_pool``'s gates. On these estimates 911 pins broke the slew
limit of 320 ps, the worst by 269 ps at ``u_sched._21274_/B``. The stage now
repairs design rules after routing, and routes again the nets that this
moves, so it ran once more.

The demand map below is drawn from the run outside make with 0.15 held
back. Red tiles carry more demand than their share of the tracks. The band of
logic under the macro columns and the channel between pipe A's and pipe W's
macros are full, and so is the strip east of pipe W's macros.

.. image:: pcl_slice_congestion_cts_third.png
   :width: 480

Global route with design repair (grt-sixth)
-------------------------------------------

``make global-route`` then routed, repaired design rules on the routes'
estimates, legalized, and routed the touched nets again, in 21 minutes.
Design repair found 139 nets over the slew limit and put 225 buffers on them::

    5_2_global_route  slow setup_wns_ps -131.2 setup_tns_ps -48138.1 hold_wns_ps -106.5 hold_tns_ps -1659.4
                      fast setup_wns_ps 150.1  setup_tns_ps 0.0      hold_wns_ps -118.0 hold_tns_ps -6312.8
    Design area 22464 um^2 57% utilization.

.. list-table:: Slew on the global routes' estimates
   :header-rows: 1

   * - Run
     - pins over 320 ps
     - worst slew, ps
   * - grt-fifth
     - 911
     - 589.0
   * - grt-sixth
     - 155
     - 642.3

The repair cleared most pins but left a worse one. The worst are loads of
``net15252``, which a BUFx5 of the placer's buffering drives from (117, 105)
to 18 loads spread over 61 by 47 um around pipe A's macro columns, with
42.4 fF of wire. Setup at SS lost 9.8 ps, and we did not trace which repair
cost it. The ECO stage, which has not run yet, repairs slew on the routed
design.

Where the demand comes from
---------------------------

We measured two things that bear on the crowding. Neither was measured on the
earlier database, so we cannot tell whether either explains the difference
from grt-first.

- Scan chains. The stitch orders flops by location in bands of 4 um. We
  first measured the half-perimeter of each flop's ``SI`` net, 152,053 um
  after global placement and 107,608 um after the tree. That figure is wrong
  as a measure of the chains, since the scan flop has only ``QN`` and each
  such net also carries the flop's functional loads. The 11,315 links
  themselves, from each flop to the next in ``4_3_scan_chains.json``, total
  22,756 um after global placement and 22,812 um after the tree (median
  1.67 um, 90th percentile 3.4 um, 99th percentile 6.6 um, longest 135.9 um),
  under 2% of the global routes. The chains are not a cause of the crowding.
- PD_W. Its fence covers 12,276 um2, of which cells fill 946 um2 (14% of the
  area left by its macros). The always-on cells fill 46% of theirs, and the
  fence keeps them out of PD_W's empty rows. The region's size follows from
  its macros and from the four VDD_W bump sites that it must cover, not from
  its cells.

- Kinds of net. On grt-sixth's route guides (1,743,956 um in all), clock
  nets take 6.9%, nets that reach a hold buffer 6.5% and the scan-enable
  trees 3.0%. The rest is functional logic.

A placement of pipe W's macros that leaves the region smaller is the next
change to try, judged at global routing.

Detailed route (route-second, stopped)
--------------------------------------

``make route`` started on grt-sixth with 10 threads, to measure the first
pass of the router on these routes. Its first pass took 59.5 minutes with a
peak of 33.6 GB and left 75,660 markers, against 43,736 after route-first's
first pass. Most are on M2 to M4::

    Viol/Layer       M1     M2    V2     M3    V3    M4    V4    M5   V5   M6   V6   M7
    CutSpcTbl         0      0     0      0  1562     0   675     0  119    0    6    0
    EOL               0   4283     0   1921     0  1143     0    99    0   13    0    0
    Metal Spacing   661   2252     0   4693     0  1233     0   139    0   36    0    0
    Recheck          21   3206     0   2633     0  1429     0   451    0  111    0   12
    Short             0   9010   590   4100   101  2266    73   409   25  214   13    5
    eolKeepOut        0  19362     0   6202     0  6004     0   512    0   74    0    0
    Total wire length = 1197505 um.

We stopped the run in its second pass. At this rate the router would need
well over the 3 hours 11 minutes of route-first, and the markers call for
less crowding before the next attempt rather than more passes.

Trial tree with repair (cts-rc3-repaired, stopped)
--------------------------------------------------

The trial tree cts-rc3 ("Routing the clock-tree database") ran once more, now
through the stage's own repair, on the placed database of this rebuild, on 4
threads beside the stage of cts-third. Its change is not in the flow.

.. list-table:: Trial against the committed tree, on the same placed database
   :header-rows: 1

   * - Run
     - gate copies
     - balancing buffers
     - SS setup WNS before / after repair
     - FF hold WNS before repair
     - hold buffers
   * - cts-third
     - 599
     - 1,861
     - -214.6 / -56.5
     - -108.5
     - 8,154
   * - cts-rc3-repaired
     - 2,274
     - 2,715
     - -284.6 / -51.8
     - -82.7
     - 3,659 when stopped

Setup repair ended at -51.8 ps on 52 endpoints, again on the enables of
``u_key_in``'s gate copies. Hold repair began at -82.7 ps on 4,710 endpoints
and from pass 1,320 stayed at -53.4 ps on ``u_pipe_w.u_port_bank.u_macro/wd_in[51]``,
a macro input that needs about 50 ps of hold. We
stopped it after pass 3,120, 3 hours after the stage began. The trial tree
starts with better hold than the committed one, but hold repair made no
progress on that pin in 1,800 passes, and we did not trace why.

Not run
-------

- Detailed routing went through one pass only, and the ECO stage, fill,
  extraction, the stream and the full sign-off run did not run on this
  database.
- Whether the change to 0.15 adds to the router's markers was not tested,
  since the routes at 0.25 never finished.
- The cause of the 36% rise in global wire over grt-first is not known.
