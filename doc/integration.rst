Integration
===========

The engine is handed over as one hardened block, ``nqe``, placed and routed on the seven-metal ASAP7 stack (M8, M9, V7 and V8 removed). The die is 322.272 x 216.540 um, a core of 317.952 x 212.220 um inside a margin of 2.16 um, and the block's origin is its lower left corner. Its function, ports and registers are given in Interface, and its structure, floorplan and clocking in Specification.

The figures in these notes are from run route-9, ``make signoff`` of commit f73dceb (the RTL with the grant's match flags), and from the hand-off set that ``make handoff`` built from its final database. That database is not signed off, and its misses are listed under Known misses and estimates.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position
   * - north
     - pcie_cq\_, pcie_cc\_, pcie_rq\_
     - M5
     - x from 79.6 to 239.0 um
   * - south, at the southwest corner
     - core_clk, cfg_clk, core_rst_n, cfg_rst_n
     - M5
     - x from 21.5 to 22.0 um
   * - south
     - desc\_, cqe\_
     - M5
     - x from 135.7 to 214.4 um
   * - east
     - axil\_
     - M4
     - y from 2.3 to 52.8 um
   * - west
     - scan_in, scan_out, scan_en, test_mode
     - M4
     - y from 46.4 to 52.8 um

The supply pins VDD and VSS are the block's M7 straps (see Power grid). The LEF abstract gives every pin's exact rectangle.

Ports and timing budgets
------------------------

Each interface enters and leaves through registers at its pins, with at most a few gates between pin and register. The external delays below count from the mean clock arrival at the block's registers, and the block was closed against them with 30 ps of setup uncertainty, 8 ps of hold uncertainty, 5% OCV (10% on the SRAM macros), a BUFx4_ASAP7_75t_R driving every input and 10 fF on every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs, outputs
     - Clock
     - External delay, in and out
     - Left inside the block
   * - pcie_cq\_ (completer request)
     - 322, 1
     - core_clk
     - 400 ps
     - 570 ps
   * - pcie_cc\_ (completer completion)
     - 1, 316
     - core_clk
     - 400 ps
     - 570 ps
   * - pcie_rq\_ (requester request)
     - 1, 129
     - core_clk
     - 400 ps
     - 570 ps
   * - desc\_ (descriptors)
     - 258, 18
     - core_clk
     - 550 ps
     - 420 ps
   * - cqe\_ (completions to the IOP)
     - 1, 133
     - core_clk
     - 550 ps
     - 420 ps
   * - axil\_ (registers)
     - 73, 41
     - cfg_clk
     - 900 ps
     - 1,070 ps
   * - core_rst_n, cfg_rst_n
     - 2, 0
     - own clock
     - 400 ps
     -
   * - scan_in, scan_out
     - 16, 16
     - core_clk
     - 400 ps
     -
   * - every port in shift mode
     -
     - shift clock
     - 3.0 ns
     - 6,970 ps

The handshake outputs pcie_cq_tready, pcie_cc_tvalid, pcie_rq_tvalid, desc_ready and cqe_valid also depend on a cfg_clk register, which drops them at the edge at which the register port has seen a core reset. The Liberty model therefore gives each of them a cfg_clk arc beside the core_clk one, and at SS these are the latest clock-to-output arcs of their interfaces.

The Liberty model carries the block's side of each budget as arcs from the clock pins. The worst arcs of each interface in the models, at an external load of 10 fF:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, SS
     - Clock to output, SS
     - Setup, FF
     - Clock to output, FF
   * - pcie_cq\_
     - 36.1 ps (tvalid)
     - 795.8 ps (tready, cfg_clk)
     - 0.0 ps
     - 557.0 ps
   * - pcie_cc\_
     - 115.3 ps (tready)
     - 803.6 ps (tvalid, cfg_clk)
     - 37.2 ps
     - 540.4 ps
   * - pcie_rq\_
     - 62.2 ps (tready)
     - 812.4 ps (tvalid, cfg_clk)
     - 16.0 ps
     - 553.1 ps
   * - desc\_
     - -26.6 ps (data[16])
     - 679.1 ps (ready, cfg_clk)
     - -54.8 ps (valid)
     - 448.7 ps
   * - cqe\_
     - -32.9 ps (ready)
     - 681.6 ps (valid, cfg_clk)
     - -78.2 ps
     - 454.8 ps
   * - axil\_
     - -176.4 ps (awvalid)
     - 702.0 ps (wready)
     - -159.0 ps
     - 436.0 ps

A setup arc is negative where the clock reaches the port register later than the data. The clock-to-output arcs include the insertion delay of the trees, which is over its target at SS (see Known misses and estimates). Every output buffer stands at its pin, so the wire from the output register runs ahead of the buffer and is part of the arc, and the chip's load sees only the buffer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Function mode
     - Shift mode
   * - core_clk
     - 1.0 GHz
     - 100 MHz shift clock
   * - cfg_clk
     - 500 MHz, divided from the root of core_clk, rising edges aligned with core_clk
     - the same shift clock as core_clk

Both clocks enter on the south edge about 22 um from the southwest corner, beside the IOP's clock root. Each has its own tree from a trunk buffer beside its pin, and most of the core_clk sinks, the macros and the PCIe pins lie toward the northeast. The trees are balanced against each other inside the block.

Paths between the two clocks inside the block are single-cycle paths without synchronizers, because a cfg_clk edge always coincides with a core_clk edge, and the Liberty model does not contain them. The chip must deliver both clocks to the block's pins from one root, with the rising edges of cfg_clk aligned with those of core_clk. These paths were closed with both pins at the same time, and an offset between the pins is taken only within the slack that they have left. cfg_clk comes from a divider outside the block, so its pin lags unless the chip compensates for the divider.

.. list-table::
   :header-rows: 1

   * - Corner
     - cfg_clk pin later than core_clk
     - cfg_clk pin earlier than core_clk
   * - SS
     - at most 14.1 ps (setup into core_clk registers)
     - at most 87.9 ps (hold into core_clk registers)
   * - FF
     - at most 12.3 ps (hold into cfg_clk registers)
     - at most 28.2 ps (hold into core_clk registers)

The chip must therefore keep cfg_clk's pin within 12.3 ps after and 28.2 ps before core_clk's pin at every corner. The figures are the worst setup and hold slack of the register-to-register paths between the two clocks on the final database with its SPEF, under the block's func constraints with their uncertainty and OCV, in one session a corner. The tightest paths run between the register block's core_clk registers and its AXI4-Lite registers (u_regs.u_axil.request_write to the doorbell address registers for setup at SS, u_regs.response_rdata to axil_rdata for hold at FF).

Insertion delay from the clock pins to the registers, by make check-clock-tree with the final SPEF (latest arrival of each register, with the 5% late derate):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk
     - core_clk skew
     - cfg_clk
     - cfg_clk skew
   * - SS
     - 366.2 to 435.5 ps
     - 69.2 ps
     - 398.0 to 421.8 ps
     - 23.8 ps
   * - TT
     - 297.4 to 355.5 ps
     - 58.1 ps
     - 317.0 to 334.3 ps
     - 17.3 ps
   * - FF
     - 260.8 to 314.2 ps
     - 53.5 ps
     - 274.0 to 287.4 ps
     - 13.4 ps

The limits are 350 ps of insertion and 80 ps of skew, so the block misses insertion at SS for both clocks and at TT for core_clk, and meets the skew at every corner. The port budgets count from the mean clock arrival at the registers, and the hand-off SDC names the register that stands for it. That register sees core_clk 402.6 ps after the pin at SS and 249.0 ps at FF, and cfg_clk 408.9 ps and 246.3 ps. The Liberty model gives the same trees as the clock pins' min_clock_tree_path and max_clock_tree_path, and the chip's tree must allow for them.

Resets
------

core_rst_n and cfg_rst_n are active low and may be asserted asynchronously, each alone or both in any order and overlap. Each is sampled by two flops of its own clock, on assertion and on release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Takes effect
     - Ends
   * - core_rst_n
     - 4 core_clk cycles
     - at the first cfg_clk edge that sees the synchronized reset, the third or fourth core_clk edge after assertion
     - at the second core_clk edge after release, followed by the CQ clearing sweep of 256 cycles
   * - cfg_rst_n
     - 4 cfg_clk cycles
     - at the second cfg_clk edge after assertion
     - at the second cfg_clk edge after release

Every ready output of an interface is low from the edge at which a reset of its logic takes effect, and the AXI4-Lite readies are low for either reset. pcie_cq_tready stays low until the clearing sweep after a core reset has ended. In shift mode test_mode bypasses both synchronizers, and the tester must hold both reset ports high while it shifts.

Scan
----

The block is fully scanned through 16 chains from scan_in[i] to scan_out[i] on the west edge, 23,659 flops in all. Eleven chains hold 1,479 flops and five hold 1,478. The clock stage orders each chain by clock leaf, from the latest-clocked regions to the earliest, so that shift paths need few hold buffers. Every scan flop (SDFHx1_ASAP7_75t) shifts through its inverting output, so a chain with an odd number of flops inverts the shifted pattern.

.. list-table::
   :header-rows: 1

   * - Port
     - Function in shift mode
   * - scan_en
     - 1: every scan flop takes its scan input and every clock gate is open
   * - test_mode
     - 1: both reset ports drive their domains' resets directly, bypassing the synchronizers
   * - core_clk, cfg_clk
     - one shift clock, up to 100 MHz, on both pins
   * - scan_in[15:0], scan_out[15:0]
     - 3.0 ns of external delay in and out against the 10 ns period

Chain 9 starts with the 115 scanned cfg_clk flops and continues into core_clk flops behind a lockup latch (scan_lockup, DLLx1_ASAP7_75t_R), which is transparent while cfg_clk is low and holds the last cfg_clk bit for half a shift cycle. No chain ends on a reset synchronizer flop. The order of the flops in each chain is in scan_chains.txt of the hand-off set.

Power grid
----------

The standard cell rails are on M1 and M2, with straps on M5 (vertical, 5.4 um pitch) and M6 (horizontal, 5.4 um pitch), and the top straps on M7. The M7 straps are 0.544 um wide, run vertically over the whole core height and alternate between VDD and VSS every 5 um, so each rail has a strap every 10 um. They are the VDD and VSS pins of the LEF abstract. The M5 straps cross the macros and drop onto their M4 supply rails.

Supply enters from bumps directly above the block. The block expects 16 um pads on a 50 um pitch for each rail, with the VSS array offset from the VDD array by 25 um in both directions and both centred on the die. Over this die that gives 35 VDD and 24 VSS bumps, and a strap of each rail runs under the centre of each bump column of that rail. The IR analysis takes its feed points on the M7 straps under each pad, every 4 um along the pad (299 points on VDD and 240 on VSS).

The static drop is 2.28% on VDD and 1.39% on VSS, worst at the clock tree's centre buffers near (189, 130) um (sign-off, with these feed points, 4 mW for each 256x256 macro and 2.5 mW for each 256x128 macro, and the logic's activity from the workload run). The limit of 3% on each rail is shared between the chip and the block, because their drops add. Until the chip gives the block a share, the block holds the whole 3%. The chip team sets the share as 3% less the drop that its own analysis finds between its supply and the block's M7 feed points, and the block then tightens its IR limit to that share and is signed off again.

