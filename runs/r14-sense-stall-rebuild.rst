r14: credits under a stalled command path, laid out again
=========================================================

Commit 11d2dd2 changed the slice's sequencer: a multi-sense read waiting in the command slot keeps credits out of the triple that it will take only while the command path is open, so that a channel holding ``rr_ready`` low no longer stops the credits of the other three. Every layout of the earlier RTL was therefore out of date. The build folder of r13 was still on the machine, but a logic change inside the slice cannot be made by the project's ECO scripts, which repair timing and routing only, so this run rebuilt both revisions from a clean clone at 8 threads a stage. The clone was taken at commit a980fa5, which also gives every top ECO round 25 ps more hold margin on the rebuild engine's ``rbm_row`` registers (the flat-timing miss of r13), takes up the nets of a slice's pins within 10 um of a pin that the router found without access point, and no longer sets an input delay with a ``NULL`` clock in the views' script. The documents, models and testbench of commits b2b2d48 and cf7cd94 were pulled into the clone before any sign-off run.

.. code-block:: text

   make signoff VARIANT=base SIGNOFF_ARGS=--record
   make slice-abstract VARIANT=final        (once the base slice was placed)
   make signoff VARIANT=final SIGNOFF_ARGS=--record   (once the base top was placed)

Slices
------

The base slice took 1 h 18 min from synthesis to its views (synthesis and floorplan 2 minutes, placement 6, clock tree 5, global route 3, detailed route 27 with no violation left, the ECO stage and views 35). Its second ECO round's threshold voltage pass read setup +5.4 ps and hold +2.3 ps by the flow's own extraction and swapped no cell.
