Tonasket-PCL floorplan and power grid
=====================================

The slice is a 2:1 rectangle at 52% starting utilization. Each pipe's six macros
stand in four columns along the north edge, pipe A in the north-west and PD_W in
the north-east. The key port is on the west edge, the result port on the east
edge and everything else on the south edge. The grid runs from M1 to M9 with its
own VDD_W grid over PD_W, and the bumps lie on a 50 um grid over the block.

``flow/floorplan.tcl`` and ``flow/pdn.tcl`` build the floorplan and the grid,
``flow/ir_grid.py`` analyses the grid before placement, and
``scripts/check_floorplan.py`` holds every later database to the targets below.
The sizes and margins that these scripts use stand in
``flow/floorplan_settings.tcl``.

The figures in this note come from the runs in the record Floorplan grid runs.
They were made on a
placeholder netlist of the same size, with the 12 macros under their wrapper
names and 9,135 um2 of cells, because the first synthesis had not run yet.
Apart from the core, which is now fixed (see Outline), the scripts take every
figure from the netlist, so a new synthesis changes the numbers but not the
method.

Outline
-------

The core is 281.124 x 140.670 um, which was (cells + macros) / 0.52 at 2:1
for the synthesis of RTL 2327c74, the RTL of final-slew-d70a. Later RTL keeps
this core, so that a change of a few cells moves neither the die nor the
macros and pins. The die adds a margin of 2.16 um (eight rows, 40 sites) on
each side and is 285.444 x 144.990 um, or 41,386.5 um2. The floorplan stage
stops if the core is not whole sites (0.054 um) and rows (0.27 um).

The floorplan stage and the floorplan check sum the cell area from the
synthesized netlist, with every plain flop counted at the area of its scan twin
(``DFFHQNx1`` as ``SDFHx1``), because the flops are swapped after the
floorplan. Taps do not count. The check holds the starting utilization to 52%
within half a point.

.. list-table::
   :header-rows: 1

   * - Source
     - Cells (um2)
     - Macros (um2)
     - Core (um)
     - Utilization
   * - plan estimate
     - 8,000
     - 11,236
     - 272 x 136
     - 52.0%
   * - run fp-final
     - 9,135.1
     - 11,235.8
     - 280.098 x 139.860
     - 52.00%
   * - RTL e9061db, run fp-fixed-core
     - 9,333.9
     - 11,235.8
     - 281.124 x 140.670
     - 52.02%

The die of run fp-final is 284.418 x 144.180 um. A ``fakeram_256x64`` is
16.72 x 42 um and a ``fakeram_256x128`` is 16.72 x 84 um, so the 12 macros take
8 x 702.24 + 4 x 1,404.48 = 11,235.84 um2.

Macro columns
-------------

``flow/place_macros.py`` finds each pipe's macros by master name under
``u_pipe_a`` and ``u_pipe_w``. Node banks 0 and 1 are stacked in the first
column and banks 2 and 3 in the second, 0.96 um apart, so that each stack is
84.96 um tall, about as tall as a rule bank. The address rule bank takes the
third column and the port rule bank the fourth.

The gap between the banks of a stack is there for the router. The upper bank's
``read_data[0]`` pin lies 48 nm above the macro's lower edge on M4, and with
the two banks abutting, the lower bank's M4 obstruction stood too close to it.
Run route-fourth left four M4 spacing markers there, one at each stack.

The fakeram pins are all on the macro's west edge on M4. The first and third
columns are therefore mirrored (MY) and the second and fourth are not (R0), so
that each pair's pins face each other across a channel of about 16 um where the
bank muxes and hold buffers go. The backs of the two pairs stand two halos
(4 um) apart. The tops touch the core's north edge, so no short rows are left
above the macros.

Macro origins lie on a 0.048 um grid in y, which keeps the M4 pins on M4 tracks,
and on a 0.432 um grid in x, which is a whole number of sites and of M5 tracks.
That makes the channel 16.112 um and the back gap 4.016 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Pipe A
     - Pipe W
   * - columns (x of the west edges, um)
     - 2.160, 34.992, 55.728, 88.560
     - 147.312, 180.144, 200.880, 233.712
   * - row of macros (x, um)
     - 2.160 to 105.280
     - 147.312 to 250.432
   * - macros (y, um)
     - 57.984 to 141.984
     - 57.984 to 141.984

