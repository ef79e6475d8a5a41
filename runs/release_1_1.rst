Release 1.1: functional ECO of the fabric reset (runs 23 to 27)
===============================================================

Release 1.0 needed ``hresetn`` to fall and rise on ``hclk`` and to stay low
for four cycles (design review, rows T1 to T3). Release 1.1 takes the reset's
release into ``hclk`` inside the block, guards the DSP end of the write
channel after a fabric reset, and judges a read's verdict from registers
only. The RTL and bench changes are the patches in eco/, and the layout is
the routed 1.0 top with a scripted functional ECO. The partition is not
touched.

Run 23: the 1.1 bench on the 1.0 RTL
------------------------------------

The bench with ``eco/fabric_reset_bench.patch`` applied, twelve runs, on the
unpatched RTL, in the simulator:

.. list-table::
   :header-rows: 1

   * - Run
     - Result on 1.0
     - First error
   * - ``test=fabric_reset``, seed 7
     - FAIL, 6 errors
     - read of 008 gave OKAY, expected ERROR: its address phase ended at hclk
       edge 2 after hresetn rose
   * - ``test=fabric_pulse``, seed 11
     - FAIL
     - refused read of 028 waited 1 cycles before ERROR, expected 0
   * - the other ten
     - pass
     -

T1 shows in ``test=fabric_pulse``. After each of its five pulses that no
``hclk`` edge samples, the next arm and swap never clears ``PENDING``::

    fabric pulse 4: armed, 0 cycles, fall 60 ps after hclk rose, width 142 ps, ... SWAP.PENDING never cleared, 87 errors
    fabric pulse 6: read, 0 cycles, fall 290 ps after hclk rose, width 446 ps, ... SWAP.PENDING never cleared, 24183 errors
    fabric pulse 9: channel, 0 cycles, fall 721 ps after hclk rose, width 332 ps, ... SWAP.PENDING never cleared, 1297 errors
    fabric pulse 14: accepted, 0 cycles, fall 728 ps after hclk rose, ...
    fabric pulse 18: idle, 0 cycles, fall 214 ps after hclk rose, ...

A monitor on the DSP end, in a copy of the bench that was not kept, showed the
last held write applied again one ``clk`` edge after the DSP end left reset
in each such case. Pulses of one to three whole cycles did not replay a write
on 1.0, because the ``hclk`` edge that samples ``hresetn`` low clears the
request first. On the 1.1 RTL all twelve runs pass, in the simulator and in
the sign-off command's Verilator build. With the settle count removed from a
copy of the 1.1 RTL, ``test=fabric_pulse`` fails again on ``PENDING``.

The random depths of ``test=fabric_pulse`` also met a fault of the partition
at D = 65, which both releases share (design review, row U1). The run's seed
does not draw that depth.

The verdict cone check (``make verdict-cone-bad``) fails on the 1.0 routed
netlist with two start points that assert without an ``hclk`` edge::

    path from flip-flop with asynchronous set or clear: u_dsp_reset_hclk_sync.rst_n_out$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R) pin QN
    path from other input port: port hresetn
    FAIL: u_reg_slave.early_error$_SDFFE_PP0P_ takes 2 signal(s) that can change without a hclk edge

On the 1.1 netlists it passes with 17 ``ahb_*`` inputs and three ``hclk``
registers (``dsp_up_verdict``, ``early_error`` itself and
``u_snapshot_receive.seen``).

Run 24: first patch, cones rebuilt that had not changed
-------------------------------------------------------

The patch compares each register's cones in the base and new synthesized
netlists by name. Synthesis gives the base netlist again from the unchanged
RTL, but the changed register port moved the mapping of the estimator and the
parity counters, and a proof by simulation and small cuts left about 400 of
their registers unproved. Treated as changed, they took 2,422 new cells and
removed 2,779, and the estimator's cones came back as unrepaired synthesis
gates:

.. list-table::
   :header-rows: 1

   * - Setup, slow, router's extraction
     - ps
   * - base (1.0)
     - +55.02
   * - after the patch
     - -817.78
   * - after repair of the patch's cells (2,231 buffers)
     - -128.81

The worst endpoints were ``u_est.estimate_s9[*]``, the smoother's inputs.
Without net reuse the patch took 9,226 cells, overflowed global routing
(27,429) and left 10,495 router violations.

Run 25: cones proved, suffixes matched
--------------------------------------

Cones that the quick proof leaves open now go to one miter of both netlists,
solved by ABC, with ``sat`` on each output it leaves open. Every register of
the estimator and the parity counters is proved unchanged, and every one
reported changed is proved different. Registers are paired without the
synthesis suffix for the cell kind, so the five whose reset style changed
keep their scan flops.

.. list-table::
   :header-rows: 1

   * - Patch
     - run 24
     - run 25
   * - changed registers
     - 1,456
     - 1,057 (u_reg_slave 945, u_cfg_dsp 108, u_snapshot_receive 4)
   * - new registers
     - 12
     - 7
   * - removed registers
     - 5
     - 0
   * - cells added by the patch
     - 2,422
     - 410
   * - cells removed
     - 2,779
     - 545
   * - routed nets reused
     - 3,300
     - 623

The patched connectivity is proved equal to the new netlist at 6,586 pins
before the router runs. The stage placed the new cells with every base cell
locked, routed incrementally with no router violation, and repaired only the
patch's cells and nets (235 buffers, 31 cells resized, 393 nets routed
again). The five new plain flops went onto the chains in front of their
nearest chain flops, and the two flops of the new reset synchronizer stayed
off them:

