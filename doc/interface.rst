Umber-RRS interface
===================

Umber-RRS takes raw read data from sixteen NAND channel controllers, stages each codeword, sends it to one of six external LDPC decoders and, when decoding fails, escalates through shifted-threshold rereads, a multi-sense soft read and a die-parity rebuild. This document specifies what is seen at the ports of the top level ``umber_rrs`` and of the hardened slice ``umber_slice``, and the registers behind the AHB-Lite port. It is written to be verified from. Widths and codes are also given in ``rtl/umber_pkg.sv``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 850 MHz (1.176 ns). Every port except ``ahb_*`` is synchronous to its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks. It resets the whole ``core_clk`` domain of the controller, so the channel controllers, the decoder pool and the host buffer are reset with it.
   * - ``hclk``
     - in
     - Fabric clock, 400 MHz (2.5 ns), asynchronous to ``core_clk``. Only ``ahb_*`` ports use it.
   * - ``hresetn``
     - in
     - Fabric reset, active low, asynchronous. Its minimum low time is given under Resets.

Normal operation
----------------

A codeword is an 18,432-bit LDPC codeword. One read of it from NAND gives one plane of 144 beats of 128 bits (576 words of 32 bits). A hard codeword is one plane. A soft codeword is three planes of the same page (hard, first soft and second soft) from one multi-sense read, 432 beats.

The block tracks each codeword in an entry of the slice that serves its channel. Channel ``c`` belongs to slice ``c / 4`` and is lane ``c % 4`` there. An entry is identified by an 11-bit tag: bits [10:8] are the source (slices 0 to 3, rebuild engine 4) and bits [7:0] are the entry number. Each slice has ``TRACKED_CODEWORDS`` entries, numbered from 0, 112 in the base revision and 96 in the final revision.

Each codeword goes through these steps, in order, and retires at the first successful decode:

1. The channel controller sends a host read plane. The block sends it as a hard codeword to a hard decoder port.
2. While decoding fails and fewer than ``REREAD_STEPS`` rereads have been made, the block issues a reread command with the next step number (1, 2, ...) and the die's offsets from the retry table. The returned plane is sent as a hard codeword.
3. After the last failed reread, the block issues a multi-sense command. The three returned planes are sent as one soft codeword to a soft decoder port.
4. When soft decoding fails, the codeword is rebuilt from die parity. The rebuild engine reads the same die index and row on the other fifteen channels, XORs the fifteen planes and sends the result as a hard codeword from source 4, and beat for beat to the host buffer on ``rb_*``. The request waits in the slice's output register until the rebuild engine accepts it. In the base revision the entry is freed when the request enters that register, which holds one request until the engine accepts it, and a request behind it keeps its entry until it moves in. The final revision frees the entry at the acceptance.

A status from a decoder is the only event that moves a codeword on. An entry is never reused before the status of its last dispatch has returned.

Channel read streams
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ch_data``
     - 16 x 32
     - in
     - Channel ``c`` uses bits [32c+31:32c].
   * - ``ch_sop``
     - 16
     - in
     - Start of plane. Marks the header word.
   * - ``ch_valid``
     - 16
     - in
     - Word valid.
   * - ``ch_ready``
     - 16
     - out
     - Word accepted when ``ch_valid`` and ``ch_ready`` are both high at a rising edge.
   * - ``ch_admit``
     - 16
     - out
     - One-cycle pulse, one credit for one host read plane on that channel.

A plane is a header word with ``ch_sop`` high followed by 576 data words with ``ch_sop`` low. Data word ``k`` of a plane is bits [32(k%4)+31:32(k%4)] of beat ``k/4``. Words of one plane are contiguous on their channel, but valid may drop between words.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Kinds
   * - [31:29]
     - kind: 0 host read, 1 reread, 2 multi-sense hard plane, 3 first soft plane, 4 second soft plane, 5 stripe member
     - all
   * - [21:18]
     - die within the channel
     - 0
   * - [17:0]
     - row
     - 0
   * - [7:0]
     - entry number, or member identifier, copied from the command
     - 1 to 5

