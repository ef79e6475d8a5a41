=================================
Rebanking of the alignment buffer
=================================

The alignment buffer of each partition holds 128 entries of 80 bits (three
bins of 24 bits and 8 parity bits). It was planned on two 128x64 two-port
macros (``fakeregfile_128x64``), which the memory release withdraws. We now
build it from four ``fakeregfile_64x64`` macros a partition, 32 in the block,
and keep the read latency of one cycle.

Choice of shape
===============

The release offers two two-port shapes. Both need two macros side by side for
the 80-bit width, and the depth then sets the count.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Per partition
     - 64x64
     - 32x46
   * - macros
     - 4 (2 banks)
     - 8 (4 banks)
   * - macro outline
     - 8.36 by 28.0 um
     - 6.08 by 16.8 um
   * - macro area
     - 936 um2
     - 817 um2
   * - macro power
     - 10 mW (2.5 mW each)
     - 12 mW (1.5 mW each)
   * - macro pins
     - 840
     - 1,232
   * - bank mux
     - 2:1
     - 4:1

We use the 64x64 shape. It needs half the macros, so a slice has fewer halos,
392 fewer pins to reach and a simpler placement low in the slice. At the
specification's 2.5 and 1.5 mW a macro it also draws 2 mW less a partition.
The block's 32 macros count 80 mW, which enters the power and static IR
analysis of both levels. Both shapes give data 218 ps after the
clock in their Liberty views, and the 2:1 bank mux is one level shallower on
the read path. The 32x46 shape would save about 120 um2 of macro area a
partition.

Bank split
==========

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Macro
     - Entries
     - Entry bits
   * - ``b0_lo``
     - 0 to 63
     - [39:0]
   * - ``b0_hi``
     - 0 to 63
     - [79:40]
   * - ``b1_lo``
     - 64 to 127
     - [39:0]
   * - ``b1_hi``
     - 64 to 127
     - [79:40]

Bit 6 of the entry address selects the bank and bits 5 to 0 address the row.
A write enables only the addressed bank, and from release 1.2 so does a read:
each macro's read enable is bit 6 of the read address, inverted for bank 0.
Macro bits 63 to 40 are written as zero and never read. Both ports of each
macro run on ``clk``.

Read latency
============

The read address of the oldest entry is formed from the write pointer and D
ahead of each edge. On the edge the macros capture it and start the read, and
``read_bank`` captures its bank bit. The address reaches the macros with at
least +155.8 ps of setup slack at SS (run 17, sign-off). The bank mux between the macro outputs and the read
data register is selected by ``read_bank``, which is therefore steady before
the data arrive. The read register takes the entry on the next edge, one
cycle after the address, as with the 128x64 macro, so the pipeline and its
latency are unchanged.

The bench's latency runs check this in every partition. ``+test=latency`` at
``+depth=16`` and at ``+depth=128`` compares each partition's output cycle for
cycle with the specification. In run 17 every block left each partition 11
edges after the acceptance that released it (352 blocks a partition at
D = 16 and 1,021 at D = 128), and both runs also passed on the synthesized and
routed netlists.

Bank mux timing
===============

The macros of a bank pair face each other with their pin edges across the
column that holds the bank mux and the read register, and the mux is one
AO32x1 cell a bit. The partition's sign-off reports keep only the five worst
paths of each check, and none of them starts at a macro. We therefore timed
the read path in an OpenSTA session of our own on the partition's sign-off
netlist, parasitics and SDC of run 17 (mode ``func``, propagated clocks). At
all 80 inputs of the read register its worst setup and hold slacks at SS and
FF equal those that sign-off recorded, from the same startpoints.

The worst path from a macro output at SS (run 17 data):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - clock at ``u_buffer.u_b0_lo.u_macro/rclk``
     - 237.0 ps
   * - macro clock to ``rdata_out[15]`` (218 ps in Liberty, with the
       partition SDC's 10% derate for a typical-only view)
     - 239.8 ps
   * - wire to the bank mux
     - 0.1 ps
   * - bank mux, AO32x1, driving 7.0 fF with a 114 ps slew
     - 78.2 ps
   * - wire to ``u_buffer.read_entry[15]``
     - 4.2 ps
   * - arrival at the read register
     - 559.3 ps
   * - required time (clock at 1,197.0 ps, 30.0 ps uncertainty, 12.2 ps
       reconvergence credit, 36.0 ps setup)
     - 1,143.2 ps
   * - slack
     - +583.9 ps

From the macro's clock pin to the read register's input the path takes
322.3 ps, and 388.3 ps with setup and uncertainty, where the estimate before
layout was about 360 ps. The mux is slower than the 45 ps estimated, and the
wire to it shorter. The read register's clock arrives 40.0 ps before the
macro's.

.. list-table::
   :header-rows: 1
   :widths: 56 12 32

   * - Other paths to the read register, run 17 data
     - Corner
     - Slack
   * - ``read_bank`` through an inverter, two buffers and the mux select,
       setup
     - SS
     - +507.1 ps
   * - macro ``rdata_out`` through the mux, setup
     - FF
     - +660.9 ps
   * - macro ``rdata_out`` through the mux, hold
     - FF
     - +182.4 ps
   * - ``read_bank`` through the mux select, hold
     - FF
     - +63.2 ps

The select path is the tighter one for setup at SS, because ``read_bank``
drives 80 mux selects, and for hold at FF, because it has no macro in it. All
these figures rest on the register file's typical-only Liberty view and are
estimates.

Read and write on one edge
==========================

At D = 128 the leaving block and the arriving block share one entry. The bank
that holds the oldest block reads its entry on every edge, so the rule holds
on both edges:

- The leaving block's entry is read on the edge that accepts the arriving
  block, one edge before the arriving block is written there. A read on the
  write edge would return undefined data, and a later read would return the
  arriving block.
- No macro reads and writes one row on one edge, at any D from 16 to 128.

Releases 1.0 and 1.1 tied every read enable high. Both banks then read the
oldest entry's row, and at D = 65 that row in the bank not addressed is the
row being written there (design review, row U1). The data of that read was
never used, but the rule on the register files forbids the access. Release
1.2 gates each bank's read with the bank bit, which needs one gate for the
complement of that bit. The read address, the bank mux and ``read_bank`` are
as before, so the read latency is still one cycle.

The specification, section Buffer, gives the proof. The project's simulation
model of the macro stops the simulation if one edge reads and writes the same
row, so all bench runs check the rule. A latency run at every depth from 16
to 128 and a formal property over the buffer cover it as well (design review,
row U1).
