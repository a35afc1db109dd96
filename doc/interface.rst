Interface
=========

The engine is seen at six interfaces: the completer request and completion streams and the requester request stream toward the PCIe controller, the descriptor and completion streams toward the I/O processor (IOP), and the AXI4-Lite register port. Every stream except AXI4-Lite runs on core_clk. A transfer happens on a rising edge of its clock when valid and ready are both high. A source must hold valid and its data until the transfer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - core_clk
     - in
     - 1.0 GHz clock of every interface but AXI4-Lite
   * - cfg_clk
     - in
     - 500 MHz clock of AXI4-Lite, divided from the root of core_clk, rising edges aligned with core_clk
   * - core_rst_n
     - in
     - core reset, active low, asynchronous
   * - cfg_rst_n
     - in
     - register port reset, active low, asynchronous
   * - scan_en
     - in
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - scan test mode, 0 in functional mode. Bypasses both reset synchronizers.
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - scan chains

Each reset port is sampled by two flip-flops of its own clock. A cfg reset takes effect at the second cfg_clk edge after cfg_rst_n is asserted. A core reset takes effect at the first cfg_clk edge at which the synchronized core reset is high, which is the third or fourth core_clk edge after core_rst_n is asserted, so that the register port sees it no later than the core logic does. Each reset ends at the second edge of its own clock after its port is released. The minimum low time is 4 cycles of core_clk for core_rst_n and 4 cycles of cfg_clk for cfg_rst_n. A core_rst_n pulse of that length keeps the core logic in reset for at least one whole core_clk cycle at either phase of cfg_clk. The two resets can be asserted in any order and overlap in any way.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core_rst_n alone
     - Clears the configuration and every core_clk control register (valid flags, states, pointers and counters) of the tracker, the builder and the CQ monitor. Data registers are not cleared, so a data output such as cqe_data or cqe_queue has no defined value while its valid is low. The read buffer and memory contents are not cleared, except that all 512 CQ entries are cleared by a sweep of 256 cycles that starts when the reset ends. pcie_cq_tready stays low until the sweep has finished. desc_ready is low during the reset. An AXI4-Lite transfer that has not been answered by the edge at which the core reset takes effect, including one taken at that edge, completes with SLVERR (reads return 0) and reaches no register. A response loaded at that edge counts as answered.
   * - cfg_rst_n alone
     - Clears the AXI4-Lite interface registers. A transfer in progress is abandoned without a response. A write whose address and data had both been accepted either takes full effect or none. The configuration registers and all traffic on the other interfaces are not affected.
   * - both
     - Both effects. The sweep starts when core_rst_n ends.

No interface acts on a transfer while the logic behind it is in reset: every ready output of an interface is low from the edge at which a reset of that logic takes effect until the logic is ready again, and the AXI4-Lite readies are low for either reset. Valid outputs fall at the same edge, except that a core reset keeps an AXI4-Lite response that is already presented. The PCIe controller must discard any completion that was cut short by core_rst_n (one that had no beat with tlast). The IOP must restart its descriptor stream at a descriptor boundary after core_rst_n, and must not rely on a descriptor that was cut short having been written.

Completer request (pcie_cq\_)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - pcie_cq_tvalid, pcie_cq_tready
     - in, out
     - handshake
   * - pcie_cq_tdata[255:0]
     - in
     - write data, address aligned: dword lane k holds the dword at a byte address with bits [4:2] equal to k
   * - pcie_cq_tkeep[7:0]
     - in
     - one bit for each dword lane that carries data. Lanes outside the request's dwords are ignored.
   * - pcie_cq_tlast
     - in
     - last beat of the request
   * - pcie_cq_tuser[55:0]
     - in
     - request header, valid on the first beat only

Every request is a packet of one or more beats. Its header is in tuser on the first beat, and its first data, if any, is in tdata of that same beat. A request without data (a read) is one beat with tkeep zero and tlast high.

.. list-table:: Request header (pcie_cq_tuser)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - first
     - 1 on the first beat of a request, 0 on every other beat
   * - 4:1
     - type
     - request type, see below
   * - 18:5
     - address
     - dword address within the BAR (byte address bits [15:2])
   * - 29:19
     - length
     - length in dwords, 1 to 1023, with 0 meaning 1024
   * - 45:30
     - requester_id
     - requester ID, returned in the completion
   * - 55:46
     - tag
     - tag, returned in the completion

