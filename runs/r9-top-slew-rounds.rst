r9: slew at the slices' pins, and the tops' third and fourth ECO rounds
=======================================================================

Run r9 continues run r8's build folder and clone on the same machine. Run r8 had stopped with both tops in a third ECO round that upsized the drivers of pins over the slew limit, so this run starts that round again, after the changes below.

Slew that neither the repair nor sign-off saw
---------------------------------------------

Before starting the round again, the slew of every input pin of the base top's r8 database was read with its extraction (``get_property slew_max``, outside the flow). 279 pins read over 288 ps at SS, 186 of them over 320 ps, while ``report_check_types -max_slew`` and sign-off's electrical check listed 16. The other 169 are input pins of the slices: 96 ``cfg_wdata``, 26 ``cfg_addr``, 9 ``cfg_steps`` and 38 others, up to 1,635 ps (``u_slice3/cfg_addr[1]``). The slice's Liberty views, written by OpenROAD's ``write_timing_model``, carry no ``max_transition`` on their pins, and the cells' limit is the libraries' ``default_max_transition``, so no limit applied at a slice pin. The repair therefore never buffered these nets, and sign-off could not fail them. Inside the slice each such pin drives an input buffer, whose own limit is 320 ps.

Fix (commit b6daa78): the top's constraints set the cells' limit for the whole design (``set_max_transition 320 [current_design]``), so that it holds at the slices' pins in the flow's repair and in sign-off alike, and the ECO stage takes the constraints among its sources.

The ECO stage's slew step was changed with it. Where ``ECO_SLEW_RESIZE`` is 1 (the top's slew rounds only), every input pin whose extracted slew is within a tenth of the limit counts as over it, since the route that follows moves wires; the driver of such a pin takes the largest size of its family and threshold voltage up to four times its area, as in r8; and a pin still over after that gets a chain of buffers. Its net's pins over the limit are grouped by the slice or memory that they belong to, and each group gets buffers on the straight line from the driver to the group's centre, a buffer that would stand over a slice moving to just above it. A slice's output or a port drives only a first buffer beside it. The step was tried outside the flow on the base top's r8 database before the run: 115 nets over 288 ps, 97 drivers resized, 214 buffers in 196 chains, and by the placement estimates of the changed nets none left over.

Two more limits were found and are not fixed in this run. The view's setup and hold checks are single values taken at a zero input slew, and ``write_timing_model`` leaves the constraints' derates out. Written once with the constraints' derates and once with a derate of 1.10 in their place, the slice's fast view was the same to the last digit (hold check at ``sts_entry[4]``: 179.20 ps for a falling input). Flat timing of r8 reads that path 12 ps worse than the top does with the view: from the flat path, the check with the 5% derates is 191.4 ps, and 175.0 ps without them. A derate on the slice's cell in the top's constraints does not make up for it, tried on the r8 database: ``-cell_delay`` changed nothing, and ``-cell_check`` moved hold the wrong way (the path to ``u_slice1/sts_entry[4]`` from +5.8 to +14.8 ps, against -6.6 ps flat). The flat-timing row in ``signoff/pending`` now names this cause.

Third round on both tops
------------------------

Both tops' third rounds ran at 8 threads side by side from the second rounds' databases, with the flow of commit b6daa78, each into a side folder (``umber_rrs_eco3``) with the Makefile's own ``eco_round`` macro. In that commit a group's chain had ``ceil(sqrt(S / (0.7 x 320 ps)))`` steps, S being its worst pin's slew, at least two.

.. list-table::
   :header-rows: 1

   * - Third round, run r9
     - Base top
     - Final top
   * - Nets over 288 ps by the extraction; drivers resized; nets still over
     - 115; 97; 100
     - 122; 110; 83
   * - Slew buffers in chains
     - 218 in 202
     - 170 in 157
   * - Repair before the route (setup margin minus one period)
     - 2 buffers for slew, 30 hold buffers; -55.7 ps setup and +5.0 ps hold by estimates
     - 2 buffers for slew, 11 hold buffers; +10.8 ps and +5.0 ps
   * - Nets routed (of which taken up)
     - 926 (676), and 344 more by the router
     - 753 (570), and 216 more
   * - Detailed route, violations by iteration
     - 14,498, 652, 430, 17, 4, 4, 0
     - 10,283, 420, 227, 18, 4, 4, 2 (ten times), 1, 1, 1, 1, 0
   * - After the route, own extraction (setup, hold, ps)
     - -54.1, -19.3 (45 hold endpoints)
     - -10.5, +4.0
   * - Threshold voltage pass
     - 82 swaps, setup +5.1 ps
     - 35 swaps, setup +7.9 ps
   * - Pins over the slew limit after it
     - 71
     - 26
   * - Time for the round
     - 2 h 0 min
     - 1 h 52 min

