Specification
=============

The NVMe initiator queue engine keeps the submission queues, PRP lists and completion queues of one HBA in eight SRAM macros, which the HBA exposes to the drives as a 64 KiB PCIe BAR. The I/O processor (IOP) hands the engine command descriptors. The engine builds each submission queue entry (SQE) and its PRP list in SRAM and rings the drive's SQ tail doorbell. Up to 16 drives behind the switch fetch SQEs and PRP lists with peer reads, which the engine answers with completions, and the drives post their completion queue entries (CQEs) back into the BAR. The engine checks each CQE's phase tag, frees the submission slot and the PRP list, forwards the CQE to the IOP and rings the CQ head doorbell. Queue q of the engine belongs to drive q.

The block is hardened flat as one level, ``nqe`` (top module ``nqe``), on the ASAP7 kit with M8, M9, V7 and V8 removed. At about 50,000 cells and eight macros a flat run takes a few hours, and a partition would add abstracts and flat timing without a need for either. The ports, registers and the outcome of each request are specified in Interface.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - core_clk, cfg_clk
     - 1.0 GHz, 500 MHz
   * - setup
     - met at SS, 0.63 V, 100 C, in the func and shift modes
   * - hold
     - met at SS and at FF
   * - clock uncertainty
     - setup 30 ps, hold 8 ps
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the SRAM macros, whose views are typical only
   * - clock insertion delay
     - at most 350 ps, skew within 80 ps, over both clocks
   * - threshold voltage mix
     - SLVT at most 28% of cells, LVT unrestricted
   * - static IR drop
     - at most 3% of the supply on each rail
   * - completion rate
     - one completion beat per cycle while no bank is asked for more than one access a cycle, as in the workload run (cpl_beats_per_kcycle at least 1000)
   * - SQE rate
     - one SQE every four cycles under the same condition (sqe_per_kcycle at least 250)
   * - rate with held reads
     - one completion beat per cycle while half of the tracker's entries wait on hazards (held_cpl_beats_per_kcycle at least 1000)
   * - read latency
     - first completion beat within 8 cycles of the request (read_latency_cycles at most 8)
   * - size
     - about 50,000 cells, as an estimate (see Size)

The testbench prints these four figures. cpl_beats_per_kcycle and sqe_per_kcycle come from the workload run, which measures a window of at least 4,000 cycles after the pipeline has filled. In that window the completion sink does not stall pcie_cc and the IOP offers a descriptor in each cycle, and both figures count the same window. held_cpl_beats_per_kcycle comes from the hazard run, with half of the tracker's entries held, and read_latency_cycles from the latency run only.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - core_clk
     - 1.0 ns
     - port at the southwest corner
     - all units but nqe_regs_axil, and all eight macros
   * - cfg_clk
     - 2.0 ns
     - port beside core_clk, divided from the same root outside the block, rising edges aligned with core_clk
     - nqe_regs_axil (113 flops)

A cfg_clk edge always coincides with a core_clk edge, so a path from one clock to the other is captured 1.0 ns after its launch and is timed as an ordinary single-cycle path. No synchronizer is used between them. The two trees are balanced against each other, because any offset between them counts against both setup and hold of these paths (see Clock plan).

Resets
~~~~~~

Each domain has an active-low reset port, core_rst_n and cfg_rst_n. An nqe_reset_sync samples the port with two plain flops of the domain's clock and gives the domain an active-high reset that the other flops take synchronously, because no ASAP7 scan flop has an asynchronous reset. Assertion is synchronized as well as release. An assertion that reached synchronously reset flops directly would clear some flops of a register in one cycle and the rest in the next, which can give a one-cycle strobe with address 0 on the AXI4-Lite path or a half-cleared doorbell.

A clock gate is held open while its domain is in reset (its enable is ORed with the reset), so that the reset reaches gated registers. The tracker's data buffer has no reset, but the valid and landed flags that guard it do. With test_mode high the synchronizer is bypassed and the port drives the domain's reset directly, which keeps the reset controllable in scan.

The synchronized reset rises two edges after the port falls and falls two edges after the port rises, so it lasts as many edges as the port was seen low. A port transition inside a flop's setup and hold window can be seen at either of two edges, so a port held low for N cycles gives at least N - 1 edges of reset. The minimum low times in Interface (section Clocks and resets) follow from what each reset must clear:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Edges of reset, at least
     - What needs them
   * - core_rst_n
     - 4 core_clk cycles
     - 3 core_clk edges
     - One edge clears the core_clk registers. nqe_regs_axil must see the core reset at a cfg_clk edge to abort the transfer in progress, and cfg_clk edges fall on every other core_clk edge, so two edges are needed.
   * - cfg_rst_n
     - 4 cfg_clk cycles
     - 3 cfg_clk edges (6 core_clk edges)
     - One edge clears the cfg_clk registers. A new request waits until nqe_regs has dropped its acknowledge, so the handshake needs no more.

