# nqe: NVMe initiator queue engine

nqe is the NVMe initiator queue engine of a switch-attached storage HBA. It holds the submission queues, PRP lists and completion queues for up to 16 drives in eight SRAM macros, which the HBA exposes as a 64 KiB PCIe BAR. It turns the I/O processor's descriptors into submission queue entries and PRP lists, rings the drives' doorbells, answers the drives' peer reads at one completion beat per cycle, and checks and forwards their completions. The block is hardened flat on ASAP7 with a seven-metal stack (M8, M9 and their vias removed), at 1.0 GHz.

![Routed layout of nqe](doc/images/nqe_route.png)

Routed layout of run route-9 (commit f73dceb), which repeated route-8's layout exactly, so that both pictures drawn from its final database are byte for byte route-8's: signal wires on M2 to M7 over the cells, the macro pairs at the west and east ends of the band, PCIe pins on the north edge, descriptor and CQE pins on the south edge, AXI4-Lite on the east edge. The second picture shows its clock nets alone: the trunk along the south edge from the clock pins at the southwest corner and up the channel at x = 190 um to the centre, the region hops leaving the centre, and the leaves over the north and south logic bands. Both pictures are drawn by scripts/place_picture.tcl from the final database (PICTURE_STAGE=final, and PICTURE_NETS=clock for the second).

![Clock nets of route-9](doc/images/nqe_route_clock.png)

**Status: not signed off, SIGNOFF OPEN.** Run route-9 built commit f73dceb with `make signoff` end to end in one go, from a fresh clone with an empty build folder, in 5 h 33 min. Its sign-off command gave SIGNOFF OPEN with 25 checks passed and every miss on the pending list: setup -3.6 ps on 1 endpoint at SS in func mode, and 4 pins over the slew limit at SS and 4 at FF, in func and shift mode alike. The own clock tree check meets the skew at every corner (69.2 ps at SS) and misses the insertion delay of 350 ps (435.5 ps at SS, 355.5 ps at TT), which is listed too. Route-9 repeated route-8 exactly, from the synthesis to every sign-off figure, because only the pending list and documents changed between them. runs/2026-12-27-route-9.rst gives the run. Release 1.0 (commit 492243a, run route-4) is the last release.

**RTL freeze:** the RTL was frozen at commit 739a216. One change followed, for the setup miss of route-4 and route-5: the per-entry match flags of the tracker grant (commits 7e5ca02 to b7979d0, design review L1), proved equivalent to the frozen RTL at its ports. Route-4 to route-6 used the frozen RTL, and route-7 to route-9 the RTL with the match flags.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| setup, SS, func and shift | 0 ps slack | -3.6 ps (1 endpoint, u_read_responder.read_first[5] to grant_stage_slot[1]) | sign-off, route-9 |
| hold, SS, TT and FF | 0 ps slack | met, worst +7.1 ps (FF, shift mode) | sign-off, route-9 |
| clock insertion, core_clk, SS | 350 ps | 435.5 ps (355.5 at TT, 314.2 at FF) | make check-clock-tree, route-9 |
| clock skew, core_clk, SS | 80 ps | 69.2 ps (58.1 at TT, 53.5 at FF) | make check-clock-tree, route-9 |
| clock insertion and skew, cfg_clk, SS | 350 ps, 80 ps | 421.8 ps, 23.8 ps | make check-clock-tree, route-9 |
| port registers from the mean clock arrival | 50 ps | met | sign-off, route-9 |
| clock-pin slew at TT | 60 ps | met | sign-off, route-9 |
| slew, capacitance and fanout | Liberty and SDC | 4 slew pins at SS (worst u_read_responder.g_bank[0].wdata[90]/D at 0.330 ns against 0.32), none at TT, 4 at FF; capacitance and fanout clean | sign-off, route-9 |
| SLVT share of cells | 28% | 8.9% | make check-vt-mix, route-9 |
| static IR drop per rail | 3% | 2.28% VDD, 1.39% VSS (bump feed points) | sign-off, route-9 |
| DRC and LVS | clean | clean | sign-off, route-9 |
| router violations, global route overflow | 0 | 0, 0 | route-9 |
| Liberty models against the block | 5 ps | 1.2 ps on the worst arcs, 9.3 ps over every port (pcie_cc_tkeep[0]), at SS | make check-liberty-timing, route-9 |
| completion beats per 1,000 cycles, no bank asked for more than one access a cycle | 1000 | 1000 | bench, workload run |
| SQEs per 1,000 cycles, in the same window | 250 | 250 | bench, workload run |
| completion beats per 1,000 cycles, half the tracker held | 1000 | 1000 | bench, hazard run |
| read latency | 8 cycles | 7 cycles | bench, latency run |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off, route-9 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20, the survivors proved invisible | sign-off, route-9; make mutant-proofs |
| size | about 50,000 cells, an estimate | 73,807 standard cells and 8 macros at TRACKER_DEPTH 14, the depth floor, at about 3,300 cells an entry (plan, Size), 1,462 of them for the grant's match flags | synthesis |
| outline | 1.5:1 at 46% | 317.952 x 212.220 um core, frozen at RTL freeze, 46.2% at start, 52% routed | sign-off, route-9 |