Routing layers
--------------

Signals are routed on M2 to M7 and the clock trees on M4 to M7. M1 carries the cell rails and pins, and M5 to M7 also carry the power grid. The LEF abstract obstructs M1 to M7 over the whole outline, and the stack has no metal above M7, so the chip routes nothing over the block. It reaches the signal pins at the edges on M5 (north and south) and M4 (east and west), and the supply through the bumps on the M7 straps.

The chip must use the same derived stack, made by the same script from the installed kit: the technology LEF, the router layer lists, the extraction rules and the KLayout layer map without M8, M9, V7, V8, V9 and the pad layer. The kit's DRC and LVS decks apply unchanged.

Hand-off files
--------------

``make handoff`` builds the set from the final database into build/nqe/handoff (a folder under the build folder that NQE_BUILD selects). It runs ``make gds`` and ``make views`` first, so it rebuilds whatever of the flow is out of date. None of these files is kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - nqe.gds
     - the routed block with the cells' layouts merged, streamed with the derived layer map, no shape on V7, M8, V8 or M9. The SRAM macros have no GDS in the kit, so their cells are empty.
   * - nqe.lef
     - the abstract: outline, signal pins, the M7 supply straps as VDD and VSS pins, and obstructions on M1 to M7
   * - nqe_SS.lib, nqe_TT.lib, nqe_FF.lib
     - timing models in func mode, each written in an OpenROAD session of its own corner
   * - nqe.v
     - the final Verilog netlist, scan chains stitched
   * - scan_chains.txt
     - the scan chains in shift order, each flop with its clock, as the scan stage stitched them
   * - nqe_SS.spef, nqe_TT.spef, nqe_FF.spef
     - the block's parasitics. The kit has one set of extraction rules, so the three files hold the same extraction, and the manifest shows equal checksums.
   * - nqe_func.sdc, nqe_shift.sdc
     - the constraints of each mode as the block was closed, with the clock arrival written into the port delays as numbers (see below)
   * - derive_stack.tcl
     - the script that makes the seven-metal technology files from a clean install of the kit (``tclsh derive_stack.tcl KIT OUT``)
   * - stack_removed.txt
     - what derive_stack.tcl leaves out of each kit file or writes differently, from a comparison of the kit with the derived files
   * - check_gds_layers.py
     - the script that confirms that a GDS has no shape on V7, M8, V8 or M9, by the kit's layer numbers
   * - manifest.txt
     - each file's SHA-256, size in bytes and name, written by the same make step