.. list-table:: Request types
   :header-rows: 1

   * - Code
     - Request
     - Posted
   * - 0
     - memory read
     - no
   * - 1
     - memory write
     - yes
   * - 2, 3
     - I/O read, I/O write
     - no
   * - 4, 5, 6
     - AtomicOp FetchAdd, Swap, CAS
     - no
   * - 7
     - memory read lock
     - no
   * - 8 to 11
     - configuration read and write, type 0 and 1
     - no
   * - 12 to 15
     - message (with or without data)
     - yes

Requests are whole dwords; byte enables are not carried. A beat whose tuser first bit is set always starts a new request. A beat that arrives outside a request without the first bit set is discarded, so after core_rst_n the engine discards the rest of a request that it had begun to receive.

BAR map
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Byte offset
     - Size
     - Layout
   * - SQ
     - 0x0000
     - 32 KiB
     - queue q at q x 2 KiB, 32 entries of 64 bytes
   * - PRP
     - 0x8000
     - 16 KiB
     - slot s at s x 128 bytes, 16 entries of 8 bytes
   * - CQ
     - 0xC000
     - 8 KiB
     - queue q at q x 512 bytes, 32 entries of 16 bytes
   * - unmapped
     - 0xE000
     - 8 KiB
     -

Handling of requests
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - memory read that lies wholly within the SQ region or wholly within the PRP region
     - successful completions with data
   * - memory read that touches the CQ or unmapped region, or crosses from one region into another
     - one completion with Unsupported Request
   * - any other non-posted request (types 2 to 11)
     - one completion with Unsupported Request, after its last beat
   * - memory write in the CQ region, 16-byte aligned, a multiple of 4 dwords long, every CQE complete in tkeep, and ending within the region
     - each CQE is written to its CQ entry
   * - memory write in the CQ region that is not 16-byte aligned, not a multiple of 4 dwords long, or not ending within the region
     - dropped whole and counted in CQE_DROP_COUNT
   * - memory write in the CQ region with a CQE incomplete in tkeep, or with beats that do not match its length
     - the beat where the fault is seen and the rest of the write are dropped, the CQEs of earlier beats stay written, and the write is counted once in CQE_DROP_COUNT
   * - CQE write to a queue that is disabled
     - that CQE is dropped and counted in CQE_DROP_COUNT
   * - memory write outside the CQ region, or a message
     - dropped and counted in WRITE_DROP_COUNT

A memory write belongs to the region of its first dword.
A read is split into chunks at every 128-byte boundary of the address, and each chunk returns one completion. A read of up to 1024 dwords is accepted at one chunk a cycle, so pcie_cq_tready is low while a long read is split. pcie_cq_tready is also low while the tracker has no free entry, while the CQ monitor clears CQ entries, and during core reset.

Completer completion (pcie_cc\_)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - pcie_cc_tvalid, pcie_cc_tready
     - out, in
     - handshake
   * - pcie_cc_tdata[255:0]
     - out
     - completion data, address aligned as on pcie_cq_tdata
   * - pcie_cc_tkeep[7:0]
     - out
     - dword lanes that carry data
   * - pcie_cc_tlast
     - out
     - last beat of the completion
   * - pcie_cc_tuser[49:0]
     - out
     - completion header, valid on the first beat only

.. list-table:: Completion header (pcie_cc_tuser)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - first
     - 1 on the first beat of a completion, 0 on every other beat
   * - 1
     - ur
     - 1 for Unsupported Request, 0 for successful completion
   * - 6:2
     - lower_address
     - byte address bits [6:2] of the first dword of the completion (0 for an Unsupported Request to a request other than a memory read)
   * - 17:7
     - remaining
     - dwords from the start of this completion to the end of the request (the byte count divided by 4). 1 in an Unsupported Request.
   * - 23:18
     - dwords
     - dwords in this completion, 1 to 32, or 0 in an Unsupported Request
   * - 39:24
     - requester_id
     - from the request
   * - 49:40
     - tag
     - from the request