Each macro has a 2 um halo, and the rows under the macros and halos are cut by
``tapcell``. A soft placement blockage covers the mouth of each channel, from
the halo below the macros to 12 um into the channel, so that global placement
leaves routing room where the pins' nets leave the channel. Pipe W's macros sit
one east strip of 24 um plus the domain's side margin of 8 um from the east
edge. The 34 um between pipe A's macros and PD_W hold pipe A's logic that does
not fit its channels and the clamps, which stand just outside PD_W's south-west
corner.

Power domain W
--------------

``flow/power_domain.py`` makes PD_W one exclusive region (``dbRegion`` and
``dbGroup``) that holds every instance whose name lies under ``u_pipe_w``. Its
box is derived as follows.

- West and east edges: pipe W's macros with a side margin of 8 um, on whole
  sites.
- North edge: the core's north edge.
- South edge: low enough for pipe W's macros and cells at 52%, and at least
  four halos below the macros, then moved down to the next VSS rail. The rail
  between the domains is then VSS, which is common, so no VDD rail meets a VDD_W
  rail.
- The box reaches half a row below that rail, because pdngen drops every via of
  a rail that lies exactly on a region's edge (PDN-0195). Run fp-boundary shows
  the cost: 9.95% drop on VSS at the boundary row.
- The box must hold at least four bump sites, or its south edge moves down one
  rail pair at a time.

In run fp-final PD_W is (139.266, 34.425) to (258.444, 142.020) um, 119.178 x
107.595 um. It keeps 137.106 um from the west, 23.814 um from the east and
32.265 um from the south core edges.

Rows that cross PD_W's west or east edge are split there with a gap of 1.08 um
(20 sites), so that the VDD and VDD_W rails of one row never meet. The row that
the box's south edge cuts keeps only its pieces outside PD_W. ``tapcell`` then
places taps and end caps in every row piece (25 um, ``TAPCELL_ASAP7_75t_L``), and
those inside PD_W join its group. Run fp-final has 1,189 taps and 5,820 end caps,
2,872 of them in PD_W.

``flow/connect_supplies.tcl`` puts every cell of PD_W on VDD_W and counts them,
since ``add_global_connection -region`` leaves a region's cells on the first
rule's supply without an error. A cell placed inside PD_W later (clock and repair
buffers, fill) joins the group when it drives only cells of PD_W. Any other cell
there stops the script, since its outputs would need a clamp. The flow sources
this script after every step that adds cells or runs ``global_connect``.

Reserved M7 bands
-----------------

The top reserves a third of M7 for its packet-buffer buses. M7 tracks have a
pitch of 0.064 um from an offset of 0.016 um, so a band of 8 um is 125 tracks and
a period of 24 um is 375 tracks. Band k covers tracks 375k + 125 to 375k + 249,
that is 24k + 7.984 to 24k + 15.984 um from the die's west edge. The die of run
fp-final holds 12 bands. Each is an M7 routing blockage over the whole die
height, and nothing of the block is drawn there: no M7 strap, bridge or signal.

Pins
----

``flow/place_pins.py`` reads ``flow/pin_order.txt``, which names each port's
side in order. West and east sides run from south to north, the south side from
west to east. Every signal port must be listed once, or the script stops. Pins
are spread evenly over their side at most 1 um apart, centred, on M4 (west and
east) or M5 (south).

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Span
     - Spacing (um)
   * - west
     - ``key_ready``, ``key_valid``, ``key_data``
     - 130
     - core bottom to 4 um below pipe A's macros
     - 0.384
   * - east
     - ``result_ready``, ``result_valid``, ``result_data``
     - 34
     - whole side
     - 0.960
   * - south
     - ``scan_in``, ``scan_en``, ``s_axi_*`` write channels, ``aresetn``,
       ``aclk``, ``clk``, ``rst_n``, ``s_axi_*`` read channels, ``w_pwr_req``,
       ``w_pwr_ack``, ``scan_out``
     - 137
     - whole side
     - 0.960

Bump sites
----------

The block's 50 um bump grid is centred over the die, which gives the most sites
whose 16 um pads lie wholly over the block: 6 columns at x = 17.209 + 50i and 3
rows at y = 22.090 + 50j in run fp-final. The offset is stored in the database
(``bump_origin_x``, ``bump_origin_y``), and the top must place the block so that
its own bump grid meets these sites.

