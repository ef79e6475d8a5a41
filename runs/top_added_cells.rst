Added cells of the top (run 17)
===============================

The top's own logic came out of synthesis with 17,480 cells, and the routed
database of run 17 holds 32,591, so 15,111 were added on the way. We counted
them on every stage's database of run 17 with ``scripts/added_cells.tcl``
(rule ``added-cells`` in ``tools/added_cells.mk``, one database a call).

The count leaves out the partitions and the physical cells, which are all
FILLER, FILLERxp5 and DECAPx1 to DECAPx10 cells of the three thresholds
(72,271 in the routed database) and TAPCELL_ASAP7_75t_L, which serves as both
tap and end cap (13,963). A cell is classed by its name, as the flow's
commands and the project's scripts give it, and a name found in the
synthesized netlist is synthesized logic. Tie cells are classed by master.
A cell belongs to the region that holds its centre, with the regions bounded
by the partitions' placed boxes: the strip below y = 17.28 um, the side bands
west of ``u_part0`` and east of ``u_part7``, channel p between ``u_part<p>``
and ``u_part<p+1>``, and the north band above y = 216.0 um. The script stops
on a cell of no class or region, on a partition missing from the row, and on
tables whose sum differs from the count of the top's own cells.

Classes and regions
-------------------

Routed database (``6_final.odb``):

==================  ======  ====  =====  ===  =====  =====  =====  ===  ===  ====  =====  ======
class                strip  west    ch0  ch1    ch2    ch3    ch4  ch5  ch6  east  north   total
==================  ======  ====  =====  ===  =====  =====  =====  ===  ===  ====  =====  ======
synthesized logic    9,764     0    649  192  1,964  2,085  1,292  192  192     0      0  16,330
tie cells                6     0      0    0      0      0      0    0    0     0      0       6
port buffers           735    48     13    0      0      0      0    0    0    48    577   1,421
hold buffers         3,468    87    104   92    123     87    129  116  112    79      0   4,397
rebuffers            2,919     0    224   27    544    663    404   43   14     0      0   4,838
restructured logic   1,241     0      2    0    435    535    345    0    0     0      0   2,558
design repair        2,237     1    114    8     80    198    119    9    3     0      7   2,776
clock tree             163     0     14    6     11     13     13    4    4     0      0     228
clock trunk             19     0      0    0      0      0      0    0    0     0      0      19
clock balance            3     0      0    0      0      0      0    0    0     0      0       3
valid tree              15     0      0    0      0      0      0    0    0     0      0      15
total               20,570   136  1,120  325  3,157  3,581  2,302  364  325   127    584  32,591
==================  ======  ====  =====  ===  =====  =====  =====  ===  ===  ====  =====  ======

The classes, by name:

- port buffers: ``input*`` and ``output*`` of the stock port buffering,
  ``port_buffer*`` of ``port_buffers.tcl`` (none in run 17) and the six
  ``scan_in*_buffer`` and ``scan_out*_buffer`` of ``scan_stitch.tcl``
- hold buffers: ``hold*``
- rebuffers: ``rebuffer*``, from the repair inside timing-driven global
  placement and from setup repair, which give the same name
- restructured logic: ``remap*`` of setup repair, which rebuilds cones of
  logic (``split*`` and ``clone*`` would join it, run 17 has none)
- design repair: ``load_slew*``, ``max_length*`` and ``wire*``
- clock tree: ``clkbuf_*`` of the tree builder, 116 on ``clk`` and 112 on
  ``hclk``
- clock trunk and balance: ``clk_trunk_*``, ``clk_tree_*`` and ``clk_own_tap``
  of ``top_clock_trunk.tcl``, ``clk_own_delay*`` of ``top_clock_balance.tcl``
- valid tree: ``valid_tree*`` of ``top_valid_tree.tcl``

Channels 2 to 4 hold 5,341 synthesized cells, because the estimator spreads
from the strip up into them (``u_est.g_mult`` cells reach y = 102 um). The
link registers and their output inverters make up the 192 cells of channels
1, 5 and 6.

Stages
------

Cells of each class after each stage. 2_1_floorplan equals 2_floorplan,
3_place equals 3_4_place_resized, and 5_route and 6_final equal 5_1_grt.

