Release 1.3: a new top around the 1.2 partition (runs 32 to 36)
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

Added cells of the new top
--------------------------

Counted with ``make added-cells`` on the routed database of the ECO stage,
classes and regions as in runs/top_added_cells.rst, with one class more for
the buffers of the broadcast distribution. Run 41's layout is run 36's
(equal DEF), so these are the release's. By region:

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

Run 41: the release run
-----------------------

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
   * - top (968 windows of about 10 um)
     - 968
     - 9 (run 36's own and seeds 1 to 8)
     - 660
     - 308, listed by ``make drc-coverage-top``
     - none

The partition's eight windows left lie over its four register files, where
the deck drew no window in 40 draws. A top draw took 25 to 40 minutes at four
threads, two to four side by side, so the top was stopped at 9 of the 40
draws. Coverage grew from 367 windows after 3 draws to 493 after 5 and 660
after 9.
Run 36's layouts are run 41's, so the draws count for the release.
