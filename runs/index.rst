Runs
====

Every run that decided something is listed here, failed ones too. Figures are from the slow corner (SS) in func mode unless a column says otherwise. Placement slack is with ideal clocks, scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-d16
     - 65fd9a3
     - synthesis
     - \+199 (no wires)
     - 0
     - \-
     - \-
     - \-
     - 12,131 cells, 76,783 instances
     - `synthesis and tracker depth <2026-12-24-synthesis.rst>`_
   * - synth-d14
     - 65fd9a3
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11,180 cells, 71,122 instances
     - `synthesis and tracker depth <2026-12-24-synthesis.rst>`_
   * - place-1
     - 91de2d1
     - placement
     - \-217
     - \-
     - \-
     - \-
     - \-
     - \-
     - `first placements <2026-12-24-placement.rst>`_
   * - place-2
     - 1c099f2 (builder of 739a216 in progress)
     - trial clock tree, global route of the placement
     - \-1.0 (placed), -330 (tree)
     - \-1.2 (placed), -17,906 (tree)
     - \-
     - 0
     - \-
     - 33,289 with macros, 49%
     - `first placements <2026-12-24-placement.rst>`_
   * - cts-1
     - 739a216
     - clock tree, setup and hold repair (placement estimate)
     - \-0.1
     - \-0.1
     - \-37.7 (FF)
     - \-
     - \-
     - 35,372 with macros, 52%
     - `clock tree <2026-12-24-clock-tree.rst>`_
   * - route-1
     - 739a216
     - global and detailed route, GDS, whole sign-off run
     - \-204.2
     - \-44,812
     - \-120.7 (FF)
     - 0
     - 0 (router), DRC and LVS clean
     - 15,621 cells, 52.4% with macros
     - `first routed design <2026-12-24-route.rst>`_
   * - eco-1
     - 739a216
     - ECO repair (incremental global route not finished)
     - \-42.6 (resizer)
     - \-
     - \-58.6 (resizer)
     - \-
     - \-
     - \-
     - `first routed design <2026-12-24-route.rst>`_
   * - eco-2
     - 739a216
     - ECO repair of route-1 in full (26,747 changed nets), then a global route of the whole repaired placement, stopped after 33 overflow iterations and 90 minutes
     - \-42.6 (resizer)
     - \-8,329 (resizer)
     - \-
     - not removed
     - \-
     - \-
     - `tracker grant path <2026-12-25-grant-path.rst>`_
   * - tree-2
     - 739a216
     - six trials of the second clock stage on route-1's placement, with the fitted wire estimate
     - \-67.0 (trial 6, after repair)
     - \-2,325
     - \-0.3 (FF, 16,003 hold buffers)
     - \-
     - \-
     - \-
     - `second clock tree <2026-12-25-clock-tree-2.rst>`_, `route-1 tree by stage <2026-12-25-clock-breakdown.rst>`_, `wire estimate <2026-12-25-wire-rc.rst>`_
   * - scan-order
     - 739a216
     - clock stage on route-1's placement with the scan chains re-stitched by clock leaf
     - \-24.4
     - \-1,079
     - \+4.8 (FF, 6,922 hold buffers)
     - \-
     - \-
     - \-
     - `scan chain order <2026-12-25-scan-order.rst>`_
   * - route-2
     - 739a216 (flow 1370404)
     - global and detailed route, GDS, whole sign-off run
     - \-128.5
     - \-23,090
     - \-32.2 (FF)
     - 0
     - 0 (router), DRC and LVS clean
     - 15,329 cells, 52.0% with macros
     - `second routed design <2026-12-25-route-2.rst>`_
   * - eco-3
     - 739a216 (flow 1370404)
     - ECO repair of route-2 (684 resized, 6,170 hold buffers, 13,563 nets), then a full reroute and the final extraction
     - \-96.1
     - \-16,500
     - \-
     - 0
     - 0 (router)
     - 53% with macros
     - `second routed design <2026-12-25-route-2.rst>`_
   * - signoff-a
     - 739a216 (flow afeb813)
     - ``make signoff`` from a clean checkout with the second tree and scan order, stopped in detailed route to leave memory for route-3
     - \-78.7 (global route)
     - \-11,890
     - \-
     - 0
     - \-
     - \-
     - `third routed design <2026-12-25-route-3.rst>`_
   * - tree-3a to 3d
     - 739a216
     - clock stage trials on route-2's placement; 3c and 3d with the tree confined to M6 and M7 overflowed global routing and were stopped
     - \-6.8 (3c), \-1.0 (3d)
     - \-
     - \-
     - 1,415 (3c, three iterations)
     - \-
     - \-
     - `third routed design <2026-12-25-route-3.rst>`_
   * - route-3
     - 739a216 (flow 8583772)
     - ``make signoff`` from a clean checkout with the third tree, through routing; final database from the routed one after the ECO's route was stopped
     - \-142.1
     - \-21,363
     - \-0.6 (FF)
     - 0
     - 0 (router)
     - 34,790 um2, 52% with macros
     - `third routed design <2026-12-25-route-3.rst>`_
   * - eco-4
     - 739a216 (flow 8583772)
     - ECO repair of route-3 (329 resized, 515 hold buffers, 1,821 nets) with the incremental route, stopped after its first detailed pass
     - \+0.053 (repair, extracted)
     - \-
     - \-
     - \-
     - 5,355,452 (first pass)
     - \-
     - `third routed design <2026-12-25-route-3.rst>`_
   * - eco-5
     - 739a216 (flow 8583772)
     - the same ECO repair of route-3 routed again in full (global and detailed route, extraction), beside route-3's sign-off run
     - \-118.7
     - \-19,365
     - \-5.4 (FF)
     - 0
     - 0 (router)
     - \-
     - `third routed design <2026-12-25-route-3.rst>`_
   * - route-4
     - 739a216 (flow 492243a)
     - ``make signoff`` from a clean checkout, end to end in one go, with the ECO routed from the kept global-route guides; SIGNOFF OPEN
     - \-64.1
     - \-7,678
     - \-2.0 (FF)
     - 0
     - 0 (router and deck)
     - 34,836 um2, 51.6% with macros
     - `fourth routed design <2026-12-25-route-4.rst>`_
   * - tree-4, 4a to 4d
     - 739a216 (flow 492243a)
     - clock stage and global route trials on route-2's placement: two repeaters on every region hop without the detour rule (4a, 4b), SRAM pin buffers on the hop (4c, stopped), midway repeaters kept out of the macro band (4d)
     - \-129.4 (baseline), -134.1 (4a), -90.0 (4b), -156.9 (4d), at global route
     - \-
     - \-
     - 0
     - \-
     - \-
     - `clock tree trials on route-3's placement <2026-12-25-tree-4.rst>`_
   * - eco-6
     - 739a216 (flow 492243a)
     - a second round of the ECO stage on route-4's ECO database (53 resized, 35 hold buffers, 318 nets), routed from the kept guides; no sign-off run
     - \-50.2
     - \-4,955
     - \+1.6 (FF)
     - \-
     - 0 (router)
     - \-
     - `fourth routed design <2026-12-25-route-4.rst>`_
   * - tree-5, 5b
     - 739a216 (flow 492243a)
     - clock stage and global route trials on route-4's placement: tree-4d's midway rule kept to the centre in the band, the SRAM pin buffers on a repeater of their own (5), and BUFx4 pads ahead of the nodes of early regions (5b, 71.7 ps of skew at SS and 48.6 ps at FF)
     - \-125.0 (5), -117.4 (5b), at global route
     - \-
     - \-
     - 0
     - \-
     - \-
     - `clock tree trials tree-5 and tree-5b <2026-12-25-tree-5.rst>`_
   * - route-5
     - 739a216 (flow 518a4ca)
     - ``make signoff`` in route-4's checkout, stages up to routing reused; the ECO stage in two rounds with output buffers moved to their pins and slew mended on the extraction; SIGNOFF FAIL on a stale pending row (hold met), all hand-off checks pass
     - \-42.8
     - \-3,600
     - \+0.4 (FF)
     - 0
     - 0 (router and deck)
     - 34,850 um2, 51.6% with macros
     - `fifth routed design <2026-12-26-route-5.rst>`_
   * - t7, t8
     - 1e5d607 (flow efbbd89)
     - synthesis to global route with the grant flags and tree-5b (t7, skew 80.7 ps at SS and 61.2 ps at FF), and t7's placement with five-times wide clones (t8, skew 98.4 ps at SS, not taken)
     - \-67.3 (t7), -125.4 (t8), at global route
     - \-1,411 (t7), -8,145 (t8)
     - \-
     - 0
     - \-
     - \-
     - `grant flags with tree-5b <2026-12-26-grant-tree.rst>`_
   * - route-6
     - 739a216 (flow efbbd89)
     - ``make signoff`` from a fresh clone with an empty build folder, in one go; every figure equal to route-5's; SIGNOFF OPEN with every miss pending; hand-off set not rebuilt
     - \-42.8
     - \-3,600
     - \+0.4 (FF)
     - 0
     - 0 (router and deck)
     - 34,850 um2, 51.6% with macros
     - `sixth routed design <2026-12-26-route-6.rst>`_
   * - route-7
     - fc465fd
     - ``make signoff`` from a fresh clone with an empty build folder, in one go: the grant flags, tree-5b and the ECO's slew repair on extraction; clock-pin slew and port-register skew pass, skew passes at TT and FF; SIGNOFF FAIL on two rows left with nothing to hold and an unlisted hold miss; hand-off set rebuilt, all five checks pass
     - \-10.6
     - \-16.6
     - \-3.6 (FF)
     - 0
     - 0 (router and deck)
     - 34,986 um2, 52% with macros
     - `seventh routed design <2026-12-26-route-7.rst>`_
   * - e1
     - fc465fd and the ECO changes
     - route-7's routed database: the clock balance on extraction (skew 73.6 ps at SS before rerouting) and grouped slew buffers; its routed ECO round was stopped for memory
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `routed tree-5b and its balance <2026-12-26-clock-balance.rst>`_
   * - route-8
     - f020c60
     - ``make signoff`` from a fresh clone with an empty build folder, in one go: the ECO's clock balance on extraction, grouped slew buffers and repair margins; skew closed at SS, TT and FF, hold closed; round one's 3,347 hold buffers sent it to a full reroute; SIGNOFF FAIL on the hold row left with nothing to hold, setup and slew open; hand-off set rebuilt, all five checks pass
     - \-3.6
     - \-3.6
     - \+7.1 (FF)
     - 0
     - 0 (router and deck)
     - 35,252 um2, 52% with macros
     - `eighth routed design <2026-12-26-route-8.rst>`_
   * - route-9
     - f73dceb
     - ``make signoff`` from a fresh clone with an empty build folder, in one go, of route-8's design with the pending list narrowed to the items that fail; repeated route-8 exactly; SIGNOFF OPEN; hand-off set rebuilt, all five checks pass
     - \-3.6
     - \-3.6
     - \+7.1 (FF)
     - 0
     - 0 (router and deck)
     - 35,252 um2, 52% with macros
     - `ninth routed design <2026-12-27-route-9.rst>`_
