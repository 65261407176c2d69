Tonasket-PCL specification
==========================

Tonasket-PCL (level ``pcl_slice``) is one of the eight packet-classification
walker slices of the intrusion-prevention processor. It takes 5-tuple keys from
the parser, walks a HyperCuts decision tree held in SRAM for each key, compares
the rules of the leaf that the walk reaches, and returns the best matching rule
and its action to the action unit in arrival order. Rules are loaded and status
is read over AXI4-Lite. The ports and registers are specified in the
Tonasket-PCL interface specification.

The slice is built flat in ASAP7 with 12 macros and about 50,000 cell
instances (estimate). Two identical lookup pipes, A and W, each hold a full
copy of the rule partition in four ``fakeram_256x64`` node banks and two
``fakeram_256x128`` rule banks. Pipe W and its macros form power domain
``PD_W`` on the switched rail ``VDD_W``, which the board regulator turns off at
low traffic. Everything else is in ``PD_AON`` on ``VDD``, and ``VSS`` is
common. Up to ``CONTEXTS`` contexts walk at once to cover the memory latency,
each holding a pair of packets, and one fetch serves both packets of a pair
while they follow the same path.

Data flow
---------

``pcl_key_in`` takes keys from the key port and pairs consecutive keys. At
admission each key gets a reorder-buffer slot in arrival order, which holds its
tag, and the pair enters a free context. ``pcl_pool`` keeps both keys, their
slots and each packet's best match so far, and ``pcl_sched`` keeps each
packet's walk from the root (node 0). ``pcl_sched`` issues the node and rule
fetches to the pipes and applies each return to its context. Pipe W's returns
pass the clamps of ``pcl_w_clamp``. A finished packet writes its result into
its slot, and ``pcl_rob`` releases the results in arrival order.

``pcl_axi_slave`` on ``aclk`` passes one register access at a time to
``pcl_csr``. A write to LOAD becomes a load op, which ``pcl_sched`` issues into
a slot of the addressed pipe, and a readback returns on the return path of a
lookup. ``pcl_pwr_ctrl`` requests ``VDD_W`` and synchronizes its acknowledge.

The key buses are the widest buses of the slice (see Key bus). The one into
pipe W is the main routing risk, because it must route around the macros on two
thirds of M7 and cross into a region whose own straps take more tracks.

Memories and formats
--------------------

The word formats are given in the Tonasket-PCL interface specification (Key
word, Result word, Node word and Rule).

- The 1,024 nodes of 64 bits are spread over the four node banks by the top
  two address bits.
- A rule is 256 bits, split over the two rule banks at the same address, which
  is the rule's number (0 to 255). The address bank holds the prefixes and the
  protocol, the port bank the port ranges, priority and action.
- Each rule is stored once. A leaf names its rules by number, so a rule that
  several leaves name always reports the same number.

We take the one-word node format (a leaf flag in bit 0, a relative offset in
the top bits and a last flag) and the interleaving of independent walks from
the decision tree unit memory structure in "Efficient Random Forest
Acceleration for Edge Computing Platforms with FPGA Technology" (Section
III.B). Our node word is 64 bits wide because an internal node carries a
multi-way cut. The children of a node lie next to each other, so a longer leaf
list continues at the leaf's address plus its offset, not in the next word,
which is a sibling of the leaf. A walk stops after 16 node reads with an error
result, so a corrupt image cannot hold a context forever. "Depth 6" in the
reference rule set means six node reads from the root to the leaf inclusive.

Every macro has one read/write port. A load write or readback takes one slot of
its pipe, which the scheduler leaves free. A walk that reads part of its tree
before a load write to its pipe and part after it has no defined result, so
software reloads pipe A after setting CTRL ``HOLD`` and seeing STATUS
``EMPTY``, and pipe W while ``W_EN`` is clear.

Pipeline and scheduler
----------------------

Both pipes run the same six-stage loop, shared by node fetches, rule fetches
and load ops.

===== ===== ===================== ============================================
Cycle Stage Registered at the end Work
===== ===== ===================== ============================================
0     ARB   issue register of     ``pcl_sched`` picks the oldest ready context
            each pipe             for pipe A and the next oldest for pipe W,
                                  or a waiting load for either pipe
1     MEM   macro input latch,    the issue register drives the macros'
            key register 1, stage address, ``ce_in``, ``we_in`` and
            information           ``wd_in``, and ``pcl_pool`` drives the
                                  context's keys and best matches onto the
                                  pipe's key bus