The sign-off and bench figures are from route-9's sign-off run (runs/signoff.csv), and the clock tree figures from the own clock tree check in the same make signoff run, on the final database with its own extraction. The Liberty figures are from route-9's hand-off set. The own checks of that run passed for the Vt mix, utilization, stack layers and regeneration, abstract, scan shift and four-state reset, and failed for the clock tree's insertion delay as listed. Every bad-input case of the own checks was seen to fail as it must. make signoff therefore exits 2. CI (`bash .ci/run`) passed on commit eb0d95e in a fresh clone (7 passed, 0 failed, 8 min 37 s on 8 CPUs). runs/index.rst lists every run.

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the protocol models (`make model`), the RTL at TRACKER_DEPTH 14 with the grant's match flags, the testbench of twelve runs with its reference model and overlapping AXI4-Lite traffic, coverage and mutants in CI, proofs that the surviving mutants cannot be seen in functional mode (`make mutant-proofs`), the derived stack and its checks, synthesis with each register's own name, the frozen outline, power grid, scan with chains ordered by clock leaf, placement on a wire estimate fitted to extraction, the clock tree, routing, the ECO stage in two rounds, GDS, and the hand-off set (`make handoff`). Route-9's sign-off run passed rtl, structure, static IR drop with the bump feed points, equivalence, crossings, gate-level simulation, coverage, mutants, size, placement, macros, grid, routing, power, DRC, LVS, the SDC, constraint and exception checks, corners, parasitics, clocks and the throughput goals, and it met hold at every corner and mode. Its own clock tree check met the skew at every corner. Route-9's hand-off set passed all five hand-off checks.

Open, each in signoff/pending:
- Setup misses by 3.6 ps at SS in func mode on 1 endpoint, from u_read_responder.read_first[5] to grant_stage_slot[1]. The ECO's last round repaired it to its 15 ps margin on its own extraction, and the incremental reroute of that round's 1,264 nets moved it by about 19 ps.
- 4 pins exceed their slew limit at SS (4 at FF, none at TT), in func and shift mode alike, the worst the D pins of two read responder bank write registers (0.330 ns against 0.32 ns), the rest within 4.5 ps of the limit. The last round found none of them over on its own extraction.
- The clock tree misses 350 ps of insertion at SS (435.5 ps) and at TT (355.5 ps), and cfg_clk at SS (421.8 ps). Three different routed trees have missed the target on extracted parasitics (runs/index.rst). The farthest flops lie about 534 um from the clock pins at the southwest corner, and the trunk alone reaches the centre about 190 ps after the edge at SS. M6 and M7 are faster, but a tree confined to them overflowed global routing, because over the macros M6 is the only horizontal layer and the SRAM read buses need it.