Four sites lie wholly over PD_W, at x = 167.209 and 217.209 and y = 72.090 and
122.090, and all four carry VDD_W. VSS returns the current of both domains, and
pipe W's part leaves PD_W through the VSS bridges. The sites beside PD_W's four
in the same rows therefore carry VSS, and the other sites alternate in a
checkerboard. That gives 9 sites to VSS and 5 to VDD, in proportion to the
currents that the two nets carry outside PD_W. The site east of PD_W covers one
VSS strap only, because PD_W's straps take the west part of its pad.

.. list-table:: Bump sites by row, west to east
   :header-rows: 1

   * - Row
     - Nets
   * - south
     - VDD, VSS, VDD, VSS, VDD, VSS
   * - middle
     - VSS, VDD, VSS, VDD_W, VDD_W, VSS
   * - north
     - VDD, VSS, VSS, VDD_W, VDD_W, VSS

Run fp-shifted-bumps moved the grid so that PD_W held six sites, two of them
VSS. That left the west 41 um of the die without bumps and raised the drop on
VSS to 3.19%, so the centred grid stays. With a plain checkerboard outside PD_W
the sign-off read 2.456% on VSS at PD_W's north edge on route-fifth
(signoff-fifth). With the sites above, on the same database, it read 1.77% on
VDD, 0.77% on VDD_W and 2.02% on VSS (ir-trial-c, 113.95 mW).

On final-slew-d70a, the database that passed the sign-off command, its IR
check read the drops below at the workload window's 117 mW
(signoff-release-d70a). Static drop
grows in proportion to current, so the column for 1.25 times the power is
scaled from the run and was not run itself.

.. list-table:: Static IR drop of final-slew-d70a
   :header-rows: 1

   * - Rail
     - Sites
     - Drop at 117 mW
     - Margin to 2.4%
     - Scaled to 1.25 times, against 3%
   * - VDD
     - 5
     - 1.62% (11.4 mV)
     - 0.78 points
     - 2.03%
   * - VDD_W
     - 4
     - 0.86% (6.0 mV)
     - 1.54 points
     - 1.07%
   * - VSS
     - 9
     - 2.09% (14.6 mV)
     - 0.31 points
     - 2.61%

Power grid
----------

``flow/pdn.tcl`` builds a core grid for VDD and VSS and a grid for PD_W with
VDD_W and VSS, with the same layers and pitches. Every strap lies on one pattern
over the whole die, so that PD_W's VSS straps line up with those outside it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Placement
   * - M1, M2
     - horizontal
     - 0.018
     - row
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - VDD 0.3 um and VSS 0.492 um from the core's west edge
   * - M6
     - horizontal
     - 0.576
     - 5.4
     - VDD 0.513 um and VSS 1.513 um above the core's south edge
   * - M7
     - vertical
     - 0.544
     - 24
     - two pairs in each gap between bands, VDD 3 um west and VSS 3 um east of
       its middle, VDD 6 um east and VSS 6.5 um west of it
   * - M8
     - horizontal
     - 1.96
     - 6
     - VDD 1 um above the core's south edge, VSS 2.96 um above VDD
   * - M9
     - vertical
     - 3.9
     - 10
     - VDD 2.5 um west of each bump column, VSS 4.96 um east of VDD

Vias between M6 and M7 use a cut pitch of 0.078 um, and between M8 and M9 a cut
pitch of 0.114 um, because pdngen's default arrays break the V6 spacing and the
wires check there. M8 keeps 1 um between VDD and VSS straps, as its spacing table
asks for wide wires. Each pad covers one whole M9 strap of its net and about two
thirds of another. The macro grids connect the fakeram M4 supply pins to the M5
straps above them, one grid for pipe A's macros on VDD and one for pipe W's on
VDD_W. The M9 straps are the block pins of VDD, VDD_W and VSS.

pdngen leaves the two VSS grids apart. ``flow/join_ground.py`` therefore
continues each VSS strap of PD_W across the gap to the strap that continues it
outside, where no other net's shape or M7 band is in the way. Run fp-final has
22 bridges on M5, 40 on M6, 5 on M7, 34 on M8 and 11 on M9. The script then runs
``check_power_grid`` on VDD, VDD_W and VSS, and each is one connected piece.

