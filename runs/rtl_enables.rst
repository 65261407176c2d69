Late decisions on clock-gate enables, and the steady-state throughput
=====================================================================

The routed layouts of RTL 65b3fee lost their setup at SS into the enables of
the gate copies. These runs trace the failing endpoints to the decisions that
drive those enables, change the RTL so that no late decision reaches an
enable, and check the change by synthesis, a placed estimate and the
sign-off's function checks. The bench's throughput figure is measured over
the steady state in the same work.

Endpoints of the routed layout (enables-routed)
-----------------------------------------------

We read route-fifth's routed database with the parasitics that the ECO stage
extracted before its swaps, renamed the clock delay cells as the ECO stage
does, and timed it with the flow's SDC at SS with propagated clocks::

    WNS -74.68847792325843 TNS -18289.62588693159

All 798 failing endpoints were grouped by the gate or register they end on.

.. list-table:: Failing endpoints of enables-routed by group
   :header-rows: 1

   * - Endpoint group
     - Endpoints
     - Worst (ps)
     - TNS (ps)
     - Worst startpoint
   * - ``u_sched`` context gates
     - 185
     - -68.7
     - -4,356
     - ``u_pipe_w.ret_word[19]``
   * - ``u_pool`` packet 0 gates
     - 112
     - -70.4
     - -3,330
     - ``u_pipe_w.ret_word[19]``
   * - ``u_pool`` best-match gates
     - 117
     - -74.7
     - -3,191
     - ``u_pipe_w.ret_word[19]``
   * - ``u_pool`` packet 0 registers
     - 80
     - -44.3
     - -2,223
     - ``u_pipe_w.ret_word[0]``
   * - ``u_rob`` result gates
     - 65
     - -62.6
     - -1,582
     - ``u_sched.g_wb[0].kind[0]``
   * - ``u_key_in`` entry gates
     - 45
     - -58.1
     - -1,354
     - ``u_pipe_w.ret_word[19]``
   * - ``u_pool`` packet 1 gates
     - 71
     - -33.6
     - -973
     - ``u_pipe_w.ret_word[0]``
   * - ``u_rob`` done flags, results, tag gates, occupancy
     - 92
     - -36.2
     - -1,046
     - ``u_pipe_w.ret_word[19]``
   * - ``u_sched`` context, fetch and flag registers
     - 31
     - -29.0
     - -234
     - ``u_pipe_w.ret_word[0]``

