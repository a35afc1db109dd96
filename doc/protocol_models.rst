Protocol models
===============

Two Murphi models check the queue protocol and the read pipeline before the RTL of the builder, the read responder and the CQ monitor is final. model/protocol/queue.m follows the messages between the IOP, the engine and the drives. model/protocol/read_pipeline.m follows the read path cycle by cycle, with its tables and only the stalls and bypasses that Specification (sections Completion start rule, Grant and bank arbitration, Hazards and held requests) states. Both are checked exhaustively with rumur, whose C is compiled with -O2 -mcx16 and run on four threads.

``make model`` builds and runs both under build/model/ and fails on any error, on a cover that is never hit, on a model that runs past 300 seconds, and when rumur is missing and cannot be installed (apt package rumur). ``make model-replay`` rebuilds each model with one rule turned back to its first version and fails unless the model catches it, which shows that each check can fail.

.. list-table:: Results of make model
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (4 threads)
     - Result
   * - queue.m
     - 2 queues and drives, SQ of 3 entries, CQ of 2, 2 PRP slots, builder 2 deep, 4 descriptors, 1 disable, 1 stray CQE
     - 22,575,746
     - 104 s
     - no error, 9 covers hit
   * - read_pipeline.m
     - tracker of 3 entries, 2 busy-set entries of 3 words in 2 banks, chunks of 1 to 3 beats, 3 reads of up to 6 words, 1 builder command
     - 7,586,244
     - 155 s
     - no error, 8 covers hit

The times were measured on the shared build machine under load from other jobs.

Queue protocol model
--------------------

Every run starts with both queues enabled. The IOP offers descriptors with or without a PRP list for any active queue, also when the queue is full or no slot is free, which stalls the descriptor stream as Interface (section Descriptors) states. The builder holds up to two commands, takes an entry at the tail and any free slot, writes two SQE words and one list word in order, advances the tail and requests the doorbell. A drive fetches SQEs between its head and the doorbell tail, reads the PRP list of a command that has one, completes commands, and posts each CQE with its phase tag and SQ head pointer when its CQ has space. The CQ monitor takes each CQE write, reads the head entry when the queue's pending flag is set, and forwards an entry whose phase matches. On forwarding it sets the SQ head, frees the named slot when the list bit is set and the slot belongs to the queue, and requests the CQ head doorbell. A queue is disabled and enabled again in the order that NVMe gives: the drive deletes its queues, completing the commands that it has fetched, and then the IOP disables the queue, enables it and creates the drive's queues. The disable frees the queue's slots at once and cancels the commands that the builder holds for it. A cancelled command still writes its words, but it never advances the tail or requests a doorbell, even when the queue is enabled again before it finishes. A CQE does not free a slot that the builder is writing. One drive may post one CQE that names a slot of the other queue.

Messages that a state does not expect are assertions: a read completion for a deleted queue, an SQE completion for a command that is not fetching, and a CQE from a drive whose queue was disabled.

.. list-table:: Checks of queue.m
   :header-rows: 1

   * - Check
     - Property
   * - ownership
     - A slot given to a command has no other command that can still read it (in the builder, waiting in an SQ or fetched and not completed). A slot is freed only when no such command is left, and never by a CQE that names another queue's slot. A fetched command's slot belongs to its queue (invariant).
   * - data
     - A drive never fetches an SQE that is stale (freed) or torn (not all words written), nor a PRP list that was freed or not yet written. The builder never writes an SQ entry that is still in use.
   * - order
     - The SQ head never moves past the tail. CQEs are forwarded in queue order, each once, because a forwarded entry's content is undefined afterwards. A cancelled command never writes over an SQE or list that a later command has already written.
   * - deadlock
     - The IOP and the drives have a fixed budget of work, so every run ends. A state where no rule is enabled and work is outstanding is an error (rumur --deadlock-detection stuck), and the rule quiet is enabled only when every command has completed and every CQE and doorbell has been delivered.

The model leaves out the following. The doorbell stream and the PCIe link are abstracted: a requested doorbell reaches the drive in one step, merged with any older one, and a served read goes straight to the drive. The read responder is one step that holds a read of a busy entry, and the cycle detail is the read pipeline model's. A drive holds one command at a time, so completions within a queue are in order. The admin path to the drive is one step, and the CQ clearing after an enable is atomic. Core reset, AXI4-Lite timing and malformed CQE writes are not modelled. After a drive has posted a CQE naming another queue's slot, the IOP offers that queue no more descriptors until it has been disabled and enabled again. This leaves out the case where the faulty drive's own queue takes the named slot before the CQE is forwarded. The CQE then frees that queue's own slot, which the engine cannot tell from a valid release, and only the faulty queue is affected.

A well-behaved drive never reads an entry that is still busy, because the doorbell follows the last word and an entry is reused only after the SQ head has passed it. The hold in the read responder therefore matters only for reads outside the protocol, which the read pipeline model makes.

