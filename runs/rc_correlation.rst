RC correlation of the estimates with route-fifth's extraction (rc-correlation)
==============================================================================

The previous layout lost about 60 ps of setup between its global-route
estimate (grt-eighth, -36.0 ps) and its extraction (final-second, -97.9 ps),
and its hold and slew misses sat on nets that the estimates had priced short.
Placement repair, the tree stage and global-route repair all time the design
on estimates made with the kit's ``setRC.tcl``, so they fix the wrong paths
by the wrong amounts. This run measures the estimates against the extraction
of the rebuild recorded in "Full sign-off of final-third and a rebuild for the
routing, IR and clock misses" and scales the estimate RC to it.

Data
----

All inputs come from the rebuild's build folder (RTL 65b3fee, ``CONTEXTS`` 14)
and were only read.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``5_2_global_route.odb``
     - grt-ninth, with its global routes stored as guides
   * - ``5_4_eco_before.spef``
     - the extraction of route-fifth (``5_3_detail_route.odb``) made by the
       ECO stage with the platform's ``rcx_patterns.rules``, before the swaps

Detailed routing changed no cell or net, so the nets of the two databases
match by name. The stage reports of the two read::

    5_2_global_route     slow setup_wns_ps -50.2 setup_tns_ps -9389.0  hold_wns_ps 12.5 hold_tns_ps 0.0
                         fast setup_wns_ps 132.5 setup_tns_ps 0.0      hold_wns_ps -16.8 hold_tns_ps -457.7
    5_4_eco_before       slow setup_wns_ps -74.7 setup_tns_ps -18289.6 hold_wns_ps 10.1 hold_tns_ps 0.0
                         fast setup_wns_ps 115.9 setup_tns_ps 0.0      hold_wns_ps -10.9 hold_tns_ps -192.5

Method
------

``scripts/rc_correlation.tcl`` runs in one OpenROAD session (2 threads,
3.9 GB, 6 to 7 minutes) and ends by calling ``scripts/rc_correlation.py``
for the tables. It takes the flow's settings from the Makefile's exports,
and was run from the top of the checkout as::

    CORRELATION_INPUT=<build>/pcl_slice CORRELATION_DIR=build/rc_correlation/after NUM_CORES=2 \
      make -s --eval='rc-correlation: ; openroad -no_init -no_splash -exit -threads 2 scripts/rc_correlation.tcl' rc-correlation

The session does the following.

- It opens grt-ninth through ``open_corners``, so the estimates use exactly
  the RC that the flow sets, and renames the cells off the names of their
  nets as the ECO stage did before extraction.
- It reads ``constraints/pcl_slice_flow.sdc`` through ``read_built_sdc``,
  with ``::clock_tree_built`` at 1, as the global-route stage does.
- It reads the SPEF for both corners and keeps the 300 worst SS setup
  endpoints and the 300 worst FF hold endpoints (one path each), their slack
  and the nets on their data paths.
- It runs ``estimate_parasitics -placement`` and then
  ``estimate_parasitics -global_routing``, writes each estimate as a SPEF and
  takes the worst slack at the same endpoints.

``scripts/rc_correlation.py`` compares each net's total capacitance (ground and coupling, as
the timer grounds it) and summed resistance. A ratio is the estimate over the
extraction, summed over a class, and the median is that of the single nets.
The dominant layer of a net is the layer with the most guide length in its
global route. The script fails when an input is missing, a SPEF line does not
parse, or a table, path list or net list is empty. With no database at the
input it stopped as it should::

    Error: rc_correlation.tcl, 13 rc_correlation: missing input /var/cache/tonasket-pcl/build_rccorr/pcl_slice/5_2_global_route.odb

and ``scripts/rc_correlation.py``, given an empty hold path list, printed
``rc_correlation: FAILED: no nets in .../path_nets_hold.txt`` and returned 1.

Error with the kit's values
---------------------------