The router's own checker found no marker in three windows of the grid of run
fp-final: PD_W's west edge with its bridges, PD_W's south edge, and pipe A's
north-west node banks. A check of the whole die and the sign-off DRC have not
run yet.

Grid-only IR analysis
---------------------

``flow/ir_grid.py`` runs OpenROAD's ``analyze_power_grid`` on ``3_pdn.odb``,
before placement, on each of VDD, VDD_W and VSS.

- Sources: every bump of the net is a set of points on the net's M9 straps under
  its pad, one strap width apart, each a square of the strap's width, given to
  ``-vsrc``. The same points are written for the sign-off configuration.
- Macros: 3 mW for each ``fakeram_256x64`` and 5 mW for each ``fakeram_256x128``,
  read from the locked limits, set by ``set_pdnsim_inst_power``.
- Logic: 25 mW, the top of the expected 15 to 25 mW, shared between the domains
  by their cell area in the netlist. The cells are not placed yet, so each
  domain's share is spread evenly over its tap cells, which stand in every row
  piece 25 um apart.
- Resistance: the kit's values from the platform's ``setRC.tcl``, and
  ``set_layer_rc -resistance 0.01`` for M8 and M9 (0.4 ohm a square), as at
  sign-off. V9 is taken as V8 (6.3 ohm a cut).
- Supply: 0.70 V, the typical corner's, which sign-off's IR check uses.

The locked limit is 2.4% at the peak workload's power, which is the
specification's 3% at 1.25 times that power. The macros alone draw 44 mW, 22 mW
of it on VDD_W.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VDD_W
     - VSS
   * - fp-region
     - M8 1.6 um at 10 um, M9 2 um at 10 um, one M7 pair in 24 um
     - 1.59%
     - 1.15%
     - 2.76%
   * - fp-straps-b
     - M8 2 um at 6 um, M9 3.9 um at 10 um, one M7 pair in 24 um
     - 1.13%
     - 0.70%
     - 2.15%
   * - fp-straps-d
     - as fp-straps-b, two M7 pairs in 24 um
     - 0.78%
     - 0.60%
     - 2.03%
   * - fp-final
     - as fp-straps-b, M8 1.96 um
     - 1.13%
     - 0.70%
     - 2.16%
   * - fp-synthesized
     - as fp-final, on the synthesized netlist
     - 1.02%
     - 0.63%
     - 2.08%
   * - fp-logic-62
     - as fp-synthesized, with the logic at 62 mW
     - 2.60%
     - 2.63%
     - 2.83%
   * - fp-pairs-62
     - as fp-logic-62, two M7 pairs in 24 um, stacked banks 0.96 um apart
     - 1.86%
     - 2.33%
     - 2.50%
   * - fp-m6-62
     - as fp-pairs-62, M6 0.576 um
     - 1.60%
     - 2.28%
     - 2.32%

The loads of run fp-final are 43.9 mW on VDD, 25.1 mW on VDD_W and 69.0 mW on
VSS. The worst drop is 15.1 mV on VSS at pipe A's north-west node bank, the
corner farthest from VSS bumps, against a limit of 16.8 mV. At 25 mW of logic
the second M7 pair gained only 0.13% on VSS, so the grid first had one. VDD_W, which the design review found short
of the limit with two or three bumps, has 0.70% with four. With the logic at
15 mW (run fp-final-15) the drops are 1.00%, 0.70% and 2.14%, so the macros
set the worst case.

Runs fp-region to fp-final used a stand-in netlist with the real macros.
Run fp-synthesized repeated fp-final on the synthesized netlist at 16 contexts,
and its worst drop is 14.6 mV on VSS at the same node bank.

The analysis leaves out the logic's real placement, the macros' own grids
inside their LEFs, and the top's drop. The sign-off IR check at the workload's
power replaces these figures.

