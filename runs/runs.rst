Runs
====

Runs 1 to 7 are at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
30 ps setup uncertainty, ideal clocks and placement parasitics, so hold,
overflow and DRC are not measured there. Run 8 is a trial of the partition
through routing with the flow's stock stages, judged by the sign-off command.
Runs 9 to 21 are the project's flow to GDS, from run 19 on through the ECO
stage. Runs 23 to 27 are release 1.1's: its bench on the 1.0 RTL, two
functional ECOs of the routed 1.0 top and the release runs. Runs 28 to 31
are release 1.2's: its new tests on release 1.1, the functional ECO of the
routed partition, the top's sign-off around it and the release run. Runs 32
to 48 are release 1.3's: the new top around the 1.2 partition, its sign-off,
the release run and a rebuild of the release's layouts for further DRC
draws. Run 49 is release 1.4's: the functional ECOs of both levels and the
release run. Runs 11 to 13 were judged by a
timing session on the routed database with its extracted parasitics, the
others by whole sign-off runs. The register file has only a typical view, so
paths through it are estimates.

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

   * - 9
     - partition, project flow, first sign-off
     - GDS and a whole sign-off run
     - 0 (worst +34.6, SS)
     - 0
     - +5.5 ps (FF)
     - 0
     - 0
     - 3,986 cells (8,634 core)
   * - 10
     - partition, port buffers kept
     - GDS, ``SIGNOFF PASS``
     - 0 (worst +30.5, SS)
     - 0
     - +13.0 ps (FF)
     - 0
     - 0
     - 3,985 cells (8,634 core)
   * - 11
     - top, trunk with per-net trees
     - clock tree
     - -36.3 after repair
     - n/a
     - 2,530 hold buffers
     - not run
     - not run
     - 96,654 die
   * - 12
     - top, trunk spliced after the tree, estimator guide
     - clock tree
     - -418.0 before repair
     - n/a
     - n/a
     - not run
     - not run
     - 96,654 die
   * - 13
     - top, estimator guide removed
     - GDS
     - -64.2 (8 ``in_valid`` pins)
     - -97.4
     - +9.8 ps (FF)
     - 0
     - 0 (router)
     - 96,654 die
   * - 14
     - top, fft_valid tree, first sign-off
     - GDS and a whole sign-off run
     - 0 (worst +33.0, sign-off)
     - 0
     - +10.2 ps
     - 0
     - 543 M6.W.2, 54 V7.M7.EN.1
     - 96,654 die
   * - 15
     - top, two-row via stacks, crossings listed
     - sign-off, stopped before DRC
     - 0 (slack passed)
     - 0
     - passed
     - 0
     - not run
     - 96,654 die
   * - 16
     - partition, register files at 2.5 mW
     - GDS, ``SIGNOFF PASS``
     - 0 (worst +30.5, SS)
     - 0
     - +13.0 ps (FF)
     - 0
     - 0
     - 3,985 cells (8,634 core)
   * - 17
     - both levels by ``make signoff`` from a clean checkout, M8 at 5.4 um
     - GDS and whole sign-off runs, own checks
     - 0 / 0 (worst +30.5 / +36.9, SS)
     - 0 / 0
     - +13.0 / +12.5 ps (FF)
     - 0
     - 0 / 0 (sampled windows)
     - 8,896 / 96,654 die
   * - 18
     - top with registered register-port responses, on run 17's partition views
     - GDS, sign-off slack, electrical and clocks
     - 0 (worst +32.9, SS)
     - 0
     - +10.5 ps (FF)
     - 0
     - not run
     - 96,654 die
   * - 19
     - both levels with the ECO stage, the views' library releases, setup-only repair at the tree, the broadcast guide
     - GDS through the ECO stage
     - 0 / 0 (flow +22.7 / +29.1, SS)
     - 0 / 0
     - +13.6 / +12.9 ps (flow, FF)
     - 0
     - not run
     - 32,357 top cells
   * - 20
     - repair on the router's wires only where missed, ``make signoff`` in the working build
     - GDS, whole sign-off runs, own checks
     - 0 / 0 (worst +30.5 / +67.6, SS)
     - 0 / 0
     - +13.0 / +8.2 ps (FF)
     - 0
     - 0 / 0 (sampled windows)
     - 29,696 top cells
   * - 21
     - ``make signoff`` and ``make handoff`` from a clean checkout of commit f37076d
     - GDS, whole sign-off runs, own checks, hand-off set
     - 0 / 0 (worst +30.5 / +67.6, SS)
     - 0 / 0
     - +13.0 / +8.2 ps (FF)
     - 0
     - 0 / 0 (sampled windows)
     - 8,896 / 96,654 die
   * - 22
     - the release run, as run 21, on commit 17b45b6
     - GDS, whole sign-off runs, own checks, hand-off set
     - 0 / 0 (worst +30.5 / +67.6, SS)
     - 0 / 0
     - +13.0 / +8.2 ps (FF)
     - 0
     - 0 / 0 (sampled windows)
     - 8,896 / 96,654 die
   * - 23
     - the 1.1 bench on the 1.0 RTL, twelve runs
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2 of 12 runs fail, T1 shown
   * - 24
     - first functional ECO of the 1.0 top, cones rebuilt that had not changed
     - ECO routed, router's timing
     - -128.81 ps (router, SS)
     - see record
     - +11.23 ps (router, FF)
     - 0
     - 0 (router)
     - +2,422 / -2,779 cells
   * - 25
     - functional ECO with proved cones, sign-off checks one group at a time
     - ECO routed, sign-off checks but ``levels``
     - 0 (worst +67.9, SS)
     - 0
     - +8.2 ps (FF)
     - 0
     - 0 (sampled windows)
     - +410 / -545 cells
   * - 26
     - release run of 1.1, ``make signoff`` and ``make handoff`` from a clean checkout of commit f2237ec
     - GDS, whole sign-off runs, own checks, hand-off set
     - 0 / 0 (worst +30.5 / +67.9, SS)
     - 0 / 0
     - +13.0 / +8.2 ps (FF)
     - 0
     - 0 / 0 (sampled windows)
     - 8,896 / 96,654 die
   * - 27
     - the release run, as run 26, on commit 93ecff5
     - GDS, whole sign-off runs, own checks, hand-off set
     - 0 / 0 (worst +30.5 / +67.9, SS)
     - 0 / 0
     - +13.0 / +8.2 ps (FF)
     - 0
     - 0 / 0 (sampled windows)
     - 8,896 / 96,654 die
   * - 28
     - release 1.1 under the depth sweep and the buffer proof
     - simulation and proof, RTL and routed partition netlist
     - -
     - -
     - -
     - -
     - -
     - D = 65 fails, 112 depths pass
   * - 29
     - functional ECO of the routed partition (read enables), whole sign-off run
     - ECO routed, GDS, views, sign-off PASS
     - 0 (worst +30.5, SS)
     - 0
     - +13.0 ps (FF)
     - 0
     - 0 (sampled windows)
     - +1 / -4 cells
   * - 30
     - the 1.1 top around the 1.2 partition, whole sign-off run and own checks
     - GDS merged again, views, sign-off OPEN (ir)
     - 0 (worst +67.9, SS)
     - 0
     - +8.2 ps (FF)
     - 0
     - 0 (sampled windows)
     - 96,654 die, layout of run 27
   * - 31
     - release run of 1.2, ``make signoff`` and ``make handoff`` from a clean checkout of commit e92118a
     - GDS, whole sign-off runs, own checks, hand-off set
     - 0 / 0 (worst +30.5 / +67.9, SS)
     - 0 / 0
     - +13.0 / +8.2 ps (FF)
     - 0
     - 0 / 0 (sampled windows)
     - 8,896 / 96,654 die
   * - 32
     - new top, first layout: tree from the trunk's root, broadcasts from the middle
     - GDS, ECO stage
     - +40.0 (flow, SS)
     - 0
     - -0.1 ps (flow, FF)
     - 0
     - not run
     - 25,348 own cells
   * - 33
     - broadcast repeaters, balance on extracted wires in the ECO stage
     - GDS, ECO stage, flat timing
     - +48.5 (flow, SS)
     - 0
     - +2.0 ps (flow, FF)
     - 0
     - not run
     - 25,451 own cells
   * - 34
     - offset 12 ps, port buffers meant as RVT
     - GDS, ECO stage
     - +42.9 (flow, SS)
     - 0
     - -0.2 ps (flow, FF)
     - 0
     - not run
     - 27,170 own cells
   * - 35
     - no balance on global routes, clock wires priced on M6
     - GDS, ECO stage, flat timing
     - +32.7 (flow, SS)
     - 0
     - -0.03 ps (flow, FF)
     - 0
     - not run
     - 25,054 own cells
   * - 36
     - ``make signoff`` on run 35's inputs
     - GDS, whole sign-off runs, own checks, hand-off set
     - 0 / 0 (worst +30.5 / +44.9, SS)
     - 0 / 0
     - +13.0 / -7.3 ps (FF, tone inputs)
     - 0
     - 0 / 0 (sampled windows)
     - 8,896 / 96,654 die
   * - 37
     - global placement keeps none of its repairs
     - GDS, ECO stage
     - +16.9 (flow, SS)
     - 0
     - +1.6 ps (flow, FF)
     - 0
     - not run
     - 27,226 own cells
   * - 38
     - tone registers on a leaf of their own
     - GDS, ECO stage
     - +41.0 (flow, SS)
     - 0
     - +0.2 ps (flow, FF)
     - 0
     - not run
     - 26,582 own cells
   * - 39
     - the flow's power recovery after global routing
     - stopped in global routing (power report needs one corner named)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 40
     - tone registers a level up the top's tree
     - stopped in the ECO stage (no room for its hold buffers)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 41
     - release run of 1.3, ``make signoff``, ``make handoff`` and ``make handoff-check`` from a clean checkout of commit 4de4fcc
     - GDS, whole sign-off runs, own checks, hand-off set and read-back
     - 0 / 0 (worst +30.5 / +44.9, SS)
     - 0 / 0
     - +13.0 / -7.3 ps (FF, tone inputs, pending)
     - 0
     - 0 / 0 (sampled windows)
     - 8,896 / 96,654 die
   * - 42
     - the router's power recovery in the ECO stage, at the flow's setup margin
     - GDS; the recovery was taken back (it cost slack)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 43
     - the same at the ECO stage's margin of 0
     - GDS; taken back again
     - -
     - -
     - -
     - -
     - -
     - -
   * - 44
     - run 41's layout and a closure round at FF on sign-off's extraction
     - GDS, sign-off slack and power items
     - 0 / 0 (worst +44.7, SS)
     - 0 / 0
     - +0.5 ps (FF)
     - 0
     - -
     - -
   * - 45
     - run 44 and the scan enable tree of clusters
     - GDS, sign-off slack, power and electrical items, flat timing
     - 0 / 0 (worst +41.4, SS)
     - 0 / 0
     - +2.7 ps (FF)
     - 0
     - -
     - -
   * - 46
     - the tree of BUFx6f at up to 32 pins
     - GDS, sign-off slack, power and electrical items
     - 0 / 0 (worst +31.0, SS)
     - 0 / 0
     - +7.2 ps (FF)
     - 0
     - -
     - -
   * - 47
     - release run of 1.3, ``make signoff``, ``make handoff`` and ``make handoff-check`` from a clean checkout of commit 91f2da2
     - GDS, whole sign-off runs, own checks, hand-off set and read-back
     - 0 / 0 (worst +30.5 / +41.4, SS)
     - 0 / 0
     - +13.0 / +2.7 ps (FF)
     - 0
     - 0 / 0 (sampled windows)
     - 8,896 / 96,654 die
   * - 48
     - rebuild of the release's layouts on a replaced machine from commit e632bde (``make final-top eco-part-views views-top``), the partition's whole sign-off run, the top's IR item alone and 15 further DRC draws of the top
     - GDS, partition sign-off run, top IR item, DRC draws
     - 0 (worst +30.5, SS, partition)
     - 0
     - +13.0 ps (FF, partition)
     - n/a (run 47's top DEF)
     - 0 (top, 15 sampled draws)
     - 8,896 / 96,654 die
   * - 49
     - release run of 1.4: ``make signoff`` with the functional ECOs of release 1.4 on the routed partition and top, and a rebuild of the layouts from a clean checkout
     - GDS, whole sign-off runs, own checks, hand-off set
     - 0 / 0 (worst +30.5 / +43.9, SS)
     - 0 / 0
     - +13.0 / +2.7 ps (FF)
     - 0
     - 0 / 0 (sampled windows)
     - 8,896 / 96,654 die

Records: ``first_synthesis.rst`` (run 1), ``partition_placement.rst``
(runs 2 and 6), ``top_placement.rst`` (runs 3 to 7),
``partition_trial_signoff.rst`` (run 8), ``partition_signoff.rst`` (runs 9
and 10), ``top_route.rst`` (runs 11 to 13), ``top_signoff.rst`` (runs 14
to 17), ``closure.rst`` (runs 18 to 22), ``top_added_cells.rst`` (runs 17,
19 and 20), ``flat_vs_signoff.rst`` (runs 17 and 21), ``mutant_proofs.rst``
(the survivors of run 17), ``release_1_1.rst`` (runs 23 to 27), ``release_1_2.rst`` (runs 28 to 31), ``release_1_3.rst`` (runs 32 to 48), ``release_1_4.rst`` (run 49). ``signoff.csv`` holds the figures of the recorded sign-off runs, which
later runs are compared with.
