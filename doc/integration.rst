Umber-RRS integration
=====================

Umber-RRS is delivered as one hard block, ``umber_rrs``, with its four slices (``umber_slice``) placed inside it. It sits between the flash channel controllers on its south edge and the decoder pool on its north edge, takes AHB-Lite, clocks, resets and scan on its west edge, and sends rebuilt data to the host buffer from its east edge. Ports, protocols and registers are specified in the Umber-RRS interface document, and sizes, floorplan and clocking in the Umber-RRS specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - ``core_clk``
     - 850 MHz (1,176 ps)
     - Every port except ``ahb_*`` is synchronous to it. Its insertion delay inside the block is carried in the Liberty view.
   * - ``hclk``
     - 400 MHz (2,500 ps)
     - Asynchronous to ``core_clk``. Only ``ahb_*`` uses it.
   * - ``core_rst_n``
     - asynchronous, active low
     - Reset of the whole ``core_clk`` domain of the controller.
   * - ``hresetn``
     - asynchronous, active low
     - Reset of the AHB-Lite fabric.

Every register inside the block is reset synchronously, so both clocks must run while their resets are asserted. The minimum low time of ``hresetn`` is longer and is given in the Resets section of the interface document. ``core_rst_n`` must also reset the channel controllers, the decoder pool and the host buffer, because the block's tags and streams do not survive a core reset on their own. A reset of either domain alone is allowed at any time, and the other domain keeps running. The port behaviour during and after each reset is given in the Resets section of the interface document.

At power-up the sequence is:

1. Start both clocks.
2. Hold ``core_rst_n`` low with the rest of the core domain for at least 5 rising edges of ``core_clk``, and ``hresetn`` for at least 3 of ``hclk``, both from power-up. Every output is undefined until the edge that the interface document's Resets section gives for it (the 4th or 5th ``core_clk`` edge, the 3rd ``hclk`` edge), so the neighbouring blocks must be in reset with them.
3. Release the two resets in either order.
4. Read ``CORE_STATE`` until bit 0 is clear and write the retry table of every slice. ``ENABLE`` in ``CONTROL`` is set from reset, so credits are given from the end of the core reset, and the channel controllers must start no host read until the retry table has been written. The table is not reset, and a host read that fails its hard decode before it is written gets rereads with its power-up contents as offsets.

After a core reset alone, ``CONTROL`` returns to its reset value with ``ENABLE`` set, so credits are given again from the end of the core reset. Software repeats step 4, and the channel controllers again start no host read until the retry table has been written, because a retry-table write in flight at the reset may or may not have taken effect.

Port timing
-----------

The budgets below are the time used outside the block, counted from the mean clock arrival at the block's port registers. The Liberty view carries that arrival, so the chip's timing uses the budgets as given. Minimum delays outside are taken as zero, so hold inside the block is met for any chip path. Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load, and a heavier load outside must be buffered by the chip.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``ch_*``, ``rr_*``
     - ``core_clk``
     - 530
     - 530
   * - ``dec_*``
     - ``core_clk``
     - 590
     - 590
   * - ``rb_*``
     - ``core_clk``
     - 640
     - 640
   * - ``ahb_*``
     - ``hclk``
     - 1,000
     - 1,000

The reset inputs are asynchronous and have no budget outside. Inside, their path to the synchroniser is bounded by a maximum delay of one core clock period. ``scan_en`` and ``test_mode`` are static in functional mode.

In shift mode both clocks run at 100 MHz (10 ns), ``scan_en`` and ``test_mode`` are held at 1, and ``scan_in`` and ``scan_out`` have 4 ns each way (40% of the period). The other ports carry no test data in shift mode and must be held at a stable value.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_in``, ``scan_out``
     - 9, 9
     - Chains 0 to 7 on ``core_clk``, chain 8 on ``hclk``
   * - ``scan_en``
     - 1
     - Shift enable. It also enables every clock gate.
   * - ``test_mode``
     - 1
     - Held at 1 in scan. It bypasses the reset synchronisers, so the internal resets follow ``core_rst_n`` and ``hresetn`` directly.

Every flip-flop is on a chain (full scan). The core chains run through the west end, slices 0, 1, 3 and 2, and back to the west edge, and the ``hclk`` chain stays in the AHB-Lite unit. Chain lengths are those of the hand-off netlist. In the RTL, ``scan_out`` is 0, and it is driven only in the netlist once scan is inserted.

Ties
----

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
   * - ``test_mode``
     - Tied to 0.
   * - ``scan_en``
     - Tied to 0.
   * - ``scan_in``
     - Tied to 0 when the chip's test controller does not drive it.
   * - ``scan_out``
     - May be left open.
   * - ``ahb_hready``
     - Driven by the fabric, or tied to ``ahb_hreadyout`` when this is the only slave.
   * - ``dec_*``, ``ch_*``, ``rr_*``, ``rb_ready``
     - Every input must be driven. No port may be left without its controller, decoder or host buffer.

Outline and supplies
--------------------