Open as a limit of the architecture, outside the sign-off items: reads and builder writes of one bank share its single macro port, so the two rates hold only while no bank is asked for more than one access a cycle. Every read of a PRP list of up to four entries is word 0 of its slot in PRP bank 0, where each list's first word is written. Reads gathered there, or in the SQ bank that the builder writes, lower one rate or both, and when the builder starts, a conflict in which every waiting read needs its bank costs one completion beat, until the waiting reads spread over other banks (Specification, Grant and bank arbitration).

Closed since route-8: the clock skew (69.2 ps at SS, 58.1 ps at TT, 53.5 ps at FF), by the ECO stage's balance on its own extraction, which steps down the leaf and SRAM pin buffers above early sinks (runs/2026-12-26-clock-balance.rst); and hold (worst +7.1 ps), by repairing with a 12 ps margin, which covered what the reroutes moved. The margin's 3,347 hold buffers in the first round changed 7,716 nets, so that round routed the repaired placement again in full.

On the frozen RTL the mutant check passes (27 of 30, 19 of 20 in control logic). Four mutants survive, and `make mutant-proofs` (tb/proofs) proves each of them invisible in functional mode. The read arbitration's bank-0 term for tracker entry 11 (read_responder line 242) sets only a continuation flag for an entry whose last beat has just been granted, and a lockstep proof of both responders on one tracker finds no cycle in which their outputs differ. The write response data that a read always overwrites (regs line 314) is proved equivalent at every port of the register block with scan_en and test_mode low and cfg_clk rising at every second core_clk edge. The CQE queue output that is not cleared in reset (cq_monitor line 56) is proved to differ only while cqe_valid is low, where the interface leaves cqe_data and cqe_queue undefined. The inverted clock on the gate of read-buffer slot 55 writes that slot half a cycle early, which could be seen only if the completion output register took a slot in the cycle that ends with its landing. A k-induction proof shows that this never happens for any of the 56 slots, assuming that no read chunk ends in a lower beat slot than it starts, and a second proof shows that assumption on the decoder for every input sequence. `make mutant-proofs-case` shows that the proofs fail on three visible defects. On the RTL with the grant flags (route-7 to route-9), the sign-off draw catches 28 of 30 and 19 of 20: the bank-0 term for entry 11, now read_responder line 320, is set aside by the mutant check's own rule, and its lockstep proof passes on that RTL. The mutant check proves an inverted compare in busy_load_alloc_match (read_responder line 148) equivalent; why it cannot change an output was not worked out.

## Using it

The test command is `bash .ci/run`, which runs `make ci`: the function checks of sign-off (lock, design, bench, mutants, coverage), synthesis, the flow through global placement, early sign-off on the placed database, and the floorplan and scan check with its bad-input case.

| Target | Does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | runs the two Murphi models (outside CI) |
| `make stack` | derives the seven-metal platform from the installed kit into build/stack |
| `make synth`, `floorplan`, `gpl`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, each saving a database under build/nqe |
| `make gds views` | the GDS and the hand-off views (LEF abstract, Liberty for SS, TT and FF, netlist, SPEF) |
| `make handoff`, `check-handoff` | the hand-off folder with its manifest (GDS, LEF, Liberty, netlist, SPEF per corner, stand-alone SDC per mode, the stack script and what it removes), and its checks: stack layers, stack regeneration, abstract, manifest, Liberty arcs against the block's timing |
| `make signoff` | rebuilds the level from the checkout to GDS, runs the sign-off command, the own checks and their bad-input cases |
| `make mutant-proofs` | the proofs for the surviving mutants (SymbiYosys) |
| `make signoff-checks`, `scan-sim`, `reset-sim` | the project's own checks: clock tree, Vt mix, utilization, stack layers and regeneration, abstract, scan shift, four-state reset |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

