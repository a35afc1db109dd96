Fourth routed design, the ECO in one go
=======================================

Route-3's ECO stage met setup on its own extraction by sizing (+0.053 ps), but its incremental detailed route had 5,355,452 violations after the first pass and was stopped, and the full reroute of the same repair (run eco-5) came back at -118.7 ps. Route-4 keeps every net's global-route guide through the ECO and routes the block again from those guides.

Cause of the failed incremental route
-------------------------------------

Three short sessions on route-2's and route-3's databases, with 1 thread, showed that the incremental global route was not at fault. With buffers inserted between global_route -start_incremental and -end_incremental in a new session, each new net got 3 to 5 guides, with or without a full global route first in that session. Changes made before -start_incremental are not seen: the 552 new nets of route-3's repaired placement kept no guides when the window was opened after them. In the ECO stage the repair lies inside the window, so the changed nets had guides, and what remains is the detailed route over the unchanged nets' wires, which the router reads back from the database. That was not examined further.

The ECO stage of commit 492243a therefore removes every signal wire after the incremental global route and lets the detailed router work from the guides, which hold the unchanged nets to the paths that their extraction gave when the repair was judged.

The run
-------

Route-4 is ``make signoff`` from a clean clone of commit 492243a with an empty build folder, 12 threads on CPUs 3 to 14, started at 15:59. Up to the ECO it gave exactly route-3's figures on the same placement: 72,353 cells, -72.8 ps after global placement and -0.5 ps after placement repair, 4,671 hold buffers and -20.2 ps after the clock stage, -129.4 ps at global route with no overflow, a clean detailed route, and -142.1 ps (TNS -21,363 ps) on the extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 13 min
     - as route-3
   * - clock stage
     - 21 min
     - as route-3
   * - global route
     - 5 min
     - -129.4 ps, no overflow
   * - detailed route
     - 43 min
     - 67,548 violations after the first pass, 0 at the end, peak 22.8 GB
   * - ECO repair
     - 10 min
     - 35 slew buffers, 329 cells resized (200 to a faster threshold voltage), 2 cloned, 515 hold buffers, +0.053 ps on the extraction, 1,821 nets changed
   * - ECO route
     - 41 min
     - incremental global route of the changed nets, 86,981 signal nets unrouted with their guides kept, 67,232 violations after the first pass, 0 at the end, peak 25.0 GB
   * - extraction after the ECO
     - 3 min
     - -64.1 ps (TNS -7,678 ps)
   * - final database, GDS, views
     - 6 min
     -
   * - sign-off command
     - 77 min
     - SIGNOFF OPEN

.. list-table::
   :header-rows: 1

   * - Setup at SS on extraction
     - WNS
     - TNS
   * - routed, before the ECO (route-3 and route-4)
     - \-142.1 ps
     - \-21,363 ps
   * - ECO repair on that extraction
     - \+0.053 ps
     - 0
   * - repair rerouted in full, new global route (eco-5)
     - \-118.7 ps
     - \-19,365 ps
   * - repair rerouted from the kept guides (route-4)
     - \-64.1 ps
     - \-7,678 ps