Other bits are zero. A host read plane may start only against a credit. The block gives at most one credit at a time on a channel, and gives one only when ``ENABLE`` is set and it holds a free entry and a plane buffer for it. A credit is used by the next host header on that channel. A host header taken at or before the rising edge at which ``ch_admit`` is high was sent without that credit. A host plane sent without a credit is accepted and discarded, and ``HOST_DROPPED`` of the slice counts it. Planes of kinds 1 to 5 answer commands that the block issued on ``rr_*`` of the same channel, and the block has their buffers reserved before it issues the command. Reread and member data are therefore never held behind host reads, and a full entry table does not stop a channel.

``ch_ready`` may be low for up to 16 cycles in a row from a header to the plane's fourth data word, while the block looks up the plane's buffer. After that it may be low for up to 8 cycles in a row while the staging write port is taken, which happens only when the four channels of a slice together come near one word a cycle each. Both limits count the cycles in a row in which a word waits with ``ch_valid`` high and ``ch_ready`` low. A plane is never held for an entry or a buffer, so a plane that has started always completes. A header of kinds 1 to 5 whose entry or member has no command outstanding on that channel is accepted and discarded, and counted in ``HOST_DROPPED``.

Reread commands
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rr_cmd``
     - 16 x 64
     - out
     - Command for channel ``c`` in bits [64c+63:64c].
   * - ``rr_valid``
     - 16
     - out
     - Command valid. It stays high, with the command unchanged, until accepted.
   * - ``rr_ready``
     - 16
     - in
     - Command accepted when both are high.

.. list-table:: Command fields
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - opcode: 0 reread, 1 multi-sense, 2 stripe member read
   * - [61:58]
     - reread step, 1 to 15; zero for the other opcodes
   * - [57:50]
     - entry number, or member identifier ``0xF0 + lane`` for a member read
   * - [49:46]
     - die within the channel
   * - [45:28]
     - row
   * - [27:0]
     - seven signed 4-bit threshold offsets from the retry table, offset ``k`` in bits [4k+3:4k]; zero for a member read

A reread is answered by one plane of kind 1, a multi-sense read by three planes of kinds 2, 3 and 4 in any order, and a member read by one plane of kind 5. Each carries the command's entry or member field. The channel controller applies the step to the offsets. Commands on one channel are issued in the order the block decides, and answers may return in any order and between host planes.

Decoder links
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``dec_data``
     - 6 x 128
     - out
     - Beat for port ``p`` in bits [128p+127:128p].
   * - ``dec_tag``
     - 6 x 11
     - out
     - Tag of the codeword, bits [11p+10:11p].
   * - ``dec_last``
     - 6
     - out
     - Last beat of the codeword.
   * - ``dec_valid``
     - 6
     - out
     - Beat valid. Held with the beat unchanged until accepted.
   * - ``dec_ready``
     - 6
     - in
     - Beat accepted when both are high. The decoder may drop it at any time.
   * - ``dec_sts_valid``
     - 6
     - in
     - Decode status valid.
   * - ``dec_sts_ready``
     - 6
     - out
     - Status accepted when both are high.
   * - ``dec_sts_tag``
     - 6 x 11
     - in
     - Tag of the decoded codeword.
   * - ``dec_sts_ok``
     - 6
     - in
     - 1 when decoding succeeded.

Ports 0 to 3 take hard codewords (144 beats) and ports 4 and 5 soft codewords (432 beats: beats 0 to 143 of the hard plane, then of the first soft plane, then of the second). A port carries one codeword at a time, with all its beats in order and ``dec_last`` on the final one. A hard codeword goes to the lowest-numbered idle hard port, and a soft codeword to port 4 before port 5. A port is idle from the edge at which its last beat is accepted, or up to two beats earlier while ``dec_ready`` is low. A decoder returns exactly one status for each codeword, after it has accepted the last beat, on the status input of the same port number, and in any order.

With ``dec_ready`` held high, a codeword's beats arrive on consecutive cycles: a soft codeword spans 432 cycles from first to last beat. When a port accepts the last beat of a codeword while another codeword of its class is waiting and no other source requests that class, the next codeword's first beat is valid on that port no more than 8 cycles later. Inside, that is a grant-to-first-beat bound of 6 cycles, which an assertion in the RTL holds.

