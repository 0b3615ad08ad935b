Escalation sequencer
====================

The sequencer (``umber_sequencer``) holds the escalation state of every codeword tracked by a slice. It gives host read credits, assigns plane buffers, offers staged codewords to dispatch, moves each codeword on when its decoder status returns, issues reread, multi-sense and stripe member commands, and hands failed codewords to the rebuild engine. Its ports are listed in ``rtl/slice/umber_sequencer.sv``. The slice ports and registers that it serves are specified in the interface document.

Each slice has ``TRACKED_CODEWORDS`` entries, 112 in the base revision and 96 in the final revision (96 to 160 accepted). The state of an entry is held in flops, eight bits an entry, in groups of eight behind one clock gate each. The address, first plane buffer and tag of each codeword are held in the context table, a ``fakeram7_128x64`` (a ``fakeram_256x64`` above 128 entries) behind the project's SRAM wrapper.

Entries
-------

.. list-table:: Entry states
   :header-rows: 1

   * - State
     - Meaning
     - Left by
   * - ``FREE``
     - Not in use.
     - A credit.
   * - ``CREDIT``
     - Held by a credit on one lane, with one plane buffer.
     - The next host header on that lane that ingest marks as sent after the credit.
   * - ``READING``
     - A read is outstanding or its planes are staged. The entry owns one buffer, or a triple for a multi-sense read.
     - ``cand_take`` of its class.
   * - ``OUT``
     - Dispatched; the decoder status is outstanding.
     - The status.
   * - ``WAIT_REREAD``
     - Failed; the next reread is due.
     - Command issue.
   * - ``WAIT_SENSE``
     - Failed after the last reread; the multi-sense read is due.
     - Command issue.
   * - ``WAIT_REBUILD``
     - Failed after the soft decode.
     - Rebuild request issue.
   * - ``REQUEST``
     - The rebuild request is on ``rbq_*``.
     - In the base revision the request's move into the slice's ``rbq_*`` output register, which the slice makes whenever that register is empty and which frees the entry. In the final revision ``rbq_ready``.

Each entry also holds the number of rereads made (four bits) and whether its multi-sense read was made. A failed status moves an entry to ``WAIT_REREAD`` while fewer than ``cfg_steps`` rereads were made and no multi-sense read was made, to ``WAIT_SENSE`` when the multi-sense read is still to come, and to ``WAIT_REBUILD`` after it. ``cfg_steps`` is read when the status is processed, so a change of ``REREAD_STEPS`` applies to every later failure. A successful status frees the entry and increments ``retired_count``.

A status is accepted only for an entry in ``OUT``. Any other status, including one for an entry number at or above ``TRACKED_CODEWORDS``, increments ``stray_count`` and changes nothing. Because ``OUT`` is left only by a status, an entry is never reused before the status of its last dispatch has returned.

Plane buffers
-------------

The sequencer keeps a map of the seven plane buffers. A triple is buffers 0 to 2 or 3 to 5, and buffer 6 holds only hard planes.

.. list-table:: Buffer states
   :header-rows: 1

   * - State
     - Meaning
   * - ``EMPTY``
     - Free.
   * - ``RESERVED``
     - Reserved for a command that the reread generator has not yet accepted.
   * - ``WAITING``
     - A credit, or an accepted command, may fill it.
   * - ``FILLING``
     - Its header was accepted, the plane is being written.
   * - ``FULL``
     - ``plane_done`` has been seen.
   * - ``OFFERED``
     - Presented on ``cand_*``.
   * - ``DRAINING``
     - Taken by dispatch, until ``release_valid``.

A buffer records its owner (the entry number, or ``0xF0`` + lane for a member read), the lane and the plane kind that it expects. A header of lane *l* and kind *k* is accepted into the buffer in ``WAITING`` with the same lane and kind, and for kinds 1 to 5 with the owner equal to header bits [7:0]. A header that matches no buffer, including kinds 6 and 7, is dropped and counted in ``dropped_count``. A header of kinds 1 to 5 that arrives before the reread generator has accepted its command is therefore dropped.

Reservation
~~~~~~~~~~~

Buffers are reserved before data can arrive, at most one reservation a cycle:

* A credit takes one buffer and a free entry, and is given as ``admit[l]`` on a lane with no credit outstanding, while ``cfg_enable`` is set. Lanes are taken in round-robin order. A lane whose header is on ``plane_start_*`` in that cycle is passed over. Each ingest lane marks a host header as credited when ``ch_admit`` was high at an edge before the one that took the header, and only a marked host header matches a credit's buffer. A header takes two to three cycles from the pins to ``plane_start_*``, and ``ch_admit`` leaves one cycle after ``admit``, so without the mark a header sent just before the pulse would take the credit.
* A reread or a member read takes one buffer. A multi-sense read takes a whole free triple, triple 0 before triple 1.
* Single buffers are searched from buffer 6 down to buffer 0.
* A due member read goes first, then the reread or multi-sense read in the command slot. A credit is given only when neither has the buffers it needs, or while the command path is stalled (the issue register is busy, or the command register waits for the reread generator).

Recovery reads go before credits because a lane without a credit asks for one as soon as its plane has started. Under steady host reads a credit given as each buffer drains would leave rereads and member reads waiting without bound. Credits still go on while the command path is stalled, so that a channel slow to take commands does not stop the host reads of the other three.

Two rules keep a held credit from starving the other reads:

* Credits never occupy both triples. A credit may take buffer 6, or a buffer of a triple when the other triple holds no credit. Every lane may hold a credit at once (buffer 6 and one triple), and the other triple always drains.
* While a multi-sense read is next to issue, no credit or reread is reserved in the triple that it will take. That is a free triple, triple 0 first, or when neither is free the triple that holds no credit (triple 0 when neither holds one). Member reads are exempt from this hold and take any empty buffer. Credits are exempt while the command register waits for the reread generator (``cmd_valid`` high and ``cmd_ready`` low). The read cannot be issued then, and every other buffer may belong to the commands of the lane that holds back, so the hold would stop the host reads of every lane. Once that lane takes its command, the hold applies again, and credits given in the triple meanwhile drain with their planes.

The hold covers a free triple too. Without it, a credit given in the cycle in which a triple drains takes one of its buffers, the hold moves to the other triple, and under steady host reads this repeats without end. The testbench's ``workload`` and ``table_full`` runs reach that cycle with the hold on busy triples only. If the triple without a credit changes while the read waits, the hold moves to the triple whose last unused credit has just been taken up. No credit can enter that triple afterwards, so this happens at most once. The hold also moves to a triple that becomes free.

Member reads are exempt because the rebuild engine waits for every member of its order. When they were held as well, a slice read its members one at a time. Each time the held triple drained the hold lapsed, and the next member read, which outranks a multi-sense read, took a buffer of it, so the multi-sense read was never issued.

A member read that is due still goes ahead of the multi-sense read and may take a buffer of the held triple, but only for the current member order. An order asks for at most one read a lane. The engine runs one rebuild at a time and gives the next order only after it has received every member of the last one and the status of its rebuilt codeword has returned. The member reads of one order have therefore left the held triple at least one rebuilt codeword (144 beats) before the next order arrives. Rereads and credits cannot enter that triple, so once the planes that were in it when the hold began have been dispatched and released, the triple is free in such a gap and the multi-sense read takes it.

Credits are given only with a reserved entry and buffer, so a host plane never waits for one. Rereads need one buffer of the draining triple or buffer 6, member reads any empty buffer, and buffers are released by dispatch, which does not depend on the channels. A full entry table therefore never holds back reread or member data (design review finding 8).

Dispatch candidates
~~~~~~~~~~~~~~~~~~~

Each class has one candidate register, loaded when it is empty or taken in that cycle:

.. list-table::
   :header-rows: 1

   * - Class
     - Eligible
     - Order
   * - 0, hard
     - A ``FULL`` buffer of a host read or a reread.
     - Round robin over the buffers.
   * - 1, soft
     - A triple whose three buffers are ``FULL``.
     - The triples alternate.
   * - 2, rebuild member
     - A ``FULL`` member buffer; ``cand_entry`` is ``0xF0`` + lane.
     - Round robin over the buffers.

``cand_take[c]`` moves the candidate's buffers to ``DRAINING`` and its entry to ``OUT``. Each buffer is freed by its own ``release_valid`` and may be reserved again from the next cycle. The next candidate of a class may be presented in the cycle after ``cand_take``.

Tag lifecycle
-------------

