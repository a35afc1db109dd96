Routed tree-5b and its balance on extraction
============================================

Route-7 is the first routed run of tree-5b, the clock stage that pads the early regions on the placement estimate. Its routed database (5_route, before the ECO stage) was measured while the run went on, with make check-clock-tree reading the stage's own extraction (CLOCK_SPEF), and the arrival of every sink and tree stage was compared on three parasitics: the clock stage's placement estimate, the global-route estimate of the same placement, and the extraction. Arrivals below are the midpoint of early and late at SS, as the port budgets take them, unless they are the clock tree check's figures, which are late with the SDC's derates.

Routed tree
-----------

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion (ps)
     - core_clk skew (ps)
     - sink slew (ps)
   * - SS
     - 352.3 to 451.6
     - 99.2
     - 69.1
   * - TT
     - 289.1 to 371.6
     - 82.4
     - 51.5
   * - FF
     - 256.6 to 331.3
     - 74.7
     - 45.1

cfg_clk reads 396.3 to 421.1 ps at SS (24.7 ps). The earliest sinks are the eight SRAM clock pins (329.2 to 345.6 ps), then the flops of region 30 from 348.1 ps. The latest are the beat slots of region 25 (u_tracker.g_slot[28].slot[116] at 418.3 ps).

Cause
-----

The clock stage put the region means within 18.5 ps of each other on its estimate (444.1 to 462.9 ps for the flops). The extraction is 53 to 89 ps faster than that estimate, and the difference varies by region, so the routed region means span 362.5 to 403.0 ps. The global-route estimate shares the error (411.7 to 438.6 ps), so balancing on it instead would not have helped.

Two stages carry most of the spread. The 45 centre buffers sit within 5 um of each other on the net of the last trunk buffer, and their inputs see the edge between 184.0 and 202.0 ps on the extraction against 252.0 to 253.8 ps on the estimate: the router chains the 45 pins, and the estimate gives each the same short wire. The regions with the earliest centre buffers (18, 37, 39, 30, 32) are the earliest regions. Then some hops route slower than others: the hop of region 40 takes 31.7 ps from its midway repeater to its node on the extraction and 31.0 ps on the estimate, where the other hops of that length are 30 to 40% faster than their estimate, so region 40 is the second latest.

The SRAM clock pins hang on their own repeater, a stage short of the flops, so that the SRAMs see the edge ahead of the flops that drive them. That keeps the hold repair at their inputs small, and it makes them the earliest sinks by 3 to 19 ps.

Balance on extraction
---------------------

The tree's error can only be seen after routing, so the ECO stage now balances the tree on its own extraction before any other repair (flow/eco.tcl). Each leaf buffer above a gate clone, and each SRAM pin buffer, whose earliest sink is more than 65 ps ahead of the latest core_clk sink steps down one size, and the sinks are timed again, for up to eight rounds. Nothing becomes faster, so the latest sink keeps its time. The window is 65 ps because the check's late figures with derates were 1.07 to 1.08 times the midpoint figures here, which leaves about 10 ps for the rerouting of the resized nets.

On route-7's routed database, without rerouting, six rounds stepped down 42 buffers and made the sinks span 353.4 to 418.3 ps. make check-clock-tree on that database with the same extraction then read:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk skew before (ps)
     - after (ps)
   * - SS
     - 99.2
     - 73.6
   * - TT
     - 82.4
     - 65.0
   * - FF
     - 74.7
     - 62.6

Insertion is unchanged (451.6 ps at SS), and so is the worst sink slew (51.5 ps at TT). The SRAMs' inputs then lose up to 7.2 ps of hold at FF before repair (u_sram_prp0.u_macro/wd_in[251], -7.2 ps against -2.8 ps). In the ECO stage's repair on the same database the hold repair placed 697 buffers instead of 318, and 2,294 nets went to be rerouted instead of 1,501.

Grouped slew buffers
--------------------

Route-7's first ECO round left 16 pins over the slew limit that its extracted slew repair could not mend: 15 scan enable pins of tracker gate clones and one repeater input, all on one net whose BUFx24 driver has 68 loads over about 45 by 30 um and drives the farthest at up to 0.57 ns. The driver was already the largest of its kind, and the pins lie within the 40 um that the repair splits by wire. Such a net now has its loads put into compact groups of at most 12 within 30 um, each behind a BUFx4 at its centre. On route-7's routed database this placed 17 buffers on two nets and left no pin, where the repair had left 16. Route-7's second round mended these pins with the older repair after its first round's buffers, so the change matters for nets that two rounds do not reach.

Margins
-------

Route-7's second ECO round met setup (+0.4 ps) and hold (+5.0 ps) on the first round's extraction, and the reroute of its 311 nets left 2 setup endpoints at -10.6 ps, 6 hold endpoints at -3.6 ps at FF and 8 pins over the slew limit at SS. The repairs of the ECO stage therefore keep margins of that size: 15 ps for setup, 12 ps for hold and 10% for slew.

What was not run
----------------

A routed trial of one ECO round with the balance and the grouped buffers (trial e1, 5 threads on CPUs 0 to 4, from route-7's routed database) was stopped in the third iteration of its detailed route, when the own checks of route-7's sign-off left less than 3 GB of memory. No figure of the balanced tree after rerouting exists, and the margins have not been run. The next whole run takes all three changes.
