Design review
=============

The specification was reviewed before design work by readers who had no part in it and were given only the requirements and the specification. Each case below was worked through step by step and shown to fail before it was accepted. The specification carries every fix. R10 to R12 were found afterwards by reading the specification against its own reset and command identifier rules, and M1 to M3 by the protocol model of the queues (Murphi), which keeps each rule switchable so that its counterexample can be replayed. L1 was found in layout. Its fix changes no behaviour at the ports, and the change was reviewed against the requirements and the specification by a reader who had not seen it before.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A completion starts before its beats can follow. A two-beat chunk has beat 0 granted at edge 2, the builder takes the bank of beat 1 at edge 3, and beat 1 is granted at edge 4. A rule of "every beat landed or granted" starts the chunk at edge 7, beat 1 lands at edge 8, and pcie_cc_tvalid drops inside the completion. The lost cycle is never made up. A re-granted slot could also send a stale word from a dropped read.
     - high
     - A chunk starts at edge T only if each beat j was granted by edge T + j - 5. Per-slot landed flags are cleared by the grant, landings of dropped grants are discarded, and the generator takes the next chunk that qualifies meanwhile.
     - testbench check, in all eleven runs, that pcie_cc_tvalid stays high from the first to the last beat of a completion. workload run, with descriptors offered in each cycle against saturated SQ reads: cpl_beats_per_kcycle at least 1000.
   * - R2
     - The tracker is too shallow. A one-beat chunk holds its entry from edge 1 to edge 7, so seven live entries are needed for one beat per cycle. At a depth of 8 with 4 entries held, 4 live entries give about 570 beats per 1,000 cycles.
     - high
     - TRACKER_DEPTH at least 14, planned 16, within 14 to 24 after the first synthesis.
     - hazard run at the chosen depth, with one-dword reads among the live traffic and half of the entries held: held_cpl_beats_per_kcycle at least 1000. The depth is recorded with the synthesis run.
   * - R3
     - A held chunk pins its request's later chunks. Four 512-byte reads whose first chunks meet busy entries hold 4 entries and park the other 12, so pcie_cq_tready stays low and completions stop for every drive while only a quarter of the tracker waits on hazards.
     - high
     - Later chunks of a held request drop their beats and free their entries. The held entry keeps the rest of the request, and the decoder splits it again after the held chunk completes, ahead of new requests.
     - hazard run, whose held requests include reads of 256 bytes, 512 bytes and 2 KiB on a busy entry of queue 0 while drives 1 to 15 read at full rate.
   * - R4
     - The AXI4-Lite port paths have 70 ps. axil_wdata arrives 900 ps after the cfg_clk edge and a core_clk register captures it at 1,000 ps, less 30 ps of uncertainty. Reads fail the same way.
     - high
     - AXI4-Lite address, data, strobe and response registers on cfg_clk at the east edge, which gives each port path 1,070 ps.
     - sign-off checks slack and sdc on the axil\_ paths, func mode at SS.
   * - R5
     - PRP slot ownership rests on the command identifier alone. A disabled queue strands its slots until the pool is empty and every queue stalls. A bad CQE on queue 3 that names slot 12 of queue 9 frees the slot for reuse while drive 9 still reads it.
     - high
     - Each slot records its owner queue. A CQE frees a slot only on the owner's queue, a queue disable frees the queue's slots, and descriptors for a disabled queue are consumed and counted as errors.
     - queues run (queue 3 disabled with commands outstanding and enabled again, in traffic). slots run (a CQE on queue 3 that names a slot of queue 0, counted in STRAY_SLOT_COUNT, and a disable of queue 4 that returns its slots to an empty pool).
   * - R6
     - Non-posted requests other than memory reads get no completion. An AtomicOp to the CQ region would be taken as a CQE and a FetchAdd elsewhere dropped, so the drive's completion timer expires.
     - high
     - The request type is decoded before the region. Only posted memory writes can be CQEs or be dropped. Every other non-posted request, and a read outside the SQ and PRP regions, completes with Unsupported Request.
     - errors run (AtomicOps, I/O, configuration and locked read requests, reads of the CQ and unmapped regions and across regions, each with its Unsupported Request completion and UR_COUNT).
   * - R7
     - One full queue stalls descriptors for all 16 drives for as long as one drive pauses, and a pause of about 1 ms for garbage collection is ordinary.
     - medium
     - desc_full[15:0] and desc_prp_empty outputs. The IOP keeps credits and does not offer a descriptor for a full queue or a list without a free slot. If it does, the builder takes that descriptor's beat 0 and stalls the stream from the next beat until space is freed, as Interface states.
     - queues run. Drive 5 pauses until desc_full[5] rises, and the other queues keep their descriptor rate within two per 1,000 cycles of the rate they had just before, under the same traffic. A descriptor for queue 5 then stalls the stream with desc_ready low after its beat 0 until drive 5 resumes.
   * - R8
     - The scan chain rules contradict each other. About 150 cfg_clk flops against 1,200 or more per core_clk chain cannot make a single-clock chain within 10% of the others.
     - medium
     - 16 chains within 10%. One chain starts with the cfg_clk flops and continues into core_clk flops behind a DLLx1 lockup latch.
     - CI check of the placed design's scan targets (chain count, lengths, lockup latch). The scan shift simulation (make scan-sim) loads and unloads every chain of the final netlist.
   * - R9
     - Gated leaves lag free ones. Each buffer slot's gate drives 256 flops (118 fF, above any ICG's maximum load), so gated leaves sit 50 to 75 ps behind free ones, and the tree builder balances gated branches only coarsely.
     - medium
     - Every register group sits behind one gate stage, with ungated groups behind a gate held open, and the gate stage counts in the 350 ps insertion budget.
     - Trial clock tree on the first placement, which reports the gate stages on each register's clock path and still misses the budget (runs, First placements). The clock tree check (make check-clock-tree) measures insertion and skew on the routed design at each corner and mode.
   * - R10
     - A reset asserted asynchronously into synchronously reset flops clears some flops of a register one cycle before the others. The AXI4-Lite path can then give a one-cycle write strobe with address 0, or a doorbell can leave half cleared.
     - high
     - Each reset synchronizer synchronizes assertion as well as release (two plain flops, bypassed in test_mode). Its two edges are counted in the minimum reset lengths.
     - reset_sweep run (core reset, cfg reset and both, at their minimum lengths, starting in each cycle of an AXI4-Lite write and read). core_reset run (minimum length with a CQE write and an AXI4-Lite write open). The four-state simulation (make reset-sim) checks that no control output is unknown after both resets.
   * - R11
     - A command without a PRP list can free another command's list on the same queue, because the CID's slot field always holds some code.
     - high
     - The CID is {list, slot, iop_tag}, and the monitor releases a slot only when the list flag is set.
     - protocol model, which finds the same case with the rule switched off. slots run. With the pool exhausted, a command without a list on queue 1 completes, and then a CQE on queue 1 with the list flag clear names a slot that queue 1 owns. desc_prp_empty must stay high.
   * - R12
     - A core reset inside a PCIe packet leaves the engine and the controller out of step. The engine takes the rest of a request as a new one, and the controller waits for the end of a completion that will not come.
     - high
     - The first-beat flag in tuser starts every request, and beats are discarded until it is seen. The PCIe controller discards a completion that was cut short.
     - core_reset run. core_rst_n is asserted for its minimum length after the first beat of a three-beat CQE write, whose other beats then arrive without the first-beat flag and must be discarded, and a read follows at once. The discard of a cut completion is the controller's duty, and the testbench's pcie_cc checker discards one in the same way.
   * - M1
     - The full check counts written commands only. With commands still in the builder, a queue that looks one entry short of full takes another descriptor, and the builder overwrites an SQ entry that the drive has not fetched.
     - high
     - The full flag counts the reserved tail, which includes the commands still in the builder.
     - protocol model. queues run, where drive 5 pauses while descriptors for queue 5 are offered in each cycle until desc_full[5] rises.
   * - M2
     - A queue is disabled while the builder still fills a command's PRP list. The disable frees the slot, and another command takes it while the old list words are still to be written.
     - medium
     - The builder writes its words in order, so the cancelled command's words land ahead of the later command's, and the later command's slot stays in the busy set until its own last word. The model holds the disable until the builder has no command of the queue, which is the stricter form of the same rule.
     - protocol model. findings run (a descriptor finished after its queue is disabled, and reads of a PRP slot while it is written). queues run (queue 3 disabled with commands outstanding).
   * - M3
     - The IOP stops taking CQEs while its descriptor waits on desc_ready. The descriptor needs space that only forwarded CQEs free, the monitor stops when its output is not taken, and both wait for ever.
     - medium
     - No change in the block. Integration states the IOP's duty to keep taking CQEs while a descriptor waits.
     - protocol model, which deadlocks with the rule switched off.
   * - L1
     - The beat grant and the hazard check do not fit one cycle after routing. In route-4, at SS in func mode, 238 endpoints miss setup by up to 64.1 ps (7,678 ps in total). The worst path starts at the builder's write bank register, placed in a channel 7 um inside the north edge of the macro band, forms the write accept, compares the write and the busy set with every tracker entry, chooses the beat and ends at a beat slot's grant age register (u_tracker.age[5][2]), with 934 ps of logic that the ECO stage had already sized. Paths from the entry headers into the same registers miss by almost as much.
     - high
     - The compares are made one cycle early and kept in flops beside the grant logic. The builder publishes the next state of its write register and busy set, the tracker publishes its allocation, and the read responder registers, for each entry, its match with the write and with each busy member, together with copies of the write's valid bit and banks. The busy members load without the reset, which arrives late, and their flags clear in reset through the members' valid bits. The tracker keeps each chunk's beat slots as a mask, and the responder hands it the granted beat slot in place of the slot number. The grant and the hazard check on the addressed entry still resolve in the same cycle. In synthesis at TRACKER_DEPTH 14, timed at SS without wires, the worst path into the grant age registers falls from 753.5 ps to 576.0 ps (20 gates and 3 buffers). The block grows by 1,462 cells to 73,815, and 189 of the new cells are flip-flops.
     - Sequential equivalence with the RTL of the freeze commit at TRACKER_DEPTH 4 (tclsh tb/proofs/grant_proofs.tcl): the tracker and the builder by PDR, the read responder by k-induction, and a case run in which each proof fails on a defect built into its module. The tracker's proof also closes at TRACKER_DEPTH 14. The read responder's assertions that each flag equals its compare, in all twelve testbench runs, whose output matches that of the frozen RTL line for line. The hazard run holds descriptors whose entries cover both halves of a block under even and odd numbers of earlier descriptors, and the banks run offers a read of the entry being written in the cycle that the write waits.