Rebuilt data
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rb_data``
     - 128
     - out
     - Rebuilt beat, the XOR of the fifteen member planes' beats of the same number.
   * - ``rb_tag``
     - 11
     - out
     - Tag of the codeword that failed, as it was when the rebuild was requested.
   * - ``rb_last``
     - 1
     - out
     - Beat 143.
   * - ``rb_valid``
     - 1
     - out
     - Beat valid, held until accepted.
   * - ``rb_ready``
     - 1
     - in
     - Beat accepted when both are high.

The same beats go to a hard decoder port with tag ``{4, sequence}``, where the sequence counts rebuilds from zero after reset. Both outputs are fed from one read of the accumulator. A low ready on the decoder port stops ``rb_*`` within four beats, and a low ``rb_ready`` stops the decoder port within two.

AHB-Lite
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``ahb_hsel``
     - 1
     - in
   * - ``ahb_haddr``
     - 16
     - in
   * - ``ahb_htrans``
     - 2
     - in
   * - ``ahb_hwrite``
     - 1
     - in
   * - ``ahb_hsize``
     - 3
     - in
   * - ``ahb_hwdata``
     - 32
     - in
   * - ``ahb_hready``
     - 1
     - in
   * - ``ahb_hrdata``
     - 32
     - out
   * - ``ahb_hreadyout``
     - 1
     - out
   * - ``ahb_hresp``
     - 1
     - out

The port is an AHB-Lite slave of 32-bit words. A NONSEQ or SEQ transfer with ``ahb_hsel`` and ``ahb_hready`` high is taken. Registers in the fabric domain answer with no wait state. Registers and tables in the core domain are reached through a request and acknowledge handshake, so their transfers take wait states. A transfer gets the two-cycle ERROR response when its size is not a word, its address is not mapped, it writes a read-only location, or the core domain is in reset. An ERROR transfer has no effect, with the one exception given under Resets.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x5252_0001
     - fabric
     - Block and revision, 1 for base and 2 for final.
   * - 0x0004
     - ``CORE_STATE``
     - RO
     - 0x1
     - fabric
     - Bit 0 is set while the core domain is in reset.
   * - 0x0100
     - ``CONTROL``
     - RW
     - 0x0000_0102
     - core
     - Bits [3:0] ``REREAD_STEPS``, the number of rereads before a multi-sense read (0 goes straight to it). Bit 8 ``ENABLE``: credits are given only while it is set. Other bits read as 0 and ignore writes.
   * - 0x0108
     - ``REBUILD_DONE``
     - RO
     - 0
     - core
     - Rebuilt codewords whose decode succeeded, 16 bits, wrapping.
   * - 0x010C
     - ``FAIL_COUNT``
     - RO
     - 0
     - core
     - Rebuilt codewords whose decode failed, 16 bits, wrapping.
   * - 0x0110
     - ``FAIL_LOG``
     - RO, read pops
     - 0
     - core
     - Oldest logged failure: bit 31 valid, [25:24] slice, [23:22] lane, [21:18] die, [17:0] row. Eight deep. A failure with the log full is counted but not logged. Reading an empty log returns 0.
   * - 0x0114
     - ``STRAY_STATUS``
     - RO
     - 0
     - core
     - Statuses with source 5 to 7, or for the rebuild engine while it awaits none or another sequence, 16 bits. The engine awaits the status of sequence ``q`` from the grant of its rebuilt codeword, at most 6 cycles before that codeword's first beat at a hard port, until the status is taken.
   * - 0x0200 + 0x20s
     - ``ENTRIES_IN_USE``
     - RO
     - 0
     - core
     - Entries of slice ``s`` in use, including those held by a credit.
   * - 0x0204 + 0x20s
     - ``SLICE_STRAY``
     - RO
     - 0
     - core
     - Statuses for an entry of slice ``s`` that has no dispatch outstanding, 16 bits.
   * - 0x0208 + 0x20s
     - ``HOST_DROPPED``
     - RO
     - 0
     - core
     - Planes discarded by slice ``s``, 16 bits.
   * - 0x020C + 0x20s
     - ``RETIRED``
     - RO
     - 0
     - core
     - Codewords of slice ``s`` retired after a successful decode, 16 bits.
   * - 0x1000 + 0x100s + 4d
     - ``RETRY``
     - RW
     - none
     - core
     - Retry table of slice ``s``, die ``d = 16 lane + die``, bits [27:0]. SRAM, not reset. Bits [31:28] read as 0 and ignore writes.
   * - 0x2000 + 0x800s + 8e + 4w
     - ``CONTEXT``
     - RO
     - none
     - core
     - Word ``w`` of the 64-bit record of entry ``e`` of slice ``s``, for ``e`` below ``TRACKED_CODEWORDS``.

