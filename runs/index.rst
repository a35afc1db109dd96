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