2     RD    read register, key    macro read, 4:1 node-bank mux
            register 2
3     CUT   cut register          cut-bit extraction, or rule field compares,
                                  for both keys
4     ADD   return register       child index, child-address add and
                                  coalescing compare, or match and best-match
                                  compare
5     WB    context registers,    return through the clamps (pipe W), context
            reorder buffer        update, divergence, reorder-buffer write
===== ===== ===================== ============================================

A context issues at most one fetch at a time and can issue again in the cycle
after WB, so the node-to-next-fetch loop is exactly 6 cycles, the most that the
requirements allow. No stage may be added to it, and pipelining cannot shorten
it, because it holds an SRAM read with its bank mux, the cut-bit select, the
child-address add and the coalescing compare. The keys are first used in CUT,
so the key bus is registered twice inside the pipe and stays out of the loop.

The scheduler works by these rules:

- A waiting load op takes the ARB slot of its pipe.
- W is issued to only while ``w_enable`` is high (``W_EN`` set, ``W_ISO``
  clear, the acknowledge high and pipe W out of reset).
- A context issues one fetch for both packets while their next addresses
  agree. When their child addresses differ at ADD, packet 1 takes a free
  context at WB. With no free context the context walks its two packets by
  turns. No context ever waits for another, so divergence cannot deadlock.
- Admission and the order in which admission and divergences take free
  contexts are given in the interface specification (Key and result ports,
  Keys, results and contexts). A new context is the youngest.

Each packet's best match so far travels with its key on the key bus, because a
context's rule fetches can go to either pipe. ADD compares by the order of the
interface specification (Classification) and returns one replace bit for each
packet, and WB writes the new best match only where it is set.

``pcl_sched`` keeps a record of every fetch in flight in each pipe (valid,
context, packet mask, kind). The pipe's latency is fixed, so the record reaches
WB with its return, and ``ret_valid`` only says whether the return arrived. A
return that is missing at WB, because the clamps hold pipe W's ``ret_valid``
low, leaves its context unchanged and ready, and the fetch is repeated on
pipe A.

Throughput and contexts
-----------------------

On the reference rule set (depth 6, four rules per leaf, coalesced pairs) a
pair needs 6 node and 4 rule fetches, 10 in all, since each fetch serves both
packets. Two pipes issue two fetches a cycle, so a pair takes 5 cycles and a
packet 2.5 cycles, the target with both pipes on. That is the full bandwidth,
so both pipes must issue in every cycle of the steady state. With W off one
pipe gives 5 cycles a packet, the target with W off.

A pair holds its context for 10 x 6 = 60 cycles in the loop, and refilling the
context takes at least 3 more (two keys on the key port, then admission). A
pair retires every 5 cycles, so 63 / 5 = 12.6 contexts are busy on average.

============ ===================== ================================
``CONTEXTS`` Cycles a packet       Note
============ ===================== ================================
12           63 / 12 / 2 = 2.63    misses the target
13           2.5                   0.4 context to spare on average
14           2.5                   floor, chosen
16           2.5                   the plan's first value
============ ===================== ================================

Thirteen contexts would leave less than half a context for any gap in key
arrival or arbitration, so the floor is 14. ``CONTEXTS`` stays a parameter from
14 to 24, within the 12 to 24 that the requirements accept after trial
synthesis. The first synthesis gave 56,284 logic cells at 14 contexts and
60,539 at 16, both above the cell estimate, so ``CONTEXTS`` is 14, the count
nearest the estimate. Every bench
run passes at 14, and the workload run read the same 2.503 cycles a packet over
its plain window as at 16. Contexts above the floor hold diverged packets and
keep both pipes fed when pairs split. The pool holds at most 2 x 24 = 48
packets, below the 64 entries of the reorder buffer, so the reorder buffer
holds back admission only when results wait behind a slow walk or at the
result port.

Loop timing
-----------

Every loop stage is one ``clk`` cycle at the slow corner, which leaves
943 - 30 = 913 ps after the setup uncertainty. We estimated the stages before
synthesis.

===== ======== ======= ======================================================
Stage Estimate Left    Path
===== ======== ======= ======================================================
ARB   650 ps   263 ps  ready flags, oldest-first arbiter over ``CONTEXTS``,
                       issue mux, wire to the pipe