The manifest is checked with ``awk '{print $1 "  " $3}' manifest.txt | sha256sum -c``.

The SDC files stand alone. They source no script, and each port delay is a number counted from the clock pin. The block's own constraints count the port delays from the clock's mean arrival at its registers, through a reference register, so each number is the external delay plus that register's clock arrival. The max delays take the arrival at SS and the min delays the one at FF, because setup is judged at SS and hold at FF. A comment in each file gives the reference register and both arrivals. At TT and for hold at SS the same numbers are pessimistic for inputs and optimistic for outputs by the difference between the corners' arrivals. nqe_func.sdc gives the worst port slack of every interface, in and out, within 0.8 ps of the block's own constraints for setup at SS and within 0.3 ps for hold at FF.

Timing models
~~~~~~~~~~~~~

The models are written by write_timing_model from the final database with its SPEF, under the func constraints (scan_en and test_mode held at 0). The SDC's board drivers are left out when the models are written, because OpenSTA takes a driving cell over an input transition and would count the clock port's driver into every arc. write_timing_model sets the SDC's port delays, loads and derates aside, so the models carry neither OCV nor clock uncertainty, and the chip applies its own. Setup and hold arcs are single values. Clock-to-output arcs are tables over the load, and each output pin's capacitance is the block's side of its port net, which a reader adds to the chip's load.

