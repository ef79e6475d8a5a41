Release 1.3: a new top around the 1.2 partition (runs 32 to 48)
================================================================

Release 1.2's top is the layout of run 20 with two ECOs. It held 29,796 of
the top's own cells against 17,331 from synthesis, and the top's own power at
the workload was 16.79 mW (run 31). runs/top_added_cells.rst names the causes,
and the specification (Floorplan, section Top of release 1.3) gives the plan:
a clock balanced to the partitions at both corners, one guide for the
estimator, designed distribution of the broadcasts, and a scan order that
follows the clock leaves. The partition is release 1.2's, with its DEF still
run 27's (``make eco-part-base-check``).

The balance item
----------------

Flat timing now judges the mean ``clk`` arrival at the top's own registers
against the mean over the partitions' registers, within 10 ps at SS and FF.
On release 1.2's layouts (sign-off parasitics of both levels):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's 2,739 registers
     - Partitions' 17,032 registers
     - Difference
     - Verdict
   * - SS
     - 413.8 ps
     - 452.0 ps
     - -38.1 ps
     - FAIL
   * - FF
     - 233.4 ps
     - 279.2 ps
     - -45.7 ps
     - FAIL

Both corners fail, so release 1.2's top was early at the slow corner too,
not only at the fast one as runs/top_added_cells.rst read it from placement
wires. The bad input of ``make flat-timing-balance-bad`` delays the top's
registers by 30 ps at FF on their leaf wires; on release 1.2 it moved the
mean from 233.4 to 263.4 ps and failed on that row alone.

Placement trials of the estimator
---------------------------------

Three guides were tried at placement, with everything else as in run 32,
and judged by the worst slack after the placement's setup repair and by the
top's own cells at that point (release 1.2: 26,139 at the same stage).

.. list-table::
   :header-rows: 1

   * - Guide
     - Worst slack after repair
     - Restructured cells
     - Own cells
   * - bands by stage, correlators next to the shared middle
     - +7.7 ps (-450 ps before)
     - 6,039
     - 27,859
   * - bands by stage, products next to the shared middle
     - -157.8 ps
     - 2,209
     - 26,498
   * - one guide, released after global placement
     - +53.2 ps
     - 1,090
     - 24,913

