Ports and assertions against a core reset
=========================================

Two faults showed at a core reset. The AXI4-Lite port took accesses while the
core was in reset and answered them SLVERR, and a core reset of the documented
minimum of 4 cycles fired the scheduler's loop assertion. This record gives
their causes, the RTL change of e9061db and the runs of the bench before and
after it.

Cause
-----

``pcl_axi_slave`` gated its start of an access with ``core_reset_seen``, the
core reset registered on ``aclk``. The readies are registers that rise at the
start edge, and the handshake comes one ``aclk`` period later. The decision to
raise them must therefore know of a core reset that begins up to two ``clk``
cycles later, and with the reset acting directly at the synchronizer's output
no signal in the block could know it. Gating with ``core_rst`` itself would
leave the case in which the pin falls just before an ``aclk`` edge with an
access waiting.

The key port had the same cause. ``key_ready`` is set one cycle ahead, so a
key was taken at the first edge of a reset and dropped.

The second and first properties of ``g_loop_check`` in ``pcl_sched`` look five
cycles back. ``disable iff (rst)`` covers only the cycles in which the reset is
high, so after a reset of 4 or 5 cycles ``$past(lookup_issue, 5)`` reached a
cycle before the reset, while the reset had cleared the record that should
reach WB.

Fix
---

- The core reset now acts two ``clk`` cycles after its synchronizer
  (``core_reset_delay``). The synchronizer's output is the pending reset, which
  the ports read. The core enters and leaves reset four to five cycles after
  ``rst_n`` changes, two cycles later than before.
- ``pcl_key_in`` holds ``key_ready`` low while the reset is pending.
- ``pcl_axi_slave`` starts no access while the reset is pending or seen, and an
  access waits one ``aclk`` cycle in the new state CHECK before the readies
  rise. A reset whose pin fell before the access was offered is pending by the
  end of CHECK. Since the core reset acts two cycles after pending rises, no
  handshake falls on an edge at which the core is in reset. The added cycle
  lengthens every register access by one ``aclk`` cycle.
- The loop properties name the core reset among the causes that drop a record
  in the five cycles they look back.

Tests
-----

``reset_access`` offers a write to DATA0 and a read of CTRL from each of the
first 12 ``aclk`` points after ``rst_n`` falls, with the fall before either
phase of ``aclk``. Each must be taken after the core has left reset, answered
OKAY and take effect. ``short_reset`` drops 40 core resets of 4 and 5 cycles
into full-rate traffic on pipe A. Two monitors fail a run when a key is taken
or an AXI4-Lite ready is high at an edge at which the core is in reset. The
bench now judges the ports by the edges at which the core runs, where it used
the pin before. ``make check-assertions`` builds the top bench with
Verilator's assertions on and runs ``short_reset``, ``reset_access`` and
``core_reset``.

We ran the new bench on the RTL of 2f92de8 (assertions-before-reset-fix) and
on e9061db (assertions-reset-fix):

.. list-table:: Bench with assertions, before and after the fix
   :header-rows: 1

   * - Test
     - RTL of 2f92de8
     - RTL of e9061db
   * - ``short_reset``
     - stops at the assertion of ``g_loop_check[0]`` (``pcl_sched.sv`` line 867)
     - passes
   * - ``reset_access``
     - fails: the first read is answered SLVERR with data 0, taken before the
       core left reset
     - passes
   * - ``core_reset``
     - fails: a key taken at an edge in reset, then results out of order
     - passes

The failures on the earlier RTL also come from the bench's new timing, since
the earlier core left reset two cycles sooner. The first failure of each run
is the fault itself.

On e9061db the sign-off's bench passed 17 of 17 items, 13 runs taking 49 s,
with 2.500 and 5.000 cycles a packet (bench-reset-fix). The sign-off's design
check allows at most 12 runs, so ``design.json`` now runs both new tests in
one run, ``reset_ports``. With it the design check passed 14 of 14 items and
the bench 16 of 16, 12 runs taking 48 s (bench-twelve-runs). The lookup-core bench
(17,775 results, 0 errors), the power-down simulation on the RTL (all five
phases, 1,100 results in 222,352 cycles, 264 s) and the X-propagation run
(46,300 cycles, 400 results) passed too.

A run weakened by the added cycle
---------------------------------

With a copy of ``pcl_pwr_ctrl`` that lets pipe W leave reset two cycles
early, ``w_power`` failed on RTL 2327c74 and passed on e9061db. Its CTRL write
that clears ``W_ISO`` was offered 0 to 5 cycles after ``w_pwr_ack`` rose, and
with the access's cycle in CHECK every response came after W had left reset
even when W left early. The run now offers the write from 2 cycles before the
rise to 5 after it, in 16 power-ups (d0cb0a1). With that bench the faulty copy
fails with "W_ISO cleared by a write answered 6 cycles after w_pwr_ack rose,
before W left reset", and the RTL of e9061db passes (w-power-early-release).

Each register access now takes one ``aclk`` cycle more, so the image loads
ahead of the workload's peak window take longer, and the window moved from
50,422 to 59,733 ns. The bench's figures were recorded again for the sign-off
(bench-record-reset-fix). With the power-down bench of 3ce89fc both bad inputs
still fail on the RTL, the open clamp in phase 1 and the missing reload with
``key_ready`` and ``result_valid`` unknown (powerdown-rtl-bad-inputs-reset).

Not done
--------

- The sign-off bench builds without assertions, so the scheduler's
  properties run only in ``make check-assertions``, on ``core_reset`` and the two tests of ``reset_ports``.
- The first edge of a reset in the key port is covered by the monitor in every
  run, but no test aims a key at it.
