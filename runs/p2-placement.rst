p2: both levels placed with 112 tracked codewords
=================================================

``make place`` took the slice and then the top through ORFS placement (steps 3_1 to 3_5) with the RTL of commit 4d7b15d (112 tracked codewords, status-return, staging and member-buffer fixes), the flow's own constraint mode, scan flops swapped in after the floorplan and stitched by location after global placement, 6 threads. The top read the slice through abstracts written from the slice's ``3_place`` database, one corner a session. The slice was placed before commit e16aae6 added ``global_connect`` after placement; its placement does not depend on that.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``umber_slice``
     - ``umber_rrs``
   * - Outline (um)
     - 129.6 x 108
     - 603.072 x 133.92
   * - Cells at synthesis
     - 22,257
     - 18,409 (slices not counted)
   * - Cells placed, with scan and taps
     - 22,493
     - 21,239
   * - Scan flops
     - 4,168, eight chains of 521
     - 3,519, eight core chains of 428 or 429 and 93 on ``hclk``
   * - Utilization
     - 44.7% (3,319 of 7,421 um²)
     - 14.9% (3,092 of 20,704 um²)
   * - SLVT share
     - 10.8%
     - 9.4%
   * - Worst setup at SS
     - -15.7 ps, TNS -0.016 ns
     - +21.5 ps, TNS 0
   * - Worst hold at FF, ideal clocks
     - -10.5 ps
     - -2.4 ps
   * - Floorplan check
     - pass
     - pass

The slice's only failing endpoint is a port path, where an ``INVx1`` drives 11 fF to the output buffer:

.. code-block:: text

   Startpoint: u_dispatch.dsp_req[0]$_SDFF_PN0_
   Endpoint: dsp_req[0] (output port clocked by core_clk)
        76.1   76.1 v u_dispatch.dsp_req[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        97.1  173.1 ^ _23403_/Y (INVx1_ASAP7_75t_R)
        52.6  225.8 ^ place3567/Y (BUFx2_ASAP7_75t_L)
        47.9  273.6 ^ output421/Y (BUFx2_ASAP7_75t_L)
      -882.0  259.0   output external delay
       -15.7   slack (VIOLATED)

Its worst internal path has +48 ps. The top's worst path is ``u_rebuild.failed_entry[7]`` to port ``rb_tag[7]``. Both are within the 60 ps (5% of the period) wanted at this stage, and the clock tree stage's repair takes up the rest. Hold at the fast corner is missed at the retry table's write-data pins (the SRAM's 50 ps hold) and at an accumulator. These are left to hold repair after the clock tree.

The scan shift simulation passes on the placed slice (eight chains, 649 bits each, no wrong bit) and fails with chain 3 cut, as it must. The supply check added in e16aae6 found 4,030 supply pins of timing-driven placement buffers on no supply net in this slice; the CI's dry run after that commit passes it.

The top's scan shift simulation, with the placed slices, also passes: eight core chains of 2,512 or 2,513 flops and the ``hclk`` chain of 93, 5,154 shift cycles, no wrong bit.

Not run: global route of this placement, clock trees, routing, IR drop, the whole sign-off run.

.. image:: images/umber_slice-p2-place.png