THREADS (default 8) sets every tool's thread count, PNR_CPUS the CPUs that the flow is pinned to, and TRACKER_DEPTH (default 14) the tracker size. A run repeats exactly at a given thread count. build/ should be a link to a folder outside the checkout. Route-4 ran with THREADS=12 on CPUs 3 to 14: synthesis and placement took 13 minutes, the clock stage 21, routing 48, a one-round ECO stage 56, the final database, GDS and views 6, and the sign-off command 77. Route-5's two-round ECO stage took 1 h 56 min with THREADS=10 on CPUs 5 to 14, each round's detailed route about 45 minutes and 25 GB, and its sign-off command 81 minutes. Route-6, the whole of `make signoff` with THREADS=10 on CPUs 5 to 14 from an empty build folder, took 5 h 32 min, and route-7 5 h 35 min. Route-8's ECO stage routed its first round again in full and ended 3 h 51 min into the run, its sign-off command ended at 5 h 21 min, and the own checks at 5 h 45 min. Route-9, the same design, ended its ECO stage at 3 h 39 min, its sign-off command at 5 h 8 min and the own checks at 5 h 33 min.

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, rumur (apt package, for `make model`), and the ASAP7 platform of OpenROAD-flow-scripts in $FLOW_HOME.

## Hand-off

`make handoff` built the hand-off set from route-9's final database in the same checkout (commit f73dceb), and `make check-handoff` passed all five checks: stack layers, stack regeneration, abstract, Liberty timing and manifest. The Liberty models agree with the block within 1.2 ps on the worst arc of each interface at SS (1.1 ps at FF), and within 9.3 ps at SS (5.1 ps at FF) over every port, worst at pcie_cc_tkeep[0]. The Liberty check's bad-input case (`make check-liberty-timing-case`), run on route-9's set afterwards, failed on its edited arc (desc_data[16], 25.0 ps apart), as it must. doc/integration.rst gives what the chip must do with the set, and its figures are route-9's. None of its files is kept in the repository, and the block it describes is not signed off.

| File | Bytes |
|---|---|
| nqe.gds | 223,554,812 |
| nqe.lef | 219,985 |
| nqe.v | 51,928,033 |
| nqe_SS.lib, nqe_TT.lib, nqe_FF.lib | 1,056,179, 1,055,172, 1,054,217 |
| nqe_SS.spef, nqe_TT.spef, nqe_FF.spef | 242,170,706 each (one extraction) |
| nqe_func.sdc, nqe_shift.sdc | 3,280, 1,721 |
| scan_chains.txt | 1,251,291 |
| derive_stack.tcl, stack_removed.txt, check_gds_layers.py | 10,174, 9,251, 3,472 |
| manifest.txt | SHA-256 and size of each file above |

## Release 1.0

Release 1.0 is the design of commit 492243a (RTL of commit 739a216), as route-4 built it from a clean checkout by `make signoff` and `make handoff`. Commit 6ab9617 and those after it change the ECO and final stages, and route-7 to route-9 also the RTL, so the hand-off set above is not release 1.0's. The block is not signed off (SIGNOFF OPEN), so `signoff run --release` was not run. Known limitations:

- setup misses by 64.1 ps at SS in the tracker's age update, so the block is not guaranteed to run at 1.0 GHz at the slow corner;
- hold misses by 2.0 ps at FF on two AXI4-Lite read data registers, and eight pins exceed their slew limit at SS;
- core_clk's insertion delay is 427.4 ps at SS and its skew 117.8 ps, two port registers are 65.9 ps from the mean clock arrival, and four clock pins have 63.0 ps of slew at TT;
- the Liberty models are up to 9.4 ps early on desc_ready's cfg_clk arc, and over every output port up to 63.4 ps early at SS (pcie_cc_tdata[0]), since a port net is carried as a capacitance;
- the SRAM macros have typical views only, so every figure that rests on them is an estimate, and so is the IR drop, which uses the macros' stated power.