The block is 603.072 x 144.72 um. Its signal pins lie on the edges given above, on M4 and M5, and its signals are routed up to M7. M8 and M9 carry only the supplies.

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run from the south edge to the north edge in pairs every 5.4 um, 2 um wide. From the block's lower left corner the ``VSS`` straps lie at x = 2.88 to 4.88 um and the ``VDD`` straps at x = 5.28 to 7.28 um, repeated every 5.4 um. The chip feeds both nets from bumps over these straps. The block's static drop is judged with 16 um bumps on a 50 um checkerboard, 18 for each net in rows at y = 14.8, 64.8 and 114.8 um, against its share of the specification's 3% limit (0.8% in the slices and 2.2% in the top's grid). A sparser feed adds drop that this figure does not cover, and the drop in the bumps and the package is outside it.

Hand-off views
--------------

``make handoff`` (``make VARIANT=final handoff`` for the final revision) writes the views of both levels under ``build/handoff/<level>/`` (``build/final/handoff/<level>/``). Every view is written from the level's repaired routed database and the parasitics of its sign-off run, and none of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``<level>.gds``
     - The level's layout. The top's contains the slice's four times.
   * - ``<level>.lef``
     - Abstract with the signal and supply pins and obstructions on every layer that the level uses.
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each is written in a session with only its own corner loaded, from extracted parasitics and the propagated clock tree, and without an input driving cell, so that the chip's timing adds its own drivers.
   * - ``<level>.v``, ``<level>.pg.v``
     - Netlists. The first has no physical-only cells and is used with the SPEF for timing and simulation. The second has the supply connections and every instance, taps, fill and decaps included, for the chip's LVS.
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics from the sign-off extraction. ASAP7 has one set of RC rules, so the three hold the same values.
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - The level's constraints in each mode, as read on the routed database. Their port delays refer to the register nearest the mean clock arrival, and they keep the driver and load that the level was timed with.
   * - ``<level>.pins``
     - The pin order (below).

The SRAM models have a typical view only. Arcs that pass through an SRAM are derated by 10% and should be read as estimates.

The Liberty views are written by OpenROAD's ``write_timing_model``, which leaves the constraints' on-chip variation out: a slice view written with a derate of 1.10 in place of the constraints' 1.05 had the same values to the last digit. A chip's derates do apply to a view's output arcs, which then read close to a flat analysis (on the final top of run r13 the launch from slice 3's ``rbq_row[4]`` arrived 5.7 ps later at FF through the view than through the slice's netlist and sign-off parasitics), but not to the clock and data paths inside a setup or hold check. Each input's setup and hold check is therefore raised by what the 5% derates cost that input's worst path inside the block, read in the same session as the change of the input's slack with the derates taken away and the input timed from the source of its own clock (on the repaired base slice of run r10 the median is 22 ps at SS and 14 ps at FF, and the hold check at ``sts_entry[4]`` reads 195.0 ps at FF in place of 179.2 ps for a falling input). A chip should not derate these checks again. The views' checks are single values taken at a zero input slew, and they carry no slew limit on their input pins. The top's constraints therefore set the cells' 320 ps limit for the whole design, so that it holds at the slices' pins, and a chip using the top's view should do the same at the block's inputs.

Revisions
---------

Two revisions are delivered. The base revision closes first, and the final revision adds deadline-aware escalation. The ``ID`` register tells them apart (revision 1 for base, 2 for final). The final revision keeps the base outline, partition shapes, pins and macro placement exactly, so a chip floorplan made with the base views takes the final views unchanged. Its timing differs inside the block, so the chip is timed again with the final Liberty.

The final revision's pins are not placed again. Its flow copies every signal pin's shapes from the base revision's placed database, so the base must be placed first. ``make compare-revisions`` then reads the two revisions' routed databases of each level and compares the die and core areas, every pin with its direction, layers and shapes, and every macro with its cell, position, orientation and placement status. At the top the macros include the four slice instances, and the slice's size is compared too. Each difference is printed on a line of its own, and any difference fails the target. ``make compare-revisions-bad`` checks that a slice with one pin moved by one track is reported with exactly that difference.

Pin order
---------

The pin order of each level is written from its repaired routed database by ``flow/scripts/pin_order.tcl`` as part of the hand-off views. It is a table with one line per signal pin, giving the name, the edge, the layer, and the centre and corners of the pin shape in um. Lines are sorted by edge (north, south, east, west) and then from west to east or from south to north. The first line names the script and the database that the table was written from. The supply pins are straps of the power grid and are not listed. A signal pin whose shape does not reach exactly one edge of the die stops the script with an error.

Known misses
------------

Both slices and the final revision's top pass sign-off. The base revision's top fails sign-off on one pin's slew (346.6 ps against 320 ps at SS, on a 121 um net driven by a BUFx2), and every other check of it passes. Flat timing across both levels misses in both revisions: the base by 3.5 ps of hold at FF into the crossbar member stage's ``skid_data`` registers from slice 2's link, and the final by 1.7 ps of setup at SS on a path from slice 0's dispatch registers through the arbiter's request logic back into slice 0's dispatch clock gate. The top's sign-off run, timed by the slice's views, reads these paths at +1.0 ps of hold and +16.4 ps of setup at worst, so the views read these paths at least 4.5 and 18.1 ps more optimistic than flat timing. These misses stand in the project's pending list and the README with their causes. Both levels' timing views rest on the typical-only SRAM models and are estimates where an arc passes through an SRAM.
