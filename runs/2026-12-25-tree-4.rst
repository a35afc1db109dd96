Clock tree trials on route-3's placement
========================================

Route-3's tree missed 80 ps of skew at every corner on extraction (113.2 ps at SS), and its latest and earliest regions sat on either side of the detour threshold. These trials (runs tree-4, tree-4a to tree-4d) look for the cause at the region level and try trees without it. None of them was detail-routed or extracted, so no figure here counts against a limit.

Each trial starts from route-2's placed design (3_place, identical to route-3's), runs the whole clock stage with 3 threads on CPUs 0 to 2, and then the global route of flow/route.tcl up to its timing report. The clock figures are make check-clock-tree's script on a SPEF written from the placement estimate (clock stage) and from the global-route estimate, late arrivals in func mode with one corner a session, SRAM clock pins counted as sinks. The baseline is flow/clock.tcl of commit 492243a unchanged, and it reproduced route-3 exactly (4,671 hold buffers, -20.2 ps after the clock stage, -129.4 ps at global route).

Cause
-----

At global route the region node repeaters of the baseline saw the clock at 280 to 292 ps when reached directly and at about 341 ps when reached through a detour, so the region means spread from 336 ps (region 37, just beyond the threshold) to 442 ps. The detour's extra stage is the step. Two smaller effects show once it is gone. A region node drives 1 to 16 leaves, and on the placement estimate its stage took 31 ps with one leaf and 53 ps with sixteen. A midway repeater that lands in a channel between two macros draws its hop across them, and global routing either detoured that hop around the SRAM read buses (28 to 36 fF on its first half against about 19 fF, up to 54 ps late) or put it on M6 and M7 (15 to 25 ps early).

Sizing does not balance this tree. Stepping early regions' node repeaters down made them earlier (409.7 to 398.5 ps on the estimate), stepping the centre buffers from BUFx12 to BUFx6f moved the earliest region by 0.4 ps, and the leaf balance already steps 251 leaves down a round for about 4 ps. The hop delay is mostly wire. Spreading the centre buffers 5 to 10 um toward their hops, for the IR hotspot, spread their input arrivals over 14 ps through the trunk's end net and raised the skew at the sinks from 53.4 to 61.6 and 63.8 ps. IR drop was not measured.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
   * - tree-4a
     - every region hop has two repeaters, one midway and one at the node, the midway point chosen so that its two halves are nearly equal and add up to the hop length, so that near regions get the same wire and stages as far ones without a detour rule; regions cut to about eight leaves (32 parts, 60 regions)
   * - tree-4b
     - as tree-4a with route-3's 16 parts (52 regions)
   * - tree-4c
     - as tree-4a with the SRAM pin buffers on the second half of the hop; stopped in setup repair, its latest leaf at 490.1 ps on the estimate against 471.3
   * - tree-4d
     - as tree-4a, with no midway repeater in the macro band outside the centre's own channel

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - tree-4a
     - tree-4b
     - tree-4d
   * - core_clk at SS, clock stage (ps)
     - 400.4 to 520.2 (119.8)
     - 446.3 to 507.1 (60.8)
     - 437.3 to 504.4 (67.1)
     - 446.2 to 507.1 (60.9)
   * - core_clk at SS, global route
     - 357.6 to 484.3 (126.7)
     - 404.8 to 524.4 (119.5)
     - 397.8 to 499.2 (101.4)
     - 408.6 to 482.0 (73.3)
   * - core_clk at FF, global route
     - 257.3 to 360.7 (103.4)
     - 292.1 to 391.2 (99.1)
     - 282.2 to 367.9 (85.7)
     - 295.6 to 351.6 (56.0)
   * - cfg_clk at SS, global route
     - 449.5 to 464.0 (14.5)
     - 449.5 to 470.5 (21.0)
     - 445.7 to 467.1 (21.4)
     - 455.5 to 488.9 (33.4)
   * - hold buffers, clock stage
     - 4,671
     - 5,841
     - 5,244
     - 5,826
   * - setup WNS and TNS, global route (ps)
     - \-129.4, -17,074
     - \-134.1, -25,287
     - \-90.0, -13,371
     - \-156.9, -24,264
   * - global route overflow
     - 0
     - 0
     - 0
     - 0

Tree-4d is the only tree inside 80 ps of skew at global route, at SS and FF, but its setup is 27.5 ps worse than the baseline's and it needs 1,155 more hold buffers. Its worst path, from u_tracker.g_header[13].header[61] to u_read_responder.granted_last[5], is launched at 470.0 ps and captured at 385.6 ps: below the shared end of the trunk the clock paths are longer, so the 5% derates cost more between regions. The extra hold buffers are at the SRAM inputs. In the baseline three SQ macros were clocked 11 to 20 ps ahead of the mean flop at FF, by accident of the region step, and in the balanced trees all eight sit at the mean or later (sq3 from 57 to 259 hold endpoints, sq2 from 119 to 265). Cutting the regions to eight leaves (tree-4a against tree-4b) helped the estimate but was worse at global route on every figure. In tree-4d the band rule also moved cfg_clk's midway repeaters, whose centre at (220, 40) um is already south of the band, and its tree slew rose to 152 ps at the clock stage (98 ps in the baseline). No trial reaches 350 ps of insertion.

Next
----

The next tree combines tree-4b's 16 parts with tree-4d's band rule applied only where the centre lies in the band, and brings the SRAM pin buffers forward again so that the macros keep their lead at FF. It is judged at global route on skew, setup and hold buffers together, and then routed and extracted. The trials' scripts and figures were kept in the build folder (tree4) and are not part of the flow. The change that tree-4d made to flow/clock.tcl, in short: hop_path and the detour rule gave way to a proc that picks the midway point on a 2 um grid by the cost abs(a + b - hop) + (a - b)^2 / 200 um2 over clear points outside the macro band, every region hop gets that repeater and the node repeater, and core_clk is split into 32 parts.
