Tonasket-PCL specification
==========================

Tonasket-PCL (level ``pcl_slice``) is one of the eight packet-classification
walker slices of the intrusion-prevention processor. It takes 5-tuple keys from
the parser, walks a HyperCuts decision tree held in SRAM for each key, compares
the rules of the leaf that the walk reaches, and returns the best matching rule
and its action to the action unit in the order in which the keys arrived. Rules
are loaded and status is read over AXI4-Lite. What is seen at the ports and
registers is specified in the Tonasket-PCL interface specification.

The slice is built flat in ASAP7. It holds 12 macros and about 50,000 cell
instances (estimate). Two identical lookup pipes, A and W, each hold a full
copy of the slice's rule partition in four ``fakeram_256x64`` node banks and
two ``fakeram_256x128`` rule banks. Pipe W and its macros form power domain
``PD_W`` on the switched rail ``VDD_W``, which the board regulator turns off at
low traffic. Everything else, pipe A included, is in ``PD_AON`` on ``VDD``.
``VSS`` is common.

The slice covers the memory latency by interleaving independent walks. Up to
``CONTEXTS`` contexts walk at once, each holding a pair of packets, and one
fetch serves both packets of a pair while they follow the same path.

Data flow
---------

A key takes this path through the slice:

#. ``pcl_key_in`` takes the key from the key port and pairs consecutive keys.
   At admission each key gets a reorder-buffer slot in arrival order, which
   holds its tag.
#. The pair enters a free context. ``pcl_pool`` keeps both keys, their slots
   and each packet's best match so far. ``pcl_sched`` keeps each packet's walk,
   which starts at the root (node 0).
#. ``pcl_sched`` issues the context's node and rule fetches to the pipes and
   applies each return to the context (see Pipeline and scheduler). Pipe W's
   returns pass the clamps of ``pcl_w_clamp``.
#. A finished packet writes its result into its slot, and ``pcl_rob`` releases
   the results in arrival order into the result register.

Rule loads and readbacks take the control path. ``pcl_axi_slave`` on ``aclk``
passes one register access at a time to ``pcl_csr``. A write to LOAD becomes a
load op, which ``pcl_sched`` issues into a slot of the addressed pipe, and a
readback returns on the return path of a lookup. ``pcl_pwr_ctrl`` holds the
power-control bits, requests ``VDD_W``, synchronizes its acknowledge, and drives
pipe W's reset, its gated clock and the clamp enable.

The key buses are the widest buses of the slice (see Key bus). The one into
pipe W is the main routing risk, because it must route around the macros on two
thirds of M7 and cross into a region whose own straps take more tracks.

Memories and formats
--------------------

Each pipe holds the whole rule partition. The key, result, node and rule
formats, with their bit positions, are given in the Tonasket-PCL interface
specification (Key word, Result word, Node word and Rule).

- A node is one 64-bit word. The 1,024 nodes are spread over the four node
  banks by the top two address bits, 256 to a bank.
- A rule is 256 bits, split over the two rule banks at the same address, which
  is the rule's number (0 to 255). The address bank holds the source and
  destination prefixes with their lengths, and the protocol with its wildcard
  bit. The port bank holds both port ranges, the priority and the action.
- Each rule is stored once. A leaf names its rules by number, so a rule that
  several leaves need is named by each of them and always reports the same
  number.

We take the one-word node format (a leaf flag in bit 0, a relative offset in
the top bits and a last flag) and the interleaving of independent walks from
the decision tree unit memory structure in "Efficient Random Forest
Acceleration for Edge Computing Platforms with FPGA Technology" (Section
III.B). Our node word is 64 bits wide because an internal node carries a
multi-way cut.

- An internal node carries a cut position and a cut count for each of the five
  key fields, at most 8 index bits in all. The child address is the node's
  address plus its 10-bit offset plus the child index, modulo 1,024, so the
  children of a node lie next to each other.
- A leaf word carries up to four 8-bit rule numbers, their count and the last
  flag. A longer list continues at the leaf's address plus its offset, not in
  the next word, which is a sibling of the leaf. The offset lets the rule
  compiler place the continuation anywhere.
- A walk stops after 16 node reads, continuation words included, and returns
  an error result, so a corrupt image cannot hold a context forever.

"Depth 6" in the reference rule set means six node reads from the root to the
leaf inclusive.

Every macro has one read/write port. A load write or readback takes one slot of
its pipe, which the scheduler leaves free for it. A walk that reads part of its
tree before a load write to its pipe and part after it has no defined result.
To reload pipe A, software sets CTRL ``HOLD`` and waits for STATUS ``EMPTY``.
Pipe W is loaded while ``W_EN`` is clear.

Pipeline and scheduler
----------------------

