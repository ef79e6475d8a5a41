Release 1.4: three port faults mended by functional ECOs (run 49)
=================================================================

Release 1.3 had three faults that a user sees at the ports. We mend each in
the RTL as a patch in ``eco/``, add a test of the testbench that fails
without the mend, and carry the three mends into both routed levels in one
change: a functional ECO of the routed partition and one of the routed top.
The layouts of release 1.3 are the ECOs' bases, so the closure of that
release (clock balance, hold, power, scan order) stands.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - a fabric reset drops the blocks already past the buffer
     - ``valid_pipe`` in ``fdeq_part`` was cleared by ``cfg_rst_n`` as well
       as by the partition's DSP reset, so the ten blocks due on the second
       to eleventh edge after the fall were lost
     - ``eco/fabric_flight.patch``: only the DSP reset clears ``valid_pipe``
   * - ``PENDING`` and ``ACTIVE`` wait until no write is left in the channel
     - the register port took a snapshot only when its sequence number
       equalled the count of writes sent, so every write after the arm
       pushed the update back
     - ``eco/swap_report.patch``: a snapshot counts once its lag behind the
       sent writes is no more than the writes sent since the arm (a new
       2-bit counter, cleared by the arm and saturating at 3)
   * - after a short reset the status channel runs out of step
     - the two ends are reset at different times and the synchronizers had
       no reset, so old toggles survived a short pulse and the ``hclk`` copy
       could load while the held snapshot changed
     - ``eco/status_restart.patch``: the ``hclk`` end clears its request
       synchronizer in its reset and signals the clear through a new
       synchronizer, and the ``clk`` end keeps its acknowledge synchronizer
       clear after its own reset until it has seen that signal

The fabric reset reaches the partition one edge after the top's
synchronizer (``part_cfg_rst_n``), at the second edge after the fall. The
partition's ``leave`` and ``read_valid`` keep their clear by ``cfg_rst_n``,
because at that edge they hold only the blocks accepted on the first and
second edges after the fall, which must not leave. A copy with
``read_valid`` cleared by the DSP reset alone lets the block accepted on the
first edge after the fall leave on the twelfth, and the new test fails on it
(4 errors, seed 13). Seen from the partition's own ports, a one-cycle low
``cfg_rst_n`` at edge P therefore still withholds the block released at
P-1, and the blocks released before it leave.

The write channel was checked for the status channel's cause. Its two ends
are reset by ``hresetn`` alone, asserted together, and its DSP end ignores
requests for eight cycles after the release, so no old toggle is taken. The
status channel's unit bench sends writes back to back through reset pulses
at random phases (12,847 writes, seed 1) and finds none applied early,
unsent or lost, on the RTL of release 1.3 and of release 1.4.

Tests
-----

Each test runs in the simulator with seed 13 on the release's source tree
without its own mend, and then with all three:

.. code-block:: text

    without fabric_flight, test fabric_flight: exit 1 : BENCH FAIL test=fabric_flight seed=13: 40 errors
    without swap_report, test swap_writes: exit 1 : BENCH FAIL test=swap_writes seed=13: 4 errors
    without status_restart, test status_restart: exit 1 : BENCH FAIL test=status_restart seed=13: 7 errors
    without none, test fabric_flight: exit 0 : BENCH PASS
    without none, test swap_writes: exit 0 : BENCH PASS
    without none, test status_restart: exit 0 : BENCH PASS

- ``fabric_flight`` sends a block on every edge at D = 16 and drops
  ``hresetn`` four times (2 ps after an edge for 3 ns, a pulse that no
  ``hclk`` edge samples, 2 to 6 ns in the second half of a cycle, and about
  30 ns). Exactly the 11 blocks released before each fall must leave, each
  on the old or the default coefficients and tap factors, the output must
  then stop, and the buffer must refill at D = 16 from the block at the
  fourth edge after the rise.
- ``swap_writes`` arms a swap, executes it and then keeps the write channel
  busy (two ``SMOOTH`` writes, a ``STATUS`` read and a ``SWAP`` read, ten
  times back to back, then rounds with ``COEF`` writes and a second arm).
  Once a ``STATUS`` read shows ``ARMED`` = 0, every ``SWAP`` read must show
  ``PENDING`` = 0 with ``ACTIVE`` flipped, and so must any read 12 ``hclk``
  cycles after the swapping block. Without the mend ``PENDING`` cleared at
  238.9 ns, with it at 20.9 ns.
- ``status_restart`` holds a steady tone with ``SMOOTH`` = 0 and ``THRESH``
  = 1, and in each round gives one short pulse on ``hresetn`` (100 to
  900 ps) or ``rst_n`` (100 to 1,900 ps), writes ``SMOOTH`` and ``THRESH``
  again, changes the upper sideband and reads ``TAP_UP`` back to back. No
  read may return the new tap at one of the first three ``hclk`` edges
  after the broadcast register changed.

The three runs are extra runs of the testbench in both sign-off
configurations, because design.json already lists the twelve runs that a
bench may have. The unit bench ``tb/status_channel_tb.sv`` (``make
status-channel``) gives 2,000 pulse groups in each of six phases: 300 ps
pulses on ``hresetn`` and 1 ns pulses on ``rst_n`` at ``hclk`` = 2,010 ps,
spreads of 10 ps to 5 ns and 10 ps to 8 ns with ``hclk`` from 1,905 to
2,105 ps, pairs of pulses 0 to 10 ns apart, and writes through the pulses.
It reaches inside the block, so it is an own check and not part of the
sign-off bench. Seed 1:

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of release 1.3
     - RTL of release 1.4
   * - groups left out of step, 300 ps on ``hresetn``
     - 88 of 2,000
     - 0
   * - groups left out of step, 1 ns on ``rst_n``
     - 98 of 2,000
     - 0
   * - closest load of the ``hclk`` copy after a reload
     - 5 ps
     - 4,025 ps
   * - first ``hclk`` edge serving a DSP read, after ``hresetn`` rises
     - 4 to 6
     - 6
   * - the same, after ``rst_n`` rises
     - 6 to 8
     - 7