.. list-table:: Context record
   :header-rows: 1

   * - Bits
     - Field
   * - [17:0]
     - row
   * - [21:18]
     - die
   * - [23:22]
     - lane
   * - [26:24]
     - first plane buffer
   * - [37:27]
     - tag
   * - [62:38]
     - zero
   * - [63]
     - entry in use; the other fields of a free entry are those it last held

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Staging read and write on one bank in one cycle
     - Cannot happen. The read is served and the write goes to another bank or waits a cycle in its lane's spare beat. A dispatch never stalls for a write.
   * - Two decoder statuses for one slice in one cycle
     - One is accepted and the other waits with ``dec_sts_ready`` low. Each is delivered exactly once. The order between them is free.
   * - A status for an entry with no dispatch outstanding
     - Accepted and discarded. ``SLICE_STRAY`` counts it, or ``STRAY_STATUS`` for the rebuild source and sources 5 to 7.
   * - AHB write to the retry table while the slice reads it
     - The slice's read is served first and the write waits. Each command carries the table entry whole, old or new, and on one channel a command never carries the old value after one has carried the new.
   * - AHB read of the context table while the sequencer updates it
     - The read returns the whole record from before or after the update.
   * - Requests of several sources in one cycle
     - At most one grant a cycle. Sources are taken in round-robin order starting after the last granted source. A source is passed over when it requests no class whose destination has an idle unit, or already has two granted streams outstanding. Within a source the order is soft, hard, rebuild member.
   * - Soft ports busy while hard codewords wait
     - Hard codewords are granted to idle hard ports. A waiting soft codeword does not hold back its slice's hard codewords.
   * - A rebuild request while a rebuild runs
     - It waits. The engine runs one rebuild at a time, from acceptance until the status of the rebuilt codeword has returned and ``rb_*`` has taken its last beat, and then takes the next request in round-robin order of slices.
   * - ``ch_admit`` and host planes
     - One credit at a time on a channel. The block keeps the entry and buffer behind a credit until its plane has arrived.
   * - A plane buffer of a slice drains while a credit and a reread, multi-sense or member read of that slice all wait for one
     - The read takes it. A slice gives no credit while a due member read, or the reread or multi-sense read that is next in its entry order, has the buffers it needs, unless a channel is holding back the slice's commands (``rr_ready`` low). Host reads of a slice therefore slow down while its recovery reads are due.
   * - Credits held and never used while a codeword of the slice needs a reread, a multi-sense read or a member read
     - A channel holds at most one credit, and credits never hold buffers of both triples, so unused credits keep at most buffer 6 and one triple. The other triple always drains. Every due read is issued, and the codeword reaches retirement or a rebuild request, whether or not the credits are ever used.
   * - Several entries of a slice due for a reread or a multi-sense read
     - They are issued in cyclic order of entry number, starting after the entry issued last, so a due entry waits for at most one command of each other entry of its slice. Due member reads go ahead of them.
   * - A multi-sense read is next in its slice and no triple is free
     - It holds back the later rereads and multi-sense reads of its slice. No reread is given a buffer of the triple it will take, which is a free triple (triple 0 first) or else the triple without an unused credit (triple 0 when neither has one). No credit is given one either, unless a channel is holding back the slice's commands (``rr_ready`` low) with the slice's next command waiting for it. The read cannot be issued then, and credits go on so that the other channels' host reads do not stop. The read therefore waits for member reads, which are exempt, and for the planes staged in that triple or credited to it before it was held or while the commands were held back. It is issued under steady host reads on every channel of the slice too. No bound in cycles is given, because the wait depends on the decoders and the channels.
   * - Multi-sense reads while every lane of a slice holds a credit
     - The credits keep buffer 6 and one triple, so the slice makes its multi-sense reads one at a time through the other triple, and several that are due at once are issued in entry order. Over the twelve testbench runs the longest wait from a failed hard decode to its multi-sense command was 15,867 cycles (``+test=ahb``). No tighter bound on escalation latency is given.
   * - Two codewords of one slice granted back to back
     - The second's first beat follows the first's last beat with no idle cycle, when the ports are ready.

