Tonasket-PCL integration notes
==============================

This note gives chip integration what it needs to place one Tonasket-PCL
slice (``pcl_slice``) in the slice row, join it to the supplies and bumps,
and hook up its clocks, resets, ports and scan chains. The behaviour at the
ports is specified in the Tonasket-PCL interface specification, and the
design itself in the Tonasket-PCL specification. Figures of the layout come
from final-slew-d70a, the database of RTL 2327c74 that was routed in
route-d70a, repaired in two ECO rounds, filled and streamed. The first round
repaired setup, hold and slew on the extraction, and the second
(``make eco-slew``) split two scan-enable nets that the routes had made slow,
as the run record "Layout of the current RTL (cts-d70a to route-d70a)"
(section "ECO slew round") describes. The hand-off views were written from the
same database (run handoff-slew-d70a). RTL 2327c74 differs from the present
RTL in its core reset and AXI4-Lite slave (see Resets), and no layout of the
present RTL has been completed. Every layout figure in this note therefore
belongs to final-slew-d70a and not to a layout of the present RTL.

The sign-off command, run with the release bars, passed 29 checks with
nothing pending on final-slew-d70a (run signoff-release-d70a), in the modes
``func``, ``func_woff`` and ``shift`` at SS, TT and FF. The worst setup slack is
+3.95 ps at SS and the worst hold slack +4.59 ps at FF, and no pin exceeds the
slew limit (worst 0.302 ns at FF against 0.32 ns). The database was built in
steps, so release 1.0 is not marked, and the section Known limits lists this
and what else the top must allow for.

Outline and pins
----------------

The block is a rectangle of 285.444 x 144.99 um with its origin at the lower
left corner. The core is inset by 2.16 um on every side. The views describe the
block in its R0 orientation, and any placement must keep the bump sites below
on the top's own bump grid.

Every signal pin is a 0.4 um stub at the die edge, placed in the order of
``flow/pin_order.txt``. West and east pins are ordered from south to north, and
south pins from west to east. The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pitch (um)
   * - west
     - ``key_ready``, ``key_valid``, ``key_data[127:0]``
     - 130
     - M4
     - 0.384
   * - east
     - ``result_ready``, ``result_valid``, ``result_data[31:0]``
     - 34
     - M4
     - 0.960
   * - south
     - ``scan_in``, ``scan_en``, the AXI4-Lite write channels, ``aresetn``,
       ``aclk``, ``clk``, ``rst_n``, the read channels, ``w_pwr_req``,
       ``w_pwr_ack``, ``scan_out``
     - 137
     - M5
     - 0.960

The west pins stop 4 um below pipe A's macros, which stand against the north
part of the west edge. The east and south pins are centred on their edge. The
hand-off gives every pin's centre in ``pins/pcl_slice_pins.txt``.

Routing layers and the M7 bands
-------------------------------

The block routes its signals on M1 to M7. M8 and M9 carry its power grid
only, so the top runs no wire of its own across the block on M8 or M9.

A third of M7 is left to the top for the packet-buffer buses that cross the
slice row. The bands are vertical, 8 um wide on a period of 24 um, and run over
the whole die height. Band k (k = 0 to 11) covers x = 24k + 7.984 to
24k + 15.984 um from the block's west edge, which is tracks 375k + 125 to
375k + 249 of the M7 grid (pitch 0.064 um, offset 0.016 um). The block draws
nothing there, and its abstract has no M7 obstruction there. Outside the
bands, M7 carries the block's straps and signal wires, which the abstract
obstructs.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Supply
     - Contents
     - Region (um)
   * - ``PD_AON``
     - ``VDD``, ``VSS``
     - key and result ports, pool, scheduler, reorder buffer, pipe A and its
       six macros, CSRs, AXI4-Lite slave, power control, the clamps
     - the die outside ``PD_W``
   * - ``PD_W``
     - ``VDD_W``, ``VSS``
     - pipe W and its six macros
     - (140.562, 49.545) to (259.740, 142.830)

Both rails run at 0.63 V at the SS corner. ``VSS`` is common. ``VDD_W`` is
switched by the board regulator, and ``upf/pcl_slice.upf`` describes the two
domains, the supply ports ``VDD``, ``VDD_W`` and ``VSS``, the power states
and the isolation. The top's power intent loads it for the slice instance and
connects the three supply ports.