RD    500 ps   413 ps  macro clock-to-output, wire, 4:1 bank mux, setup
CUT   500 ps   413 ps  field shift and mask for both keys
ADD   400 ps   513 ps  10-bit three-input add and compare
WB    550 ps   363 ps  return wire, clamp, context decode and update
===== ======== ======= ======================================================

The macros' clock-to-output of 218 ps becomes 240 ps with their derate, which
leaves 260 ps of RD for the wire, the bank mux and the setup. The OCV derate
takes at most 33 ps of the other stages. ARB is the longest stage and grows
with ``CONTEXTS``. MEM holds the issue register's wire to the macro inputs and
has no estimate yet. A stage that misses is mended with logic and Vt choice,
never with an added stage.

Clocks, resets and crossings
----------------------------

``clk`` (943 ps) clocks every unit but ``pcl_axi_slave``, which runs on
``aclk`` (1,886 ps, ``clk`` divided by two outside the block with rising edges
aligned) with its reset synchronizer. Pipe W runs on ``w_clk``, which is
``clk`` through W's clock gate in ``pcl_pwr_ctrl``. Scan shift runs both clock
ports at 10 ns.

``aclk`` is synchronous to ``clk``, so the crossing between ``pcl_axi_slave``
and ``pcl_csr`` is timed as an ordinary path in one core period, both ways,
with no synchronizer and no exception. A one-cycle ``clk`` pulse can fall
between two ``aclk`` edges, so an access crosses as a level request held until
the acknowledge is seen, and the acknowledge is held until the request falls.
Every ``s_axi`` input and output has an ``aclk`` register. A ``clk`` register
launches at 943 ps, in the middle of the ``aclk`` period, and would leave
1,886 - 940 - 30 - 943 = -27 ps of the AXI4-Lite port budget.

All flops reset synchronously, because the ASAP7 scan flop has no reset pin, so
both clocks must run during a reset. ``aresetn`` passes the two-flop reset
synchronizer ``u_axi_reset_sync`` (giving ``axi_rst``). ``rst_n`` passes
``u_core_reset_sync``, whose output gives ``core_reset_pending`` while the
synchronized pin is low. ``core_rst`` is ``core_reset_pending`` delayed by two
more ``clk`` flops (``core_reset_delay``), so the ports can refuse a transfer
at every edge at which the core is in reset. ``w_pwr_ack`` passes a two-flop
synchronizer in ``pcl_pwr_ctrl``. ``pcl_axi_slave`` reads
``core_reset_pending`` and registers ``core_rst`` on ``aclk``
(``core_reset_seen``), both synchronous paths.

A reset of one domain alone is seen at the ports as the interface
specification (Resets) gives. Inside the block it acts as follows.

- A core reset clears the contexts, the pairing buffer, the reorder buffer, the
  scheduler and the CSRs, which sets ``W_ISO`` and clears ``W_PWR_REQ``, so
  ``VDD_W`` is released.
- ``pcl_key_in`` clears ``key_ready`` from the cycle after
  ``core_reset_pending`` rises, and ``pcl_axi_slave`` starts no access while
  the reset is pending or seen (see Control units). It answers SLVERR to a
  request that the core reset cut off. Gating the handshake on
  ``core_reset_seen`` alone would let a write be taken in the same edge as the
  CSR reset and lost.
- An AXI reset clears ``pcl_axi_slave`` only. ``pcl_csr`` keeps a busy flag
  that it does not clear, discards the result of a withdrawn request and takes
  no new request until the flag clears, so a read just after the reset never
  returns the data of a cut-off readback.
- Each side of the request and acknowledge clears its half while either domain
  is in reset, so a reset of one side alone never makes a spurious request.

Power domain W
--------------

Software drives pipe W through CTRL ``W_EN``, ``W_ISO`` and ``W_PWR_REQ``,
which ``pcl_pwr_ctrl`` holds with the sticky ``W_LOST``, by the steps and
interlocks of the interface specification (Power sequencing of pipe W).

- After ``W_EN`` clears, W drains within one pass of the loop (``W_IDLE``).
  With the request clear, ``pcl_pwr_ctrl`` holds W in reset, and it stops
  ``w_clk`` once the acknowledge falls.
- At power-up ``w_clk`` runs with ``w_rst`` held for at least four cycles,
  because W's flops reset synchronously.
- Software clears ``W_ISO`` before it reloads W, because a readback needs open
  clamps, and sets ``W_EN`` last, so W takes no lookup before its image is
  complete.