Resets
------

A reset of one domain leaves the other running. Each domain stretches its internal reset, so that the crossing between them is at rest on both sides before either leaves reset.

**Entering reset.** Every register of the block is reset synchronously, so a reset reaches the logic behind a port only after its two-flop synchroniser and the reset pipeline. The table gives the rising edge of the domain's clock, counted from the first at which the reset input is low and meets setup, at which each output takes its reset value. It keeps that value for as long as the domain stays in reset. Before that edge the outputs still show the domain's earlier operation.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Reset value from
     - Reset value
   * - ``dec_valid``, ``dec_sts_ready``, ``rb_valid``
     - 4th edge of ``core_clk``
     - low
   * - ``ch_ready``, ``ch_admit``, ``rr_valid``
     - 5th edge of ``core_clk``
     - low
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 3rd edge of ``hclk``
     - high and OKAY while ``hresetn`` is low

**Power-up.** Every register starts at an arbitrary value, so every output is undefined from power-up until the edge in the table. Both resets must be low from power-up with both clocks running, ``core_rst_n`` at 5 or more rising edges of ``core_clk`` and ``hresetn`` at 3 or more of ``hclk``, because the crossing between the domains comes to rest only when both have been reset. The channel controllers, the decoder pool and the host buffer share ``core_rst_n``, and the AHB master shares ``hresetn``, so none of them acts on the undefined outputs. After the resets the block behaves as after a reset of each domain alone.

**Core reset alone.** ``core_rst_n`` must be low at 5 or more rising edges of ``core_clk``, as at power-up. From the edges in the table every core port refuses transfers, and the ports stay so until the internal reset ends, between 16 and 32 cycles after ``core_rst_n`` rises. From then on the ports work normally. Every entry is free, ``CONTROL`` and the counters have their reset values, the failure log is empty and the rebuild sequence is 0. The retry table keeps its contents, and the context records are stale. Credits are given again on every channel. An AHB transfer to the core domain while it is in reset gets ERROR. A transfer already in flight when the core reset begins also gets ERROR. The fabric side sees the core reset begin and end through a synchroniser, up to 4 ``hclk`` cycles late, so a transfer in that window after the core ports have come back can still get ERROR. Software waits for ``CORE_STATE`` bit 0 to clear before its first access after a core reset. A register write so answered has no effect, but a retry-table write so answered may have been written, so software rewrites the retry table after a core reset.

**Fabric reset alone.** ``hresetn`` must be low at 3 or more consecutive rising edges of ``hclk``, counted from the first edge at which it meets setup, and the AHB master is reset with it. The AHB unit enters reset at the third edge, when ``hresetn`` has passed its two-flop synchroniser, and from then on the bus shows the values in the table for as long as ``hresetn`` is low. For up to 8 ``hclk`` cycles after ``hresetn`` rises the unit stays in reset. A transfer taken in that time is held with ``ahb_hreadyout`` low until the reset ends and is then performed normally, so an access in the first cycle after ``hresetn`` rises completes with its own data.

A transfer in flight when the unit enters reset is dropped, and the unit leaves reset with no transfer pending. This includes a transfer still held from an earlier reset, and a data phase that began at the first or second edge, before the unit could see the reset. A register in the fabric domain may still answer a read before the third edge. A transfer to the core domain is passed to the core two edges after the first edge of its data phase at which the crossing is idle, and only if the unit has not entered reset by then. A write takes its ``ahb_hwdata`` at that first edge, so it is passed on only if ``hresetn`` was high at the edge at which its data was taken, and a dropped write has no effect.

A core-domain access already passed on when the unit enters reset is completed inside the core and its response is dropped, so a write so cut off may still take effect, with the data of its own data phase. The first core-domain transfer after the reset is held with ``ahb_hreadyout`` low until that access has finished, which a slice does within 16 ``core_clk`` cycles of taking it, and is then performed and answered with its own data. A dropped access never completes a later transfer. Core traffic is not disturbed, and ``CONTROL`` keeps its value unless a write cut off in this way changes it.

Slice ports
-----------