In the banded trials the signals that all four scaling products or both
correlators share (the reciprocal's 17 bits, the tone's 24 bits) ran 50 to
100 um along the 13 um high strip: the worst path took 586 ps to reach its
first partial product through a chain of ten buffers. With one guide,
timing-driven placement puts the pipeline in data-flow order by itself
(run 35, centres of each stage's cells):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - x (um)
   * - squares, power, normalization, reciprocal
     - 548
     - 106 to 118
   * - correlators (lower, upper sideband)
     - 2,729
     - 149, 168
   * - tone registers
     - 72
     - 162
   * - delay registers of the correlations
     - 288
     - 215
   * - scaling products 2, 3, 0, 1
     - 3,607
     - 256, 264, 299, 326
   * - smoothers
     - 1,115
     - 198 to 218
   * - broadcast registers
     - 64
     - 220 (tone pins at 222)

No estimator cell stands above the strip (release 1.2: 5,341 in channels 2
to 4).

Runs 32 to 35: the flow to GDS
------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Own cells
     - Hold buffers
     - Flat balance SS / FF
   * - 32
     - first new top: tree from the trunk's root, balance after the tree and on global routes
     - 25,348
     - 386
     - not measured
   * - 33
     - broadcast repeaters half way out, feeding nets on M6 and M7, balance on extracted wires in the ECO stage
     - 25,451
     - 631 (457 on ``ifft``)
     - -7.8 / -5.9 ps
   * - 34
     - offset of 12 ps, RVT buffers on the IFFT, tone and edge ports
     - 27,170
     - 1,387 (1,009 on ``fft``)
     - not measured
   * - 35
     - no balance on global routes, clock wires priced on M6
     - 25,054
     - 233
     - +9.2 / +1.4 ps

- Run 32. The tree builder traces through a buffer on the clock's path and
  grew one tree from the port, so the tap at the trunk's root got a clock of
  its own for the tree step. The west and east broadcast buffers each drove
  200 um to the end partitions: 11 slew violations up to 430 ps against the
  320 ps limit at the taps of partitions 0 and 1 and the status snapshot.
  With a violation present, the design repair after global routing ran in
  full and put 2,438 buffers on 2,038 nets, most of which no limit asked
  for.
- Run 33. A repeater half way out cured the slews (no violation before
  repair). The balance estimates differed from the extracted arrival by 4 to
  9 ps, so the ECO stage balances once more on its extracted wires. The IFFT
  outputs ended within the 15 ps hold margin and took 457 buffers.
- Run 34. The estimate on global routes put the top's registers 20 ps later
  than their extracted arrival. The balance there took a buffer out, hold
  repair then padded every ``fft`` input, and setup repair rebuilt 2,193
  cells of logic. The RVT port buffers were set through the variable of the
  project's own port buffering, which adds none at the top, so the stock
  buffering kept SLVT; that setting was withdrawn.
- Run 35. Without the balance on global routes, the chain from the tree
  step stands until the ECO stage, which put the means within 10 ps of each
  other at both corners. Setup after the ECO +32.7 ps (SS), hold -0.03 ps
  (FF) by the flow's own extraction.

Run 36: the first whole sign-off
--------------------------------

``make signoff`` on run 35's inputs rebuilt the same layout. The partition
gave ``SIGNOFF PASS`` (30 checks). The top failed on four items:

.. code-block:: text

    FAIL  slack        44 of 48 items passed
    FAIL  ir           0 of 2 items passed
    FAIL  goals        6 of 8 items passed
    ERROR record       0 of 1 items passed
    hold/func/FF: -0.007349 ns (at least 0), tone_data[62] to u_est.tone_s1[62]$_DFF_P_/D; 22 of 9538 endpoints miss
    placed_cells: 25054 (at most 25000)
    own_power_mw: 16.186 (at most 15.9)

The record item wants a row in runs/signoff.csv, which the release run writes
with ``--record``. The IR item is the command's lumped load: its current file
puts each partition's 32.1 mA on its ten VDD straps at y = 116.64 um, about
3.2 mA a strap. The own checks failed on ``ir-total``, with that figure, and
on ``flat-timing-balance-bad``, whose rule also wanted no other row to fail,
whereas delaying the top's registers by 30 ps breaks hold from the partitions
into them too (hold -30.0 ps there); the rule now asks only that the balance
row fails.

The tone registers stand on leaves of the top's tree about 37 ps later than
the port budgets' reference register at FF. The ECO stage repairs hold to
0 ps on the flow's own extraction, which read the worst tone path at
-0.03 ps before its last buffers and sign-off's at -7.3 ps.

Runs 37 to 40: attempts at the open targets
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change on run 35
     - Result
   * - 37
     - global placement keeps none of its own repairs
     - 27,226 own cells: setup repair rebuilt 5,127 cells of logic and the
       ``fft`` inputs took 530 hold buffers
   * - 38
     - tone registers on a leaf buffer of their own, hung a level above the
       leaves
     - 26,582 own cells, 319 hold buffers on the tone inputs (82 in run 35):
       one buffer spread over the registers' 78 um
   * - 39
     - the flow's power recovery after global routing
     - stopped: its power report names no corner, and two are loaded
   * - 40
     - tone registers' clock pins one level up the tree
     - stopped in the ECO stage, whose hold buffers found no room among the
       estimator's cells

None of them improves on run 35, which the release keeps. The cell and power
targets and the tone inputs' hold stand in signoff/pending with run 36's
figures.

Runs 42 to 46: hold of the tone inputs, power, and scan enable
--------------------------------------------------------------

Run 41 left three items open on the top: hold at FF on 22 tone inputs
(-7.3 ps), its own cells (25,054) and its own power (16.19 mW). These runs
start from run 41's inputs in a development checkout.

The tone inputs' hold. Timing the routed top of run 41 in the router, one
session at FF, gave the tone inputs' hold as follows (``tone_data[62]`` to
``u_est.tone_s1[62]``):

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register's arrival
     - Slack
   * - the ECO stage's: constraints read before the wires, the router's
       extraction
     - 288.4 ps
     - +1.96 ps
   * - constraints read after the router's extraction
     - 282.3 ps
     - -6.2 ps
   * - constraints read after the extraction of sign-off (openroad)
     - 284.4 ps
     - -7.5 ps
   * - sign-off (run 41)
     - 284.4 ps
     - -7.3 ps

