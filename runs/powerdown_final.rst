Power-down simulation on the final netlist of final-third
=========================================================

These runs take the power-down simulation through a rail loss, a core reset
with W up, an AXI4-Lite reset and an access as each reset ends, on the final
netlist of final-third (``6_final.v``, RTL 65b3fee, ``CONTEXTS`` 14). The
bench and its phases are described in the Tonasket-PCL testbench notes
(Power-down simulation). Every run used one thread, with at most two runs at
a time.

What the earlier run covered
----------------------------

The earlier bench, which passed on final-third in 1,290 s, powered W down
once by the documented sequence, restarted it and reloaded its rules. It had
no rail loss, no reset after the first, and no access in the first cycle after
a reset. Its only check of isolation was the unknown check, and its make
target could not be run on a bad input. We kept its structure and its
hooks, and added the phases and checks that follow.

- Phase 3 drops the rail and ``w_pwr_ack`` together with ``W_PWR_REQ`` set,
  in traffic with W in service. The bench counts the cycles until the clamps
  close, checks CTRL and STATUS, holds the rail off for 300 cycles, and
  recovers W with a reload and ``LOST_CLEAR``. A CTRL write sets ``W_EN``
  before ``LOST_CLEAR`` and must be ignored.
- Phase 4 holds ``rst_n`` low for 24 cycles with W up, so the reset itself
  must close the clamps before the rail drops.
- Each reset ends at an ``aclk`` point with an access offered there. These are
  a CTRL read after both resets, a STATUS read after ``aresetn`` alone, a CTRL
  read after ``rst_n`` alone, and a CTRL write that clears ``W_ISO`` in the
  first ``aclk`` cycle after each end of W's reset.
- ``POWERDOWN_FAULT=open_clamp`` and ``no_reload`` run the bench on a bad
  input. A run stops at the end of the first phase with an error, and the
  make target's exit status follows the verdict.

While the clamps are still open after the loss, W's returns carry random
words and a random valid. An unknown there would pass into every context
that the scheduler could touch. The specification allows three such returns
and recovers from any value, so the run tests that recovery.

Zero-delay run
--------------

``make check-powerdown POWERDOWN_DB=.../6_final.odb POWERDOWN_NETLIST=.../6_final.v``
simulated the netlist without delays, with PD_W's members taken from the
database. The hooks found 5,912 cells of PD_W and 10,162 always-on flops::

    powerdown_hooks: 5912 cells and 0 registers of pipe W, 10162 always-on flops or registers (10162 bits)

The first run passed phases 0 and 1 and failed in phase 2::

    rail of W on in cycle 61833, its cells start unknown
    error in cycle 61844: an always-on flop or block output became unknown
      outputs: 1000000010011110011000010100011110000000000000000000000000000000000100100001101101xx
    POWERDOWN FAIL: 1 errors by the end of phase 2, restart

The two unknown bits are ``scan_out[1:0]``, the tails of W's scan chains
behind the clamps. The CTRL write that clears ``W_ISO`` opens the clamps
before its response comes, and the new bench stopped watching those two bits
only after the response. The earlier bench stopped watching them before the
write. Once the clamps are open, these outputs show W's own flops, which no
reset clears. We moved the mask before the write.

The second run, with the mask moved, passed phases 0 to 2 and failed in
phase 3, one cycle after the rail loss, while the clamps were still open::

    phase 2, restart, ended in cycle 103792 with 560 results and 0 errors
    rail of W off in cycle 103793 with the clamps open: 10074 of 10162 always-on flop bits and 84 of 84 output bits known, 5912 signals of W forced unknown
    error in cycle 103794: an always-on flop or block output became unknown
      unknown: u_key_in.count[1]$_SDFF_PP0_.QN
      unknown: u_key_in.key_ready$_SDFF_PP0_.QN
      unknown: u_pool.g_context[2].packet0[0]$_DFF_P_.QN
    clamps closed 3 cycles after the rail failed

``key_ready`` then stayed unknown, and the bench stopped after 20 errors. On
the final netlist we have therefore seen the orderly power-down in traffic,
the AXI4-Lite reset with its STATUS read, the restart with the CTRL write in
the first cycle after W's reset, the reload and W serving lookups again,
with no error. The rail loss fails, and the core reset after it has not run
on the netlist.