``umber_slice`` is placed four times with no parameter override. It has the ``ch_*`` and ``rr_*`` ports of its four channels (``ch_data`` 128 bits, ``rr_cmd`` 256 bits, the others 4 bits), with the same meaning as at the top. Every slice output comes from a register beside its pin, and every input goes into one, so a slice boundary costs one cycle. The top adds no register at a slice pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``core_clk``
     - 1
     - in
     - Core clock.
   * - ``core_rst_n``
     - 1
     - in
     - Synchronous reset from the top's reset pipeline, active low.
   * - ``slice_id``
     - 2
     - in
     - Tag source of this slice, tied at the top.
   * - ``cfg_enable``, ``cfg_steps``
     - 1, 4
     - in
     - ``ENABLE`` and ``REREAD_STEPS`` from ``CONTROL``, static between writes.
   * - ``dsp_data``, ``dsp_tag``, ``dsp_last``, ``dsp_valid``
     - 128, 11, 1, 1
     - out
     - Slice link to the crossbar, 140 bits.
   * - ``dsp_ready``
     - 1
     - in
     - Link ready.
   * - ``dsp_req``
     - 3
     - out
     - One bit a class: [0] hard, [1] soft, [2] rebuild member.
   * - ``dsp_req_tag``
     - 3 x 8
     - out
     - Entry number of each class's candidate, bits [8c+7:8c].
   * - ``dsp_req_urgent``
     - 1
     - out
     - Urgent class of the final revision; 0 in the base revision.
   * - ``dsp_gnt``
     - 3
     - in
     - One-cycle grant of one class.
   * - ``sts_valid``, ``sts_entry``, ``sts_ok``
     - 1, 8, 1
     - in
     - Decoder status for an entry of this slice, one a cycle, always taken.
   * - ``rbq_valid``, ``rbq_entry``, ``rbq_lane``, ``rbq_die``, ``rbq_row``
     - 1, 8, 2, 4, 18
     - out
     - Rebuild request.
   * - ``rbq_ready``
     - 1
     - in
     - Rebuild request accepted.
   * - ``rbq_urgent``
     - 1
     - out
     - Urgent rebuild of the final revision, valid with ``rbq_valid``; 0 in the base revision.
   * - ``rbm_valid``, ``rbm_die``, ``rbm_row``, ``rbm_skip``
     - 1, 4, 18, 4
     - in
     - One-cycle order to read the stripe members of a rebuild on every lane whose ``rbm_skip`` bit is clear.
   * - ``rbm_urgent``
     - 1
     - in
     - Urgent member order of the final revision, valid with ``rbm_valid``; unused in the base revision, where the top drives 0.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 1, 1, 10, 32
     - in
     - One-cycle configuration access.
   * - ``cfg_done``, ``cfg_rdata``
     - 1, 32
     - out
     - One-cycle completion, with read data.
   * - ``age_tick``
     - 1
     - in
     - Ageing tick of the final revision; unused in the base revision.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - Scan enable and the slice's part of the eight core chains.

**Requests and grants.** A class's request bit and its entry stay unchanged until that class is granted. When ``dsp_gnt[c]`` is high in cycle T, ``dsp_req[c]`` and its entry still show the granted candidate in cycles T and T+1, and show the next candidate, or no request, from cycle T+2. The arbiter ignores them in T and T+1. The first beat of a stream granted in cycle T is on ``dsp_*`` no later than T+3 when the slice sends nothing else, and right after the previous stream's last beat otherwise. Streams leave in grant order. At most two granted streams are outstanding at a slice.

**Rebuild members.** Member planes are sent as rebuild-class streams tagged ``{slice_id, 0xF0 + lane}``. The rebuild engine sends the next ``rbm_valid`` only after it has received all fifteen members of the current rebuild.

**Configuration.** ``cfg_addr`` is a word address inside the slice: 0x000 to 0x03F the retry table (die ``16 lane + die``), 0x040 to 0x043 ``ENTRIES_IN_USE``, ``SLICE_STRAY``, ``HOST_DROPPED`` and ``RETIRED``, and 0x200 + 2e + w the context table. Only the retry table is written. ``cfg_done`` follows each access within 16 cycles, and the top issues one access at a time.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable. It also enables every clock gate.
   * - ``test_mode``
     - 1
     - in
     - Held at 1 in scan modes. It bypasses the reset synchronisers.
   * - ``scan_in``
     - 9
     - in
     - Chains 0 to 7 on ``core_clk``, through the four slices in series, and chain 8 on ``hclk``.
   * - ``scan_out``
     - 9
     - out
     - Chain outputs. They are 0 in the RTL and driven once scan is inserted.