The port budgets count from the register nearest the mean clock arrival,
which the constraints choose when they are read. The ECO stage reads them
before the wires and with both corners loaded, so its reference stood 4 to
6 ps later than sign-off's at FF, and the stage left these inputs at
-0.03 ps by its own reading. The router's extraction put 7.10 fF on the
``tone_data[62]`` net where openroad's put 5.75 fF; openroad's SPEF of the
routed DEF equals sign-off's but for its header.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 42
     - the router's power recovery (``-recover_power 100``) in the ECO stage
       before hold repair, at the flow's setup margin of 5 ps
     - the router resized 6,113 cells and added 698 buffers, then took the
       whole recovery back because it cost slack (WNS -1.1 ps against the
       margin); no change
   * - 43
     - the same at the ECO stage's own margin of 0 ps
     - taken back again (WNS -6.1 ps); no change
   * - 44
     - run 41's layout and a closure round: the ECO stage's script at FF
       alone, on openroad's extraction of the routed DEF, with the
       constraints read again on those wires
     - 23 hold misses found (-7.45 ps), 13 hold buffers and 10 resized
       cells; sign-off's slack and power items (``--only slack,power``):
       every hold item passes, worst hold +0.46 ps, setup +44.7 ps, own
       power 16.19 mW, 25,067 own cells
   * - 45
     - run 44 and the scan enable tree: ``scan_en`` kept from the repair
       of global placement, which strung 940 buffers on it in run 41 (471
       with a single load), and a tree of clusters of at most 24 pins of
       BUFx4 RVT built after global placement (272 buffers)
     - every hold item passes (worst +2.7 ps at FF, the closure round found
       nothing to repair), setup +41.4 ps, own power 15.73 mW, 25,532 own
       cells: 4,181 rebuffers (4,709 in run 41), 1,412 restructured cells
       (970) and 572 hold buffers (233, 373 of them on the edge ports)
   * - 46
     - run 45 with BUFx6f RVT at up to 32 pins (132 tree buffers)
     - repair then added 2,721 cells against the limits; 28,049 own cells,
       16.04 mW

