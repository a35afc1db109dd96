Eighth routed design: the clock balance and the repair margins
==============================================================

Route-8 is ``make signoff`` of commit f020c60 in a fresh clone with an empty build folder, in one go, with 10 threads on CPUs 5 to 14. It is the first whole run of the ECO stage that balances the clock tree on its own extraction, puts the loads of crowded nets into grouped slew buffers and repairs with margins (15 ps setup, 12 ps hold, 10% slew). Everything up to the routed database is the same as route-7's: the synthesis, placement, clock stage and routing logs of the two runs report the same figures, as a run at a fixed thread count repeats.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - synthesis, floorplan
     - 0 h 2 min
     - 73,815 cells (73,807 standard cells and 8 macros)
   * - global placement, placement
     - 0 h 16 min
     -
   * - clock stage
     - 0 h 28 min
     - as route-7: 2,575 gate clones, 3,978 hold buffers, WNS -22.7 ps on the placement estimate
   * - routing
     - 1 h 25 min
     - as route-7: WNS -80.8 ps at global route, 0 overflow
   * - ECO round one, repair
     - 1 h 33 min
     - -133.6 ps on the routed extraction; the clock balance stepped down 42 buffers in six rounds (core_clk sinks 329.2 to 418.3 ps at SS before, 353.4 to 418.3 ps after, by the stage's own measure); 227 output buffers moved, 117 long wires split, 17 group buffers on 2 nets; setup repaired to +15.1 ps, 3,347 hold buffers for the 12 ps margin; 7,716 nets changed, over the incremental limit of 4,000
   * - ECO round one, full reroute
     - 2 h 44 min
     - -53.5 ps at global route; -59.9 ps (TNS -2,089 ps) on the extraction of the new wires, router peak 23.6 GB
   * - ECO round two
     - 3 h 50 min
     - balance found no buffer to step down (sinks 342.6 to 405.5 ps); 51 long wires split; setup repaired from -59.6 to +15.2 ps; hold worst +1.2 ps before repair, 428 hold buffers; 1,264 nets rerouted; -3.6 ps (1 endpoint) on the final extraction, router peak 25.3 GB
   * - final database, GDS, views
     - 4 h 3 min
     -
   * - sign-off command
     - 5 h 21 min
     - SIGNOFF FAIL, 25 passed, as below
   * - own checks, scan shift, four-state reset, bad-input cases
     - 5 h 45 min
     - clock tree failed on insertion delay only (SS and TT), every other check passed (SLVT 8.9% of standard cells, core utilization 52.2%), every bad-input case failed as it must; make signoff exits 2

Sign-off
--------

::

  OPEN  electrical   9 of 13 items passed
          fail slew/func/SS: 4 pins over; worst u_read_responder.g_bank[0].wdata[90]$_DFF_P_/D 0.3301 ns (at most 0.32), u_read_responder.g_bank[1].wdata[90]$_DFF_P_/D 0.3295 ns (at most 0.32)
          fail slew/func/FF: 4 pins over; worst u_tracker.g_slot[37].u_gate_slot.u_icg_clone_2/SE 0.3244 ns (at most 0.32), u_tracker.g_slot[42].u_gate_slot.u_icg/SE 0.3244 ns (at most 0.32)
          (shift mode: the same pins)
  FAIL  slack        35 of 37 items passed
          fail pending/hold/*: nothing fails under the pending row nqe:slack:hold/*: remove the row
          fail setup/func/SS: -0.003603 ns (at least 0), u_read_responder.read_first[5]$_SDFFE_PP0P_/QN to u_read_responder.grant_stage_slot[1]$_DFF_P_/D; 1 of 51753 endpoints miss, by 0.003603 ns in all
  PASS  clocks       13 of 13 items passed
  SIGNOFF FAIL nqe (not signed off): 25 passed; failed: slack; open: electrical

Hold now passes at every corner and mode (worst +7.1 ps, shift mode at FF), so the pending row for hold had nothing left to hold, and that alone made the verdict FAIL rather than OPEN. The pending list now drops that row. The other two misses were listed and are open.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7
     - route-8
   * - setup at SS
     - -10.6 ps, 2 endpoints
     - -3.6 ps, 1 endpoint
   * - hold, worst corner
     - -3.6 ps at FF, 6 endpoints
     - +7.1 ps (FF, shift mode)
   * - pins over the slew limit, SS, TT, FF
     - 8, 0, 4
     - 4, 0, 4
   * - core_clk insertion at SS, TT, FF
     - 444.7, 364.7, 324.3 ps
     - 435.5, 355.5, 314.2 ps
   * - core_clk skew at SS, TT, FF
     - 89.0, 73.3, 66.8 ps
     - 69.2, 58.1, 53.5 ps
   * - cfg_clk insertion and skew at SS
     - 421.3, 23.6 ps
     - 421.8, 23.8 ps
   * - cell area, wire length
     - 15,235 um2, 1,152,560 um
     - 15,501 um2, 1,162,420 um
   * - static IR drop, VDD and VSS
     - 2.34%, 1.42%
     - 2.28%, 1.39%

The clock figures are from the own clock tree check of the same make signoff run, on the final database with its SPEF; make check-clock-tree, run once more on that database beside the sign-off command, gave the same figures. Every other figure is from the sign-off command (runs/signoff.csv).

Cause
-----

Clock skew. The balance on the extraction closed the skew at every corner: 69.2 ps at SS against 80 ps. The earliest sinks (SRAM clock pins and the leaves above them) now come within 65 ps of the latest at SS on the stage's own measure. The full reroute of round one moved the latest sink 13 ps earlier (418.3 to 405.5 ps), and round two had nothing left to step down. The insertion delay fell by 9 ps at SS, to 435.5 ps, but is still limited by the trunk from the southwest corner (run record Routed tree-5b and its balance on extraction).

Hold. With a 12 ps margin, round one's hold repair on the routed extraction needed 3,347 buffers (route-7's round without a margin needed 318), which changed 7,716 nets and so sent the repaired placement to a full reroute. After that reroute the worst hold slack was +1.2 ps: the margin covered what a full reroute moves. Round two topped 398 endpoints back up to the margin with 428 buffers, and the last incremental reroute left +7.1 ps.

Setup. The full reroute brought back setup misses of -59.9 ps (the read responder's offer and grant stage, the tracker header gate enables, pcie_cc_tready into the tracker's ancestor registers), which round two repaired to +15.2 ps. The last reroute of 1,264 nets then moved one path, read_first[5] to grant_stage_slot[1] inside the read responder, by about 19 ps, more than the margin. Why this path moved by that much was not traced.

Slew. The pins left over the limit are different ones from route-7's: two data pins of the read responder's bank write registers at SS and gate clone scan enables within 4.5 ps of the limit at FF. Round two's repair found none of them on its extraction, so the last reroute moved them too.

Hand-off
--------

make handoff in the same checkout, run beside the sign-off command on CPUs 0 to 4, built the hand-off set in 5 min 29 s, and make check-handoff passed all five checks in 11 min 40 s. The Liberty models agree with the block within 1.2 ps on the worst arc of each interface at SS (1.1 ps at FF) and within 9.3 ps at SS (5.1 ps at FF) over every port, worst at pcie_cc_tkeep[0]. make check-liberty-timing-case failed on its edited arc (desc_data[16], 25.0 ps apart), as it must.

Next
----

- Run make signoff again with the pending list as it now stands. Since the run repeats, it should end SIGNOFF OPEN with the setup and slew misses listed.
- Setup and slew: what the last incremental reroute moves is larger than the margins for a few paths. Trace the path from read_first[5] on both extractions, then either give the last round a larger margin on the paths whose nets it reroutes, or add a last repair that only resizes in place and reroutes only the nets of resized cells.
