Release 1.2: functional ECO of the buffer's read enables (runs 28 to 31)
========================================================================

Releases 1.0 and 1.1 tie the read enable of every register file of the
alignment buffer high. Both banks then read the oldest entry's row on every
edge, and at D = 65 that row in the bank not addressed is the row being
written there (design review, row U1). Release 1.2 reads only the bank that
holds the entry addressed (``eco/read_enable.patch``). The change is carried
into the routed partition as a functional ECO, and the top is release 1.1's,
unchanged.

Run 28: the new tests on release 1.1
------------------------------------

The depth sweep runs the bench's latency test at every depth from 16 to 128,
seed 3, 113 runs a sweep. Each run accepts about 7D + 256 blocks, 369 at
D = 16 (the write pointer wraps 2.9 times) and 1,156 at D = 128. A run passes
only with BENCH PASS last, no error line and a latency line for all eight
partitions with at least 256 blocks at 11 edges.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Result
     - Wall time (two runs side by side)
   * - 1.1 RTL
     - 112 passed, D = 65 failed
     - 7 s
   * - 1.1 routed partition netlist, all eight partitions
     - 112 passed, D = 65 failed
     - 121 s
   * - 1.2 RTL
     - 113 passed
     - 13 s

Both failures are the register file model's stop at the first write after
the ring fills::

    FATAL: build/eco/src/sim/fakeregfile_64x64.sv:62: fdeq_tb.dut.u_part0.u_buffer.u_b0_lo.u_macro: row 0 read and written at the same clock edge (time 811500)

The proof (``make formal-buffer``) asserts in a stand-in for the register
file that read enable, write enable and equal rows never hold together on a
read edge, with the depth one free value from 16 to 128 held for the whole
trace, every other input free and every register starting free. sby proves
it by k-induction with yices:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``formal-buffer``, 1.2 RTL
     - proved, k = 2
   * - ``formal-buffer-1-1``, 1.1 RTL
     - counterexample at D = 65, ``u_b1_hi`` and ``u_b1_lo`` at row 1
   * - ``formal-buffer-1-1-other``, 1.1 RTL without D = 65
     - proved, k = 2
   * - ``formal-buffer-netlist-1-1``, 1.1 routed netlist, scan off
     - counterexample at D = 65, row 63
   * - ``formal-buffer-netlist-1-1-other``, the same without D = 65
     - proved, k = 3 (solver steps are half cycles)

So D = 65 is the only depth that meets the case, on the RTL and on the
routed netlist, by proof. With the depth drawn over the whole range, the
bench's ``test=fabric_pulse`` takes the next unused seed, 12, whose 22
random depths (28 to 128) miss D = 65, as seed 11's did. The sweep, not that run, covers
row U1.

Run 29: the partition ECO
-------------------------

The 1.0 partition rebuilt from the committed files has run 27's routed DEF
byte for byte (``c9eb48aa...``, runs/release_1.1_part_def.sha256), and
synthesis of the unchanged RTL gives its netlist again line for line
(``make eco-synth-same-part``). The 1.2 RTL's netlist has 25,300 cells
against 24,855, because synthesis maps other cones differently. The patch
pairs the registers and macro pins by name and proves every cone but the
four read enables unchanged:

.. list-table::
   :header-rows: 1

   * - Patch
     - Count
   * - changed registers, new, removed
     - 0, 0, 0
   * - changed macro pins
     - 4 (``ren_in`` of ``u_b0_lo``, ``u_b0_hi``, ``u_b1_lo``, ``u_b1_hi``)
   * - cone pairs proved by the miter, equal / different / undecided
     - 611 / 4 / 0
   * - cells added
     - 1 (XOR2x2, RVT)
   * - cells removed
     - 4 (the TIEHI cells on the read enables)
   * - routed nets reused
     - 4