Every signal from W into ``PD_AON`` passes an AND clamp of kit gates in
``pcl_w_clamp``, which holds it at 0, the value that reads as idle (valid low).
The clamps
sit in ``PD_AON`` beside the region's edge. Signals into W need no clamp. The
clamp enable is ``W_ISO`` and not ``scan_en``, so the clamps are open during
scan shift. The UPF describes both domains, their supplies and the isolation
strategy that these clamps implement.

The interlocks serve these ends:

- ``W_ISO`` is held set while the request is clear, the synchronized
  acknowledge is low or W is in reset, so neither a reset nor a software step
  can leave the clamps open while the rail is off.
- Setting ``W_ISO`` clears ``W_EN``, so no fetch goes to W after the clamps
  close, where its return would never arrive.
- ``W_LOST`` blocks setting ``W_EN`` until ``LOST_CLEAR``, because after a loss
  W holds no rules. An orderly power-down sets no ``W_LOST``, so software that
  took the rail down reloads W before it sets ``W_EN``.
- A readback from W with ``W_ISO`` set, or whose return the clamps held, gets
  SLVERR and leaves the DATA registers unchanged, where it would otherwise wait
  forever or report clamped zeros.

When the acknowledge falls while ``W_PWR_REQ`` is set, ``pcl_pwr_ctrl`` sets
``W_ISO`` and ``W_LOST``, clears ``W_EN``, holds W in reset until the
acknowledge returns, and raises ``w_loss`` for one cycle. The loss is seen three cycles after the
rail has failed, through the two synchronizer stages and the ``W_ISO``
register, so up to three returns from a failing rail may already have been
applied. We call these three cycles the loss window.

- Every packet with a return from W in the loss window restarts from the root
  on pipe A with no best match, and the fetches in flight for its context are
  cancelled.
- A packet finished by a return from W stays live, without walking, through
  the loss window, so its context is neither freed nor reused before a loss can
  be seen.
- A packet that moves to another context at a divergence takes its history of
  W returns with it.
- The reorder buffer releases no entry within the loss window after its last
  write, and a loss clears the results that W wrote in the window.
- A walk that still loops on corrupt data ends at the node-read limit with an
  error result.

Test
----

Every flop is a scan flop and every clock gate is a kit ICG whose test enable
is ``scan_en``. The flow stitches eight chains by location, each within one
clock domain and one power domain, and reorders each by clock net once the
clock tree stands, so no chain crosses the W boundary or needs a lockup latch.
No chain ends on a synchronizer's first stage.

====== ========= ========== ==================================================
Chain  Clock     Domain     Flops
====== ========= ========== ==================================================
0, 1   ``w_clk`` ``PD_W``   pipe W, out through ``pcl_w_clamp`` on
                            ``scan_out[1:0]``
2 to 6 ``clk``   ``PD_AON`` every other ``clk`` flop
7      ``aclk``  ``PD_AON`` every ``aclk`` flop
====== ========= ========== ==================================================

The scan ports stand in the RTL, but the flow stitches the chains, so
``scan_in`` is read by no RTL, and ``scan_out[7:2]`` and the clamp inputs for
the tails of chains 0 and 1 are tied low. ``w_pwr_req`` is ``W_PWR_REQ`` or
``scan_en``, because ``W_PWR_REQ`` lies on a chain and a shift would otherwise
toggle the request, so the regulator could drop ``VDD_W`` under W's chains.

Floorplan
---------

The outline is a rectangle of 2:1 at 52% starting utilization, counted as cells
and macros over the core. The macros are eight ``fakeram_256x64`` of
16.72 x 42 um and four ``fakeram_256x128`` of 16.72 x 84 um.

============================= =========================================
Item                          Figure
============================= =========================================
Cells with scan flops         8,000 um2 (estimate)
Macros                        11,236 um2
Core, (cells + macros) / 0.52 19,236 / 0.52 = 36,992 um2 (estimate)
Core at 2:1                   272 x 136 um (estimate)
============================= =========================================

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
  node banks are stacked in pairs (N01, N23), each pair about as high as a rule
  bank. Columns face each other in pairs (MY and R0) across a channel of about
  16 um, so their pins face the logic. Halos are about 2 um, with soft
  blockages at the channel mouths.