The routed design draws far more than that estimate. The sign-off IR check of
run signoff-second found 62.6 mW on VDD and 43.3 mW on VDD_W at the workload's
power, 62 mW of it in the logic, and a drop of 4.33% on VSS at pipe A's
north-west node bank. The current of that macro reaches the grid through its
M5 and M6 straps and runs along M6 to the nearest VSS strap on M7, which stood
8 um east of the macro. Two pairs of M7 straps in each gap halve that distance
for every cell and put an M7 strap of each net over each macro column. At
62 mW of logic they take the grid-only drop on VSS from 2.83% to 2.50% (runs
fp-logic-62 and fp-pairs-62), for another 8% of the M7 tracks that the bands
leave. M6 straps of twice the platform's width take it to 2.32% (run
fp-m6-62), for another 11% of the M6 tracks.

Clock trees
-----------

``flow/cts.tcl`` builds both trees at the slow corner, with clock wires
estimated from M5's resistance and capacitance scaled to extraction (see
below), and BUFx12 buffers under a BUFx16f root. The tree builder alone put the macros on a tree of their own
and the clock gates far ahead of their registers, so the script does five
things around it.

- The macro clock pins are taken off before the tree is built. Each macro is
  then driven by a buffer of its own, fed from the input net of the nearest
  leaf buffer that clocks registers, so that the macro sits at the registers'
  depth and no leaf net gains a load.
- Each clock gate but pipe W's is split into copies that drive at most 16
  registers within a box of 24 um half perimeter, placed at the centre of
  their registers and left without a tree below them. A copy then leads its
  registers by its own delay only, which is what its enable's setup check
  sees. Without the box, one copy of run cts-sixth drove 16 registers over
  123 by 64 um, and 1,064 clock pins of the routed design broke the 60 ps slew
  limit at TT.
- The tree builder hangs gate copies straight on its upper nets. A tree net
  with more than eight copies feeds them in parts of eight within 40 um, each
  through a buffer of its own.
- Pipe W's gate stays whole in the always-on domain and is fed from the root
  net, because its registers sit behind two gates and the longest wires.
- ``aclk``'s tree is small, and a chain of buffers at its port brings its mean
  arrival to ``clk``'s, since the two are timed together in one core period.

Three passes then balance the arrivals on the timer's figures. Each cell that
drives register or macro clock pins is brought towards the 90th percentile of
all arrivals by a chain of buffers, and a group later than that by more than a
buffer's delay is fed one level higher. Macros are aimed 60 ps early, because
their inputs need 50 ps of hold and their clocks come later at the fast corner.

- All three passes aim at the first pass's percentile. Taken afresh in each
  pass, it rose from 365.8 to 407.7 ps in the third pass of cts-eighth, which
  then added 6,700 buffers.
- A group is fed higher only onto a net with fewer than eight loads. Without
  that limit, late gate copies climbed back past their feed buffers, and in
  cts-eighth and cts-ninth one tree net drove 37 copies with 565 ps of slew at
  SS.
- The moves are made once every chain of a pass is in, since ``insert_buffer``
  stops on the parasitics that a move leaves invalid.

The chains were stitched by location before the tree, so most links joined
registers on different clock nets, and a link whose capturing register is
clocked later than its launching one needs hold buffers. Once the tree stands,
``flow/scan_order.tcl`` reorders each chain so that the registers of one clock
net follow each other, in the order that the stitch gave them. The head and the
tail of each chain stay in place, so the ports, pipe W's clamps and the rule on
synchronizer first stages hold. The new order is written to
``5_1_scan_chains.json``, which the scan checks on the final database read.

The stage reports two figures of the tree's quality in
``5_1_cts_tree_quality.rpt`` and ``5_1_cts_before_hold_tree_quality.rpt``.
These are the hold buffers that its repair added, and the clock skew on the
500 worst hold paths at FF and setup paths at SS of each path group. OpenSTA
gives skew as the launch clock's latency less the capture clock's, so a
negative skew on a hold path means a late capture clock.

.. list-table:: Tree quality
   :header-rows: 1

   * - Tree run
     - Balancing buffers
     - Hold buffers
     - Mean skew, 737 worst FF hold paths
     - Clock pins over 320 ps at SS
   * - cts-seventh (earlier RTL)
     - not recorded
     - 7,021
     - -71.0 ps
     - not recorded
   * - cts-eighth
     - 9,139
     - 6,856
     - -85.3 ps
     - 88
   * - cts-ninth
     - 2,329
     - 6,318 (hold not met)
     - -84.9 ps
     - 93
   * - cts-tenth
     - 2,336
     - 5,636
     - -75.7 ps
     - 0
   * - cts-d70a (scan inputs at 10 ps)
     - 1,392
     - 2,355
     - -71.8 ps
     - not recorded