Both pipes run the same six-stage loop. Node fetches, rule fetches and load ops
share its stages.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
     - Registered at the end
   * - 0
     - ARB
     - ``pcl_sched`` picks the oldest ready context for pipe A and the next
       oldest for pipe W, or a waiting load for either pipe
     - issue register of each pipe (in ``pcl_sched``)
   * - 1
     - MEM
     - the issue register drives the macros' address, ``ce_in``, ``we_in``
       and ``wd_in``, and ``pcl_pool`` drives the issued context's keys and
       best matches onto the pipe's key bus
     - macro input latch, key register 1 and stage information (in the pipe)
   * - 2
     - RD
     - macro read, 4:1 node-bank mux
     - read register, key register 2
   * - 3
     - CUT
     - cut-bit extraction for both keys, or rule field compares for both keys
     - cut register
   * - 4
     - ADD
     - child index, child-address add and coalescing compare, or match and
       best-match compare
     - return register (``ret_valid``, ``ret_word``)
   * - 5
     - WB
     - return through the clamps (pipe W), context update, divergence,
       reorder-buffer write
     - context registers, reorder buffer

A context issues at most one fetch at a time. Its return is applied at the end
of WB and it can issue again in the next cycle, so the node-to-next-fetch loop
is exactly 6 cycles, the most that the requirements allow. No stage may be
added to it. The loop must hold an SRAM read with its bank mux, the cut-bit
select, the child-address add and the coalescing compare, so pipelining cannot
shorten it. The keys are first used in CUT, so the key bus
is registered twice inside the pipe and stays out of the loop.

The scheduler works by these rules:

- A waiting load op takes the ARB slot of its pipe.
- W is issued to only while ``w_enable`` is high (``W_EN`` set, ``W_ISO``
  clear, the acknowledge high and pipe W out of reset).
- A context issues one fetch for both packets while their next addresses
  agree. When their child addresses differ at ADD, packet 1 takes a free
  context at WB. With no free context the packet stays, and the context walks
  its two packets by turns. No context ever waits for another, so divergence
  cannot deadlock.
- Free contexts go to admission first (the highest free context), then to
  divergence on pipe A (the lowest of the others), then to divergence on pipe W
  (the next). A new context is the youngest.
- A pair is admitted when a free context, two free reorder-buffer slots and
  both keys are there, and ``HOLD`` is clear. A lone key is admitted, on the
  same conditions, after 8 idle cycles on the key port, so a key is never held
  forever.

A context's rule fetches can go to either pipe, so each packet's best match so
far travels with its key on the key bus. ADD compares the fetched rule's
priority with it and returns one replace bit for each packet. The higher
priority wins, and between equal priorities the lower rule number. WB writes
the new best match only where the replace bit is set.

``pcl_sched`` keeps a record of every fetch in flight in each pipe (valid,
context, packet mask, kind) and applies a return to the context that the record
names. The pipe's latency is fixed, so the record reaches WB with its return,
and the pipe's ``ret_valid`` only says whether the return arrived. A return that
is missing at WB, because the clamps hold pipe W's ``ret_valid`` low, leaves its
context unchanged and ready, and the fetch is repeated on pipe A.

Throughput and contexts
-----------------------

The requirements set the throughput on the reference rule set (depth 6, four
rules per leaf, coalesced pairs). A coalesced pair needs 6 node fetches and 4
rule fetches, 10 in all, since each fetch serves both packets.

- Two pipes issue two fetches a cycle, so a pair takes 5 cycles and a packet
  2.5 cycles, as required with both pipes on. That is the full bandwidth of the
  pipes, so both must issue in every cycle of the steady state.
- With W off one pipe gives 10 cycles a pair and 5 cycles a packet, as
  required with W off.

Each fetch of a context takes one pass of the loop, so a pair holds its context
for 10 x 6 = 60 cycles in the loop. Refilling the context takes at least 3 more
cycles (two keys on the key port, then admission), 63 cycles in all. A pair
retires every 5 cycles, so 63 / 5 = 12.6 contexts are busy on average.

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - Cycles a packet, reference rule set (derived)
     - Note
   * - 12
     - 63 / 12 / 2 = 2.63
     - misses the target
   * - 13
     - 2.5
     - 0.4 context to spare on average
   * - 14
     - 2.5
     - floor, chosen
   * - 16
     - 2.5
     - the plan's first value

Thirteen contexts would leave less than half a context for any gap in key
arrival or arbitration, so the floor is 14. ``CONTEXTS`` stays a parameter from
14 to 24, within the 12 to 24 that the requirements accept after trial
synthesis. The first synthesis gave 56,284 logic cells at 14 contexts and 60,539
at 16, both above the cell estimate, so ``CONTEXTS`` is 14, the count nearest
the estimate. Every bench run passes at 14, and the workload run read the same
2.503 cycles a packet over its plain window as at 16. Contexts above the floor
hold diverged packets, so they keep both pipes fed when pairs split.

The pool holds at most 2 x 24 = 48 packets at the largest count, below the 64
entries of the reorder buffer, so the reorder buffer holds back admission only
when finished results wait behind a slow walk or at the result port.