Bank 1 takes the read address's bank bit from the routed net that already
feeds ``read_bank`` (``_29039_``, an XNOR2). No routed net carries its
complement, so the change is not metal-only. The patch adds one XOR2 on the
two inputs of that XNOR2, placed next to their driver, for bank 0. The four
tie cells lose their only load. They are removed, because the patch changes
the base layers anyway and a cell without a load serves no function, and
their sites take fill. The apply stage routed 4 nets, left no router
violation and changed no cell in repair. The partition's LEF is run 27's
byte for byte (``make part-lef-check``).

.. list-table::
   :header-rows: 1

   * - Router's figures
     - base
     - after the patch
   * - setup, slow
     - +22.66 ps
     - +22.66 ps
   * - hold, fast
     - +13.64 ps
     - +13.64 ps
   * - setup and hold at the new read enables, worst
     - -
     - +140.3 ps, +40.2 ps

The partition's whole sign-off run (``signoff/fdeq_part_eco.toml``) passed::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS fdeq_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check counts 1 cell added, 4 removed, 0 resized, 0 moved and 8
nets rerouted (the 4 patched nets and the 4 removed tie nets). The mutant
draw is the same as 1.0's, with the three survivors of the tap factors'
refresh that ``make mutant-proofs`` proves equal.

Run 30: the 1.1 top with the 1.2 partition
------------------------------------------

The top's GDS is merged again from the 1.1 top's routed DEF and the 1.2
partition's GDS, and its timing views are written again from the
partition's new ones. The sign-off command refuses a frozen start that is
the final layout itself (``error run: frozen.start is the final layout
itself``), and the 1.2 top's DEF is the 1.1 top's. Its ``[frozen]`` table
therefore starts from the 1.1 routed netlist, and ``make
top-1-2-def-check`` holds the DEF and netlist to run 27's checksums. The
top's bench takes at most twelve runs, so the D = 65 run stays in the
partition's bench.

The whole sign-off run of the top passed every check but ``ir``, whose drop
is the lumped one of the earlier tops, within 0.01% (the partition draws
22.48 mW against 22.54 mW)::

    PASS  frozen       4 of 4 items passed
    PASS  slack        48 of 48 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.1443 % (at most 2), 22 mV at u_part0 (26.688, 116.64)
            fail drop/VSS: 2.7857 % (at most 2), 19.5 mV at u_part5 (302.112, 116.64)
    PASS  levels       1 of 1 items passed
    PASS  goals        9 of 9 items passed

The run started before the row ``fdeq_top_1_2:ir`` was in signoff/pending,
so its verdict reads FAIL where it is OPEN with the row. Its slacks, clock
figures and cells equal run 27's, and the block draws 196.7 mW against
197.1 mW. The bench's ``test=fabric_pulse`` at seed 12 served STATUS again at
most 15.7 ns after a release, against 15.1 ns at seed 11.

The own checks (``make own-checks``) on the same build passed, but for
``ir_total`` (3.79% and 3.44% lumped, 1.53% and 1.66% with ir-spread's
0.88% and 1.01%). Flat timing gave run 27's figures: setup +30.2 ps, hold
+10.1 ps at FF, insertion 463.3 and 288.8 ps, skew 21.2 and 17.9 ps. Scan
shift passed 19 of 19 chains and 2 of 2, the four-state check passed, the
depth sweeps and proofs gave run 28's results with the 1.2 netlist passing
all 113 depths and proved at k = 3, and the hand-off read-back gave func SS
+62.63 / +22.55 ps and FF +298.07 / +9.77 ps.

Run 31: release run
-------------------


``make signoff SIGNOFF_FLAGS=--record RUN_LABEL="run 31"``, then ``make
handoff`` and ``make handoff-check``, on a clean checkout of commit e92118a
with an empty home folder. ``make signoff`` took 4,487 s and exited 2 with
``own checks failed: ir-total``, the pending sum, and ``make handoff`` and
``make handoff-check`` passed.

Both bases were rebuilt from the committed files and passed their checksum
checks, the 1.0 top's against run 22 and the partition's against run 27. The
1.1 top's ECO gave run 27's DEF and netlist again (``make
top-1-2-def-check``). The partition ECO gave run 29's patch, DEF, LEF and
three Liberty views byte for byte. Its GDS differs in its dates only.

