Top sign-off (runs 14 to 17)
============================

The top was judged by whole sign-off runs in both modes and at the slow,
typical and fast corners, with each partition counted by its routed views,
its GDS and its own run's power. A run of the top takes about 37 minutes on
8 cores, most of it in the DRC deck.

Run 14
------

26 checks passed, among them slack (42 items), clocks, electrical, equiv,
rtl, gatesim, lvs, routing, coverage and mutants. Three failed::

    FAIL  crossings    fail unlisted/func: 1246 crossings with no [[crossing]] entry
    FAIL  ir           fail drop/VDD: 7.5674 % (at most 2), 53 mV at u_part0 (26.688, 116.64)
                       fail drop/VSS: 6.9871 % (at most 2), 48.9 mV at u_part4 (247.248, 116.64)
    FAIL  drc          fail rule/M6.W.2: 543 of 'Max. vertical width of M6 : 640nm'
                       fail rule/V7.M7.EN.1: 54 of 'Min. enclosure of V7 by M7 on at least two opposite sides'

- Crossings: the configuration had no entries. The two toggle channels
  (synchronizers, held write data, held status snapshot) and both resets are
  now listed with their reasons.
- DRC: the stacked vias from M5 to the M8 mesh were as tall as the 1.6 um M8
  straps, which left M6 pads 1.5 um tall on a horizontal layer whose limit is
  0.64 um. The stacks now keep at most six rows of cuts (0.44 um). A clip of
  the routed top around a channel and the strip, run through the flow's DRC
  deck, showed no M6.W.2 or V7.M7.EN.1 marker inside the clip.
- IR: the worst drops sit at each partition's centre. The sign-off command
  gives a partition its whole power at one node, so 63 mA entered the M8
  mesh at one point. Its voltage file has exactly one line for each
  partition. A script that spreads each partition's current over its supply
  straps as its own power map places it (``scripts/ir_spread.tcl``)
  reproduced the command's 53.0 and 48.9 mV with the lumped load, and gave
  15.1 mV (2.16%) on VDD and 13.8 mV (1.97%) on VSS with the spread load.
  The rest came from the top's grid itself: the strip's southern rows were
  8 um of M5 away from their only M8 strap (14.1 mV on their own), and the
  partitions' 0.12 um straps over the register files, which carry most of
  the current, were tapped only every 10.8 um. Each register file was also
  counted at 8 mW, its Liberty view's internal power plus the
  specification's 2.5 mW. The M8 mesh now runs at 5.4 um, and sign-off
  reads the register file's view without its internal power tables.

Run 15
------

With the stacks at two rows of cuts and the crossings listed, crossings
passed (7 items) and so did every check up to the drop, which rose to
13.4% and 12.7% with the lumped load, because two rows of cuts left a few
ohms in each stack next to the partitions' centres. The run was stopped
before its DRC and mutants, and the stacks went to six rows.

Run 16
------

The partition alone again, with each register file at 2.5 mW:
``SIGNOFF PASS fdeq_part``. Its layout is the same as run 10's (setup
+30.454 ps, hold +12.999 ps), and its power went from 44.16 to 22.64 mW.

Run 17
------

A clean checkout of commit ``a6e81d5``, with the M8 mesh at 5.4 um and the
register files at 2.5 mW, was built in two make calls: the flow targets of
both levels to GDS and their views (5 minutes), then ``make signoff``, which
found them up to date and ran both sign-off runs and the own checks (48
minutes).

``SIGNOFF PASS fdeq_part``, 27 checks passed. The top passed 28 checks and
failed one::

    PASS  slack        42 of 42 items passed
    PASS  crossings    7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 194 of the die's 968 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    FAIL  ir           fail drop/VDD: 3.1664 % (at most 2), 22.2 mV at u_part0 (26.688, 116.64)
                       fail drop/VSS: 2.8053 % (at most 2), 19.6 mV at u_part5 (302.112, 116.64)

The drop still sits at the partitions' centres, where the command draws each
partition's 22.6 mW. The own check with the current spread over the straps::

    model   rail     drop mV   drop %   limit %  worst at
    lumped  VDD        22.16    3.166         -  u_part0 (26.6880, 116.6400)
    spread  VDD         5.68    0.811       2.0  u_est.tone_s1[19] (236.8710, 3.5100) PASS
    lumped  VSS        19.64    2.805         -  u_part5 (302.1120, 116.6400)
    spread  VSS         7.41    1.058       2.0  clkbuf_4_6__f_clk (235.6560, 14.5800) PASS

Flat timing across the hierarchy (own check)::

    mode   corner  setup WNS   setup TNS  hold WNS  insertion   skew  unannotated  result
    func   slow          4.6         0.0      28.0      454.1   19.6          0.0  pass
    func   fast         73.3         0.0      12.4      282.5   16.8          0.0  pass
    shift  slow        332.4         0.0      28.0          -      -          0.0  pass
    shift  fast        654.6         0.0      12.4          -      -          0.0  pass

Flat setup at the slow corner (+4.6 ps) is tighter than the top's sign-off
(+36.9 ps) on the same path, ``ahb_hwdata`` to ``ahb_hresp``, whose port
delays count from the mean clock arrival at a reference register. The flat
session and sign-off may pick different reference registers; the cause was
not traced. The scan
shift passed on all 19 chains of the flat top and both chains of the
partition, the four-state check on the RTL and the routed netlists, and the
SLVT, withdrawn-macro and floorplan checks; each check's bad input failed as
it should. The own sum of both levels' sign-off drops failed on the lumped
figure (3.82% and 3.46%), and both items stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 17
   * - top setup, worst, SS (sign-off)
     - +33.0 ps
     - +36.9 ps
   * - top hold, worst, FF (sign-off)
     - +10.2 ps
     - +12.5 ps
   * - top DRC, judged rules
     - 597 markers
     - 0
   * - top static drop VDD / VSS, sign-off (lumped)
     - 7.57% / 6.99%
     - 3.17% / 2.81%
   * - top static drop VDD / VSS, spread (own check)
     - 2.16% / 1.97%
     - 0.81% / 1.06%
   * - block power, TT, workload
     - 369.6 mW
     - 197.9 mW
   * - verdict, partition / top
     - PASS / FAIL (3 checks)
     - PASS / FAIL (ir only, pending)