Loop timing
-----------

Every loop stage is one ``clk`` cycle at the slow corner (see Timing). The
setup uncertainty leaves 943 - 30 = 913 ps. Our estimates of the stages, made
before synthesis, are these.

.. list-table::
   :header-rows: 1

   * - Stage
     - Path
     - Estimate (ps)
     - Left of 913 ps
   * - ARB
     - ready flags, oldest-first arbiter over ``CONTEXTS``, issue mux, wire to
       the pipe
     - 650
     - 263
   * - RD
     - macro clock-to-output, wire, 4:1 bank mux, setup
     - 500
     - 413
   * - CUT
     - field shift and mask for both keys
     - 500
     - 413
   * - ADD
     - 10-bit three-input add and compare
     - 400
     - 513
   * - WB
     - return wire, clamp, context decode and update
     - 550
     - 363

The macros' clock-to-output of 218 ps becomes 240 ps with their derate, which
leaves 260 ps of RD for the wire, the bank mux and the register's setup. The
OCV derate on cells and nets takes at most 33 ps of the other stages. ARB is
the longest stage and grows with ``CONTEXTS``. MEM holds the issue register's
wire to the macro inputs and has no estimate yet. A stage that misses is
mended with logic and Vt choice, never with an added stage.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - ``clk``
     - 943 ps
     - port
     - every unit except ``pcl_axi_slave``
   * - ``aclk``
     - 1,886 ps
     - port, ``clk`` divided by two outside the block, rising edges aligned
       with ``clk``
     - ``pcl_axi_slave`` and its reset synchronizer
   * - ``w_clk``
     - as ``clk``
     - ``clk`` through pipe W's clock gate in ``pcl_pwr_ctrl``
     - pipe W
   * - scan shift
     - 10 ns
     - ``clk`` and ``aclk`` ports
     - every chain

``aclk`` is synchronous to ``clk``, so the crossing between ``pcl_axi_slave``
and ``pcl_csr`` is timed as an ordinary path in one core period, in both
directions, with no synchronizer and no exception. A pulse of one ``clk`` cycle
can fall between two ``aclk`` edges, so the access crosses as a level request
held until the acknowledge is seen, and the acknowledge is held until the
request falls.

Every ``s_axi`` output is driven by an ``aclk`` register, and every ``s_axi``
input goes to one. A ``clk`` register launches at 943 ps, in the middle of the
``aclk`` period, and would leave 1,886 - 940 - 30 - 943 = -27 ps of the
AXI4-Lite port budget before any delay of its own.

All flops reset synchronously, because the ASAP7 scan flop has no reset pin.
Both clocks must therefore run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Treatment
   * - ``rst_n`` (core, active low)
     - pin
     - ``clk``
     - two-flop reset synchronizer ``u_core_reset_sync``, giving ``core_rst``
   * - ``aresetn`` (AXI4-Lite, active low)
     - pin
     - ``aclk``
     - two-flop reset synchronizer ``u_axi_reset_sync``, giving ``axi_rst``
   * - ``w_pwr_ack``
     - pin
     - ``clk``
     - two-flop synchronizer in ``pcl_pwr_ctrl``
   * - ``core_rst``
     - ``clk``
     - ``aclk``
     - registered on ``aclk`` in ``pcl_axi_slave`` (synchronous)
   * - register access
     - ``aclk``
     - ``clk``
     - level request and acknowledge (synchronous)

A reset of one domain alone acts as follows. The interface specification
(Resets) gives what is seen at the ports.

- A core reset clears the contexts, the pairing buffer, the reorder buffer, the
  scheduler and the CSRs. That sets ``W_ISO`` and clears ``W_PWR_REQ``, so
  ``VDD_W`` is released. ``key_ready`` and ``result_valid`` stay low while it
  lasts. The rules in pipe A survive it.
- ``pcl_axi_slave`` registers the core reset state on ``aclk``. It takes no new
  request while the core is in reset and answers SLVERR to a request that the
  core reset cut off. Gating the AXI handshake in the ``aclk`` domain alone
  could accept a write in the same edge as the CSR reset and lose it.
- An AXI reset clears ``pcl_axi_slave`` only, and lookups go on. ``pcl_csr``
  keeps a busy flag that this reset does not clear. It discards the result of a
  request that was withdrawn and takes no new request until the flag clears,
  so a read just after the reset never returns the data of a cut-off readback.
- Each side of the request and acknowledge clears its half while either domain
  is in reset, so a reset of one side alone never makes a spurious request.

Power domain W
--------------

Software drives the power sequence through CTRL bits ``W_EN``, ``W_ISO`` and
``W_PWR_REQ``, which ``pcl_pwr_ctrl`` holds with the sticky status bit
``W_LOST``. The interface specification (Power sequencing of pipe W) gives the
register-level rules. Normal operation runs in three steps.

