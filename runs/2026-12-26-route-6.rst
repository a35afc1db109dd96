Sixth routed design, route-5's commit from an empty build folder
==================================================================

Route-5 reused route-4's stages up to the routed database, so it was not a run from a clean checkout, and its sign-off failed only on a stale pending row. Route-6 is ``make signoff`` of commit efbbd89 (the RTL of 739a216 and route-5's flow, with the ECO's slew buffers named in the stage) in a fresh clone with an empty build folder, in one go, with 10 threads on CPUs 5 to 14. It decides whether the release flow runs end to end and what sign-off says with the stale row removed.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - synthesis, floorplan
     - 0 h 2 min
     - 72,353 cells
   * - global placement, placement
     - 0 h 14 min
     -
   * - clock stage
     - 0 h 35 min
     - WNS -20.2 ps on the placement estimate
   * - routing
     - 1 h 29 min
     - WNS -129.4 ps (TNS -17,074 ps) at global route, 0 overflow
   * - ECO round one
     - 2 h 36 min
     - -142.1 ps on the routed extraction, 229 output buffers moved, 2,297 nets changed, -67.3 ps (TNS -7,209 ps) after
   * - ECO round two
     - 3 h 34 min
     - 18 buffers in 16 nets by repair_design, 144 hold buffers, 546 nets changed, -42.8 ps (TNS -3,600 ps) after, router peak 24.8 GB
   * - final database, GDS, views
     - 3 h 41 min
     -
   * - sign-off command
     - 5 h 5 min (83 min)
     - SIGNOFF OPEN, 24 passed, slack, clocks and electrical open, each miss under its pending row
   * - own checks, scan shift, four-state reset, bad-input cases
     - 5 h 32 min
     - clock tree failed as below, every other check passed, every bad-input case failed as it must; make signoff exits 2 on the failed clock tree check

Every figure that both runs report is equal to route-4's up to routing and to route-5's in the ECO stage, so the flow repeats exactly with 10 threads where route-4 used 12 for the stages up to routing.

Sign-off
--------

The sign-off command gave SIGNOFF OPEN: 24 checks passed, lock, frozen, antenna, rebuilt, levels, faults and record were not applicable, and slack, clocks and electrical are open, each failed item matched by a row of signoff/pending. runs/signoff.csv, which the run rewrites, came out unchanged, so every recorded figure equals route-5's.

::

  OPEN  electrical   7 of 13 items passed, 2052 s
          fail slew/func/SS: 18 pins over; worst u_tracker.g_slot[12].u_gate_slot.u_icg_clone_9/SE 0.3595 ns (at most 0.32)
  OPEN  slack        35 of 36 items passed, 2054 s
          fail setup/func/SS: -0.042846 ns (at least 0), u_builder.build_wr_bank[0]$_DFF_P_/QN to u_tracker.age[9][3]$_SDFFCE_PN0P_/D; 215 of 51214 endpoints miss, by 3.6 ns in all
  OPEN  clocks       9 of 13 items passed, 4002 s
          fail port_skew/func/SS/core_clk: 0.065088 ns (at most 0.05), u_read_responder.g_bank[4].wdata[179]$_DFF_P_/CLK at 0.2932, mean 0.3583; 2 of 1519 port registers over
          fail slew/func/TT: 63.267 ps (at most 60), u_tracker.g_slot[8].slot[46]$_DFF_P_/CLK; 6 of 23475 pins over
  SIGNOFF OPEN nqe (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own clock tree check failed with route-5's figures: core_clk 314.3 to 429.5 ps at SS (115.1 ps of skew), 253.9 to 348.7 ps at TT (94.7 ps) and 222.4 to 307.2 ps at FF (84.8 ps), and cfg_clk 407.2 to 417.5 ps at SS. The Vt mix, utilization, stack layers and regeneration, abstract, scan shift and four-state reset checks passed.

The hand-off set was not rebuilt from this run. make handoff in the same checkout would have run beside the sign-off command, and it was not run afterwards. Route-5's hand-off set, of the same design, stands.

Trial t7 routed
---------------

While route-6 ran, trial t7 (the grant flags and tree-5b, run record Grant flags with tree-5b) was detail-routed with 5 threads on CPUs 0 to 4. Its first attempt was stopped after 23 minutes, when two detailed routes together left less than 4 GB of memory, and its second was stopped in the fourth iteration, because it could not finish in time for this record. Its violations after the first three iterations (66,398, 16,123 and 14,616) follow the frozen design's in route-6 (67,548, 16,687 and 15,079), so the grant flags and the new tree do not make the design harder to route. No routed timing or clock figure of t7 exists.
