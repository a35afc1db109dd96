Ninth routed design: route-8 again, with the pending list narrowed
=================================================================

Route-9 is ``make signoff`` of commit f73dceb in a fresh clone with an empty build folder, in one go, with 10 threads on CPUs 5 to 14. Between route-8 (commit f020c60) and f73dceb only the documents and the pending list changed: the hold row, which had nothing left to hold, is gone, and the setup and slew rows name only the items that failed in route-8 (setup/func/SS, slew/*/SS and slew/*/FF) in place of setup/* and slew/*.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - synthesis, floorplan
     - 0 h 2 min
     - 73,807 standard cells and 8 macros
   * - global placement, placement
     - 0 h 14 min
     -
   * - clock stage
     - 0 h 26 min
     - WNS -22.7 ps on the placement estimate, as route-8
   * - routing
     - 1 h 24 min
     - 0 violations
   * - ECO round one, repair and full reroute
     - 2 h 35 min
     - -133.6 ps on the routed extraction, -53.5 ps at global route after the repair, -59.9 ps (TNS -2,089 ps) on the extraction of the new wires, as route-8
   * - ECO round two
     - 3 h 39 min
     - -3.6 ps on the final extraction, as route-8
   * - final database, GDS, views
     - 3 h 47 min
     -
   * - sign-off command
     - 5 h 8 min
     - SIGNOFF OPEN, 25 passed
   * - own checks, scan shift, four-state reset, bad-input cases
     - 5 h 33 min
     - clock tree failed on insertion delay only (SS and TT), every other own check passed (SLVT 8.9% of standard cells, core utilization 52.2%), scan shift and four-state reset passed, every bad-input case failed as it must; make signoff exits 2

Every figure that route-9 shares with route-8 is the same, from the cell count of synthesis to the 20 figures of runs/signoff.csv, which the run rewrote without a change. The layout pictures drawn from route-9's final database are byte for byte the committed ones of route-8. The run was 12 minutes shorter.

Sign-off
--------

::

  OPEN  electrical   9 of 13 items passed
          fail slew/func/SS: 4 pins over; worst u_read_responder.g_bank[0].wdata[90]$_DFF_P_/D 0.3301 ns (at most 0.32), u_read_responder.g_bank[1].wdata[90]$_DFF_P_/D 0.3295 ns (at most 0.32)
          fail slew/func/FF: 4 pins over; worst u_tracker.g_slot[37].u_gate_slot.u_icg_clone_2/SE 0.3244 ns (at most 0.32), u_tracker.g_slot[42].u_gate_slot.u_icg/SE 0.3244 ns (at most 0.32)
          fail slew/shift/SS: 4 pins over; worst u_read_responder.g_bank[0].wdata[90]$_DFF_P_/D 0.3301 ns (at most 0.32), u_read_responder.g_bank[1].wdata[90]$_DFF_P_/D 0.3295 ns (at most 0.32)
          fail slew/shift/FF: 4 pins over; worst u_tracker.g_slot[37].u_gate_slot.u_icg_clone_2/SE 0.3244 ns (at most 0.32), u_tracker.g_slot[42].u_gate_slot.u_icg/SE 0.3244 ns (at most 0.32)
  OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.003603 ns (at least 0), u_read_responder.read_first[5]$_SDFFE_PP0P_/QN to u_read_responder.grant_stage_slot[1]$_DFF_P_/D; 1 of 51753 endpoints miss, by 0.003603 ns in all
  SIGNOFF OPEN nqe (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lines are from build/logs/signoff-command.log, with the text of each fail's pending row, which the command prints after it, left out. The narrowed rows match exactly the five items that fail. Every other item of slack and electrical passed, setup in shift mode and at TT and FF and slew at TT among them, so a new miss there would now make the verdict FAIL. The static IR drop, from build/signoff/nqe/report.json, is 2.2849% on VDD, worst at core_clk_centre_19 (189.594, 129.33), and 1.387% on VSS, worst at core_clk_centre_23 (188.946, 130.14).

Hand-off and integration figures
--------------------------------

make handoff in the same checkout, beside the sign-off command on CPUs 0 to 4, built the set from the final database, and make check-handoff passed all five checks in 11 min. The Liberty models agree with the block within 1.2 ps on the worst arc of each interface at SS (1.1 ps at FF) and within 9.3 ps at SS (5.1 ps at FF) over every port, worst at pcie_cc_tkeep[0]. make check-liberty-timing-case failed on its edited arc (desc_data[16], 25.0 ps apart), as it must. Every SPEF of the set is 2 bytes shorter than route-8's, and the other file sizes are the same.

Three figures for the integration notes were read on the same final database with its SPEF by short OpenROAD sessions that are not part of the flow, one corner a session, with the block's func constraints (uncertainty and OCV included):

- The worst register-to-register paths between the two clocks (find_timing_paths from the clock pins of one clock's registers to the data pins of the other's). At SS: setup core_clk to cfg_clk +627.3 ps, hold +39.1 ps, setup cfg_clk to core_clk +14.1 ps (u_regs.u_axil.request_write to u_regs.g_door[15].address[39]), hold +87.9 ps. At FF: setup +779.6 ps, hold +12.3 ps (u_regs.response_rdata[16] to u_regs.u_axil.axil_rdata[16]), setup +369.5 ps, hold +28.2 ps. A later cfg_clk pin takes from the hold slack into cfg_clk registers and the setup slack out of them, so the pin may lag core_clk's by at most 14.1 ps at SS and 12.3 ps at FF, and lead it by at most 87.9 ps at SS and 28.2 ps at FF.
- The worst port slack of each interface, from its inputs and to its outputs, under constraints/func.sdc and under the hand-off's nqe_func.sdc: within 0.8 ps of each other at SS (setup) and 0.3 ps at FF (hold).
- make check-clock-tree with CLOCK_SPEF set to the final SPEF gave the same insertion and skew as the run's own check.

Not checked
-----------

The cause of the setup path's move in the last incremental reroute (read_first[5] to grant_stage_slot[1]) and of the slew pins' moves was not traced in this run. The clock offset figures come from the block's constraints only, and no chip-level clock was modelled.
