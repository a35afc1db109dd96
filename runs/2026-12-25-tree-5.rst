Clock tree trials tree-5 and tree-5b
====================================

The clock tree trials of run tree-4 left two candidates: tree-4b (16 parts, two repeaters on every region hop) with the best setup at global route and 101.4 ps of skew, and tree-4d (the same with midway repeaters kept out of the macro band) with 73.3 ps of skew but 27.5 ps less setup slack. Tree-5 combines them as the tree-4 record proposed, and tree-5b adds a balance at the region nodes. Neither was detail-routed or extracted, so no figure here counts against a limit.

Both trials start from route-4's placed design (3_place, byte-identical to the one that tree-4 used), run the whole clock stage with 2 threads on CPUs 3 and 4, and then the global route of flow/route.tcl up to its timing report. They are measured with the same scripts as tree-4: make check-clock-tree's script on a SPEF written from the placement estimate (clock stage) and from the global-route estimate, late arrivals in func mode with one corner a session, SRAM clock pins counted as sinks. TT figures read the slow SPEF, since the estimate's slow and fast SPEF files are identical. Each trial took about 47 minutes and stayed under 3.8 GB.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against flow/clock.tcl of route-4
   * - tree-5
     - two repeaters on every region hop, the midway one placed by the tree-4d cost; midway repeaters kept out of the macro band only where the centre lies in the band (core_clk, not cfg_clk); 16 parts; the SRAM pin buffers of a region on a repeater of their own beside the region node
   * - tree-5b
     - tree-5, and a region whose node ends more than 28 ps before the latest region's on the placement estimate gets BUFx4 pads ahead of its node repeater, one for every 18 ps (23 pads on 16 core_clk regions, 2 on cfg_clk)

A first build of tree-5 was stopped in setup repair after its tree-stage report was misread; its figures go no further than the tree stage and are not in the table.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - tree-4b
     - tree-4d
     - tree-5
     - tree-5b
   * - core_clk at SS, clock stage (ps)
     - 400.4 to 520.2 (119.8)
     - 437.3 to 504.4 (67.1)
     - 446.2 to 507.1 (60.9)
     - 437.8 to 504.4 (66.6)
     - 437.8 to 504.4 (66.6)
   * - core_clk at SS, global route
     - 357.6 to 484.3 (126.7)
     - 397.8 to 499.2 (101.4)
     - 408.6 to 482.0 (73.3)
     - 380.6 to 481.8 (101.2)
     - 404.8 to 476.5 (71.7)
   * - core_clk at TT, global route
     - 291.8 to 402.9 (111.1)
     - 322.0 to 413.0 (91.0)
     - 334.5 to 396.4 (61.9)
     - 310.1 to 396.6 (86.6)
     - 335.3 to 391.6 (56.3)
   * - core_clk at FF, global route
     - 257.3 to 360.7 (103.4)
     - 282.2 to 367.9 (85.7)
     - 295.6 to 351.6 (56.0)
     - 273.3 to 352.7 (79.5)
     - 299.0 to 347.7 (48.6)
   * - cfg_clk at SS, global route
     - 449.5 to 464.0 (14.5)
     - 445.7 to 467.1 (21.4)
     - 455.5 to 488.9 (33.4)
     - 444.0 to 467.1 (23.1)
     - 457.5 to 479.3 (21.8)
   * - hold buffers, clock stage (at SRAM inputs)
     - 4,671 (1,143)
     - 5,244 (1,342)
     - 5,826 (1,356)
     - 5,729 (1,351)
     - 5,569 (1,333)
   * - setup WNS and TNS, global route (ps)
     - \-129.4, -17,074
     - \-90.0, -13,371
     - \-156.9, -24,264
     - \-125.0, -23,363
     - \-117.4, -20,199
   * - clock-pin slew at TT, global route (limit 60 ps)
     - 58.6
     - 57.8
     - 53.2
     - 58.1
     - 60.0
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
     - 0

Cause
-----

The band rule alone did not balance the regions. It moved the midway repeaters of six regions out of the band. Two of them came into line at global route (region 34 from 383 to 416 ps, region 46 from 456 to 426 ps, region means at SS), but region 35's new midway point runs along the band's south edge and moved from 445 to 394 ps, and region 36 moved from 386 to 358 ps without its midway point moving. The deeper cause shows on the placement estimate already: regions of one to eight sinks (15, 16, 36, 37 and 38) end 40 to 45 ps ahead of the large ones, because their node repeater drives one or two leaves instead of sixteen, and the leaf step-down cannot slow a leaf that drives one gate clone. Global routing then moves them further.

The SRAM pin buffers' own repeater changed nothing that was measured. At FF the SRAMs lead the flops that drive them by 7 to 21 ps, against 10 to 21 ps in tree-4b, and every balanced tree puts about one hold buffer on each SRAM input. Of tree-4d's 1,155 hold buffers more than the baseline, only 199 are at the SRAM inputs, so the tree-4 record's remark that the extra buffers sit there does not hold; the rest are on flop paths, and that was not traced.

With the region pads of tree-5b the region means at global route span 409 to 436 ps instead of 358 to 437 ps. The SRAMs are then the earliest sinks (sq0 at 404.8 ps against the earliest flop at 424.4 ps at SS), and tree-5b is the only tree so far inside 80 ps of skew at SS, TT and FF on the global-route estimate. Its setup is 12 ps better than the baseline's and 27 ps worse than tree-4b's. Its worst path runs from the builder to u_tracker.age, launched in a padded region (40) at 456.4 ps and captured in region 19 at 380.1 ps. Why tree-4b keeps the best setup was not determined. No tree reaches 350 ps of insertion at SS or TT; tree-5b's latest sink is at 476.5 ps at SS and 347.7 ps at FF on the estimate.

Next
----

Tree-5b's pads are 25 buffers in all, but they balance by stage delay where the tree should balance by wire. A small region's hop could take the extra delay as a longer wire with no extra stage, which has not been tried. Tree-5b, or that variant of it, is the tree for the next routed run, and its hold buffers and setup must then be judged on extraction. The trials' scripts and figures stay in the build folder (tree5) and are not part of the flow.
