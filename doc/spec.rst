Umber-RRS specification
=======================

Umber-RRS is the read-recovery escalation sequencer and decoder dispatch of a 16-channel SSD controller, built in ASAP7 for a core clock of 850 MHz. Four identical slices (``umber_slice``) each serve four NAND channels. They stage every codeword that a channel reads, send it to one of six external LDPC decoders, and escalate a codeword that fails to decode through shifted-threshold rereads, a multi-sense soft read and a die-parity rebuild. The top (``umber_rrs``) holds the dispatch arbiter, a tag-matched crossbar, status return, the rebuild engine and the AHB-Lite configuration port. The design has about 105,000 cells and 26 SRAMs. Ports, protocols and registers are specified in the Umber-RRS interface document and are not repeated here.

Data flow
---------

A codeword is 18,432 bits, which is 144 beats of 128 bits in one plane. A hard codeword is one plane. A soft codeword is three planes of one page (hard, first soft and second soft) and takes 432 beats.

Each slice contains five units. The ingest unit takes the four 32-bit channel streams and assembles each into 128-bit beats in its own lane, with one spare beat per lane. Staging holds the beats in four ``fakeram_256x128`` banks. The sequencer keeps the escalation state of ``TRACKED_CODEWORDS`` entries and their context records (address, first plane buffer and tag) in a ``fakeram7_128x64``. The reread generator builds reread, multi-sense and stripe-member commands, with threshold offsets from the retry table (``fakeram7_64x28``, seven 4-bit offsets for each of 64 dies). The dispatch unit keeps one candidate codeword for each destination class (hard port, soft port, rebuild engine), requests every class that has one, and streams a granted codeword on the slice link at one beat per cycle.

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Contents
   * - Arbiter
     - One grant per cycle over five requesters (slices 0 to 3 and the rebuild engine) and seven destinations (hard ports 0 to 3, soft ports 4 and 5, the rebuild engine). The round-robin pointer, the port-busy mask and the per-source count of outstanding streams are all updated in the grant cycle.
   * - Crossbar
     - For each decoder port a 5:1 mux of 140-bit links, and for the rebuild engine a 4:1 mux of the slice links. Each output has a registered select, the granted tag and a skid-buffer register that takes only beats carrying that tag.
   * - Status return
     - Routes the six decoder status inputs by the tag's source field to the slices and the rebuild engine, one status per destination per cycle.
   * - Rebuild
     - XORs the fifteen stripe members of a failed codeword into two ``fakeram_256x128`` accumulators, read and written alternately so that one member beat is taken every cycle. The result goes to a hard port and, beat for beat, to the host buffer.
   * - AHB-Lite
     - Registers, the access path to the retry and context tables, the failure log, and the request and acknowledge crossing to ``core_clk``.
   * - Reset and clock
     - Reset synchronisers and stretchers, the core reset pipeline of equal depth to every slice, and test-mode control.

Tags and links
~~~~~~~~~~~~~~

Every codeword in flight is named by an 11-bit tag, a 3-bit source (slices 0 to 3, rebuild 4) and an 8-bit entry. A link carries 128 data bits, the tag and a last flag, 140 bits, with valid and ready. Every stage on a link is a valid and ready register slice, so ready is registered at every stage and a decoder may drop ready without losing a beat. A crossbar output takes only beats with the tag it was granted. A source may therefore hold one granted stream ahead of the one it is sending, and its next first beat follows its last beat with no idle cycle. An entry is never reused before the status of its last dispatch has returned.

Escalation
~~~~~~~~~~

A codeword starts as a host read plane and is sent as a hard codeword. Each failed decode moves it one step on: a shifted-threshold reread while fewer than ``REREAD_STEPS`` have been made, then a multi-sense read whose three planes are sent as one soft codeword, then a rebuild. A decoder status is the only event that moves a codeword on.

Staging buffers are reserved before data can arrive. The reread generator issues a command only with its buffers reserved (a whole triple for a multi-sense read), and a channel controller starts a new host read plane only against a ``ch_admit`` credit, which is given with an entry and a buffer reserved. Reread and member data are never held behind host reads, so a full entry table cannot stop a channel.

Rebuild
~~~~~~~

A codeword whose soft decode fails is handed to the rebuild engine. The request waits in the slice's output register until the engine accepts it. In the base revision the entry is freed when the request enters the slice's output register, which holds one request until the engine accepts it. The final revision frees the entry at the acceptance. The parity stripe is the same die index and row on all sixteen channels. The engine orders member reads on the fifteen other channels, takes their planes through the crossbar's rebuild output, and sends the XOR of the fifteen planes as a hard codeword from source 4. It runs one rebuild at a time, until the status of the rebuilt codeword has returned and ``rb_*`` has taken its last beat.

Revisions
---------

Two revisions are delivered, and both must pass sign-off. The base revision is the design above. The final revision adds deadline-aware escalation, about 8% more logic. Each entry gets a 4-bit age, advanced by a shared programmable tick. An entry whose age expires goes straight to rebuild, and its requests use a second, urgent priority class in the arbiter.

The final revision keeps the base revision's outline, partition shapes, pins and macro placement exactly. Its pins already exist in the base revision (``age_tick`` and ``rbm_urgent`` into each slice, ``dsp_req_urgent`` and ``rbq_urgent`` out of it), where they are unused and listed among the structure check's allowances with that reason. ``rbq_urgent`` and ``rbm_urgent`` let the slices that supply the stripe members of an expired entry send them urgently. The rebuild engine's own request to the arbiter has an urgent bit too, held at 0 in the base revision. The revision is a build option and not a parameter of the slice instance, and the base netlist does not change when the final RTL lands. The partitions are sized for the final revision. The register that programs the tick is added to the interface document with the final revision.

Floorplan
---------

The die is a strip of about 4.5:1 between the flash channel controllers on the south edge and the decoder pool on the north. The slices sit in a row along the south edge, above a 3 um strip that holds the port buffers of ``ch_*`` and ``rr_*``. Slices 0 and 1 are placed R0 and slices 2 and 3 MY, so that the link and control pins of every slice sit at its north corner nearest the die centre. A north band holds the crossbar, arbiter and status return at the centre under the decoder pins, and the configuration bus and link register slices along its length. The west end holds AHB-Lite, clocks, resets and scan. The east end holds the rebuild engine, its two accumulators side by side, and the ``rb_*`` output stage, and a 5 um channel parts it from slice 3.

.. list-table:: First-cut placement (plan, corrected after the first synthesis)
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Orientation
   * - West end
     - 0 to 10
     - 0 to 129
     -
   * - Slice 0
     - 10 to 134
     - 3 to 107
     - R0
   * - Slice 1
     - 144 to 268
     - 3 to 107
     - R0
   * - Slice 2
     - 278 to 402
     - 3 to 107
     - MY
   * - Slice 3
     - 412 to 536
     - 3 to 107
     - MY
   * - East end
     - 536 to 580
     - 0 to 129
     -
   * - North band
     - 10 to 536
     - 107 to 129
     -

A strip of 3.2 um above each slice, ending on a row edge, has its rows cut and holds none of the band's M5 straps, so that the top's router has room to reach the slice's north pins. The link corners of slices 1 and 2 lie on either side of the centre channel, under the crossbar. Those of slices 0 and 3 are about 140 um away, so the spare cycle of the dispatch chain is reserved for their links.

Inside a slice (shown R0), the ingest lanes and reread queues lie along the south edge under their pins. The four staging banks stand as two facing pairs (MY then R0) with a datapath column between the banks of each pair, where the write and read muxes sit. The sequencer, context table and retry table lie toward the link corner, and the dispatch queue and link registers at the corner itself.

Sizes and margins
-----------------

Sizes, margins and delays in this section are plan figures, derived from the specification's figures and the kit's views, unless a run is named. The run records replace each one as it is measured.

Cell and macro area
~~~~~~~~~~~~~~~~~~~

Standard-cell area is taken as the cell count times an average of 0.158 um² a cell. This assumes that a quarter of the cells are scan flip-flops (``SDFHx1``, 1.35 x 0.27 um, 0.365 um²) and the rest average 0.089 um², between ``NAND2xp5`` (0.058 um²) and ``AO22x1`` (0.131 um²). The count includes scan, clock tree, repair buffers and taps, without fill or decap.