#. Power down. Software clears ``W_EN``, so the scheduler stops issuing to W
   and W drains within one pass of the loop (``W_IDLE``). It then sets
   ``W_ISO`` and clears ``W_PWR_REQ``. ``pcl_pwr_ctrl`` holds W in reset and
   stops ``w_clk`` once the acknowledge falls.
#. Power up. Software sets ``W_PWR_REQ`` with ``W_ISO`` still set. When the
   synchronized acknowledge is high, ``w_clk`` runs with ``w_rst`` held for at
   least four cycles, because W's flops reset synchronously, and then W leaves
   reset.
#. Reload. Software clears ``W_ISO`` first, loads W's rules over AXI4-Lite and
   reads back what it checks, writes ``LOST_CLEAR`` after a loss, and sets
   ``W_EN`` last. A readback needs open clamps to return its data, and W takes
   no lookup until its image is complete.

Every signal from W into ``PD_AON`` passes an AND clamp of kit gates in
``pcl_w_clamp``, which holds it at 0, the value that reads as idle (valid low).
The clamps sit in ``PD_AON`` beside the region's edge. Signals into W need no
clamp. The clamp enable is ``W_ISO`` and not ``scan_en``, so the clamps are
open during scan shift whatever ``W_ISO`` holds. The UPF describes both
domains, their supplies and the isolation strategy that these clamps implement.

The hardware holds these interlocks whatever software writes:

- ``W_ISO`` resets to 1. It stays set, and a write that clears it is ignored,
  while ``W_PWR_REQ`` is clear, the synchronized acknowledge is low or W is in
  reset. Neither a reset nor a software step can leave the clamps open while
  the rail is off.
- Setting ``W_ISO`` from any source clears ``W_EN``. With the issue rule of
  Pipeline and scheduler, no fetch goes to W after the clamps close, where its
  return would never arrive.
- ``W_LOST`` blocks any write that sets ``W_EN`` until ``LOST_CLEAR`` is
  written, because after a loss W's memories hold no rules. An orderly
  power-down sets no ``W_LOST``, so nothing in hardware holds ``W_EN`` clear
  after it, and software that took the rail down reloads W before it sets
  ``W_EN``.
- A load into W while W has no power or is in reset gets SLVERR. A readback
  from W while ``W_ISO`` is set, or whose return the clamps held, also gets
  SLVERR and leaves the DATA registers unchanged, where it would otherwise wait
  forever or report clamped zeros.

When the acknowledge falls while ``W_PWR_REQ`` is set, ``pcl_pwr_ctrl`` sets
``W_ISO`` and ``W_LOST``, clears ``W_EN``, holds W in reset until the
acknowledge returns, and raises ``w_loss`` for one cycle. The loss is seen
three cycles after the rail has failed, through the two synchronizer stages
and the ``W_ISO`` register, so up to three returns from a failing rail may
already have been applied. The recovery covers every packet that took a return
in these three cycles, which we call the loss window.

- Every packet with a return from W in the loss window restarts its walk from
  the root on pipe A, with no best match, and the records of fetches in flight
  for its context are cancelled.
- A packet finished by a return from W stays live, without walking, through
  the loss window, so its context is neither freed nor reused before a loss
  can be seen.
- A packet that moves to another context at a divergence carries its history
  of W returns with it, so a loss restarts it in its new context as well.
- The reorder buffer releases no entry within the loss window after its last
  write, and a loss clears the results that W's returns wrote in the window.
- A walk that still loops on corrupt data ends at the node-read limit with an
  error result.

Test
----

Every flop is a scan flop and every clock gate is a kit ICG whose test enable
is ``scan_en``. The flow stitches eight chains by location, each within one
clock domain and one power domain, and reorders each chain by clock net once
the clock tree stands, so no chain crosses the W boundary and none needs a
lockup latch. No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Domain
     - Flops
   * - 0, 1
     - ``w_clk``
     - ``PD_W``
     - pipe W, leaving through ``pcl_w_clamp`` on ``scan_out[1:0]``
   * - 2 to 6
     - ``clk``
     - ``PD_AON``
     - every other ``clk`` flop
   * - 7
     - ``aclk``
     - ``PD_AON``
     - every ``aclk`` flop

The scan ports stand in the RTL of ``pcl_slice``, but the flow stitches the
chains, so ``scan_in`` is read by no RTL, ``scan_out[7:2]`` is tied low, and
the clamp inputs for the tails of chains 0 and 1 are tied low.

``w_pwr_req`` is ``W_PWR_REQ`` or ``scan_en``. ``W_PWR_REQ`` lies on a chain,
and without the OR a shift would toggle the request and the regulator could
drop ``VDD_W`` under W's chains. A project script shifts a flush pattern through
every chain on the netlist and checks that ``w_pwr_req`` stays high throughout.

Floorplan
---------

