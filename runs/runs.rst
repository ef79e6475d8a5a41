Runs
====

Runs 1 to 7 are at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
30 ps setup uncertainty, ideal clocks and placement parasitics, so hold,
overflow and DRC are not measured there. Run 8 is a trial of the partition
through routing with the flow's stock stages, judged by the sign-off command. The register file has only a typical view, so paths through it are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 20 14 12 10 10 8 8 10

   * - Run
     - What
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - first synthesis, both spans
     - synthesis
     - see record
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,394 / 6,463 cells
   * - 2
     - partition, first placement
     - detailed placement
     - 0 (worst +45.1)
     - 0
     - not run
     - not run
     - not run
     - 4,849 (55%)
   * - 3
     - top, first placement
     - detailed placement
     - -125.9
     - -303.8
     - not run
     - not run
     - not run
     - 73,738 die
   * - 4
     - top, new synthesis, no repair
     - detailed placement
     - -142.7
     - -1,662.5
     - not run
     - not run
     - not run
     - 74,834 die
   * - 5
     - top, placement repair added
     - detailed placement
     - -33.9
     - -83.6
     - not run
     - not run
     - not run
     - 74,834 die
   * - 6
     - both levels, in_valid path shortened
     - detailed placement
     - 0 / 0 (worst +41.9 / +29.9)
     - 0 / 0
     - not run
     - not run
     - not run
     - 4,858 (56%) / 74,834 die
   * - 7
     - top with full scan
     - detailed placement
     - 0 / 0 (worst +41.9 / +31.2)
     - 0 / 0
     - not run
     - not run
     - not run
     - 4,858 (56%) / 75,290 die

   * - 8
     - partition, stock stages after placement, trial
     - GDS and a whole sign-off run
     - -260 (sign-off, SS)
     - n/a
     - +3.5 ps (FF)
     - 0
     - 0
     - 4,045 cells (8,634 core)

Records: ``first_synthesis.rst`` (run 1), ``partition_placement.rst``
(runs 2 and 6), ``top_placement.rst`` (runs 3 to 7),
``partition_trial_signoff.rst`` (run 8).
