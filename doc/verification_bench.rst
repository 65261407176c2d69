Tonasket-PCL testbench
======================

The testbench ``tb/pcl_slice_tb.sv`` (module ``pcl_slice_tb``) checks
``pcl_slice`` at its ports, held once as ``dut`` with its default parameters.
It was written from the Tonasket-PCL interface specification alone. It loads
rules over AXI4-Lite, sends the keys of a case, checks every result against the
case's expected results in arrival order and drives the VDD_W handshake through
a model of the board regulator. The case files are described in "Reference
model and case files".

Verilator 5 builds the bench (``--binary --timing``). It runs from the
project's root, reads ``tests/cases/<case>/``, uses no DPI and writes no file.
A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the count and first
of its failures. Each failure is also printed on a ``BENCH FAIL at <time>``
line, and a run stops after 20 of them.

Parts of the bench
------------------

Clocks
~~~~~~

``clk`` runs at ``+period_ns`` (0.943 ns when it is missing), and ``aclk``
toggles on every rising edge of ``clk``. The bench changes and samples the
``clk`` domain at the falling edge of ``clk``, and the ``aclk`` domain at the
falling edge of ``clk`` just before a rising edge of ``aclk``. No input changes
in the time step of a rising edge, where the design's clock gates would see a
race.

Key source and result checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The key source offers the keys of the case in file order and holds each until
``key_ready`` takes it. It can leave random gaps, given as the share of cycles
in which it offers nothing new. Each taken key is queued with its index and
cycle. The result sink raises ``result_ready`` in a random share of cycles and
compares each result, all 32 bits, with the expected word of the oldest queued
key. Some runs let the source wrap around the key file to keep traffic going,
which changes no check, since a key's expected result does not depend on the
keys around it.

Transfers count only at the ``clk`` edges at which the core runs. With
``rst_n`` changed at a falling edge, these are the edges from the fifth after
``rst_n`` rose until the fourth after it fell. Before the first reset acts the
registers hold their power-up state, and the sign-off's gate-level runs start
from random and all-ones states. Counted from the first cycle, every such run
failed on a result in the second cycle of reset. After a short pulse the core
may not have entered reset when ``rst_n`` rises again, so the bench keeps
expecting results until the core's first reset edge.

AXI4-Lite master
~~~~~~~~~~~~~~~~

One process drives the write channels and one the read channels, so a write and
a read can be in flight together. Every response is compared with the expected
one, and a read answered with SLVERR must return 0. In the ``random`` run the
write address leads or trails the write data by up to two cycles, and
``s_axi_bready`` and ``s_axi_rready`` come up to two cycles late.

A single process carries out register operations, rule loads and case files,
and the tasks that the tests call only hand it their operands. Verilator copies
a task into every place that calls it, and with the handshakes copied into
hundreds of calls the bench took more than 10 minutes to compile. It now takes
about one minute with the RTL.

Rule loading
~~~~~~~~~~~~

A case is loaded by writing DATA0 to DATA3 (DATA1 and DATA0 for a node word)
and then LOAD for each line of its ``load.hex``. The bench skips a DATA write
that the register already holds, and writes LOAD twice when both pipes take the
same word. It keeps an image of each pipe, so a new case writes only the words
that change and writes zero to every word that the old case held and the new
one leaves at zero. The image of pipe W is dropped whenever VDD_W goes away, so
W is loaded in full after each power-up. Every LOAD must answer OKAY.

VDD_W regulator
~~~~~~~~~~~~~~~

