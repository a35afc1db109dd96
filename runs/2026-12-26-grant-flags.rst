Match flags for the tracker grant
=================================

Route-4 and route-5 miss setup at SS on the beat grant: the worst paths start at the builder's write register (u_builder.build_wr_bank), form the write accept, compare the write and the busy set with every tracker entry, choose the beat and end at a beat slot's grant age register (u_tracker.age). Routed, the path is 33 cells and 934 ps. This record covers the RTL change that takes the compares out of the grant cycle, on the branch grant-flags. It has not been through layout.

Path before the change
----------------------

A synthesis of the frozen RTL (commit 739a216), timed by OpenSTA at SS with an ideal clock and no wires, gives the same path with the same cells, 753.5 ps into u_tracker.age. Four other starting points end within 37 ps of it, so moving one compare alone would not have been enough:

.. list-table::
   :header-rows: 1

   * - Start
     - Slack at 1 ns, unplaced
   * - builder write registers (bank and PRP, the accept leg)
     - 238.0 ps
   * - header start and last slot (the in-range decode)
     - 241.6 ps
   * - builder busy set (the busy compare)
     - 262.1 ps
   * - read responder read_first
     - 261.6 ps
   * - write address compare
     - 275.3 ps

Change
------

The builder publishes the next state of its write register and of its busy set. The read responder registers, for every tracker entry, its match with the write and with each busy member, and copies of the write's valid bit and banks, all computed from those next states and from the tracker's allocation. The grant cycle then reads flops where it read compares. The tracker keeps each chunk's beat slots as a mask, and the responder hands it the granted beat as a one-hot mask in place of the slot number. The hazard still combines the live accept with the registered flags, so the grant and the hazard check on the addressed entry resolve in the same cycle. Behaviour at the ports is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure, synthesis at TRACKER_DEPTH 14, SS, no wires
     - Frozen RTL
     - Change
   * - worst path into u_tracker.age
     - 753.5 ps, 27 gates and 6 buffers
     - 573.6 ps, 23 gates and 3 buffers
   * - cells
     - 72,353
     - 73,553
   * - flip-flops
     - 23,474
     - 23,663

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sequential equivalence with the frozen RTL at TRACKER_DEPTH 4 (tclsh tb/proofs/grant_proofs.tcl)
     - tracker by PDR, read responder by k-induction at depth 4, builder's next-state outputs by PDR, BMC to 12 steps on the tracker and builder; the case run fails each proof on its planted defect
   * - the same at TRACKER_DEPTH 14
     - tracker by PDR (2,260 s); the read responder undecided (base case to step 2 after 27 minutes, stopped), so not proved
   * - protocol models (make model)
     - both pass
   * - testbench, twelve runs, with assertions that every flag equals its live compare
     - all pass with the headline figures 1000, 250, 7 and 1000; every run's summary equals the frozen RTL's
   * - sign-off function checks (design, bench, mutants, coverage)
     - pass; 27 of 30 and 19 of 20 mutants, 100% of lines and 99.52% of branches

Review
------

A review of the change against the requirements and the specification found no functional fault, and three faults to mend before it is adopted:

- The core reset sits in series with the busy compares. The builder's reset term in busy_load_index brings u_regs.u_axil.core_reset_seen, a cfg_clk flop at the east edge, through a 13-way and a 30-way fanout and the 9-bit compare into the busy flags, at +2.2 ps of slack at global placement, with 56 of 84 busy-flag endpoints under 50 ps. The flags already clear in reset through the valid bits, so the term can go. A trial without it passed the twelve runs and moved that path to +269 ps at global placement, the worst busy flag to +30.3 ps and the block's WNS there to -39.1 ps (frozen RTL -72.8 ps, the change as committed -165.7 ps). A second cone, from u_tracker.hold_pulse through split_abort and the allocation into the write flags, stands at +6.7 ps with that fix.
- At global placement the change as committed made unrelated paths worse (u_doorbell.out_addr from -48.1 to -165.7 ps, u_regs.g_door address from +25.0 to -129.9 ps), and the reset fix recovered most of it (-28.2 and +37.9 ps). One placement of each was run, so the cause is not proved.
- The write flag of an entry allocated while the builder's write is held over (read_responder line 174) can be replaced by its old value without any run failing. Only the assertion and the proof see it. A second survivor, bit 6 of the busy flags stuck at 0, drops the second command's lower-half SQE from the hazard, and no run caught it either. Both now have tests (below).