.. list-table::
   :header-rows: 1

   * - Router's figures
     - base
     - after the patch
     - after repair
   * - setup, slow
     - +55.02 ps
     - -226.74 ps
     - +55.43 ps
   * - hold, fast
     - +11.55 ps
     - -13.52 ps
     - +9.87 ps
   * - slew misses
     - 0
     - 885
     - 0

Hold was first repaired to a margin of 0 and ended at +0.56 ps at the fast
corner. The router reads hold about 3 ps better than sign-off on this top,
so the stage now repairs the patch to 6 ps.

Sign-off checks run on this layout one group at a time, without ``levels``:
equiv, rtl, structure, crossings and frozen passed; slack 48 of 48, with
setup +67.9 ps and hold +8.2 ps; clocks, sdc, constrained, exceptions,
electrical, placement, grid, macros, routing, power and lvs passed. bench 16
of 16, coverage, gatesim 24 of 24 and mutants passed, with survivors 14 (the
status channel's take condition) and 109 (the tap factors' change detector).
Its ir check passed only because, without the partition's run, the
partitions counted as 0 mW, so it is no result. Flat timing gave setup
+30.2 ps, hold +10.1 ps at FF, insertion 463.3 and 288.8 ps and skew 21.2 and
17.9 ps. Scan shift passed 19 of 19 chains, and the four-state check passed.

Run 26: release run
-------------------

``make signoff SIGNOFF_FLAGS=--record RUN_LABEL="run 26"``, then
``make handoff`` and ``make handoff-check``, on a clean checkout of commit
f2237ec with an empty home folder. ``make signoff`` took 2,729 s.

The partition and the 1.0 top were rebuilt from the committed files. The
top's routed DEF passed the check against run 22's checksum
(``0b2d7e7d...``), the partition's DEF and its LEF and three Liberty views are
byte for byte run 22's, and its GDS differs from run 22's only in its dates
(KLayout's layout comparison finds the same content, and finds a difference
in a copy with one shape added). The ECO's patch and routed DEF were the same
as run 25's.

::

    SIGNOFF PASS fdeq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 545 changes
            note: clock_tree: frozen.except allows 7 changes
    PASS  equiv        6 of 6 items passed
    PASS  slack        48 of 48 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.1526 % (at most 2), 22.1 mV at u_part0 (26.688, 116.64)
            fail drop/VSS: 2.793 % (at most 2), 19.6 mV at u_part5 (302.112, 116.64)
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN fdeq_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - run 22 (1.0)
     - run 26 (1.1)
   * - setup, func, SS
     - +67.6 ps
     - +67.9 ps
   * - hold, func, FF
     - +8.2 ps
     - +8.2 ps
   * - setup, shift, SS
     - +437.8 ps
     - +332.4 ps
   * - clock latency, own registers, SS
     - 411.9 ps
     - 414.0 ps
   * - placed cells
     - 29,696
     - 29,796
   * - power
     - 197.1 mW
     - 197.1 mW
   * - coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
   * - mutants, all and control
     - 100%, 100%
     - 100%, 95% (109 survives, proved equal at the top)

The frozen check counted 645 cells added (the patch's 410 and its repair's
235), 545 removed, none resized or moved, and 1,794 nets rerouted. Shift
mode's worst setup path is, as in run 22, the write channel's crossing from
``u_reg_slave.write_addr[0]`` to ``u_cfg_dsp.coef_bin[1]``, bounded at
1,000 ps. The patch rebuilt that register's cone, and its margin fell from
437.8 to 332.4 ps. Flat timing gave setup
+30.2 ps, hold +10.1 ps at FF (12.9 ps in run 22, now on the scan input of the
new ``dsp_up_hclk``), insertion 463.3 and 288.8 ps and skew 21.2 and 17.9 ps,
and no port-to-port path in either mode.

The own checks passed but two. ``ir-total`` fails as listed in
signoff/pending (3.80% and 3.45% with the lumped figure, 1.53% and 1.66% with
ir-spread's 0.88% and 1.01%). ``handoff-check-bad`` failed on its own recipe.
The read-back now reads the manifest before any view, and the bad set was
copied without it, so the session stopped on ``FAIL missing MANIFEST.rst``
and not on the missing Liberty view that the recipe looks for. The copy now
takes the manifest too, and the target then passed on run 26's set. Scan
shift passed 19 of 19 chains at the top and 2 of 2 in the partition, the
four-state check, SLVT share (9.2% and 12.2%), the withdrawn macro, the
floorplan, the level check, the verdict cone on both 1.1 netlists and its bad
inputs, the frozen table and its bad input, and the mutant proofs, with the
pacing proved on the 1.1 top, all passed.

The hand-off set's manifest header names run 26 and commit f2237ecbf901+ (the
``+`` is the recorded runs/signoff.csv). Its read-back passed in both modes
at SS and FF, with worst setup and hold of +62.63 and +22.55 ps (func, SS)
and +298.07 and +9.77 ps (func, FF).

Run 27: release run on the fixed commit
---------------------------------------

The same calls with ``RUN_LABEL="run 27"``, on a clean checkout of commit
93ecff5, which fixes the recipe of ``handoff-check-bad``. ``make signoff``
took 2,702 s. Both levels' DEFs, the patch and every figure of both sign-off
reports equal run 26's (the reports differ only in the simulation time), and
so do the flat timing table and the hand-off read-back. The partition gave
``SIGNOFF PASS`` and the ECO'd top ``SIGNOFF OPEN`` with ``ir`` open. The own
checks all passed but ``ir-total``. The manifest's header names run 27 and
commit 93ecff52d1da.

