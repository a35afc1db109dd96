# nqe: NVMe initiator queue engine

nqe is the NVMe initiator queue engine of a switch-attached storage HBA. It holds the submission queues, PRP lists and completion queues for up to 16 drives in eight SRAM macros, which the HBA exposes as a 64 KiB PCIe BAR. It turns the I/O processor's descriptors into submission queue entries and PRP lists, rings the drives' doorbells, answers the drives' peer reads at one completion beat per cycle, and checks and forwards their completions. The block is hardened flat on ASAP7 with a seven-metal stack (M8, M9 and their vias removed), at 1.0 GHz.

![Routed layout of nqe](doc/images/nqe_route.png)

Routed layout of run route-7 (commit fc465fd): signal wires on M2 to M7 over the cells, the macro pairs at the west and east ends of the band, PCIe pins on the north edge, descriptor and CQE pins on the south edge, AXI4-Lite on the east edge. The second picture shows its clock nets alone: the trunk along the south edge from the clock pins at the southwest corner and up the channel at x = 190 um to the centre, the region hops leaving the centre, and the leaves over the north and south logic bands. Both pictures are drawn by scripts/place_picture.tcl from the final database (PICTURE_STAGE=final, and PICTURE_NETS=clock for the second).

![Clock nets of route-7](doc/images/nqe_route_clock.png)

