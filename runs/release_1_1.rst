Release 1.1: functional ECO of the fabric reset (runs 23 to 25)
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