The tag of an entry is ``{0, slice_id, entry}``. A codeword moves through the sequencer in this order:

#. A free entry and a buffer are reserved and ``admit[l]`` pulses.
#. The host header on lane *l* is accepted into that buffer. In the next cycle the entry moves to ``READING`` and its context record (row, die, lane, buffer, tag) is written.
#. ``plane_done`` makes the plane a hard candidate. ``cand_take`` makes the entry ``OUT``.
#. The status retires the entry, or queues it for a reread, the multi-sense read or a rebuild request.
#. A reread or multi-sense command is built from the context record, with ``cmd_step`` one more than the rereads already made (zero for the multi-sense read). The record is written back with the new first buffer. The answer planes repeat steps 2 and 3, and a multi-sense read becomes a soft candidate when all three planes are done, whatever their order.
#. A rebuild request carries the lane, die and row of the record on ``rbq_*``. In the base revision the entry is freed when the slice's output register takes the request, which it does whenever it is empty, and the register holds the request until ``rbq_ready``. In the final revision the entry is freed in the cycle in which ``rbq_ready`` is seen.

A member order (``rbm_valid``) marks a member read due on every lane whose ``rbm_skip`` bit is clear. Each is issued as soon as it has a buffer, with ``cmd_entry`` = ``0xF0`` + lane and the order's die and row. Its plane becomes a rebuild-class candidate. An order that arrives while members of the last order are still due is merged with them and replaces the die and row.

State-update pipeline
---------------------

Every table is read as it stands at the start of a cycle. Entry and buffer states are written at the end of the cycle of their event, except for the four writes listed below, which land one cycle later. There are no bypasses. Events that address the same entry in one cycle cannot conflict, because each event requires a different entry state.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Reads
     - Writes
   * - Status (the cycle after ``sts_valid``)
     - Entry state, rereads and multi-sense flag of the entry, ``cfg_steps``
     - Entry state, ``stray_count``, ``retired_count``
   * - Header
     - Buffer map
     - Buffer map, host record register, ``dropped_count``
   * - Host record (header + 1)
     - Host record register
     - Entry state, context table
   * - Scanner
     - Entry table, one group of eight a cycle
     - Spare, command and rebuild slots
   * - Credit
     - Spare slot, buffer map, ``plane_start_*``
     - Buffer map, ``admit``; the entry table one cycle later
   * - Issue
     - Command slot, member orders, buffer map
     - Buffer map, issue register, context table read
   * - Load (issue + 1)
     - Issue register, context table output
     - Command register, context table write-back, entry table
   * - Command accepted
     - ``cmd_valid``, ``cmd_ready``
     - Reserved buffers become ``WAITING`` on the command's lane
   * - Rebuild issue, load (+ 1)
     - Rebuild slot, context table output
     - Context table read, entry table, ``rbq_*``
   * - Candidates, take, release
     - Buffer map
     - Candidate registers, buffer map, entry table

The scanner steps through the entry table one group of eight entries a cycle (14 cycles for 112 entries), so no search covers more than eight entries. The spare slot takes the first ``FREE`` entry of its group and the rebuild slot the first ``WAIT_REBUILD`` entry.

The command slot takes ``WAIT_REREAD`` and ``WAIT_SENSE`` entries in cyclic order of entry number. A pointer (``command_next``) names the entry after the one it took last. The slot loads only in a cycle in which the scanner shows the pointer's group, and takes the first due entry of that group at or after the pointer. When there is none, the pointer moves to the start of the next group, which the scanner shows in the next cycle, so an empty slot follows the scanner. A due entry is therefore taken before any other entry is taken twice. After a command the slot may wait up to 14 cycles for the scanner to come round to the pointer, which is short against a plane of 577 words.

The stalls are:

* A slot loads only when it is empty, and not in the cycle in which the entry table write of its last use lands. Loading it in that cycle would take the same entry again. The command slot also waits for the scanner to reach its pointer.
* ``plane_start_ready`` is low in a load cycle of an entry command, whose write-back holds the context table port.
* A command or rebuild request is not issued while a header is on ``plane_start_*`` or a host record is being written.
* A command is issued only when the command register is free or accepted in that cycle, and no load is in progress. A rebuild request is issued only when ``rbq_*`` is free.

