First layout of the RTL with registered enables (cts-eighth to cts-tenth)
=========================================================================

This is the first build of RTL 1192817, which takes the late decisions off the
clock-gate enables, through placement, the tree and global routing. It was
built from a clean build folder at 8 threads, with ``CONTEXTS`` 14. It found
an unbuffered constant net after placement and two faults in the tree's skew
balancing, fixed all three, and then failed in global routing, where the
design now overflows. Nothing was routed.

Constant nets
-------------

The placed database reported 135 pins over the slew limit at SS, all on one
net in ``u_pool``::

    u_pool._17431_/B1                     320.00 1822.41 -1502.41 (VIOLATED)

An AND of ``move_target_w[0]`` drives it, and the scheduler ties that bit low,
so the net is constant and ``repair_design`` leaves it alone. Synthesis keeps
every module's boundary through mapping, so the constant does not reach the
AND. The repair stage now gives each load of a constant net a tie cell of its
own and removes a driver that is left without loads::

    tie_constant_nets: 2 constant outputs, 136 tie cells, 2 drivers removed

The placed database then reports no slew or capacitance violation, and setup
at SS stays at -21.49 ps. The same step found one constant driver in the RTL
before the change, with one load.

Skew balancing
--------------

The tree stage balances arrivals in three passes towards the 90th percentile
of all register arrivals. The first tree on this RTL, cts-eighth, took that
percentile afresh in each pass::

    balance_skew: 1185 buffers and 56 groups fed higher, towards 365.8 ps
    balance_skew: 1254 buffers and 161 groups fed higher, towards 367.4 ps
    balance_skew: 6700 buffers and 0 groups fed higher, towards 407.7 ps

Groups that the second pass fed higher loaded the nets above them, the
percentile rose by 40 ps, and the third pass delayed almost every group to
follow it. The passes now keep the first pass's target.

The fed-higher groups caused the second fault. A late gate copy is moved from
its feed buffer onto the tree net above, so gate copies climbed back onto the
nets that the feed step had just split. In cts-eighth and in cts-ninth, which
had the fixed target alone, ``clknet_4_15_0_clk`` drove 37 gate copies and
four buffers over 86 um::

    u_rob.g_entry[49].u_tag_gate.u_icg_copy_6/CLK  320.00  565.02 -245.02 (VIOLATED)

A group is now fed higher only onto a net with fewer than eight loads, the
feed step's own limit. The moves are also made once a pass has put in all its
buffers. ``insert_buffer`` stops on parasitics that a move leaves invalid, and
the earlier script estimated the whole design again after each move.

.. list-table:: Tree stage, placement estimates
   :header-rows: 1

   * - Figure
     - cts-eighth
     - cts-ninth
     - cts-tenth
   * - Target
     - moving
     - fixed
     - fixed
   * - Hoist limit
     - none
     - none
     - 8 loads
   * - Balancing buffers
     - 9,139
     - 2,329
     - 2,336
   * - Groups fed higher
     - 217
     - 223
     - 16
   * - Hold buffers
     - 6,856
     - 6,318 (repair stopped, RSZ-0064)
     - 5,636
   * - Mean skew, 737 worst FF hold paths
     - -85.3 ps
     - -84.9 ps
     - -75.7 ps
   * - Setup WNS / TNS at SS
     - -69.0 / -466.3 ps
     - -76.6 / -939.2 ps
     - -61.5 / -1,061.5 ps
   * - Hold WNS at SS / FF
     - +23.4 / +8.9 ps
     - -54.3 / -114.2 ps
     - +23.6 / +9.0 ps
   * - Pins over the slew limit at SS
     - 95, 88 of them clock pins
     - 98, 93 of them clock pins
     - 5, none a clock pin

The cts-eighth database was lost. Its script was changed while the stage ran,
the stage stopped in its reports, and make deleted the database. Its figures
come from the stage's log. cts-ninth ran in a copy of the build folder.

In cts-tenth, 48 endpoints miss setup at SS. The worst runs from
``u_csr.acknowledge`` in ``clk`` to ``u_axi_slave.request_wdata`` in ``aclk``
through a BUFx6f with 63 loads. Most of the others end at the enables of
``u_key_in``'s entry gate copies or in ``u_rob``.

Global routing
--------------

The global-route stage of cts-tenth (grt-tenth) failed after 1 hour 37
minutes. It spent over an hour in extra iteration 12 of 50 without a message,
and after the fiftieth it still had 120 units of overflow::

    M2              877743        475442           54.17%             2 /  0 / 37
    M4              890719        473005           53.10%             3 /  0 / 62
    M6              680939        292931           43.02%             2 /  0 / 19
    [INFO GRT-0018] Total wirelength: 1603003 um
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A copy of the stage that also repaired setup and hold on the global routes
failed the same way before its repair, since the first global route is the
same in both.

Probes outside the flow ran ``global_route`` with five extra iterations and
``-allow_congestion`` on three databases, with the stage's layers and its
adjustment of 0.15. The old RTL's placement was rebuilt for this with today's
flow.