We have not found the cause. During the window the bench forces the inputs
of the 129 return clamps to random values after forcing every output of PD_W
unknown. Either one of those forces does not hold in the netlist, so an
unknown passes an open clamp, or a signal of PD_W reaches the always-on
domain other than through a clamp. The RTL passed the same phase, and the
orderly power-down, with every output of PD_W unknown for 1,666 cycles, did
not show it. The next step is to trace the unknown at
``u_key_in.count[1]`` back to its first unknown driver in the netlist.

Runs with a bad input
---------------------

Both fault runs used the same netlist and make target.

``POWERDOWN_FAULT=open_clamp`` forces the enable pin of the clamp on
``ret_valid`` open from just before the orderly power-down. The run failed in
phase 1, and make exited with status 2::

    fault open_clamp: clamp of ret_valid held open from cycle 60120
    rail of W off in cycle 60167 with the clamps open: 9946 of 10162 always-on flop bits and 84 of 84 output bits known, 5912 signals of W forced unknown
    error in cycle 60171: clamps still open 4 cycles after the rail failed
    POWERDOWN FAIL: 1 errors by the end of phase 1, orderly power-down

The isolation check caught it, and the unknown check alone would not have.
After an orderly power-down no fetch of W is outstanding, and the unknown
valid did not reach an always-on flop in the 1,666 cycles that W stayed off.
Only a check that the clamps are closed shows this fault.

``POWERDOWN_FAULT=no_reload`` leaves out W's reload after the orderly
power-down. The run failed in phase 2 as soon as W served a lookup from its
unwritten memories, and make exited with status 2::

    fault no_reload: W's rules not reloaded after the power-down
    error in cycle 61914: an always-on flop or block output became unknown
      unknown: u_pool.g_context[0].packet0[0]$_DFF_P_.QN
    error in cycle 61921: control output unknown: key_ready 1 result_valid x w_pwr_req 1 awready 0 wready 0 arready 0 bvalid 0 rvalid 0

Delays
------

``make powerdown-sdf`` runs ``scripts/powerdown_sdf.tcl``, which writes an
SDF of the final database with its SPEF at one corner. It wrote both corners
in about 4 minutes each (96 MB each). Icarus 13 takes SDF with
``-gspecify -ginterconnect``, but reads only part of what OpenSTA writes. We
tried it on small cases:

- An INSTANCE or INTERCONNECT path with escaped characters is not found, and
  nearly every instance of the flat netlist has such a name.
- An IOPATH to one bit of a bus, which is how the macros' outputs appear, is
  rejected as malformed.
- An INTERCONNECT from or to a port of the top is not inserted.
- Values written as ``(min::max)`` are not applied unless ``-Tmin`` or
  ``-Tmax`` is given, since the typical field is empty.
- The cell models from the Liberty functions have no specify blocks.

``scripts/powerdown_sdf.py`` converts the netlist and the SDF to what Icarus
takes. On the slow corner it reported::

    powerdown_sdf: 63576 cells, 158558 paths (408427 conditional delays merged), 195146 wire delays, 287 wire delays at the ports left out, 107794 names made plain

Icarus then did not take 34 wire delays into macro pins, 33 on ``wd_in``
and one on ``addr_in`` ("Could not find intermodpath"). It also rejected the
empty delay blocks of the 12 macros, which the script now leaves out.

The bench samples the outputs at the falling edge of ``clk``, 471 ps after
the rising edge. An OpenSTA probe of the final database with its SPEF and no
derate gave these arrivals at the ports after the rising edge of the clock:

.. list-table::
   :header-rows: 1

   * - Port
     - SS (ps)
     - FF (ps)
   * - ``key_ready``
     - 655.3
     - 373.4
   * - ``w_pwr_req``
     - 566.1
     - 318.7
   * - ``result_valid``
     - 500.0
     - 287.1
   * - ``s_axi_rvalid``
     - 491.9
     - 284.2

At SS the bench would therefore see ``key_ready`` a cycle late. The slow
corner was run with ``POWERDOWN_STRETCHED_CLOCK=1``, which makes both clock
periods ten times longer, and with ``+last_phase=1`` to keep the run short. We
stopped it after 79 minutes of CPU time. Its log showed no phase end, and
the bench did not flush its output then, so we do not know how far it got.
The zero-delay run reaches the end of phase 1 in about 13 minutes.