The outline is a rectangle of 2:1 at 52% starting utilization, counted as cells
and macros over the core. The macros are eight ``fakeram_256x64`` of
16.72 x 42 um and four ``fakeram_256x128`` of 16.72 x 84 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells with scan flops
     - 8,000 um2 (estimate)
   * - Macros
     - 11,236 um2
   * - Core, (cells + macros) / 0.52
     - 19,236 / 0.52 = 36,992 um2 (estimate)
   * - Core at 2:1
     - 272 x 136 um (estimate)

The first synthesis fixes the core with its own cell area. The arrangement
follows the data flow from the key port in the west through the pool and the
pipes to the reorder buffer in the east.

::

                                    north edge
     +----------------------------------------------------------------------+
     | A: N01 |ch| N23   RA |ch| RB  +-- PD_W --------------------------+   |
     |                               | W: N01 |ch| N23   RA |ch| RB     |   |
     | pipe A decode and leaf        | pipe W decode and leaf           |   |
     |                               +----------------------------------+   |
     | key in | pool and scheduler   clamps       ROB                         |
     |        | CSR, AXI4-Lite slave, power control                         |
     +----------------------------------------------------------------------+
       west: keys        south: AXI4-Lite, power handshake        east: results

- Each pipe's macros stand in a row of four columns along the north edge. The
  node banks are stacked in pairs (N01, N23), each pair about as high as one
  rule bank. Columns face each other in pairs (MY and R0) across a channel of
  about 16 um, so their pins face the logic. Halos are about 2 um, with soft
  blockages at the channel mouths.
- ``PD_W`` is one rectangle in the north-east that holds W's six macros and
  logic and its ``VDD_W`` bump sites (see Power grid and IR drop). It does not
  reach the west, east or south edges, so no port or always-on path has to
  cross it. Every cell placed inside it belongs to ``PD_W``, clock and repair
  buffers included. The clamps stand just outside its south-west edge.
- The pool and scheduler sit in the centre, between the key port and both
  pipes. The reorder buffer sits next to the result pins.
- The south edge takes ``s_axi_*``, ``w_pwr_*``, the clocks, resets and scan
  ports. No pin is on the north edge.
- A third of M7 is reserved for the top's packet-buffer buses that cross the
  slice row. It is kept as vertical blockage bands on the M7 track grid, about
  8 um wide every 24 um, over the whole die. Nothing of ours is drawn there.

The macro positions, the pin order and the bump sites are given in the
Tonasket-PCL floorplan and power grid (Macro columns, Pins, Bump sites).

Power grid and IR drop
----------------------

The grid uses M1 and M2 rails, vertical straps on M5 and M7, horizontal straps
on M6 and M8, and vertical straps on M9. M7 straps stay out of the reserved
bands. M8 and M9 carry nothing else, so their straps are wide and each bump
feeds its full width. ``PD_W`` has its own rails and straps on every layer.
Bumps lie on a 50 um grid over the block, drawn against the top's bump grid.

The specification limits the static drop on each of ``VDD``, ``VDD_W`` and
``VSS`` to 3% at 1.25 times the power of the peak workload, in which both pipes
are saturated with fully diverged pairs and every macro is read in every cycle.
Static drop scales with current, so the limit is 3% / 1.25 = 2.4% at the peak
workload's own power.

.. list-table::
   :header-rows: 1

   * - Load
     - ``VDD``
     - ``VDD_W``
     - Block
   * - Macros, 3 mW a 256x64 and 5 mW a 256x128
     - 22 mW
     - 22 mW
     - 44 mW
   * - Logic (estimate)
     -
     -
     - 15 to 25 mW

The block then draws 59 to 69 mW, or 1.6 to 1.9 W/mm2 over the estimated core
of Floorplan. ``PD_W`` draws about 27 mW (estimate). Scaling the ASAP7 figure of
1.3% drop at 4 mW a bump gives 4.4% with two ``VDD_W`` bumps and 2.9% with
three, so ``PD_W`` needs at least four ``VDD_W`` bump sites, which give about
2.2% (estimate). ``VSS`` is near the limit by the same scaling.

``VDD_W`` is fed only from bumps over ``PD_W``. The other sites over ``PD_W``
carry ``VSS``, because ``VSS`` there is also fed through the common grid from
outside the region. Outside ``PD_W``, ``VDD`` and ``VSS`` bumps alternate in a
checkerboard.

The IR analysis feeds each net at its own bumps, modelled as points on the M9
straps under each pad. A grid-only run with the macro figures above and the
expected logic power runs at the floorplan stage, before placement, and sizes
the straps. Sign-off repeats it on the routed block at the workload's power.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Conditions
   * - ``func``
     - both rails up, ``scan_en`` low
   * - ``func_woff``
     - ``VDD_W`` off, clamps closed, ``scan_en`` low
   * - ``shift``
     - scan shift, ``scan_en`` high

The clocks of each mode are those of Clocks, resets and crossings.

- Setup must be met at SS (0.63 V, 100 C), and hold at SS and at FF, with
  extracted parasitics.