.. list-table:: Area per partition (plan)
   :header-rows: 1

   * - Partition
     - Cells, base
     - Cells, final (+8%)
     - Cell area, final (um²)
     - Macros
     - Macro area (um²)
   * - Slice
     - 22,000
     - 23,760
     - 3,754
     - 4 ``fakeram_256x128`` (16.72 x 84 um), 1 ``fakeram7_128x64`` (16.72 x 21.6 um), 1 ``fakeram7_64x28`` (14.63 x 6 um)
     - 5,617.9 + 361.2 + 87.8 = 6,066.9
   * - Top
     - 17,000
     - 18,360
     - 2,901
     - 2 ``fakeram_256x128``
     - 2,809.0

Utilization is standard-cell area over the partition core less macro footprints. A slice sized for 55% with the final revision's cells needs 6,066.9 + 3,754 / 0.55 = 12,892 um² of core. The height is set by the staging banks (84 um) and a 20 um strip along the south edge for the ingest lanes, the reread queues and their pin registers, so the slice is 104 um high and 12,892 / 104 = 124 um wide. This first cut takes the core as the whole outline. The floorplan's core margin and macro halos come out of it, and the outline is corrected from the first synthesis's measured area, using the same formula.

.. list-table:: Slice utilization, 124 x 104 um (plan)
   :header-rows: 1

   * - Revision
     - Cell area (um²)
     - Core less macros (um²)
     - Utilization
   * - Base
     - 3,476
     - 6,829
     - 50.9%
   * - Final
     - 3,754
     - 6,829
     - 55.0%