The bench now prints its cycle and result count every 2,000 cycles when it
runs with SDF. Run powerdown-sdf-fast-d70a took the fast corner's SDF of
final-d70a with its maximum delays, at the normal clock, and
``+last_phase=1``::

    make powerdown-sdf POWERDOWN_CORNER=fast
    make check-powerdown POWERDOWN_SDF=<checks>/pcl_slice_fast.sdf POWERDOWN_SDF_DELAYS=max POWERDOWN_PLUSARGS=+last_phase=1

It ran for 82 minutes and passed phases 0 and 1, the load and the orderly
power-down, with the outputs settled before the bench samples them::

    powerdown_sdf: 69989 cells, 165912 paths (412318 conditional delays merged), 205575 wire delays, 286 wire delays at the ports left out, 111394 names made plain
    rail of W off in cycle 60167 with the clamps closed: 9948 of 10164 always-on flop bits and 84 of 84 output bits known, 6327 signals of W forced unknown
    phase 1, orderly power-down, ended in cycle 61798 with 400 results and 0 errors
    outputs settled at most 320.0 ps after the rising edge of clk, in cycle 59777
    POWERDOWN STOPPED: no error in phases 0 to 1, the run was cut short by +last_phase

The script counts a run cut short as a failure, as it should. At this rate
the five phases would take about four hours and exceed the script's
three-hour limit, so the rail loss, the core reset and the accesses after
each reset have not run with delays. The slow corner has not run again.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Earlier bench, netlist
     - This bench, netlist (failed in phase 3)
     - This bench, RTL (all phases)
   * - Results checked
     - 600
     - 560
     - 1,100
   * - Cycles simulated
     - about 105,000
     - 103,792
     - 188,564
   * - Drops of the rail
     - 1, orderly
     - 1, orderly
     - 3: orderly, loss in traffic, core reset
   * - Always-on flop bits known at the drops
     - 9,946 of 10,162
     - 9,946 of 10,162
     - 9,992, then 10,120 twice, of 10,208
   * - Restarts of W with reload
     - 1
     - 1
     - 3
   * - Accesses as a reset ends
     - none
     - 4
     - 7
   * - Errors
     - 0
     - 0 in phases 0 to 2, 20 in phase 3
     - 0

Cause of the rail-loss failure
------------------------------

The build folder of final-third had been reused, so its netlist was gone. We
rebuilt RTL 65b3fee through placement with the current flow in a folder of
our own, and ran the bench on it, on the RTL and on the databases of the
current RTL (2fc07c4) from the main build. Each run used one thread.

.. list-table::
   :header-rows: 1

   * - Design and database
     - Bench
     - Result
   * - RTL 2fc07c4
     - before the fix
     - fails in phase 2, see below
   * - 65b3fee, ``4_5_place_detail.odb``
     - before the fix
     - fails in phase 3, only ``scan_out[1:0]`` unknown in cycle 103794
   * - 65b3fee, the same with the inputs of one clamp swapped
     - before the fix
     - fails in phase 3, ``u_sched.g_context[11].state_stored[41]`` and
       ``scan_out[1:0]`` unknown in cycle 103794
   * - RTL 65b3fee
     - after the fix
     - passes all five phases, 106 s
   * - 65b3fee, ``4_5_place_detail.odb``
     - after the fix
     - passes all five phases, 1,100 results in 188,564 cycles, 686 s
   * - 65b3fee, the same with the inputs of one clamp swapped
     - after the fix
     - passes all five phases, 743 s
   * - RTL 2fc07c4, and 2fc07c4's ``4_5_place_detail.odb`` and
       ``5_1_cts.odb``
     - after the fix, ``+keep_going``
     - rail loss clean, fails at each restart, 1,100 results match, see
       below

The always-on flop counts of 65b3fee at the three drops, 9,946, 10,074 and
10,074 of 10,162 bits, are those of final-third. On the placed database of
65b3fee the rail loss fails with the old bench only on the tails of W's scan
chains::

    rail of W off in cycle 103793 with the clamps open: 10074 of 10162 always-on flop bits and 84 of 84 output bits known, 5370 signals of W forced unknown
    error in cycle 103794: an always-on flop or block output became unknown
      outputs: 1000000011111000000110100001100001000000000000000000000000000000000001010001010101xx

