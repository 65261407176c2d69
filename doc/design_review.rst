Tonasket-PCL design review
==========================

The plan, which is now the Tonasket-PCL specification, was reviewed before
design work from the requirements and the plan alone, by working concrete cases
through it and recomputing its budgets. Each finding below was shown with its
failing case. DR-1 to DR-12 come from that review, and DR-13 to DR-16 from a
second review of the plan. Every fix is in the Tonasket-PCL specification and
the Tonasket-PCL interface specification.
Bench runs are named as in the Tonasket-PCL specification (Verification).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - W runs with ``W_ISO`` clear and a core reset clears ``W_PWR_REQ``. The
       rail drops, nothing sets ``W_ISO`` because ``W_EN`` is already clear,
       and W's unknown outputs pass open clamps into the pool and the reorder
       buffer. Clearing ``W_ISO`` with the acknowledge low, or dropping the
       request before isolating, has the same effect.
     - high
     - ``W_ISO`` resets to 1 and is held set while the request is clear, the
       synchronized acknowledge is low or W is in reset. A write that clears
       it is ignored then.
     - bench runs ``core_reset`` (W up) and ``w_power`` (each out-of-order
       step), power-down simulation on the final netlist
   * - DR-2
     - The rail fails just after an edge. The synchronizer and the ``W_ISO``
       register see it three edges later, so three returns from a failing rail
       update contexts or the reorder buffer and are never replayed. A corrupt
       child address that points to its own node then holds a context forever.
     - high
     - On a loss every context that took a W return in the last three cycles
       restarts from the root on pipe A. The reorder buffer releases no entry
       within three cycles of its last write. A walk ends with an error result
       after 16 node reads.
     - bench run ``w_ack_loss`` (loss at each phase of the loop), case
       ``self_loop`` in bench run ``registers``
   * - DR-3
     - Software sets ``W_ISO`` while ``W_EN`` is still set, in saturated
       traffic. The fetches in flight are replayed once, but the arbiter keeps
       issuing to W. Those returns arrive clamped and are never replayed, so
       within about ``CONTEXTS`` cycles every context waits forever and
       ``key_ready`` stays low.
     - high
     - W is issued to only while ``W_EN`` is set, ``W_ISO`` is clear and the
       acknowledge is high. Setting ``W_ISO`` clears ``W_EN``. A W return
       missing at its fixed cycle leaves the context ready, and the fetch is
       repeated on pipe A.
     - bench run ``w_power``
   * - DR-4
     - ``W_PWR_REQ`` lies on an always-on chain, so a shift toggles
       ``w_pwr_req`` at up to 50 MHz, and the regulator may drop VDD_W under
       W's chains. The further claim that shifting ``W_ISO`` closes the clamps
       on W's scan outputs does not hold, since the clamps are open whenever
       ``scan_en`` is high.
     - medium
     - ``w_pwr_req`` is ``W_PWR_REQ`` or ``scan_en``. No change for the clamp
       claim, which the specification now states plainly.
     - scan shift simulation through every chain, W's included, with
       ``w_pwr_req`` checked high throughout
   * - DR-5
     - ``aresetn`` pulses while a readback of a pipe A word is in ``pcl_csr``.
       The AXI side withdraws but ``pcl_csr`` is not reset, so a STATUS read in
       the first ``aclk`` cycle after the reset is answered with the old node
       word.
     - medium
     - ``pcl_csr`` keeps a busy flag that the AXI reset does not clear,
       discards the result of a withdrawn request, and takes no new request
       until the flag clears.
     - bench run ``axi_reset``
   * - DR-6
     - The rule index was a storage address. A rule that overlaps both
       children of a cut had to be stored in both leaf runs and reported two
       indices, and a catch-all rule took a word in every run, so 256 rules no
       longer fitted 256 words.
     - high
     - A leaf word names up to four 8-bit rule numbers with their count and a
       last flag. Each rule is stored once at its number, and the result
       reports that number.
     - the rule compiler's count of words against the banks, case
       ``shared_rule`` in bench run ``registers``
   * - DR-7
     - Rule 40 of a pair matches on pipe A with priority 9. Rule 41 runs on
       pipe W and matches with priority 4. W's ADD stage never saw 9, returns
       rule 41, and WB overwrites the better match.
     - medium
     - Each packet's best match so far travels with its key, outside the
       loop, and ADD returns a replace bit for each packet.
     - case ``best_first`` with both pipes on, in bench run ``registers``
   * - DR-8
     - With W off, software rewrites a leaf's rules in pipe A while a pair
       reads the old rule 40 and then the new rule 41, so its result comes from
       a list that neither rule set holds. CTRL had no way to stop lookups.
     - medium
     - CTRL ``HOLD`` stops admission and STATUS ``EMPTY`` reads 1 when the
       pool and both pipes are empty. A walk that meets a load has no defined
       result unless its pipe was drained or disabled.
     - case ``reload`` in bench run ``registers`` (``HOLD``, ``EMPTY``, reload
       of pipe A in mid-traffic)
   * - DR-9
     - A checkerboard gives PD_W two or three VDD_W bumps for about 27 mW.
       Scaling the ASAP7 figure of 1.3% at 4 mW a bump gives 4.4% with two and
       2.9% with three, against 2.4% at peak power. VSS is near the limit too.
     - high
     - PD_W holds at least four VDD_W bump sites and the others there carry
       VSS. M8 and M9 straps are wide. A grid-only IR run at the floorplan
       stage sizes the grid before placement.
     - floorplan-stage IR run, ``signoff`` ir on VDD, VDD_W and VSS with the
       bumps as sources
   * - DR-10
     - A ``clk`` register launched at 943 ps into an ``s_axi`` output leaves
       1,886 - 940 - 30 - 943 = -27 ps. Gating the handshake in the ``aclk``
       domain instead lets a write be accepted in the same edge as the CSR
       reset, and the write is lost.
     - medium
     - Every ``s_axi`` output comes from an ``aclk`` register.
       ``pcl_axi_slave`` registers the core reset state, takes no new request
       during it, and answers SLVERR to a request that the reset cut off.
     - bench run ``core_reset`` (access and key transfer in the first cycle
       after the reset), ``signoff`` timing of the ``s_axi_*`` port budgets
   * - DR-11
     - A pair holds its context for 60 cycles in the loop and at least 3 to
       refill it, so a pair every 5 cycles keeps 12.6 contexts busy. With 12
       contexts the slice gives about 2.6 cycles a packet against 2.5. A fixed
       count of 16 was also proposed.
     - low
     - The floor is 14, and the first synthesis set ``CONTEXTS`` to 14. It stays a parameter
       within 14 to 24, since the requirements accept 12 to 24 after trial
       synthesis and contexts above the floor hold diverged packets. The
       refill figure is corrected to 3 cycles.
     - bench run ``workload`` (cycles a packet at the chosen count), cell
       counts of the first synthesis for each count tried
   * - DR-12
     - (8,000 + 11,236) / 0.52 = 36,992 um2, but the sketch gave 280 x 140 um,
       which is 49.1% utilization.
     - low
     - The core is derived from the first synthesis as (cells + macros) / 0.52
       at 2:1, now 272 x 136 um.
     - floorplan check in CI (starting utilization)
   * - DR-13
     - A leaf with more than four rules continued in the next word. Siblings
       lie next to each other, so the continuation overwrote the leaf's
       sibling.
     - high
     - The leaf word carries a 10-bit continuation offset in [63:54], and the
       list continues at the leaf's address plus that offset.
     - case ``long_leaf`` in bench run ``registers``
   * - DR-14
     - After a rail loss, an ordinary CTRL write that sets ``W_EN`` returns W
       to service with its rules erased.
     - high
     - ``W_EN`` cannot be set while ``W_LOST`` is set. Writing ``LOST_CLEAR``
       clears ``W_LOST``.
     - bench run ``w_ack_loss``
   * - DR-15
     - Recovery from a rail loss misses contexts freed or created in the
       three-cycle window. A packet finished by a W return has left its
       context, and a packet moved at a divergence has no W history in its new
       context, so neither restarts.
     - high
     - A packet finished by a W return stays live for three cycles, a moved
       packet carries its W history, and a loss restarts every packet with W
       history.
     - aimed losses of the lookup-core bench (``make check-core``), which
       corrupt pipe W's returns in the window, and bench run ``w_ack_loss``,
       whose restarted walks see clean data
   * - DR-16
     - Reading back W's rules during the reload hangs AXI4-Lite or returns
       zeros, because the clamps hold the readback's return while ``W_ISO`` is
       set.
     - high
     - The reload clears ``W_ISO`` first and keeps ``W_EN`` clear until the
       end. A W readback while ``W_ISO`` is set, or whose return is clamped,
       gets SLVERR.
     - bench runs ``registers`` and ``w_power``