A successful completion carries one beat for each 32-byte word of the chunk, so one to four beats. Once its first beat is valid, pcie_cc_tvalid stays high until its last beat is taken. An Unsupported Request completion is a single beat with tkeep zero and tlast high.

Completions of one request leave in address order. Completions of different requests may pass each other in any order. Each chunk of a read returns each 64-byte submission queue entry and each PRP list either wholly as it was before a write by the command builder or wholly as it is after it (see Ordering).

An uncontended memory read gives its first completion beat on pcie_cc at the seventh core_clk edge after the edge at which the request beat was accepted.

Requester request (pcie_rq\_)
-----------------------------

Doorbell writes to the drives leave here, one beat each.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - pcie_rq_tvalid, pcie_rq_tready
     - out, in
     - handshake
   * - pcie_rq_tdata[63:0]
     - out
     - byte address of the doorbell register (bits [1:0] zero)
   * - pcie_rq_tdata[95:64]
     - out
     - doorbell value: the new tail (SQ tail doorbell) or the new head (CQ head doorbell), 0 to 31
   * - pcie_rq_tdata[127:96]
     - out
     - zero

The SQ tail doorbell of queue q is at SQ_DOORBELL[q]. Its CQ head doorbell is at SQ_DOORBELL[q] + DOORBELL_STRIDE. Doorbells of one queue and kind are merged: a doorbell takes the newest value of its queue and kind when it is presented on pcie_rq, and values that arrive while it waits for pcie_rq_tready are sent in a later doorbell. A queue's SQ tail doorbell is sent only after every word of the entries and lists up to that tail has been written.

Descriptors (desc\_)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - desc_valid, desc_ready
     - in, out
     - handshake
   * - desc_data[255:0]
     - in
     - descriptor beat
   * - desc_last
     - in
     - last beat of a descriptor
   * - desc_full[15:0]
     - out
     - bit q is high while submission queue q is enabled and has no free entry
   * - desc_prp_empty
     - out
     - high while no PRP list slot is free

A descriptor is two beats that carry the 64-byte SQE, followed by one to four PRP list beats when the command has a list. Beat 0 holds SQE dwords 0 to 7 and beat 1 dwords 8 to 15, dword k in bits [32k+31:32k] of its beat. Dword 0 bits [31:16], where the SQE carries its command identifier (CID), carry control fields instead:

.. list-table:: Descriptor control (beat 0, bits [31:16])
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 19:16
     - queue
     - submission queue number q
   * - 20
     - list
     - 1 if PRP list beats follow beat 1
   * - 23:21
     - reserved
     - ignored
   * - 31:24
     - iop_tag
     - the IOP's tag for the command