Both minimum lengths are four cycles of their own clock, which leaves margin over what the logic needs. Either reset may be asserted alone, or both in any order and overlap, with the effects that Interface lists. After core reset the CQ monitor writes zero to all 512 CQ entries, because the macros are not reset and a stale entry could carry the phase tag that the monitor expects first. It writes both CQ banks at once, so the sweep takes 256 cycles, and pcie_cq_tready stays low until it ends. A core reset during the sweep starts it again. The sweep therefore sets the time from the release of core_rst_n to the first accepted completer request, not the minimum low time. The testbench applies each reset at its minimum length, alone and with the other, from a random state and in each cycle of a transfer between the clocks.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
     - Port budget
   * - func
     - scan_en = 0, test_mode = 0
     - core_clk 1.0 ns, cfg_clk 2.0 ns
     - see Port budgets
   * - shift
     - scan_en = 1, test_mode = 1
     - one 100 MHz shift clock on both clock ports
     - 3.0 ns in and out

Scan
~~~~

The design is fully scanned through 16 chains (scan_in[15:0] to scan_out[15:0]), and the longest chain is at most 10% longer than the shortest. The first synthesis at TRACKER_DEPTH = 16 has 25,063 flops, of which 16,384 are the tracker's buffer (16 entries x 4 beats x 256 bits), so a chain holds about 1,570 flops.

The cfg_clk flops are too few for a chain of their own. One chain therefore starts with them and continues into core_clk flops behind a lockup latch (DLLx1_ASAP7_75t_R, clocked by cfg_clk and transparent while it is low). The latch holds the last cfg_clk bit for half a shift cycle, which covers the skew between the two trees when both carry the shift clock. Reset synchronizer flops are not scanned, and no chain ends on one.

Clock gates are ICGx1_ASAP7_75t_R cells behind nqe_clock_gate, with the test enable (SE) on scan_en, so that all gates are open during shift. Each register group sits behind one gate stage. A group without an enable sits behind a gate whose enable is tied high, so that gated and free leaves have the same depth (see Clock plan).

BAR map and banks
-----------------

The BAR map and the handling of each request type are given in Interface (section Completer request). The request type is decoded before the region, so only posted memory writes can become CQEs or be dropped, and each non-posted request gets a completion.

Each region is word-interleaved over its macros, so that consecutive beats of one read fall in different banks. Words are 32 bytes in the SQ and PRP regions, the width of a completion beat, and 16 bytes (one CQE) in the CQ region.

.. list-table::
   :header-rows: 1

   * - Region
     - Macros
     - Word index i
     - Bank
     - Row
   * - SQ
     - u_sram_sq0 to u_sram_sq3, 256x256
     - q x 64 + e x 2 + w, for queue q, entry e, word w (0, 1)
     - i[1:0]
     - i[9:2]
   * - PRP
     - u_sram_prp0, u_sram_prp1, 256x256
     - s x 4 + w, for slot s, word w (0 to 3)
     - i[0]
     - i[8:1]
   * - CQ
     - u_sram_cq0, u_sram_cq1, 256x128
     - q x 32 + e, for queue q, entry e
     - i[0]
     - i[8:1] = {q, e[4:1]}

A 128-byte block of the SQ region thus touches each SQ bank once, and a PRP list slot alternates between the two PRP banks. The CQ monitor writes and clears both CQ banks in one cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Registers on the read path
   * - nqe_inbound
     - completer request input register, type and region decode, splitting of reads into chunks, re-split of held requests, CQE write routing, error completions
     - request register (edge 0), tracker entry write (edge 1)
   * - nqe_tracker
     - TRACKER_DEPTH entries, each with one chunk's header, per-beat grant and landed flags, a four-beat data buffer (4 x 256 bits, clock-gated per beat), age order and the rest of a held request
     - buffer slot (edge 6)
   * - nqe_read_responder
     - grant of one read beat per cycle with the hazard check, bank arbitration against builder writes, bank control registers at the macro pins
     - grant register (edge 2), bank control (edge 3)
   * - nqe_cpl_mux
     - 6:1 selection of the SQ and PRP macros' read data, first stage in the channels
     - completion mux register (edge 5)
   * - nqe_cpl_gen
     - choice of the next completion, 64:1 buffer read, completion header, completer completion output register
     - output register (edge 7)
   * - nqe_builder
     - descriptor input, SQE and PRP list formation, PRP slot allocation and owners, per-queue tail and full flags, busy set
     -
   * - nqe_cq_monitor
     - CQE writes into the CQ macros, clearing sweep, per-queue head and phase, SQ head and PRP slot release, CQE output
     -
   * - nqe_doorbell
     - merging of SQ tail and CQ head doorbells, requester request output register
     -
   * - nqe_regs
     - configuration, counters and status on core_clk, and the core_clk half of the register handshake
     -
   * - nqe_regs_axil
     - AXI4-Lite handshake with its address, data, strobe and response registers on cfg_clk
     -
   * - nqe_sram_256x256, nqe_sram_256x128, nqe_clock_gate, nqe_reset_sync
     - wrappers of the macros, the ICG cells and the reset synchronizers
     -