- Cells and nets take a 5% OCV derate, early and late. The macros have a
  typical view only and take 10%.
- Uncertainty is 30 ps for setup and 8 ps for hold in every mode.
- Cells are LVT, with SLVT where a path needs it, at most 35% of instances.
- Signals route on M1 to M7, outside the M7 bands. M8 and M9 carry power only.

Port budgets are the specification's. Each is counted from the mean clock
arrival at the port registers, and the handshake signal that runs the other
way has the same budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``key_*``
     - ``clk``
     - 425 ps
   * - ``result_*``
     - ``clk``
     - 380 ps
   * - ``s_axi_*``
     - ``aclk``
     - 940 ps

``w_pwr_ack``, ``rst_n`` and ``aresetn`` are asynchronous and pass their
synchronizers. Each keeps a maximum delay to its first stage, without clock
latency, and has no hold check. Every exception in the constraints has its
written reason beside it.

Verification
------------

The reference model and the rule compiler, in Python, come before the RTL. The
compiler builds the reference rule set and random rule sets. The model writes
them with key streams and the expected results as case folders under
``tests/cases``, together with small cases for the findings of the Tonasket-PCL
design review (``shared_rule``, ``best_first``, ``self_loop``, ``long_leaf``,
``reload``).

A self-checking bench, written from this specification and the interface
specification by someone other than the RTL's author, loads the rules over
AXI4-Lite and checks every result against the model.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - reference rule set on both pipes (``FIGURE cycles_per_packet``), then
       fully diverged pairs on both pipes between ``FIGURE peak_start_ns`` and
       ``FIGURE peak_end_ns``, the window that gives the power
   * - ``w_off``
     - reference rule set with W powered down
       (``FIGURE cycles_per_packet_w_off``)
   * - ``random``
     - random rule sets with back-pressure at the result port, one run for
       each seed
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic and during AXI4-Lite writes and reads,
       with W up, then a key transfer and an AXI4-Lite access in the first
       cycle after the reset
   * - ``axi_reset``
     - ``aresetn`` alone during a readback and a rule write, then a STATUS
       read in the first cycle after the reset
   * - ``w_power``
     - a W power cycle in mid-traffic with reload and readback, ``W_ISO`` set
       with ``W_EN`` set in saturated traffic, and each out-of-order power step
   * - ``w_ack_loss``
     - ``w_pwr_ack`` dropped at each phase of the loop, then recovery with
       ``LOST_CLEAR``
   * - ``registers``
     - the register map and its SLVERR cases, loads and readbacks, the cases
       of the design review, and a reload of pipe A with ``HOLD`` and
       ``EMPTY``

The bench cannot corrupt pipe W's outputs, so in ``w_ack_loss`` the restarted
walks see clean data. The power-down simulation closes the clamps before the
rail goes, so it does not cover the corrupt case either. A bench of the lookup
core (``make check-core``) covers it. It drives the key input, pool, scheduler,
reorder buffer and both pipes without the CSRs, corrupts pipe W's returns in
the loss window before each loss, and checks every result against its own walk
of the rule image. Its random and aimed losses are described in the
Tonasket-PCL testbench (Lookup-core bench).

The project's own scripts cover what ``signoff`` does not measure:

- a scan shift simulation through every chain on the netlist,
- a short four-state simulation in which no control output is unknown after
  reset,
- the floorplan check in CI (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers and the M7 bands) and the Vt mix,
- the grid-only IR run at the floorplan stage,
- the power-down simulation on the final netlist. It turns W off in the middle
  of traffic with W's outputs forced unknown behind the clamps, and must show
  no unknown at any always-on flop or block output, pipe A results that match
  the model, and a clean restart after the rules are reloaded.

``signoff run signoff/pcl_slice.toml`` is the sign-off in every mode. CI runs
``signoff run --only lock,design,bench``, the flow through global placement,
``signoff run --early`` on the placed database and the floorplan check. The
flow saves a database after each stage. Measured figures are recorded with
their runs.

Units
-----

Every unit takes the synchronized reset of its clock, ``core_rst`` or
``axi_rst``, active high. Pipe W takes ``w_rst`` and ``w_clk`` from
``pcl_pwr_ctrl``. Every unit with a clock gate takes ``scan_en`` for the gate's
test enable. Register groups that load rarely (context fields, reorder-buffer
entries, CSR staging words, pipe stage registers) are clocked through
``pcl_clock_gate``. In each pipe the stage valid flags and the return register
reset, and the other stage registers do not. The return register's gate opens
during reset so that its reset takes effect.

A gate's clock pin is reached well before the clock pins of its registers, and
the kit ICG needs about 60 ps of setup, so a late signal costs more on a gate
enable than on a register input. Three decisions come late in the cycle, and
none of them drives a gate enable:

- The divergence of a pair at WB. The move targets are written in every cycle
  (see Contexts and walks).