The chip must time the models with propagated clocks. With an ideal clock, OpenSTA takes the clock pin's max_clock_tree_path out of the clock-to-output arcs, which are then early by the insertion delay.

``make check-liberty-timing`` holds the SS and FF models to the database. In one session a corner, it reads the final database, its SPEF and nqe_func.sdc, without drivers, uncertainty or derates and with 10 fF on every output, and gives each port a delay of 0 from one clock at a time. A port's setup figure is then the period less the slack that report_checks finds from the port, and its clock-to-output figure the data arrival at the port. The model's figure is its setup value, or its table at 10 fF plus the pin's capacitance. For every interface the script prints the worst setup and clock-to-output arc by the model and by report_checks, each with the other's figure for the same port and clock. It fails if one of these differs by more than 5 ps, or if a port has a path without an arc or an arc without a path. ``make check-liberty-timing-case`` raises the worst descriptor setup arc in a copy of the SS model by 25 ps, and the check must fail on that arc.

The check passes at both corners. The worst setup arcs agree within 0.1 ps and the worst clock-to-output arcs within 1.2 ps at SS and 1.1 ps at FF. Over every port the model and the block agree within 9.3 ps at SS and 5.1 ps at FF, worst on the clock-to-output arc of pcie_cc_tkeep[0], which is more than the 5 ps that the check holds the worst arcs to. The model lumps the port net into the pin's capacitance and so leaves out the resistance through which the chip's load is charged, which is why the ECO stage moves every output buffer to its pin.