Inbound decoder
---------------

The request register at the north pins holds one beat. A beat that needs a tracker entry (the first beat of a memory read, or the last beat of types 2 to 11) waits there while no entry is free, while another read is being split, or while the rest of a held request waits to be split, and pcie_cq_tready is low meanwhile. It is also low while the CQ monitor clears entries and during core reset. A beat with the first-beat flag starts a new request, even inside one, and the request cut short is abandoned without a completion or a count. A beat without the flag outside a request is discarded, which after a core reset discards the rest of a request that the controller had begun. A memory read whose first beat lacks tlast is served from its header, and the rest of its packet is discarded.

Each read chunk, and each Unsupported Request, is written into a tracker entry one edge after it leaves the request register or the split state. For a memory read the Unsupported Request leaves at edge 7 like a successful completion. For types 2 to 11 the entry is written after the request's last beat, and the completion leaves seven edges after that beat.

The CQE write rules that the header decides (16-byte alignment, a multiple of four dwords, an end within the CQ region) are known on the first beat and drop a request whole. A CQE incomplete in tkeep, or a beat beyond the request's length, is seen only on its own beat. A write of up to 1,024 dwords cannot be held back until its last beat, because the CQ monitor takes CQE writes as they come, so the decoder drops that beat and the rest of the request, and the CQEs of earlier beats stay written. The request is counted once. The two CQEs of a beat belong to one queue, and a beat for a disabled queue is dropped.

Read path
---------

Pipeline
~~~~~~~~

Edges are counted on core_clk from the edge that accepts the request beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - request register
     - north band, at the pins
   * - 1
     - decode and split, tracker entry written
     - north band
   * - 2
     - beat grant and hazard check in one cycle, grant register
     - north band
   * - 3
     - bank control register at the macro pins (read or builder write)
     - south mouth of the channel
   * - 4
     - macro read, 218 ps clock to output in the typical view, 240 ps with the 10% derate
     - macro
   * - 5
     - completion mux register
     - north band
   * - 6
     - buffer slot
     - tracker
   * - 7
     - output register, first beat valid on pcie_cc
     - north band, at the pins

An uncontended read gives its first beat at edge 7, which leaves one edge of the eight that the requirement allows. A beat granted at edge G is in its buffer slot from edge G + 4. The generator chooses a chunk in the cycle before edge T - 1 and loads its first beat's slot into a stage register at edge T - 1, so that the 64:1 buffer read is the only logic in front of the output register.

Chunks and the tracker
~~~~~~~~~~~~~~~~~~~~~~

A chunk is the part of a read that lies in one 128-byte aligned block, so it has one to four beats of 32 bytes, and PCIe allows a completion to end at each such boundary. The inbound decoder splits a read of any legal length into chunks, one per cycle. Each chunk takes one tracker entry and returns one completion. An Unsupported Request also takes an entry and returns a single beat without data. Chunks of one request complete in address order, and completions of different requests may pass each other.

An entry that the output register frees at one edge can be written again at the next. A one-beat chunk then holds its entry from edge 1 to edge 7, seven cycles, so seven live entries are needed to carry one beat per cycle. Longer chunks need fewer entries per beat (a four-beat chunk holds its entry for ten cycles and carries four beats). Full rate must hold while half of the entries are held on hazards, which gives the floor:

   TRACKER_DEPTH >= 2 x 7 = 14

TRACKER_DEPTH was planned at 16, which leaves eight live entries with eight held, and may move within 14 to 24 after the first synthesis. It is 14, the floor, because the depth sets most of the area (see Size).

Completion start rule
~~~~~~~~~~~~~~~~~~~~~

The output register takes beat j (from 0) of a chunk at edge T + j, and the beat must be in its slot by the edge before. A chunk may therefore start at edge T only if each beat j was granted by edge T + j - 5. Its beats then leave on consecutive edges, and pcie_cc_tvalid stays high inside a completion. For example, a two-beat chunk whose beat 0 is granted at edge 2 and whose beat 1 loses its bank to a builder write and is granted at edge 4 starts at edge 8, not at edge 7.

Each buffer slot has a landed flag, which the grant of its beat clears and the landing sets. A landing that belongs to a grant dropped since (see Hazards) is discarded, so that a re-granted slot cannot carry a stale word. While the oldest chunk cannot start, the generator takes the oldest one that can, among chunks that are next in address order within their request. Each slot keeps the age of its grant, so the generator checks the rule for each beat in the choosing cycle.