The context table has one port. Its users, in priority order, are the write-back, the host record, a configuration read, a command read and a rebuild read. The SRAM output is valid only in the cycle after a read, and every read is used in exactly that cycle.

A configuration read (``ctx_read_*``) returns word ``address[0]`` of the record of entry ``address[8:1]``, with bit 63 set while the entry is not ``FREE``. An entry number at or above ``TRACKED_CODEWORDS`` reads as zero. ``ctx_read_done`` follows within 12 cycles, because the read waits for at most one write-back and the headers and host records of the four lanes.

The counters are 16 bits and wrap. ``entries_in_use`` counts entries in any state but ``FREE``, including those held by a credit. All four are updated one cycle after their events.

Models
------

Three Murphi models in ``model/`` are checked by ``make model``, which builds each with rumur, compiles it with ``gcc -O2 -mcx16`` and fails on any error, a missed cover or a run longer than five minutes.

.. list-table:: Results
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (2 threads)
   * - ``umber_tags.m``
     - 2 entries, 2 lanes, 7 buffers, 0 or 1 reread step, one port of each class
     - 1,337,420
     - 87 s
   * - ``umber_pipeline.m``
     - 2 entries, 1 lane, one triple, 1 reread step
     - 420,049
     - 107 s
   * - ``umber_ageing.m`` (final revision)
     - 2 entries in one scanner group, 1 lane, one triple, no reread step, no member reads
     - 187,694
     - 180 s

**Tag lifecycle.** ``umber_tags.m`` models credits, host planes, rereads, the multi-sense read, dispatch to one hard, one soft and one rebuild port, status by tag, the rebuild request, member reads and the rebuilt codeword, which shares the hard port. Every message is an atomic rule, and a message that its receiver does not expect is an error. It checks that a buffer has one owner and holds exactly the planes of its entry's read, that a stream leaves with its own entry's tag and planes in order, that escalation follows the stated order, that a dispatch is outstanding exactly while its entry is ``OUT``, and that no entry is freed or reused before its status. The controller may stop sending host reads at any time. A liveness property requires that from every reachable state the table can drain to ``FREE`` and ``CREDIT`` entries with the rebuild engine idle, which covers design review finding 8. Covers show that a full table with host reads held and a waiting multi-sense read is reached, and that a member read fills a buffer of the triple held for a multi-sense read. The model leaves out the valid and ready handshakes, the second and later slices of a stripe, and the scanner. It takes the buffer search order of the RTL and its hold for a waiting multi-sense read, a free triple included, and a reread or multi-sense read is not issued while a member read is due and has a buffer. A second credit rule ignores that hold. The RTL allows that only while the command register waits for the reread generator, and the model, which has no command path, allows it at any time. At two entries the rule reaches no state that the model did not reach without it (1,337,420 states either way), so the exemption rests on the testbench. A credit may be given whenever its buffer rules allow, because the RTL lets credits go on while the command path is stalled, so the model leaves out the priority of recovery reads over credits.

**Pipeline.** ``umber_pipeline.m`` runs one clock cycle a rule, with the entry table, buffer map, slots, issue and load registers, command and rebuild request registers, candidates, credits and the context table with its one-cycle read latency, undefined output after an idle cycle and old-word read during a write. A status may arrive together with any one other input. It checks the properties above cycle by cycle, and that every command and rebuild request carries the row of its own entry from a valid context table read. A member read or the command slot's read that has its buffers goes ahead of a credit while the command path is free, and a credit ignores the hold for a waiting multi-sense read while the command register waits for the reread generator, as in the RTL. That exemption needs three entries (one in the command register, one in the command slot and a spare for the credit), so at two entries it is never taken, in this model or in the ageing model, and the testbench covers it. The model leaves out configuration reads of the context table (with them the run took 290 s), the second triple and buffer 6, the second lane, the round-robin orders, the command slot's entry order (it takes the lowest due entry) and more than two inputs in one cycle. Deadlock is checked in the tag model only.

