Fifth routed design, an ECO stage in two rounds
===============================================

Route-4 left setup at -64.1 ps, hold at -2.0 ps on two endpoints and eight slew pins after its ECO stage, and its hand-off Liberty models missed the 5 ps tolerance on desc_ready's clock-to-output arc. A second ECO round on route-4's database (run eco-6) had gained 14 ps of setup and mended hold, but not slew, because the ECO's repairs judge the nets that they buffer without wire (EST-0027). Route-5 changes only the ECO stage and the final stage, and reuses route-4's design up to the routed database.

Changes
-------

The ECO stage of commit 6ab9617 runs twice, the second round on the extraction of the wires that the first round routed, and each round does three things more than route-4's:

- every output buffer more than 20 um from its pin is moved to the pin before the repair (229 of 654 in round one, the farthest 132 um away), so that the wire between the buffer and the pin no longer lies inside the timing model's clock-to-output arc;
- after repair_design, every pin still over its slew limit on the extraction gets a BUFx4 halfway along a wire longer than 40 um, or else a stronger driver of the same function and threshold voltage, chosen on the extraction;
- the guide-keeping detailed route of route-4 follows, unchanged.

A first sign-off attempt stopped in its netlist readers, since the slew buffers were named after the stage (5_eco_1_slew_0) and write_verilog does not escape a name that begins with a digit. The final stage of commit 518a4ca gives such names a letter first (18 names), and the sign-off run below is of that commit. Later commits name the buffers properly in the ECO stage.

The run
-------

Route-5 is ``make signoff`` in route-4's checkout, brought to the new commit, with 10 threads on CPUs 5 to 14. The stamps of synthesis, placement, the clock stage and routing matched their inputs' content, so those stages were not run again, and the ECO stage started from route-4's routed database and its extraction (-142.1 ps, TNS -21,363 ps). It is therefore not a run from an empty build folder; route-4 is the last such run, and up to routing route-5 is identical to it.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ECO round one, repair
     - 9 min
     - 229 output buffers moved, 35 slew buffers and 2 resized by repair_design, 8 long wires split and 1 driver resized on the extraction, 329 cells resized (200 to a faster threshold voltage), 515 hold buffers, 2,297 nets changed
   * - ECO round one, route and extraction
     - 49 min
     - 86,513 signal nets unrouted with their guides kept, 67,241 violations after the first pass, 0 at the end, peak 25.0 GB; -67.3 ps (TNS -7,209 ps)
   * - ECO round two, repair
     - 6 min
     - 18 slew buffers and 5 resized by repair_design, 1 long wire split and 4 drivers resized on the extraction, 51 cells resized, 144 hold buffers, 546 nets changed
   * - ECO round two, route and extraction
     - 52 min
     - 88,419 signal nets unrouted with their guides kept, 67,302 violations after the first pass, 0 at the end; -42.8 ps (TNS -3,600 ps), hold +0.4 ps at FF in the flow's report
   * - final database, GDS, views
     - 8 min
     -
   * - sign-off command
     - 81 min
     - SIGNOFF FAIL, only because the pending row for hold had nothing left under it

.. list-table::
   :header-rows: 1

   * - Setup at SS, flow report on extraction
     - WNS
     - TNS
   * - routed, before the ECO (route-4 and route-5)
     - \-142.1 ps
     - \-21,363 ps
   * - after one round (route-4)
     - \-64.1 ps
     - \-7,678 ps
   * - after one round with output buffers moved (route-5, round one)
     - \-67.3 ps
     - \-7,209 ps
   * - after two rounds (route-5)
     - \-42.8 ps
     - \-3,600 ps

Round one repaired exactly what route-4's ECO repaired (the same 329 resized cells and 515 hold buffers), apart from the output buffers and the slew step. The moved output buffers left the nets from their flops to the buffers over the slew limit on round one's extraction (output882/A at 0.438 ns), since round one judged them on the parasitics of their old, short wires; round two mended them. Round two's own repair_design buffered the scan enable nets of tracker gate clones again and judged the new nets without wire, and these are the slew pins that remain.

Sign-off
--------

