Clean build on the fixed core
=============================

A clean ``make signoff`` of a6b8ed5, with the core fixed at 281.124 x
140.670 um and the RTL of e9061db, runs in a build folder of its own
(fixed-core). Its checkout was brought forward between stages to commits that
change no input of a stage already run: d2a4555 renews the bump sources, and
94e787f runs the ECO rounds at 12 threads instead of 8. The thread counts are
not part of a stage's stamp. No stage of this build has been run twice.

The build spans sessions. It stops when a session ends and goes on from the
last database written, so the table below grows with it.

Stages
------

.. list-table:: fixed-core
   :header-rows: 1

   * - Stage
     - Threads
     - Result
   * - floorplan
     - 8
     - 52.02% of the fixed core (fp-fixed-core)
   * - global route
     - 8
     - 1,009,529 um, no overflow, estimate setup +14.9 ps and hold -4.9 ps
       at SS
   * - detailed route
     - 12
     - 855,987 um, 0 markers after 19 iterations, 0 antenna violations,
       3 h 25 min, peak 35.4 GB
   * - extraction of the routed design
     - 6
     - setup -57.4 ps at SS (TNS -7,168.3 ps), hold -0.1 ps at SS and
       -3.7 ps at FF
   * - first ECO round, choice
     - 6
     - 60 new cells (14 slew buffers, 22 setup buffers, 20 hold buffers and
       4 clones), 44 changed cells, 13 pin swaps, estimate setup +10.2 ps,
       hold +11.2 ps at SS and +5.3 ps at FF

The detailed route took an hour longer than clean-reset's, whose 2 h 33 min
ran beside nothing else. Its first two iterations here shared the machine
with two probe sessions and the hand-off views of clean-reset.

The routed design is 4.1 ps better at SS than clean-reset's (-61.5 ps). The
first ECO round's choice is smaller than there (111 new and 119 changed
cells), with about the same estimate. On clean-reset the extraction after
that round read 34.6 ps worse than its estimate, so we expect the slew
round's repair with its 30 ps margin, and then the closing round of Vt
swaps, to be needed here too.
