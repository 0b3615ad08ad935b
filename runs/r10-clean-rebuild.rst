r10: clean rebuild of both revisions, with slice views that carry the derates
==============================================================================

Run r9's build folder was lost with its machine, so this run rebuilds both revisions from a clean clone, at the Makefile's 8 threads a flow. The base revision runs ``make signoff VARIANT=base SIGNOFF_ARGS=--record`` from a clone of commit 62d0a4b, into which commit a17b9ec (the views below) was pulled while the slice's ECO stage ran, before its views were written. The final revision's slice was started beside it once the base slice was placed, and its top goes as far as global routing in this run. Commit a417642 (the fourth ECO round's slew threshold) changes ``eco.tcl``, which is among the slice ECO stage's sources, so it was not pulled into the clone: it would have started both slices' ECO stage again. It goes in before the tops reach their ECO stage.

Slice views with the derates
----------------------------

Run r9 found that ``write_timing_model`` leaves the constraints' derates out of the slice's views, so that the top read paths across a slice's edge 12 to 23 ps better than flat timing (run r8). The tool's derates do apply to a view's output arcs at the top: a one-instance top with the slice's fast view read ``dsp_tag[5]``'s arrival at 43.9 ps without derates and 59.1 ps with the 5% derates. They do not apply to its setup and hold checks, since ``set_timing_derate`` without a type derates cell and net delays only (an input into a flip-flop's D pin kept its hold slack of -9.2 ps with the derates set, and changed with ``-cell_check``). What is missing is the derate of the clock and data paths inside the slice behind each check.

Fix (commit a17b9ec): the abstract session, which loads one corner, reads each input's worst setup and hold slack with the constraints' derates and again without them (``unset_timing_derate``), with the inputs timed from the clock's source so that no reference pin's latency enters, and adds the difference to that input's setup and hold values in the view it has just written. A first try with the constraints' own input delays gave about 25 ps at FF, half of it the derate of the reference pin's latency, which the top does not have. On r10's repaired base slice (the margin over the view as ``write_timing_model`` writes it, over the 478 scalar values of each kind):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup checks raised by (ps)
     - Hold checks raised by (ps)
     - ``sts_entry[4]`` hold, rise and fall (ps)
     - ``dsp_ready`` setup, rise and fall (ps)
   * - SS
     - 18.5 to 34.0, median 22.2
     - 18.8 to 29.6, median 22.4
     - 212.8 and 208.3 raised to 237.3 and 232.8
     - 17.8 and 20.1 raised to 38.0 and 40.3
   * - FF
     - 11.8 to 24.0, median 13.5
     - 12.0 to 18.7, median 13.9
     - 171.7 and 179.2 raised to 187.5 and 195.0
     - -19.4 and -16.4 raised to -7.1 and -4.1

The fast view's hold check at ``sts_entry[4]`` as written before the fix, 179.2 ps, is the one that run r9 read, and the flat path of run r8 gave 191.4 ps for it with the derates, against 195.0 ps in the new view. The comparison with flat timing of the routed top is still to be made.

Base slice
----------

The base slice took 1 h 18 min from synthesis to its routed database and 1 h 17 min through the ECO stage, and its views were written at 17:05 (start 14:24). Its detailed route ended at 0 violations in its seventh iteration (13,241, 2,695, 2,302, 78, 11, 11, 0). The ECO stage's first round read -17.1 ps setup at SS and -6.4 ps hold at FF by its own extraction (40 and 67 endpoints), and the second left +1.8 ps and +2.7 ps, as in run r6.

The slice's whole sign-off run beside the top's flow (``signoff run signoff/umber_slice.toml -D variant=base -j 4 --record``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 908 s
   PASS  clocks       10 of 10 items passed, 1269 s
   PASS  drc          3 of 3 items passed, 1977 s
   PASS  gatesim      24 of 24 items passed, 2005 s
   PASS  mutants      2 of 2 items passed, 2298 s
   SIGNOFF PASS umber_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Base top
--------

With the new views the top's tree and repair put in 3,243 hold buffers (run r7: 2,570), since the hold checks at the slices' pins are 14 to 29 ps higher. Global routing ended with no overflow. At global route the only path with negative slack in the flow's own mode (scan enable left free) was the bounded path from ``scan_en`` to the fabric's read data register ``u_ahb.ahb_hrdata[10]`` at -43.8 ps, which sign-off holds at 0 in ``func``; every ``core_clk`` path met setup, and hold met at +5.1 ps. The detailed route's first iteration counted 17,289 violations in 27 minutes (run r7: 16,355).

At this landing (19:41) the base top's detailed route was in its ninth iteration, at 17,289, 5,160, 4,497, 769, 203, 52, 24 and 15 violations; the first two iterations took 27 and 33 minutes.

Final revision
--------------

The final slice routed clean in nine iterations (15,506, 3,726, 3,130, 275, 37, 8, 5, 5, 0), and its ECO stage left +5.3 ps setup at SS and +5.7 ps hold at FF by its own extraction. Its whole sign-off run (``signoff run signoff/umber_slice.toml -D variant=final -j 4 --record``, started by hand beside the flows, as ``make signoff`` does):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2704 s
   PASS  gatesim      24 of 24 items passed, 2753 s
   PASS  mutants      2 of 2 items passed, 3172 s
   SIGNOFF PASS umber_slice-final: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The final top was taken to global route with ``make top-grt VARIANT=final`` and stopped there, since a second top's detailed route could not have ended before the run was stopped. Its tree and repair put in 2,854 hold buffers. Global routing ended with no overflow, at +4.2 ps setup (the same bounded ``scan_en`` path to the fabric's registers, now met) and +5.0 ps hold.

What was not run
----------------

- Neither top's detailed route, ECO stage or sign-off run has ended. The base top's route was running at this landing, and the final top stands at global route.
- Flat timing, which would show whether the views with the derates bring the top's timing of paths across a slice's edge to flat timing's, needs the routed tops and their sign-off runs.
- Both slices' sign-off runs were asked to record their figures, and the command reported ``record`` as not applicable, so ``runs/signoff.csv`` is unchanged.