The first cut (124.416 x 103.68 um on the kit's grid) measured 54.8% at placement with scan inserted and 128 tracked codewords, before clock tree and repair, which add several points. The outline was therefore widened with the same formula to 129.6 x 108 um, on a grid common to the sites, the rows and the M4 and M5 tracks. Its core less macros is 7,421 um², and with 112 tracked codewords the placed slice uses 3,319 um² of it, 44.7% (run p2). The clock tree, hold buffers and the final revision's 8% come on top of that.

``TRACKED_CODEWORDS`` moves the slice's size more than anything else, and throughput does not depend on it. It was planned at 128 and is set from the first synthesis, within the accepted range of 96 to 160, to the value whose slice comes nearest 22,000 cells. That value is 112 (``CODEWORDS_PER_SLICE`` in the package). The flow's synthesis of the slice, before scan, gave these counts:

.. list-table:: Slice cells against tracked codewords (flow synthesis at the slow corner)
   :header-rows: 1

   * - ``TRACKED_CODEWORDS``
     - Cells
     - Cell and macro area (um²)
   * - 96
     - 20,615
     - 8,663
   * - 112
     - 22,257
     - 8,835
   * - 128
     - 23,278
     - 8,970

The context table stays a ``fakeram7_128x64``, of which 112 rows are used. Above 128 the context table becomes a ``fakeram_256x64`` (16.72 x 42 um), 341 um² more, which widens the slice by 3.3 um at the same height. The base revision uses this value, and the final revision uses 96, as its area plan below derives.

Die outline
~~~~~~~~~~~

The die is 3 + 104 + 22 = 129 um high (port buffer strip, slice, north band) and 10 + 4 x 124 + 3 x 10 + 44 = 580 um wide (west end, slices, channels, east end), an aspect of 4.5:1 and an area of 74,820 um². With the widened slice and the band set from global routing (below) the die is 603.072 x 144.72 um, an aspect of 4.2:1 and an area of 87,277 um², with the same 10 um channels, a 44 um east end and a 33.3 um band. The east end's 44 um holds the two accumulators side by side (33.4 um) and a 10 um column for the rebuild datapath and the ``rb_*`` stage. The east channel of 5 um (below) is taken from the west end, which is left 5.7 um wide.

.. list-table:: The slice row from west to east
   :header-rows: 1

   * - Space
     - x (um)
     - Width (um)
     - Contents
   * - West end
     - 0 to 5.664
     - 5.664
     - Buffers of the west ports. The AHB-Lite unit lies in the band above it.
   * - Slices 0 to 3
     - 5.664 to 554.088
     - 129.6 each
     -
   * - Channels between slices
     - between the slices
     - 9.984 to 10.032
     - Scan wires, scan repeaters and taps
   * - East channel
     - 554.088 to 559.116
     - 5.028
     - Slice 3's scan wires, no rows
   * - East end
     - 559.116 to 603.072
     - 43.956
     - Accumulators, the rebuild datapath column between them, the rebuild engine and ``rb_*`` stage above them

At the first cut the top's core less slices and macros was 74,820 - 51,584 - 2,809 = 20,427 um², a utilization of about 14% (final) and 13% (base). With the present outline it is 86,315 - 55,987 - 2,809 = 27,519 um², which the top's 3,092 um² of placed cells (run p2) fill to 11%. The outline of the top is set by the slices and the band's wires, not by its cells. The 55% figure is therefore the sizing target of the slices and an upper bound at the top, where the local density of the crossbar region is what the floorplan check watches.

RTL freeze and outline goal
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base revision's RTL is frozen at commit 835c437. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Run r2 called for no RTL change: its misses lie in the clock trees, the pin access and the routing.

The standard-cell area below is measured by the project's floorplan check on the globally routed databases of run r2 (scan, clock trees, hold buffers and taps, without fill), and the final revision's cells are taken as 8% more throughout.

.. list-table:: Measured area and the outline at 55% (run r2)
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Standard cells, base
     - 26,173
     - 27,330
   * - Cell area, base (um²)
     - 3,777
     - 3,680
   * - Cell area, final (um²)
     - 4,079
     - 3,974
   * - Core less macros and slices (um²)
     - 7,421
     - 27,519
   * - Utilization, base and final
     - 50.9% and 55.0%
     - 13.4% and 14.4%

A slice at 55% with the final revision's cells needs 4,079 / 0.55 = 7,417 um² of core less macros, a core of 7,417 + 6,066.9 = 13,484 um², which at the core height of 105.84 um is 127.40 um wide. With the 1.08 um core margins and the 0.432 um outline grid that is the present slice of 129.6 x 108 um, so the outline goal is the present one: slices of 129.6 x 108 um and a die of 603.072 x 144.72 um (87,277 um²), with the channels, ends and band above. The slice has no margin beyond the final revision's 8%. It routed with no violation in run r3, where its routed cells came to 3,861 um² (52.0%), which with the final revision's 8% would be 56.2%. The final revision therefore tracks 96 codewords, with the compact age logic that its area plan below derives.

Channels
~~~~~~~~

The three channels between slices are 10 um wide, 2 um inside the specification's 12 um. They carry only the eight scan wires between neighbouring slices (0 to 1 and 3 to 2) and the top's supply straps, so their width is set by placement rather than wires. Each slice edge has a 2 um keep-out for pin access, and the 6 um between them holds rows for the top's scan repeaters and taps. The remaining 2 um is held in reserve.

A slice's pins and its obstruction stand 0.192 um outside its outline. The gap between a slice and any other macro must therefore hold the slice's 2 um pin-access keep-out and the other macro's own keep-out (2 um, ``MACRO_ROWS_HALO_X``) side by side, at least 4 um, and the floorplan check fails a pair whose keep-outs overlap (``macros/spacing``). Slice 3 is mirrored, so its eight scan inputs face accumulator 0. In run r3 the accumulator stood 36 nm from slice 3's outline, and routing ended with 46 violations and LVS with 2 shorts at those pins (x 559.2 um, y 13 to 17 um). The east channel is now 5.028 um wide. It has no rows, because the 1 um left between the keep-outs would hold only taps, and it carries only the scan wires into slice 3's M4 pins.

North band
~~~~~~~~~~

The band was first 22 um high. Its horizontal routing layers are M4 (pitch 0.048 um, 458 tracks in 22 um) and M6 (pitch 0.064 um, 343 tracks), 801 tracks together. The heaviest cut lies just east of the crossbar.

.. list-table:: Wires across the band east of the crossbar (from the port lists)
   :header-rows: 1

   * - Group
     - Wires
   * - Slice 3 link (data, tag, last, valid, ready)
     - 142
   * - Slice 3 request, grant and status
     - 41
   * - Slice 3 configuration access and ``age_tick``
     - 83
   * - Slice 3 reset and scan enable
     - 2
   * - Rebuild engine's link to the crossbar
     - 142
   * - Crossbar's rebuild output to the engine
     - 142
   * - Rebuild requests of slices 0 to 2
     - 105
   * - Member orders to slices 0 to 2 (shared row, die and urgent bit, own skip bits)
     - 36
   * - Status return to the rebuild engine
     - 10
   * - Scan chains from slice 1 to slice 3
     - 8
   * - Total
     - 711

The three 140-bit links are 426 of these wires, and the rest is control. 711 wires are 89% of the M4 and M6 tracks. The platform's global-routing setting removes a quarter of each layer's capacity, which leaves 601 tracks on M4 and M6, and the remainder must come from M2 (pitch 0.036 um, 611 tracks), which is free east of the crossbar because the band has few cells there. The band height is therefore the congestion margin, and global routing set it.

The count above is a lower bound. In the placed top the crossbar's cells spread along the band, so many of their own nets cross the same cut. At a band of 21.8 um, 1,218 nets crossed the line x = 350 um, and ten rounds of global routing left 59,269 overflowed gcells in the band and in detours over the slices (run r1). At 33.3 um the crossbar packs closer to the centre, 1,082 nets cross that line, and the same ten rounds leave 3 overflowed gcells, with 27% of M4 and 23% of M6 used over the whole die. The band is therefore 33.3 um, and the die is 144.72 um high.

Pins
~~~~

Pins on the north and south edges are placed on M5 and those on the east and west edges on M4, every second track (0.096 um), to leave room for access.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Pins
     - Span at 0.096 um
     - Edge length
   * - Top
     - South
     - ``ch_*``, ``rr_*``
     - 1,632 (408 under each slice)
     - 39.2 um per slice
     - 124 um per slice
   * - Top
     - North
     - ``dec_*``
     - 936
     - 89.9 um, centred
     - 580 um
   * - Top
     - East
     - ``rb_*``
     - 142
     - 13.6 um
     - 129 um
   * - Top
     - West
     - ``ahb_*``, clocks, resets, ``scan_*``, ``test_mode``
     - 114
     - 10.9 um
     - 129 um
   * - Slice
     - South
     - ``ch_*``, ``rr_*``
     - 408
     - 39.2 um
     - 124 um
   * - Slice
     - North
     - link, request, status, rebuild, configuration, clock, reset, ``scan_en``
     - 334
     - 32.1 um from the link corner
     - 124 um
   * - Slice
     - West, east
     - ``scan_in``, ``scan_out``
     - 8 each
     - 0.8 um
     - 104 um

Staging
~~~~~~~

Staging holds seven plane buffers of 144 beats, 1,008 beats. Beat *i* of a buffer is in bank *i* mod 4, so a buffer takes 36 rows of every bank and the seven take 252 of the 256 rows. Two triples ping-pong soft codewords (one filling while the other drains) and the seventh buffer takes hard planes, so hard traffic on the other channels keeps flowing while two soft codewords are in flight.

Every bank is a single-port SRAM. A dispatch reads one beat per cycle and walks the banks in order, and ingest writes at most one beat per cycle to another bank. A lane whose next beat falls in the bank being read waits a cycle in its spare beat, and a dispatch never stalls for a write. Four channels at 32 bits per cycle deliver at most one beat per cycle, which matches the write port and the link (128 bits at 850 MHz, 108.8 Gbit/s a slice). One beat a cycle is the rate at which a codeword streams, so a soft codeword streams to its decoder in 432 cycles and a hard codeword in 144. A slice does not sustain it from its channels. With host reads at full rate on all sixteen channels, every decode successful, every decoder port always ready and each status returned 1 to 4 cycles after the codeword's last beat, a testbench run of 40,000 cycles measured 0.833 to 0.841 beats a cycle for each slice, because the credits held the channels to 13.4 words a cycle of 16. That run is not one of the testbench's own runs.

Grant to first beat
~~~~~~~~~~~~~~~~~~~

The specification's bound from grant to first beat at a decoder port is 6 cycles without contention. Slice ports are registered on the slice side only and the staging read starts at the grant, so the chain has five registers.

=====  =====================================================
Cycle  Register
=====  =====================================================
1      Arbiter grant register (``dsp_gnt``)
2      Slice grant input register
3      Staging bank read
4      Slice link output register (``dsp_*``)
5      Crossbar port register (``dec_*``)
6      Spare, for a band register slice on the links of slices 0 and 3 if placed timing needs it
=====  =====================================================

An assertion in the top RTL holds the bound, and the testbench measures the turnaround at the ports.

Timing
------

The core clock period is 1,176 ps at the slow corner (SS, 0.63 V, 100 C), with 35 ps of setup uncertainty. A late derate of 5% on cells and nets costs about 55 ps on a full-cycle path, which leaves about 1,086 ps for clock-to-output, logic, wire and setup. The fakeram models have a typical view only, so they carry a 10% derate and every figure that rests on them is an estimate. Hold is checked at the slow and fast (FF, 0.77 V, 0 C) corners with 8 ps of uncertainty. At most 25% of cells may be SLVT.

Slice boundary
~~~~~~~~~~~~~~

Every slice port is registered inside the slice beside its pin, and the top adds no register at a slice pin, so a crossing costs one cycle. On its north pins the slice keeps 294 ps (a quarter of the period) for clock to pin or pin to register, and its constraints give the outside 882 ps each way. The exception is ``dsp_ready``, which drives the clock-gate enables of the slice's output register and skid entries. Those gates are clocked about 200 ps ahead of the mean arrival (run r1), so ``dsp_ready`` has half the period inside the slice and 588 ps outside, and the top drives it from the link register in the band above the slice's corner. The longest crossing is about 150 um, from the corner of slice 0 or 3 to the centre. On M4 that is 3.0 kΩ and 28 fF with the platform's layer figures, an intrinsic delay (0.38 RC) of about 33 ps, and about 150 ps with drivers and a repeater.

The arbiter's loop is the tightest crossing. Requests come from the slices' request registers, and the grant, the round-robin pointer and the port-busy mask are computed and registered at the centre in the same cycle. From 882 ps, less uncertainty, derate and the 150 ps wire, the arbiter logic has about 640 ps. The loop drives only the arbiter's own registers and one grant register beside each crossbar output. The granted source is registered in the arbiter too, and each output loads its select and granted entry from these registers in the next cycle, which a first beat reaches two cycles later still. In run r3 the outputs loaded them in the grant cycle, through the entry mux and across the band, and missed setup by 91 ps. The final revision's urgent class adds a priority level to this loop, so the base revision's slack on it shows the room left for the final.

Ports
~~~~~

Port budgets are the specification's delays outside the block, counted from the mean clock arrival at the port registers.

.. list-table:: Port budgets at the slow corner
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, in and out (ps)
     - Inside (ps)
   * - ``ch_*``, ``rr_*``
     - ``core_clk``
     - 530
     - 611
   * - ``dec_*``
     - ``core_clk``
     - 590
     - 551
   * - ``rb_*``
     - ``core_clk``
     - 640
     - 501
   * - ``ahb_*``
     - ``hclk`` (2,500 ps, 75 ps uncertainty)
     - 1,000
     - 1,425
   * - ``scan_*`` in shift mode
     - both, 10,000 ps
     - 4,000 (40%)
     - about 5,900

The ``ch_*`` and ``rr_*`` ports go through a buffer in the 3 um strip straight to a slice pin register. The top keeps 100 ps of their 611 ps for the buffer and wire, so the slice's south pins are constrained with 630 ps outside. The ``dec_*`` registers sit in the crossbar under the north pins, and the ``rb_*`` registers in the east end under the east pins. The raw reset inputs are bounded by ``set_max_delay`` to their synchronisers, within the specification's longest delay of 1,176 ps, and the configuration crossing is bounded the same way. Every such exception has its reason beside it in the constraints.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The setup, hold and clock slew misses left on a routed level are repaired on its routed database by ``make slice-eco`` (``make top-eco`` for the top). The stage works on a copy of the level's ``5_route.odb`` in folders of its own, so the level's build is left as it is. It runs in two rounds. Each round writes a new ``6_1_fill.odb``, from which the flow's final report writes ``6_final.odb`` and the GDS, and the second round starts from the first round's ``6_final.odb``. The second round's folder (``build/umber_slice_eco``) holds the level's final database. The first round's own repair rests on placement estimates for the clock nets that it changes, so the second round repairs what is left with the extracted parasitics of those nets.

A round takes its timing from parasitics that the platform's RCX rules extract from the database. The extraction runs in a session that never writes the database, because it rewrites the wires of every net in its own order and drops the detailed router's patches. On the slice of run r3 it dropped all 49,381 patches, and a detailed route after it counted 1,350,165 violations in its first pass, against 447 on the same database without it. The repair session reads the parasitics once for each corner, before and after the constraints, as sign-off reads them, so that the port budgets count from the mean clock arrival of the routed tree. The routed slice of run r3 then read setup 1.4 ps worse and hold 0.2 ps better than sign-off, and the repair keeps a margin of 5 ps on both (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``). Nets that the repair adds or changes are timed with placement estimates until the next extraction.

A round makes these changes, in order:

1. The fill cells are removed.
2. Where register clock pins exceed the 60 ps slew limit at the slow corner, or clock buffer inputs exceed 250 ps, their leaf's loads are grouped, joining any two within 10 um. Each group holding such a pin gets a copy of the leaf's buffer at its centre, driven from the leaf's own input, and a leaf left without loads is removed.
3. Setup is repaired without removing buffers, then hold. The registers moved to a copied buffer are clocked by placement estimates until the route, so their hold is repaired with 30 ps more margin (``ECO_COPY_HOLD_EXTRA``), and at the top the rebuild engine's ``rbm_row`` registers get 25 ps more (``TOP_HOLD_EXTRA``). An endpoint that the hold repair leaves short gets a ``BUFx2`` ahead of its pin.
4. New and resized cells are placed with every other cell locked.
5. A net loses its wires when its connections changed or one of its cells was added, moved or given a master of another layout. A swap between threshold voltages keeps the layout, so the net keeps its wires.
6. The nets without wires are routed globally and in detail. The detailed router leaves the routed nets alone in its first three passes and then clears the violations that it finds, which reroutes a few hundred of them. A round with nothing to route skips both routers.
7. The fill cells are placed again.
8. In the slice's second round and the top's slew rounds, the routed database is extracted again and repaired by threshold voltage alone, which keeps every wire. Cells of setup paths under the margin take their SLVT twin. Cells of hold paths under the margin that have 20 ps of setup to spare take the next slower threshold voltage (SLVT to LVT, LVT to RVT). A swap that breaks the other check, or a slew limit, is taken back. Drivers of pins over the slew limit then take their SLVT twin.

On the slice of run r3 the stage ran in about 2 hours 40 minutes on 4 threads, most of it in detailed routing. Its result passes sign-off's timing checks, with the figures below. The margins left are small, because the nets that the second round changed are timed with placement estimates until the final extraction.

.. list-table:: Slice of run r3, sign-off timing before and after the stage
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at SS (ps)
     - -28.7
     - 2.1
   * - Hold at FF (ps)
     - -7.5
     - 0.6
   * - Worst clock pin slew at TT (ps, limit 60)
     - 133.9
     - 43.1
   * - Worst port register skew at SS (ps, limit 58.8)
     - 62.1
     - 34.7

.. list-table:: Slice of run r3, changes by round
   :header-rows: 1

   * - Round
     - Cells added
     - Cells resized
     - Nets routed
     - Other nets rerouted
     - Detailed-route violations by pass
   * - First
     - 3 clock buffers, 56 hold buffers
     - 73 (46 by threshold voltage)
     - 173
     - 296
     - 810, 478, 451, 7, 1, 1, 0
   * - Second
     - 124 hold buffers
     - 15 (9 by threshold voltage)
     - 262
     - 232
     - 488, 221, 212, 8, 0

Clocks
------

``core_clk`` enters on the west edge and is carried unloaded along the band to the die centre (x = 301.5 um), through a buffer every 60 um. There it splits into a west arm and an east arm of equal delay, which are the levels of the tree builder's H-tree from the centre. The tree builder reads each slice's own insertion delay from the slice's timing view and balances it with the top's registers. SRAM clock pins, at both levels, are taken off the clock net before the tree is built, because the tree builder would otherwise give them a tree of their own. Afterwards each SRAM clock pin is driven by a buffer beside it, whose input is joined to the tree above the nearest register leaf, at the first level that clocks the SRAM at least 45 ps and at most 90 ps ahead of the mean register arrival at FF. An SRAM input needs 50 ps of hold at every corner, and the lead meets most of it without hold buffers. It costs the SRAM's write paths about twice the lead in setup at SS, which they have to spare, and its read paths gain the same. The registers behind a clock gate hang on a subtree of their own, which the tree builder balances against the free registers only coarsely. A gate whose registers arrive more than 15 ps before the free registers' mean at SS gets delay buffers ahead of its clock pin. Each slice's arm is delayed at its clock pin to the latest arm. The taps of the arms feed the four slice clock pins, the crossbar, arbiter and ``dec_*`` registers at the centre, the ``rb_*`` registers and rebuild engine at the east end, and the core side of the crossing at the west end, all at the same insertion delay. A slice's registers see the top's delay to its clock pin plus the slice's own insertion delay. The top's tree is balanced to that sum, so the top's registers arrive with the slices' registers, which only flat timing across both levels shows. The top's port registers must lie within the sign-off window around the mean arrival at every corner. A trunk tapped along its length would put the east end about 105 ps late against the centre, outside that window.

``hclk`` enters on the west edge and stays in the west end, where the AHB-Lite unit is its only load. In shift mode both clocks run at 100 MHz through the same trees. Clock gates are ICG cells behind one wrapper, with the test enable on ``scan_en``.

Power
-----

A slice builds its grid on M1 to M6, with followpin rails on M1 and M2, straps on M5 and M6, and its supply pins on M6 across the whole slice. The M5 straps end at the core, so that the wires from the pins in the core margin keep their spacing, and the M6 straps run to the edge as the supply pins. The top routes signals to M7 and builds its mesh on M8 and M9, which carry no signals. M7 straps join the mesh to every slice's M6 pins, and through M6 and M5 to the top's own rails and to the M4 supply bars of the accumulators. In the band the top's M5 and M6 straps are kept sparse, because M4 and M6 there carry the band's wires. Supplies are fed at the bumps, and are given to sign-off as source points on the M9 straps under each bump. Until the chip team gives bump positions, a regular bump grid of 50 um pitch is assumed.

.. list-table:: The top's grid (per net; x and y from the die's lower left corner)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - VSS, VDD straps (um)
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - on the row edges
   * - M5
     - vertical
     - 0.12
     - 5.4
     -
   * - M6
     - horizontal
     - 0.288
     - 5.4
     -
   * - M7
     - vertical
     - 0.544
     - 10.8
     -
   * - M8
     - horizontal
     - 2.0
     - 5.0
     - y = 2.6 to 4.6 and 5.0 to 7.0, repeated
   * - M9
     - vertical
     - 2.0
     - 5.4
     - x = 2.88 to 4.88 and 5.28 to 7.28, repeated