We found two faults of the bench, and no fault of the design or the flow in
any netlist that we could check.

- While the clamps were still open after a loss, the bench drove W's returns
  with random words but left the tails of W's scan chains unknown, so
  ``scan_out[1:0]`` went unknown through clamps 129 and 130. The
  specification lets a failing rail through for three cycles on every
  output of W, so the tails now get random values as the returns do.
- The hooks forced the random value onto pin A of each clamp and read pin B
  as the enable. Timing repair swaps the inputs of gates on its worst paths
  (RSZ-0043 ``Swapped pins on 26 instances`` at placement of 65b3fee, 66 in
  the clock tree stage of 2fc07c4). The worst setup path of final-third
  started at ``u_pwr_ctrl.ctrl_w_iso$_SDFF_PP1_/QN``, which drives the clamp
  enables, and ended at
  ``u_pool.g_context[0].u_packet1_gate.u_icg_copy_1/ENA``, so the clamps lay
  on paths that repair worked on. On a swapped clamp the bench
  forced the random value onto the enable net and W's forced unknown passed
  on pin B. The hooks now find W's input of each clamp by its driver.

The first fault only makes block outputs unknown. The second makes
always-on flops unknown in the first cycle after the loss, as on
final-third, and we take it as the cause there. A swapped clamp still
isolates, since an AND gate is symmetric, so this is no fault of the
netlist. Repair can also clone a gate (RSZ-0049), and a clone of a clamp
would join PD_W through its input from W and be a real crossing. The
record of the first ECO round gives the PD_W check of ``make final-checks``
as passed on final-third. That check fails on any member of PD_W that is
neither a cell of ``u_pipe_w`` nor a buffer or inverter, so final-third had
no such clone. We reproduced the failure by
swapping the inputs of
``u_w_clamp.g_clamp[1].u_and`` (``ret_word[0]``) in the placed netlist of
65b3fee. ``scripts/powerdown_trace.py`` walked the first unknown flop back
to PD_W in the same cycle::

    u_sched.state_next[1196] = x from u_sched._19868_ (AO22x1_ASAP7_75t_L, always-on).Y
    ...
    ret_word_w[0] = x from u_w_clamp.g_clamp[1].u_and (AND2x2_ASAP7_75t_L, always-on).Y, inputs A=1(net3438) B=x(pipe_w_ret_word[0])
    pipe_w_ret_word[0] = x from u_pipe_w._1641_ (INVx1_ASAP7_75t_L, PD_W).Y

At 65b3fee admission took the divergence of W's return in the same cycle
(``admit_fire`` from ``grant[PIPE_W]`` from ``split[PIPE_W]``, which compares
``ret_word_w[9:0]`` with ``ret_word_w[19:10]``). An unknown bit of the child
addresses therefore reached ``admit_fire``, and with it ``u_key_in.count``,
``key_ready`` and the packet of the admitted context, which are the flops
that failed on final-third. In our reproduction the random valid and kind of
that cycle made no divergence, and the unknown bit reached the node address
of the context at WB instead.

The hooks also now fail before simulating when an always-on input is driven
from PD_W other than through a clamp. A netlist with one scheduler inverter
moved onto ``pipe_w_ret_word[0]`` failed with ``1 always-on inputs driven
from PD_W without a clamp, first u_sched._16069_/A from u_pipe_w._1641_``.
On every netlist above the only such inputs are the 131 clamp inputs, and
the 5,370 members of PD_W at 65b3fee are cells of ``u_pipe_w`` and repair
buffers.

Both bad inputs still fail with the fixed bench on the placed database of
65b3fee, and make exits with status 2::

    error in cycle 60171: clamps still open 4 cycles after the rail failed
    POWERDOWN FAIL: 1 errors by the end of phase 1, orderly power-down

    fault no_reload: W's rules not reloaded after the power-down
    error in cycle 61914: an always-on flop or block output became unknown
      unknown: u_pool.g_context[0].packet0[0]$_DFF_P_.QN