==================  ===========  ============  ===========  ======  =======
class               2_floorplan  3_3_place_gp  3_4_resized   4_cts  5_1_grt
==================  ===========  ============  ===========  ======  =======
synthesized logic        17,478        17,475       16,330  16,330   16,330
tie cells                    14            11            6       6        6
port buffers                  0         1,426        1,424   1,424    1,421
hold buffers                  0             0            0   1,598    4,397
rebuffers                     0         6,056        5,691   5,691    4,838
restructured logic            0             0        2,558   2,558    2,558
design repair                 0             0          115     115    2,776
clock tree                    0             0            0     228      228
clock trunk                   0             0            0      19       19
clock balance                 0             0            0       3        3
valid tree                    0             0           15      15       15
total                    17,492        24,968       26,139  27,987   32,591
added in the stage          +12        +7,476       +1,171  +1,848   +4,604
==================  ===========  ============  ===========  ======  =======

Synthesized logic lost 1,150 cells: the two tie cells of the netlist at the
floorplan, three buffers at global placement and 1,145 cells that setup
repair rebuilt at 3_4. The 16,261 cells of the other classes less these
1,150 give the 15,111. Of the 4,838 rebuffers, 4,438 come from global
placement and 400 from setup repair after global routing (by their serial
numbers).

Net groups
----------

A cell is charged to the pins that it drives, looking forward through added
buffers and inverters to the first synthesized cell, partition pin or port,
and, where that is plain logic, to the pin at the root of its chain. The
clock cells are the tree, trunk and balance cells together. Routed database:

==================  =====  =====  ====  ====  ===  ======  ====  ========  ====  =====  =====
class               clock    fft  ifft  edge  tap  config  tone  reg port  scan  logic  total
==================  =====  =====  ====  ====  ===  ======  ====  ========  ====  =====  =====
port buffers            0    577   577    96    0       0    72        71    27      1  1,421
hold buffers            0  2,257     0   844    3      39   389        57   775     33  4,397
rebuffers               0      0     0     0  506     450   110       282   592  2,898  4,838
restructured logic      0      0     0     0    0       1     3        10     0  2,544  2,558
design repair           0      1     7     0  610     799    35       179   360    785  2,776
clock cells           250      0     0     0    0       0     0         0     0      0    250
valid tree              0     15     0     0    0       0     0         0     0      0     15
==================  =====  =====  ====  ====  ===  ======  ====  ========  ====  =====  =====

Hold buffers
------------

From the stage logs: after the tree the worst hold slack was -63.2 ps, and
the repair there found 1,369 endpoints with hold misses and put in 1,598
buffers. After global routing it found 1,012 endpoints (worst -16.7 ps at
``u_part0/in_data[71]``) and put in 1,891 buffers, then 3 more, and then 908
for four endpoints whose worst was +14.935 ps against the 15 ps margin.

The hold buffers by the chains they stand in:

===================================================  =====
chain                                                cells
===================================================  =====
``fft_data`` to ``in_data`` of the partitions        2,257
link registers to ``west_in`` and ``east_in``          582
``edge_w_in``, ``edge_e_in`` to the end partitions     166
partition outputs and link stages to link registers     96
``tone_data`` to ``u_est.tone_s1``                     389
scan shift, 488 of them in the coefficient bank      775
register port and status snapshot                       57
configuration pins                                      39
other                                                   36
===================================================  =====

We took all 4,397 hold buffers out of the routed database in a timing
session and timed it at the fast corner. With global-route parasitics, the
estimate that the last repair used, all 576 ``in_data`` endpoints missed the
15 ps margin (575 below 0, worst -25.9 ps), the tone inputs missed by up to
48.7 ps (75.0 ps at the slow corner), the edge ports by up to 23.1 ps, and
585 scan shift endpoints missed the margin, 24 of them below 0. Every link
endpoint between partitions met hold, 65 of them with less than the margin.

Three causes stand out:

- Port budgets count from the clock pin of one top register near the mean
  arrival. For hold, that register's early arrival launches and the capture
  register's late arrival captures, with 5% derates on both trees and no
  common-path credit. At the fast corner the top's own registers are also
  earlier than the partitions' (flat timing: the top's at most 247.9 ps, the
  partitions' 265.7 to 282.5 ps), because the balance script matches them at
  the slow corner only. The tone registers sit on a leaf whose clock is
  45 ps later than the reference register's (extracted, fast). Flat timing
  counts port budgets from the mean over every ``clk`` register, the
  partitions' included.