- The finish of a packet at WB. A reorder-buffer entry's result gate opens on
  every pending write to the entry. Its result has no meaning until the packet
  finishes, and only the ungated done flag waits for the finish.
- A key taken at the key port. The free entry of the pairing buffer is loaded
  in every cycle in which ``key_ready`` is high, and ``key_valid`` reaches only
  the counters. An entry beyond the count holds no key.

The best-match gates still open on the replace bits of a rule return. Those
come straight from the return register, through the clamps for pipe W, with
no decision between.

``pcl_slice`` holds each unit once, named ``u_`` and the module name without
``pcl_`` (``u_key_in``, ``u_pool``, ``u_sched``, ``u_rob``, ``u_w_clamp``,
``u_axi_slave``, ``u_csr``, ``u_pwr_ctrl``). ``pcl_pipe`` is held twice, as
``u_pipe_a`` and ``u_pipe_w``, and ``pcl_sync`` as ``u_core_reset_sync`` and
``u_axi_reset_sync``. Every instance is in ``PD_AON`` except ``u_pipe_w``,
which is ``PD_W``.

``pcl_pipe`` has these ports: ``clk``, ``rst``, ``scan_en``, the five issue
signals, the key bus, ``load_data`` (128 bits from ``pcl_csr``), ``ret_valid``
and ``ret_word``.

Issue register (``pcl_sched`` to each pipe)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Use
   * - ``issue_valid``
     - 1
     - a fetch or load op is in MEM
   * - ``issue_kind``
     - 2
     - 0 node fetch, 1 rule fetch, 2 load write, 3 load readback
   * - ``issue_addr``
     - 10
     - node address, or rule number in [7:0]
   * - ``issue_mask``
     - 2
     - packets served by the fetch (bit 0 for packet 0)
   * - ``issue_target``
     - 2
     - for loads: 0 node bank word, 1 rule address half, 2 rule port half

Key bus (``pcl_pool`` to each pipe, valid in MEM)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pcl_pool`` forms the key bus from the context number in the issue register
of that pipe.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Use
   * - ``key0``, ``key1``
     - 104 each
     - key words [103:0] of the issued context's two packets
   * - ``best0``, ``best1``
     - 17 each
     - best match so far: [16] hit, [15:8] priority, [7:0] rule number