.. list-table:: Global-route probes
   :header-rows: 1

   * - Database
     - Wire
     - Usage
     - Overflow
   * - grt-ninth, RTL 65b3fee with its tree, earlier flow (stage report)
     - 1,015,100 um
     - not recorded
     - 0
   * - RTL 65b3fee, detailed placement
     - 1,205,329 um
     - 35.0%
     - 2
   * - RTL 1192817, detailed placement
     - 1,363,649 um
     - 40.1%
     - 26
   * - RTL 1192817, cts-tenth
     - 1,533,451 um
     - 44.9%
     - 758

The same flow placed the old RTL with 837,669 um of wire and the new with
946,572 um, for 356 more cells. The current RTL's placement thus needs 13%
more global-route wire than the old one's, and the tree and its hold buffers
add another 12%. The two variants placed below show that much of this comes
from placement and not from the RTL. The
old RTL under today's flow also needs 19% more wire before its tree than
grt-ninth did after it. Placement repair buffers drive a third of the global
routes in both builds (7,590 and 7,272 of them), so the scaled estimate RC may
have raised the old RTL's figure. That was not measured.

Summed over the guides of the two placement probes, by the module of each
net's driver, the wire grew most in ``u_rob`` and ``u_pool``. Guide lengths
count each guide's width and height, so they run about 1.7 times the router's
wire.

.. list-table:: Guide length by driver, detailed placement
   :header-rows: 1

   * - Driver
     - RTL 65b3fee
     - RTL 1192817
     - Change
   * - ``u_rob``
     - 201,022 um
     - 255,613 um
     - +27%
   * - ``u_pool``
     - 308,936 um
     - 346,737 um
     - +12%
   * - Placement repair buffers
     - 823,042 um
     - 881,610 um
     - +7%
   * - ``u_sched``
     - 247,335 um
     - 246,188 um
     - 0%
   * - All nets
     - 2,074,692 um
     - 2,285,504 um
     - +10%

Two more builds then placed the current RTL with parts of ``u_rob`` taken
back. With all of ``pcl_rob.sv`` from 65b3fee the wire fell far below the old
RTL's. With only the result gate's enable taken back to the registered
``written`` flag, it stayed as high as the current RTL's.

.. list-table:: Placement of four RTL variants, today's flow
   :header-rows: 1

   * - RTL
     - Cells
     - Placed HPWL
     - Placed setup at SS
     - Global-route wire
     - Overflow
   * - 65b3fee
     - 59,880
     - 837,669 um
     - -24.88 ps
     - 1,205,329 um
     - 2
   * - 1192817
     - 60,236
     - 946,572 um
     - -21.49 ps
     - 1,363,649 um
     - 26
   * - 1192817, ``pcl_rob.sv`` of 65b3fee
     - 60,214
     - 619,107 um
     - +31.42 ps
     - 907,645 um
     - 0
   * - 1192817, result gate on ``written``
     - 60,036
     - 975,368 um
     - +2.83 ps
     - 1,401,453 um
     - 37

The remaining change in ``pcl_rob.sv`` registers ``alloc_room`` a cycle
ahead, which adds one flop. A change that small should not move the wire by a
third, and the old RTL with every module of 65b3fee placed with 35% more wire
than the current RTL with the old ``u_rob``. The placement itself therefore
varies by a third or more with small changes of the netlist. In all four
builds the routability mode of global placement ended without reaching its
target (GPL-0089), at a weighted congestion of 1.04 to 1.07. We take this to
mean that the overflow has to be fixed in placement, and that no RTL change
can be judged on one placement alone.

A single placement trial of the current RTL at a target density of 0.55, in
place of 0.62, left the routability mode short of its target as well (1.068).
Its placement probe read 1,320,992 um of global-route wire and 3 units of
overflow, against 26, but setup at SS fell to -166.0 ps, so a lower density
alone is not the fix. It was not taken through the tree.

The overflow of cts-tenth sits in the south-east corner, over ``u_rob`` and
next to the result port's pins on the east edge. Of its 758 units, 753 lie at x
of 240 um and more and y below 80 um. The picture shows the busiest layer's
share in each 5 um tile, red above 0.85. Most of the logic band below the
macros is now red, and the median tile reads 0.61 against 0.43 in grt-ninth::

    congestion_tiles: 1627 tiles of 5 um, busiest layer share median 0.61, 90th percentile 1.03, max 1.27

.. image:: pcl_slice_congestion_grt_tenth.png

Not done
--------

- The global-route stage failed with 120 units of overflow, and no detailed
  route, ECO or sign-off run was made on this RTL.
- Repair of setup and hold on the global routes was written as a trial and
  not judged, since its stage failed before it. It is not in the flow.
- Why placement wire varies by a third between netlists of nearly equal size
  was not found. Global placement's settings were not changed in this run.
- The effect of the scaled estimate RC on placement repair and wire was not
  measured.