The block pins of the three supplies are its M9 straps, 3.9 um wide on a 10 um
pitch. The straps over ``PD_W`` carry ``VDD_W`` and ``VSS``, and those outside
it ``VDD`` and ``VSS``. The bumps lie on a 50 um grid whose first site is at
(17.722, 22.495) um. The block stores this origin in its database as
``bump_origin_x`` and ``bump_origin_y``, and the top places the block so that
its own bump grid meets these sites. Each 16 um pad covers one whole M9 strap
of its rail.

.. list-table:: Bump sites by rail, x across and y down
   :header-rows: 1
   :stub-columns: 1

   * - y (um)
     - x = 17.722
     - 67.722
     - 117.722
     - 167.722
     - 217.722
     - 267.722
   * - 122.495
     - VDD
     - VSS
     - VSS
     - VDD_W
     - VDD_W
     - VSS
   * - 72.495
     - VSS
     - VDD
     - VSS
     - VDD_W
     - VDD_W
     - VSS
   * - 22.495
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

``VDD_W`` is fed only from its four bumps over ``PD_W``. ``VSS`` in ``PD_W``
is joined to the rest of the block's ground grid and fed from the ``VSS``
bumps around the region, which is why the sites beside ``PD_W``'s own carry
``VSS``. That gives 5 sites to ``VDD``, 4 to ``VDD_W`` and 9 to ``VSS``.

The specification's static drop limit of 3% on each rail covers the block and
the top together, so the top's own drop must be subtracted from what the block
is allowed. With ideal supplies at these sites and 117 mW in the workload
window, the block's own static drop on final-slew-d70a is 1.62% on ``VDD``,
0.86% on ``VDD_W`` and 2.09% on ``VSS`` (run signoff-release-d70a). The
Tonasket-PCL floorplan notes (section "Bump sites") give the margin of each
rail.

Power sequencing of VDD_W
-------------------------

The slice asks for ``VDD_W`` with ``w_pwr_req`` and learns that it is good from
``w_pwr_ack``. The regulator must keep ``VDD_W`` up while ``w_pwr_req`` is
high, raise ``w_pwr_ack`` only once the rail is within its range, and lower it
when the rail leaves that range. Once it falls, ``w_pwr_ack`` must stay low for
at least 2 ``clk`` cycles, or the loss may not be seen. ``w_pwr_req`` comes
from a ``clk`` register, ORed with ``scan_en``. ``w_pwr_ack`` may change at any
time and enters a two-flop synchronizer on ``clk``.

Software runs the sequence through the CTRL bits ``W_EN``, ``W_ISO`` and
``W_PWR_REQ``, as the interface specification (Power sequencing of pipe W)
sets out.

#. Power down. Clear ``W_EN`` and wait for ``W_IDLE``. Set ``W_ISO``, which
   closes the clamps, then clear ``W_PWR_REQ``. ``w_pwr_req`` falls. Pipe W
   is then held in reset, and its clock stops when ``W_ACK`` falls. The
   regulator may then remove ``VDD_W``.
#. Power up. Set ``W_PWR_REQ`` with ``W_ISO`` still set. ``w_pwr_req``
   rises, and the regulator raises ``w_pwr_ack`` once the rail is good. Pipe
   W's clock then runs and pipe W leaves reset 4 cycles later.
#. Reload. Clear ``W_ISO``, load pipe W's rules over AXI4-Lite and read back
   what is checked, write ``LOST_CLEAR`` after a loss, and set ``W_EN`` last.

The block keeps the clamps closed while ``W_PWR_REQ`` is clear, the
acknowledge is low or pipe W is in reset, whatever software writes. If
``w_pwr_ack`` falls while the request is high, the block treats it as a loss
of the rail: it closes the clamps, sets ``W_LOST``, repeats the affected walks
on pipe A and holds pipe W in reset until the acknowledge returns. No result
is lost in any of these cases.

Every signal from pipe W into ``PD_AON`` passes an AND clamp of kit
gates (``u_w_clamp``), which holds it at the value that reads as idle. The
clamps are placed in ``PD_AON``, most of them just outside the west edge of
``PD_W``. They are closed while ``W_ISO`` is set and ``scan_en`` is low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 943 ps
     - core clock
   * - ``aclk``
     - 1,886 ps
     - ``clk`` divided by two outside the block, rising edges aligned with
       ``clk``'s
   * - shift
     - 10 ns
     - on both ``clk`` and ``aclk`` while ``scan_en`` is high