Final revision
--------------

The final revision adds deadline-aware escalation and tracks 96 codewords in each slice instead of 112. Every codeword has an age, counted in ticks of a programmable period. A codeword whose age expires gets no further reread or multi-sense read and is rebuilt from die parity, and the rebuild's streams are sent in an urgent class. With ``TICK_PERIOD`` at 0, its reset value, no codeword expires and every port behaves as in the base revision with 96 entries.

.. list-table:: Entries of each slice
   :header-rows: 1

   * - Revision
     - ``TRACKED_CODEWORDS``
     - Entry numbers
     - ``CONTEXT`` mapped for
   * - Base
     - 112
     - 0 to 111
     - ``e`` below 112
   * - Final
     - 96
     - 0 to 95
     - ``e`` below 96

``TRACKED_CODEWORDS`` is ``CODEWORDS_PER_SLICE`` in ``rtl/umber_pkg.sv``, which ``UMBER_FINAL`` sets to 96, and a testbench takes it from there. Every rule that depends on the entry count applies with 96 in the final revision. ``ENTRIES_IN_USE`` reaches at most 96, a status for entry 96 to 255 of a slice is counted in ``SLICE_STRAY``, and an access to ``CONTEXT`` of entry 96 or above gets ERROR as an unmapped address.

.. list-table:: Registers of the final revision
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x5252_0002
     - fabric
     - As in the base revision, with revision 2.
   * - 0x011C
     - ``AGE_TICK``
     - RW
     - 0
     - core
     - Bits [23:0] ``TICK_PERIOD``, the number of ``core_clk`` cycles between ticks. 0 stops the tick. Bits [31:24] read as 0 and ignore writes. Unmapped in the base revision.

Ticks come every ``TICK_PERIOD`` cycles. A write restarts the count when it reaches the core domain, which is before its AHB response, and leaves every age as it was. A core reset sets ``TICK_PERIOD`` to 0, and a fabric reset leaves it.

Ageing
~~~~~~

A codeword's age is the number of ticks since the block accepted the header of its host read plane, counted in its slice, up to 14. At 14 the codeword has expired. A slice applies a tick to its entries eight at a time, one group a cycle, so a tick reaches a codeword's age up to 11 cycles after it, ticks less than 12 cycles apart count once, and a tick up to 9 cycles before the header can count. A codeword therefore expires between 13 tick periods less 9 cycles and 14 tick periods plus 12 cycles after its header. With ``TICK_PERIOD`` at 12 or less it expires 158 to 169 cycles after its header. A change of ``TICK_PERIOD`` applies to the ticks after it, and a codeword ages no further while the tick is stopped. An expired codeword stays expired when the tick is stopped or changed.

An expired codeword is rebuilt exactly once, in the way given under Normal operation for a failed soft decode: member reads on the other fifteen channels, the rebuilt codeword at a hard port with tag ``{4, sequence}``, and the same beats on ``rb_*`` with the codeword's tag. No reread or multi-sense command is issued for it after the cycle in which it expires, except one that answers a failed status taken before that cycle. While ``rbq_*`` of its slice is free and the slice has no other rebuild waiting, its request appears on ``rbq_*`` at most 16 cycles after it expires, one cycle later for each cycle from the 13th on in which the slice takes a plane header, writes a host record, issues a command or reads ``CONTEXT``. With the rebuild engine idle and no other slice's request in the same cycle, the member commands appear on ``rr_*`` 10 to 16 cycles after the request (26 to 32 cycles after expiry when the request was not delayed), one every two cycles in each slice in lane order, while ``rr_ready`` is high and every slice has an empty plane buffer for each of its members. A slice whose four lanes hold credits has three, and its fourth member waits for a buffer to drain. Its entry stays in use, and counts in ``ENTRIES_IN_USE``, until the rebuild engine accepts its request, as for any rebuild. When the codeword still has a read in flight, planes staged or streaming, or a decoder status outstanding as its request appears on ``rbq_*``, the entry instead stays in use until the status of the dispatch that carries those planes is taken, whether that comes before or after the acceptance.

