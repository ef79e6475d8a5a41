Closure runs (runs 18 to 21)
============================

Run 17 left the top with its worst setup path from ``ahb_hwdata`` to
``ahb_hresp``, 32,591 own cells against 17,480 synthesized, and no repair
stage after routing. Runs 18 to 21 took the register port's responses into
registers, added the ECO stage, took the added cells back at their causes and
ended with a whole sign-off run from a clean checkout.

Run 18: registered register-port responses
------------------------------------------

The top was synthesized and laid out again with the new register slave, on
run 17's partition views, and timed by the sign-off command's slack,
electrical and clocks checks alone:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    setup/func/SS  0.032864 ns, u_est.exponent_s8[0] to u_est.estimate_s9[20]
    hold/func/FF   0.010529 ns, tone_data[5] to u_est.tone_s1[5]

Every AHB output now starts at a register (``output_hold/func/FF``,
``u_reg_slave.ahb_hrdata[3]`` to ``ahb_hrdata[3]``), and the worst path from
an AHB input ends at a register of the slave with over 500 ps to spare.

Run 19: ECO stage, views and the tree's repair
----------------------------------------------

Both levels were rebuilt with the ECO stage between routing and the final
views, the fast timing views reading the flow's library releases (they had
read a second SIMPLE RVT FF release of the kit as well), the top's tree stage
repairing setup only, and the configuration broadcast registers guided to
the middle of the strip. The ECO stage found nothing to repair at either
level:

.. list-table::
   :header-rows: 1

   * - ECO figures (flow's extraction)
     - partition
     - top
   * - setup, slow
     - +22.66 ps
     - +29.11 ps
   * - hold, fast
     - +13.64 ps
     - +12.86 ps
   * - slew, capacitance, fanout misses
     - 0, 0, 0
     - 0, 0, 0
   * - cells changed
     - none, routing skipped
     - none, routing skipped

The top placed 32,357 own cells, 234 fewer than run 17: 661 fewer hold
buffers, but 728 more rebuffers where setup repair took up the paths that the
tree's hold repair had lengthened (``top_added_cells.rst``).

Run 20: repair on the router's wires
------------------------------------

The repair after global routing now pads hold only at endpoints under the
margin and buffers for slew, capacitance and fanout only where a limit is
broken. The top then placed 29,696 own cells, and the flow's worst setup
slack rose from +29.1 to +55.0 ps. ``make signoff`` ran in the working
build (52 minutes):

- The partition passed 28 checks and failed ``record`` alone: the workload
  run ends at 5,825 ns instead of 5,209 ns, because every register access now
  has a wait state. Setup +30.5 ps, hold +13.0 ps, IR drop 0.65% on each
  rail, 22.5 mW.
- The top passed 28 checks, among them DRC, LVS, IR and crossings, and
  failed ``levels`` and ``record``. The partition had been rebuilt after its
  run, because a comment in its SDC changed, so no run of its own had judged
  the GDS. Setup +67.6 ps (``u_est.g_smooth[2]``), hold +8.2 ps at FF
  (``tone_data[54]``).
- The top's IR drop passed at 0.88% and 1.01%, but only because the sign-off
  command took the partitions' power as 0 mW (power 16.7 mW in all) after the
  partition's own run had failed. This is not a result.
- Every own check passed: scan shift on 19 and 2 chains, four-state, flat
  timing with no port-to-port path, the IR sum and the spread-load check,
  SLVT 9.2% and 12.3%, the withdrawn macro, the floorplan, and the hand-off
  SDC and read-back.

Run 21: closing run from a clean checkout
-----------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff`` ran on a
clean clone of commit f37076d with an empty home folder, in 54 minutes for
``make signoff``. The routed DEF of each level is byte for byte that of run
20, and the partition's is that of run 17. Its only failure was the own IR
sum, which takes the top's lumped figure (``ir_total`` in signoff/pending).
The hand-off set was then removed and written again by ``make handoff`` with
the run's label (the sign-off run's read-back check had first built it
unlabelled), and ``make handoff-check`` read it back in both modes at the slow
and fast corners: worst setup +62.3 and +298.7 ps, worst hold +26.2 and
+10.2 ps (func).

::

    SIGNOFF PASS fdeq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fdeq_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  ir  fail drop/VDD: 3.1526 % (at most 2), 22.1 mV at u_part0 (26.688, 116.64)
              fail drop/VSS: 2.793 % (at most 2), 19.6 mV at u_part5 (302.112, 116.64)

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup, SS
     - +30.5 ps
     - +67.6 ps
   * - hold, FF
     - +13.0 ps
     - +8.2 ps
   * - placed cells
     - 29,084
     - 29,696
   * - utilization
     - 57.6%
     - 80.6%
   * - power, TT
     - 22.5 mW
     - 197.1 mW
   * - IR drop, VDD / VSS
     - 0.65% / 0.65%
     - 3.15% / 2.79% (lumped), 0.88% / 1.01% (spread, own check)
   * - die
     - 8,895.9 um2
     - 96,654 um2, aspect 2.001

The top's IR item stays open as a fault of the command: the partitions are
drawn at one node each, at their centres, where the top's mesh meets a point
load of 22.5 mW. The spread-load check puts the same current where the
partitions' straps take it. The M8 mesh already has a 5.4 um pitch, and a
finer grid, or more M9 feed, would be sized for the point load alone, so the
grid was left as it is.

Run 22: the release run
-----------------------

Commit 17b45b6 adds the rows of a review of the registered register port to
the review table, and states the fabric reset that the port needs, in the
interface and integration notes. No file that the flow or the checks read
changed, and ``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` ran
again on a clean clone of it, as in run 21 (56 minutes for ``make
signoff``). Both levels' routed DEF, every figure of both sign-off reports
and the recorded runs/signoff.csv are those of run 21, and the verdicts too:
``SIGNOFF PASS`` for the partition and ``SIGNOFF OPEN`` for the top, with
the IR item alone open, and every own check passed but the IR sum. The
hand-off set was written again by ``make handoff`` with the run's label, and
``make handoff-check`` read it back with the figures of run 21.

DRC on a second draw
--------------------

The deck checks a sample of each die's 10 um windows. We ran it again with
``--seed 1`` on the closing layouts (``signoff run ... --only drc --seed 1``,
own output folders) and compared the windows of both draws by their place:

.. list-table::
   :header-rows: 1

   * - Level
     - Windows
     - Seed 0
     - Seed 1
     - In both
     - Together
     - Result of seed 1
   * - partition
     - 100
     - 36
     - 36
     - 19
     - 53 (53%)
     - passed, markers only in the 10 rules that stock blocks break
   * - top
     - 968
     - 194
     - 194
     - 108
     - 280 (29%)
     - passed, markers only in the 16 rules that stock blocks break

Windows outside both draws have not been checked.