Two further changes came out of these runs. The unknown count that reports
a failure was kept over the whole run, so a second failing drop went
unreported. It now starts again at each drop. The placed database of the
current flow names each tie cell after its net, and Icarus rejected the
netlist, so the netlist writer renames such cells as the final stage does.

Unknowns at each restart of the current RTL
-------------------------------------------

Since 57a2daa the free contexts that a divergence on W could take are
written in every cycle from W's return word (``pcl_sched``, ``fetch_moved``
and ``moved`` of ``PIPE_W``). W's return register has no reset
(``pcl_pipe``, ``ret_word <= return_word``), so it holds the unknown that
the bench gives every store of W at power-up until W's first return. When
the CTRL write of the restart clears ``W_ISO``, a free context takes it::

    rail of W on in cycle 61833, its cells start unknown
    error in cycle 61845: an always-on flop or block output became unknown
      unknown: u_sched.g_context[1].fetch_stored

The RTL and the netlists of 2fc07c4 fail in this way once after each of the
three restarts, in cycles 61845, 104909 and 147827 and in contexts 1, 1 and
8. The rail loss itself leaves every always-on flop known. The Tonasket-PCL
specification (Contexts and walks) states that a free context holds nothing
that is read before it is allocated, so these unknowns cannot reach a
result. The requirement of no unknown at any always-on flop is not met,
however, and the bench has not been changed. Either of these would meet
it, and which one is a decision for the design:

- ``pcl_pipe`` clears its return word while ``rst`` is high, with the
  word's clock gate open in reset. W's reset lasts at least four cycles of
  ``w_clk`` before ``W_ISO`` can be cleared, so the word is known when the
  clamps open. This also clears pipe A's word at each core reset.
- The bench leaves the records of free contexts out of its check, as the
  specification allows.

The command ``make check-powerdown`` therefore fails on the current RTL in
phase 2. We ran the runs of 2fc07c4 with ``+keep_going`` to see the later
phases.

Reset of the return word
------------------------

RTL f2430d4 takes the first of the two fixes. ``pcl_pipe`` clears
``ret_word`` while ``rst`` is high, and the word's clock gate opens in reset
(``cut_valid || rst``). W's return word is therefore zero when the clamps
open after a power-up, and a free context that loads W's moved packet takes
zeros. Pipe A's word is cleared by each core reset as well.

``make check-powerdown-rtl`` (powerdown-reset-rtl) passed all five phases on
this RTL in 86 s on one thread::

    rail of W on in cycle 61833, its cells start unknown
    426 W returns after the restart
    phase 2, restart, ended in cycle 103792 with 560 results and 0 errors
    rail of W off in cycle 103793 with the clamps open: 10122 of 10210 always-on flop bits and 84 of 84 output bits known, 59 signals of W forced unknown
    clamps closed 3 cycles after the rail failed
    POWERDOWN PASS: 1100 results match in 188564 cycles, no unknown at the known always-on flop bits or outputs after 3 rail drops, W restarted 3 times

.. list-table::
   :header-rows: 1

   * - Item
     - RTL 2fc07c4 (powerdown-current)
     - RTL f2430d4 (powerdown-reset-rtl)
   * - First error
     - cycle 61845, ``u_sched.g_context[1].fetch_stored`` unknown
     - none
   * - Restarts that leave a free context unknown
     - 3 of 3
     - 0 of 3
   * - Results that match the model
     - 1,100, with ``+keep_going``
     - 1,100
   * - Verdict
     - ``POWERDOWN FAIL`` in phase 2
     - ``POWERDOWN PASS``

Both bad inputs still fail on this RTL, and make exited with status 2 each
time. With ``open_clamp`` the unknown valid of W also reached a free context
about 1,200 cycles after the power-down, which it did not on the netlists of
65b3fee::

    error in cycle 60171: clamps still open 4 cycles after the rail failed
    error in cycle 61372: an always-on flop or block output became unknown
      unknown: u_sched.g_context[9].fetch_stored
      unknown: u_sched.g_context[9].state_stored
    POWERDOWN FAIL: 2 errors by the end of phase 1, orderly power-down

With ``no_reload`` the run stopped in phase 2 after 20 errors::

    fault no_reload: W's rules not reloaded after the power-down
    error in cycle 61914: an always-on flop or block output became unknown
      unknown: u_rob.done