A rebuild is urgent when its codeword had expired by the cycle in which the slice made its request on ``rbq_*``. Its member planes leave each slice ahead of that slice's waiting soft and hard codewords, and the rebuilt codeword takes the next idle hard port ahead of every waiting hard codeword of the slices. Between urgent requests the arbiter keeps its own round-robin order, and between normal requests the order of the base revision, which urgent grants do not move. The rebuild engine takes rebuild requests in round-robin order of slices, urgent or not.

The member streams of two urgent rebuilds start at least 2,332 cycles apart. For each urgent rebuild during its wait, a normal request is delayed by the urgent class by at most the following.

.. list-table::
   :header-rows: 1

   * - Request
     - Added delay for each urgent rebuild
   * - Any class
     - 16 cycles, one grant cycle for each urgent stream
   * - Any class of a slice that supplies members
     - 576 cycles, four member planes ahead of it on the slice's link
   * - Hard codeword
     - One hard port is busy with the rebuilt codeword for 144 beats and its decoder's stalls, and the other three serve normal requests.

Slice pins
~~~~~~~~~~

The final revision uses the four pins that the base revision holds at 0 or leaves unread. Their timing follows the pins they go with.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description in the final revision
   * - ``age_tick``
     - 1
     - in
     - One-cycle tick, every ``TICK_PERIOD`` cycles, in the same cycle at all four slices.
   * - ``dsp_req_urgent``
     - 1
     - out
     - High with ``dsp_req[2]`` while the member plane requested belongs to an urgent order. It follows the request rules of ``dsp_req[2]`` and is low while ``dsp_req[2]`` is low.
   * - ``rbq_urgent``
     - 1
     - out
     - Valid with ``rbq_valid``. 1 when the codeword had expired by the cycle in which the request appeared.
   * - ``rbm_urgent``
     - 1
     - in
     - Valid with ``rbm_valid``. 1 when the order is for an urgent rebuild.

The urgent bit of a slice's request stays unchanged until the class is granted, as ``dsp_req`` does. A request on ``rbq_*`` keeps the urgency it was presented with, so a request presented before its codeword expired stays normal.

Where ageing meets other requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A codeword expires while a command of its own has been accepted by the channel controller, waits at the reread generator or waits on ``rr_*``
     - The command goes out. Its planes are accepted as usual, staged and sent to a decoder with the codeword's tag, and the status is late.
   * - A codeword expires while its staged planes wait to be sent, or while they stream
     - They are sent whole with the codeword's tag, and the status is late.
   * - A codeword expires while its decoder status is outstanding
     - The rebuild is requested without waiting for the status. The status, when it comes, is late.
   * - A late status, successful or failed
     - Taken with ``dec_sts_ready``. It frees the entry, changes nothing else and is counted in neither ``RETIRED`` nor ``SLICE_STRAY``.
   * - A status for an expired codeword whose rebuild is not yet requested
     - The codeword is rebuilt, even when the status reports success. It is not counted in ``RETIRED``.
   * - A status for an expired codeword that arrives in the cycle in which the slice makes its rebuild request
     - It is late. The codeword is rebuilt once and its entry freed.
   * - A codeword expires in the cycle in which its failed status takes effect
     - No command follows, and the codeword is rebuilt.
   * - A codeword expires in the cycle in which its successful status takes effect
     - It retires, is counted in ``RETIRED`` and is not rebuilt.
   * - A codeword expires in the cycle in which the command that answers an earlier failed status is issued
     - The command goes out, and its planes are sent as for a command in flight.
   * - The rebuild request of an expired codeword is accepted after its entry has been freed and taken by a new codeword
     - The new codeword is not affected. ``rb_tag`` names the entry as it was when the rebuild was requested, as in the base revision.
   * - A codeword expires while its rebuild request waits in the slice for ``rbq_*`` to be free
     - The request appears on ``rbq_*`` with ``rbq_urgent`` high, and the rebuild is urgent.
   * - A codeword expires after its normal rebuild request has appeared on ``rbq_*``
     - The request stays normal.
   * - A multi-sense read waits for a triple when its codeword expires
     - It is not issued, and the triple that it held for itself is free again for credits and rereads.
   * - ``AGE_TICK`` is written in a cycle in which a tick is due
     - The count restarts and that tick is not given.
   * - Urgent and normal requests in one cycle
     - The first urgent request in the urgent round-robin order is granted. Normal requests wait one cycle and keep their order.
