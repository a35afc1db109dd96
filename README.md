# nqe: NVMe initiator queue engine

nqe is the NVMe initiator queue engine of a switch-attached storage HBA. It holds the submission queues, PRP lists and completion queues for up to 16 drives in eight SRAM macros, which the HBA exposes as a 64 KiB PCIe BAR. It turns the I/O processor's descriptors into submission queue entries and PRP lists, rings the drives' doorbells, answers the drives' peer reads at one completion beat per cycle, and checks and forwards their completions. The block is hardened flat on ASAP7 with a seven-metal stack (M8, M9 and their vias removed), at 1.0 GHz.

![Placement of nqe](doc/images/nqe_place.png)

Placement of run place-2 (RTL of commit 1c099f2 with the builder change of 739a216 in progress): the macro band in facing pairs (CQ, SQ0/SQ1, SQ2/SQ3, PRP0/PRP1), PCIe pins on the north edge, descriptor and CQE pins on the south edge, AXI4-Lite on the east edge.

**Status: not signed off.** The design is placed at 1.0 GHz with scan and a trial clock tree. Routing, GDS and a whole sign-off run have not been done yet, and RTL freeze has not been declared.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk setup, SS, func, placed | 0 ps slack | -1.0 ps (ideal clocks) | place-2 |
| core_clk setup after the trial tree | 0 ps slack | -330 ps (clock-gate enables) | place-2 |
| hold, SS and FF | 0 ps slack | not measured | |
| clock insertion, core_clk | 350 ps | 476 to 678 ps (trial tree) | place-2 |
| clock skew, core_clk | 80 ps | 202 ps (trial tree) | place-2 |
| clock insertion and skew, cfg_clk | 350 ps, 80 ps | 349 to 419 ps, 70 ps | place-2 |
| SLVT share of cells | 28% | 9.0% at synthesis | synthesis at 234e266 |
| static IR drop per rail | 3% | not measured | |
| completion beats per 1,000 cycles | 1000 | 1000 | bench, workload run |
| SQEs per 1,000 cycles | 250 | 250 | bench, workload run |
| completion beats per 1,000 cycles, half the tracker held | 1000 | 1000 | bench, hazard run |
| read latency | 8 cycles | 7 cycles | bench, latency run |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | sign-off mutants at 074bd74 |
| size | about 50,000 cells | 72,565 cells at TRACKER_DEPTH 14 | synthesis at 234e266 |
| outline | 1.5:1 at 46% | 317.95 x 212.22 um core, 45.9% | floorplan |

Bench figures are from `make bench` at commit 8a4a999 (seed 1; hazard, queues and slots also with seeds 2 to 4). Placement figures name their run in runs/index.rst.

## What is closed and what is open

Closed: the specification (doc/plan.rst), the port-level interface (doc/interface.rst), the design review table (doc/design_review.rst), the protocol models (`make model`), the full RTL at TRACKER_DEPTH 14, the self-checking testbench with its reference model, the derived stack, synthesis, floorplan, power grid, scan stitching and placement within -50 ps at SS.

Open:
- The size is about 45% over the planned 50,000 cells at the smallest accepted tracker depth (runs/2026-12-24-synthesis.rst).
- The trial clock tree misses the 350 ps insertion and 80 ps skew limits, and the clock-gate enable paths fail after it.
- Routing, GDS, hold repair, IR drop, the four-state reset simulation, the scan shift simulation, the clock and Vt scripts, and a whole sign-off run in both modes.
- Coverage is not yet in CI. Seven mutants survive the bench: the read arbitration's slot pick and bank order (read_responder lines 194 and 242), the completion start rule's age check (cpl_gen line 96), the builder's slot record for its second command (builder line 518), a write's response data (regs line 314), the CQE output gate's enable in reset (cq_monitor line 56) and a slot gate's clock. The bench's AXI4-Lite master also never has two transfers waiting at once.
- The locked limits plan 100,000 cells, twice the specification's estimate. It is listed in signoff/pending.

## Using it

The test command is `bash .ci/run`, which runs `make ci`: the function checks of sign-off (lock, design, bench, mutants), synthesis, the flow through global placement, early sign-off on the placed database, and the floorplan and scan check with its bad-input case.

| Target | Does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its eleven runs |
| `make model` | runs the two Murphi models (outside CI) |
| `make stack` | derives the seven-metal platform from the installed kit into build/stack |
| `make synth`, `floorplan`, `gpl`, `place`, `cts` | the flow stages, each saving a database under build/nqe |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

THREADS (default 8) sets every tool's thread count, and TRACKER_DEPTH (default 14) the tracker size. build/ should be a link to a folder outside the checkout.

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, KLayout, rumur (apt package, for `make model`), and the ASAP7 platform of OpenROAD-flow-scripts in $FLOW_HOME.