- ``PD_W`` is one rectangle in the north-east that holds W's macros, logic and
  ``VDD_W`` bump sites. It does not reach the west, east or south edges, so no
  port or always-on path crosses it. Every cell inside it belongs to ``PD_W``,
  clock and repair buffers included. The clamps stand just outside its
  south-west edge.
- The pool and scheduler sit in the centre, between the key port and both
  pipes. The reorder buffer sits next to the result pins.
- The south edge takes ``s_axi_*``, ``w_pwr_*``, the clocks, resets and scan
  ports. No pin is on the north edge.
- A third of M7 is reserved for the top's packet-buffer buses that cross the
  slice row, as vertical blockage bands on the M7 track grid, about 8 um wide
  every 24 um, over the whole die. Nothing of ours is drawn there.

The macro positions, the pin order and the bump sites are given in the
Tonasket-PCL floorplan and power grid (Macro columns, Pins, Bump sites).

Power grid and IR drop
----------------------

The grid uses M1 and M2 rails, vertical straps on M5, M7 and M9 and horizontal
straps on M6 and M8. M7 straps stay out of the reserved bands. M8 and M9 carry
nothing else, so their straps are wide and each bump feeds its full width.
``PD_W`` has its own rails and straps on every layer. Bumps lie on a 50 um grid
over the block, drawn against the top's bump grid.

The specification limits the static drop on each of ``VDD``, ``VDD_W`` and
``VSS`` to 3% at 1.25 times the power of the peak workload, in which both pipes
are saturated with fully diverged pairs and every macro is read in every cycle.
Static drop scales with current, so the limit is 3% / 1.25 = 2.4% at the peak
workload's own power.

======================================== ======= ========= ===========
Load                                     ``VDD`` ``VDD_W`` Block
======================================== ======= ========= ===========
Macros, 3 mW a 256x64, 5 mW a 256x128    22 mW   22 mW     44 mW
Logic (estimate)                                           15 to 25 mW
======================================== ======= ========= ===========

The block then draws 59 to 69 mW, or 1.6 to 1.9 W/mm2 over the estimated core.
``PD_W`` draws about 27 mW (estimate). Scaling the ASAP7 figure of 1.3% drop at
4 mW a bump gives 4.4% with two ``VDD_W`` bumps and 2.9% with three, so
``PD_W`` needs at least four ``VDD_W`` bump sites, which give about 2.2%
(estimate). ``VSS`` is near the limit by the same scaling.

``VDD_W`` is fed only from bumps over ``PD_W``. The other sites there carry
``VSS``, which is also fed through the common grid from outside the region.
Outside ``PD_W``, ``VDD`` and ``VSS`` bumps alternate in a checkerboard.

The IR analysis feeds each net at its own bumps, modelled as points on the M9
straps under each pad. A grid-only run with the macro figures above and the
expected logic power runs at the floorplan stage, before placement, and sizes
the straps. Sign-off repeats it on the routed block at the workload's power.

Timing
------

The modes are ``func`` (both rails up), ``func_woff`` (``VDD_W`` off, clamps
closed) and ``shift`` (scan shift, ``scan_en`` high), with ``scan_en`` low in
both functional modes and the clocks of Clocks, resets and crossings.

- Setup is met at SS (0.63 V, 100 C), and hold at SS and FF, with extracted
  parasitics.
- Cells and nets take a 5% OCV derate, early and late. The macros have a
  typical view only and take 10%.
- Uncertainty is 30 ps for setup and 8 ps for hold in every mode.
- Cells are LVT, with SLVT where a path needs it, at most 35% of instances.
- Signals route on M1 to M7, outside the M7 bands.

The port budgets outside the block are the specification's: 425 ps for
``key_*`` and 380 ps for ``result_*`` on ``clk``, and 940 ps for ``s_axi_*`` on
``aclk``. Each is counted from the mean clock arrival at the port registers,
and the handshake signal that runs the other way has the same budget.
``w_pwr_ack``, ``rst_n`` and ``aresetn`` are asynchronous. Each keeps a maximum
delay to its synchronizer's first stage, without clock latency, and has no hold
check. Every exception in the constraints has its written reason beside it.

Verification
------------

The reference model and the rule compiler, in Python, come before the RTL. The
compiler builds the reference rule set and random rule sets, and the model
writes them with key streams and expected results as case folders under
``tests/cases``, with small cases for the findings of the Tonasket-PCL design
review (``shared_rule``, ``best_first``, ``self_loop``, ``long_leaf``,
``reload``).