**Status: not signed off.** Run route-7 built commit fc465fd (the RTL with the grant's match flags, tree-5b's clock stage and the ECO stage's slew repair on extraction) with `make signoff` end to end in one go, from a fresh clone with an empty build folder. Its sign-off command gave SIGNOFF FAIL with 24 checks passed: clock-pin slew and the port-register skew now pass, so their pending rows had nothing left to hold, and a hold miss of 3.6 ps at FF had no row. The pending list has been brought up to date with route-7's misses, which are all small: setup -10.6 ps on 2 endpoints, hold -3.6 ps on 6, 8 pins over the slew limit at SS, and the clock tree's insertion (444.7 ps at SS) and skew at SS (89.0 ps). runs/2026-12-26-route-7.rst gives the run. The commits after fc465fd change the ECO stage and have not been through a whole run: it now balances the clock tree on its own extraction, which on route-7's routed database took the skew to 73.6 ps at SS before rerouting, splits crowded nets into grouped slew buffers, and repairs with margins (runs/2026-12-26-clock-balance.rst). Release 1.0 (commit 492243a, run route-4) is the last release.

**RTL freeze:** the RTL was frozen at commit 739a216. One change followed, for the setup miss of route-4 and route-5: the per-entry match flags of the tracker grant (commits 7e5ca02 to b7979d0, design review L1), proved equivalent to the frozen RTL at its ports. Route-4 to route-6 used the frozen RTL, and route-7 the RTL with the match flags.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| setup, SS, func and shift | 0 ps slack | -10.6 ps (2 endpoints, TNS -16.6 ps, from u_tracker.hold_pulse[10] to a header gate clone's enable) | sign-off, route-7 |
| hold, SS, TT and FF | 0 ps slack | -3.6 ps at FF (6 endpoints, a scan shift path in the tracker) | sign-off, route-7 |
| clock insertion, core_clk, SS | 350 ps | 444.7 ps (364.7 at TT, 324.3 at FF) | make check-clock-tree, route-7 |
| clock skew, core_clk, SS | 80 ps | 89.0 ps (73.3 at TT and 66.8 at FF pass) | make check-clock-tree, route-7 |
| clock insertion and skew, cfg_clk, SS | 350 ps, 80 ps | 421.3 ps, 23.6 ps | make check-clock-tree, route-7 |
| port registers from the mean clock arrival | 50 ps | met | sign-off, route-7 |
| clock-pin slew at TT | 60 ps | met | sign-off, route-7 |
| slew, capacitance and fanout | Liberty and SDC | 8 slew pins at SS (worst output881/A at 0.379 ns against 0.32), none at TT, 4 at FF; capacitance and fanout clean | sign-off, route-7 |
| SLVT share of cells | 28% | 9.2% | make check-vt-mix, route-7 |
| static IR drop per rail | 3% | 2.34% VDD, 1.42% VSS (bump feed points) | sign-off, route-7 |
| DRC and LVS | clean | clean | sign-off, route-7 |
| router violations, global route overflow | 0 | 0, 0 | route-7 |
| Liberty models against the block | 5 ps | 1.4 ps on the worst arcs, 6.8 ps over every port (pcie_cc_tkeep[0]), at SS | make check-liberty-timing, route-7 |
| completion beats per 1,000 cycles | 1000 | 1000 | bench, workload run |
| SQEs per 1,000 cycles | 250 | 250 | bench, workload run |
| completion beats per 1,000 cycles, half the tracker held | 1000 | 1000 | bench, hazard run |
| read latency | 8 cycles | 7 cycles | bench, latency run |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off, route-7 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20, the survivors proved invisible | sign-off, route-7; make mutant-proofs |
| size | about 50,000 cells, an estimate | 73,807 standard cells and 8 macros at TRACKER_DEPTH 14, the depth floor, at about 3,300 cells an entry (plan, Size), 1,462 of them for the grant's match flags | synthesis |
| outline | 1.5:1 at 46% | 317.952 x 212.220 um core, frozen at RTL freeze, 46.2% at start, 52% routed | sign-off, route-7 |

The sign-off and bench figures are from route-7's sign-off run (runs/signoff.csv), and the clock tree figures from the own clock tree check in the same make signoff run, on the final database with its own extraction. The Liberty figures are from route-7's hand-off set. The own checks of that run passed for the Vt mix, utilization, stack layers and regeneration, abstract, scan shift and four-state reset, and failed for the clock tree as listed. Every bad-input case of the own checks was seen to fail as it must. runs/index.rst lists every run.

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the protocol models (`make model`), the RTL at TRACKER_DEPTH 14 with the grant's match flags, the testbench of twelve runs with its reference model and overlapping AXI4-Lite traffic, coverage and mutants in CI, proofs that the surviving mutants cannot be seen in functional mode (`make mutant-proofs`), the derived stack and its checks, synthesis with each register's own name, the frozen outline, power grid, scan with chains ordered by clock leaf, placement on a wire estimate fitted to extraction, the clock tree, routing, the ECO stage in two rounds, GDS, and the hand-off set (`make handoff`). Route-7's sign-off run passed rtl, structure, static IR drop with the bump feed points, equivalence, crossings, gate-level simulation, coverage, mutants, size, placement, macros, grid, routing, power, DRC, LVS, the SDC, constraint and exception checks, corners, parasitics and the throughput goals, and it met clock-pin slew and the port-register skew, which had been open since route-1. Route-7's hand-off set passed all five hand-off checks.

Open, each in signoff/pending:
- Setup misses by 10.6 ps at SS on 2 endpoints (TNS -16.6 ps), from u_tracker.hold_pulse[10] to a header gate clone's enable. The grant's match flags removed route-6's miss of 42.8 ps on 215 endpoints. The ECO's second round met this path on the first round's extraction (+0.4 ps), and the reroute of its 311 nets moved it.
- Hold misses by 3.6 ps at FF on 6 endpoints, a scan shift path between two beat slots, moved below zero by the same reroute.
- 8 pins exceed their slew limit at SS (4 at FF, none at TT), the worst the input of an output buffer moved to its pin (0.379 ns against 0.32 ns), the rest within 2 ps of the limit.
- The clock tree misses 350 ps of insertion at SS (444.7 ps) and at TT (364.7 ps), and 80 ps of skew at SS (89.0 ps; 73.3 ps at TT and 66.8 ps at FF pass). Three routed trees have missed the insertion target on extracted parasitics (route-1 560 ps, route-2 441.6 ps, route-3 to route-6 about 428 ps with route-3's tree, route-7 444.7 ps with tree-5b). The farthest flops lie about 534 um from the clock pins at the southwest corner, and on route-7's extraction the trunk alone reaches the centre 184 to 202 ps after the edge. M6 and M7 are faster, but a tree confined to them overflowed global routing, because over the macros M6 is the only horizontal layer and the SRAM read buses need it. The skew comes from routing: the clock stage balanced the region means within 19 ps on its estimate, and the extraction spread them over 41 ps, with the SRAM clock pins a stage short of the flops as the earliest sinks.

The ECO stage on main has three changes for these misses, none yet through a whole run (runs/2026-12-26-clock-balance.rst). It balances the clock tree on its own extraction, stepping down the leaf and SRAM pin buffers above early sinks, which on route-7's routed database took the skew to 73.6 ps at SS, 65.0 ps at TT and 62.6 ps at FF before rerouting, at the cost of 379 more hold buffers. It puts the loads of a net that its strongest driver cannot keep within the slew limit into grouped buffers. And it repairs with margins of 15 ps for setup, 12 ps for hold and 10% for slew, about what route-7's last reroute moved.

On the frozen RTL the mutant check passes (27 of 30, 19 of 20 in control logic). Four mutants survive, and `make mutant-proofs` (tb/proofs) proves each of them invisible in functional mode. The read arbitration's bank-0 term for tracker entry 11 (read_responder line 242) sets only a continuation flag for an entry whose last beat has just been granted, and a lockstep proof of both responders on one tracker finds no cycle in which their outputs differ. The write response data that a read always overwrites (regs line 314) is proved equivalent at every port of the register block with scan_en and test_mode low and cfg_clk rising at every second core_clk edge. The CQE queue output that is not cleared in reset (cq_monitor line 56) is proved to differ only while cqe_valid is low, where the interface leaves cqe_data and cqe_queue undefined. The inverted clock on the gate of read-buffer slot 55 writes that slot half a cycle early, which could be seen only if the completion output register took a slot in the cycle that ends with its landing. A k-induction proof shows that this never happens for any of the 56 slots, assuming that no read chunk ends in a lower beat slot than it starts, and a second proof shows that assumption on the decoder for every input sequence. `make mutant-proofs-case` shows that the proofs fail on three visible defects. On the RTL with the grant flags (route-7), the sign-off draw catches 28 of 30 and 19 of 20: the bank-0 term for entry 11, now read_responder line 320, is set aside by the mutant check's own rule, and its lockstep proof passes on that RTL. The mutant check proves an inverted compare in busy_load_alloc_match (read_responder line 148) equivalent; why it cannot change an output was not worked out.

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

THREADS (default 8) sets every tool's thread count, PNR_CPUS the CPUs that the flow is pinned to, and TRACKER_DEPTH (default 14) the tracker size. A run repeats exactly at a given thread count. build/ should be a link to a folder outside the checkout. Route-4 ran with THREADS=12 on CPUs 3 to 14: synthesis and placement took 13 minutes, the clock stage 21, routing 48, a one-round ECO stage 56, the final database, GDS and views 6, and the sign-off command 77. Route-5's two-round ECO stage took 1 h 56 min with THREADS=10 on CPUs 5 to 14, each round's detailed route about 45 minutes and 25 GB, and its sign-off command 81 minutes. Route-6, the whole of `make signoff` with THREADS=10 on CPUs 5 to 14 from an empty build folder, took 5 h 32 min, and route-7 5 h 35 min.

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, rumur (apt package, for `make model`), and the ASAP7 platform of OpenROAD-flow-scripts in $FLOW_HOME.

## Hand-off

`make handoff` built the hand-off set from route-7's final database in the same checkout (commit fc465fd), and `make check-handoff` passed all five checks: stack layers, stack regeneration, abstract, Liberty timing and manifest. The Liberty models agree with the block within 1.4 ps on the worst arc of each interface at SS and FF, and within 6.8 ps at SS (3.6 ps at FF) over every port, worst at pcie_cc_tkeep[0]. The Liberty check's bad-input case (`make check-liberty-timing-case`), run on route-7's set afterwards, failed on its edited arc (desc_data[16], 25.0 ps apart), as it must. doc/integration.rst gives what the chip must do with the set. None of its files is kept in the repository, and the block it describes is not signed off.

| File | Bytes |
|---|---|
| nqe.gds | 220,830,108 |
| nqe.lef | 219,985 |
| nqe.v | 51,996,049 |
| nqe_SS.lib, nqe_TT.lib, nqe_FF.lib | 1,056,240, 1,055,235, 1,054,296 |
| nqe_SS.spef, nqe_TT.spef, nqe_FF.spef | 237,973,762 each (one extraction) |
| nqe_func.sdc, nqe_shift.sdc | 3,299, 1,722 |
| scan_chains.txt | 1,251,291 |
| derive_stack.tcl, stack_removed.txt, check_gds_layers.py | 10,174, 9,251, 3,472 |
| manifest.txt | SHA-256 and size of each file above |

## Release 1.0

Release 1.0 is the design of commit 492243a (RTL of commit 739a216), as route-4 built it from a clean checkout by `make signoff` and `make handoff`. Commit 6ab9617 and those after it change the ECO and final stages, and route-7 also the RTL, so the hand-off set above is not release 1.0's. The block is not signed off (SIGNOFF OPEN), so `signoff run --release` was not run. Known limitations:

- setup misses by 64.1 ps at SS in the tracker's age update, so the block is not guaranteed to run at 1.0 GHz at the slow corner;
- hold misses by 2.0 ps at FF on two AXI4-Lite read data registers, and eight pins exceed their slew limit at SS;
- core_clk's insertion delay is 427.4 ps at SS and its skew 117.8 ps, two port registers are 65.9 ps from the mean clock arrival, and four clock pins have 63.0 ps of slew at TT;
- the Liberty models are up to 9.4 ps early on desc_ready's cfg_clk arc, and over every output port up to 63.4 ps early at SS (pcie_cc_tdata[0]), since a port net is carried as a capacitance;
- the SRAM macros have typical views only, so every figure that rests on them is an estimate, and so is the IR drop, which uses the macros' stated power.