Both estimates priced the wires light. The 407 nets on the setup paths had
0.807 of their extracted capacitance with placement estimates and 0.877 with
global-route estimates.

.. list-table:: Ratios by net class, kit's values
   :header-rows: 1

   * - Class
     - Nets
     - Mean C (fF)
     - Placement C
     - Placement R
     - Global route C
     - Global route R
   * - clock
     - 4,615
     - 2.00
     - 0.897
     - 0.826
     - 1.049
     - 1.304
   * - signal
     - 68,405
     - 2.30
     - 0.848
     - 0.766
     - 0.958
     - 1.105
   * - on setup paths
     - 407
     - 6.53
     - 0.807
     - 0.891
     - 0.877
     - 1.009
   * - on hold paths
     - 969
     - 3.12
     - 0.924
     - 1.111
     - 1.012
     - 1.128

The error grows with fanout and length. Nets of 16 loads and more had 0.823
of their capacitance with placement estimates and 0.922 with global-route
ones, while nets under 5 um of global route were priced at 0.960 and 1.644.
Those short nets carry 0.15 fF on average, so their excess costs little.

.. list-table:: Signal nets by dominant layer, kit's values
   :header-rows: 1

   * - Layer
     - Nets
     - Mean C (fF)
     - Placement C
     - Placement R
     - Global route C
     - Global route R
   * - M1
     - 14,935
     - 0.10
     - 0.991
     - 0.555
     - 1.821
     - 1.569
   * - M2
     - 36,728
     - 1.29
     - 0.839
     - 0.589
     - 1.033
     - 1.172
   * - M3
     - 9,897
     - 4.34
     - 0.865
     - 0.710
     - 0.903
     - 1.029
   * - M4
     - 4,005
     - 7.59
     - 0.822
     - 0.958
     - 0.904
     - 0.997
   * - M5
     - 973
     - 10.22
     - 0.850
     - 1.127
     - 0.937
     - 1.033
   * - M6
     - 1,850
     - 13.27
     - 0.859
     - 1.636
     - 0.930
     - 1.044
   * - M7
     - 17
     - 17.06
     - 0.874
     - 1.555
     - 0.837
     - 1.007

The single signal value of the placement estimate sits between the layers,
so it prices the resistance of M2 and M3 nets low and that of M6 nets 1.6
times high. The M1 class holds the nets whose route is mostly pin access.

Correction
----------

``set_estimate_rc`` in ``flow/open.tcl`` now sources the kit's file and then
sets the scaled values. ``open_stage`` (global placement, placement repair,
detailed placement and the placement timing reports) and ``open_corners`` (tree, global route and later
stages) both call it, in place of the kit's file and the clock setting on M5.

