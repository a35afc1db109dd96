# nqe: NVMe initiator queue engine

nqe is the NVMe initiator queue engine of a switch-attached storage HBA. It holds the submission queues, PRP lists and completion queues for up to 16 drives in eight SRAM macros, which the HBA exposes as a 64 KiB PCIe BAR. It turns the I/O processor's descriptors into submission queue entries and PRP lists, rings the drives' doorbells, answers the drives' peer reads at one completion beat per cycle, and checks and forwards their completions. The block is hardened flat on ASAP7 with a seven-metal stack (M8, M9 and their vias removed), at 1.0 GHz.

![Routed layout of nqe](doc/images/nqe_route.png)

Routed layout of run route-5 (RTL of commit 739a216, flow of commit 518a4ca): signal wires on M2 to M7 over the cells, the macro pairs at the west and east ends of the band, PCIe pins on the north edge, descriptor and CQE pins on the south edge, AXI4-Lite on the east edge. The second picture shows its clock nets alone: the trunk along the south edge from the clock pins at the southwest corner and up the channel at x = 190 um to the centre, the region hops leaving the centre, and the leaves over the north and south logic bands. Both pictures are drawn by scripts/place_picture.tcl from the final database (PICTURE_STAGE=final, and PICTURE_NETS=clock for the second).

![Clock nets of route-5](doc/images/nqe_route_clock.png)