The bound of both is the eighth edge. After ``rst_n`` the margin is one
synchronizer cycle: a second late resolution of a synchronizer would miss
it. Neither bench models metastability.

ECOs
----

``make signoff`` builds the bases as release 1.3 did and then the two ECOs
(``eco/release_1_4.mk``). The patch compares the register and macro-pin
cones of the base netlist with those of the release's RTL, synthesized with
the same script, and edits the routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - changed registers / new registers
     - 10 / 0, and the 4 read-enable pins of release 1.2
     - 8 / 6
   * - cells added / removed
     - 12 / 13
     - 40 / 14
   * - router violations after the patch and repair
     - 0
     - 0
   * - base cells moved
     - 0
     - 0
   * - new flops on the scan chains
     - none
     - 5 (the first stage of ``u_flush_sync`` stays off)

The top's apply step failed at first on ``[ERROR ODB-0373] Attempt to
connect iterm to dont_touch net``, because the patch adds loads to the reset
broadcasts, which the layout marks dont_touch. The step now clears the mark
for its edits and sets it again before the repair.

Run 49: the release run
-----------------------

``make signoff SIGNOFF_FLAGS="--record -j 4"`` ran from commit ``f4596f7``
in the build of this release's development runs (6,676 s from 23:49 UTC),
after the ECO stages had been run there, and rebuilt the ECOs once more
because a newly tracked bench file dated the source tree anew. The top's
sign-off read the pending rows of ``76d1144``, which carry release 1.3's rows
to the new level.

.. code-block:: text

    SIGNOFF PASS fdeq_part_1_4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fdeq_top_1_4 (not signed off): 28 passed; open: ir, goals; not applicable: antenna, rebuilt, faults, record
            fail placed_cells: 25569 (at most 25000)
    own checks failed: ir-total mutant-proofs

``ir-total`` fails as its pending row says. ``mutant-proofs`` failed because
its pacing proof of the top read the checkout's ``fdeq_sync2`` with the
release's top, which names the synchronizer's new clear input, and the
elaboration stopped (``port 'clear' does not exist in 'fdeq_sync2'``). With
the release's synchronizer (commit ``84474ca``), ``make mutant-proofs``
passes: mutants 91, 101 and 107 proved equal, 109 equal at the top's outputs
with the pacing proved, and the two bad inputs refuted. The other own checks
passed, among them scan shift (19 of 19 chains at the top, 2 of 2 in the
partition), four-state, flat timing, the spread IR check (VDD 0.92%, VSS
1.15%), the status channel bench and its bad input, the depth sweeps (113 of
113 on the release, D = 65 alone failing on the base) and the buffer proofs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 47 (release 1.3)
     - Run 49 (release 1.4)
   * - partition setup (SS) / hold (FF)
     - +30.5 / +13.0 ps
     - +30.5 / +13.0 ps
   * - partition power
     - 22.5 mW
     - 22.5 mW
   * - top setup (SS) / hold (FF)
     - +41.4 / +2.7 ps
     - +43.9 / +2.7 ps
   * - flat setup (SS) / hold (FF)
     - +30.2 / +13.0 ps
     - +30.2 / +13.0 ps
   * - insertion, all partitions, SS / FF
     - 502.3 / 314.4 ps
     - 502.3 / 314.2 ps
   * - skew, all partitions, SS / FF
     - 19.1 / 17.4 ps
     - 19.2 / 17.4 ps
   * - top mean less partitions' mean, SS / FF
     - +2.6 / +6.4 ps
     - +2.0 / +5.8 ps
   * - top's own placed cells
     - 25,532
     - 25,569
   * - top's own power at the workload
     - 15.73 mW
     - 15.75 mW
   * - top IR drop, lumped (sign-off) / spread (own check), VDD
     - 3.14% / 0.92%
     - 3.15% / 0.92%
   * - coverage, top lines and branches
     - 99.6% / 99.5%
     - 99.6% / 99.5%
   * - mutants, top all and control
     - 100% / 95%
     - 96.7% / 100%

The sign-off bench check runs the twelve runs of design.json and the three
extra runs (16 items at the top, with the figures), and ``gatesim`` passes
on the synthesized and the final netlists of both levels.

A clean checkout of ``9b7e39c`` built the layouts again (``make final-part
views-part eco-part-final eco-part-views final-top views-top part-1-4-final
part-1-4-views top-1-4-final top-1-4-views``). Its top of release 1.3 equals
run 47's DEF, and both DEFs of release 1.4 equal run 49's byte for byte
(``sha256sum -c runs/release_1.4_def.sha256`` after such a build). Its GDS
files differ in their dates alone, as noted in ``release_1_1.rst``. A first
attempt of that build stopped because the ECO's synthesis started before the
kit copy existed; ``9b7e39c`` orders it after the copy.

At commit ``264d0e6``, which records the run, ``make handoff
HANDOFF_RUN="run 49"`` wrote the set in 29 s from the same build, and ``make
handoff-check`` read it back::

    PASS MANIFEST.rst: 30 views and 33 sources agree with their rows

with every mode and corner of both levels passing its read-back.

What was not run: a whole ``make signoff`` from a clean checkout (its stages
were run in two parts, the layouts in the clean checkout and the sign-off in
the development build, whose layouts are the same), further DRC draws of the
ECO'd levels, and the netlist benches of the new tests beyond the sign-off
command's ``gatesim``.