Neither model checks that a waiting multi-sense read is issued while member orders keep arriving. The liveness property of the tag model only requires that some sequence of events drains the table, and its member orders come only from its own rebuilds. The pipeline model gives a member order in any cycle with no member read outstanding and checks no liveness. The argument for the member exemption under Reservation rests on the rebuild engine's order of events, and the last testbench scenario below covers it.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Finding
     - Counterexample
     - Decision
   * - A credit in the only free triple starves the multi-sense read
     - With four buffers and credits free to take any buffer, two credits and a failed hard decode leave no triple once host reads stop (4,988 states). With seven buffers and two entries it needs a third entry, so the model keeps the rule.
     - Credits never occupy both triples.
   * - A held host header takes a credit given after it was sent
     - A host header without a credit waits out a write-back. A credit is given on its lane in that cycle, and the header then takes it, so the plane sent with that credit is dropped instead.
     - No credit on a lane whose header is on ``plane_start_*``.
   * - A slot reloads the entry it just used
     - With the entry table written one cycle after issue, the command slot reloads the same entry in the load cycle and a second reread follows.
     - A slot does not load in the cycle in which its last use lands.

Other decisions where the interface document is silent:

* The status is registered once inside the sequencer, so it takes effect one cycle after ``sts_valid``.
* A ``plane_done`` for a buffer that is not filling, and a ``release_valid`` for a buffer that is not draining, are ignored.
* Kinds 6 and 7 are dropped and counted.
* The entry table writes of a host record, a credit, a command and a rebuild request land one cycle after their decision, to keep the 128-way decode out of the buffer-map and header paths.

Testbench scenarios
~~~~~~~~~~~~~~~~~~~

Each finding becomes a testbench run. The last run below covers a fault of the member reservation that the testbench found after the models were checked:

#. Two lanes hold credits, host reads stop, and a codeword fails its hard decode with ``REREAD_STEPS`` = 0. The multi-sense read must be issued and the codeword must reach retirement or a rebuild request.
#. A host header without a credit arrives on a lane while its credit is being given and ``plane_start_ready`` is low. It must be dropped and counted in ``HOST_DROPPED``, and the next host plane of that lane must use the credit.
#. A reread is issued while the scanner group of its entry is being read. Exactly one reread command must follow for each failed hard decode, with steps 1, 2, ... in order.
#. Every entry is taken, host reads are held, and reread and member data are returned behind them. The table must drain (design review finding 8).
#. A multi-sense read waits with neither triple free while member orders for every lane keep arriving. The member reads of an order must not wait for one another, and the multi-sense read must be issued and its codeword must reach retirement or a rebuild request.

Final revision
--------------

In the final revision every entry also holds a 4-bit age, which counts ticks of ``age_tick`` from the entry's host record. An entry whose age reaches 14 has expired. It takes no further escalation step, and the rebuild slot hands it to the rebuild engine at its next turn, whatever the entry is doing. Its read and dispatch in flight run to their end, and their status changes nothing but to free the entry. The logic is built only with ``UMBER_FINAL`` defined, and the base revision's logic is the same with or without it.

Age
~~~

.. list-table:: Age values
   :header-rows: 1

   * - Age
     - Meaning
   * - 0 to 13
     - Ticks since the host record.
   * - 14
     - Expired, rebuild not yet requested. A tick leaves it at 14.
   * - 15
     - Expired and handed to the rebuild engine. Only the rebuild load writes it.

``age_tick`` is registered at the slice pin, and the registered tick marks every scanner group pending. One step unit, shared by the groups, works on the group that the scanner shows. It reads the group's eight states and ages and gives each entry's new age: 0 for a ``FREE`` or ``CREDIT`` entry, one more for any other entry when the group is pending and the age is below 14, and the age unchanged otherwise. The group's ages are written with these values at every visit, and its pending mark is cleared. Each entry therefore keeps only its four flip-flops and their write, which takes the step unit's value at its group's visit and 15 at the rebuild load. The load's write wins when both come in one cycle.

With 96 entries the scanner shows each group every 12 cycles. A group applies a tick 0 to 11 cycles after it, and two ticks less than 12 cycles apart count once. A tick that a group has not yet applied also counts for an entry whose host record comes before the visit. An entry therefore expires at the visit that applies the 13th or 14th tick after its host record, between 13 tick periods less 10 cycles and 14 tick periods plus 11 cycles after it. With a period of 12 cycles or less every visit advances its group, and an entry expires at the 14th visit after its host record, 157 to 168 cycles after it.