Grant and bank arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~

One read beat is granted per cycle, into a bank that the builder is not writing in that cycle. The beats of a chunk may be granted in any order, and the grant takes the chosen chunk's first beat in address order whose bank is free. Aligned reads (every SQE fetch, every 128-byte block, every PRP list) begin in the same bank, so with the beats in address order the waiting chunks would all need one bank at chunk boundaries, and a builder write to it would leave the grant without a beat. The beats still leave in address order. The chunk is chosen in this order:

1. the chunk granted in the last cycle, if it has a beat left that can be read now, so that a chunk started out of age order completes whole,
2. in a cycle where the builder waits, the oldest chunk with a beat in that bank,
3. the oldest chunk with a beat that can be read now.

The grant and the hazard check on the addressed entry resolve in the same cycle. A write accepted in a cycle and a read granted in the same cycle reach the bank control registers on the same edge and cannot name the same bank, and the accesses of one bank reach the macro in the order in which they were accepted or granted.

In a conflict between a builder write and a read in one bank, the write goes first, unless a read lost in that bank at the previous conflict. A read counts as lost only when the write took the bank of the beat that the grant would otherwise have chosen and no other beat could be granted in that cycle, so that a conflict that costs the completion stream nothing does not slow the builder. It never waits two cycles in a row. The accept comes from registers alone, so that the builder's accept does not depend on the grant logic in the same cycle. In a cycle where the builder waits, the oldest read of that bank takes the grant.

One grant per cycle against one beat out per cycle leaves no spare read bandwidth. A cycle without a grant in a saturated workload is a beat lost for good, so the grant must find an eligible beat in each cycle. Reads and builder writes of one bank share its single port, so both rates hold while no bank is asked for more than one access a cycle, as in the workload run. A one-beat read needs the bank of its word, and every read of a PRP list of up to four entries is word 0 of its slot in PRP bank 0, where each list's first word is written. A bank that is asked for more still serves one access a cycle, and the builder waits at most one cycle for each word. A conflict in which every waiting read needs the builder's bank costs one completion beat. The read then waits in the tracker beside the live entries, so later conflicts find reads in other banks, and the rate holds once the builder has started.

Hazards and held requests
~~~~~~~~~~~~~~~~~~~~~~~~~

The builder marks an SQ entry or a PRP slot busy from the edge that takes beat 0 of its descriptor until its last word write is accepted. With at most two commands in flight the busy set has at most four members. In each cycle each entry with beats left compares them with the PRP slot of its chunk, or with the SQEs of its next beat and of its last beat. A chunk covers one or two SQEs, or one PRP list. An SQE or list of the chunk that it has not begun (none of its words granted) must not be busy while the chunk still needs it. One that it has begun may be finished while busy, because its words stay old until the builder's first write to it is accepted. The chunk is held when a not yet begun SQE or list is busy, or when a builder write to a begun one is accepted before its last word is granted.

A held chunk drops the beats it has been granted, and the read pipeline kills their landings at each stage. It keeps its entry, clears its grant ages, and reads all its beats again once none of its SQEs or lists is busy. A chunk that waits on a busy entry before its first grant counts as held too. A member becomes visible before the first write of its entry is accepted, and the accesses of a bank keep their order, so each chunk returns each SQE and each PRP list wholly old or wholly new.

The later chunks of a held request drop their beats and free their entries one cycle after the hold, and the decoder stops splitting that request in the same cycle. The held entry keeps the rest of the request, whose start and length follow from its own header. When the held chunk's last beat has left, the entry stays occupied until the decoder takes the rest, ahead of new requests once it has finished the request it is splitting. A held request therefore costs one entry, however long it is. The decoder splits one request at a time, so the chunks of a request take consecutive allocations.

Command builder
---------------

The descriptor format, the fields that the builder changes and the outcome of each descriptor are given in Interface (section Descriptors). An SQE is written as two words in two SQ banks, and a PRP list as up to four words in alternating PRP banks, at most one word per cycle.

Descriptor beats go into a port register at the pins and are worked on in the next cycle (tail lookup, slot allocation, owner write, BAR base for PRP entry 2), and a word can be offered to the banks from the cycle after that. The builder takes beat 0 at most once every four cycles, a dropped one included. A descriptor of up to four beats is therefore taken at full rate, and longer ones take one cycle a beat, while no bank that it writes is asked for a read in the same cycle (see Grant and bank arbitration). Behind the port register the words wait in the output register and two more entries, so desc_ready stays high while at most three of these four places are taken, and a write that waits for a read stops the descriptor port only when two words are already waiting. The builder can take beat 0 of the next descriptor while the words of the previous command still wait for their banks, so two commands are in flight at most, and a third beat 0 waits until the older command's last word is accepted.