::

    SIGNOFF PASS fdeq_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fdeq_top_1_2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - run 27 (1.1)
     - run 31 (1.2)
   * - partition setup SS / hold FF
     - +30.45 / +13.0 ps
     - +30.46 / +13.0 ps
   * - top setup SS / hold FF
     - +67.9 / +8.2 ps
     - +67.9 / +8.2 ps
   * - flat setup / hold, insertion SS / FF, skew SS / FF
     - +30.2 / +10.1, 463.3 / 288.8, 21.2 / 17.9 ps
     - the same
   * - partition frozen: added, removed, resized, moved, rerouted
     - -
     - 1, 4, 0, 0, 8
   * - top frozen (netlist start): added, removed, resized
     - 645, 545, 0
     - 0, 0, 0
   * - top IR, lumped (pending) and spread
     - 3.15 / 2.79%, 0.88 / 1.01%
     - 3.14 / 2.79%, 0.88 / 1.01%
   * - partition power, block power
     - 22.5, 197.1 mW
     - 22.5, 196.7 mW
   * - placed cells, partition / top
     - 29,084 / 29,796
     - 29,081 / 29,796
   * - coverage top, partition; mutants top, partition
     - 99.6 / 99.5%, 100 / 100%; 100 / 95%, 100 / 85%
     - the same
   * - hand-off read-back, func SS and FF
     - +62.63 / +22.55, +298.07 / +9.77 ps
     - the same

The own checks passed but ``ir_total``: scan shift 19 of 19 and 2 of 2
chains, the four-state check, SLVT 9.2% and 12.2%, the four depth sweeps
(113 of 113 on the 1.2 RTL and netlist, D = 65 alone failing on 1.1), the six
proofs (the 1.2 netlist proved at k = 3), the partition's LEF, the ECO base's
resynthesis and the top's DEF. The hand-off manifest lists 30 views and 32
sources, and the read-back held every file to its row.

DRC over the ECOs
-----------------

The sign-off deck checks a sample of each layout's windows, the die split
evenly into as many windows a side as 10 um windows need: 44 by 22 windows
of 9.99 um at the top, of which a draw checks 194, and 5 by 20 windows of
8.95 by 9.94 um in the partition, of which a draw checks 36. Further draws
were made with ``signoff run ... --only drc --seed N``, each in a folder of
its own, and ``make drc-windows-top`` and ``make drc-windows-part`` table
the windows that hold an added, inserted, resized or moved cell, a removed
cell's site or a wire of a rerouted net, against the draws that checked
them. Seed 0 gives the same windows as a whole run's own draw.

.. list-table::
   :header-rows: 1

   * - Patch
     - Draws
     - Windows changed
     - Checked
     - Never drawn
     - Judged markers
   * - 1.1 top (run 27's draw and seeds 1, 3, 5, 10, 12, 15, 18, 19)
     - 9
     - 76
     - 75
     - x20.0 y20.0
     - 0 in every draw
   * - 1.2 partition (run 31's draw and seeds 1 to 12)
     - 13
     - 14
     - 11
     - x35.8 y29.8, x0.0 y59.6, x35.8 y59.6
     - 0 in every draw

The draw is not uniform. At the top the two bottom rows and the channels
are drawn in nearly every draw and the windows over the partitions rarely,
and seeds 12, 15 and 19 were chosen because their windows, cut by runs that
were stopped before the deck ran, covered the four windows then left. The
window x20.0 y20.0 of the top holds a real change (``net40`` took a track
that ``net47`` used in the base) and was in none of the 23 seeds whose
windows were cut. The three partition windows hold only wires of the read
enable nets ``_29039_`` and ``eco__02572_``, near the register files' pins. A
window counts as changed when any wire of a rerouted net lies in it, also
where that wire is the base's, so 20 of the top's 76 windows change in
wires equal to the base's.