The register crossing between the AXI4-Lite slave (``aclk``) and the CSRs
(``clk``) is timed as an ordinary synchronous path in one core period.
The top must therefore deliver ``aclk`` and ``clk`` to the block's pins with
their rising edges aligned, and count any skew between the two pins against
that period. The block has its own clock trees, and its clock-tree stage
brings the mean arrival of ``aclk``'s registers near that of ``clk``'s. Pipe
W's clock ``w_clk`` is made inside the block by a clock gate on ``clk``.

The mean clock arrival at the block's registers, counted from the edge at the
pin, is the reference of every port budget below. The timing views include it
in their arcs. The table gives the latency of the register that the budgets
count from, as measured in ``func`` on final-slew-d70a (run
handoff-slew-d70a). The setup figure is the register's late arrival and the
hold figure its early one, which differ by 4 to 13 ps even without derates.
In ``func_woff``, where pipe W's registers are not clocked, the ``clk`` hold
figures are up to 2.4 ps lower and the setup figures differ by less than
1 ps. The ``aclk`` figures are the same in both modes.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, setup (ps)
     - ``clk``, hold (ps)
     - ``aclk``, setup (ps)
     - ``aclk``, hold (ps)
   * - SS
     - 289.5
     - 276.5
     - 346.6
     - 339.2
   * - TT
     - 220.7
     - 211.4
     - 259.1
     - 253.9
   * - FF
     - 182.2
     - 173.2
     - 210.0
     - 206.0

The sign-off checks how far the clock arrival of each port register lies from
its clock's mean. On final-slew-d70a the furthest ``clk`` port register lies
26.6 ps from the mean at SS, against a limit of 47.15 ps, and the furthest
``aclk`` one 4.7 ps (signoff-release-d70a).

Resets
------

``rst_n`` resets the core on ``clk`` and ``aresetn`` the AXI4-Lite slave on
``aclk``. Both are active low, asserted and released without a clock, and
each passes a two-flop synchronizer in its own domain. The core reset acts two
``clk`` cycles after its synchronizer, so the core enters and leaves reset four
to five ``clk`` cycles after ``rst_n`` changes, and the AXI4-Lite slave two to
three ``aclk`` cycles after ``aresetn`` changes. Every flop resets
synchronously, so both clocks must run while a reset is asserted. ``rst_n``
must stay low for at least 4 ``clk`` cycles and ``aresetn`` for at least 4
``aclk`` cycles.

A reset of one domain alone acts as follows.

- Core reset (``rst_n`` alone) clears the pool, the pairing buffer, the
  reorder buffer, the scheduler and the CSRs. It holds ``key_ready`` and
  ``result_valid`` low, drops the keys in the block and the results not yet
  taken, and keeps the rules in pipe A. ``W_PWR_REQ`` clears, so ``w_pwr_req``
  falls and ``VDD_W`` is released. The AXI4-Lite port starts no transaction
  from the time the reset leaves its synchronizer until the core has left
  reset, and answers SLVERR to the one that the reset cut off.
- AXI4-Lite reset (``aresetn`` alone) clears the AXI4-Lite slave only. The
  port takes no transaction while it lasts and drops the response of the one
  in progress. Lookups and the CSRs go on.

No port takes a transfer at an edge at which the logic behind it is in reset.
A key or an AXI4-Lite access offered during a reset or in the first cycle
after it waits until it is taken and is then served normally. The interface
specification (Resets) gives the cycles.

Port timing
-----------

Each budget is the time that the outside may take, counted from the mean clock
arrival at the block's registers. Inputs arrive at most that long after the
launching edge, and outputs are needed at most that long before the capturing
edge. The minimum delay of every clocked port is 0. The block's own SDC
(``constraints/pcl_slice_interface.sdc``) sets these figures with a
``BUFx2_ASAP7_75t_L`` driver on every input and a 4 fF load on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
   * - ``key_data``, ``key_valid`` in, ``key_ready`` out
     - ``clk``
     - 425
   * - ``result_ready`` in, ``result_data``, ``result_valid`` out
     - ``clk``
     - 380
   * - ``s_axi_*`` in and out
     - ``aclk``
     - 940
   * - ``w_pwr_req`` out
     - ``clk``
     - 470
   * - ``scan_en``, ``scan_in[6:0]`` in, ``scan_out[6:0]`` out
     - ``clk``
     - 470
   * - ``scan_in[7]`` in, ``scan_out[7]`` out
     - ``aclk``
     - 470