Read pipeline model
-------------------

One rule is one core_clk edge, and the environment's choices for that edge are its parameters: a new read (start and last word) or none, a new builder command on a busy-set entry or none, and whether the builder offers a write. A read is taken by the request register only while no request is being split, no rest waits and an entry is free. The decoder splits one chunk per edge into the lowest free entry. Each entry holds one chunk with its request, block, first beat, length, per-beat grant and landed flags and data version, the held, rest, finished and dropping flags, and its age rank. Four pipeline stages carry a grant from edge G to its slot at G + 4, with the entry's generation and the version of the word read. The builder has one command at a time, and its busy member is visible from the edge after it is taken until its last write is accepted.

The grant follows Specification (section Grant and bank arbitration) in full: the chunk granted in the last cycle first, then in a cycle where the builder waits the oldest chunk with a beat in that bank, then the oldest chunk with a beat that can be read now. It takes that chunk's first readable beat in address order. The builder's write is accepted unless a read lost in its bank at the previous conflict, and a read is recorded as lost only when the grant would have taken a beat in that bank and no other beat could be granted. The hazard rule is the per-entry rule of section Hazards and held requests. The generator starts the oldest qualifying chunk, where each beat j is in its slot or in one of the last j stages, and its beats leave on consecutive edges.

.. list-table:: Checks of read_pipeline.m
   :header-rows: 1

   * - Check
     - Property
   * - data
     - Every beat of a completion carries the same version of its entry, so the entry is wholly old or wholly new.
   * - order
     - Chunks of one request leave in address order, each once, and the decoder never splits a request that has already completed.
   * - tvalid
     - Each beat of a started completion is in its slot when the output register takes it.
   * - landings
     - A landing reaches only the live chunk whose grant it carries (same generation), never a freed or reallocated entry.
   * - completion
     - Once the builder is idle and no read arrives, every outstanding request completes within 40 edges, which catches deadlock and livelock.

The covers show that the model reaches the collisions: a read that wins and one that loses a bank conflict, beats granted out of address order, a chunk that goes on reading an entry that has become busy, a held chunk that drops beats it had read, a later chunk marked by a hold, a rest taken by the decoder, and a chunk that starts while an older one waits.

The model leaves out the following. A chunk lies in one busy-set entry of three words, so the case of a four-beat SQ chunk that covers two SQEs, where the hazard compares the SQEs of the next and the last beat, is not modelled. There is one builder command per run and one at a time, where the RTL has two in flight. The completion sink never stalls pcie_cc. Unsupported Request completions, the CQ region and reads longer than two chunks are not modelled. The tracker has 3 entries and at most 3 requests are outstanding.

Findings
--------

Each row was a counterexample of a first version of a model or of a rule as first written, and the testbench case shows it at the ports. The eight rows whose rule is a switch in the model are replayed by ``make model-replay``, which also turns off the read pipeline's hazard check to show that the torn-entry check catches it. The two rows that came from a first version of the modelled drive or builder are not replayed.