The specification's static IR drop limit of 3% of the rail is shared out between the levels, because their drops add. At the typical corner's 0.7 V that is 21 mV in all.

========  =======  ========
Level     Share    Drop
========  =======  ========
Slice     0.8%     5.6 mV
Top       2.2%     15.4 mV
========  =======  ========

The slice's share is small because its M5 and M6 straps compete with its routing, while the top's M8 and M9 carry no signals and can be widened.

.. list-table:: SRAM power for IR analysis (the specification's figures)
   :header-rows: 1

   * - SRAM
     - Each (mW)
     - Per slice (mW)
     - Top (mW)
   * - ``fakeram_256x128``
     - 4
     - 16
     - 8
   * - ``fakeram7_128x64``
     - 1.5
     - 1.5
     -
   * - ``fakeram7_64x28``
     - 0.6
     - 0.6
     -
   * - Total
     -
     - 18.1
     - 8

The SRAMs draw 80.4 mW in the whole block, 26 mA per slice at 0.7 V. Cell power comes from the workload run's activity on the final netlist.

Sizing the top's grid
~~~~~~~~~~~~~~~~~~~~~

The top's grid is sized from the current that each region draws, taken from run r3's sign-off power at the typical corner. The slices draw almost all of it.

.. list-table:: Current on each rail by region (run r3, 0.7 V)
   :header-rows: 1

   * - Region
     - Area (um²)
     - Current (mA)
     - Density (A/mm²)
   * - Slice, each
     - 13,997
     - 56.8
     - 4.1
   * - Accumulator, each
     - 1,404
     - 9.2
     - 6.6
   * - North band
     - about 18,800
     - 14.8
     - 0.8, and 5.3 in the crossbar's north rows
   * - Rest of the top
     - about 9,700
     - 2.6
     - 0.3
   * - Whole die
     - 87,277
     - 263
     - 3.0

Each rail has 18 bumps in rows at y = 14.8, 64.8 and 114.8 um, about 100 um apart along a row and offset by half that from row to row. A bump over a slice therefore feeds about 100 x 50 um, 20.3 mA. The mesh spreads that current like a sheet whose resistance for one net is ρ p / w, where ρ is 0.401 Ω per square on M7 to M9 (as sign-off reads them), p the pitch of the net's straps and w their width. M8 carries the current across and M9 and M7 along the strip, and the sheet is taken at the geometric mean R of the two directions. A bump that feeds a round cell of radius r_c with an even load from a feed point of radius r_0 then has its worst drop at the cell's rim:

.. math::

   \Delta V = \frac{I R}{2 \pi} \left( \ln \frac{r_c}{r_0} - \frac{1}{2} \right)

With r_c = √(5,000 um² / π) = 40 um and r_0 = 1 um for a 1.6 um feed point, the bracket is 3.19. The mesh is given two thirds of the top's 15.4 mV, 10 mV, and the feed points, M7, the via stacks and the rails share the rest. R may then be at most 10 mV x 2π / (20.3 mA x 3.19) = 0.97 Ω. A strap on M8 or M9 is at most 2 um wide (rules M8.W.5 and M9.W.5), so p may be about 5 um at most, with M7's help along the strip. M8 pairs every 5.0 um give 1.00 Ω across, and M9 pairs every 5.4 um give 1.08 Ω along, 0.95 Ω together with M7 (7.96 Ω). R is then 0.98 Ω and the mesh's drop 10.1 mV, on its allotment. The grid of run r3 had 1.6 um straps every 10.8 um on both layers, 2.71 Ω across and 2.02 Ω along, so R was 2.34 Ω and the same formula gives 24 mV. Sign-off found 19 to 22 mV at the slices' centres.

The M8 pairs repeat every 5.0 um rather than 5.4 um, so that each bump row falls between a VSS and a VDD strap, 0.2 um from each, and a bump's current reaches M8 inside its feed point. The M9 pairs put every feed point of sign-off's bump table on a strap of its own net. Those points were set for the earlier pitch of 10.8 um and name one or two straps under each 16 um bump, where three straps of each net now lie, so the analysis feeds each bump through fewer straps than a bump would reach. In run r3 the VDD feed points of the middle row stood 4.5 um from the nearest VDD strap on M8. The east end's only VDD bump (x = 567.68 um) drove 12.9 mA along that length of one M9 strap, about 1 Ω, and the whole east end lost 20 to 28 mV on VDD.

From M7 down, the current densities are small enough for the straps that the routing allows. A slice's 56.8 mA reaches its M6 pins through 300 V6 arrays of each net (0.3 mV), and each M7 strap carries about 0.2 mA between M8 straps (0.1 mV). An accumulator's 9.2 mA passes from its M4 bars into the three M5 straps of each net that cross it, through 48 V5 pairs of cuts to M6 (1.1 mV) and 16 to 32 V6 arrays to M7 (under 1 mV). In the band, where the load is densest, a rail carries its row's current at most 2.7 um to a via stack, a fraction of a millivolt.

Every rail of the top needs a via stack at each M5 strap of its net that crosses it. pdngen drops a stack that stands within about 0.3 um of another grid's halo, so the halo of the slices' grid ends 0.4 um short of the band's first rail above each slice and of the port strip's last rail below it. In run r3 that halo reached 3.186 um above and 1.08 um below each slice. The band's first two rails (y = 114.21 and 114.48 um) and the port strip's top three (y = 1.89 to 2.43 um) then had no stack across any slice, and drew their current along about 65 um of M1 and M2 (28 Ω/um together) from the channels on either side. At the band's centre sign-off found 150 mV on VSS, whose first rail serves two rows, and 78 mV on VDD. The port strip lost 55 mV.

The drop was analysed with OpenROAD's ``analyze_power_grid``, with sign-off's source points and layer resistances (M8 and M9 at 0.401 Ω per square) and with run r3's power for each instance. On the present floorplan the database is the top after its clock tree, where instances that run r3 does not have draw nothing (0.5 mW of 184 mW). These figures are estimates, and the sign-off ``ir`` check on a routed database is the measure.

.. list-table:: Worst static drop at the top (OpenROAD, run r3's instance power)
   :header-rows: 1

   * - Database
     - Grid
     - VDD
     - VSS
   * - Run r3, routed
     - run r3's
     - 78.4 mV (11.20%)
     - 149.7 mV (21.39%)
   * - Run r3, routed
     - present
     - 11.4 mV (1.64%)
     - 9.5 mV (1.35%)
   * - Present floorplan, clock tree built
     - run r3's
     - 110.6 mV (15.79%)
     - 170.7 mV (24.39%)
   * - Present floorplan, clock tree built
     - present
     - 10.1 mV (1.44%)
     - 9.2 mV (1.31%)

The first row equals sign-off's ``ir`` figures for run r3. With the present grid the worst cells lie at accumulator 1 and in the column beside it, and the slices' centres follow within 2 mV, where the mesh's drop dominates.

Scan
----

Every flip-flop is a scan flip-flop (full scan). There are eight chains on ``core_clk`` and one on ``hclk``. The core chains run from ``scan_in`` on the west edge through the top's west end, slice 0, slice 1, slice 3 and slice 2, and back along the band to ``scan_out``. Each slice contains eight chain segments, entered on its west edge and left on its east edge, so neighbouring slices chain across their channel (0 to 1, and 3 to 2 once mirrored). The ``hclk`` chain stays in the AHB-Lite unit. No chain ends on the first stage of a synchroniser.

With a quarter of the cells being flip-flops (the area plan's assumption), a slice holds about 5,500 and the top's core domain about 4,000, so each core chain is about 3,300 flip-flops long and shifts in about 33 us at 100 MHz (plan).

In shift mode ``scan_en`` and ``test_mode`` are 1. ``scan_en`` enables every clock gate and ``test_mode`` bypasses the reset synchronisers, so the internal resets are controlled from the reset ports.

Reset
-----

ASAP7 scan flip-flops have no asynchronous reset, so every reset inside the design is synchronous and the raw reset inputs reach only their synchronisers. Both clocks must run while their resets are asserted.

``core_rst_n`` is synchronised at the west end by two flip-flops, stretched so that the internal reset lasts at least 16 ``core_clk`` cycles, and sent through a pipeline of the same depth to every slice and top unit, so that all of them leave reset in the same cycle. Its depth fits the ports' bound in the Resets section of the interface document. ``hresetn`` is synchronised in the AHB-Lite unit and stretched to at least 5 ``hclk`` cycles. The stretches bring the configuration handshake to rest on both sides before either domain leaves reset, so a reset of one domain alone leaves the other running undisturbed. A fabric reset drops every transfer in flight, one held from an earlier reset included. A core-domain access is passed to the core two ``hclk`` edges after its write data is taken, the synchroniser's depth, so that a reset which had begun by that edge reaches the unit first and drops it. No data that a master drove while being reset is written.

Every register starts at an arbitrary value at power-up, and the outputs are undefined until the reset reaches them. The slices' assertions therefore start only once the slice's reset input has been low for 16 cycles in a row, the internal reset's minimum, because a shorter low before the first reset comes from the power-up values of the reset pipeline.

Every clock-gate enable is forced on while its domain's reset is asserted, so that a gated register (such as an age counter gated by the tick) always sees its reset.

Verification
------------

The testbench is self-checking and written from this specification and the interface document. Its twelve runs are selected by plusargs. The channel models return each plane when its read completes, out of command order, as a channel controller does, in every run but ``+test=status_edge,credit_edge``. The reference model checks the data and tag of every codeword at the decoder ports and on ``rb_*``. Where the specification gives no bound on a wait, the run prints the longest wait as a figure and fails only at a limit of its own. The reference model holds every reread and multi-sense command to the cyclic order of entry numbers, starting after the entry commanded last. Every run ends with the traffic drained, and then every channel must hold a credit while ``ENABLE`` is set, and the in-use bits of each slice's context records must add up to its ``ENTRIES_IN_USE``.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Checks
   * - ``+test=workload``
     - Sustained traffic on all channels. It prints ``FIGURE soft_codeword_cycles`` (at most 432) and ``FIGURE port_turnaround_cycles``, gives the activity for power, and checks that back-to-back codewords of one slice leave no idle link cycle. One channel of each slice streams at a time while the other three hold unused credits, and its ``ch_ready`` must stay high after the fourth data word.
   * - ``+test=hard``
     - Host reads decoded at the hard ports. Four hard codewords staged on slice 3 while other slices hold every hard port must leave in round-robin order of their plane buffers, which their context records give.
   * - ``+test=reread``
     - Rereads with the step count and the retry table's offsets. Sixteen failed statuses of slice 3 released one at a time, so that entries fall due while others wait for buffers. Four rereads on one channel while it holds ``rr_ready`` low and no credit is left to take a buffer, so that the fourth command waits at the reread generator. A host read of die 9 that completes ahead of an outstanding reread of die 3 on the same channel.
   * - ``+test=soft``
     - Multi-sense reads and soft codewords at ports 4 and 5. A reread and a multi-sense read while every lane of the slice holds an unused credit. Multi-sense reads under steady host reads on every channel of a slice, each to be issued within 12,000 cycles (``FIGURE sense_wait_under_traffic_cycles``).
   * - ``+test=rebuild``
     - Die-parity rebuild. The rebuilt codeword equals the XOR of the stripe members, at the hard port and on ``rb_*``. Member reads on a slice under steady host reads while the other slices hold unused credits (``FIGURE member_wait_under_traffic_cycles``).
   * - ``+test=backpressure``
     - Ready dropped at every port, with no beat lost or repeated.
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic and during an AHB write, then traffic and an access from the first cycle after it ends.
   * - ``+test=sense_stall,ahb_reset``
     - First, on slice 0 with one reread step, channel 0 holds ``rr_ready`` low while four of its codewords fail their hard decode, so that three rereads wait at the reread generator and a fourth in the command register, and a codeword of channel 2 fails its reread, so that its multi-sense read is next with triple 0 free. Lanes 1 to 3 must then be given at least three credits each in 6,000 cycles, and once channel 0 takes its commands every codeword of the case must retire, channel 0's after one reread and channel 2's after its soft decode. Then AHB reset alone during traffic, then an access in the first cycle after it ends. Sixteen resets of three to six ``hclk`` cycles, from the interface's minimum up, cut a context or retry read of a busy slice, the last four right after its address phase so that the request falls while the slice answers, and the retry read or write in the first cycle after each must return its own data or read back. ``ahb_hreadyout`` is held to the interface's bound during every reset. Two last pairs of resets, one over a write and one over a read, begin the second reset while the transfer taken in the first cycle after the first reset is held. The held transfer must have no effect, although the master drives other write data during and after the second reset, and the read in the first cycle after it must get its own data.
   * - ``+test=ahb``
     - Registers, tables and ERROR responses.
   * - ``+test=soft_busy``
     - Soft ports held busy while hard codewords wait, and two soft codewords in flight with hard traffic on the other channels.
   * - ``+test=table_full``
     - Every entry taken, then reread data returned behind held host reads.
   * - ``+test=status_edge,credit_edge``
     - Stray statuses and statuses that meet in one cycle. Then, on slice 0 with every entry in use and lane 0 without a credit, a host header taken from 12 cycles before the ``ch_admit`` pulse to 3 cycles after it, one cycle apart near it, followed by a plane sent against the credit. A header taken at or before the pulse's edge must be discarded and counted in ``HOST_DROPPED``, and the plane after it must carry the freed entry's tag. Each test also runs alone.

The sequencer's state-update pipeline and the tag lifecycle (dispatch, status by tag, reread, rebuild, retire) are model-checked in Murphi, as described in the Umber-RRS sequencer document. ``make model`` runs the message model and the pipeline model outside CI.

Sign-off is the installed ``signoff`` command, configured for four levels: ``umber_slice-base``, ``umber_slice-final``, ``umber_rrs-base`` and ``umber_rrs-final``. The design is signed off when one run from a clean checkout gives SIGNOFF PASS at every level and the project's own checks below pass. CI runs the lock, design and bench checks, the flow through global placement of the slice, and the early check of every level.

.. list-table:: Project checks
   :header-rows: 1

   * - Check
     - What it holds
   * - Scan shift simulation
     - A pattern shifted through every chain of the netlist arrives intact.
   * - Four-state reset simulation
     - With every register unknown at start, no control output is unknown after reset (Icarus).
   * - Flat timing
     - Both levels read flat with their parasitics, for setup, hold, and insertion delay and skew across the slice boundary.
   * - Floorplan check
     - Utilization, channel width, keep-outs, pin sides, macro orientation, chains, routing layers and SLVT share of the placed design and the flow's settings.
   * - Revision comparison
     - Outline, pins and macro placement identical in the base and final revisions at both levels.

Final revision
--------------

The final revision adds deadline-aware escalation. Every tracked codeword has a 4-bit age, which a shared tick advances. A codeword whose age expires leaves the escalation order and goes straight to a die-parity rebuild, and the work of that rebuild is carried by an urgent class in the dispatch arbiter. With the tick stopped, which is its state after reset, the final revision behaves as the base revision would with 96 entries. Its outline, partition shapes, pins and macro placement are those of the base revision. The Umber-RRS interface document gives its register, pins and outcomes, and the Umber-RRS sequencer document the entry rules.

Selecting the revision
~~~~~~~~~~~~~~~~~~~~~~

The revision is chosen by the macro ``UMBER_FINAL``, which the final levels (``umber_slice-final`` and ``umber_rrs-final``) define for synthesis, simulation and the testbench. A macro leaves the base revision's source text, once preprocessed, exactly as it was, which a parameter tested inside the base logic would not. The base revision's RTL is not edited. Where the final revision replaces a line, the base line stays as it is in the ``else`` branch of an ``ifdef UMBER_FINAL`` block, and logic that stands alone, such as the tick generator, is a module of its own. A change that lands final RTL must leave the base revision's synthesized netlist, written without attributes, identical to that of its parent commit. The revision comparison among the project checks holds this beside the outline, pins and macro placement.

Under the macro ``ID`` reads revision 2 and the package's ``CODEWORDS_PER_SLICE`` is 96 (see Area below). The final revision's four slice pins (``age_tick``, ``dsp_req_urgent``, ``rbq_urgent`` and ``rbm_urgent``) exist in both revisions, and the base revision drives the outputs to 0 and leaves the inputs unread.

Ageing
~~~~~~

The configuration unit holds ``TICK_PERIOD`` (``AGE_TICK`` bits [23:0], reset 0) and a counter that pulses ``age_tick`` every ``TICK_PERIOD`` core cycles. One register drives the ``age_tick`` pin of all four slices, so they tick in the same cycle. A period of 0 stops the tick. A write restarts the count, so the first tick at a new period comes a whole period after the write, and ages are not changed by it. The largest period is 19.7 ms.

In a slice each entry keeps its age in four flip-flops, and one step unit, shared by the twelve entry groups, advances them. A tick marks every group pending. When the scanner shows a group, which it does every 12 cycles, the step unit writes back that group's eight ages: 0 for a ``FREE`` or ``CREDIT`` entry, one more for any other entry when the group is pending and its age is below 14, and the age unchanged otherwise. The age counts ticks from the host record on and stops at 14, which marks the codeword as expired, and 15 marks an expired codeword that has been handed to the rebuild engine.

A group therefore applies a tick up to 11 cycles after it, and ticks less than a scanner pass apart count once. A tick that a group has not yet applied also counts for an entry whose host record comes before that visit. A codeword expires at the visit that applies the 13th or 14th tick after its host record, which is between 13 tick periods less 10 cycles and 14 tick periods plus 11 cycles after it, or 256 to 276 ms at the largest period. With a period of 12 cycles or less every visit advances its group, and a codeword expires 157 to 168 cycles after its host record.

``FREE`` and ``CREDIT`` entries do not age, so an idle slice lets ticks pass, and a codeword that arrives later starts from 0. The pending marks and the slice's pin register for ``age_tick`` run on the free clock, and a group's clock gate opens at every visit, so no tick is lost to clock gating. A core reset frees every entry, clears the pending marks and sets ``TICK_PERIOD`` to 0. A fabric reset leaves it.

Expiry
~~~~~~

An expired codeword is always rebuilt, and exactly once. It gets no further reread or multi-sense command, and its rebuild is requested at the rebuild slot's next turn, whatever step it had reached. Work already in flight is allowed to finish, because a command that a channel controller has accepted cannot be recalled and a granted stream holds its port:

* A read in flight completes. Its planes are staged and dispatched as usual, with the codeword's tag.
* A codeword already staged, requested or granted is sent whole.
* The status of such a dispatch is late. It frees the entry and moves nothing else.

The entry is held until its late status, so that no plane or status of the old codeword can meet a new one. An expired entry with no read, staged plane or dispatch left when its request is loaded is freed when the engine accepts the request, as in the base revision. A status that an expired codeword gets before its rebuild is requested leads to the rebuild, even when decoding succeeded. The decoder pool may then deliver a codeword that the block also rebuilds, and both carry its tag.

Urgent class
~~~~~~~~~~~~

The slice marks a rebuild request urgent (``rbq_urgent``) when its entry has expired by the cycle in which the request is loaded onto ``rbq_*``, counting that cycle's step. A request that waited in the slice for ``rbq_*`` while its codeword expired is therefore urgent. The rebuild engine keeps the mark for the rebuild and sends it with the member order (``rbm_urgent``), and it is the urgent bit of the engine's own request for a hard port. A slice's member request carries ``dsp_req_urgent`` while it belongs to an urgent order. The engine still takes rebuild requests in round-robin order of slices. Each slice offers one request at a time, so a request on ``rbq_*`` waits for at most four rebuilds, the one running and one from each other slice, urgent or not. Preferring urgent requests there would need a rule of its own against starving normal ones.

In the arbiter a source is an urgent candidate when its urgent class is live (the member class for a slice, the hard class for the engine), its urgent bit is set and it has fewer than two streams outstanding. When there is an urgent candidate, the grant goes to the first one in round-robin order after the last urgent grant, for its urgent class. Otherwise the base revision's rule applies unchanged. The urgent class has a pointer of its own, so urgent grants leave the order of normal requests as it was.

The two classes share the destinations as follows. Member streams go only to the rebuild engine, and every member stream in flight belongs to the engine's current rebuild, so urgent and normal member requests never wait for that destination together. An urgent member stream goes ahead of its own slice's soft and hard codewords. The engine's urgent rebuilt codeword takes the next idle hard port before any slice's waiting hard codeword. No busy port is ever taken back, and the soft ports carry no urgent traffic.

Normal requests cannot starve. An urgent rebuild makes at most 16 urgent grants, its 15 member streams and the rebuilt codeword. The engine takes one member beat a cycle with a two-cycle pause after each member, and orders the next rebuild only after the status of the rebuilt codeword has returned, so two urgent rebuilds start their member streams at least 15 x 146 - 2 + 144 = 2,332 cycles apart. Against the base revision, each urgent rebuild that overlaps a normal request's wait adds at most:

* 16 grant cycles, one for each urgent grant, because the normal pointer does not move.
* 576 cycles on the request's own slice link, for at most four member streams of 144 beats ahead of it.
* For a hard codeword, the time that one hard port spends on the rebuilt codeword, 144 beats and the decoder's stalls. The other three hard ports stay with normal traffic.

Arbiter loop
~~~~~~~~~~~~

The arbiter's loop runs from its grant registers and the slices' request registers through the live mask, the class choice and the round robin to the grant registers, the round-robin pointer, the stream counts and the port-busy mask. Its longest path in run r3's routed top ran from a grant register (``grant_q[10]``) to the busy mask (``busy[5]``) through 8 gates and 2 buffers. The figures below are from the top's sign-off timing at SS with sign-off parasitics, whose constraints put the 5% late and early derates on every cell and wire. The path was also read again from the same database and parasitics, once with the derates and once with them set to 1. With the derates, data arrived 951 ps after the launching register's clock edge, against 1,069 ps allowed by the 1,176 ps period, the 35 ps uncertainty, the register's setup and the clock skew between the two registers, a slack of +118 ps. The ten cells after the register took 25 to 150 ps each, 85 ps on average. Without the derates the slack was +181 ps, so the figures that the plan uses already carry the derate (design review finding 18).

.. list-table:: Arbiter loop at SS with the 5% derate (run r3 measured, final revision planned)
   :header-rows: 1

   * - Path
     - Base, run r3
     - Final, plan
   * - Grant register to busy mask
     - 8 gates, 2 buffers, +118 ps
     - 9 gates, 2 buffers, about +33 ps
   * - Slice 3 request pin to busy mask
     - +211 ps
     - about +126 ps
   * - Grant register to grant register
     - +182 ps
     - about +97 ps
   * - Grant register to stream count
     - +256 ps
     - about +171 ps
   * - Grant register to round-robin pointer
     - +285 ps
     - about +200 ps

The urgent round robin works on a candidate vector that is ready one gate after the live mask, and it runs beside the normal one, as does the OR of the urgent candidates, which takes two gates. The final revision's added depth is therefore the select between the two round robins' picks, one gate on every path through the pick, taken at the path's derated average of 85 ps. The plan keeps the loop in one cycle with about 33 ps of slack. The final top's placed and sign-off timing are read with the same derates. If placed timing misses, the loop's gates are the first to take SLVT cells, of which the top used 8.6% in run r3 against the limit of 25%.

Area
~~~~

Nearly all of the final revision's logic is in the slice. The top adds the tick generator, the ``AGE_TICK`` register, the urgent round robin and the engine's urgent bit, about 300 cells or 47 um², which move its utilization from 13.5% in run r3 to about 13.7%. That is within the 14.4% that the outline allows the top with 8% more cells than in run r2.

The slice's age logic was first sized by a trial synthesis for 112 entries, mapped for area to the kit's RVT cells by Yosys and ABC outside the flow. With the step, the status and the load decisions in every entry it took 3,769 cells and 430 um², and with the decisions made once for the entry concerned 2,798 cells and 362 um², of which 448 flip-flops are 163 um². Scaled as the base slice grew from synthesis to routing in run r3 (3,861 / 2,768 um², 1.39), that logic would bring the slice to 59.3% with 112 entries and 55.1% with 96 (design review finding 16). The final revision therefore has 96 entries and a smaller age logic, in which each entry keeps only its four flip-flops and their write and one step unit serves all the groups, as the Umber-RRS sequencer document specifies. Its area is estimated below from the kit's cell areas, with every flip-flop a scan flip-flop (``SDFHx1``).

.. list-table:: Age logic of the final revision at 96 entries (estimate)
   :header-rows: 1

   * - Part
     - Cells
     - Area (um²)
   * - For each entry, four flip-flops, four ``AO221x1`` for their write, the enable of the handed mark and the decode of 14
     - 960
     - 212.6
   * - Read of a group's ages for the step unit (32 bits, 12:1)
     - 160
     - 25.7
   * - Step unit for the eight entries of a group
     - 96
     - 8.8
   * - Pending marks of the twelve groups
     - 40
     - 6.2
   * - The status's and the load's reads of the expiry decode and the low age bit
     - 130
     - 19.8
   * - Slots, urgent bits and the tick's pin register
     - 190
     - 25.0
   * - Total, synthesized
     - 1,576
     - 298.1

.. list-table:: Slice area at 96 entries (plan, on run r3's routed slice)
   :header-rows: 1

   * - Figure
     - Base, run r3, 112 entries
     - Base, 96 entries
     - Final, 96 entries
   * - Standard cells
     - 27,245
     - about 25,240
     - about 27,160
   * - Cell area (um²)
     - 3,861
     - about 3,621
     - about 4,037
   * - Utilization of 7,421 um²
     - 52.0%
     - 48.8%
     - 54.4%

The base column for 96 entries removes the synthesized difference between 112 and 96 entries (1,642 cells, 172 um²), scaled by run r3's ratios of routed to synthesized cells (1.22) and area (1.39). The final column adds the age logic scaled by the same ratios, flip-flops included, and stays 45 um² (0.6 points) under the 55% limit. With the flip-flops left unscaled it would be at 53.6%. The base slice is being routed again with fewer hold buffers. That figure is not used here, and whatever it saves adds to the margin once it is measured. The context table stays a ``fakeram7_128x64``, so the outline and macro placement do not depend on the entry count, and the base revision keeps 112 entries.

The figure that counts is measured, first from the flow's own synthesis of the final RTL, then by the floorplan check on the final slice's first placement and on its routed database in the run record. The flow's synthesis of the final slice, before scan, must stay at or below 2,926 um² of standard cells, the 4,082 um² allowed at 55% divided by run r3's ratio of 1.39. If it is above, the age flip-flops are written only at their group's visits before the slice is placed. Each group's ages then have a clock gate of their own and take the step unit's values directly. The step unit also writes the handed mark, at the entry's next visit, and until then the load keeps the entry's number. A status for that entry is late in that time, the rebuild slot passes it over, and the next rebuild request waits for the mark. This removes the four write gates and the enable of every entry, about 58 um² synthesized and 80 um² routed (1.1 points) after the gates and the number register are paid for, at the cost of up to 12 cycles before each rebuild request. It changes the pipeline, so it goes into the ageing model before its RTL is written. A routed figure above 55% after that is a miss of the specification's target and is listed as pending with its figure.

Verification
~~~~~~~~~~~~

The final levels run the testbench's twelve runs built with ``UMBER_FINAL``. Every run first does what it does in the base revision, with the tick stopped, and must pass unchanged. The final revision's scenarios below are added to the runs named, after their base part, since the testbench has no room for a thirteenth run. The testbench and the reference model take the entry count from the package's ``CODEWORDS_PER_SLICE`` and keep none of their own, so on the final levels they fill, read and count 96 entries. The reference model predicts each tick from the ``AGE_TICK`` write and each expiry from the header's acceptance. It checks an outcome that depends on the tick's phase only when the events that decide it lie more than 48 cycles from the predicted tick, which covers the configuration crossing and the up to 11 cycles before a slice's scanner applies the tick to the entry's group.

.. list-table:: Final revision scenarios
   :header-rows: 1

   * - Run
     - Scenario and checks
   * - ``+test=rebuild``
     - Late status in the load cycle (the ageing model's first finding). Slice 0 holds two rebuild requests, of entries B and C, one on ``rbq_*`` and one behind it, while the engine runs a rebuild for slice 1. Entry A of slice 0 expires while its hard codeword is at a decoder (tick period 64, so that the codeword has left first), and its status is withheld, so its urgent request waits behind C. The testbench returns the status of the engine's rebuilt codeword at cycle T, which ends that rebuild, and A's failed status at T + d. The scenario is repeated for every d from 0 to 24. In each, A's codeword must be rebuilt exactly once (one member order and one codeword on ``rb_*`` with A's tag), A's status must be taken, no command may follow for A, and ``ENTRIES_IN_USE`` of slice 0 must return to its value before A.
   * - ``+test=rebuild``
     - Expiry in each state, one codeword each: a host plane staged while the hard ports are held busy, a reread in flight whose plane the channel model holds, a hard codeword at a decoder with its status withheld, a reread due while the slice's command path is stalled by ``rr_ready`` low on another channel, and a rebuild due while the engine is busy. Each is rebuilt exactly once, its staged or returning planes are still sent with its tag and their statuses taken, and no command for it follows its expiry except one answering a failed status taken before it. For the staged host plane, ``ENTRIES_IN_USE`` of its slice is read while the request waits on ``rbq_*`` and again after the engine has accepted it, and must not fall until the late status of the plane's dispatch.
   * - ``+test=rebuild``
     - Urgency decided at the load (design review finding 19). Slice 0's entry A fails its soft decode and waits behind a request of slice 0 on ``rbq_*`` while the engine runs a rebuild for slice 1, and A expires meanwhile. When A's request is taken, its rebuild must be urgent: with the four hard ports held busy and hard codewords waiting in every slice, A's rebuilt codeword (tag ``{4, sequence}``) must be the first to start on the next released hard port.
   * - ``+test=soft``
     - A multi-sense read that waits for a triple (``REREAD_STEPS`` = 0, soft ports held busy) when its codeword expires. No multi-sense command follows for it, the codeword is rebuilt, and host credits return to the held triple.
   * - ``+test=reread``
     - Failed statuses returned at each offset from 64 cycles before to 64 after a codeword's predicted expiring tick, one codeword for each. At most one command follows each status, none follows a status returned more than 48 cycles after the tick, and each codeword is rebuilt exactly once. The same with successful statuses, where a codeword that is retired must not also be rebuilt (the second finding of the ageing model).
   * - ``+test=soft_busy``
     - The four hard ports held busy with hard codewords waiting in every slice, and an urgent rebuild whose members have all arrived. When one port is released, the rebuilt codeword (tag ``{4, sequence}``) must be the next to start on a hard port. The same with a normal rebuild, where a slice may win. With ``TICK_PERIOD`` = 1, so that every codeword expires, hard codewords of host reads must still reach the ports (``FIGURE normal_wait_under_urgent_cycles``).
   * - ``+test=status_edge``
     - Late statuses, successful and failed, taken without a change to ``RETIRED`` or ``SLICE_STRAY``, and ``ENTRIES_IN_USE`` falling at each late status rather than at the acceptance of the rebuild request. Statuses for entries 96 to 111 of each slice are counted in ``SLICE_STRAY``.
   * - ``+test=hard``
     - ``TICK_PERIOD`` changed while codewords age, set to 0 for a while and set again, with each expiry at the tick count that the periods give. 1,000 ticks on an idle slice, then a host read that must not expire before its 13th tick and must have expired 12 cycles after its 14th.
   * - ``+test=core_reset``
     - A core reset with codewords aging. ``AGE_TICK`` then reads 0 and no codeword expires.
   * - ``+test=ahb``
     - ``AGE_TICK`` written and read back, with its bits [31:24] reading 0. ``CONTEXT`` of entry 95 read as a record, and of entry 96 answered with ERROR.
   * - ``+test=table_full``
     - Every slice fills exactly 96 entries, and ``ENTRIES_IN_USE`` reads 96.
   * - ``+test=table_full``
     - A full table ageing short of expiry, twice. All 96 entries of slice 0 hold hard codewords whose statuses are withheld, and they age 10 ticks at a period of 64 cycles, three short of the earliest expiry, with no rebuild allowed to start. One status is released so that the next host read takes a known entry (6), whose codeword fails through to rebuild. A second failing codeword is placed in entry 7, and in entry 2 in the second pass, and its normal rebuild request expires while it waits on ``rbq_*`` behind entry 6's rebuild. Each codeword must be rebuilt exactly once, the expired request stays normal, and ``ENTRIES_IN_USE`` returns to its value before the round.

The state-update pipeline of the final revision is model-checked in Murphi as described in the Umber-RRS sequencer document (``umber_ageing.m``), and ``make model`` runs it with the other two models. The arbiter, the urgent class and the tick generator are covered by the scenarios above and not by a model.
