First placements
================

The placement flow (flow/floorplan.tcl, flow/global_place.tcl, flow/place.tcl) puts the eight macros in one band 52 um above the core's south edge in facing pairs (CQ, SQ0 and SQ1, SQ2 and SQ3, PRP0 and PRP1), with pins by interface edge, taps, the M1 to M7 grid, scan flops swapped and stitched into 16 chains by location, timing-driven global placement, repair and legalization.

place-1 (RTL at 91de2d1) ended at -217 ps. Repair had been run with test_mode free, so the timer saw the reset synchronizers' bypass mux in both states and repaired paths that only exist in scan. Holding test_mode at 0 during repair, as in func mode, took the same design to -1 ps.

place-2 (depth 14, netlist synthesized from the working tree at 1c099f2 while the builder change of 739a216 was being made, 72,456 instances) gave a core of 317.95 x 212.22 um at 45.9% starting utilization and 49% after repair::

    busy_index[7]$_SDFFE_PP0P_/QN  entry_granted[35]$_DFFE_PP_/D   -1.0
    busy_index[7]$_SDFFE_PP0P_/QN  slot_age[191]$_SDFFCE_PN0P_/D    -0.2
    tns max -1.2
    wns max -1.0

The worst paths run from the builder's busy set through the per-entry hazard compare into the grant, the single-cycle grant and hazard check that the plan requires. They meet the -50 ps target of this stage.

The trial clock tree on place-2 does not fit the budget yet:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, min to max (ps)
     - Skew (ps)
     - Limit
   * - cfg_clk
     - 349 to 419
     - 70
     - 350, 80
   * - core_clk
     - 476 to 678
     - 202
     - 350, 80

The latest core_clk leaves are the builder's write data flops at the channel mouths, and the earliest are the SRAM clock pins. The clock-gate enable paths then fail by up to -330 ps, because a gate's clock pin sits earlier in the tree than the flops that drive its enable (build_wr_bank to u_builder.u_gate_skid). Both are open for the clock stage, which must place the trunk and the gate stages by design rather than by the stock tree builder. Global routing of the placement (without the tree) gave no overflow, with M2 to M7 used at 28%, 27%, 30%, 11%, 21% and 1.6%, and the heat over the tracker north of the centre channels. Hold repair and detailed routing were not run on this design yet.