An entry or slot joins the busy set on the edge that works on beat 0, one edge after the beat was taken or, for a beat that waits for space, on the edge that finds room, and its first word reaches the banks no earlier than that edge, so the member is visible before any write of it. It leaves the busy set after the cycle in which its last word write is accepted. The SQ tail doorbell is requested on that same edge, so a drive that reads after the doorbell reads the new words.

PRP slots are allocated on beat 0 of a descriptor with the list flag set, because the slot number is part of the CID in the first word. Each slot records its owner queue (128 x 4 bits). A slot is freed by a forwarded CQE on its owner's queue whose CID has the list flag set, or by the disable of its owner queue. Any other forwarded CQE with the list flag set, one on another queue, one that names a free slot or one that names the slot of a command still in the builder, leaves the slot as it is and is counted. Disabling a queue frees all its slots in one cycle, including one that a command in progress is still filling. Queues disabled by one write are swept one after another, lowest first, and a sweep waits while a beat 0 taken just before the disable is being worked on, but not while a beat 0 waits for space, so all are free within 17 cycles of the write. A list descriptor for a queue whose sweep is still pending waits. That command's remaining words are written ahead of any word of a later command that takes the slot, because the builder writes its words in order, so the later list is left intact. The cancelled command advances no tail and rings no doorbell.

The per-queue reserved tail, which counts commands still in the builder, and the head that the CQ monitor returns give the full flags (a queue holds at most 31 commands). desc_full[q] is high only while queue q is enabled, since a disabled queue takes and drops descriptors. The builder sees QUEUE_ENABLE as it was two cycles before beat 0 is taken. desc_full[q] and desc_prp_empty are registered outputs, from which the IOP keeps credits as an NVMe host does. A descriptor for a full queue, or one that needs a list while the pool is empty, stops in the port register after beat 0 and holds the descriptor stream until space is freed.

desc_ready is a register, because desc_ready cannot depend on desc_data in the same cycle (see Port budgets). Beat 0 is therefore taken whenever the pacing, the word queue and the limit of two commands allow, without a look at its queue, so a full queue or an empty pool costs the other queues no cycle. In the cycle that takes beat 0, a 16:1 select on its queue and list fields picks a registered per-queue flag that tells whether the queue had room in the cycle before, in the enable view that the beat is taken with. If it had, no later event can take that room away before the beat is worked on, so desc_ready stays high for beat 1. If not, desc_ready falls and the beat waits in the port register, where the registered full flag, the pool and a pending sweep of its queue are checked in every cycle. It is worked on in the first cycle that finds room, and desc_ready rises in the next. A waiting beat takes no entry or slot and adds nothing to the busy set. If its queue is seen disabled while it waits, it is dropped and counted instead, because the sweep of that queue may have run already and a slot taken after it would never be freed. A beat 0 with desc_last is dropped and counted without waiting.

Completion queue monitor
------------------------

The monitor owns both CQ macros. After a core reset it clears all 512 entries in 256 cycles, and when a queue is enabled it clears that queue's 32 entries in 16 cycles, starting two cycles after the register write and taking queues enabled together one after another. It holds pcie_cq_tready low through the inbound decoder meanwhile, from a register (cq_hold, read as STATUS bit 0). A request that pcie_cq took in the few cycles before cq_hold rose can still bring a CQE write to the queue being cleared, which the clearing may overwrite. A drive posts no CQE to a queue before the create command that follows the enable, so this is allowed. After a core reset the expected phase reads 0 until the queue is enabled. It can take a CQE write in any cycle, because its reads and sweep writes yield to it.

Each queue has a pending flag that a CQE write sets. The monitor serves pending queues in round-robin order, with one read in flight, so it forwards at most one CQE every two cycles. That is 500 CQEs per 1,000 cycles against at most 250 commands, one CQE each. The CQE output register and one held entry follow, and a read starts only when one of them is free. It reads the head entry, and if the phase tag matches the expected phase, it forwards the CQE on the cqe port, advances the head, inverts the expected phase at the wrap from 31 to 0, and reads the next entry. A mismatch clears the flag until the next CQE write to the queue. A write in the same cycle as the read, or later, sets the flag again, so no CQE is missed. A read that would meet a CQE write in the same bank and cycle waits, and a read in flight when its queue is disabled does not forward.

For each forwarded CQE the monitor passes the SQ head to the builder, releases the PRP slot when the CID's list flag is set, and requests a CQ head doorbell with the new head. The builder frees the slot only if the queue owns it. These take effect when the monitor finds the matching phase tag, which can be some cycles before the IOP takes the CQE on the cqe port, so a released slot can be given to a new command while its CQE still waits there.