The sign-off function checks on the same RTL (function-return-reset) passed
with lines at 99.7% and branches at 99.6%, as before, and with 27 of 30
mutants and 18 of 20 in control logic caught, the five survivors being those
of function-enables. Those
benches run in two states, so only the power-down simulation can show an
unknown return word, and no mutant was drawn on the new reset.

Tree netlist of RTL 2327c74
---------------------------

``make check-powerdown`` ran on the database of cts-d70a, the tree stage of
RTL 2327c74 ("Layout of the current RTL"), at zero delay on one thread
(powerdown-cts-d70a, 2,626 s). It passed all five phases with 6,280 cells of
pipe W forced unknown at each drop::

    rail of W off in cycle 60167 with the clamps closed: 9948 of 10164 always-on flop bits and 84 of 84 output bits known, 6280 signals of W forced unknown
    phase 2, restart, ended in cycle 103792 with 560 results and 0 errors
    rail of W off in cycle 103793 with the clamps open: 10076 of 10164 always-on flop bits and 84 of 84 output bits known, 6280 signals of W forced unknown
    clamps closed 3 cycles after the rail failed
    phase 4, core reset, ended in cycle 188564 with 1100 results and 0 errors
    POWERDOWN PASS: 1100 results match in 188564 cycles, no unknown at the known always-on flop bits or outputs after 3 rail drops, W restarted 3 times

The bad inputs were not run on this netlist.

Final netlist of RTL 2327c74
----------------------------

The same simulation ran on final-d70a, the filled and extracted database of
route-d70a without the ECO (powerdown-final-d70a, 1,251 s on one thread, zero
delay). It passed all five phases, the core reset with W up and the AXI4-Lite
accesses in the first cycle after each reset among them::

    powerdown_hooks: 6327 cells and 0 registers of pipe W, 10164 always-on flops or registers (10164 bits), 1 of 131 clamps with pipe W on pin B
    rail of W off in cycle 103793 with the clamps open: 10076 of 10164 always-on flop bits and 84 of 84 output bits known, 6327 signals of W forced unknown
    phase 3, rail loss, ended in cycle 146434 with 720 results and 0 errors
    POWERDOWN PASS: 1100 results match in 188564 cycles, no unknown at the known always-on flop bits or outputs after 3 rail drops, W restarted 3 times

final-d70a is not signed off, and the bad inputs and SDF were not run on it.

Netlist of final-slew-d70a
--------------------------

``make final-checks`` ran the bench on the netlist of final-slew-d70a, the
database that passed signoff-release-d70a, at zero delay. It passed all
five phases in 1,755 s::

    powerdown_hooks: 6331 cells and 0 registers of pipe W, 10164 always-on flops or registers (10164 bits), 1 of 131 clamps with pipe W on pin B
    phase 3, rail loss, ended in cycle 146434 with 720 results and 0 errors
    POWERDOWN PASS: 1100 results match in 188564 cycles, no unknown at the known always-on flop bits or outputs after 3 rail drops, W restarted 3 times

Both bad inputs fail on the same netlist, and the make target exits with an
error (powerdown-open-clamp-slew-d70a, powerdown-no-reload-slew-d70a)::

    fault open_clamp: clamp of ret_valid held open from cycle 60120
    error in cycle 60171: clamps still open 4 cycles after the rail failed
    POWERDOWN FAIL: 2 errors by the end of phase 1, orderly power-down

    fault no_reload: W's rules not reloaded after the power-down
    error in cycle 61914: an always-on flop or block output became unknown

With the fast corner's SDF and its maximum delays, the bench passed all five
phases on the netlist of final-eco-d70a in 4,326 s (powerdown-sdf-fast-eco-d70a)::

    phase 4, core reset, ended in cycle 188564 with 1100 results and 0 errors
    outputs settled at most 321.0 ps after the rising edge of clk, in cycle 59777
    POWERDOWN PASS: 1100 results match in 188564 cycles, no unknown at the known always-on flop bits or outputs after 3 rail drops, W restarted 3 times