Hold repair gives scan inputs a margin of 10 ps and every other endpoint 20 ps.
A scan link joins neighbouring registers by a few microns of wire, so its data
path carries none of the estimate error that the 20 ps covers. Under the OCV
derates a link between registers of one leaf net has 10 to 20 ps of slack at
FF, and with one margin of 20 ps 3,281 of cts-tenth's 5,636 hold buffers fed
scan inputs.

Placement
---------

Global placement aims at a density of 0.70 and follows wire and congestion
only, with the global router judging congestion at the layer adjustment of the
routing stage. The cells fill 52% of the free area. At a target of 0.62 the
last spreading pushed logic out of the band below the macros into the channels
and the column east of them, and placements of nearly equal netlists took from
0.62 to 1.31 million um of wire (place-a to place-next in "Placement for wire
and congestion"). At 0.70 two netlists placed with 0.59 and 0.61 million um.
The channel between the fourth and fifth macro columns, where the scheduler's
contexts meet both pipes, stays the busiest place in the route probe.

Timing-driven placement is off. It weighted nets by a slack taken while the
cells still overlapped, at -2.5 ns on unbuffered nets, and repair after
placement met setup at SS without it (+25.9 ps, place-d70a).

Repair before routing
---------------------

Placement, tree and global-route repair estimate wires with the kit's layer
values scaled to the extraction of route-fifth, in ``set_estimate_rc`` of
``flow/open.tcl``. With the kit's values the placement estimate passed the
worst setup paths 74.3 ps better than extraction on average, and the
global-route estimate 17.3 ps, as recorded in "RC correlation of the estimates
with route-fifth's extraction (rc-correlation)".

Each of these stages also swaps the cells of paths near failing for their SLVT
twins, which keep outline and pins. The margin is 40 ps after placement and
20 ps after the tree and the global routes, and the stage stops if SLVT passes
the specification's share of 35% of the cells.

Modules keep their boundaries through mapping, so synthesis does not carry a
constant from one module into the next. The placement stage therefore gives
each load of a net that the timer finds constant a tie cell of its own, and
removes a driver that is left without loads, because ``repair_design`` leaves
constant nets alone. On the RTL with registered enables this took an AND of
the scheduler's tied-low ``move_target_w[0]`` off 135 mux inputs in ``u_pool``,
which it had driven with 1.8 ns of slew.

New cells join PD_W when a cell of PD_W drives them or all their loads are in
PD_W. Legalization then fences the region, moves cells off the macros on the
side that their domain allows, and runs detailed placement, with a second
pass that searches 80 um when the first fails.

Checks
------

``scripts/check_floorplan.py DATABASE [--floorplan DATABASE]`` prints one line
for each item, then ``N passed, N failed``, and exits non-zero on any failure.

.. list-table::
   :header-rows: 1

   * - Item
     - Holds
   * - ``utilization``, ``aspect``
     - starting utilization 52% +/- 0.5 (cells at their scan twin's area, no
       taps), core 2:1 +/- 0.02, on the floorplan database
   * - ``macros/*``
     - six macros a pipe in four columns at the north edge, node banks stacked,
       orientations MY, R0, MY, R0, pins facing the channel, channels 16 +/- 1 um,
       pipe A west of pipe W
   * - ``keepout/*``
     - 2 um halos, no row, cell or macro inside a halo, a soft blockage at each
       of the four channel mouths
   * - ``pins/*``
     - every port placed, on the side and in the order of ``flow/pin_order.txt``,
       on M4 or M5
   * - ``layers/*``
     - an M7 blockage over each band, no shape of the block in a band, no signal
       wire above M7, and a top routing layer of M7 or lower in the flow's
       settings
   * - ``domain/*``
     - PD_W one exclusive rectangle 5 um or more from the west, east and south
       edges, every instance under ``u_pipe_w`` in it, no other cell inside, six
       macros, four VDD_W bump sites, every cell of PD_W on VDD_W
   * - ``scan/chains``
     - passes until the chains are stitched, or fails with ``--require-chains``;
       the chain tracing is written with the scan stage