The sign-off command on route-5's final database (commit 518a4ca)::

    SIGNOFF FAIL nqe (not signed off): 24 passed; failed: slack; open: clocks, electrical
    setup/func/SS   -0.042846 ns, u_builder.build_wr_bank[0] to u_tracker.age[9][3]; 215 of 51214 endpoints miss, by 3.6 ns in all
    pending/hold/*  nothing fails under the pending row nqe:slack:hold/*: remove the row
    port_skew/func/SS/core_clk  0.065088 ns (at most 0.05), u_read_responder.g_bank[4].wdata[179] at 0.2932, mean 0.3583; 2 of 1519
    slew/func/TT    63.267 ps (at most 60), u_tracker.g_slot[8].slot[46]; 6 of 23475 pins over
    slew/func/SS    18 pins over; worst u_tracker.g_slot[12].u_gate_slot.u_icg_clone_9/SE 0.3595 ns (at most 0.32)
    drop/VDD        2.5311 % (at most 3), 17.7 mV at core_clk_centre_22 (189.594, 119.61)

Hold is met at every corner (+0.4 ps at FF, u_regs.response_rdata[22] into u_regs.u_axil.axil_rdata[22]), so the slack class failed on the stale pending row alone, which is now removed. Setup and slew stay open with route-5's figures in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-4
     - Route-5
   * - setup at SS
     - \-64.1 ps, 238 endpoints, TNS -7.7 ns
     - \-42.8 ps, 215 endpoints, TNS -3.6 ns
   * - hold at FF
     - \-2.0 ps, 2 endpoints
     - \+0.4 ps
   * - slew pins at SS, TT, FF
     - 8, 3, 3
     - 18, 15, 19 (16 of them scan enable pins)
   * - clock-pin slew at TT
     - 63.0 ps, 4 pins
     - 63.3 ps, 6 pins
   * - port registers over 50 ps at SS
     - 2 (65.9 ps)
     - 2 (65.1 ps)
   * - core_clk at SS, make check-clock-tree
     - 309.7 to 427.4 ps
     - 314.3 to 429.5 ps
   * - IR drop, VDD and VSS
     - 2.51% and 2.02%
     - 2.53% and 2.03%
   * - Liberty check, worst arc over every port at SS
     - 63.4 ps
     - 4.0 ps
   * - cell area
     - 15,084.9 um2
     - 15,098.8 um2

The own checks in the same make signoff run passed for the Vt mix (8.9% SLVT), utilization (51.6%), the stack layers and regeneration, the abstract, the scan shift simulation and the four-state reset simulation, and failed for the clock tree: core_clk 314.3 to 429.5 ps at SS (115.1 ps of skew), 253.9 to 348.7 ps at TT (94.7 ps) and 222.4 to 307.2 ps at FF (84.8 ps), cfg_clk 407.2 to 417.5 ps at SS. The tree is route-3's, and the ECO's resized cells and hold buffers moved it by a few ps. The bad-input cases of the own checks, the scan shift and reset cases included, all failed as they must. make signoff therefore ended with 4 steps passed and 2 failed (the sign-off command on the stale row, and the own checks on the clock tree).

Hand-off
--------

``make handoff`` and ``make check-handoff`` ran in the same checkout on the final database of commit 518a4ca, beside the sign-off command. All five checks passed (stack layers, stack regeneration, abstract, Liberty timing, manifest), the Liberty check among them: at SS every interface's worst arc agrees with the block's timing within 2.0 ps (pcie_cq_tready's cfg_clk clock-to-output arc), and over every port within 4.0 ps (axil_rresp[0]), against 63.4 ps on route-4; at FF within 1.7 ps and 2.5 ps. An earlier build of the set from the database before the renaming gave the same figures. The check's bad-input case, run afterwards on this set, failed on the descriptor setup arc that it raises by 25 ps, as it must. The hand-off SDC takes its reference registers at 386.4 ps (core_clk) and 410.3 ps (cfg_clk) after the pins at SS, and 236.3 and 246.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - Liberty check, desc_ready's cfg_clk clock-to-output arc
     - Route-4
     - Route-5
   * - SS, model against the block
     - 661.3 against 669.1 ps (-7.8)
     - 682.9 against 683.5 ps (-0.6)
   * - FF
     - 9.4 ps apart
     - 444.9 against 445.5 ps (-0.6)
   * - largest difference over every port, SS
     - 63.4 ps (pcie_cc_tdata[0])
     - 4.0 ps (axil_rresp[0])

Not checked
-----------

The second round's repairs were not judged on their own wires before the sign-off command read them. A check of the nets that a round changed on their global-route estimate was tried on round one's database (round two's repair again, 2 threads, up to the check, no detailed route): after the same repair (18 slew buffers, 144 hold buffers, 546 nets), the estimate put no pin over the slew limit, where the extraction of the routed round put 18 there. The estimate is too optimistic to stand in for the extraction, and the check was left out of the flow. A third round that mends slew alone on the extraction, or wire for the repairs' new nets from the placement estimate that was fitted to extraction, remains to be tried.