Checks of the set
~~~~~~~~~~~~~~~~~

``make check-handoff`` runs, each to its own log, the stack layer check on nqe.gds, the stack regeneration check (the derived stack against a fresh derivation from the installed kit, and the kit's files against their installation), the abstract check of nqe.lef against nqe.gds, the Liberty check above, and the check of the folder against its manifest. On the set handed over all five checks pass.

Duties of the PCIe controller
-----------------------------

- Set the first-beat flag in pcie_cq_tuser on the first beat of every request. After a core reset the block discards beats until it sees a beat with the flag set.
- Discard a completion that a core reset cut short, one whose last beat with pcie_cc_tlast never came.
- Expect pcie_cq_tready to stay low for the CQ clearing sweep after a core reset (256 cycles) and for 16 cycles for each queue enabled.
- Expect no completion for a read that the block had accepted before a core reset. A drive sees a completion timeout for such a read, so a core reset is used only while the drives' queues are stopped, or is followed by their reset.

Duties of the I/O processor
---------------------------

- Keep credits from desc_full[15:0] and desc_prp_empty, and do not offer a descriptor for a full queue, or one that needs a PRP list while no slot is free. Such a descriptor stalls the descriptor stream for every queue until space is freed.
- Keep taking CQEs on the cqe port while a descriptor waits on desc_ready. Space in a full queue and free PRP slots come only from forwarded CQEs, and the monitor stops forwarding when its output is not taken, so an IOP that stops taking CQEs until its descriptor goes through deadlocks with the block.
- Deliver the beats of a descriptor without long gaps. The descriptor's SQ entry and PRP slot stay busy from its first beat to its last word write, and drive reads of them wait meanwhile.
- Restart the descriptor stream at a descriptor boundary after a core reset, and rebuild any command that a reset cut short.
- Program BAR_BASE, the SQ doorbell addresses and DOORBELL_STRIDE before it sets a bit of QUEUE_ENABLE, and send the drive its create command only once STATUS bit 0 shows the clearing done, because a CQE written while the queue's entries are cleared may be lost.

Known misses and estimates
--------------------------

The database is not signed off. Its misses, each with its figure in the sign-off configuration's pending list:

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Limit
   * - setup at SS, func mode
     - -3.6 ps on 1 endpoint, u_read_responder.read_first[5] to grant_stage_slot[1]
     - 0 ps
   * - slew at SS and FF
     - 4 pins at SS up to 0.330 ns (the D pins of two read responder bank write registers and two tracker clock gate scan enables), 4 pins at FF up to 0.324 ns (tracker clock gate scan enables), in func and shift mode alike
     - 0.32 ns, Liberty's limit
   * - clock insertion at SS and TT
     - core_clk 435.5 ps at SS and 355.5 ps at TT, cfg_clk 421.8 ps at SS
     - 350 ps

These estimates apply to every view:

- The SRAM macros have typical views only, timed with a 10% derate at SS and FF. Every figure that rests on them (the read path from the macros, the hold of their inputs, and through these the Liberty arcs of no port, since no port path passes a macro) is an estimate.
- The IR analysis draws 4 mW for each 256x256 macro and 2.5 mW for each 256x128 macro at full access rate, not a simulated macro current, and the logic's power and drop rest on the activity of the block's own workload run. Other traffic at the chip level will give other figures.
- The Liberty models contain the port arcs only, in func mode. They leave out the paths between cfg_clk and core_clk registers inside the block, which is why the chip must hold the offset between the two clock pins within the figures under Clocks, and shift mode, which the chip times from nqe_shift.sdc with the netlist and SPEF.
- The three SPEF files are one extraction with the kit's single set of rules, so the corners differ only in the cells' Liberty.
