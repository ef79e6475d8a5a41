Top clock trunk and routing (runs 11 to 13)
===========================================

These runs take the top from the netlist against the routed partition's
views to GDS. Each flow run, from synthesis to the merged GDS, takes two to
three minutes on 8 threads, so each was judged after routing with a timing
session on the routed database and its extracted parasitics at the slow and
fast corners (func mode).

Run 11: trunk with per-net trees
--------------------------------

The first trunk script moved every load of the clock port except the eight
partition pins to one tap at the middle of the strip and asked the tree
builder for trees on that tap, on ``hclk`` and on the nets behind the 50
clock gates, by name. The tree builder then balances no gated branch against
the rest. Registers behind the gates came up to 134 ps later than the others
at the fast corner, and the repair after the tree put in 2,530 hold buffers,
most of them on scan inputs::

    u_snapshot_send.snapshot[80]/SE          -89.9 ps hold (fast)
    u_snapshot_receive.status[56]/SI         -77.0 ps hold (fast)
    u_reg_slave.g_set[0].g_bin[9].value[12]/SE  -104.5 ps setup (max delay, scan_en across the clocks)

Fix: the partitions' clock pins leave the clock net before the tree stage,
the tree builder makes the top's own trees from both ports with its gates
balanced, and the script then builds the trunk from the port and hangs the
top's tree on a tap behind the trunk's first repeater. In the flow's own
mode, ``scan_en`` and ``test_mode`` now have a false path from their ports,
because both sign-off modes hold them constant and their own paths never
switch at speed. The shift paths between registers stay timed.

Run 12: guide of the estimator
------------------------------

After the tree, one path missed by 418 ps::

    u_cfg_dsp.bin_base[6] -> part_bin_base[1][6]   -423.6 ps (slow)
    INVx1 _6532_ driving 23.8 fF, slew 364 ps

The path had met at global placement. Legalization had moved cells up to
220.9 um (HPWL +103%), because the estimator's placement guide, sized for its
cells at half fill, took 238 of the strip's 435 um. Every cell outside the
guide, including the fan-out of the bin base to the partitions, had to find
room in what was left. With the estimator's guide removed, legalization moved
cells 0.3 um on average and 32 um at most (HPWL +2.7%), and setup at
placement met with ideal clocks. The register port and the link registers
keep their guides.

Run 13: fft_valid
-----------------

Routed, the block missed setup at the slow corner on ``in_valid`` of the
partitions alone::

    fft_valid -> u_part0/in_valid   -64.2 ps (slow), 14 buffers on the way
    fft_valid -> u_part1/in_valid   -33.2 ps

``fft_valid`` enters at the centre of the south edge and feeds all eight
partitions. Repair had strung buffers from the centre towards the end
partitions. A script now builds a balanced tree for it from the middle of the
strip (``top_valid_tree.tcl``): 15 BUFx12f cells, three levels, one leaf
under each partition's ``in_valid`` pin, its nets routed on M6 and M7 and
kept from later repair. The first try still missed by 42 ps, because repair
had put slew buffers into each branch against wire estimates of all layers,
and the tree's nets are now kept as built.

.. list-table::
   :header-rows: 1

   * - Figure (routed, extracted)
     - Run 13
     - With the valid tree
   * - setup WNS, slow, func
     - -64.2 ps (8 of 8 ``in_valid`` pins)
     - 0 (worst +26.0 ps, estimator stage 2)
   * - setup TNS, slow
     - -97.4 ps
     - 0
   * - hold, slow / fast
     - +35.4 / +9.8 ps
     - +30.8 / +10.4 ps
   * - routing violations
     - 0
     - 0

The clock trunk reaches the partition pins at about 251 ps at the slow corner
(placement estimate), and the partitions' registers at about 451 ps with
their own 201 ps. The top's own tree needed four delay buffers at its root to
come within half a buffer of that (455 ps).