A credit writes no age. The spare slot takes only an entry that the scanner's visit shows ``FREE``, and that visit writes its age to 0. ``FREE`` and ``CREDIT`` entries do not age, so the count starts with the host record, an idle slice lets ticks pass, and an entry allocated later starts from 0. A group's clock gate opens at every visit, and the pending marks run on the free clock. A core reset frees every entry and clears the pending marks. The age of a ``FREE`` entry is never read, so the age registers have no reset.

The age is held in binary, so that 14 and 15 differ only in the low bit. Each entry decodes an age of 14 or more, and the status and the rebuild load read that decode and the low bit through their own entry multiplexers, since each concerns one entry a cycle. The load takes the step unit's value instead when the scanner shows its entry's group in the same cycle, so it sees the age after that cycle's step. The area that this saves against an age step in every entry is given in the final revision's area plan in the Umber-RRS specification.

Expiry
~~~~~~

.. list-table:: An entry that expires
   :header-rows: 1

   * - State at expiry
     - What follows
   * - ``READING``
     - The read goes on. Its planes are staged, offered and dispatched as usual, and the entry goes to ``OUT``. The rebuild slot takes the entry meanwhile.
   * - ``OUT``
     - The stream goes on and the status is awaited. The rebuild slot takes the entry meanwhile.
   * - ``WAIT_REREAD``, ``WAIT_SENSE``
     - No command is issued. The command slot lets the entry go and the rebuild slot takes it.
   * - ``WAIT_REBUILD``
     - As in the base revision. The request is urgent.
   * - ``REQUEST``
     - Nothing. The request on ``rbq_*`` keeps the urgency it was loaded with.

**Command slot.** The slot takes a ``WAIT_REREAD`` or ``WAIT_SENSE`` entry only if the step unit's new age for it is below 14. It keeps no copy of the age, because its entry's age changes only at its group's visits. When the scanner shows the slot's group and the step unit's new age for the slot's entry is 14, the slot empties without a command, which also ends its hold on a triple. A command is issued on the slot as it stood, so one issued in the cycle of the step that expires its entry still goes out, and the entry then expires in ``READING``.

**Rebuild slot.** The slot takes the first entry of its scanner group that is in ``WAIT_REBUILD``, or whose age is 14 in ``READING``, ``OUT``, ``WAIT_REREAD`` or ``WAIT_SENSE``. It takes the ages as they stood at the start of the cycle rather than the step unit's new ones. A status in the same cycle also reads the old age, so it may retire an ``OUT`` entry that the step would expire, and the slot must not take that entry (the second finding of the ageing model). An entry that the step expires is taken at the next visit. Issue and load are as in the base revision. The load decides urgency: the request is urgent when the entry's age after that cycle's step is 14, however long the slot waited for ``rbq_*`` (design review finding 19). At the load the entry's state, as it stands then, decides the write:

* ``READING`` or ``OUT``: the age becomes 15 and the state is kept. The slot took such an entry expired, so its request is always urgent. The entry is freed by its own late status.
* ``WAIT_REREAD``, ``WAIT_SENSE`` or ``WAIT_REBUILD``: the state becomes ``REQUEST`` as in the base revision, and the age becomes 15 when the request is urgent.

``rbq_urgent`` is loaded with the request. ``rbq_ready`` frees the entry only when it is in ``REQUEST``. A handed entry may already have been freed by its late status and taken by a new codeword, which the acceptance must not touch.

**Status.** A status for an ``OUT`` entry is late when the entry's age is 15, or when the entry's rebuild request loads in the cycle in which the status takes effect. A late status frees the entry and is counted neither as retired nor as stray. A status for an entry of age 14 moves it to ``WAIT_REBUILD``, whether or not decoding succeeded, because an expired codeword is always rebuilt. Other statuses act as in the base revision.

**Member orders.** ``rbm_urgent`` is kept with the order's die and row. ``dsp_req_urgent`` is registered with ``dsp_req`` and is high while ``dsp_req[2]`` is high and the last order was urgent. Every member plane in a slice belongs to the last order, because the engine sends an order only after it has received every member of the one before. Member reads keep their priority over every other read, so an urgent order changes nothing in the reservation.

**Counters.** ``entries_in_use`` falls when an entry is freed: at a successful status, at a late status, and at the acceptance of a request for an entry in ``REQUEST``. ``retired_count`` counts successful statuses of entries that have not expired.

