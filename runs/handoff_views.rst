Hand-off views of final-third
=============================

Run handoff-views built the hand-off views from the routed, filled and
streamed database of final-third, read in place from the main build folder,
into a build folder of its own::

    make -k handoff HANDOFF_FROM=<main build folder>/pcl_slice NUM_CORES=2

Every step passed. The run took 21 minutes on 2 threads, and no session
used more than 1.9 GB. The figures below are from a second, clean run of the
committed scripts, which gave the same comparison as the first.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - copies of GDS, netlist, SPEF, SDC, UPF and scan chains
     - a few seconds
     - as read
   * - abstract LEF and netlist with supply pins, one session
     - 27 s
     - 12 M7 blockages left out
   * - LEF check
     - 6 s
     - 8 passed, 0 failed
   * - pin order check
     - 4 s
     - 301 ports on the sides and in the order of ``flow/pin_order.txt``
   * - timing views, six sessions of one mode and corner each
     - 179 to 248 s each, 20.3 min in all
     - six Liberty files and their flat figures
   * - comparison, six sessions of the view in a wrapper
     - 4 s in all
     - every setup and input hold figure within 0.32 ps of flat timing

Abstract LEF
------------

The first abstract, written with ``write_abstract_lef`` and its default
bloat, failed the new LEF check::

    FAIL obstructions/bands: 12 of 12 bands obstructed, first at x = 7.984 um
    7 passed, 1 failed

The block's M7 routing blockages over the reserved bands, which keep our own
router out of them, came out as obstructions and would have closed the bands
to the top. The abstract session now removes the 12 blockages from the
database in memory before it writes the LEF::

    handoff_abstract: 12 M7 blockages left out of the abstract
    PASS obstructions/bands: 12 M7 bands of 8.0 um with no obstruction
    PASS pins/bumps: a whole M9 strap of its rail under each of 18 pads (VDD 7, VDD_W 4, VSS 7)
    8 passed, 0 failed

``-bloat_occupied_layers`` was not used, because it obstructs the whole of
every layer that holds a shape, M7 included.

Pin order
---------

The pin check passed on ``flow/pin_order.txt``. With ``key_ready`` and
``key_valid`` swapped in a copy of the file, and with ``result_ready`` moved to
the west side in another, it failed as intended::

    FAIL pins: west side: 130 pins against 130 listed, position 0 holds key_ready, the file lists key_valid
    make: *** [Makefile:288: <scratch folder>/pins/pcl_slice_pins.txt] Error 1

    FAIL pins: west side: 130 pins against 131 listed, position 130 holds nothing, the file lists result_ready
    FAIL pins: east side: 34 pins against 33 listed, position 0 holds result_ready, the file lists result_valid

Timing views against flat timing
--------------------------------

Each session loads one corner's cell libraries, the final database and its
SPEF, and reads the mode's SDC without ``set_driving_cell``. It reports the
worst setup and hold path from each input group and into each output group,
once with the SDC's OCV derates and once without them, and then writes the
view. A second session reads the view as the one cell of a wrapper with the
block's ports, under the same SDC without derates, and reports the same
paths. The view starts at the ``clk`` and ``aclk`` pins, while the port
delays count from a register near the mean clock arrival, so the view's
slack is moved by that register's latency (the shift below) before the two
are compared. The comparison fails on a difference of more than 5 ps.

The first comparison, on ``func`` at SS, found the outputs 12 ps late in the
view while the inputs agreed. ``write_timing_model`` sets the SDC's 4 fF
output load aside but does not time the design again, so its clock-to-output
delay still held the load, and its load table then added the top's load once
more. A probe session on final-third reported the same arrival at
``key_ready``, 615.54 ps, before and after ``set_load 0``, and 603.35 ps only
once the SPEF was read again. The session now takes the load off and reads
the SPEF again before it writes the view.

