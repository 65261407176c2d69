Detailed routing of the rebuilt database (cut off)
==================================================

This run took the global routes of grt-sixth (recorded in "Rebuilding the clock
tree and global route", RTL 65b3fee, ``CONTEXTS`` 14) into detailed routing,
with the flow's stages of commit 8ed7406. It was meant to go on through fill,
extraction, the stream, the full sign-off run and the project's own checks. The
machine was restarted during the router's pass 13, 4 h 44 min after the start,
and the database was lost with the build folder.

Detailed route (route-third)
----------------------------

``make route`` ran on 12 threads. The router's first pass gave the same
75,660 markers as route-second, and the passes after it went down more
slowly than on route-first:

.. list-table:: Markers after each pass
   :header-rows: 1

   * - Pass
     - route-first
     - route-third
   * - 0
     - 43,736
     - 75,660
   * - 1
     - 10,141
     - 30,252
   * - 2
     - 9,107
     - 29,418
   * - 3
     - 536
     - 5,517
   * - 4
     - 51
     - 2,637
   * - 5
     - 13
     - 1,774
   * - 6
     - 7
     - 1,290
   * - 7
     - not kept
     - 1,100
   * - 8
     - 4
     - 935
   * - 9
     - 4
     - 699
   * - 10
     - 4
     - 530
   * - 11
     - 4
     - 370
   * - 12
     - 4
     - 255

The first three passes took 53, 55 and 50 minutes, pass 3 took 34, and the
passes from 6 on took 6 to 8 minutes each. The router's peak memory was
37.6 GB on 12 threads. After pass 6 the routes held 1,200,271 um of wire,
against 844,600 um on route-first at the same pass.

At the rate of passes 10 to 12 the markers fell by about a third a pass, so
the 24 passes that the stage allows would likely have ended with a few
markers left, about 6 hours after the start. That is more than a session
can give to one stage once the rebuild up to global routing has taken its
two hours.

Not run
-------

- Detailed routing did not finish, so fill, extraction, the stream, the
  ECO stage, the full sign-off run and ``make final-checks`` did not run on
  this database.
- The markers of the last passes were not summarized by type or layer.