A self-checking bench, written from this specification and the interface
specification by someone other than the RTL's author, loads the rules over
AXI4-Lite and checks every result against the model.

============== ===============================================================
Run            Content
============== ===============================================================
``workload``   reference rule set on both pipes (``FIGURE cycles_per_packet``),
               then fully diverged pairs on both pipes between
               ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``, the window
               that gives the power
``w_off``      reference rule set with W powered down
               (``FIGURE cycles_per_packet_w_off``)
``random``     random rule sets with back-pressure, one run for each seed
``core_reset`` ``rst_n`` alone in mid-traffic and during AXI4-Lite writes and
               reads, with W up, then a key transfer and an access in the first
               cycle after it
``axi_reset``  ``aresetn`` alone during a readback and a rule write, then a
               STATUS read in the first cycle after it
``w_power``    a W power cycle in traffic with reload and readback, ``W_ISO``
               set with ``W_EN`` set in saturated traffic, and each
               out-of-order power step
``w_ack_loss`` ``w_pwr_ack`` dropped at each phase of the loop, then recovery
               with ``LOST_CLEAR``
``registers``  the register map, SLVERR cases, loads and readbacks, the cases
               of the design review, and a reload of pipe A with ``HOLD`` and
               ``EMPTY``
============== ===============================================================

This bench cannot corrupt pipe W's outputs, and the power-down simulation
closes the clamps before the rail goes, so neither shows restarted walks
meeting corrupt data. A bench of the lookup core (``make check-core``) covers
that, as the Tonasket-PCL testbench (Lookup-core bench) describes.

The project's own scripts cover what ``signoff`` does not measure:

- a scan shift simulation that shifts a flush pattern through every chain on
  the netlist and checks that ``w_pwr_req`` stays high,
- a short four-state simulation in which no control output is unknown after
  reset,
- the floorplan check in CI (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers, M7 bands) and the Vt mix,
- the grid-only IR run at the floorplan stage,
- the power-down simulation on the final netlist. It turns W off in mid-traffic
  with W's outputs forced unknown behind the clamps, and must show no unknown
  at any always-on flop or block output, pipe A results that match the model,
  and a clean restart after the rules are reloaded.

``signoff run signoff/pcl_slice.toml`` is the sign-off in every mode. CI runs
``signoff run --only lock,design,bench``, the flow through global placement,
``signoff run --early`` on the placed database and the floorplan check. The
flow saves a database after each stage, and measured figures are recorded with
their runs.

Units
-----

Every unit takes ``core_rst`` or ``axi_rst``, active high, and pipe W takes
``w_rst`` and ``w_clk`` from ``pcl_pwr_ctrl``. Register groups that load rarely
(context fields, reorder-buffer entries, CSR staging words, pipe stage
registers) are clocked through ``pcl_clock_gate``, whose test enable is
``scan_en``. In each pipe only the stage valid flags and the return register
reset, and the return register's gate opens during reset so that its reset
takes effect.

The kit ICG needs about 60 ps of setup and its clock pin is reached well before
those of its registers, so a late signal costs more on a gate enable than on a
register input. The three late decisions therefore drive no gate enable:

- the divergence of a pair at WB (see Contexts and walks),
- the finish of a packet at WB. A reorder-buffer entry's result gate opens on
  every pending write to the entry, and only the ungated done flag waits for
  the finish,
- a key taken at the key port. The free entry of the pairing buffer is loaded
  in every cycle in which ``key_ready`` is high, ``key_valid`` reaches only the
  counters, and an entry beyond the count holds no key.

The best-match gates open on the replace bits of a rule return, which come
straight from the return register, through the clamps for pipe W.

``pcl_slice`` holds each unit once as ``u_`` and the module name without
``pcl_`` (``u_key_in``, ``u_pool``, ``u_sched``, ``u_rob``, ``u_w_clamp``,
``u_axi_slave``, ``u_csr``, ``u_pwr_ctrl``), ``pcl_pipe`` as ``u_pipe_a`` and
``u_pipe_w``, and ``pcl_sync`` as ``u_core_reset_sync`` and
``u_axi_reset_sync``. Only ``u_pipe_w`` is in ``PD_W``. ``pcl_pipe`` has the
ports ``clk``, ``rst``, ``scan_en``, the five issue signals, the key bus,
``load_data`` (128 bits from ``pcl_csr``), ``ret_valid`` and ``ret_word``.

