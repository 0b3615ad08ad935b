Umber-RRS design review
=======================

The plan was reviewed before any design work, from the requirements and the plan alone. Concrete cases were worked through it step by step and its budgets were recomputed, and only faults that could be shown with a failing case were reported. A second review of the plan, again with nothing run, gave findings 12 to 15, and each was then traced through the RTL. Each fix is now part of the Umber-RRS specification. The last column names the test or run that covers the finding. The testbench runs, the assertions and the models named for findings 1 to 14 pass in CI. Finding 15 is not visible at the top's ports, since the pins lie between the slices and the top and are held at 0 in the base revision, so only the netlist checks named can cover it. The four-state reset simulation passes.

The layout checks named for findings 1, 10 and 11 were run on the base top after its third ECO round in run r8, with that round's extraction. The grant paths into slices 0 and 3 have more than 700 ps of slack at SS, the ready paths +8.4 ps (slice 0) and +24.5 ps (slice 3), and the link data from the slices into the port registers at least +52.1 ps (finding 1). Every port-skew item of sign-off's clocks check passes at SS, TT and FF (finding 10). The project's clock report places the top's registers between 680.3 and 783.4 ps at SS, 103 ps apart, with a mean of 720.1 ps. Sign-off IR drop with the bump sources is 1.15% on VDD and 0.95% on VSS against the top's 2.2% (finding 11). Flat timing across both levels, which leaves port paths to each level's sign-off, fails on a setup path inside slice 0 (-15.3 ps) and a hold path into slice 1 (-6.6 ps), so finding 10's flat check is not met. The final top is not yet in these figures, and the run record of r8 gives the rest. On the tops of run r12, after their ECO stages, the ready paths read +40.8 ps (slice 0) and +20.0 ps (slice 3) on the base top and +46.8 and +7.2 ps on the final top by the flow's extraction (``make top-link-paths REPORT_STAGE=6_final``), both tops' sign-off runs pass every port-skew item, and flat timing passes on the base revision and misses by 3.1 ps on the final revision's loop into slice 3's ``dsp_ready`` clock gate.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a register on both sides of every slice pin, the chain from grant to first beat for slice 0 is grant, top grant pin, slice input, slice output, top link pin, band stage and port register. That is 7 cycles against the bound of 6.
     - Serious
     - Slice ports are registered on the slice side only, and the staging read starts at the grant. The chain is 5 cycles, with one spare for a band register slice on the links of slices 0 and 3.
     - RTL assertion on grant to first beat. ``FIGURE port_turnaround_cycles`` in ``+test=workload``. Placed timing of the grant and link paths of slices 0 and 3.
   * - 2
     - All four slices have a soft codeword queued. Soft ports 4 and 5 serve slices 0 and 1 for 432 cycles, and slices 2 and 3 send nothing although hard codewords are staged and hard ports 0 to 3 are idle.
     - Serious
     - One candidate for each destination class and a request bit for each class. The slice streams whichever class is granted.
     - ``+test=soft_busy``
   * - 3
     - Staging held exactly two triples. Codeword A fills buffers 0 to 2 while B drains 3 to 5 to a busy soft port, and hard planes on the other three channels find no buffer and stop in mid-plane for 432 to 864 cycles.
     - Serious
     - Seven plane buffers (252 of 256 rows a bank). Buffers are reserved before data can arrive, at command issue for rereads and by the ``ch_admit`` credit for host reads.
     - ``+test=soft_busy``
   * - 4
     - A slice's next grant waited until its last beat reached the arbiter. This left 4 to 6 idle link cycles a codeword, about 97% of one beat per cycle, so staging filled and the channels were throttled.
     - Moderate
     - Tag-matched crossbar. A port takes only beats with its granted tag, and a source may hold one granted stream ahead.
     - ``+test=workload``, no idle link cycle between back-to-back codewords of one slice
   * - 5
     - The arbiter could grant a slice the rebuild engine, but the crossbar had only the six decoder outputs, so member beats never reached the accumulators.
     - Moderate
     - A seventh crossbar output, a 4:1 mux of the slice links, whose wires are counted in the east half of the north band.
     - ``+test=rebuild``
   * - 6
     - A core reset in mid-stream leaves a decoder holding 200 beats with no last flag, and a late status for entry 3 of slice 0 matches the new codeword given entry 3 after the reset.
     - Serious
     - ``core_rst_n`` resets the whole ``core_clk`` domain of the controller, so the channel controllers, decoder pool and host buffer are reset with it. The testbench's models reset with it too.
     - ``+test=core_reset``
   * - 7
     - An AHB write raises its request as a core reset of 3 to 6 cycles begins. The core leaves reset with the request still high, performs the write and acknowledges a transfer that was already answered with ERROR. With a toggle handshake, the last access would replay after every core reset.
     - Serious
     - Each domain stretches its internal reset (at least 16 ``core_clk`` and 5 ``hclk`` cycles) so that the handshake is at rest on both sides. An access in flight at a core reset gets ERROR and has no effect.
     - ``+test=core_reset`` and ``+test=ahb_reset``, each with an access in the first cycle after the reset ends
   * - 8
     - All 128 entries wait on reread data, and a channel has a new host plane ahead of a reread plane on its in-order stream. The host plane needs an entry, ready stays low, and no entry is ever freed.
     - Serious
     - Admission is separate from ready. ``ch_admit`` credits new host planes, and reread and member data always flow.
     - ``+test=table_full`` and the Murphi message model
   * - 9
     - A register behind a clock gate whose enable is low during reset gets no clock edge and keeps stale state, such as an age counter gated by the tick.
     - Moderate
     - The clock-gate wrapper forces its enable on during its domain's reset.
     - Four-state reset simulation, no control output unknown after reset
   * - 10
     - With taps along a trunk from the west, the ``rb_*`` registers at the east end arrive about 105 ps after the mean set by the ``dec_*`` registers at the centre, outside the sign-off window for port registers.
     - Serious
     - The clock is carried unloaded to the die centre and split into arms of equal delay.
     - Sign-off timing, check clocks, at every corner for the top. Flat timing across both levels.
   * - 11
     - With one source point per bump at about 50 um pitch, the drop read 2.7% even at a lower power density than this design's, more than the top's share, while the first split gave the slice five times what a block needed.
     - Moderate
     - Sources are points on the M9 straps under each bump. The limit is shared as 0.8% in the slice and 2.2% at the top.
     - Sign-off ir at both levels with the stated sources
   * - 12
     - Entry 9 of a slice is in hard decode and all seven plane buffers are free. The slice gives host credits, each with an entry and a buffer, until no buffer is left. Entry 9 fails, and its reread finds no buffer while the host waits for entry 9 and uses no credit. The slice hangs with entries free, and member reads for other slices' rebuilds stop too. Under steady host reads each buffer can be credited again as it drains, so a multi-sense read may never find a whole triple.
     - Serious
     - A channel holds one credit at a time and credits never hold buffers of both triples, so unused credits keep at most buffer 6 and one triple. A reread, multi-sense or member read that has its buffers goes before a credit. A waiting multi-sense read keeps rereads out of the triple it will take, a free one included, and credits too unless the command register waits for the reread generator, and due entries are served in cyclic order of entry number.
     - RTL assertions ``credits_in_one_triple`` and ``sense_triple_kept``. ``+test=soft``: a reread and a multi-sense read with every credit of the slice held and unused, then multi-sense reads under steady host reads on all four channels (``FIGURE sense_wait_under_traffic_cycles``). ``+test=rebuild``: member reads under steady host reads (``FIGURE member_wait_under_traffic_cycles``). The reference model holds due reads to cyclic entry order in every run.
   * - 13
     - Nothing in the plan names an arriving plane. Channel 0 has a reread out for entry 5 on die 3, then uses a credit for a host read on die 9, and die 9 finishes first. A slice that assumes command order writes die 9's plane into entry 5's buffer and sends it with entry 5's tag, where it decodes as the wrong data.
     - Serious
     - Every plane starts with a header word that gives its kind and, for a host read, its die and row, or else the entry or member number of its command. A plane goes to the buffer whose lane, kind and owner match its header, and a host read's die and row are written from its header into the context record.
     - Channel models that return planes in completion order in every run but ``+test=status_edge``, with every codeword's data and tag checked at the decoder ports and on ``rb_*``. ``+test=reread``: a host read of die 9 that overtakes a reread of die 3. ``+test=soft`` and ``+test=rebuild``: host planes that overtake multi-sense and member planes.
   * - 14
     - An AHB read of slice 3's context table has crossed to ``core_clk`` and waits while the sequencer uses the table when ``hresetn`` alone is pulsed. The request falls but the core finishes the access. If that outlasts the fabric reset's stretch, the master's first new access raises the request again and the old acknowledge answers it, so a read returns old data or a write is reported done without being done.
     - Serious
     - The stretch is not relied on. The core starts an access only when it is idle and its acknowledge is low, marks a slice access abandoned when the request falls during it, and never acknowledges an abandoned access. The next transfer waits with ``ahb_hreadyout`` low until the old access has finished (a slice answers within 16 cycles) and is then performed. A core reset ends the old access and the transfer gets ERROR. The first testbench rounds, with pulses of one and two ``hclk`` cycles, failed (a read returned stale data and a write was lost). No synchronous reset can stop a transfer taken before the synchroniser has passed the reset on, so the interface document gives ``hresetn`` a minimum low time. A second pulse that began while a transfer taken after an earlier pulse was held did not drop it, and a held write then completed with whatever write data the master drove. A held transfer is now dropped whenever the synchronised reset is low, and a core request rises only two ``hclk`` edges after the write data is taken.
     - ``+test=ahb_reset``: sixteen fabric resets of three to six cycles, each cutting a context or retry read of a busy slice (four of them while the slice is answering it), with a retry read or write in the first cycle after the reset. Reads must return current data and writes must read back. Two pulse pairs in which the second pulse begins while a write, then a read, taken in the first cycle after the first pulse is held, with other write data driven during and after it. The held-write pair failed on the RTL before the fix.
   * - 15
     - In the final revision an expired entry goes straight to rebuild, and the slices that supply its stripe members should send them urgently. Neither ``rbq_*`` nor ``rbm_*`` has an urgent field, and adding one later would change the slice pins of the signed-off base revision.
     - Moderate
     - ``rbq_urgent`` and ``rbm_urgent`` are slice pins in the base revision, and the rebuild engine's request to the arbiter has an urgent bit. All are held at 0, and the structure check's allowances list the two slice pins as pins of the final revision.
     - Structure check of the slice netlist. Revision comparison of the slice pins.

