Synthesis and tracker depth
===========================

The first synthesis of the full RTL (flow/synth.tcl, flat, LVT with SLVT where ABC's delay script wants it, DFFHQx4 barred) was run at TRACKER_DEPTH 16 and 14 with ``make synth`` and ``make synth TRACKER_DEPTH=14 NQE_BUILD=build/flow-a/depth14``.

.. list-table::
   :header-rows: 1

   * - Depth
     - Instances
     - Without buffers and ties
     - Flip-flops
     - Standard-cell area (um2)
     - SLVT share
   * - 16
     - 76,783
     - 72,229
     - 25,056
     - 12,131
     - 9.4%
   * - 14
     - 71,122
     - 66,885
     - 22,764
     - 11,180
     - 8.8%

Each tracker entry costs about 3,300 instances (1,024 buffer flops, its share of the 4 x DEPTH : 1 buffer read, and its header and flags), so no depth in the accepted range of 14 to 24 comes near the planned 50,000. Depth 14, the floor from the read-path derivation, comes nearest and was chosen (commit 33a6a9f). The planned figure of about 50,000 remains an estimate that the design misses by about 45%. The buffer alone is 14,336 flops at depth 14, and the remaining cells serve the read path's muxes, the six macro write registers (1,536 flops) and the doorbell addresses (992 flops), none of which can be removed without cutting function.

At commit 234e266 (builder port register and beat-0 wait, tracker count fix), depth 14 gives 72,565 instances (68,353 without buffers and ties), 23,494 flip-flops, 126 clock gates, 11,434 um2 of cells and 9.0% SLVT (build/nqe/synth_summary.txt).

Unplaced slack at the first synthesis showed one RTL path. desc_data[16] reached the builder's tail and owner logic with -17 to -39 ps, because the 550 ps port budget leaves about 420 ps. The builder now takes every desc\_ input into a register at the pins.

The hazard run at depth 14 holds exactly seven entries and gives held_cpl_beats_per_kcycle 1000 in both its mixed and its one-beat windows.