final-eco-d70a differs from final-slew-d70a only by the slew round's 22
buffers on scan-enable nets, which the bench holds low. The same run on the
netlist of final-slew-d70a, with its own fast-corner SDF, passed all five
phases as well, in 6,939 s with two other simulations beside it
(powerdown-sdf-fast-slew-d70a)::

    phase 3, rail loss, ended in cycle 146434 with 720 results and 0 errors
    phase 4, core reset, ended in cycle 188564 with 1100 results and 0 errors
    outputs settled at most 320.0 ps after the rising edge of clk, in cycle 59777
    POWERDOWN PASS: 1100 results match in 188564 cycles, no unknown at the known always-on flop bits or outputs after 3 rail drops, W restarted 3 times

The slow corner's SDF, with its maximum delays and the clocks stretched ten
times (``POWERDOWN_STRETCHED_CLOCK=1``), failed on the same netlist
(powerdown-sdf-slow-slew-d70a). The load ended without error, and the first
results after it came back wrong, some with unknown bits::

    phase 0, reset and load, ended in cycle 59774 with 0 results and 0 errors
    outputs settled at most 979.0 ps after the rising edge of clk, in cycle 21
    error in cycle 59909: result 0 is 02000000, expected 01aeb500
    error in cycle 59967: result_data 0XXX0X0f while result_valid

We have not found the cause. Sign-off timing at SS passes in every mode on
this database, and the same netlist passes at zero delay and with the fast
corner's delays. What differs is the stretched clock, which scales only the
bench's own times, and the slow corner's cell and wire delays, while the
macro models keep their one clock-to-output of 218 ps at every corner. The
same run with the slow corner's minimum delays failed the same way
(powerdown-sdf-slow-min-slew-d70a), so the spread between minimum and maximum
delays is not the cause::

    outputs settled at most 916.0 ps after the rising edge of clk, in cycle 21
    error in cycle 59855: result 0 is 00000000, expected 01aeb500
    error in cycle 59909: result 4 is 00000004, expected 01d67604

The fast corner's SDF with the stretched clock, cut at phase 1, failed too,
right after the load, with ``key_ready`` unknown
(powerdown-sdf-fast-stretched-slew-d70a)::

    phase 0, reset and load, ended in cycle 59774 with 0 results and 0 errors
    error in cycle 59814: control output unknown: key_ready x result_valid 0 w_pwr_req 1 awready 0 wready 0 arready 0 bvalid 0 rvalid 0

The same SDF at the normal clock passes all five phases, so the stretched
clock breaks the run by itself, and the slow corner has no valid result yet.

Cause of the stretched mode's failure
-------------------------------------

The stretched mode set the bench's time unit to 10 ps, and the bench calls
``$sdf_annotate``. A probe of two buffers joined by a 50 ps wire
(``tests/cases/icarus_sdf``, icarus-interconnect-scale) shows that Icarus takes
the SDF's wire delays in the time unit of the calling module and its cell
delays in the SDF's own unit::

    delay 250.0 ps      bench at 1 ps
    delay 700.0 ps      bench at 10 ps

Every wire of the netlist was therefore ten times too slow in the stretched
runs, the clock tree's wires with them, while the cells kept their delays.
That skews the tree by hundreds of picoseconds and explains unknown and wrong
results after the load at both corners. The bench now keeps its time unit of
1 ps in every mode and stretches the clock by its delays. With that bench the
RTL passes all five phases at zero delay at the normal clock (263 s) and with
the clocks stretched (powerdown-rtl-stretched). No run with SDF has been made
with the mended bench, so the slow corner still has no valid result.

Slow corner on clean-reset
--------------------------

The mended stretched mode first ran with SDF on the final netlist of
clean-reset, the layout of the current RTL whose sign-off failed only on the
die area (powerdown-sdf-slow-clean-reset). We wrote the slow corner's SDF from
its final database and SPEF and ran all five phases with its maximum delays
and the clocks stretched ten times::

    make powerdown-sdf POWERDOWN_CORNER=slow
    make check-powerdown POWERDOWN_DB=<final database> POWERDOWN_SDF=<checks>/pcl_slice_slow.sdf POWERDOWN_SDF_DELAYS=max POWERDOWN_STRETCHED_CLOCK=1 POWERDOWN_TIMEOUT_S=18000