The regulator model raises ``w_pwr_ack`` 30 ``clk`` cycles after ``w_pwr_req``
rises and drops it 12 cycles after the request falls. On command it drops the
acknowledge at a given point of the ``clk`` period while the request stays
high, holds it low for a given number of cycles and raises it again after the
rise delay.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
   * - result order and value
     - a result with no key queued, or one that differs from the expected word
       of the oldest key taken
   * - result port held
     - ``result_valid`` or ``result_data`` changes while ``result_ready`` is low
   * - core reset at the ports
     - ``key_ready`` high from the fourth ``clk`` cycle after ``rst_n`` falls
       until it rises, ``result_valid`` high from the sixth, or ``key_ready``
       still low in the sixth cycle after ``rst_n`` rises
   * - transfers in core reset
     - a key taken, or an AXI4-Lite ready high, at an edge at which the core is
       in reset
   * - unknown outputs
     - ``key_ready``, ``result_valid`` or ``w_pwr_req`` unknown after reset
   * - AXI4-Lite handshake
     - a handshake that takes more than 4,000 ``aclk`` cycles
   * - stale AXI4-Lite response
     - ``s_axi_bvalid`` or ``s_axi_rvalid`` with no access of that kind
       outstanding, as a response that an AXI4-Lite reset should have dropped
       would show, or a response code other than OKAY and SLVERR
   * - progress
     - 20,000 ``clk`` cycles with results owed and none taken, or with a key
       on offer and ``key_ready`` low, outside the phases in which the bench
       holds traffic on purpose
   * - watchdog
     - the run passes 1,500,000 ``clk`` cycles
   * - clock edges
     - at the end of any run, the number of rising edges of ``clk`` seen
       differs from the number that the elapsed time gives

Runs
----