.. list-table:: ``key_ready`` setup slack at SS in ``func``, flat 178.90 ps
   :header-rows: 1

   * - View written
     - View slack moved to the flat reference (ps)
     - Difference (ps)
   * - with the SDC's load
     - 166.89
     - -12.01
   * - at no load, SPEF read again
     - 179.22
     - +0.32

The table shows the comparison of the final run for SS. Figures are in ps,
without derates. The shift is the latency of the reference register: for
inputs the difference of the arrivals at the port, for outputs that of the
required times.

.. list-table:: ``func`` at SS
   :header-rows: 1

   * - Group
     - Path
     - Check
     - Flat
     - View
     - Shift
     - View moved
     - Difference
   * - key
     - input
     - setup
     - 134.12
     - 440.56
     - 306.44
     - 134.12
     - 0.00
   * - key
     - output
     - setup
     - 178.90
     - -127.22
     - 306.44
     - 179.22
     - 0.32
   * - key
     - input
     - hold
     - 4.28
     - -287.37
     - 291.66
     - 4.29
     - 0.01
   * - key
     - output
     - hold
     - 294.78
     - 606.01
     - 291.66
     - 314.35
     - 19.57
   * - result
     - input
     - setup
     - 152.37
     - 458.81
     - 306.44
     - 152.37
     - 0.00
   * - result
     - output
     - setup
     - 375.02
     - 68.82
     - 306.44
     - 375.26
     - 0.24
   * - result
     - input
     - hold
     - 64.62
     - -227.03
     - 291.66
     - 64.63
     - 0.01
   * - result
     - output
     - hold
     - 83.81
     - 391.97
     - 291.66
     - 100.31
     - 16.50
   * - s_axi
     - input
     - setup
     - 384.92
     - 720.73
     - 335.81
     - 384.92
     - 0.00
   * - s_axi
     - output
     - setup
     - 737.81
     - 402.28
     - 335.81
     - 738.09
     - 0.28
   * - s_axi
     - input
     - hold
     - 69.01
     - -259.20
     - 328.21
     - 69.01
     - 0.00
   * - s_axi
     - output
     - hold
     - 89.14
     - 430.22
     - 328.21
     - 102.01
     - 12.87
   * - w_pwr_req
     - output
     - setup
     - 223.09
     - -83.08
     - 306.44
     - 223.36
     - 0.27
   * - w_pwr_req
     - output
     - hold
     - 198.47
     - 511.50
     - 291.66
     - 219.84
     - 21.37

Over all six views the setup and input hold figures differ from flat timing by
-0.01 to +0.32 ps. The output setup figures are all 0.23 to 0.32 ps optimistic
in the view, which we did not trace further. Output hold is not judged,
because ``write_timing_model`` writes one clock-to-output delay, the latest,
which the top then also takes for hold. The view is optimistic there by the
spread of the paths to each output.

.. list-table:: Output hold, view moved minus flat (ps)
   :header-rows: 1

   * - View
     - key
     - result
     - s_axi
     - w_pwr_req
   * - ``func`` SS
     - 19.57
     - 16.50
     - 12.87
     - 21.37
   * - ``func`` TT
     - 14.11
     - 11.63
     - 9.26
     - 15.14
   * - ``func`` FF
     - 10.64
     - 9.15
     - 6.38
     - 11.85
   * - ``func_woff`` SS
     - 19.58
     - 16.51
     - 12.87
     - 21.38
   * - ``func_woff`` TT
     - 14.11
     - 11.63
     - 9.26
     - 15.15
   * - ``func_woff`` FF
     - 10.64
     - 9.15
     - 6.38
     - 11.85

The comparison was seen to fail on a view of the wrong corner. With the FF
view of ``func`` set against the flat figures of SS, it stopped with::

    func_ss          w_pwr_req output setup    223.09    139.44    306.44    445.88    222.79  DIFFER
    handoff_compare: 10 figures of pcl_slice_func_ss differ from flat timing by more than 5.0 ps