nqe_doorbell keeps one waiting SQ tail doorbell and one waiting CQ head doorbell per queue, and serves the 32 in round-robin order through a select register and the pcie_rq output register, one doorbell per cycle. A request reaches pcie_rq_tvalid two cycles later when the port is idle. A doorbell takes the newest value of its queue and kind when it moves into the output register, and a value that arrives while it waits for pcie_rq_tready makes another doorbell, sent after it, because a stream source must hold its data until the transfer. A disabled queue's doorbells not yet presented are discarded. The CQ head doorbell address is the full 64-bit sum of SQ_DOORBELL[q] and DOORBELL_STRIDE.

Register interface
------------------

The configuration, counters and status registers are in the core_clk domain. nqe_regs_axil holds the AXI4-Lite handshake and its address, data, strobe and response registers on cfg_clk at the east edge. It serves one access at a time, a waiting write ahead of a waiting read, and passes it to nqe_regs by a four-phase handshake over the single-cycle paths of Clocks. It raises a request with the address and data. nqe_regs performs the access in the first core_clk cycle that sees the request and raises its acknowledge with the response one cycle later, and both fall in turn. The response is registered on cfg_clk, so a write's response is presented at least two core_clk cycles after the new value is in place, and the units use the new value from the cycle in which the response is presented at the latest. A core reset ends the access with SLVERR (reads return 0). A cfg reset alone abandons the transfer and keeps the configuration. If nqe_regs had seen the request, the write is done with all its strobed bytes, and nqe_regs drops its acknowledge when the request falls.

The AXI4-Lite readies are cfg_clk registers. A path from a core_clk register to an axil\_ output would start at the core_clk edge between two cfg_clk edges and have 1,000 - 900 - 30 = 70 ps, less both clock insertions, so the readies cannot follow the synchronized core reset combinationally. The core reset is therefore applied to the core logic only once the register port has seen it. A cfg_clk flop without a reset of its own (core_reset_seen) samples the core reset synchronizer at every cfg_clk edge and drops the readies at that edge, and the core_clk units take the synchronizer's output ANDed with that flop. Every interface thus stops taking transfers at the same edge, at the third or fourth core_clk edge after core_rst_n is asserted. Release is not delayed, and with test_mode high the synchronizer's output drives the core reset alone. A cfg reset reaches the readies directly, since it is a cfg_clk signal. The register map is given in Interface (section AXI4-Lite).

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, and the registers on port paths must be clocked near that mean. Each input goes into a register at the pins with at most a few gates in front of it, and each output comes from a register at the pins through at most a few gates. The 420 ps left on the IOP streams leaves no room for decode logic behind the wire from the pin, and a path from an input port to an output port would have 1,000 - 2 x 400 - 30 = 170 ps on the PCIe streams and no time at all on the IOP streams.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, in and out
     - Left inside the block
   * - pcie_cq\_, pcie_cc\_, pcie_rq\_
     - core_clk
     - 400 ps
     - 1,000 - 400 - 30 = 570 ps
   * - desc\_, cqe\_
     - core_clk
     - 550 ps
     - 1,000 - 550 - 30 = 420 ps
   * - axil\_
     - cfg_clk
     - 900 ps
     - 2,000 - 900 - 30 = 1,070 ps
   * - all ports, shift mode
     - shift clock
     - 3.0 ns
     - 10,000 - 3,000 - 30 = 6,970 ps

The AXI4-Lite port registers are clocked by cfg_clk for this reason. A direct path from axil_wdata into a core_clk register would be captured at the next core_clk edge, 1,000 ps after the launching cfg_clk edge, which leaves 1,000 - 900 - 30 = 70 ps.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.5:1, wider than tall. Its area is set by 46% starting utilization, taken as the synthesized cells' area plus the macros' area over the core area. With A the synthesized cell area and M the macros' area:

   core area = (A + M) / 0.46, width = sqrt(1.5 x core area), height = width / 1.5

The outline was frozen at RTL freeze (commit 739a216) from that synthesis at TRACKER_DEPTH = 14. A is 11,433.9 um2 of standard cells and M is 19,567.0 um2 by the macros' LEF outlines (6 x 33.25 x 84 + 2 x 16.72 x 84), so the core area is 31,000.9 / 0.46 = 67,393 um2. The width is 317.952 um, a whole number of 0.054 um sites, and the height of 211.968 um rounds up to 786 rows of 0.270 um, 212.220 um. The core is thus 317.952 x 212.220 um at 45.9% starting utilization. A margin of eight rows (2.16 um) on each side gives a die of 322.272 x 216.540 um (69,784.8 um2). The floorplan takes these figures as given and prints the utilization that the current netlist gives. The scan flops, swapped in after the floorplan, add about 1,700 um2 (0.073 um2 a flop), and the tree, hold buffers and repair add more within the 54% left.