All but the result gates start at pipe W's return register. The worst path
compares the two child addresses at WB, forms the divergence and the grants of
free contexts, and from them admission, and reaches the best-match gate
through two OR gates::

    408.0  u_pipe_w.ret_word[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    639.3 v u_w_clamp.g_clamp[20].u_and/Y (AND2x2_ASAP7_75t_L)
    749.8 ^ u_sched._16085_/Y (AND4x2_ASAP7_75t_SL)
   1165.3 v u_pool._29774_/Y (OR4x2_ASAP7_75t_L)
   1194.9 v u_pool.g_context[2].g_best[0].u_best_gate.u_icg_copy_6/ENA (ICGx2_ASAP7_75t_L)
    258.7  clock network delay at the copy's CLK
    -61.6  library setup time
    -74.7  slack (VIOLATED)

Pipe W's register is clocked 150 ps after the gate copy, and the copy needs
62 ps of setup. The result gates fail the same way on the finish decision,
which decides ``write_valid``. Earlier layouts failed on other cones of the
same decisions: ``key_valid`` through the entry gates, ``ctrl_w_iso`` through
the clamps, and the scheduler's OR3 that drove 33 copies of one context gate.

Fix
---

No decision that is known only late in the cycle drives a gate enable now
(Tonasket-PCL specification, Contexts and walks under Units):

- Admission is decided first, from registers. The pairing buffer's offer and
  the reorder buffer's room are registered a cycle ahead. Divergence on A
  takes the lowest free context that admission leaves, and W the next.
- The move targets of both pipes are loaded in every cycle from their pipe's
  moved packet. A free context holds nothing that is read before it is
  allocated.
- A reorder-buffer entry's result gate opens on a pending write, and only the
  ungated done flag waits for the finish.
- The free entry of the pairing buffer loads in every cycle in which
  ``key_ready`` is high, so ``key_valid`` reaches only the counters.
- Each pipe compares the child indices of a pair in ADD and returns the result
  in bit 25 of the return word, as the plan places the coalescing compare.

The loop, the latency (14 + 6 x fetches) and the ports are unchanged. The
allocation order is the one change in cycle behaviour. A divergence on W now
needs two free contexts, or three while a pair is admitted. Writing back
unchanged best matches, to take the replace bits off the best-match gates,
cost 800 cells and was dropped. Those gates still open on the replace bits,
which come straight from the return register through the clamps.

Placed estimate (place-enables)
-------------------------------

The placed database of RTL 65e1ba4 (before the offer and room registers) and
route-fifth's placed database were timed in one script at SS with placement
parasitics. With ideal clocks setup reads +6.7 ps against +3.8 ps. A second pass moved the gate copies' clock pins 100 ps early
and pipe W's registers 50 ps late, as on the routed tree. That pass is crude,
because the early latency also reaches some gated registers, so only its gate
enables are compared.

.. list-table:: Gate enables under 100 ps of slack, placed estimate
   :header-rows: 1

   * - Gate group
     - 65b3fee, ideal
     - 65e1ba4, ideal
     - 65b3fee, skewed
     - 65e1ba4, skewed
   * - ``u_pool`` best-match gates
     - +30.5 (11)
     - +79.1 (2)
     - -69.5 (27)
     - -20.9 (3)
   * - ``u_rob`` tag gates
     - +36.6 (59)
     - +54.7 (30)
     - -63.4 (64)
     - -45.3 (64)
   * - ``u_sched`` context gates
     - +40.0 (9)
     - none
     - -60.0 (14)
     - +50.4 (2)
   * - ``u_rob`` result gates
     - +63.8 (49)
     - none
     - -36.2 (64)
     - none
   * - ``u_pool`` packet 0 gates
     - +72.8 (3)
     - +98.1 (1)
     - -27.2 (14)
     - -1.9 (3)
   * - ``u_pool`` packet 1 gates
     - none
     - none
     - +8.7 (12)
     - none
   * - ``u_key_in`` entry gates
     - none
     - none
     - +29.0 (2)
     - none

On 65b3fee every enable group started at ``u_pwr_ctrl.ctrl_w_iso``, through
the clamps and the divergence. On 65e1ba4 every remaining group starts at
``u_rob.occupancy[4]``, through the room check into admission. Registering
that room and the pairing buffer's offer a cycle ahead (the last RTL change)
removes the compare from those paths. That RTL was synthesized (60,236 cells,
19,504 um2, a core of 281.070 x 140.670 um at 52%), but not placed.

Steady-state throughput
-----------------------

Every pair of ``ref`` takes 10 fetches, and the completions of the workload
run repeat every 24 results in 60 cycles. The plain window from result 500 to
2,700 covers 91.7 periods, so its two ends fall at different phases::

    ref on both pipes: results 500 to 2700 in 5507 cycles, 2.5032 a packet
    ref on both pipes: the steady state repeats every 24 results in 60 cycles
    FIGURE cycles_per_packet 2.500

The bench now prints the rate over the period (Tonasket-PCL testbench,
Throughput). No issue slot is lost, and the design was not changed for it.

.. list-table:: Figures before and after
   :header-rows: 1

   * - Figure
     - 65b3fee
     - This work
   * - Throughput, both pipes (cycles a packet)
     - 2.503 (window)
     - 2.500 (steady state)
   * - Throughput, W off
     - 4.997 (window)
     - 5.000 (steady state)
   * - Loop check
     - 14 + 6 x fetches
     - 14 + 6 x fetches
   * - Cells after synthesis
     - 59,880
     - 60,236
   * - Die for the 52% outline
     - 41,339.5 um2
     - 41,379 um2 (goal 41,400)
   * - Coverage, lines and branches
     - 99.7% and 99.6%
     - 99.7% and 99.6%

Not run
-------

- The last RTL change (offer and room registers) was not placed, so its
  effect on the enables is not measured. No clock tree, routing or extraction
  ran on any of this RTL, and the routed slack of the change is not known.
- The skewed pass of the placed estimate stands in for a tree and is no
  measure of routed slack.
- Gate-level simulation, equivalence and the layout checks did not run.