On the final top the worst of the 26 pins are ``u_slice3/rbm_die[3]`` (478 ps) and ``u_slice3/cfg_wdata[29]`` (462 ps). Seven of their nets were read for their geometry (the probe's name lookup missed the others): each had its driver, a chain buffer or an upsized BUFx16f, 118 to 175 um from the pin over the limit, for example ``u_slice3/cfg_enable`` at 403 ps, 150 um from its chain's only buffer. The chains had too few steps: a midpoint halves a wire, but a buffer's own wire of 120 um and more is still over the limit on these layers. Read over every buffer's loads on that database (14,477 loads, outside the flow), no load within 75 um of its buffer read more than 283.5 ps at SS, and loads beyond 125 um read up to 478 ps:

.. code-block:: text

   distance to buffer (um)   loads   worst slew (ps)   over 288 ps
     0 to 25                 10601        283.0               0
    25 to 50                  1506        283.5               0
    50 to 75                   449        240.2               0
    75 to 100                  525        307.2               2
   100 to 125                 1136        360.0               2
   125 to 150                  221        356.9              18
   150 to 175                   32        478.1              16
   175 and more                  7        462.2               6

Fix (commit 62d0a4b): a chain's steps are at most ``ECO_SLEW_STEP`` um, 70 for the top, and a fourth round repeats the third on its routed result, since the chains' own wires are judged by placement estimates before the route.

A sign-off run of the final top's third-round database (``signoff run signoff/umber_rrs.toml -D variant=final -j 4``, into a folder of its own) was stopped after 43 minutes, when two detailed routes and it had taken the machine's memory and the kernel had ended the final top's fourth round (below). The checks that had ended:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  lvs          7 of 7 items passed, 797 s
   PASS  macros       11 of 11 items passed, 2143 s
   PASS  crossings    8 of 8 items passed, 2144 s
   PASS  routing      6 of 6 items passed, 2339 s
   PASS  bench        16 of 16 items passed, 2381 s
   PASS  power        4 of 4 items passed, 2504 s
   PASS  parasitics   3 of 3 items passed, 2575 s
   FAIL  electrical   7 of 13 items passed, 2576 s
           fail slew/func/SS: 26 pins over; worst u_slice3/rbm_die[3] 0.4781 ns (at most 0.32), u_slice3/cfg_wdata[29] 0.4622 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 2576 s
   PASS  corners      11 of 11 items passed, 2576 s

Sign-off now judges the slices' pins against the limit, and its count equals the flow's (26). Slack passed in both modes at every corner on the final top's first sign-off run.

Fourth round on both tops
-------------------------

The fourth rounds started from the third rounds' databases with the flow of commit 62d0a4b, again each into a side folder (``umber_rrs_eco4``) with the Makefile's macro. For the final top, the third round's folder was first moved to the Makefile's name (``umber_rrs_eco``, the second round's to ``umber_rrs_eco2``) so that the sign-off run above could read it. On the base top r8's third round (without the slew step) was kept aside as ``umber_rrs_eco_r8a``.

.. code-block:: text

   final: eco: slew limit 320.00 ps, 45 nets with pins over 288.0 ps by the extraction
   final: eco: 42 drivers resized for slew, 41 nets still with pins over 288.0 ps with their extracted wires
   final: eco: 77 buffers in 44 chains inserted along long wires
   final: [INFO RSZ-0032] Inserted 5 hold buffers.  (worst slack max 7.8, min 5.1 by estimates)
   final: eco: 399 nets to route
   base:  eco: slew limit 320.00 ps, 62 nets with pins over 288.0 ps by the extraction
   base:  eco: 53 drivers resized for slew, 53 nets still with pins over 288.0 ps with their extracted wires
   base:  eco: 84 buffers in 54 chains inserted along long wires
   base:  [INFO RSZ-0046] Found 136 endpoints with hold violations.
   base:  [INFO RSZ-0032] Inserted 142 hold buffers.  (worst slack max 12.7, min 5.0 by estimates)
   base:  eco: 999 nets to route

The base top's third-round hold misses (-19.3 ps, 45 endpoints by the extraction) were repaired here before the route.

Both fourth rounds' detailed routes ran side by side with the final top's sign-off run, and the kernel ended the final top's repair session for want of memory 26 minutes into its first iteration (two routes at about 19.5 GB each and the sign-off run's DRC and timing sessions on 47 GB). The sign-off run was stopped and the final top's fourth round started again from its beginning. The base top's repair session stopped in its third iteration with DRT-1231 on ``u_config.u_fail_log.g_entry[3].entry[12]$_DFF_P_/SE``, the same untouched flip-flop pin as in r8, and the macro started the session again with that pin's net taken up, as it does (1,000 nets to route).

The final top's fourth round routed 399 nets clean in 20 iterations (6,513, 400, 236, 24, 5, 5, then 1 to the 19th, 0). By its own extraction it met setup (+5.7 ps) and hold (+4.2 ps) with no threshold voltage swap, and its slew pass swapped two drivers and left one pin over the limit:

.. code-block:: text

   parasitics: slow setup 5.7 ps (total 0.0), hold 21.6 ps (total 0.0)
   parasitics: fast setup 200.1 ps (total 0.0), hold 4.2 ps (total 0.0)
   eco_vt: slew pass 1, 2 pins over the limit, 2 drivers to swap
   eco_vt: slew pass 2, 1 pins over the limit, 0 drivers to swap

Its folders were then moved to the Makefile's names (``umber_rrs_eco3`` for the third round, ``umber_rrs_eco`` for the fourth) and the stage digests of the top and of the slice (whose ECO sources include ``eco.tcl``, changed here in a step the slice does not run) were written to match, so that ``make top-eco`` finds the stage done. The picture is drawn from that database by the flow's ``save_layout.tcl``:

.. image:: images/umber_rrs-r9-final-eco.png
   :alt: Final top after its fourth ECO round: four slices along the south edge, the crossbar band at the north, the accumulators at the east end

Sign-off of the final top after its fourth round
------------------------------------------------

``signoff run signoff/umber_rrs.toml -D variant=final --record -j 6``, the final top's first whole sign-off run, was still running at this landing. The checks that had ended:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  grid         7 of 7 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  crossings    8 of 8 items passed, 372 s
   PASS  lvs          7 of 7 items passed, 697 s
   PASS  parasitics   3 of 3 items passed, 781 s
   FAIL  electrical   7 of 13 items passed, 781 s
           fail slew/func/SS: 1 pins over; worst eco_slew_buffer_2612185/A 0.3266 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst eco_slew_buffer_2612185/A 0.3288 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 782 s
   PASS  corners      11 of 11 items passed, 782 s
   PASS  power        4 of 4 items passed, 1347 s
   PASS  routing      6 of 6 items passed, 1493 s
   PASS  bench        16 of 16 items passed, 1514 s
   PASS  macros       11 of 11 items passed, 1527 s
   PASS  coverage     3 of 3 items passed, 1538 s
   PASS  ir           2 of 2 items passed, 1784 s
   PASS  exceptions   3 of 3 items passed, 1907 s
   PASS  clocks       16 of 16 items passed, 1907 s
   PASS  constrained  19 of 19 items passed, 1907 s
   PASS  sdc          23 of 23 items passed, 1913 s
   PASS  gatesim      24 of 24 items passed, 2355 s
   PASS  rtl          6 of 6 items passed, 2418 s

Electrical fails on one pin in both modes at every corner, the input of a third-round chain buffer: its net had read under 288 ps before the fourth round and was judged by its extraction, so the fourth round did not touch it, and the route of the neighbouring nets moved it to 326.6 ps. Drc, mutants and levels had not ended.

Base top
--------

The base top's fourth round was in its detailed route at this landing: the repeated session had counted 9,477, 658, 385, 20, 2, 2 and then 1 violation for 15 iterations. Its result, its sign-off run, and the project's checks of the routed top (flat timing, link paths, clock report, scan shift simulation) had not run.

End of the run
--------------

The machine was shut down while the final top's sign-off run and the base top's fourth-round route were still going, and its build folder was not recovered. Both results above are therefore the last that this run gives: the final top's sign-off run ended no further checks than those listed (drc, mutants and levels had not ended), and the base top's fourth round has no result. Every database of this run is gone, and the next run rebuilds both revisions from a clean clone.

What was not run
----------------

- No whole sign-off run of either top ended in this run. The final top's run was still going, and the base top's fourth round was still routing.
- Flat timing, the link paths, the clock reports and the scan shift simulation were not run on the r9 databases, so the flat-timing figures in the pending list are r8's.
- Compare-revisions of the tops, ``make handoff`` for the tops and release 1.0 were not run.
- CI was not run again before this landing. The changes since its last pass are the top's constraints (read by CI's early sign-off run of the top), the ECO script and the Makefile's ECO recipe, and documents.