.. list-table:: Scales on the kit's values
   :header-rows: 1

   * - Setting
     - C scale
     - R scale
     - Source
   * - ``set_layer_rc`` M2
     - 0.97
     - 0.85
     - signal nets by dominant layer, global route
   * - ``set_layer_rc`` M3, M4
     - 1.11
     - 1.00
     - same
   * - ``set_layer_rc`` M5
     - 1.07
     - 1.00
     - same
   * - ``set_layer_rc`` M6, M7
     - 1.08
     - 1.00
     - same, M7 taking M6's value since it has 17 nets
   * - ``set_wire_rc -signal``
     - 1.28
     - 1.12
     - R from the nets on setup paths, C from the slack sweep below
   * - ``set_wire_rc -clock`` (M5's values)
     - 1.115
     - 1.21
     - all clock nets, placement

The nets on the setup paths asked for 1.24 on the placement capacitance, but
that left the mean setup error at +8.7 ps. The placement estimate also prices
short nets at about 0.6 of their extracted resistance (0.571 under 5 um), and
the extra capacitance stands in for that. We timed six candidate
sets on the same endpoints in two further sessions before choosing.

.. list-table:: Mean slack error of the candidates (estimate minus extraction, ps)
   :header-rows: 1

   * - Set
     - Signal C, R
     - Clock C, R
     - Layers C
     - Placement setup
     - Placement hold
     - Global route setup
     - Global route hold
   * - kit
     - 1, 1
     - M5
     - 1
     - +74.3
     - +16.8
     - +17.3
     - -3.4
   * - a
     - 1.15, 1
     - scaled M5
     - as derived
     - +43.9
     - +18.9
     - +2.6
     - -4.3
   * - b
     - 1.25, 1
     - scaled M5
     - as derived, times 1.08
     - +22.0
     - +19.8
     - -20.5
     - -4.9
   * - c
     - 1.35, 1
     - scaled M5
     - as derived, times 1.15
     - +0.3
     - +20.7
     - -40.6
     - -5.4
   * - d
     - 1.30, 1.12
     - scaled M5
     - as derived
     - +1.8
     - +23.0
     -
     -
   * - e
     - 1.30, 1.12
     - 1.115, 1.21
     - as derived
     - -3.7
     - +17.3
     -
     -
   * - f
     - 1.24, 1.12
     - 1.115, 1.21
     - as derived
     - +8.7
     - +16.1
     -
     -

Result
------

The correlation script was run again with the corrected flow on the same
data. The global-route estimate of the same session now reads setup WNS
-78.6 ps against the extraction's -74.7 ps, where it read -61.8 ps before.

.. list-table:: Slack error at the 300 worst endpoints (estimate minus extraction, ps)
   :header-rows: 1

   * - Estimate and check
     - Mean before
     - Mean after
     - Mean absolute before
     - Mean absolute after
     - Range before
     - Range after
   * - placement, SS setup
     - +74.3
     - +1.5
     - 76.3
     - 26.0
     - -19.7 to +116.4
     - -105.4 to +40.4
   * - placement, FF hold
     - +16.8
     - +17.8
     - 16.8
     - 17.8
     - -0.2 to +39.8
     - -0.5 to +41.4
   * - global route, SS setup
     - +17.3
     - +2.6
     - 17.5
     - 8.9
     - -3.9 to +46.9
     - -21.5 to +34.6
   * - global route, FF hold
     - -3.4
     - -4.3
     - 5.2
     - 6.1
     - -18.5 to +14.3
     - -21.9 to +13.3

.. list-table:: Capacitance and resistance ratios after the correction
   :header-rows: 1

   * - Class
     - Placement C
     - Placement R
     - Global route C
     - Global route R
   * - clock
     - 1.110
     - 0.751
     - 1.104
     - 1.247
   * - signal
     - 1.086
     - 0.847
     - 1.013
     - 1.055
   * - on setup paths
     - 1.032
     - 0.991
     - 0.944
     - 0.979
   * - on hold paths
     - 1.183
     - 1.235
     - 1.084
     - 1.094

Remaining error
---------------

- The placement estimate still passes hold at FF 17.8 ps better than
  extraction on average, and more capacitance only widened that. Most of the
  wire capacitance of the hold paths is on M6 nets, whose resistance the
  single signal value prices 1.8 times too high (2.0 times after the
  correction), so no one scale serves both checks.
- A scale moves the mean, not the spread. Among the setup endpoints, the 33
  gate enables of ``u_key_in.g_entry[0]`` and ``u_key_in.g_entry[1]`` were
  within 20 ps of extraction with placement estimates and 13 ps with
  global-route ones, and now read up to 105 ps and 22 ps worse. The worst placement-estimated setup slack at the
  300 endpoints is -158.5 ps against the extraction's -74.7 ps, so placement
  repair will work on paths that the routes do not need.
- ``set_layer_rc`` serves clock and signal nets alike. Clock nets keep
  1.25 times their extracted resistance in the global-route estimate, and
  clock nets mostly on M4 1.29 times their capacitance.

Not checked
-----------

- No stage has run with the corrected values. How they change the repair
  buffers, area, slew and routed slack of a rebuild is unknown, and the
  routed estimate after the correction has not been through a full rebuild.
- The scales were derived and checked on one layout. The previous layout
  (grt-eighth and final-second) was not correlated.
- The global-route estimate read setup WNS -61.8 ps in this session and
  -50.2 ps in the stage's own report on the same database, while hold agreed
  at -16.8 ps. The difference was not traced. The stage times its routes in
  memory and this session reloads them from the guides.
- The slack is compared at the same endpoints, not on the same path, and the
  FF corner reads the same SPEF as SS, since ASAP7 has one set of extraction
  rules.
- Slew and capacitance limits were not compared, and the 20 ps slew margin
  of global-route repair was set on the kit's values.

Second layout: route-d70a (rc-correlation-d70a)
-----------------------------------------------

We ran the same script, unchanged, on the layout of RTL 2327c74 (grt-d70a
and the extraction of route-d70a made by its ECO stage). This layout was
built with the corrected values above, so the run shows how the scales
derived on route-fifth carry to a second layout. Nothing was tuned on it.

The estimate still reads setup too well, and by more than before. At the
300 worst SS setup endpoints the global-route estimate passes each one that
extraction fails, 48.9 ps better on average::

    rc_correlation: extracted setup WNS -34.7 ps at SS, hold WNS -16.8 ps at FF
    rc_correlation: placement setup WNS 18.1 ps at SS, hold WNS -1.5 ps at FF
    rc_correlation: global_route setup WNS 22.1 ps at SS, hold WNS -21.2 ps at FF

.. list-table:: Slack error at the 300 worst endpoints, corrected values (estimate minus extraction, ps)
   :header-rows: 1

   * - Estimate and check
     - route-fifth, mean
     - route-d70a, mean
     - route-d70a, range
   * - placement, SS setup
     - +1.5
     - +38.2
     - +24.2 to +69.5
   * - placement, FF hold
     - +17.8
     - +6.9
     - -1.0 to +56.1
   * - global route, SS setup
     - +2.6
     - +48.9
     - +29.8 to +68.9
   * - global route, FF hold
     - -4.3
     - +0.6
     - -13.3 to +15.5

Summed over all signal nets the global-route estimate matches extraction
(C 1.000, R 1.042). The error sits in the nets of middle fanout, which are
the buffered nets that carry the critical paths.

.. list-table:: Global-route estimate over extraction, signal nets of route-d70a
   :header-rows: 1

   * - Class
     - Nets
     - Mean C (fF)
     - C
     - R
   * - fanout 1
     - 38,983
     - 0.78
     - 1.120
     - 1.246
   * - fanout 4 to 7
     - 8,956
     - 4.77
     - 0.917
     - 0.959
   * - fanout 8 to 15
     - 3,881
     - 8.52
     - 0.919
     - 0.940
   * - on the setup paths
     - 1,232
     - 3.78
     - 0.915
     - 0.964

We timed the worst endpoint, ``u_pool.best[402]``, with full clock paths
in one session on the extraction and then on the global-route estimate.
The launch and capture clocks both arrive about 33 ps later with the
estimate, so the clock error cancels. The data path from
``u_sched.live[2]`` takes 887.4 ps on the extraction and 832.6 ps on the
estimate. Of its 21 stages, most lose 1 to 11 ps, the most on the buffer
chain of fanout 8 to 14 through ``u_pool``'s best-match select, whose loads read
about 10% more capacitance in extraction (21.0 fF against 19.2 fF at
``wire2662``). The second endpoint, ``u_sched.ready[12]`` from
``u_pwr_ctrl.w_loss``, shows the same split (data path 882.9 ps against
813.2 ps).

A scale by layer cannot fix this, since fanout-1 nets on the same layers
read 12% heavy. We have not changed the flow for it. The fix that the data
supports is a setup margin in the repair at global route equal to the
measured error, about 50 ps, so that repair before routing works on the
paths that extraction fails. It has not run, and the ECO stage, which
repairs on the extraction itself, is what closes these paths on route-d70a.