The command builder writes the SQE to the tail entry of queue q with these changes. The CID becomes {list, slot[6:0], iop_tag[7:0]}, where slot is the PRP list slot given to the command, and 0 when list is 0. When list is 1, PRP entry 2 (dwords 8 and 9) becomes the bus address of the slot, {BAR_BASE, 16'h0} + 0x8000 + slot x 128. Each PRP list beat holds four 8-byte list entries, entry k of the beat in bits [64k+63:64k], and the beats fill the slot from its start. Every other field is written as given.

When the SQE and its list are written, the tail advances and an SQ tail doorbell is requested. The builder accepts at most one descriptor every four cycles, so a descriptor of up to four beats is taken at full rate while reads and descriptor writes together ask no SRAM bank for more than one access a cycle, also while other queues are full or no slot is free.

.. list-table:: Descriptor outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - queue enabled, not full, and a slot is free if list is 1
     - SQE and list written, tail advanced, doorbell requested
   * - queue full, or list is 1 and no slot is free
     - Beat 0 is taken and waits in the builder until the queue has a free entry and, if list is 1, a slot is free. Until then nothing is written, no entry or slot is given and nothing is marked busy. desc_ready is low from the cycle after beat 0 is taken until space is freed, so beat 1 waits. The descriptor then goes on as in the first row. If the queue is disabled while beat 0 waits, the descriptor is dropped and counted in DESC_ERROR_COUNT. The IOP must not offer such a descriptor, and desc_full and desc_prp_empty tell it when not to.
   * - queue disabled
     - every beat up to desc_last is taken and dropped. DESC_ERROR_COUNT counts the descriptor.
   * - desc_last on beat 0
     - the beat is dropped and counted in DESC_ERROR_COUNT, also when its queue is full or no slot is free
   * - list is 0 and desc_last is not on beat 1
     - the SQE is written, the beats after beat 1 up to desc_last are dropped, and the descriptor is counted
   * - list is 1 and desc_last is on beat 1, or more than four list beats
     - the SQE is written with the list address, the list beats present (up to four) are written, any beats after the fourth list beat up to desc_last are dropped, and the descriptor is counted

Submission queue q is full when its tail plus one equals its head, modulo 32, so it holds at most 31 commands. The head follows the SQ head pointer of the completions that the CQ monitor forwards.

Completions to the IOP (cqe\_)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - cqe_valid, cqe_ready
     - out, in
     - handshake
   * - cqe_data[127:0]
     - out
     - the 16-byte CQE as the drive wrote it
   * - cqe_queue[3:0]
     - out
     - the completion queue that received it

The CQ monitor keeps, for each enabled queue, a head index and an expected phase tag, which are 0 and 1 when the queue is enabled. When a CQE write arrives for a queue, the monitor reads the queue's head entry. If the entry's phase tag (dword 3 bit 16) equals the expected phase, the monitor forwards the entry, advances the head, inverts the expected phase when the head wraps from 31 to 0, and reads the next entry. Otherwise it waits for the next CQE write to that queue. Entries therefore leave in queue order for each queue. Queues with pending CQEs are served in round-robin order, one CQE per turn.

For each forwarded CQE the monitor also:

- sets the queue's SQ head to bits [4:0] of the CQE's SQ head pointer (dword 2 bits [15:0]),
- frees the PRP list slot named in the CID (dword 3 bits [14:8]) when the CID's list bit (dword 3 bit 15) is set, the slot belongs to this queue and no command in the builder still writes it, and otherwise, when the list bit is set, counts the CQE in STRAY_SLOT_COUNT and frees nothing,
- requests a CQ head doorbell with the new head.

AXI4-Lite (axil\_)
------------------

The register port is AXI4-Lite on cfg_clk, with a 16-bit byte address and 32-bit data. Its address, data, strobe and response registers are clocked by cfg_clk. The registers that it reaches are in the core_clk domain. One access is handled at a time. A write is taken when both its address and its data have arrived, and when a read and a write are both waiting, the write is served first. A write does not count as waiting while the response of the previous write is still presented, so a read that is waiting then is served first. The response is OKAY for a mapped register, SLVERR (2) for a write to a read-only register, and DECERR (3) for an address that maps no register, in which case reads return 0 and writes have no effect. Address bits [1:0] are ignored. The ready outputs are low from the second cfg_clk edge after cfg_rst_n is asserted, and from the edge at which a core reset takes effect (see Clocks and resets), until the first cfg_clk edge after that reset ends. A response already presented (bvalid or rvalid high) when the core reset takes effect is kept. awready, wready and arready are each high while that channel holds no address or data, and after a reset they rise at the first cfg_clk edge after it ends.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ID
     - RO
     - 0x4E514501
   * - 0x004
     - STATUS
     - RO
     - bit 0: CQ clearing in progress. Bit 1: no PRP list slot free. Bits [20:16]: free tracker entries.
   * - 0x008
     - QUEUE_ENABLE
     - RW
     - bit q enables queue q. Reset 0.
   * - 0x00C
     - DOORBELL_STRIDE
     - RW
     - bits [15:2]: byte distance from a queue's SQ tail doorbell to its CQ head doorbell. Reset 0x0004.
   * - 0x010
     - BAR_BASE_LO
     - RW
     - bits [31:16]: bus address bits [31:16] of the engine's BAR. Reset 0.
   * - 0x014
     - BAR_BASE_HI
     - RW
     - bus address bits [63:32] of the BAR. Reset 0.
   * - 0x020
     - UR_COUNT
     - RC
     - Unsupported Request completions sent
   * - 0x024
     - WRITE_DROP_COUNT
     - RC
     - posted writes outside the CQ region and messages
   * - 0x028
     - CQE_DROP_COUNT
     - RC
     - CQE writes dropped (malformed, or to a disabled queue), counted once for each request
   * - 0x02C
     - DESC_ERROR_COUNT
     - RC
     - descriptors dropped or cut short
   * - 0x030
     - STRAY_SLOT_COUNT
     - RC
     - forwarded CQEs with the list bit set that freed no slot
   * - 0x100 + 16q
     - SQ_DOORBELL_LO[q]
     - RW
     - bits [31:2]: byte address bits [31:2] of the SQ tail doorbell of drive q. Reset 0.
   * - 0x104 + 16q
     - SQ_DOORBELL_HI[q]
     - RW
     - byte address bits [63:32]. Reset 0.
   * - 0x108 + 16q
     - SQ_STATE[q]
     - RO
     - bits [4:0]: SQ head. Bits [12:8]: SQ tail.
   * - 0x10C + 16q
     - CQ_STATE[q]
     - RO
     - bits [4:0]: CQ head. Bit 8: expected phase (0 after core reset until the queue is enabled).

RW registers take the bytes that wstrb selects. The bits not listed read 0 and ignore writes. The counters (RC) are 16 bits wide and stop at 0xFFFF. A write of any value, with any byte strobes, to a counter clears it. A counter that is incremented in the same cycle as it is cleared reads 1 afterwards.

Writing a 1 to a bit of QUEUE_ENABLE that was 0 enables the queue: its SQ head and tail, CQ head and expected phase are reset to 0, 0, 0 and 1, and its 32 CQ entries are cleared, which holds pcie_cq_tready low for 16 cycles (queues enabled by one write are cleared one after another, 16 cycles each). Writing a 0 to a bit that was 1 disables the queue. Its PRP slots are freed, descriptors for it are dropped and counted, its CQEs are dropped and counted, and its doorbells not yet presented on pcie_rq are discarded. Reads of its SQ and PRP memory are still served.

Ordering
--------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - drive read of an SQ entry or PRP slot that the builder is writing
     - The builder marks the entry and the slot busy from the cycle after it takes beat 0 of the descriptor, or after beat 0 stops waiting for space, before any of their words is written, until their last word is written. A chunk does not read on while an entry that it still needs and has not begun is busy. A chunk that began an entry before it became busy finishes it, unless a builder write to the entry is accepted first, in which case the chunk drops the beats it has read and reads them all again once the entry is written. The completion carries each entry wholly old or wholly new.
   * - builder write and drive read in one bank in one cycle
     - The builder's write goes first. The read goes first instead when, at the previous conflict in that bank, it lost and no other read could be granted. The builder never waits two cycles in a row.
   * - chunks of one request
     - Completions leave in address order.
   * - completions of different requests
     - The order is free.
   * - a later chunk of a request whose earlier chunk waits on a busy entry
     - The later chunks are dropped and split again from the waiting chunk's end once it completes. The order on pcie_cc is unchanged.
   * - CQE write against the monitor's read of the same entry
     - A write that was accepted before the read is seen by it. A write in the same cycle as the read or later is seen by a later read, which the write itself causes.
   * - two CQE writes to one entry
     - The later write wins.
   * - CQE write to a queue whose entries are being cleared after its enable
     - The CQE may be lost. A drive posts no CQE to a queue before the create command that follows the enable.
   * - doorbells of one queue
     - Merged until presented on pcie_rq. The value presented is the newest at that time.
   * - doorbells of different queues
     - The order is free.
   * - register write during traffic
     - The new value applies from one core_clk cycle after the write's response is sent at the latest. Traffic before that uses the old value.
   * - queue disable in mid-traffic
     - Commands already written stay in memory and can be read. Descriptors and CQEs for the queue that arrive after the write are dropped and counted. A descriptor that is in progress when the queue is disabled is completed, unless its beat 0 still waits for space (see Descriptor outcomes): its words are written, no tail advances, no doorbell is requested and DESC_ERROR_COUNT does not count it.
   * - descriptor for a full or disabled queue
     - See Descriptor outcomes.
   * - a CQE that names another queue's PRP slot
     - The slot stays in use by its owner. The CQE is forwarded and counted in STRAY_SLOT_COUNT.
   * - a CQE for a command without a list
     - No slot is freed, whatever the CID's slot field holds.
