Grant flags with tree-5b
========================

Trial t7 takes the RTL with the grant's match flags (design review L1, with the reset term removed, as in commit 1e5d607 but before that commit renamed two of the read responder's registers) and tree-5b's clock stage through the flow of commit efbbd89, from synthesis to global route, with 3 threads on CPUs 2 to 4. Trial t8 repeats t7's clock stage and global route on t7's placement with one change, five-times gate clones for wide groups. Neither trial ran the ECO stage, so no figure here counts against a limit. The clock figures are from make check-clock-tree's script on the global-route estimate in func mode (SS and TT on the slow SPEF, FF on the fast one), with the SRAM clock pins counted as sinks.

Results at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL, route-4's tree (baseline of run tree-5)
     - Frozen RTL, tree-5b (run tree-5)
     - t7, grant flags and tree-5b
     - t8, t7 with five-times wide clones
   * - core_clk at SS (ps)
     - 357.6 to 484.3 (126.7)
     - 404.8 to 476.5 (71.7)
     - 402.9 to 483.6 (80.7)
     - 403.1 to 501.5 (98.4)
   * - core_clk at TT
     - 291.8 to 402.9 (111.1)
     - 335.3 to 391.6 (56.3)
     - 334.1 to 401.3 (67.2)
     - 334.2 to 417.1 (82.9)
   * - core_clk at FF
     - 257.3 to 360.7 (103.4)
     - 299.0 to 347.7 (48.6)
     - 298.2 to 359.4 (61.2)
     - 298.2 to 374.0 (75.8)
   * - cfg_clk at SS
     - 449.5 to 464.0 (14.5)
     - 457.5 to 479.3 (21.8)
     - 438.5 to 463.7 (25.3)
     - 438.4 to 463.7 (25.3)
   * - clock-pin slew at TT, worst sink (limit 60 ps)
     - 58.6
     - 60.0
     - 52.1
     - 47.5
   * - hold buffers, clock stage
     - 4,671
     - 5,569
     - 4,396
     - 4,363
   * - setup WNS and TNS at SS (ps)
     - \-129.4, -17,074
     - \-117.4, -20,199
     - \-67.3, -1,410.5
     - \-125.4, -8,145.1
   * - global route overflow
     - 0
     - 0
     - 0
     - 0

The grant flags take most of the setup miss away. On the frozen RTL the worst paths at global route ran from the builder's registers through the compares into the grant age registers. In t7 the worst path runs from a beat slot's age register (u_tracker.age[4][0]) into u_read_responder.grant_stage_slot[0], and the next are the gate-clone enables of u_inbound.u_gate_cqe_data from u_inbound.in_length. On the first, the launching flop sits in region 38 at 450.1 ps and the capturing one in region 29 at 380.0 ps, so the capturing clock arrives 70 ps ahead of the launching one, and the rest comes from weak gates on long wires (a NOR2x1 driving 19.6 fF at 212 ps of slew) that the ECO stage sizes. The second carries the enable over a BUFx16f wire to 16 clones and ends at a clock-gating check of 42.5 ps.

Tree-5b keeps its skew within 1 ps of the limit at SS on the new netlist, with the SRAMs as the earliest sinks (u_sram_sq1 at 402.9 ps) and a tracker slot flop the latest.

Five-times wide clones
----------------------

Route-5's extraction put the clock-pin slew at TT over 60 ps on six pins, all behind four-times clones that drive 16 slot flops spread over 37 to 40 um (79 ps at SS). Trial t8 gave every clone with 12 or more flops over more than 32 um a five-times gate (196 of 2,471 clones). The worst sink slew at TT fell from 52.1 to 47.5 ps, but the skew grew by 18 ps at SS and the latest sink moved from 483.6 to 501.5 ps, because the larger gates load their leaf buffers more, and WNS fell to -125.4 ps. The change is not taken. On t7's estimate the worst sink slew at TT is 52.1 ps. Route-5 read 63.3 ps on its extraction where the same tree read 58.6 ps on the global-route estimate (run tree-5's baseline), so t7's tree may hold the limit without the change, which only its extraction can show.