Flat timing of run 45 (sign-off's parasitics of both levels) passed: setup
+30.2 ps (SS), hold +13.0 ps (FF), insertion 502.3 / 314.4 ps, skew 19.1 /
17.4 ps, and the top's mean 2.6 ps (SS) and 6.4 ps (FF) after the
partitions'. Run 45's layout closes hold and the power target, and misses
the cell target by more than run 36's. The release takes it, and the cell
target stays pending with six layouts that missed it (runs 32, 33, 36, 37,
45 and 46).

Added cells of the new top
--------------------------

Counted with ``make added-cells`` on the routed database of the ECO stage,
classes and regions as in runs/top_added_cells.rst, with one class more for
the buffers of the broadcast distribution. These are run 36's layout, which
run 41 rebuilt (equal DEF); the release's own (run 47) follow its section
below. By region:

==================  ========  ======  ====  ========  ========  ========  ========  ========  ========  ========  ====  =====  ======
class               unplaced   strip  west  channel0  channel1  channel2  channel3  channel4  channel5  channel6  east  north   total
==================  ========  ======  ====  ========  ========  ========  ========  ========  ========  ========  ====  =====  ======
synthesized logic          0  14,806     0       631       258       385       219       200       194       192     0      0  16,885
tie cells                  0       8     0         0         0         0         0         0         0         0     0      0       8
port buffers               0     741    48        14         3         1         4         1         0         0    48    577   1,437
hold buffers               0      95     0        43        81         7         0         4         3         0     0      0     233
rebuffers                  0   4,044     1       161        73       146       117        86        69        12     0      0   4,709
restructured logic         0     932     0        36         1         1         0         0         0         0     0      0     970
design repair              0     105     0         1         1         1         0         1         0         0     0      0     109
clock tree                 0     167     0        16         5         6         9         7         6         6     0      0     222
clock trunk                0      19     0         0         0         0         0         0         0         0     0      0      19
clock balance              0       5     0         0         0         0         2         0         0         0     0      0       7
valid tree                 0      15     0         0         0         0         0         0         0         0     0      0      15
broadcast trees            0     440     0         0         0         0         0         0         0         0     0      0     440
total                      0  21,377    49       902       422       547       351       299       272       210    48    577  25,054
==================  ========  ======  ====  ========  ========  ========  ========  ========  ========  ========  ====  =====  ======

By net group:

==================  =====  ===  ====  ====  ===  =============  ====  =============  ====  ======  ======
class               clock  fft  ifft  edge  tap  configuration  tone  register port  scan   logic   total
==================  =====  ===  ====  ====  ===  =============  ====  =============  ====  ======  ======
synthesized logic      50    0     0   672  128            547     0          2,911     0  12,577  16,885
tie cells               0    0     0     0    0              0     0              0     0       8       8
port buffers            0  577   577    96    0              0    73             76    37       1   1,437
hold buffers            0    0     0   136    0              0    82              4     9       2     233
rebuffers               0    0     0     0    0            364   168            434   633   3,110   4,709
restructured logic      0    0     0     0    0              1     0             27     0     942     970
design repair           0    0     0     1    0              6    14             12    47      29     109
clock tree            222    0     0     0    0              0     0              0     0       0     222
clock trunk            19    0     0     0    0              0     0              0     0       0      19
clock balance           7    0     0     0    0              0     0              0     0       0       7
valid tree              0   15     0     0    0              0     0              0     0       0      15
broadcast trees         0    0     0     0  256            184     0              0     0       0     440
total                 298  592   577   905  384          1,102   337          3,464   726  16,669  25,054
==================  =====  ===  ====  ====  ===  =============  ====  =============  ====  ======  ======

Against release 1.2 (run 20's layout, runs/top_added_cells.rst):

- Hold buffers fell from 3,243 to 233. The ``fft`` inputs take none (1,817),
  scan shift 9 (713), the edge ports 136 (421) and the tone inputs 82 (289).
- The ``fft`` group holds the port buffer of every bit and the 15 buffers of
  the ``fft_valid`` tree, and no other cell (1,835 others in release 1.2).
- Rebuffers fell from 6,334 to 4,709, restructured logic from 1,718 to 970.
  The configuration's rebuffers fell from 1,041 to 364 and the taps' from 664
  to none, for 440 buffers of the designed distribution.
- The channels beside the middle partitions hold 1,197 cells in all
  (channels 2 to 4), against 8,052.

Run 41: the first release run
-----------------------------

A clean checkout of commit 4de4fcc with an empty home folder ran ``make
signoff SIGNOFF_FLAGS=--record``, ``make handoff HANDOFF_RUN="run 41"`` and
``make handoff-check`` (3,823 s for the first, 9 s for the other two). The
partition's routed DEF is run 27's (``eco-part-base-check``), and the top's
DEF equals run 36's byte for byte.

.. code-block:: text

    SIGNOFF PASS fdeq_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fdeq_top_1_3 (not signed off): 26 passed; open: ir, slack, goals; not applicable: frozen, antenna, rebuilt, faults, record
    own checks failed: ir-total
    PASS MANIFEST.rst: 30 views and 32 sources agree with their rows

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31 (release 1.2)
     - Run 41 (release 1.3)
   * - partition setup (SS) / hold (FF)
     - +30.46 / +13.0 ps
     - +30.46 / +13.0 ps
   * - top setup (SS) / hold (FF)
     - +67.9 / +8.2 ps
     - +44.9 / -7.3 ps (tone inputs, pending)
   * - flat setup (SS) / hold (FF)
     - +30.2 / +10.1 ps
     - +30.2 / +1.5 ps
   * - insertion, all partitions, SS / FF
     - 463.3 / 288.8 ps
     - 501.0 / 314.2 ps
   * - skew, all partitions, SS / FF
     - 21.2 / 17.9 ps
     - 27.7 / 23.5 ps
   * - top mean less partitions' mean, SS / FF
     - -38.1 / -45.7 ps (fails)
     - +9.2 / +1.4 ps
   * - top's own placed cells
     - 29,796
     - 25,054 (pending, target 25,000)
   * - top's own power at the workload
     - 16.79 mW
     - 16.19 mW (pending, target 15.9 mW)
   * - block power at the workload
     - 196.66 mW
     - 196.06 mW
   * - top IR drop, lumped / spread, VDD and VSS
     - 3.14, 2.79 / 0.88, 1.01%
     - 3.14, 2.79 / 0.93, 0.87%
   * - SLVT share, partition / top
     - 9.2 / 12.2%
     - 9.2 / 12.0%
   * - scan chains through the block
     - 19 of 19
     - 19 of 19
   * - hand-off read-back, func SS / FF, setup and hold
     - +62.63, +22.55 / +298.07, +9.77 ps
     - +38.66, +8.90 / +263.84, -6.18 ps

The own checks passed but ``ir-total``, whose row is pending. The depth
sweeps passed all 113 depths on the release and failed at D = 65 alone on the
base partition, and the buffer proofs proved the release (k = 2 on the RTL,
k = 3 on the netlist) and refuted the base at D = 65. The read-back gives the
hold miss of the tone inputs as sign-off does, and its verdict compares the
set with the recorded slacks.

Run 47: the release run of commit 91f2da2
-----------------------------------------

A clean checkout of commit 91f2da2 with an empty home folder ran ``make
signoff SIGNOFF_FLAGS=--record``, ``make handoff HANDOFF_RUN="run 47"`` and
``make handoff-check`` (3,807 s for the first, 9 s for the other two). The
partition's routed DEF is run 27's (``eco-part-base-check``), and the top's
DEF equals run 45's byte for byte.

.. code-block:: text

    SIGNOFF PASS fdeq_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fdeq_top_1_3 (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
            fail placed_cells: 25532 (at most 25000)
    own checks failed: ir-total
    PASS MANIFEST.rst: 30 views and 32 sources agree with their rows

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31 (release 1.2)
     - Run 41
     - Run 47 (release 1.3)
   * - top setup (SS) / hold (FF)
     - +67.9 / +8.2 ps
     - +44.9 / -7.3 ps
     - +41.4 / +2.7 ps
   * - flat setup (SS) / hold (FF)
     - +30.2 / +10.1 ps
     - +30.2 / +1.5 ps
     - +30.2 / +13.0 ps
   * - insertion, all partitions, SS / FF
     - 463.3 / 288.8 ps
     - 501.0 / 314.2 ps
     - 502.3 / 314.4 ps
   * - skew, all partitions, SS / FF
     - 21.2 / 17.9 ps
     - 27.7 / 23.5 ps
     - 19.1 / 17.4 ps
   * - top mean less partitions' mean, SS / FF
     - -38.1 / -45.7 ps (fails)
     - +9.2 / +1.4 ps
     - +2.6 / +6.4 ps
   * - top's own placed cells
     - 29,796
     - 25,054
     - 25,532 (pending, target 25,000)
   * - hold buffers
     - 3,243
     - 233
     - 572
   * - top's own power at the workload
     - 16.79 mW
     - 16.19 mW
     - 15.73 mW (target 15.9 mW)
   * - block power at the workload
     - 196.66 mW
     - 196.06 mW
     - 195.60 mW
   * - top IR drop, lumped / spread, VDD and VSS
     - 3.14, 2.79 / 0.88, 1.01%
     - 3.14, 2.79 / 0.93, 0.87%
     - 3.14, 2.79 / 0.92, 1.15%
   * - SLVT share, partition / top
     - 9.2 / 12.2%
     - 9.2 / 12.0%
     - 9.2 / 11.2%
   * - scan chains through the block
     - 19 of 19
     - 19 of 19
     - 19 of 19
   * - hand-off read-back, func SS / FF, setup and hold
     - +62.63, +22.55 / +298.07, +9.77 ps
     - +38.66, +8.90 / +263.84, -6.18 ps
     - +35.81, +24.49 / +250.14, +0.60 ps

The own checks passed but ``ir-total``, whose row is pending. Every hold
item of the top's sign-off passes at SS, TT and FF in both modes, so the
pending row of the tone inputs was removed. The power target is met; the
cell target stays pending.

Added cells of the release layout
---------------------------------

``make added-cells`` on run 45's closure database, whose DEF is the
release's, with one class more for the scan enable tree. By region:

==================  ========  ======  ====  ========  ========  ========  ========  ========  ========  ========  ====  =====  ======
class               unplaced   strip  west  channel0  channel1  channel2  channel3  channel4  channel5  channel6  east  north   total
==================  ========  ======  ====  ========  ========  ========  ========  ========  ========  ========  ====  =====  ======
synthesized logic          0  14,625     0       628       267       378       220       198       200       192     0      0  16,708
tie cells                  0       9     0         0         0         0         0         0         0         0     0      0       9
port buffers               0     717    48        22         5         4         4         0         0         0    48    577   1,425
hold buffers               0     195     0        42        47        44        46        79        48        71     0      0     572
rebuffers                  0   3,780     0        81        45       104        71        50        45         5     0      0   4,181
restructured logic         0   1,361     0        40         0         1         0         0        10         0     0      0   1,412
design repair              0     182     0        18         1        12         4        12        14         6     0      0     249
clock tree                 0     175     0        15         6         7         7         4         6         4     0      0     224
clock trunk                0      19     0         0         0         0         0         0         0         0     0      0      19
clock balance              0       4     0         0         0         0         2         0         0         0     0      0       6
valid tree                 0      15     0         0         0         0         0         0         0         0     0      0      15
broadcast trees            0     440     0         0         0         0         0         0         0         0     0      0     440
scan enable tree           0     199     0        26         7        11         6         8         9         6     0      0     272
total                      0  21,721    48       872       378       561       360       351       332       284    48    577  25,532
==================  ========  ======  ====  ========  ========  ========  ========  ========  ========  ========  ====  =====  ======

By net group:

==================  =====  ===  ====  =====  ===  =============  ====  =============  ====  ======  ======
class               clock  fft  ifft   edge  tap  configuration  tone  register port  scan   logic   total
==================  =====  ===  ====  =====  ===  =============  ====  =============  ====  ======  ======
synthesized logic      50    0     0    672  128            547     0          2,913     0  12,398  16,708
tie cells               0    0     0      0    0              0     0              0     0       9       9
port buffers            0  577   577     96    0              0    73             70    31       1   1,425
hold buffers            0    0     0    373    0              0    88              7    99       5     572
rebuffers               0    0     0      0    0            369   172            439   152   3,049   4,181
restructured logic      0    0     0      0    0              1     0             48     0   1,363   1,412
design repair           0    4     0      1    0              5    51             17   144      27     249
clock tree            224    0     0      0    0              0     0              0     0       0     224
clock trunk            19    0     0      0    0              0     0              0     0       0      19
clock balance           6    0     0      0    0              0     0              0     0       0       6
valid tree              0   15     0      0    0              0     0              0     0       0      15
broadcast trees         0    0     0      0  256            184     0              0     0       0     440
scan enable tree        0    0     0      0    0              0     0              0   272       0     272
total                 299  596   577  1,142  384          1,106   384          3,494   698  16,852  25,532
==================  =====  ===  ====  =====  ===  =============  ====  =============  ====  ======  ======

Against run 41's layout (run 36's), scan holds the tree's 272 buffers and
152 rebuffers where it had 633 rebuffers, but 144 cells of design repair
(47) and 99 hold buffers (9); rebuffers fell from 4,709 to 4,181 in all. Restructured logic rose from
970 to 1,412 and hold buffers from 233 to 572 (the edge ports 373, against 136), so the own cells rose by
478. The ``fft`` group holds its port buffers, the 15 buffers of the
``fft_valid`` tree and 4 cells of design repair.

DRC windows
-----------

The sign-off deck checks a sample of each layout's windows, and ``--seed``
draws others (``make drc-draws-part``, ``make drc-draws-top``, own folders
under build/drc_draws). ``make drc-coverage-part`` and ``make
drc-coverage-top`` list every window of the die and the draws that checked
it.

.. list-table::
   :header-rows: 1

   * - Level
     - Windows
     - Draws
     - Covered
     - Never drawn
     - Judged markers
   * - partition (5 x 20 windows of 8.95 x 9.94 um)
     - 100
     - 40 (run 36's own and seeds 1 to 39)
     - 92
     - x0.0 y9.9, x35.8 y9.9, x35.8 y19.9, x0.0 y39.7, x35.8 y39.7,
       x35.8 y49.7, x0.0 y59.6, x35.8 y59.6
     - none
   * - top (44 x 22 windows of 9.995 x 9.990 um)
     - 968
     - 31 (run 47's own, seeds 1 to 11, 19, 20, 39 and 40, and in run 48
       seeds 13, 14, 15, 16, 17, 18, 21, 22, 25, 28, 30, 31, 35, 43 and 45)
     - 960
     - 8, below
     - none

The partition is unchanged since run 36, so its 40 draws stand. The
partition's eight windows left lie over its four register files, where the
deck drew no window in 40 draws.

The top's first 16 draws are on run 45's layout, whose DEF and GDS inputs
are run 47's (equal DEF), and run 47's own draw. The 10 draws made on run
41's layout (its own and seeds 1 to 10, 660 windows after 9) no longer
count, because the closure round and the scan enable tree changed the
layout. Each draw checks 194 windows. A draw took 40 to 70 minutes at four
threads with three or four side by side, and 12 to 15 minutes alone at 14
threads. Four draws cut short when their make was stopped (seeds 9, 10, 18
and 38), and one stopped for time (seed 12), were deleted, and seeds 9 and
10 made again. These 16 draws left 133 windows never drawn.

Run 48 built the release's layouts again on a replaced machine, from commit
e632bde, whose layout inputs are the release commit's. ``make final-top
eco-part-views views-top`` gave run 47's top DEF byte for byte (``sha256sum
-c runs/release_1.3_top_def.sha256``), and ``make signoff-part-eco`` gave
``SIGNOFF PASS`` (30 checks) with every figure that runs/signoff.csv records
for run 47. The earlier draws' folders were not on the new machine. The
windows that a draw checks follow from its seed and the layout: each of the
16 earlier draws, started again on run 48's layout and stopped once the deck
had cut its 194 window files, cut windows whose union is the 835 covered
before, none of the 133. Seeds 12 to 18, 21 to 38 and 41 to 45 were listed
the same way; such a stopped run checks nothing and counts as no draw. Run
48 then drew 15 seeds whole, one or two side by side at six to eight threads
(21 to 31 minutes a draw), in the order of a greedy cover of the windows
left: 18, 21, 15, 28, 35, 43, 31, 14, 13, 17, 16, 22, 25, 30 and 45. Each
gave ``drc`` pass with no judged marker. ``make drc-coverage-top
DRC_TOP_SEEDS="18 21 15 28 35 43 31 14 13 17 16 22 25 30 45"`` on run 48's
draws alone lists the windows that they checked; with the 835 of the earlier
draws, 960 of the 968 are covered. The top stopped at 31 of the 40 draws,
for time. Of the 133, 5 lie in no draw of seeds 1 to 45 nor in run 47's own,
as listed: x429.8 y40.0, x10.0 y99.9, x0.0 y119.9, x50.0 y119.9,
x369.8 y129.9.

Windows never drawn in 31 draws:

.. code-block:: text

    x429.8 y40.0, x269.9 y69.9, x10.0 y99.9, x0.0 y119.9, x50.0 y119.9,
    x40.0 y129.9, x209.9 y129.9, x369.8 y129.9