Return word (each pipe to ``pcl_sched``, valid in WB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ret_valid`` and the 128-bit ``ret_word`` come from the pipe's return
register, through ``pcl_w_clamp`` for pipe W. Bits not listed are 0.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits
     - Field
   * - node
     - [9:0]
     - next address of packet 0: child address, or continuation address of a
       leaf
   * - node
     - [19:10]
     - next address of packet 1, likewise
   * - node
     - [20]
     - leaf
   * - node
     - [21]
     - last
   * - node
     - [24:22]
     - rule count
   * - node
     - [25]
     - diverged: the fetch served both packets of an internal node and their
       child indices differ
   * - node
     - [63:32]
     - rule numbers 0 to 3, rule 0 in [39:32]
   * - rule
     - [0], [1]
     - replace bit of packet 0 and packet 1: the rule matches the key and beats
       the best so far
   * - rule
     - [15:8]
     - priority of the rule
   * - rule
     - [23:16]
     - action of the rule
   * - readback
     - [127:0]
     - node word in [63:0] with [127:64] at 0, or the rule half

A packet outside the mask of a fetch gets 0 in its fields of the return word,
and an internal node returns 0 in the leaf fields.

Contexts and walks
~~~~~~~~~~~~~~~~~~

``pcl_pool`` and ``pcl_sched`` together hold ``CONTEXTS`` contexts of two
packets each. ``pcl_pool`` keeps what only the key buses and the reorder buffer
read. ``pcl_sched`` keeps what the loop reads.

- For each packet, ``pcl_pool`` holds the key, the reorder-buffer slot and the
  best match (hit, priority, rule, action).
- For each packet, ``pcl_sched`` holds the next address, the phase (node or
  rule), the rule list of the current leaf word (four rule numbers, count,
  index and last flag), the count of node reads, the flags ``live`` and
  ``walking``, and the history of returns taken from pipe W in the loss window.
- For each context, ``pcl_sched`` holds whether the two packets walk together,
  whose turn is next when they do not, and the context's age for the arbiter.

WB applies a return to each packet in the record's mask:

- Internal node: the next address becomes the packet's child address. When
  both packets walk together and their child addresses differ, packet 1 moves
  to a free context as its packet 0, with its key, slot, best match, read count
  and history. With no free context the two packets walk by turns.
- Leaf word: the rule list is loaded and the next address becomes the
  continuation address. A word with count 0 goes on as after its last rule.
  A continuation word is read by its own leaf bit, so a rule list that
  continues into an internal node goes on as a walk from that node.
- Rule: where the replace bit is set, the best match becomes the fetched rule
  number with the returned priority and action. After the last rule of the
  word, a word with ``last`` set finishes the packet, otherwise the packet
  fetches the continuation word.
- A packet that has reached the node-read limit (Memories and formats) and
  needs another read finishes with an error result.

A finished packet writes its result into the reorder buffer at WB, up to four
results a cycle, two from each pipe. A context is free when neither packet is
live, and a packet finished by pipe W stays live through the loss window (see
Power domain W).

Admission is decided from registers alone, so neither divergence can delay it.
The pairing buffer registers its offer, and the reorder buffer its room for a
pair, a cycle ahead from their next states, and admission takes only a few
gates after the clock edge.

The divergence decision comes from the return register late in WB. It selects
no data and opens no clock gate. The free contexts that divergence could take
are written in every cycle from the moved packet of their pipe, and the
decision reaches only the ungated flags (``ready``, ``live``, ``walking``, the
history and the age order). A free context holds nothing that is read before
it is allocated, so these writes have no effect when no packet moves. The
return register of each pipe resets, so the free contexts hold zeros after a
reset and after pipe W powers up. Without that reset they would take the
unknown contents of W's return register when the clamps open after a
power-up, since W returns nothing until its first fetch.

``pcl_sched`` takes a new load op only after it has seen ``load_request`` low.
``EMPTY`` counts load ops in flight as well as packets and fetches.

Loss of VDD_W
~~~~~~~~~~~~~

``pcl_pwr_ctrl`` raises ``w_loss`` for one cycle, the cycle after the
synchronized acknowledge was first seen low while ``W_PWR_REQ`` was set. The
clamps are already closed in that cycle, because ``W_ISO`` is set in the cycle
after the synchronized acknowledge falls, and ``pcl_sched`` relies on it. In
the ``w_loss`` cycle:

- ``pcl_sched`` restarts every packet whose history shows a return from pipe W,
  and cancels the records of fetches in flight for those contexts, including
  one issued in the same cycle,
- ``pcl_rob`` clears the result of every entry that pipe W's returns wrote in
  the loss window,
- a readback from pipe W whose return came in the loss window gets
  ``load_error``. Every readback is therefore answered three cycles after its
  WB.

Reorder buffer
~~~~~~~~~~~~~~

``pcl_rob`` holds 64 entries in flops, each with the tag written at admission,
the result (rule, action, hit, error) written at WB and a done flag. Slots are
given in arrival order at admission, one or two a cycle. The head entry is
released into the result register when it is done and was not written within
the loss window (Power domain W), which adds the window's three cycles to the
latency.

Control units
~~~~~~~~~~~~~

``pcl_axi_slave`` (``aclk``) terminates AXI4-Lite and passes one register
access at a time to ``pcl_csr`` as a level request with a matching level
acknowledge. It also takes ``core_rst`` and registers it on ``aclk``.
``pcl_csr`` takes ``axi_rst`` and keeps its busy flag through it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir from slave
     - Width
     - Use
   * - ``request``
     - out
     - 1
     - an access is waiting, held until ``acknowledge`` is seen
   * - ``request_write``, ``request_addr``, ``request_wdata``, ``request_wstrb``
     - out
     - 1, 16, 32, 4
     - the access
   * - ``acknowledge``
     - in
     - 1
     - the access is done, held until ``request`` falls
   * - ``acknowledge_error``, ``acknowledge_rdata``
     - in
     - 1, 32
     - SLVERR, read data

``pcl_csr`` drives the load interface of ``pcl_sched`` and the load data of
both pipes.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir from CSR
     - Width
     - Use
   * - ``load_request``
     - out
     - 1
     - a load op is waiting, held until ``load_done``
   * - ``load_pipe``, ``load_read``, ``load_target``, ``load_addr``
     - out
     - 1, 1, 2, 10
     - the op, from LOAD
   * - ``load_data``
     - out
     - 128
     - DATA3 to DATA0, to both pipes
   * - ``load_done``
     - in
     - 1
     - the op has issued (write) or returned (readback), for one cycle
   * - ``load_error``
     - in
     - 1
     - with ``load_done``: a readback from pipe W whose return was clamped or
       came in the loss window
   * - ``readback_data``
     - in
     - 128
     - with ``load_done``: the return word of the readback
   * - ``hold``
     - out
     - 1
     - CTRL ``HOLD``, to ``pcl_key_in``
   * - ``empty``, ``w_idle``
     - in
     - 1, 1
     - from ``pcl_sched``, for STATUS

``pcl_pwr_ctrl`` holds ``W_EN``, ``W_ISO``, ``W_PWR_REQ`` and ``W_LOST`` and
takes CTRL writes and LOST_CLEAR writes from ``pcl_csr``. It drives
``w_enable`` and ``w_loss`` to ``pcl_sched``, ``clamp_enable`` to
``pcl_w_clamp``, ``w_clk`` and ``w_rst`` to pipe W, and ``w_pwr_req`` to the
port.