The review also noted that the draft design-review row places build_wr_bank[0] south of the macro band, where route-4 has it 7 um below the band's north edge, so the gain comes from fewer logic levels rather than from a band crossing; that the read responder's flag invariants close at TRACKER_DEPTH 14 when proved alone (PDR, 135 s); that the mutant-proof wrappers need the new ports; and that a few new names (write_banks beside write_bank, write_offered beside write_valid) read too alike.

Tests after the review
----------------------

The hazard run now holds four descriptors whose entries cover both halves of a block, each busy under an even and an odd number of earlier descriptors, and fills every tracker entry with reads of the busy half, none of which may complete before the descriptor is released. It fails on the busy-flag survivor (read 12 of queue 2, entry 8, completed while its descriptor was held). The banks run now makes the builder's write wait a cycle behind a lone read in banks 0 to 3 and offers a second read of the entry being written around that cycle; with the held-over write flag left stale it fails on the read responder's flag assertion. Without that assertion the stale flag is not seen: it lasts the single cycle of the builder's forced accept, and is read only for a chunk that has begun, which an entry allocated the cycle before has not. The twelve runs pass on the change with the same figures.

The mutant-proof wrappers take the new ports, and the read responder's lockstep proof rebuilds the builder's registers from its next-state outputs and runs by k-induction (PASS in 112 s; abc pdr was undecided after 33 minutes). make mutant-proofs passes (read responder, register block, tracker in 1,702 s, CQ monitor, chunk slots), and its case run fails as it must. The sign-off function checks give 28 of 30 and 19 of 20 mutants, the busy-flag mutant caught by the hazard run, and 100% of lines and 99.52% of branches.

Reset term removed
------------------

The builder's busy members now load only when a command starts, and their load index no longer passes through the reset. In reset every member's next valid bit is low, which clears its flags, so the term changed nothing at the ports. The builder's equivalence proof compares a member's index only while the member is valid, and its case run swaps the two commands' loads. The read responder's write copies are renamed offer_valid and offer_banks, apart from write_valid and write_bank of the accepted write.

.. list-table::
   :header-rows: 1

   * - Check, after the fix
     - Result
   * - equivalence with the frozen RTL at TRACKER_DEPTH 4
     - builder by PDR (10 s) and BMC to 12 steps, tracker by PDR and BMC, read responder by k-induction at depth 4 (153 s); the case run fails all five checks
   * - testbench, twelve runs
     - all pass; each run's log, less the simulator's timing lines, equals that of the same testbench on the frozen RTL
   * - read responder lockstep proof (make mutant-proofs, that proof alone)
     - PASS
   * - sign-off function checks (design, bench, mutants, coverage)
     - pass; 28 of 30 and 19 of 20 mutants
   * - synthesis at TRACKER_DEPTH 14, SS, no wires
     - worst path into u_tracker.age 576.0 ps (20 gates and 3 buffers, from u_read_responder.read_first); frozen RTL 753.5 ps; 73,815 cells against 72,353
   * - global placement, same flow as the frozen RTL's run
     - WNS -39.1 ps against -72.8 ps; the worst paths now start at u_regs.u_axil.core_reset_seen and end at outputs and doorbell address registers, and none ends in u_tracker.age within the first 30

The mutant check now classes an inverted compare in busy_load_alloc_match (read_responder line 148) as equivalent. That compare is used only for an entry that is allocated in the cycle that a command starts. The case does arise: a count added to a scratch copy of the read responder, not kept, saw it in ten of the twelve runs (1,943 times in the queues run, with the entry matching the member 29 times). Why the inverted compare is not seen at the ports was not determined, and no test yet targets it.

Layout trial
------------

Trial t7 took the change with the tree of run tree-5b through synthesis, placement, the clock stage and global route with the flow of commit efbbd89 and tree-5b's clock stage (3 threads). Global routing ended without overflow, and timing at SS on the global-route estimate reads WNS -67.3 ps and TNS -1,410.5 ps, against -129.4 ps and -17,074 ps for the frozen RTL with route-4's tree and -117.4 ps and -20,199 ps with tree-5b (run tree-5). The worst path now runs from a beat slot's age register into u_read_responder.grant_stage_slot, and the next are gate-clone enables in the inbound path. The trial was not detail-routed, so no figure here counts against a limit.

Status
------

The change is adopted with the reset term removed. Its figures after detailed routing come with the next routed run.