- Hold was repaired twice on different estimates. Placement parasitics put
  the partitions' clock pins about 20 ps earlier against the reference
  register than global routing and extraction do (the reference register's
  clock less ``u_part4/clk`` at the fast corner: 71.6, 48.8 and 52.3 ps), so
  the pass after the tree padded ``in_data`` by one buffer a bit, and the
  pass after global routing by three more.
- Repair kept padding endpoints that already met the margin. In the routed
  database, extracted, 575 of the 584 ``fft`` endpoints and 872 of the 1,104
  edge endpoints end with 30 to 60 ps of hold slack at the fast corner,
  against the 15 ps asked for, and the last pass put in 908 buffers for four
  endpoints that were short by less than 0.1 ps.

Sessions of the same kind then repaired hold once on the final placement:

.. list-table::
   :header-rows: 1

   * - Repair
     - Margin
     - Hold buffers
   * - run 17, two passes
     - 15 ps
     - 4,397
   * - global route, with the flow's settings
     - 15 ps
     - 2,622
   * - global route, with the flow's settings
     - 0 ps
     - 3,071
   * - global route, endpoints under the margin only
     - 15 ps
     - 1,492
   * - global route, endpoints under the margin only
     - 5 ps
     - 936
   * - global route, endpoints under the margin only
     - 0 ps
     - 858
   * - placement parasitics, with the flow's settings
     - 15 ps
     - 1,453
   * - placement parasitics, with the flow's settings
     - 0 ps
     - 543
   * - fast corner only, global route, endpoints under the margin only
     - 15 ps
     - 1,545
   * - the same, with the ``fft``, tone and edge inputs counted from the mean of every ``clk`` register
     - 15 ps
     - 751

With the flow's settings the repair goes on after every endpoint has met.
At a margin of 0 ps all endpoints met after 965 buffers, and it stopped at
3,071.

Rebuffers and restructured logic
--------------------------------

Timing-driven global placement added 6,056 rebuffers, which its log counts
as 22.3% more cell area from its design repair (23.8% in all).

They sit mostly on the estimator's own nets (multiplier carries and
correlators, 3,573 cells on plain logic) in the strip and channels 2 to 4,
and on the tap broadcast (660), the configuration fan-out (777), the scan
ports that pass to the partitions and ``scan_en`` (629) and the register
port (290). The estimator spans
x = 160 to 312 um of the strip and rises into the channels, so its nets are
long. A placement from ``3_2_place_iop.odb`` in which global placement keeps
none of its repairs ended with 25,502 cells after setup repair against
26,050 for the same steps with the flow's setting, with the worst slack at
-673.4 ps before setup repair (-29.1 ps with the setting) and +26.3 ps after
it (+36.9 ps).

Setup repair after placement started from -47.4 ps on 17 endpoints in
``u_est.g_mult`` and ended at +36.9 ps, after sizing 7,269 cells and
rebuilding 1,457 cones of logic into 2,558 new cells that replaced 1,145
synthesized ones. Repeated from ``3_3_place_gp.odb`` with ``-skip_pin_swap``,
which rebuilds no logic, it ended at +10.0 ps with 25,088 cells against
26,139.

Design repair after global routing
----------------------------------