``rst_n``, ``aresetn`` and ``w_pwr_ack`` are asynchronous. Each is held to a
maximum delay of one core period from its pin to the first stage of its
synchronizer, without clock latency, and has no hold check. The top times
them the same way or leaves them untimed.

At the top, the timing views take the place of these budgets. Their arcs start
at the ``clk`` and ``aclk`` pins and include the block's clock latency.

Hold on the inputs has little margin, least at the key port. The table gives
the flat design's worst hold slack from each input group in ``func`` on
final-slew-d70a, with OCV and without the SDC's driver, as the views are
written (run handoff-slew-d70a). In ``func_woff`` the key and result figures
are up to 2.3 ps lower. With the driver, signoff-release-d70a measured
+6.6 ps at SS from ``key_data[75]`` into ``u_key_in.admit_key0[75]``. The
top's own driver and wire must not shorten these paths.

.. list-table:: Input hold slack, ``func``, with OCV (ps)
   :header-rows: 1

   * - Inputs
     - SS
     - TT
     - FF
   * - ``key_data``, ``key_valid``
     - 8.3
     - 11.0
     - 6.1
   * - ``result_ready``
     - 42.9
     - 26.9
     - 12.1
   * - ``s_axi_*``
     - 25.2
     - 14.6
     - 6.2

Scan
----

The block has eight scan chains, stitched by location and reordered by clock
net after the clock tree. Each chain lies in one clock domain and one power
domain, so none crosses the ``PD_W`` boundary and none needs a lockup latch.
The scan flop (``SDFHx1``) has an inverted output only, so a chain may
invert. ``scan_en`` high shifts every flop, opens every clock gate and the
clamps, and raises ``w_pwr_req``, so ``VDD_W`` must be up during shift.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Domain
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``w_clk``
     - ``PD_W``
     - 580
     - true
   * - 1
     - ``w_clk``
     - ``PD_W``
     - 581
     - inverted
   * - 2
     - ``clk``
     - ``PD_AON``
     - 2,013
     - inverted
   * - 3
     - ``clk``
     - ``PD_AON``
     - 2,013
     - inverted
   * - 4
     - ``clk``
     - ``PD_AON``
     - 2,013
     - inverted
   * - 5
     - ``clk``
     - ``PD_AON``
     - 2,013
     - inverted
   * - 6
     - ``clk``
     - ``PD_AON``
     - 2,013
     - inverted
   * - 7
     - ``aclk``
     - ``PD_AON``
     - 99
     - inverted

The lengths and polarities are those that the project's scan shift
simulation traced and shifted on final-slew-d70a (``make final-checks``, run
checks-final-slew-d70a). Chains 0 and 1 leave through the clamps. The order of
the flops in each chain is handed over as ``scan/pcl_slice_chains.json``.

Hand-off views
--------------

``make handoff`` writes the views into ``build/pcl_slice/handoff/`` from the
final database of the checkout's own build (``6_final.odb``, ``.def``, ``.v``,
``.spef`` and ``.gds``). ``HANDOFF_FROM`` names another build folder to read
from, and ``HANDOFF_DIR`` another folder to write to. Each timing view is
written in an OpenROAD session of its own with one corner loaded.