With OCV and without the driver, the flat design misses hold into the key
port registers by 28.58 ps at SS and 11.89 ps at FF
(``u_key_in.admit_key1[20]``), against the 7.4 ps that the sign-off found at
SS with the driver.

A fault of our own showed on the way. The wrapper session first read the
macros' Liberty ahead of the view, which set the session's units to ns and
read the SDC's figures as ns. The view is now read first.

What failed or was not checked
------------------------------

- The views were built from final-third, which is not signed off. The rebuild
  of route-fifth has no final database yet.
- No view was written for the ``shift`` mode, and the scan ports and the
  asynchronous inputs (``rst_n``, ``aresetn``, ``w_pwr_ack``) were not
  compared.
- The comparison covers the worst path of each group only, not every pin.
- The views were not read by a top-level flow, and the LEF was not loaded
  into a router.
- The GDS, the netlist, the SPEF and the UPF are copies. They were not
  checked again here, beyond what signoff-fourth and ``make final-checks`` did
  on final-third. The netlist with supply pins was not checked at all.

Views of final-eco-d70a (handoff-eco-d70a)
------------------------------------------

We built the views again from final-eco-d70a, the ECO database of the
current RTL, with the same scripts::

    make -k handoff NUM_CORES=2 HANDOFF_FROM=<ECO build folder>/pcl_slice HANDOFF_DIR=<own folder>

Every step passed, in about 12 minutes. The LEF check passed 8 of 8, with the
12 M7 bands free of obstructions. In the six timing views, all 60 setup and
input hold figures agree with flat timing within 0.30 ps. The 24 output hold
figures read 5.6 to 26.4 ps later in the view, as described above, and are
not judged. final-eco-d70a is not signed off, since electrical is open
(signoff-eco-d70a), so these views are not a release.

Views of final-slew-d70a (handoff-slew-d70a)
--------------------------------------------

final-slew-d70a, the database that passed signoff-release-d70a, gave
the views again with ``make handoff NUM_CORES=2`` in its own build folder.
Every step passed. The LEF check passed 8 of 8, with the 12 M7 bands free of
obstructions. The 60 setup and input hold figures of the six timing views
agree with flat timing within 0.30 ps, and the 24 output hold figures read
5.6 to 26.3 ps later in the view, as described above, and are not judged.

The views come from a database that was built in steps, not from a clean
checkout, so they are not marked as the views of a release.

Views of clean-reset (handoff-clean-reset)
------------------------------------------

To try the scripts on the current RTL's ports before its signed-off layout
exists, we built the views from clean-reset, read in place from its build
folder, into a folder of their own::

    make handoff NUM_CORES=2 HANDOFF_FROM=<clean-reset build folder>/pcl_slice HANDOFF_DIR=<own folder>

Every step passed, in 23 minutes. The LEF check passed 8 of 8, with the 12 M7
bands free of obstructions, and the pin check found 301 ports on the sides
and in the order of ``flow/pin_order.txt``. The 60 setup and input hold
figures of the six timing views agree with flat timing within 0.34 ps. The 24
output hold figures read 6.2 to 27.4 ps later in the view and are not judged.
clean-reset failed its sign-off on the die area, so these views are not a
release, and they were not copied into the repository.

Views of fixed-core (handoff-fixed-core)
----------------------------------------

The same command built the views from final-fixed-core, the layout of the
current RTL that passed the sign-off command (signoff-record-fixed-core), read
in place from its build folder. Every step passed, in 24 minutes. The LEF
check passed 8 of 8 with the 12 M7 bands free of obstructions, and the pin
check found 301 ports on the sides and in the order of
``flow/pin_order.txt``. The 60 setup and input hold figures of the six timing
views agree with flat timing within 0.31 ps. The 24 output hold figures read
6.4 to 26.8 ps later in the view and are not judged. These views were not
copied into the repository, and ``make handoff`` rebuilds them from a build of
this checkout.