The macro band also sets a floor on the width. The four pairs are 2 x 16.72 + 3 x (2 x 33.25) + 4 x 16 = 296.9 um wide with their channels, and the two ends and the three gaps between the backs of pairs take at least 3 um each, so the core is at least 311.9 um wide. At the frozen width of 317.952 um the gaps are about 4.2 um.

Size
~~~~

The specification estimates the block at about 50,000 cells. Most of the cells serve the tracker, whose depth has a floor of 14 entries (see Chunks and the tracker). Each entry costs about 3,300 cells: its 4 x 256-bit data buffer of 1,024 flops, its share of the buffer's read mux, and its header, flags and age order. The parts that do not scale with the depth are the six macro write registers (1,536 flops), the doorbell addresses (992 flops) and the read path's muxes. At the floor the synthesized netlist of the frozen RTL has 72,565 cells (68,353 without buffers and ties, 23,494 flops), so the planned size at TRACKER_DEPTH = 14 is about 72,600 cells, 45% above the estimate, and no depth in the range comes nearer. The grant's match flags (design review L1) add 189 flops and bring the synthesized netlist to 73,815 cells. The locked limit on cells is a ceiling at twice the estimate, against which the size check allows 1.5 times, and not the planned size.

Bands
~~~~~

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - north
     - the rest, 78 um at 214 um
     - PCIe port registers, inbound decoder, tracker with its buffer, completion mux register, completion generator, doorbell output
   * - middle
     - 84 um
     - the macros, and in the channels the bank control registers, the hold buffers of the macro inputs and the first stage of the completion mux
   * - south
     - 52 um
     - builder, CQ monitor under the CQ pair, register interface toward the east edge, clock and reset entry at the southwest corner

The macro band starts 52 um above the south edge of the core, so the north band is 214 - 52 - 84 = 78 um tall at the first synthesis's outline (71 um at the planned one). The tracker's buffer and its read mux, the bulk of the cell area, sit in the north band beside the PCIe pins, so that band is the taller one.

Macros
~~~~~~

All macro pins are on the left edge of the macro in its LEF, on M4, with the read data (rd_out) in the lower 37 um and the write data, address and controls above it. The macros stand in facing pairs with a channel of 16 um between their pin edges. From west to east: the CQ pair, SQ0 and SQ1, SQ2 and SQ3, PRP0 and PRP1.

.. list-table::
   :header-rows: 1

   * - Pair
     - West macro
     - East macro
     - Read data
     - Write data and controls
   * - CQ
     - MY
     - R0
     - south, to the monitor
     - north, from the decoder
   * - SQ0 and SQ1, SQ2 and SQ3, PRP0 and PRP1
     - R180
     - MX
     - north, to the tracker
     - south, from the builder and the bank control

Read data thus reaches the tracker through the channels without crossing a macro, which leaves M5 to M7 over the macros to the power grid and a few north-south control nets. The gaps at the band's ends and between the backs of pairs are 3 to 5 um wide and hold no cells.

The channel width comes from its routing and its cells. Across the busiest cut of an SQ or PRP channel run about 280 nets: 256 bits of read data after the first mux stage, or the 256-bit write word and the two banks' address and controls. M3, M5 and M7 give 27.8 + 20.8 + 15.6 = 64 vertical tracks per um. With half of them left after the straps and the pin access of 523 pins along each macro edge, the nets need about 9 um. The channel also holds about 3,200 cells: the bank control registers, the first mux stage, and about five hold buffers for each of the 532 macro inputs, because the macros need about 50 ps of hold at each corner. At 0.1 um2 each and 40% density that is another 10 um over the 84 um length. The two needs share the channel's area, and 16 um leaves room for both. The CQ channel carries 2 x 128 bits each way and takes the same width.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - north
     - pcie_cq\_, pcie_cc\_, pcie_rq\_
     - 323 + 317 + 130 = 770 over 320 um
   * - south, within 20 um of the southwest corner
     - core_clk, cfg_clk, core_rst_n, cfg_rst_n
     - 4
   * - south
     - desc\_, cqe\_
     - 276 + 134 = 410
   * - east
     - axil\_
     - 114 over 214 um
   * - west
     - scan_in, scan_out, scan_en, test_mode
     - 34

The north edge is the densest, at one pin per 0.42 um, or one per eight M5 tracks.

Power grid
----------

The standard cell rails are on M1 and M2. Straps run on M5 (vertical, 5.4 um pitch) and M6 (horizontal, 5.4 um pitch), and the top straps on M7 (vertical), which the supply reaches from bumps. The bumps are 16 um pads on a 50 um pitch for each rail, with the VDD and VSS arrays offset by 25 um in both directions and centred on the die, so about 25 bumps of each rail stand over a 320 x 214 um core. The M7 straps alternate between VDD and VSS every 5 um and are aligned so that a strap of each rail runs under the centre of each bump column of that rail. Each M7 strap of a bump's net under the pad is a feed point every 4 um along the pad, and these feed points are given to the IR analysis. The M5 straps of the core grid cross each macro and drop onto its M4 supply rails.

