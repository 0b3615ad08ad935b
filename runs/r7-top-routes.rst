r7: both tops routed with the named scan enable tree
=====================================================

Run r7 continues run r6's build folder and clone, with the flow of commit 5827c6e (the scan enable tree's buffers and nets named apart). Both tops had been started again from their floorplans at the end of run r6, and both slices were signed off there. ``make top-eco VARIANT=base`` and ``make top-eco VARIANT=final`` ran side by side at 8 threads a stage, from the base top's clock tree database and the final top's placement, and each was to be followed by its level's sign-off run. The clone was first brought to commit 0183afa, whose changes since 5827c6e are in documents and records only, so no stage was redone.

Global and detailed routing
---------------------------

Both tops placed and clocked as in run r6 except for the names of the scan enable tree. The base top took more hold buffers at the tree than in r6 (2,570 against 1,938), and both met setup and hold at global route with no overflow.

.. list-table::
   :header-rows: 1

   * - Top, run r7
     - Base
     - Final
   * - Hold buffers, tree and global route
     - 2,570 and 52
     - 2,104 and 87
   * - Setup and hold at global route (ps)
     - +0.2, +5.0
     - +0.2, +5.1
   * - Global route overflow
     - 0
     - 0
   * - Detailed route, violations by iteration
     - 16,355, 5,074, 4,507, 769, 277, 58, 23, 20, 11, 6, 4, 4, then 2 from the twelfth on
     - 17,473, 5,301, 5,090, 737, 184, 58, 27, 24, 19, 18, 12, 12, then 2 from the twelfth on
   * - Detailed route, time
     - 3 h 10 min
     - about 3 h 15 min, beside the base top

Each route ended its 25 iterations at two spacing violations on M3 against the ring that keeps M1 to M3 clear round each slice, at the slices' north edge (y 111.524 um), as in run r5:

.. code-block:: text

   violation type: Metal Spacing
           srcs: obstruction:  obstruction:  obstruction:  net:cfg_addr\[8\]
           bbox = (126.8640, 111.5240) - (126.8820, 111.5410) on Layer M3
   violation type: Metal Spacing
           srcs: obstruction:  obstruction:  obstruction:  net:rbq_die\[15\]
           bbox = (432.2880, 111.5240) - (432.3060, 111.5410) on Layer M3

The final top's two are on one net (``net7431``, at x 306.072 and 315.180 um). The last thirteen iterations of each route took about 1.5 minutes each and changed nothing.

ECO stage
---------

The first ECO round read the base top's routed database with its own extraction at -50.5 ps setup and -28.7 ps hold, and repaired it to +5.8 ps and +5.0 ps in its own view:

.. code-block:: text

   eco: 1 clock buffers added for 1 leaves
   eco: 0 hold buffers inserted ahead of endpoints
   eco: 406 cells changed, 481 nets of their neighbours taken up with them
   eco: 2 violations in the routed database, 1 of their nets taken up
   eco: wires of 919 nets taken up
   eco: 1297 nets to route

The final top's first round changed more (2,695 nets to route).

The base top's first round routed clean in nine iterations (5,345, 442, 325, 21, 8, 8, 2, 2, 0), the nets of both ring violations among those taken up (one of the two was also a repaired net). The round took 1 h 51 min from its copy of the routed database to its written 6_final, most of it in that route. The second round then began on the first round's 6_final.

The second round read the first round's database at -162.3 ps setup on ``u_slice3/dsp_ready`` (design review finding 1's path into slice 3) and -10.3 ps hold, which its repair took to +5.2 ps and +5.0 ps by resizing 9 cells, one buffer and 38 hold buffers (233 nets to route). So the first round's route had moved that net by about 170 ps, and only the next round's extraction showed it.

A sign-off run on the first round's database, outside the project's configurations (the committed top configuration with its database path moved to that round's folder), had passed placement, size, design, structure, grid and equiv when the run stopped:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 76 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 252 s

What was not run
----------------

The run stopped at the session's landing, with the base top's second ECO round in its detailed route, the final top's first ECO round in its detailed route and the sign-off run above in its other checks. A sign-off check of the routing alone on the base top's routed database before the ECO stage (to see whether sign-off's fresh router check reports the two ring violations) had not finished either. No top sign-off run, flat timing, top clock report, top scan shift simulation, revision comparison of the tops, top hand-off views or design review findings 1 and 10 were completed. The slices' revision comparison passed (760 pins, 6 macros), ``make compare-revisions-bad`` failed as it must on its moved pin, and ``make handoff-slice`` wrote every view of both revisions' slices.