Keeping the guides keeps a little over half of the sizing's gain. The worst path still runs from u_builder.build_wr_bank[0] into the tracker's age registers::

     387.1           clock network delay, u_builder.build_wr_bank[0]
     437.5 v         build_wr_bank[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    1069.2 v         _078865_/Y (NOR2x2_ASAP7_75t_SL)   16.8 fF
    1371.8 v         u_tracker.age[5][2]$_SDFFCE_PN0P_/D, 35 cells after the flop
    1332.4           clock network delay, u_tracker.age[5][2], with 23.9 of pessimism removal and 30.0 of uncertainty
     -64.1           slack (VIOLATED)

The launching flop sees the clock 55 ps after the capturing one, and the 934 ps of logic between them are already sized and mostly at SLVT. A second repair round on this database, the clock trees of run tree-4 that balance the regions, and the per-entry match flags remain.

Sign-off
--------

The sign-off command on route-4's final database::

    SIGNOFF OPEN nqe (not signed off): 24 passed; open: slack, clocks, electrical
    setup/func/SS   -0.064129 ns, u_builder.build_wr_bank[0] to u_tracker.age[5][2]; 238 of 51214 endpoints, 7.678 ns in all
    hold/func/FF    -0.001967 ns, u_regs.response_rdata[4] to u_regs.u_axil.axil_rdata[4]; 2 of 51214 endpoints
    port_skew/func/SS/core_clk  0.065881 ns (at most 0.05), u_read_responder.g_bank[4].wdata[179] at 0.2891, mean 0.355
    slew/func/TT    62.994 ps (at most 60), u_tracker.g_slot[8].slot[46]; 4 of 23475 pins
    slew/func/SS    8 pins over; worst _113164_/C 0.3973 ns (at most 0.32)
    drop/VDD        2.5124 % (at most 3), 17.6 mV at core_clk_centre_22 (189.594, 119.61)

Every miss has its row in signoff/pending, and the rows now give route-4's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-3 (no ECO)
     - Route-4
   * - setup at SS
     - \-142.1 ps, 295 endpoints
     - \-64.1 ps, 238 endpoints
   * - hold at FF
     - \-16.7 ps, 99 endpoints
     - \-2.0 ps, 2 endpoints
   * - slew pins at SS
     - 191
     - 8
   * - clock-pin slew at TT
     - 62.4 ps, 3 pins
     - 63.0 ps, 4 pins
   * - port registers over 50 ps at SS
     - 2 (63.7 ps)
     - 2 (65.9 ps)
   * - core_clk at SS, make check-clock-tree
     - 314.6 to 427.9 ps
     - 309.7 to 427.4 ps
   * - IR drop, VDD and VSS
     - 2.53% and 2.03%
     - 2.51% and 2.02%
   * - utilization
     - 51.6%
     - 51.6%

The own checks in the same make signoff run passed for the Vt mix (8.9% SLVT), utilization, the stack layers and regeneration, the abstract, the scan shift simulation and the four-state reset simulation, and failed for the clock tree (insertion at SS, skew at every corner). The bad-input cases of the own checks, the scan shift and reset cases included, all failed as they must. make signoff therefore ended with 5 steps passed and 1 failed (the own checks), at 19:59, four hours after it started. ``make handoff`` and ``make check-handoff`` then ran in the same checkout: the stack layer, stack regeneration, abstract and manifest checks passed, and the Liberty check failed on desc_ready's cfg_clk arc (7.8 ps at SS, 9.4 ps at FF, against 5 ps). Its bad-input case failed on the raised descriptor setup arc, as it must.

A second round
--------------

The ECO stage was run once more on route-4's ECO database (run eco-6, flow of commit 492243a from a copy, 8 threads on CPUs 0 to 7, beside the sign-off run's last steps). Its repair on the new extraction resized 53 cells (35 to a faster threshold voltage), put in 35 hold buffers and 2 slew buffers, and changed 318 nets. The detailed route from the kept guides ended clean after 59 minutes, and the extraction gave:

.. list-table::
   :header-rows: 1

   * - Figure, flow report on extraction
     - Route-4
     - eco-6
   * - setup at SS
     - \-64.1 ps, TNS -7,678 ps
     - \-50.2 ps, TNS -4,955 ps
   * - worst hold at FF, func mode
     - \-2.0 ps (sign-off)
     - \+1.6 ps (desc_data[121])
   * - worst slew at SS
     - 0.397 ns at _113164_/C
     - 0.398 ns at _113164_/C

A second round therefore gains another 14 ps of setup and mends hold, but not slew. Each repair in the ECO stage reports EST-0027 (no estimated parasitics, wire load models used), so the nets that it buffers are judged without their wire, and _113164_/C, driven through 0.4 ns of slew by a BUFx2 (place14114), was not repaired in either round. This was not examined further. eco-6 had no sign-off run, and its database is not the release's.