.. list-table:: Stages added or changed in the final revision
   :header-rows: 1

   * - Stage
     - Reads
     - Writes
   * - Tick (registered ``age_tick``)
     -
     - Pending marks of every group
   * - Step (scanner visit)
     - Entry states and ages of one group, its pending mark
     - Ages of the group, its pending mark
   * - Status
     - Entry state, its expiry decode and low age bit, the rebuild load register
     - Entry state
   * - Scanner
     - Entry states and ages of one group, the step unit's new ages
     - Command slot, rebuild slot
   * - Rebuild load
     - Entry state, its expiry decode, the step unit's new age when the scanner shows its group
     - Entry state or age, ``rbq_urgent``
   * - Rebuild request accepted
     - Entry state
     - Entry state

Ageing model
~~~~~~~~~~~~

``umber_ageing.m`` is the pipeline model with the final revision's rules: the age of each entry, the step of its scanner group as an input in any cycle together with the other inputs, the age 0 that the spare slot's visit writes, the command slot's release at the step that expires its entry, the rebuild slot's choice, the load's urgency from the age after that cycle's step, the late status, and the acceptance that frees only an entry in ``REQUEST``. Its two entries form one scanner group, which the scanner shows every cycle. Because the step may come in any cycle, the model covers every delay between a tick and the visit that applies it, merged ticks, and a tick that counts for an entry whose host record came after it. It does not cover two groups that step in different cycles. Its age expires at 1 instead of 14, so the values are 0, 1 (expired) and 2 (handed). That keeps every step the age takes, the advance, the expiry, the saturation and the handed mark, and drops only ticks that change no control.

Beyond the pipeline model's properties it checks that the command slot never holds an expired entry, that no command is issued for an expired or handed entry, that a codeword is requested for rebuild at most once, that a handed entry is reading, out or requesting, that a credit holds an entry of age 0, and that ``rbq_urgent`` equals the entry's expiry at the load. A liveness property requires that from every reachable state the table can drain to ``FREE`` and ``CREDIT`` entries. Covers show expiry in each state, a handed entry reading and out, an urgent request with its entry's read in flight, an urgent request that waits while its entry already holds a new codeword, and a normal request whose entry has expired since.

It runs at 2 entries, 1 lane, one triple and no reread step, and leaves out member reads as well as what the pipeline model leaves out. An earlier form of it with the reread step or with member reads ran past five minutes. The reread differs from the multi-sense read only in the buffers it takes, and the command slot treats both alike. Member reads take no part in ageing. The model does not cover the arbiter, the urgent class, the tick generator, the pending marks or the counters, which the testbench covers.

Each rule of the final revision was removed from the model once, and each removal failed it: the step's share in the command slot's choice, the slot's release at expiry, the age 0 written at the spare slot's visit, the handed mark, the acceptance that frees only an entry in ``REQUEST``, the late status in the load cycle, and the move of an expired entry to ``WAIT_REBUILD`` by its status each within 564 states, and the step's share in the load's urgency within 54,510 states. The model as it stood before design review finding 19, with urgency recorded when the slot took the entry, fails the urgency property within 66,774 states.

.. list-table:: Findings of the ageing model
   :header-rows: 1

   * - Finding
     - Counterexample
     - Decision
   * - A status in the cycle of the rebuild load leaves a handed entry waiting for a second rebuild
     - Entry 0 expires while its host plane is staged, and the rebuild slot takes it. Its hard codeword is taken in the cycle of the rebuild issue. In the load cycle its failed status arrives. The load sees ``OUT`` and marks the entry handed, and the status moves it to ``WAIT_REBUILD``. A second rebuild request for the same codeword would follow (336 states).
     - A status in the cycle in which its entry's rebuild request loads is late.
   * - A rebuild slot that reads the ages after the step takes a retired entry
     - Entry 0 is out at age 0, and its successful status takes effect in the cycle of a step that expires it. The status reads the age before the step and frees the entry, while the slot, reading the age after the step, takes it for a rebuild (101 states).
     - The rebuild slot reads the ages as they stood at the start of the cycle.

The first finding's testbench scenario is the first of the final revision's scenarios in the Umber-RRS specification, and the second finding's is the ``+test=reread`` scenario with successful statuses.