Every phase passed, and Icarus inserted every wire delay that the script
kept::

    powerdown_sdf: 70809 cells, 166820 paths (409936 conditional delays merged), 206608 wire delays, 286 wire delays at the ports left out, 111614 names made plain
    rail of W off in cycle 70893 with the clamps closed: 9951 of 10167 always-on flop bits and 84 of 84 output bits known, 6440 signals of W forced unknown
    phase 1, orderly power-down, ended in cycle 72516 with 400 results and 0 errors
    phase 2, restart, ended in cycle 122190 with 560 results and 0 errors
    clamps closed 3 cycles after the rail failed
    phase 3, rail loss, ended in cycle 172516 with 720 results and 0 errors
    core reset in cycle 172922 drops 30 results
    phase 4, core reset, ended in cycle 222352 with 1100 results and 0 errors
    outputs settled at most 523.0 ps after the rising edge of clk, in cycle 23
    POWERDOWN PASS: 1100 results match in 222352 cycles, no unknown at the known always-on flop bits or outputs after 3 rail drops, W restarted 3 times
    power-down simulation of build/pcl_slice/6_final.odb took 15247 s

The run took 4 h 14 min on one thread, more than the script's default limit of
three hours, so the limit was raised to five hours on the command line. After
2 h 24 min it had reached cycle 52,000 of the load, which ends in cycle
70,492, so the load took most of the time. The bad inputs were not run with
this SDF, and the layout being signed off has no run with the slow corner's
SDF.

Slow corner on fixed-core
-------------------------

The same commands ran on the final netlist of fixed-core, the layout of the
current RTL that passed the sign-off command (powerdown-sdf-slow-fixed-core),
with the slow corner's SDF, its maximum delays and the clocks stretched ten
times. It ran on one thread beside the final checks, the sign-off runs and
an ECO probe. Every phase passed::

    powerdown_sdf: 70644 cells, 166638 paths (410044 conditional delays merged), 206522 wire delays, 286 wire delays at the ports left out, 111710 names made plain
    rail of W off in cycle 70893 with the clamps closed: 9951 of 10167 always-on flop bits and 84 of 84 output bits known, 6278 signals of W forced unknown
    phase 1, orderly power-down, ended in cycle 72516 with 400 results and 0 errors
    phase 2, restart, ended in cycle 122190 with 560 results and 0 errors
    clamps closed 3 cycles after the rail failed
    phase 3, rail loss, ended in cycle 172516 with 720 results and 0 errors
    core reset in cycle 172922 drops 30 results
    phase 4, core reset, ended in cycle 222352 with 1100 results and 0 errors
    outputs settled at most 528.0 ps after the rising edge of clk, in cycle 23
    POWERDOWN PASS: 1100 results match in 222352 cycles, no unknown at the known always-on flop bits or outputs after 3 rail drops, W restarted 3 times
    power-down simulation of build/pcl_slice/6_final.odb took 15826 s

The run took 4 h 23 min on one thread, within the raised limit of five
hours. The bad inputs were not run with this SDF.

What failed or went unchecked
-----------------------------

- The zero-delay run on the final netlist of final-third failed at the rail
  loss in phase 3, with always-on flops unknown. Its netlist was gone when
  we traced the failure, so the swapped clamps that we take as the cause
  were not seen in it. The core reset with W up has not run on a routed netlist.
- Our rebuild of 65b3fee went through placement only. Its clock tree stage,
  on one thread, swapped pins on 47 instances and cloned 5 in its setup
  repair. We stopped it after 289 minutes, still in its threshold-voltage
  pass and before hold repair, so it wrote no database and we do not know
  whether it swapped a clamp. Routing needs far more memory
  than these runs had, and the routing and ECO stages of final-third were
  not repeated.
- RTL 2fc07c4 fails at each restart, as described above. RTL f2430d4, with
  the reset of the return word, passes on the RTL, and RTL 2327c74 passes on
  its tree stage's netlist and on the final netlist of final-d70a, at zero
  delay.
- The slow corner's SDF passes all five phases in the mended stretched mode
  on clean-reset and on fixed-core. It has no run on final-slew-d70a. With the fast corner's
  SDF at the normal clock all five phases pass on final-slew-d70a.
- With SDF, timing checks are left out, as are 287 wire delays at the
  block's ports and 34 into the macros. The conditional delays of each pin
  pair are merged into one.
- The returns and scan tails of a failing rail are random values, not
  unknowns. A run with unknowns through the open clamps was not made.
- No scan chain was shifted.