Issue register (``pcl_sched`` to each pipe)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ========================================================
Signal           Width Use
================ ===== ========================================================
``issue_valid``  1     a fetch or load op is in MEM
``issue_kind``   2     0 node fetch, 1 rule fetch, 2 load write, 3 load readback
``issue_addr``   10    node address, or rule number in [7:0]
``issue_mask``   2     packets served by the fetch (bit 0 for packet 0)
``issue_target`` 2     for loads: 0 node bank word, 1 rule address half, 2 rule
                       port half
================ ===== ========================================================

Key bus (``pcl_pool`` to each pipe, valid in MEM)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pcl_pool`` forms the key bus from the context number in the pipe's issue
register: ``key0`` and ``key1`` (104 bits each) are key words [103:0] of the
context's two packets, and ``best0`` and ``best1`` (17 bits each) their best
matches so far, with the hit in [16], the priority in [15:8] and the rule
number in [7:0].

Return word (each pipe to ``pcl_sched``, valid in WB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ret_valid`` and the 128-bit ``ret_word`` come from the pipe's return
register, through ``pcl_w_clamp`` for pipe W. Bits not listed are 0, and so are
the fields of a packet outside the fetch's mask and the leaf fields of an
internal node.

======== ======== =============================================================
Kind     Bits     Field
======== ======== =============================================================
node     [9:0]    next address of packet 0: child, or continuation of a leaf
node     [19:10]  next address of packet 1, likewise
node     [20]     leaf
node     [21]     last
node     [24:22]  rule count
node     [25]     diverged: the fetch served both packets of an internal node
                  and their child indices differ
node     [63:32]  rule numbers 0 to 3, rule 0 in [39:32]
rule     [0], [1] replace bit of packet 0 and 1: the rule matches the key and
                  beats the best so far
rule     [15:8]   priority of the rule
rule     [23:16]  action of the rule
readback [127:0]  node word in [63:0] with [127:64] at 0, or the rule half
======== ======== =============================================================

Contexts and walks
~~~~~~~~~~~~~~~~~~

``pcl_pool`` and ``pcl_sched`` together hold the contexts. ``pcl_pool`` keeps
what only the key buses and the reorder buffer read, and ``pcl_sched`` what the
loop reads.

- For each packet, ``pcl_pool`` holds the key, the reorder-buffer slot and the
  best match (hit, priority, rule, action).
- For each packet, ``pcl_sched`` holds the next address, the phase (node or
  rule), the rule list of the current leaf word (four rule numbers, count,
  index and last flag), the count of node reads, the flags ``live`` and
  ``walking``, and the history of returns taken from pipe W in the loss window.
- For each context, ``pcl_sched`` holds whether the two packets walk together,
  whose turn is next when they do not, and the context's age for the arbiter.

WB applies a return to each packet in the record's mask:

- Internal node: the next address becomes the child address. When the packets
  walk together and their child addresses differ, packet 1 moves to a free
  context as its packet 0, with its key, slot, best match, read count and
  history.
- Leaf word: the rule list is loaded and the next address becomes the
  continuation address. A word with count 0 goes on as after its last rule. A
  continuation word is read by its own leaf bit, so a list that continues into
  an internal node goes on as a walk from that node.
- Rule: where the replace bit is set, the best match becomes the fetched rule
  with the returned priority and action. After the last rule of the word, a
  word with ``last`` set finishes the packet, and otherwise the packet fetches
  the continuation word.
- A packet that has reached the node-read limit and needs another read
  finishes with an error result.

A finished packet writes its result into the reorder buffer at WB, up to four
results a cycle, two from each pipe. A context is free when neither packet is
live.

Admission is decided from registers alone, so neither divergence can delay it.
The pairing buffer registers its offer, and the reorder buffer its room for a
pair, a cycle ahead from their next states, so admission takes only a few
gates after the clock edge.

The divergence decision comes from the return register late in WB. It selects
no data and opens no clock gate. The free contexts that divergence could take
are written in every cycle from the moved packet of their pipe, and the
decision reaches only the ungated flags (``ready``, ``live``, ``walking``, the
history and the age order). A free context holds nothing that is read before
it is allocated, so these writes have no effect when no packet moves. The
return register of each pipe resets, so the free contexts hold zeros after a
reset and after pipe W powers up, and not the unknown contents of W's return
register when the clamps open before W's first fetch.

``pcl_sched`` takes a new load op only after it has seen ``load_request`` low.
``EMPTY`` counts load ops in flight as well as packets and fetches.

Loss of VDD_W
~~~~~~~~~~~~~

``pcl_pwr_ctrl`` raises ``w_loss`` in the cycle after the synchronized
acknowledge was first seen low while ``W_PWR_REQ`` was set. ``W_ISO`` is set
in that cycle already, and ``pcl_sched`` relies on the clamps being closed. In
the ``w_loss`` cycle:

- ``pcl_sched`` restarts every packet whose history shows a return from pipe W
  and cancels the fetches in flight for those contexts, including one issued in
  the same cycle,
- ``pcl_rob`` clears the result of every entry that pipe W wrote in the loss
  window,
- a readback from pipe W whose return came in the loss window gets
  ``load_error``, so every readback is answered three cycles after its WB.

Reorder buffer
~~~~~~~~~~~~~~

``pcl_rob`` holds 64 entries in flops, each with the tag written at admission,
the result (rule, action, hit, error) written at WB and a done flag. Slots are
given in arrival order, one or two a cycle. The head entry is released into the
result register when it is done and was not written within the loss window,
which adds three cycles to the latency.

Control units
~~~~~~~~~~~~~

``pcl_axi_slave`` terminates AXI4-Lite and drives the access interface of
``pcl_csr``, and ``pcl_csr`` drives the load interface of ``pcl_sched`` and the
load data of both pipes. ``pcl_csr`` also takes ``axi_rst`` and keeps its busy
flag through it. Directions are seen from the driving unit.

========================= === ===== ============================================
Signal                    Dir Width Use
========================= === ===== ============================================
``request``               out 1     an access waits, held until ``acknowledge``
``request_write``         out 1     the access: write
``request_addr``          out 16    address
``request_wdata``         out 32    write data
``request_wstrb``         out 4     write strobes
``acknowledge``           in  1     done, held until ``request`` falls
``acknowledge_error``     in  1     SLVERR
``acknowledge_rdata``     in  32    read data
``load_request``          out 1     a load op waits, held until ``load_done``
``load_pipe``             out 1     the op, from LOAD: pipe
``load_read``             out 1     readback
``load_target``           out 2     target
``load_addr``             out 10    address
``load_data``             out 128   DATA3 to DATA0, to both pipes
``load_done``             in  1     the op has issued (write) or returned
                                    (readback), for one cycle
``load_error``            in  1     with ``load_done``: a readback from W that
                                    was clamped or came in the loss window
``readback_data``         in  128   with ``load_done``: its return word
``hold``                  out 1     CTRL ``HOLD``, to ``pcl_key_in``
``empty``, ``w_idle``     in  1     from ``pcl_sched``, for STATUS
========================= === ===== ============================================

``pcl_axi_slave`` has four states:

- IDLE moves to CHECK when an access waits, ``acknowledge`` is low and neither
  ``core_reset_pending`` nor ``core_reset_seen`` is high.
- CHECK raises the readies and ``request`` and moves to WAIT if that still
  holds, and otherwise returns to IDLE.
- WAIT ends on ``acknowledge``, or on ``core_reset_seen`` with SLVERR.
- RESPOND holds the response until it is taken.

The cycle in CHECK lets a core reset whose pin fell up to one ``clk`` cycle
before the access was offered become pending before the readies rise. The core
reset acts two ``clk`` cycles after it is pending, so no handshake falls on an
edge at which the core is in reset.

``pcl_pwr_ctrl`` holds ``W_EN``, ``W_ISO``, ``W_PWR_REQ`` and ``W_LOST``, takes
CTRL and LOST_CLEAR writes from ``pcl_csr``, and drives ``w_enable`` and
``w_loss`` to ``pcl_sched``, ``clamp_enable`` to ``pcl_w_clamp``, ``w_clk`` and
``w_rst`` to pipe W, and ``w_pwr_req`` to the port.

Assertions
~~~~~~~~~~

``pcl_sched`` holds assertions on its loop, its contexts and the loss of
``VDD_W``, which are checked only in a build with assertions on (see the
Tonasket-PCL testbench, Assertions). Those of ``g_loop_check`` state that a
record reaches WB five cycles after its arbitration, and that only a loss of
``VDD_W`` or a core reset in between drops it. ``disable iff`` covers only the
cycles of the reset itself, and ``$past(..., 5)`` reaches across a short
reset, so these properties name the core reset among the causes themselves.