.. list-table::
   :header-rows: 1

   * - Trace
     - Rule that was settled
     - Testbench case
   * - queue.m: one command of queue 1 is written (tail 1, head 0) and two more are in the builder. The full check uses the written tail only, so a fourth descriptor takes entry 0, which the drive has not fetched.
     - The full check and desc_full count the commands that the builder holds: a queue is full when its tail plus the commands in flight plus one equals its head.
     - Offer back-to-back descriptors to one queue until desc_full rises, with the drive not fetching, and check that no SQE is overwritten before the drive reads it and that desc_full rises at 31 commands.
   * - queue.m: queue 1 is disabled while the builder still holds its command, and enabled again before the builder finishes. The in-progress command completes as Interface (section Ordering) first said, so it advances the new queue's tail and its words land in the new queue's entry.
     - A command that the builder holds when its queue is disabled is cancelled: its words are still written, ahead of every later command, but it never advances the tail or requests a doorbell, even after the queue is enabled again. The disable frees the queue's slots at once. Because the builder writes its commands in order, a cancelled word that lands in a freed slot or entry is overwritten by the slot's next owner before that owner's doorbell.
     - Disable a queue in the cycle after the builder takes beat 0 of a descriptor with a list for it, and enable it again at once. No doorbell may be sent for the old command, and when the new queue's first command and a command of another queue that gets the freed slot ring their doorbells, their SQE and list must hold only their own words.
   * - queue.m: a command without a list and a list command on one queue, both in the SQ. The first completes with slot field 0, which is the second's slot, and the slot is freed while the second command still has to read its list.
     - A CQE frees a slot only when the CID's list bit is set and the slot belongs to the CQE's queue (Interface, section Ordering), confirmed.
     - Submit a command without a list, then a list command that gets slot 0, on one queue, and complete the first one first. No slot may be freed, and desc_prp_empty must not fall.
   * - queue.m: the IOP holds a descriptor for a full queue and does not take the CQE waiting on the cqe port, so the monitor cannot forward the CQE that would free the queue.
     - The IOP must keep taking CQEs (cqe_ready) while a descriptor of its own is stalled.
     - In the directed descriptor-stall run, check that the stall ends once the CQEs are taken. This is an integration rule, so the bench keeps cqe_ready independent of desc_ready.
   * - queue.m: a CQE write lands between the monitor's read of the head entry and the read's result. When the stale result clears the pending flag, the new CQE waits for a write that never comes, and the drive waits for CQ space.
     - The pending flag is cleared when the read starts, and a write in the same cycle or later sets it again (Interface, section Ordering), confirmed.
     - Post a CQE write in the cycle of the monitor's read of the same queue, after a phase mismatch, and check that it is forwarded without another write.
   * - queue.m, first version of the drive: a drive that deletes its SQ ignored CQ head doorbells, so it could not post the completions that finish the deletion.
     - The engine keeps forwarding CQEs and sending CQ head doorbells for a queue until it is disabled, and the IOP disables a queue only after the drive has deleted its queues.
     - Run the queue disable sequence with CQEs of the deleted queue still in the CQ and check that they are forwarded and the head doorbell sent before the disable.
   * - queue.m, intermediate version: the disable freed a queue's idle slots and the builder freed the slot of its command when it finished. A stray CQE from drive 1 had freed drive 1's slot while the builder wrote it, the slot went to queue 0, and the builder's late free then released queue 0's slot.
     - A slot is freed only by the disable sweep or by a CQE, never by the builder, and a CQE does not free a slot that the builder is still writing. Under the model's assumption about faulty drives the second part is never needed (the model passes without it), and it guards the case that the model leaves out.
     - Post a CQE naming another queue's slot while that queue is disabled and enabled, and check STRAY_SLOT_COUNT and that the other queue's lists stay intact.
   * - read_pipeline.m: a read of words 1 to 3 splits into chunks on block 0 and block 1. The block 0 chunk is held, the later chunk is marked and still granted in that cycle, and its landing arrives four edges later in the freed entry.
     - A later chunk freed one cycle after a hold can still be granted in that cycle, so its landings must be killed when its entry is freed, not only those of the held chunk.
     - Hold the first chunk of a two-chunk read while the second chunk's beat is granted, and send a new read that takes the freed entry at once, and check that the new completion carries no word of the old chunk.
   * - read_pipeline.m: a one-chunk read of block 0 is held, and in the same edge the decoder writes the second chunk of a read of words 2 and 3 while its first chunk is held. The held entry keeps the rest, so the second chunk is read twice.
     - The decoder stops splitting a request in the edge of the hold, and a chunk that it writes in that edge counts as a later chunk (Specification, section Hazards and held requests, states the stop).
     - Hold the first chunk of a multi-chunk read in the cycle in which the decoder splits its second chunk, and check that each chunk leaves once and in order.
   * - read_pipeline.m, tracker of 2: reads 0 and 1 of words 0 to 3 are both held, and each keeps its rest. Read 2 enters the decoder with no free entry. Both held chunks leave and their entries wait with their rests, and the decoder waits for an entry for read 2.
     - A read waits in the request register while no entry is free (Specification, section Inbound decoder), confirmed as required.
     - Fill the tracker with held reads that keep rests and offer a new read, and check that pcie_cq_tready stays low until an entry is free and that every read completes.

Two more results bound the rules. With chunks of two beats, a chunk that has begun an entry is never dropped, because the grant gives the chunk granted in the last cycle its remaining beat before the builder's second write. A drop of beats already read therefore needs chunks of three or four beats, as PRP lists and 128-byte SQ chunks have, which is why the model uses three-word entries. Without the discard of landings on a hazard drop (the discard on a free kept), the model finds no error at this size, because an entry stays busy long enough that the dropped landings arrive before the chunk is granted again. The discard on a drop is kept because it costs nothing and does not rest on the builder's timing.

Decisions in the models
-----------------------

The following choices were made where the plan is silent. The RTL must follow them, or the models must be rerun.

- The message model treats the SQ head pointer of a CQE as the number of SQEs the drive has fetched, and the drive posts it only for reads that have completed.
- A read is recorded as lost in a bank only when the grant, evaluated once more without the builder's write, would have taken a beat in that bank and the actual grant found none. In a cycle where the builder waits, the grant takes the chosen chunk's beat in that bank.
- A later chunk marked by a hold may still be granted in the cycle before it is freed, and it never starts a completion, because an earlier chunk of its request is in the tracker.
- A held chunk that has begun its entry is held only when a builder write to the entry is accepted while it still has a beat to grant after that cycle. A write accepted in the cycle of its last grant leaves it whole.
- Age is the order of allocation, and a rest taken by the decoder is split again as a new request.