**Status: not signed off.** Run route-6 built commit efbbd89 (the frozen RTL of commit 739a216 and route-5's flow) with `make signoff` end to end in one go, from a fresh clone with an empty build folder, and its sign-off command gave SIGNOFF OPEN: 24 checks passed, and slack, clocks and electrical are open with every miss in signoff/pending. Every figure of route-6 equals route-5's, so the pictures of route-5 show route-6's design too. Release 1.0 (commit 492243a, run route-4) is the last release; route-6's design has met hold and the moved output buffers, but its hand-off set was not rebuilt from route-6 (route-5's, of the same design, was built and checked). runs/2026-12-26-route-6.rst gives the run. The commits after efbbd89 change the design and have not been through a whole run: the grant's match flags, tree-5b's clock stage and an ECO stage that mends slew on the extraction ahead of repair_design. Their figures so far come from trial t7, at global route (runs/2026-12-26-grant-tree.rst).

**RTL freeze:** the RTL was frozen at commit 739a216. One change followed, for the setup miss of route-4 and route-5: the per-entry match flags of the tracker grant (commits 7e5ca02 to b7979d0, design review L1), proved equivalent to the frozen RTL at its ports. Every run named above used the frozen RTL.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| setup, SS, func and shift | 0 ps slack | -42.8 ps (215 endpoints, the tracker's age registers from u_builder.build_wr_bank) | sign-off, route-6 |
| hold, SS, TT and FF | 0 ps slack | +0.4 ps at FF, met at every corner | sign-off, route-6 |
| clock insertion, core_clk, SS | 350 ps | 429.5 ps (348.7 at TT, 307.2 at FF) | make check-clock-tree, route-6 |
| clock skew, core_clk, SS | 80 ps | 115.1 ps (94.7 at TT, 84.8 at FF) | make check-clock-tree, route-6 |
| clock insertion and skew, cfg_clk, SS | 350 ps, 80 ps | 417.5 ps, 10.3 ps | make check-clock-tree, route-6 |
| port registers from the mean clock arrival | 50 ps | 65.1 ps at SS (2 of 1,519), 53.5 ps at TT (1) | sign-off, route-6 |
| clock-pin slew at TT | 60 ps | 63.3 ps, 6 pins | sign-off, route-6 |
| slew, capacitance and fanout | Liberty and SDC | 18 slew pins at SS (up to 0.360 ns against 0.32, 16 of them scan enable pins of tracker gate clones), 15 at TT, 19 at FF; capacitance and fanout clean | sign-off, route-6 |
| SLVT share of cells | 28% | 8.9% | make check-vt-mix, route-6 |
| static IR drop per rail | 3% | 2.53% VDD, 2.03% VSS (bump feed points) | sign-off, route-6 |
| DRC and LVS | clean | clean | sign-off, route-6 |
| router violations, global route overflow | 0 | 0, 0 | route-6 |
| Liberty models against the block | 5 ps | 2.0 ps on the worst arcs, 4.0 ps over every port, at SS | make check-liberty-timing, route-5 |
| completion beats per 1,000 cycles | 1000 | 1000 | bench, workload run |
| SQEs per 1,000 cycles | 250 | 250 | bench, workload run |
| completion beats per 1,000 cycles, half the tracker held | 1000 | 1000 | bench, hazard run |
| read latency | 8 cycles | 7 cycles | bench, latency run |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off, route-6 |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20, the survivors proved invisible | sign-off, route-6; make mutant-proofs |
| size | about 50,000 cells, an estimate | 72,353 cells at TRACKER_DEPTH 14, the depth floor, at about 3,300 cells an entry (plan, Size) | synthesis |
| outline | 1.5:1 at 46% | 317.952 x 212.220 um core, frozen at RTL freeze, 45.9% at start, 51.6% routed | sign-off, route-6 |

The sign-off and bench figures are from route-6's sign-off run (runs/signoff.csv, unchanged from route-5), and the clock tree figures from the own clock tree check in the same make signoff run, on the final database with its extraction. The Liberty figure is from route-5's hand-off set, of the same design. The own checks of that run passed for the Vt mix, utilization, stack layers and regeneration, abstract, scan shift and four-state reset, and failed for the clock tree as listed. Every bad-input case of the own checks (clock tree, Vt mix, utilization, stack layers and regeneration, abstract, a broken scan chain, an output without reset and one held in reset) was seen to fail as it must. The Liberty check and the other hand-off checks ran on route-5's hand-off set in route-5's checkout. runs/index.rst lists every run.

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the protocol models (`make model`), the RTL at TRACKER_DEPTH 14, the testbench of twelve runs with its reference model and overlapping AXI4-Lite traffic, coverage and mutants in CI, proofs that the four surviving mutants cannot be seen in functional mode (`make mutant-proofs`), the derived stack and its checks, synthesis with each register's own name, the frozen outline, power grid, scan with chains ordered by clock leaf, placement on a wire estimate fitted to extraction, the clock tree, routing, the ECO stage in two rounds, GDS, and the hand-off set (`make handoff`). Route-6's sign-off run passed rtl, structure, static IR drop with the bump feed points, equivalence, crossings, gate-level simulation, coverage, mutants, size, placement, macros, grid, routing, power, DRC, LVS, the SDC, constraint and exception checks, corners, parasitics and the throughput goals, and met hold at every corner. On route-5's hand-off set all five checks pass, the Liberty check among them: with every output buffer moved to its pin, the models agree with the block within 4.0 ps over every port at SS, where route-4's were 63.4 ps early.

Open, each in signoff/pending:
- Setup misses by 42.8 ps at SS, from u_builder.build_wr_bank into the tracker's age registers (215 endpoints, TNS -3.6 ns). The logic on the path is already sized, and two ECO rounds on the extraction took it from -142.1 ps to -42.8 ps. The RTL fix is now on main: per-entry match flags registered a cycle ahead, so that the grant cycle reads flops in place of the compares (runs/2026-12-26-grant-flags.rst). It is equivalent to the frozen RTL at TRACKER_DEPTH 4 by proof, leaves the twelve bench runs unchanged, takes the path from 753.5 to 576.0 ps in synthesis and adds 1,462 cells. With tree-5b's clock stage it reads WNS -67.3 ps and TNS -1.4 ns at global route (trial t7), against -129.4 ps and -17.1 ns for the frozen RTL, and it has not been detail-routed.
- 18 pins exceed their slew limit at SS (15 at TT, 19 at FF), 16 of them the scan enable pins of tracker gate clones behind buffers that the second ECO round put in. The ECO's repairs judge their new nets without wire (EST-0027), and the global-route estimate of those nets put none of them over the limit, so it cannot stand in for the extraction. The ECO stage on main now mends slew on the extraction ahead of repair_design (commit 8eec2a5); on route-5's first-round database that left repair_design nothing to buffer, and it has not been routed.
- Two port registers of u_read_responder.g_bank[4] see core_clk 65.1 ps before the mean arrival at SS, against 50 ps, in the region that the tree clocks earliest.
- The clock tree misses 350 ps of insertion at SS (429.5 ps) and 80 ps of skew at every corner (115.1 ps at SS). Three routed trees have missed the insertion target on extracted parasitics (route-1 560 ps, route-2 441.6 ps, route-3 to route-5 about 427 ps with the same tree). The farthest flops lie about 534 um from the clock pins at the southwest corner, and the trunk and hops run at about 0.45 ps/um on M4 and M5. M6 and M7 are faster, but a tree confined to them overflowed global routing twice, because over the macros M6 is the only horizontal layer and the SRAM read buses need it. The skew comes from the detour rule for near regions, which adds a repeater stage, and from small regions whose node repeaters drive few leaves. A tree with two repeaters on every hop and pads ahead of the small regions' nodes (run tree-5b) read 71.7 ps of skew at SS and 48.6 ps at FF on the global-route estimate, and is now the flow's clock stage (commit 6a2dd13). With the grant flags it read 80.7 ps at SS, 67.2 ps at TT and 61.2 ps at FF there (trial t7), and it has not been routed. Clock-pin slew is 63.3 ps at TT against 60 ps on six pins.

The mutant check passes (27 of 30, 19 of 20 in control logic). Four mutants survive, and `make mutant-proofs` (tb/proofs) proves each of them invisible in functional mode. The read arbitration's bank-0 term for tracker entry 11 (read_responder line 242) sets only a continuation flag for an entry whose last beat has just been granted, and a lockstep proof of both responders on one tracker finds no cycle in which their outputs differ. The write response data that a read always overwrites (regs line 314) is proved equivalent at every port of the register block with scan_en and test_mode low and cfg_clk rising at every second core_clk edge. The CQE queue output that is not cleared in reset (cq_monitor line 56) is proved to differ only while cqe_valid is low, where the interface leaves cqe_data and cqe_queue undefined. The inverted clock on the gate of read-buffer slot 55 writes that slot half a cycle early, which could be seen only if the completion output register took a slot in the cycle that ends with its landing. A k-induction proof shows that this never happens for any of the 56 slots, assuming that no read chunk ends in a lower beat slot than it starts, and a second proof shows that assumption on the decoder for every input sequence. `make mutant-proofs-case` shows that the proofs fail on three visible defects. On the RTL with the grant flags, the sign-off draw catches 28 of 30 and 19 of 20: the bank-0 term for entry 11, now read_responder line 320, is set aside by the mutant check's own rule, and its lockstep proof passes on that RTL.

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

THREADS (default 8) sets every tool's thread count, PNR_CPUS the CPUs that the flow is pinned to, and TRACKER_DEPTH (default 14) the tracker size. A run repeats exactly at a given thread count. build/ should be a link to a folder outside the checkout. Route-4 ran with THREADS=12 on CPUs 3 to 14: synthesis and placement took 13 minutes, the clock stage 21, routing 48, a one-round ECO stage 56, the final database, GDS and views 6, and the sign-off command 77. Route-5's two-round ECO stage took 1 h 56 min with THREADS=10 on CPUs 5 to 14, each round's detailed route about 45 minutes and 25 GB, and its sign-off command 81 minutes. Route-6, the whole of `make signoff` with THREADS=10 on CPUs 5 to 14 from an empty build folder, took 5 h 32 min.

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, rumur (apt package, for `make model`), and the ASAP7 platform of OpenROAD-flow-scripts in $FLOW_HOME.

## Hand-off

`make handoff` built the hand-off set from route-5's final database in the same checkout (commit 518a4ca), and `make check-handoff` passed all five checks: stack layers, stack regeneration, abstract, Liberty timing and manifest. The Liberty check's bad-input case (`make check-liberty-timing-case`), run on route-5's set afterwards, failed on its edited arc (desc_data[17], 25.0 ps apart), as it must. doc/integration.rst gives the set's figures and what the chip must do with it. None of its files is kept in the repository.

| File | Bytes |
|---|---|
| nqe.gds | 220,795,658 |
| nqe.lef | 219,988 |
| nqe.v | 52,100,867 |
| nqe_SS.lib, nqe_TT.lib, nqe_FF.lib | 1,056,080, 1,055,002, 1,054,095 |
| nqe_SS.spef, nqe_TT.spef, nqe_FF.spef | 237,558,902 each (one extraction) |
| nqe_func.sdc, nqe_shift.sdc | 3,298, 1,724 |
| scan_chains.txt | 1,239,941 |
| derive_stack.tcl, stack_removed.txt, check_gds_layers.py | 10,174, 9,251, 3,472 |
| manifest.txt | SHA-256 and size of each file above |

## Release 1.0

Release 1.0 is the design of commit 492243a (RTL of commit 739a216), as route-4 built it from a clean checkout by `make signoff` and `make handoff`. Commit 6ab9617 and those after it change the ECO and final stages (route-5), so the hand-off set above, of commit 518a4ca, is not release 1.0's: it has met hold and the moved output buffers, and is not yet rebuilt from a clean checkout. The block is not signed off (SIGNOFF OPEN), so `signoff run --release` was not run. Known limitations:

- setup misses by 64.1 ps at SS in the tracker's age update, so the block is not guaranteed to run at 1.0 GHz at the slow corner;
- hold misses by 2.0 ps at FF on two AXI4-Lite read data registers, and eight pins exceed their slew limit at SS;
- core_clk's insertion delay is 427.4 ps at SS and its skew 117.8 ps, two port registers are 65.9 ps from the mean clock arrival, and four clock pins have 63.0 ps of slew at TT;
- the Liberty models are up to 9.4 ps early on desc_ready's cfg_clk arc, and over every output port up to 63.4 ps early at SS (pcie_cc_tdata[0]), since a port net is carried as a capacitance;
- the SRAM macros have typical views only, so every figure that rests on them is an estimate, and so is the IR drop, which uses the macros' stated power.