The design repair after global routing found 1,238 long wires and put
2,954 buffers on 2,386 nets. Setup repair then started from 249 endpoints
with setup misses, the worst -313.8 ps at ``u_part7/cfg_coef_data[9]``. The
same repair on the placement had found 79 long wires and inserted 115
buffers. The router also counted 1,999 nets into or over the partitions as
needing faster edges, which no limit of the constraints or of sign-off sets
(the slow view's pins allow 320 ps). The buffers went on the configuration
fan-out (799) and the tap broadcast (610), which reach all eight partitions'
south pins. The configuration broadcast registers (``part_coef_data``,
``part_inv_ft``, ``part_depth`` and kin) stand at x = 94 to 109 um, next to
the register port's guide, about 300 um from ``u_part7``. The broadcast
registers of the taps spread over x = 164 to 312 um.

Port buffers, trees and ties
----------------------------

The stock port buffering put one buffer on each switching port at global
placement (762 inputs, 675 outputs), ``port_buffers.tcl`` found none missing,
and 1,421 remain for the block's 1,463 ports, which include the clocks and
the scan ports that pass straight to the partitions. The trees are as
designed: 228 tree builder cells, 19 trunk cells, three balance buffers and
the 15 buffers of the ``fft_valid`` tree. Six tie cells remain of 14 that
the floorplan put in.

Fixes
-----

Three causes were fixed where they arise, and the top rebuilt from the same
netlist (run 20, commit 789f360):

- The tree stage repairs setup only (``POST_CTS_REPAIR = setup``), so hold is
  repaired once, on the router's wires, and there only at endpoints that miss
  the margin (``tools/route_repair.tcl``).
- The design repair after global routing runs only where a slew,
  capacitance or fanout limit is broken. None was, so it put in no buffers.
- The configuration broadcast registers (``part_*``) have a placement guide
  in the middle of the strip, so no partition is more than half the block
  from them.

Setup repair after placement still rebuilds logic, because without it the
placement ended only 10 ps from the period. The hold budget of the ``fft``,
tone and edge inputs is the interface's and was not changed, and the hold
margin stays at 15 ps.

Routed database of run 20, by class and region:

==================  ======  ====  =====  ===  =====  =====  =====  ===  ===  ====  =====  ======
class                strip  west    ch0  ch1    ch2    ch3    ch4  ch5  ch6  east  north   total
==================  ======  ====  =====  ===  =====  =====  =====  ===  ===  ====  =====  ======
synthesized logic   10,107    28    524  192  1,980  2,136  1,159  192  192     0      0  16,510
tie cells                8     0      0    0      0      0      0    0    0     0      0       8
port buffers           709    70     25    0      0      0      0    0    0    48    577   1,429
hold buffers         2,778    73     58   54     80     40     46   35    2    77      0   3,243
rebuffers            3,980    22    275   46    586    921    438   39   27     0      0   6,334
restructured logic   1,095     5     17    0    110    250    241    0    0     0      0   1,718
design repair          115     3     14   10      7     13      3    4    3     0      0     172
clock tree             171     0     18    6     15     16     11    5    3     0      0     245
clock trunk             19     0      0    0      0      0      0    0    0     0      0      19
clock balance            2     1      0    0      0      0      0    0    0     0      0       3
valid tree              15     0      0    0      0      0      0    0    0     0      0      15
total               18,999   202    931  308  2,778  3,376  1,898  275  227   125    577  29,696
==================  ======  ====  =====  ===  =====  =====  =====  ===  ===  ====  =====  ======

And by net group:

==================  =====  =====  ====  ====  ===  ======  ====  ========  ====  =====  =====
class               clock    fft  ifft  edge  tap  config  tone  reg port  scan  logic  total
==================  =====  =====  ====  ====  ===  ======  ====  ========  ====  =====  =====
port buffers            0    577   577    96    0       0    72        78    28      1  1,429
hold buffers            0  1,817     0   421    0       0   289         1   713      2  3,243
rebuffers               0      6     0     0  664   1,041    92       441   641  3,449  6,334
restructured logic      0      0     0     0    0       1     1        14     0  1,702  1,718
design repair           0     12     0     0   10      16     2        14   105     13    172
clock cells           267      0     0     0    0       0     0         0     0      0    267
valid tree              0     15     0     0    0       0     0         0     0      0     15
==================  =====  =====  ====  ====  ===  ======  ====  ========  ====  =====  =====

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 19 (tree and guide)
     - Run 20 (and route repair)
   * - synthesized own cells
     - 17,492
     - 17,290
     - 17,290
   * - placed own cells
     - 32,591
     - 32,357
     - 29,696
   * - hold buffers
     - 4,397
     - 3,736
     - 3,243
   * - design repair buffers
     - 2,776
     - 2,992
     - 172
   * - rebuffers
     - 4,838
     - 5,566
     - 6,334

The netlist of runs 19 and 20 has the register port with registered
responses, so the synthesized count differs from run 17's. Setting hold aside
at the tree stage alone saved 661 hold buffers, but timing-driven repair then
put 728 more rebuffers on the paths it had left, so run 19 saved only 234
cells. The route repair's settings took 2,820 design repair buffers and 493
hold buffers off, while setup repair on the router's wires added 768
rebuffers in their place, and the worst setup slack of the flow's own timing
rose from +29.1 to +55.0 ps.

The 1,817 hold buffers on the ``fft`` inputs remain, about three a bit. Their
cause is the fast corner's clock: the top's own registers, which the port
budgets count from, are balanced to the partitions' latency at the slow corner
and arrive about 30 ps before the partitions' registers at the fast one.
Balancing at both corners would need a tree whose delay scales with the
corner as the partitions' trees do, and was not tried.