``design.json`` lists the twelve runs with the plusargs below, and ``signoff``
adds ``+period_ns`` last. Findings are those of the Tonasket-PCL design
review.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Run
     - What it does and checks
     - Findings
     - Passes when
   * - ``+test=workload``
     - Powers W up by the documented sequence, loads ``ref`` into both pipes
       and sends its 3,000 keys with no gaps or back-pressure. It prints
       ``FIGURE cycles_per_packet`` for results 500 to 2,700 (see
       Throughput), then runs ``diverged`` on both pipes and prints
       ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` at results 200 and
       1,800.
     - DR-11
     - ``signoff`` judges the figure against the specification's goal
   * - ``+test=w_off``
     - Runs ``ref`` on both pipes, powers W down by the documented sequence
       after 300 results in traffic, checks CTRL and STATUS, and prints
       ``FIGURE cycles_per_packet_w_off`` from 200 results after the power
       down to 300 before the last.
     -
     - STATUS shows ``W_ACK`` low and ``W_RESET`` and ``W_IDLE`` high, and
       the window repeats
   * - ``+test=random +seed=1``, ``2`` and ``3``
     - Runs ``random_N`` on both pipes with key gaps of 5 to 44% and
       ``result_ready`` in 30 to 95% of cycles. A second process reads STATUS,
       CTRL and PARAMS, pulses ``HOLD``, clears and sets ``W_EN`` and reads
       back random words from either pipe at random intervals.
     -
     - every readback matches, and every register holds its value
   * - ``+test=core_reset``
     - Runs ``ref`` on both pipes with gaps and back-pressure. It pulses
       ``rst_n`` during a readback command with W up, with a key and a CTRL
       read offered in the first cycle after the reset. It checks the reset
       values, that VDD_W was removed without ``W_LOST``, and pipe A's words.
       Six more pulses hit STATUS reads and DATA0 writes at different points,
       and a last one is held while a DATA1 write is offered. Results of keys
       taken before each reset leave the queue.
     - DR-10, DR-1
     - the cut-off readback answers SLVERR, the first read answers OKAY with
       0x0000_0002, each cut-off access answers OKAY or SLVERR (with data 0),
       the held write is taken after the reset, and pipe A's rules survive
   * - ``+test=reset_ports``
     - Runs the tests ``reset_access`` and ``short_reset`` in turn. The first
       sets ``HOLD`` and holds ``rst_n`` low for 12 or 13 cycles, while a
       DATA0 write or a CTRL read is offered from each of the first 12
       ``aclk`` points after ``rst_n`` falls, at both phases of the fall
       against ``aclk``, 48 trials in all. The second runs ``ref`` on pipe A
       at full rate and drops 40 core resets of 4 and 5 cycles into the
       traffic, 0 to 6 cycles after a result, with 60 results after each.
     - DR-10
     - every access is taken after the core has left reset and answers OKAY,
       the read returns 0x0000_0002 (a read served before the reset would
       show ``HOLD``), DATA0 holds the written value, results match between
       the resets, and no assertion fails in ``make check-assertions`` (see
       Assertions)
   * - ``+test=axi_reset``
     - Runs ``ref`` on pipe A with gaps and back-pressure. It pulses
       ``aresetn`` for 4 or 5 ``aclk`` cycles, 0 to 2 cycles after a readback
       command was taken, and offers a STATUS read in the first ``aclk`` cycle
       after it. It does the same with writes to a free node address, then
       holds ``aresetn`` low for 100 ``aclk`` cycles in traffic.
     - DR-5
     - each STATUS read answers OKAY with a STATUS value, DATA1:DATA0 hold the
       read word or their old value, the free node holds the written value or
       zero, no stale response appears, and results keep coming during the
       AXI4-Lite reset
   * - ``+test=w_power``
     - Runs ``ref`` on both pipes in saturated traffic. It sets ``W_ISO`` with
       ``W_EN`` set, powers W down and tries each out-of-order step (clearing
       ``W_ISO`` with the request clear and with the acknowledge low, setting
       ``W_EN`` with ``W_ISO`` set, a readback from W with ``W_ISO`` set). It
       powers W up twelve more times (see Reset of pipe W), reloads W in
       traffic, reads W back before setting ``W_EN``, and ends with a core
       reset with W up.
     - DR-1, DR-3, DR-16
     - CTRL reads as the interlocks require, no write clears ``W_ISO`` before
       W can have left reset, the readback answers SLVERR and leaves DATA0 to
       DATA3 unchanged, the cycles a packet with W on are below 0.8 times
       those with W off, and ``W_ISO`` stays set and ``W_LOST`` clear after
       the core reset
   * - ``+test=w_ack_loss``
     - Runs ``ref`` on both pipes in saturated traffic and drops ``w_pwr_ack``
       six times, once in each cycle of the loop (``clk`` count modulo 6) and
       at a different point of the period each time. After each loss it tries
       to re-enable W with the acknowledge low and with ``W_LOST`` set,
       reloads W, writes LOST_CLEAR and enables W. A seventh loss comes during
       a readback from W.
     - DR-2, DR-14, DR-15, DR-16
     - ``W_LOST``, ``W_ISO`` and ``W_RESET`` are set and ``W_EN`` clear after
       each loss, no write sets ``W_EN`` before LOST_CLEAR, the clamped
       readback answers SLVERR and leaves DATA0 to DATA3 unchanged
   * - ``+test=registers``
     - Checks reset values, PARAMS, SLVERR for read-only, unmapped and
       unaligned addresses and partial strobes, CTRL bits 31:4, LOST_CLEAR
       reading 0, LOAD reading its last value, node and rule readback, the
       LOAD errors (target 3, rule address bits 9:8, W without power, W
       readback with ``W_ISO`` set) and the order of a read and a write
       offered together. It runs ``long_leaf``, ``self_loop``,
       ``shared_rule``, ``best_first`` and ``equal_priority`` key by key on
       pipe A (see Loop check), all but ``equal_priority`` twice through on
       both pipes, and reads back every word of ``self_loop`` from both pipes.
       With W off it runs ``ref``, sets ``HOLD`` with the result port
       stalled, waits for ``EMPTY``, reloads pipe A with ``reload`` and clears
       ``HOLD``. Last, it checks that ``scan_en`` raises ``w_pwr_req``.
     - DR-2, DR-4, DR-6, DR-7, DR-8, DR-13, DR-16
     - every response and register value is as specified, the kind not served
       last goes first, the loop check holds, ``EMPTY`` rises with results
       still in the block, no key is taken between ``EMPTY`` and the clearing
       of ``HOLD`` and at most two wait in the pairing buffer, and results
       match ``ref`` up to the reload and ``reload`` after it (see Reload with
       HOLD)
   * - ``+test=result_stall``
     - Runs ``equal_priority`` on both pipes, taking results in 8% of cycles
       for 250 results. It then drops ``w_pwr_ack`` twelve times while the
       result port is held, after 300 or 30 cycles of holding, and recovers W
       after each loss as ``w_ack_loss`` does.
     - DR-2
     - as in ``w_ack_loss``, and every result comes back (see Held result
       port)

Reset of pipe W
~~~~~~~~~~~~~~~

The interface specification lets pipe W leave reset 4 cycles after ``W_ACK``
rises, and ``W_ACK`` is ``w_pwr_ack`` after two flops. If the pin rises between
edges n and n + 1, ``W_ACK`` is high at the earliest after edge n + 2 and
``W_RESET`` low at the earliest after edge n + 6. A CTRL write that clears
``W_ISO`` is ignored while ``W_RESET`` is high, and we take a write to act no
later than the edge that raises its response, so a write whose response rose at
edge n + 6 or earlier must leave ``W_ISO`` set. The ``w_power`` run raises the
pin itself in sixteen power-ups, at both phases of ``aclk``, and offers the
write from 2 cycles before the rise to 5 cycles after it. Whether an early W is
caught depends on how long before its response a write acts, and the write
offered ahead of the rise covers the cycle that an access waits in the
AXI4-Lite slave's CHECK state. A W released two cycles early, built into a copy
of ``pcl_pwr_ctrl``, fails this run. A STATUS read of ``W_RESET`` cannot show
this, since the RTL samples it two cycles before the response.

Arbitration of the AXI4-Lite port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``registers`` run offers a DATA0 write and a DATA0 read in the same
``aclk`` cycle to an idle port, eight times. The read returns the old value
when it goes first. It must go first after a write was served last and after a
previous pair whose write was served last, and the write must go first after a PARAMS read and after a pair
that follows it.

Held result port
~~~~~~~~~~~~~~~~

With ``result_ready`` in 8% of cycles the reorder buffer is full nearly all the
time, so pairs are admitted one at a time as results free entries, and the
entries are reallocated in turn. A design that touches an allocated entry while
a pair waits for admission loses or mislabels a result.

The losses of ``result_stall`` come while results wait at the held port. After
300 cycles of holding, the reorder buffer is full of finished results and the
pool is idle, so no walk restarts and no result may be withdrawn. After 30
cycles, walks are still in flight, and those that took a return from W just
before the loss restart. A walk that is wrongly not restarted still finds the
right result (see Limits), and shows only when its result was written in the
three cycles before the loss, since the reorder buffer withdraws that result
and nothing writes it again, so the run stops with results owed. The small image of ``equal_priority`` lets W reload in about
1,500 cycles after each loss.

Reload with HOLD
~~~~~~~~~~~~~~~~

Keys that entered the pool before ``HOLD`` took effect are judged by ``ref``,
and keys held in the pairing buffer by ``reload``. The bench finds the boundary
from the ports. Once ``EMPTY`` is read it opens the result port, waits 400
cycles and counts the results, which is the number of keys admitted before
``HOLD``.

Throughput
~~~~~~~~~~

Every pair of ``ref`` takes exactly 10 fetches, so once the pool is full the
completions repeat. The bench keeps the completion cycle of every result in the
window and finds the shortest period, the smallest count of results P for which
every result completes the same number of cycles D after the result P before
it. The figure is D / P. The plain ratio of the window's cycles to its results
would add the difference between the phases of its two ends, up to 7 cycles in
a window of 2,200 results, and reads 2.503 in place of 2.500.

A window in which no period up to half its length repeats fails the run, which
then prints the plain ratio as its figure. We saw this fail once, on a copy of
the bench that moved one completion of the window by a cycle.

.. list-table:: Steady state of the throughput runs (sign-off run function-enables)
   :header-rows: 1

   * - Run
     - Window (results)
     - Plain ratio
     - Period
     - Figure
   * - ``workload``, both pipes
     - 500 to 2,700
     - 5,507 / 2,200
     - 24 results in 60 cycles
     - 2.500
   * - ``w_off``, pipe A alone
     - 524 to 2,700
     - 10,873 / 2,176
     - 12 results in 60 cycles
     - 5.000

Loop check
~~~~~~~~~~

The ``registers`` run sends the first 16 keys of each directed case one at a
time into an empty slice with W off, and measures from the cycle in which a key
is taken to the cycle in which its result is taken, with ``result_ready`` high.
The loop is exactly 6 cycles, so the latency less 6 times the key's count in
``fetches.hex`` must be the same for every key. The 80 keys span 5 to 76
fetches. The check fails when that difference changes or when fewer than two
fetch counts were seen.

Assertions
----------

The sign-off runs build the bench without assertions. ``make check-assertions``
builds it with Verilator's ``--assert`` and runs ``short_reset``,
``reset_access`` and ``core_reset``. It fails when a run does not end with
``BENCH PASS`` or reports a failed assertion. CI runs it as step
``assertions``.

Simulator hazard
----------------

Verilator loses a rising edge of ``clk`` for every ``always`` block when a
process that waits on a delay wakes in the same time step as the clock
generator. The regulator model drops the acknowledge after such a delay, so its
drop points are kept clear of both clock edges. A change exactly on an edge
would test nothing more, since the acknowledge passes a synchronizer. The
clock-edge check reports a lost edge, so such a failure is not taken for a
fault of the design.

Limits
------

- With the shortest AXI4-Lite reset that the interface specification allows
  (4 ``aclk`` cycles), its synchronizer and
  a new handshake, the STATUS read reaches ``pcl_csr`` at least 13 ``clk``
  cycles after the cut-off command was taken. A readback of pipe A takes 12
  cycles in the RTL, so ``axi_reset`` checks the outcome that DR-5 asks for but
  catches a missing busy flag only in a design whose commands last longer.
- The clamps always pass clean data here, so restarted walks never see corrupt
  returns. A missing or partial restart shows only as a lost or wrong result,
  and only when a loss falls within three cycles of the packet's return from
  W. The 19 losses of the bench catch that for some packets and contexts by
  their timing, not by construction. The lookup-core bench covers the corrupt
  case.
- No scan chain is shifted. The bench only checks that ``scan_en`` raises
  ``w_pwr_req``.
- Throughput is measured but judged by ``signoff``, apart from the comparison
  of W on and off in ``w_power``. Latency is checked only by the loop check.
- Which keys form a pair and which pipe serves a fetch cannot be seen at the
  ports and are not checked.
- A walk that meets a load of its pipe has no defined result and is not tested.
- Words that the bench never wrote count as zero in its image. No case lets a
  walk reach such a word, and ``load.hex`` holds every word that a walk reads.

The twelve runs simulate about 975 us together. Their CPU time depends on
the load of the host, and was 43 s in our last run.

Lookup-core bench
-----------------

``tests/unit/core_tb.sv`` (module ``core_tb``) holds ``pcl_key_in``,
``pcl_pool``, ``pcl_sched``, ``pcl_rob`` and both pipes, and plays
``pcl_csr`` and ``pcl_pwr_ctrl`` itself. Between pipe W and the scheduler it
can replace W's return with any value, as a failing rail does through open clamps. A loss is modelled as
``pcl_pwr_ctrl`` reports it: W's returns are corrupt for three cycles, then
``w_loss`` rises for one cycle with the clamps closed. Every expected result
comes from the bench's own walk of the rule image. ``make check-core`` builds
it with Verilator at the design's ``CONTEXTS`` and runs it in about 10 s. CI
runs it as step ``core-bench``, and the sign-off runs do not.

It runs the reference shape with both pipes and with W off, random trees with
back-pressure and clamp pulses, the node-read limit, 90 losses with random
corruption, 80 aimed losses and a reload of pipe A under ``HOLD``.

The aimed losses send pairs of near keys through a full tree of depth 6 on both
pipes. Even losses start at a W return that finishes a packet while the next W
return serves a pair, and odd ones at a W node return for a pair while a
context is free for a divergence on W. An aimed node return sets the divergence
flag and sends packet 1 to node 1023, which the tree leaves unloaded, so a walk
that goes on from there ends in an error result. An aimed rule return beats
both best matches with action 0xEE. The bench fails when either of these cases
never occurs:

- a divergence in the window that would have taken the context of a packet
  that a corrupt return finished, had that context been freed (12 of the 80
  losses),
- a packet moved to node 1023 by a corrupt return (15 packets).

Admission takes its context before either divergence, so a divergence on W
needs two free contexts, or three while a pair is admitted. The counts are
therefore lower than with the earlier allocation order (about 30 losses and 60
packets).

Each part of the recovery, taken out alone from a copy of the RTL, fails this
bench with lost or error results: a packet freed at once after its return from
W, a restart of walking packets only, and a moved packet without its pipe W
history. The top bench catches the first only through the scheduler's
assertion that a free context holds no history, the second only in
``result_stall``, and the third not at all. Only the returns are corrupted, so
W keeps its image and no reload follows an aimed loss.

Power-down simulation
---------------------

``make check-powerdown`` runs ``scripts/powerdown_tb.sv`` with Icarus on the
netlist of ``POWERDOWN_DB``, or on ``POWERDOWN_NETLIST`` with PD_W taken from
that database, and ``make check-powerdown-rtl`` runs it on the flattened RTL.
It shares the ports, clocks, AXI4-Lite master, regulator model, rule loading
and result checker of ``scripts/pcl_bench.svh`` with the four-state
simulation. Cell models come from the kit's Liberty. While VDD_W is off, the
outputs of every cell of PD_W are forced unknown, and when the rail returns
every store of pipe W starts unknown, so W's rules must be loaded again.

The run has five phases on ``ref``. Each power event falls in traffic, and the
reloads of phases 2 and 3 run with the keys held back.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Phase
     - What it does
     - Passes when
   * - 0, reset and load
     - Releases both resets at one ``aclk`` point with a CTRL read offered
       there, powers W up and loads both pipes.
     - the read answers OKAY with 0x0000_0002
   * - 1, orderly power-down
     - Powers W down by the documented sequence after 120 results. With W off
       it pulses ``aresetn`` alone for 5 ``aclk`` cycles and offers a STATUS
       read as it rises.
     - CTRL reads ``W_ISO`` and STATUS ``W_RESET``, the STATUS read answers
       OKAY with ``W_IDLE`` and ``W_RESET``, and results come during the
       AXI4-Lite reset and while W is off
   * - 2, restart
     - Powers W up, offers a CTRL write that clears ``W_ISO`` in the first
       ``aclk`` cycle after W's reset ends, reloads W, reads back four words
       from W and enables it.
     - the write answers OKAY and takes effect, the readbacks match, and W
       serves lookups
   * - 3, rail loss
     - After 560 results, with W in service, drops the rail and ``w_pwr_ack``
       together while ``W_PWR_REQ`` stays set. Until the clamps close, W's
       returns and scan tails carry random values. The rail stays off for 300
       cycles in traffic. W then recovers as in phase 2, with a CTRL write
       that sets ``W_EN`` before ``LOST_CLEAR``.
     - CTRL reads ``W_ISO`` and ``W_PWR_REQ``, STATUS reads ``W_LOST`` and
       ``W_RESET``, and ``W_EN`` stays clear until ``LOST_CLEAR`` is written
   * - 4, core reset
     - After 860 results, with W up, holds ``rst_n`` low for 24 cycles, so the
       rail drops during the reset, and offers a CTRL read as it rises. It
       reads back words of pipe A, then powers W up, reloads it and sends the
       rest of the 1,100 keys.
     - the read answers OKAY with 0x0000_0002, ``W_LOST`` is clear, and pipe
       A's words read back as loaded

In every phase each result must match the model in arrival order, and the
clamps must close within 3 cycles of each drop of the rail. From each drop
until the next, no always-on flop bit and no output bit that was known at the
drop may become unknown. A run stops with ``POWERDOWN FAIL`` at the end of the
first phase with an error and prints ``POWERDOWN PASS`` only after phase 4. The
make target fails unless the run passed.

The clamps are found by name, and each clamp's input from pipe W by its driver,
because timing repair may swap the two inputs of an AND gate. The bench forces
that input during a loss and reads the other as the enable. Before simulating,
the hooks fail when an always-on cell input is driven from PD_W other than
through a clamp.

To find the source of an unknown, ``+keep_going`` runs every phase after a
failure, and ``+dump=FILE`` writes a VCD of the top's nets from the cycle before
the rail loss until the clamps have closed. ``scripts/powerdown_trace.py``
reads it with the netlist of the run's work folder (``WORK``, which is
``CHECKS_DIR/powerdown``) and lists the always-on nets that turn unknown in
time order, or walks one net or cell back through its drivers and flops to a
cell of PD_W or a cell with no unknown input::

    make check-powerdown POWERDOWN_PLUSARGS="+keep_going +dump=FILE" ...
    python3 scripts/powerdown_trace.py WORK/design.v FILE [NET] \
      --models WORK/cells.v --domain-cells WORK/domain_cells.txt

Bad inputs
~~~~~~~~~~

``POWERDOWN_FAULT`` runs the simulation on a bad input, and the run must then
fail. ``open_clamp`` holds the clamp of W's return valid open from just before
the orderly power-down, and ``no_reload`` leaves out W's reload after each
power-up.

The clamp check catches the open clamp 4 cycles after the rail fails in the
orderly power-down. On the netlists of 65b3fee nothing else showed it, because
no fetch of W is outstanding after an orderly power-down. On RTL f2430d4 the
unknown valid also made the record of a free context unknown about 1,200
cycles later (run powerdown-reset-open-clamp). That path has not been traced.

Delays
~~~~~~

``make powerdown-sdf POWERDOWN_CORNER=slow`` (or ``fast``) writes the SDF of
the final database with its SPEF. ``POWERDOWN_SDF`` names it for the
simulation, and ``POWERDOWN_SDF_DELAYS`` takes its ``min`` or ``max`` values.
Icarus reads only part of what OpenSTA writes, so ``scripts/powerdown_sdf.py``
gives the netlist plain names, merges the conditional delays of each pin pair,
turns the macros' clock-to-output delays into fixed path delays and leaves out
the timing checks and the wire delays at the block's ports.

The bench samples the outputs at the falling edge of ``clk``, and at SS some
outputs settle later. The slow corner therefore runs with
``POWERDOWN_STRETCHED_CLOCK=1``, which makes both clock periods ten times
longer, and checks the order of events with SS delays but not setup, which the
sign-off timing covers. The bench keeps its time unit of 1 ps and lengthens
the clock's delays, because Icarus takes the SDF's wire delays in the time unit
of the module that calls ``$sdf_annotate`` (the probe in
``tests/cases/icarus_sdf``). With SDF the bench fails when an output settles
after the falling edge.

Limits
~~~~~~

- Returns and scan tails of a failing rail are random but known. A four-state
  value would carry an unknown valid into every context that the scheduler
  could touch, while the specification lets three returns through and recovers
  from any value. The run shows that recovery, not the behaviour of a
  collapsing rail.
- No scan chain is shifted, and no timing check is simulated.

Surviving mutants
-----------------

At 14 contexts the sign-off mutant check of run function-enables caught 27 of
30 general mutants and 18 of 20 in control logic. These survived, and each
still needs a better test:

- ``pcl_pipe`` line 100, a load write that makes a return. The scheduler uses a
  return of pipe A only when a lookup is at that stage, so no port shows it.
- ``pcl_sched`` line 124, a pair of free contexts taken as many in the count
  that finds the second free context. Pipe W's divergence then finds no context
  or another free one, and the packets walk by turns, which changes timing but
  no result.
- ``pcl_rob`` line 146, a reset value of ``from_w``, and ``pcl_sched`` lines
  177 and 652, a missing or partial restart after a loss, which shows only
  when a loss falls on the packet concerned (see Limits).