.. list-table::
   :header-rows: 1

   * - File under ``handoff/``
     - Content
     - Checked against
   * - ``gds/pcl_slice.gds``
     - the streamed layout, a copy of ``6_final.gds``
     - the sign-off's DRC and LVS on final-slew-d70a (run
       signoff-release-d70a)
   * - ``netlist/pcl_slice.v``, ``netlist/pcl_slice_pg.v``
     - the final netlist without and with supply pins, taps, fill and decap
       left out
     - ``pcl_slice.v`` by the sign-off's equivalence, gate simulation and LVS
       in signoff-release-d70a, ``pcl_slice_pg.v`` by nothing of its own
   * - ``lef/pcl_slice.lef``
     - abstract of the block: size, signal pins, ``VDD``, ``VDD_W`` and
       ``VSS`` on M9, obstructions on M1 to M9 with the M7 bands open
     - ``flow/handoff_lef.py`` against the database, in ``lef/check.txt``
       (8 of 8 passed)
   * - ``lib/pcl_slice_MODE_CORNER.lib``
     - timing views for ``func`` and ``func_woff`` at SS, TT and FF
     - flat timing of the same corner, in ``compare/``
   * - ``spef/pcl_slice.spef``
     - the parasitics of the one extraction, also linked as
       ``pcl_slice_ss.spef``, ``_tt`` and ``_ff``
     - read by the flat timing above
   * - ``sdc/``
     - the SDC of each mode as the block's sign-off reads it, which sources
       the sign-off command's ``/opt/signoff/sdc.tcl`` for the mean clock
       arrival
     - the sign-off's timing checks in signoff-release-d70a
   * - ``upf/pcl_slice.upf``
     - the two domains and the isolation
     - ``make check-upf``, which reads the UPF and the synthesized netlist and
       fails unless the isolation strategy names every clamp gate of
       ``u_w_clamp`` that guards a pipe W output
   * - ``pins/pcl_slice_pins.txt``, ``pins/pin_order.txt``
     - every signal pin with its edge, index, layer and centre, and the order
       file
     - ``flow/handoff_pins.py``, which fails when the database's sides or
       order differ from the file
   * - ``scan/pcl_slice_chains.json``
     - the flops of each chain in shift order
     - the scan shift simulation of ``make final-checks`` on final-slew-d70a

ASAP7 has one set of extraction rules, so the flow extracts once and every
corner reads the same SPEF. Only the cell libraries change between corners.

The timing views are written from ``sdc_views/``, which holds the mode's SDC
without ``set_driving_cell``, because ``write_timing_model`` counts the clock
port's driver into every arc. They are also written at no output load, and
their clock-to-output tables take the top's load. A view holds no OCV derate,
since ``write_timing_model`` sets the derates aside, and the top applies its
own. The comparison reads each view as the one cell of a wrapper with the
block's ports under the same SDC, and sets the worst setup and hold slack of
each port group against the flat extracted design, both without derates. The
view's slack is moved by the clock latency of the register that the group's
budget counts from, since the view starts at the pin. On final-slew-d70a all
60 setup and input hold figures of the six views agree with flat timing within
0.30 ps. The 24 output hold figures are not judged (see Known limits). The
results stand in the run record "Hand-off views of final-third", section
"Views of final-slew-d70a (handoff-slew-d70a)".

Known limits
------------

- The database was built in steps, each stage on its own at the thread count
  that the Makefile now pins, and not by one ``make signoff`` from a clean
  checkout. A second build repeated every stage through the first ECO round
  exactly, and the slew round has not been repeated (run record "Repeatable
  builds of one commit"). Release 1.0
  is marked only once such a clean run gives SIGNOFF PASS, so it is not
  marked, and these views are not those of a release.
- The power-down simulation passes all five phases on final-slew-d70a at
  zero delay and with the fast corner's SDF (run
  powerdown-sdf-fast-slew-d70a). The slow corner's SDF has no valid run, since
  the bench's stretched clock, which that corner needs, fails with either
  corner's delays (runs powerdown-sdf-slow-slew-d70a and
  powerdown-sdf-fast-stretched-slew-d70a).
- The timing views give one clock-to-output delay, the latest, for both setup
  and hold. Hold at the top on the block's outputs is therefore optimistic by
  the spread between the earliest and latest path to each output, up to
  26.3 ps at SS and 14.8 ps at FF on final-slew-d70a (run handoff-slew-d70a).
- The input check arcs are single values measured with an ideal input slew.
  A slow driver at the top lengthens the block's internal paths, which the
  view does not show.
- There is no view for the shift mode. The top times scan shift at 10 ns on
  the block's netlist and SPEF, or leaves it to the block's own sign-off.
- To time shift with the block's shift SDC, also hold the clock gates' SE pins
  at 0 by case analysis, as the block's flow does. OpenSTA with the kit's
  Liberty passes no clock through a clock gate whose SE is held at 1.
- The macros have a typical view only, which every corner reads, so every
  figure that rests on their timing is an estimate.
- The timing views carry no supply pins, and their area is that of the cells
  (22,851.4 um2), not the outline. The LEF gives the outline and the netlist
  with supply pins the supply connections.
- The abstract also obstructs M9 over the supply pins, as abstracts of routed
  blocks do, and carries obstructions on the implant layers. The top connects
  its bumps on the pin shapes.