For IR, each 256x256 macro draws 4 mW and each 256x128 macro 2.5 mW, 29 mW in all. The logic's power comes from the workload run's activity.

The static drop must stay within 3% on each rail. The drops of the chip's grid and of the block's add up, so the limit is shared between the levels. The whole 3% belongs to this level until chip integration gives it a share. The chip team sets the share from its analysis, as 3% less the drop that it finds between its supply and the block's M7 feed points, and the block then tightens its IR limit in its sign-off configuration to that share.

Clock plan
----------

Both clocks enter at the southwest corner, beside the IOP's clock root. Most flops, the macros and the PCIe pins lie toward the northeast, and the farthest port flops are about 320 + 214 = 534 um of Manhattan distance from the entry.

Each of the RTL's clock gates is cloned so that one clone drives a group of at most 24 flops within 40 um directly, which makes the gate stage the last level of the tree and leaves the enable paths only the gate's own delay short. The clock stage builds the levels above the clones itself, placed by position:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Budget at SS
   * - port and pin buffer
     - BUFx24 at the clock pin
     - 55 ps
   * - trunk, about 280 um to a centre at about (190, 120) um
     - BUFx24, one repeater
     - 90 ps
   * - centre buffer and region hop, about 200 um
     - BUFx12 for each region at the centre
     - 80 ps
   * - region buffer
     - BUFx24 at the region node
     - 40 ps
   * - leaf buffers
     - BUFx16f for at most 16 clones within 40 um, stepped down for balance
     - 35 ps
   * - gate clones and their flops
     - ICGx4
     - 45 ps
   * - total
     -
     - 345 ps

The sinks are split by count into regions of at most 75 um (width plus height). The centre is the clear point that minimizes the trunk plus twice the longest hop. Every region hop has a repeater midway and one at the region node, so that every region sees the same stages and about the same wire however near it lies to the centre. Where the centre lies in the macro band, a midway repeater stays out of the band except in the centre's own channel. A region of a few sinks, whose node repeater drives only one or two leaves, would end up to 57 ps ahead of the large ones, so it gets BUFx4 pads ahead of its node repeater, about 18 ps each at SS, up to 10 ps short of the latest region. The leaf buffers are stepped down where their flops still see the clock early. The trunk and the hops carry a rule of double spacing and may use M4 to M7. Confined to M6 and M7, they took the tracks that the SRAM read buses need across the macro band.

The macros' clock pins are taken off the net while the tree is built, and each gets a BUFx12f at the pin that hangs on a repeater of its own beside the region node, one level above the leaves and ahead of the pads. A macro is therefore clocked about one buffer stage ahead of the flops that drive its inputs, which covers part of its 50 ps hold requirement, and its read paths gain the same time. The macro inputs had over 250 ps of setup slack at SS in route-2, so they can afford it.

The cfg_clk tree reaches the 117 flops of nqe_regs_axil and the cfg_clk reset synchronizer at the east edge. It is built the same way with its hops drawn out to the length of core_clk's, and its mean arrival is matched to core_clk's by BUFx4 stages at its pin, so that both clocks meet the skew target together. The clock tree check (make check-clock-tree) measures both trees on the routed design, at each corner and in both modes, and the run records give the routed figures.

Derived stack
-------------

A script makes the seven-metal platform at build time from the installed kit. It removes M8, M9, V7 and V8, with V9 and the pad layer that only M9 reaches, from the technology LEF, the track and router layer lists, the extraction rules and the KLayout layer map, and writes the results under build/. The flow, the extraction and the sign-off configuration use only these files, and the kit's DRC and LVS decks apply unchanged. A second script confirms that the final GDS has no shape on M8, M9, V7 or V8, by the kit's layer numbers.

Known risks
-----------

- The completion mux gathers 256-bit read data from six macros spread over about 250 um into one register, in the cycle after the macros' 240 ps clock to output.
- The corner entry must reach the far port flops and macros within 350 ps of insertion and 80 ps of skew, over two clocks that must also be balanced against each other.
- One grant per cycle against one beat out per cycle leaves no spare read bandwidth. A chunk held after some of its beats were granted costs beats that are not made up.
- The SQE rate has no spare either. The pacing of one descriptor every four cycles is the builder's ceiling, so a builder write that waits for a read costs SQEs unless the word queue absorbs it.
- M5 to M7 carry both the only upper power grid and the nets that cross the macros.
- The macro inputs need about 50 ps of hold at each corner, and the macros' views are typical only, so figures that rest on them are estimates.
