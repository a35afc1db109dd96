Seventh routed design: the grant flags and tree-5b
=================================================

Route-7 is ``make signoff`` of commit fc465fd in a fresh clone with an empty build folder, in one go, with 10 threads on CPUs 5 to 14. It is the first routed run of the tracker grant's match flags (design review L1), of tree-5b's clock stage and of the ECO stage that mends slew on the extraction ahead of repair_design. It decides what those changes give after detailed routing.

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
     - 2,575 gate clones, 8 region pads, 3,978 hold buffers, WNS -22.7 ps on the placement estimate
   * - routing
     - 1 h 27 min
     - WNS -80.8 ps (TNS -2,963 ps) at global route, 0 overflow
   * - ECO round one
     - 2 h 30 min
     - -133.6 ps on the routed extraction; 227 output buffers moved, 117 long wires split, 318 hold buffers, 1,501 nets rerouted; -36.4 ps (TNS -100.1 ps) after
   * - ECO round two
     - 3 h 35 min
     - 19 long wires split, 31 hold buffers, 311 nets rerouted; -10.6 ps (TNS -16.6 ps) after, router peak 25.2 GB
   * - final database, GDS, views
     - 3 h 47 min
     -
   * - sign-off command
     - 5 h 10 min
     - SIGNOFF FAIL, 24 passed, as below
   * - own checks, scan shift, four-state reset, bad-input cases
     - 5 h 35 min
     - clock tree failed as below, every other check passed, every bad-input case failed as it must; make signoff exits 2

Sign-off
--------

::

  OPEN  electrical   9 of 13 items passed
          fail slew/func/SS: 8 pins over; worst output881/A 0.379 ns (at most 0.32), _079400_/Y 0.354 ns (at most 0.32)
          fail slew/func/FF: 4 pins over; worst u_tracker.g_slot[18].u_gate_slot.u_icg_clone_30/SE 0.3218 ns (at most 0.32)
  FAIL  slack        33 of 36 items passed
          fail hold/func/FF: -0.003579 ns (at least 0), u_tracker.g_slot[47].slot[6]$_DFF_P_/QN to u_tracker.g_slot[2].slot[6]$_DFF_P_/SI; 6 of 51753 endpoints miss
          fail setup/func/SS: -0.010647 ns (at least 0), u_tracker.hold_pulse[10]$_SDFF_PP0_/QN to u_tracker.g_header[9].u_gate_header.u_icg_clone_8/ENA; 2 of 51753 endpoints miss
  FAIL  clocks       13 of 15 items passed
          fail pending/slew/*: nothing fails under the pending row nqe:clocks:slew/*: remove the row
          fail pending/port_skew/*: nothing fails under the pending row nqe:clocks:port_skew/*: remove the row
  SIGNOFF FAIL nqe (not signed off): 24 passed; failed: slack, clocks; open: electrical

The verdict is FAIL for three reasons that the run itself closed or opened. Clock-pin slew and the port-register skew now pass, so their pending rows had nothing left to hold, and the hold miss at FF had no row. The pending list now drops those two rows and carries the hold miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-7
   * - setup at SS
     - -42.8 ps, 215 endpoints
     - -10.6 ps, 2 endpoints
   * - hold at FF
     - +0.4 ps
     - -3.6 ps, 6 endpoints
   * - pins over the slew limit, SS, TT, FF
     - 18, 15, 19
     - 8, 0, 4
   * - clock-pin slew at TT
     - 63.3 ps, 6 pins
     - passes
   * - port registers from the mean arrival
     - 65.1 ps at SS
     - passes
   * - core_clk insertion at SS, TT, FF
     - 429.5, 348.7, 307.2 ps
     - 444.7, 364.7, 324.3 ps
   * - core_clk skew at SS, TT, FF
     - 115.1, 94.7, 84.8 ps
     - 89.0, 73.3, 66.8 ps
   * - cfg_clk insertion and skew at SS
     - 417.5, 10.3 ps
     - 421.3, 23.6 ps

Clock figures are from make check-clock-tree in the same run, on the final database.

Cause
-----

The grant flags removed the route-6 setup miss into the tracker's age registers. What is left are paths that start at u_tracker.hold_pulse and end at gate-clone enables and at the read responder's match flags, which the second ECO round met on the first round's extraction (+0.4 ps) and which the reroute of 311 nets moved to -10.6 ps. Hold at FF and the last slew pins moved the same way. Tree-5b brought the skew down by 26 ps at SS and closed it at TT and FF, and its latest sink came 15 ps later at SS. Why the latest sink moved was not traced. The remaining skew comes from routing, which spread the region means that the clock stage had balanced on its estimate (run record Routed tree-5b and its balance on extraction).

Hand-off
--------

make handoff in the same checkout, run beside the sign-off command on CPUs 0 to 4, built the hand-off set, and make check-handoff passed all five checks. The Liberty models agree with the block within 1.4 ps on the worst arc of each interface at SS and FF, and within 6.8 ps at SS (3.6 ps at FF) over every port, worst at pcie_cc_tkeep[0]. make check-liberty-timing-case failed on its edited arc (desc_data[16], 25.0 ps apart), as it must.

Next
----

The ECO stage now balances the clock tree on its extraction, splits crowded nets into grouped buffers and repairs with margins (run record Routed tree-5b and its balance on extraction). None of it has been through a whole run.