A later change to the architecture is reviewed in the same way and its findings are added to this table.

Final revision
--------------

The final revision's plan was reviewed in the same way, from the requirements and the plan alone, by reading and with nothing run. The requirements, the Umber-RRS specification and the Umber-RRS interface and sequencer documents were read, with their final revision sections in full. The RTL, the testbench and the models were not read. Expiry was worked through every state of an entry, a granted stream and a late status included, and through a core reset, a tick due during reset, a change of tick period, a clock-gated idle slice and a saturated age. The arbiter loop, the bound on normal requests under the urgent class, the chain from grant to first beat and the slice's area were recomputed from the plan's own figures. The bound on normal requests and the chain from grant to first beat hold as planned. None of the findings below is covered yet, and the last column names the test or run that must cover each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The final slice's area adds the trial synthesis of the age logic (2,988 cells, 387 um²) to run r3's routed slice as it stands, while the column for 96 entries scales its synthesized difference by the ratio of routed to synthesized area at 112 entries (3,861 / 2,768 um², 1.39). Scaled in the same way the age logic takes 540 um², and the slice is at 59.3% with 112 entries and 55.1% with 96. Leaving its 448 flip-flops (163 um², already at the size of a scan flip-flop) unscaled still gives 58.4% and 54.4%, against the plan's 57.2% and 53.3%. Keeping 112 entries would need the base slice at 3,542 um² or less, 319 um² below run r3 and more than the area of all 3,788 hold buffers (277 um²). The rule has no outcome for 96 entries above 55%, and 96 is the lowest count accepted.
     - Serious
     - The final revision has 96 entries. Each entry keeps only its four age flip-flops and their write, and one step unit serves the twelve entry groups at the scanner's visits, so a tick reaches an entry up to 11 cycles late and ticks less than a pass apart count once. Scaled as the 96-entry column is, the slice is estimated at 54.4%, and the measured figure comes from the flow's own synthesis and placement of the final RTL. If the final slice's synthesis exceeds 2,926 um² of standard cells, the age flip-flops are written only at their group's visits before placement, about 1.1 points less.
     - Synthesis of the final slice against 2,926 um² of standard cells. Floorplan check on the first placement of the final slice, and its routed utilization in the run record. Sign-off of ``umber_slice-final``. The ageing model takes the step at the group's visit and passes (187,694 states).
   * - 17
     - The area rule may give the final revision 96 entries, but the interface document's final revision section says that nothing else changes at the ports, and its base text gives 112 entries and context records for entries below 112. A testbench written from it for the final levels fills 112 entries in ``+test=table_full`` and expects context reads and statuses of entries 96 to 111 to act on live entries. A slice of 96 entries reads those records as zero and counts the statuses in ``SLICE_STRAY``.
     - Moderate
     - The interface document gives 112 entries for the base revision and 96 for the final revision, with the ``CONTEXT`` range and the stray statuses that follow, and the testbench and the reference model take the count from ``CODEWORDS_PER_SLICE``.
     - ``+test=table_full``, ``+test=status_edge`` and ``+test=ahb`` on the final levels, with 96 entries.
   * - 18
     - The arbiter loop's plan leaves out the 5% late derate. In run r3 the path from a grant register to the busy mask arrived at 951 ps against 1,069 ps, an allowance made of the period, the uncertainty, setup and skew alone. The urgent select adds one cell, 85 ps at the path's own average. If the 951 ps carries no derate, the final path arrives at about 1,036 ps and the derate adds 52 ps, so the loop misses by about 19 ps (14 ps with the plan's 80 ps a gate) where the plan expects +40 ps. If it does carry the derate, the slack is about +29 ps.
     - Moderate
     - Run r3's figure is derated. The path read again from run r3's routed top and parasitics had +118.0 ps with the 5% derates, as in sign-off, and +180.8 ps with them set to 1, and its ten cells averaged 85 ps with the derates. The final loop is planned at about +33 ps with the derate, and SLVT stays the fallback for a placed miss.
     - Placed timing of ``umber_rrs-final`` at SS with the 5% derate, and its sign-off timing.
   * - 19
     - The rebuild slot records urgency when it takes an entry, but the request is presented only once ``rbq_*`` is free, which can be up to four rebuilds later. Slice 0 takes entry A (``WAIT_REBUILD``, age 9) into its rebuild slot while ``rbq_*`` holds entry B and the engine runs a rebuild for slice 1. A expires during that rebuild and is then presented with ``rbq_urgent`` low, where the interface document gives 1 for an expired codeword. A's member streams and rebuilt codeword go in the normal class, and a slice's waiting hard codeword can take the next idle hard port ahead of it.
     - Moderate
     - The rebuild load decides urgency from the entry's age after that cycle's step, and the rebuild slot keeps no urgent bit. An expired ``WAIT_REBUILD`` entry goes to ``REQUEST`` with age 15.
     - The ageing model holds ``rbq_urgent`` equal to the entry's expiry at the load and passes. The model as it was before the fix fails that property (66,774 states). A ``+test=rebuild`` case in which a normal request waits in the slot behind a busy ``rbq_*`` until its codeword expires, and its rebuilt codeword must be first on the next idle hard port.
   * - 20
     - The point at which an entry handed to the rebuild engine is freed is given three ways. The interface document (Normal operation) and the specification (Rebuild) free it when the request enters the slice's output register, while the sequencer document and the interface's final revision section free it at acceptance. The final section frees it at acceptance unless a read or dispatch is out, but a codeword whose plane is staged and not yet sent has neither, and the sequencer keeps it until the late status of the dispatch that follows. In the ``+test=rebuild`` case of a host plane staged while the hard ports are held busy, ``ENTRIES_IN_USE`` read after acceptance has no single expected value.
     - Moderate
     - Every document frees a requested entry at the engine's acceptance. In the final revision an entry whose codeword still has a read in flight, planes staged or streaming, or a status outstanding when its request is loaded is kept until the late status of the dispatch that carries those planes.
     - ``+test=status_edge`` and the staged-plane case of ``+test=rebuild``, reading ``ENTRIES_IN_USE`` while the request waits on ``rbq_*`` and after it is accepted.
